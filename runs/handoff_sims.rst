Simulations of the hand-off netlist
===================================

The hand-off carries the memory BIST run and the scan shift on the final
netlist, the one written from the final database without the physical-only
cells. Both now run three times: with zero delays, as before, and with the
routed delays of the fast and of the slow corner. ``make handoff`` runs all
six and copies their logs into the package, and ``make timed-bad`` shows that
a timed run fails on a bad input.

Delays
------

The SDF of each corner is written in the hand-off session of that corner, so
the router's timer holds only that corner's Liberty and the sign-off's SPEF of
that corner. Clocks are propagated, and the arcs that the functional mode's
case analysis turns off (scan multiplexers, the BIST side of the clock
switches) get values too, because the runs use them. The fast run takes the
minimum values and the slow run the maximum values. The cell models carry the
paths and checks, and the SRAMs, whose bench model has no specify block, are
timed at their pins from the macro's own arcs.

A timed run passes only when all of the following hold:

* the bench ends with ``BENCH PASS``;
* every cell, path delay and timing check of the SDF is annotated, and the
  only wire delays left over are the 72 that end at the 49 bond pads and 23
  antenna diodes, which the logical netlist leaves out;
* the timing-check violations fall into the expected classes below.

Timing checks only report, so a violation does not turn a flop to X. The
scan shift must have none. The BIST run may have them before the first reset
ends (the bench holds ``rst_n`` low until 202 ns, while every register leaves
X), at the first flop of a synchronizer, and at a flop whose scan input comes
from a lockup latch. That last class is the one seen all through the run, for
example at ``u_core.g_port[2].u_egress_writer.mem_din_q[19]``, which sits
behind ``scan_lockup_5_17`` in chain 5. The latch follows ``port_clk``, so the
scan input moves about 0.1 ns before a ``core_clk`` edge, and the kit's flop
model checks the scan input whatever ``scan_en`` is. With ``scan_en`` low the
flop ignores it, and the constraints treat the same path as false for hold.

Results
-------

=================  ======  =====  ============  ===============================
run                delays  bench  time (s)      timing-check violations
=================  ======  =====  ============  ===============================
BIST               zero    PASS   3.5           not checked
BIST               fast    PASS   27.5          34: 9 in reset, 21 lockup, 4 sync
BIST               slow    PASS   27.1          237: 166 in reset, 70 lockup, 1 sync
scan shift         zero    PASS   0.8           not checked
scan shift         fast    PASS   15.0          0
scan shift         slow    PASS   15.8          0
=================  ======  =====  ============  ===============================

The four timed runs take 32 s together with four simulations side by side, each
on one thread, and the whole ``make handoff`` about 65 s. The counts of the
BIST runs move by a few between runs as the bench changes, always within the
three classes. The annotation was the same at both corners:

=================  ========  ========
item               in SDF    applied
=================  ========  ========
cells              44,326    44,326
path delays        161,486   161,486
timing checks      159,463   159,463
wire delays        120,169   120,076
SRAMs at pins      8         8
=================  ========  ========

Of the wire delays not applied, 72 end at bond pads and antenna diodes, and
21 are the zero entries from the output pads to their ports.

The BIST log is the same at each corner and with zero delays:

.. code-block:: text

   run bist, seed 1, core clock 8.474 ns
   Second review case 3: BIST started with live links in both directions
   55002000 ps: BIST start hit with 15 packets in flight
   BIST: all eight memories took about 107.3 us, BIST_STATUS 00000006
   scoreboard: 52 packets, 41 delivered, 0 dropped by route, 11 lost inside a reset or BIST
   run bist finished at 246.7 us
   BENCH PASS

``BIST_STATUS`` 00000006 has DONE and PASS set and every per-memory fail bit
(15 to 8) clear, so all eight memories passed, and the bench found each
memory's contents equal to its own pseudo-random stream afterwards.

The scan bench shifts 1,126 random bits (seed 1) into each of the 16 chains
at 40 ns on the ``port_clk`` pad, with ``test_mode`` and ``scan_en`` high, and
compares each scan output once the chain is full. Every chain shifts
correctly at both corners:

.. code-block:: text

   chain 0: p0_rx_data[0] to p0_tx_data[0], 530 flops, 597 bits compared, 0 wrong, 0 unknown
   chain 1: p0_rx_data[1] to p0_tx_data[1], 531 flops, 596 bits compared, 0 wrong, 0 unknown
   ...
   chain 15: p3_rx_data[3] to p3_tx_data[3], 531 flops, 596 bits compared, 0 wrong, 0 unknown
   scan: 16 of 16 chains shift correctly
   BENCH PASS

The chains hold 8,487 flops: seven of 531 (1, 3, 6, 9, 11, 12 and 15) and nine
of 530, each from ``pn_rx_data[b]`` to ``pn_tx_data[b]``.

Bad inputs
----------

==========================================  ==========================================
input                                       outcome
==========================================  ==========================================
slow SDF with every ``u_core`` instance     the name check finds 9,041 cells missing;
renamed, scan shift                         the run fails its annotation check
                                            (35,285 of 44,326 cells matched)
slow SDF with every delay times 1.5, BIST   ``BENCH FAIL``: 0 of 52 packets delivered
no SDF file                                 the run stops before the simulator starts
==========================================  ==========================================

Not checked
-----------

The typical corner's SDF is written but not simulated. The SDF holds no
derate, so the 5% OCV of the sign-off's timing is not in these runs, and the
SRAMs are timed only at their pins by the bench's model. The sign-off's SPEF
has no parasitics for the 49 nets between the link, clock and SPI ports and
their pads. The timing checks give no X, so metastability at a synchronizer
is not modelled, only the early or late edge that it follows.
