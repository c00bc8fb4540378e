Closure (signoff-2 to signoff-4)
================================

signoff-1 had failed on three items: the bond pads above Metal5, one Metal2
density window and the figure record. The locked limits then took TopMetal2
as the routing top layer, with two goals that hold the routed wire length on
TopMetal1 and TopMetal2 at zero, and a goal on the die area. The layout did
not change after signoff-1. The GDS did, by its Metal2 fill (the record
"Metal2 density in the centre window"), and the sign-off's power check now
takes the BIST run's activity instead of the traffic run's (the record
"Cell rails in the current-density check").

signoff-2
---------

A whole sign-off with ``--record`` in the working build, started from
commit d6bf03f. It ended::

    PASS  slack        63 of 63 items passed
    PASS  power        5 of 5 items passed
            note: activity is counted from 60702 to 154152 ns of the run's 240712
    PASS  ir           2 of 2 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed, 2734 s
    PASS  goals        5 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vergennes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` was refreshed from this run alone (commit e790728).

A fresh clone built to GDS at the same time gave a final DEF identical to the
working build's, and a GDS identical to it apart from the dates that the GDS
records carry, so the layout repeats exactly at 8 threads.

signoff-3
---------

``make signoff`` in a fresh clone of commit eb2d14c, with an empty
``build/`` and an empty ``HOME``, rebuilt the chip from the RTL to the GDS
and ran the sign-off, the hand-off and the project's checks. The result is
given below.

.. code-block:: text

    PASS  slack        63 of 63 items passed, 172 s
    PASS  power        5 of 5 items passed, 344 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 609 s
    PASS  lvs          24 of 24 items passed, 818 s
    PASS  drc          3 of 3 items passed, 3031 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vergennes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    port_clk     5571     0.000     2.100     2.507     0.407  within 3.5 and 0.6
    current density: worst ratio 0.668 (estimate) on Metal1 cell rails, VSS, at (2398.56, 771.12) in hold10636
    floorplan check: passed (0 faults)
    signoff: every check passed

The record check compared all 19 figures with ``runs/signoff.csv`` from
signoff-2 and found them within its 2%, most of them equal. The lock check
had nothing to compare in the clone's folder, which has no locked limits
beside it; in signoff-2, run from the project's own folder, it passed. The
whole target took 70 minutes on 8 threads, 51 of them in the sign-off's DRC.
The hand-off manifest names commit eb2d14c with a clean tree and the GDS
that the sign-off read.

The peak-load reports of this run, at 1.25 times the BIST run's 115.9 mW:

.. code-block:: text

    rail  analysed mV  peak mV  peak %  result  worst point (um)
    VDD      10.10      12.62   1.169   met     (1921.68, 2007.18) on Metal1
    VSS       8.56      10.70   0.991   met     (1954.56, 2003.40) on Metal1

    layer               ratio       mA      size  net  place (um)
    Metal1              0.668   0.1470   0.44 um  VSS  (2395.74, 771.12)
    Metal1 cell rails   0.668   0.1470   0.44 um  VSS  (2398.56, 771.12) in hold10636
    Via1 to Via4        0.184   0.1470    4 cuts  VSS  (2413.84, 771.12)
    Metal2              0.029   2.0250  70.00 um  VDD  (2642.00, 1054.00)
    Metal3              0.380   6.8487  18.00 um  VDD  (2457.00, 1032.50)
    Metal4              0.381   6.0175  15.80 um  VDD  (2478.10, 1032.50)
    Metal5              0.380   6.8487  18.00 um  VDD  (2477.00, 1032.50)
    TopVia1             0.044   0.7426   24 cuts  VDD  (452.88, 1852.88)
    TopMetal1           0.644   9.6562   2.00 um  VDD  (2479.94, 1001.50)
    TopVia2             0.126   5.6712    9 cuts  VDD  (2352.88, 952.88)
    TopMetal2           0.219  10.5350   6.00 um  VDD  (2359.38, 952.88)

The ratios are to half the LEF limit. Every figure rests on the SRAMs' BIST
power bound and is an estimate.

signoff-4
---------

A bench case then killed the ``link_tx`` slot-hold mutant (commit c91c307):
port 1's partner holds back seven acknowledges and answers the time-out's
link-request with a stale link-response, so the chip resends a packet whose
late acknowledge frees its slot during the resend, and the partner checks
every frame it discards. On a copy of the RTL with the mutant the run
``+test=errors`` fails (``packet 585 payload word 4 is 3207e7bb, expected
51e6acdf``), and it passes on the RTL. ``make signoff`` was run again in a
fresh clone of c91c307 with an empty ``build/`` and ``HOME``, and this run is
the release:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 31 s
    PASS  slack        63 of 63 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  lvs          24 of 24 items passed, 897 s
    PASS  drc          3 of 3 items passed, 3037 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vergennes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: every check passed

Mutants are 28 of 30 (20 of 20 in control logic), with survivors 16 and 24,
which act only with ``test_mode`` at 1. Coverage is 97.8% of lines and 97.6%
of branches. The final DEF is the same file as in signoff-2 and signoff-3,
and every layout, power, drop and current figure repeats. The bench check
took 31 s of its 40 s time-out in this run, against 16 s alone, because the
other checks share the machine. CI from a fresh clone of c91c307 with an
empty ``HOME`` passed 7 of 7 steps in 4.9 minutes.

Main figures
------------

=========================  ============  ============  ============  ============
figure                     signoff-1     signoff-2     signoff-3     signoff-4
=========================  ============  ============  ============  ============
worst setup slack          0.843 ns      0.843 ns      0.843 ns      0.843 ns
worst hold slack           0.092 ns      0.092 ns      0.092 ns      0.092 ns
power                      95.94 mW      115.91 mW     115.91 mW     115.91 mW
activity of power run      traffic run   BIST run      BIST run      BIST run
IR drop at that power      0.754%        0.935%        0.935%        0.935%
DRC                        M2Fil.h       clean         clean         clean
routing                    top layer     pass          pass          pass
verdict                    FAIL          PASS          PASS          PASS
=========================  ============  ============  ============  ============

CI from a fresh clone with an empty ``HOME`` (``.ci/run`` at commit eb2d14c,
4 threads) passed 7 of 7 steps in 5.4 minutes.
