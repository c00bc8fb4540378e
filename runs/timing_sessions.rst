Final timing between sessions (timing-final-2)
===============================================

``make timing-final`` on the signoff-1 layout (commit 911682b) read hold up to
0.9 ns worse than the ECO session and the sign-off. This record finds the
cause and brings the flow's own report to the sign-off's figures. All runs
use 8 threads.

Symptom
-------

The old report, one session with both corners loaded (timing-final-1)::

    scene       setup_ns    tns_ns   hold_ns  hold_tns
    func_slow      1.054     0.000    -0.871   -54.821
    func_fast      4.096     0.000    -0.360   -23.377
    [WARNING STA-9772] The design is placed, but its wires have no parasitics

The ECO session ended with ``setup 0.283 hold 0.118`` at func_fast, and the
sign-off with setup 0.843 ns and hold 0.092 ns.

Causes
------

We found four, in the order they mattered.

1. The extraction never reached the timer. The router's extraction keeps its
   result for ``write_spef`` unless it is asked to hand it over, and the log
   says so (LPN-0014). The fresh session therefore timed every net without
   wires, which is the STA-9772 warning above.
2. The ECO session's last figures are the routed repair's working
   parasitics, a selective extraction that the repair leaves in the session
   (RCX-0916). Neither session read what the sign-off reads.
3. Via resistance. The platform's RC script sets the cut layers for the
   placement estimates, and the database keeps those values, which the
   extraction then reads: Via1 at 2 ohm against 20 ohm in the technology LEF,
   and every other via layer but the contact at a tenth of its LEF value too.
   The sign-off extracts with the LEF's values.
4. The extractor. With the via values fixed and the nets from the pads to the
   bond pads left out (the pad's Liberty and the board load stand for them,
   and the sign-off leaves them out too), the router's extraction still read
   6.6% more wire capacitance than the sign-off's (median over 46,139 nets).
   That put the worst hold 2 ps (2.2%) and some recovery paths 100 ps off.
   OpenROAD's extraction, from the final DEF with the kit's rules, matched the
   sign-off's SPEF net for net (median ratio 1.000).

A fifth effect would have come next: with the slow and fast libraries in one
session, clock latencies mix between corners.

Fix
---

``make timing-final`` now extracts the final DEF in OpenROAD at the nominal
model (``flow/extract.tcl``), then times one session per corner with only
that corner's libraries (``flow/report_final.tcl``). The slow corner takes
the capacitance 12% above nominal and the fast corner 12% below, the RC
corners of the sign-off. Output ports get their own path group, and the
report gives the worst slack of each kind of check in every mode, so that
each line compares with a sign-off item.

Result (timing-final-2, against signoff-1)
-------------------------------------------

=========================== ========= ========= ========
Item                         Sign-off  Flow      Diff
=========================== ========= ========= ========
setup/func/slow               1.129     1.128     -1 ps
setup/bist/slow               0.843     0.836     -7 ps
setup/func/typ                3.918     3.886    -32 ps
setup/func/fast               3.962     3.942    -20 ps
hold/func/slow                0.296     0.296      0 ps
hold/func/typ                 0.186     0.186      0 ps
hold/func/fast                0.092     0.092      0 ps
hold/shift/fast               0.104     0.096     -8 ps
output_setup/func/slow        2.276     2.278     +2 ps
recovery/func/slow            1.604     1.604      0 ps
=========================== ========= ========= ========

All 54 setup, hold, recovery, removal and output items lie within 0.8% of
the sign-off's, except hold/shift/fast, where our report finds a functional D
path in shift mode 8 ps worse than the sign-off times it (0.096 against
0.112 ns for the same path). The worst setup (0.836 against 0.843 ns) and the
worst hold (0.092 ns) are within the record's 2%. Pulse width is not in the
flow's report.

Not changed
-----------

The ECO stage still repairs on the router's own extraction with the scaled
via values. Its decisions were checked by the sign-off, which passed all 63
slack items on this layout, and the stage is left as it is so that the
layout does not move. A new ECO should restore the LEF's via resistance
before its repair.
