Release 2.0, the 133 MHz grade (g133-1, g133-signoff-1)
=========================================================

The grade is the release 1.1 function (``rtl/`` with ``eco/series`` applied) laid out again
from synthesis with ``core_clk`` at 7.5 ns. ``make g133-TARGET`` runs any release target on it
in ``build/g133``, with the mode files of ``constraints/grade_133`` (7.5 ns core clock, and a
crossing bound of one core period) and the grade's design file, which gives the bench the
same period. Floorplan, macro placement, pad ring, grid, port-clock tree and every flow setting
are the release's. Three things are new, each switched on only for the grade:

- the reset trees (``flow/reset_trees.tcl``, after placement's electrical repair),
- the SRAM clock lead (``flow/macro_clocks.tcl``, after the clock trees are balanced),
- the repair after routing on OpenROAD's extraction of the routed DEF with the LEF's via
  resistance (``flow/eco_extracted.tcl``).

Synthesis is unchanged apart from the 7.5 ns constraint: 32,665 logic cells and 1,482 buffers
and ties (release 1.0: 32,880). The final layout holds 208,042 components, fillers included
(release 1.0: 207,271), at 51% utilization (50.6% in release 1.0).

Before the layout
-----------------

We timed release 1.0's final layout at 7.5 ns first (``make timing-final`` with the grade's
constraints on ``build/final``), to see which path classes a faster clock breaks:

.. code-block:: text

   class_slack      mode   kind   sram_read  sram_input       logic       reset        port
   slow_1p08V_125C  func   max        0.154       1.211       0.730       0.630        >2.0
   slow_1p08V_125C  bist   max       -0.138       1.211       0.730       0.630        >2.0
   fast_1p32V_m40C  func   min         >2.0       0.092       0.096       0.189       0.322

Only the SRAM reads miss. Logic keeps 0.730 ns, because release 1.0's worst func path
(1.129 ns at 8.474 ns) was itself an SRAM read. The fabric reset keeps 0.630 ns of recovery at
the end of its 22-buffer chain (design review V1).

What each change gained
-----------------------

*SRAM clock lead.* Each macro clock pin pair is fed 0.4 ns ahead of the earliest of its 32
read-back registers at placement. On the core side the tree builder had already hung the macro
pins 0.24 to 0.29 ns above their registers, and the pins moved further up their tap's tree,
five of them behind one ``sram_clock_lead_*`` buffer. On the switched side the pins had come
0.04 to 0.09 ns after their registers, and each now hangs on a net of its switch's delay chain,
above the switch's root buffer. The lead estimated at placement is 0.26 to 0.46 ns. Routed, it
is 0.31 to 0.51 ns at the slow corner (``make g133-sram-budget``), and the worst read went from -0.138 to 0.274 ns. The macro inputs lost the lead but keep
1.320 ns, and hold into the macros went from 0.092 to 0.127 ns at the fast corner.

*Reset trees.* Synthesis had left 240 to 448 buffers on each large reset net, which placement
kept and the repairs strung into chains. The grade's placement takes them out, builds a
balanced tree of fan-out 8 below each test-mode bypass mux and below the ``rst_n`` pad (buf_4
leaves, buf_8 above them, buf_16 above that, one root buffer), and holds the tree nets from
every later repair. A first try built the trees before the electrical repair, which then
strung repeaters of up to 16 buf_8 into the top levels; built after it, every tree passed. The
fabric core reset now reaches its 1,176 pins through 4 levels (6 buffers at the deepest: two hold
cells that the routed repair put on the register's own output, which scan stitching joins and
so is not held, then the mux and the four tree levels), and its recovery slack went from
0.630 to 3.923 ns at the slow corner.

=================================  =====  =======  =====  ======  =====  ========  =========
source                             reset  buffers  depth  serial  shape  recovery  removal
                                   pins                                  slow, ns  fast, ns
=================================  =====  =======  =====  ======  =====  ========  =========
``u_rst_n_pad``                    6      3        2      1       tree   6.186     none
``u_core_rst_sync.stage2``         182    40       6      2       tree   4.776     0.235
``u_port_rst_sync.stage2``         1765   294      5      0       tree   15.999    0.662
``u_spi_rst_sync.stage2``          32     6        2      0       tree   16.697    0.403
``u_resets.core_regs_rst_q``       820    151      5      1       tree   4.313     0.311
``u_resets.counters_rst_q``        448    76       5      1       tree   15.621    0.523
``u_resets.fabric_core_rst_q``     1176   298      6      1       tree   3.923     0.364
``u_resets.fabric_port_rst_q``     2244   527      4      0       tree   14.843    0.608
=================================  =====  =======  =====  ======  =====  ========  =========

Recovery is the worst over func, shift and bist, removal the worst at the fast corner (func in
every row). ``make g133-reset-chains`` ends with ``reset chains: no chain and no deep tree``.

*Repair on OpenROAD's extraction.* The routed database timed on OpenROAD's SPEF (capacitance
scaled by 1.12 at slow and 0.88 at fast) had setup 0.289 ns and hold -0.179 ns at slow and
-0.119 ns at fast. The repair found no setup violation, inserted 1,581 hold buffers with the
0.1 ns margin and routed 3,213 nets again incrementally, with no DRC marker. Afterwards hold
is 0.123 ns at the fast corner.

Before and after
----------------

``make timing-final`` at each corner, release 1.0's layout at 7.5 ns against the grade's
(g133-1, the same final DEF as g133-signoff-1, sha256 ``3847a365845e...``):

=============================  ======  ===================  ============
path class                     corner  release 1.0 layout   grade
=============================  ======  ===================  ============
SRAM read, func / bist         slow    0.154 / -0.138 ns    0.274 ns
SRAM inputs, setup             slow    1.211 ns             1.320 ns
logic, register to register    slow    0.730 ns             0.705 ns
reset recovery                 slow    0.630 ns             3.923 ns
output setup (link pins)       slow    2.278 ns             2.644 ns
hold                           fast    0.092 ns             0.123 ns
reset removal                  fast    0.189 ns             0.235 ns
=============================  ======  ===================  ============

The grade met 7.5 ns on its first layout, so no second attempt and no RTL change was needed.

Releases 1.0 and 1.1
--------------------

The grade's script changes leave the release flows as they were. In a fresh clone at commit
3b4a59b, ``make eco1`` rebuilt release 1.0 and ECO 1 from the RTL with final DEFs equal to the
released ones:

.. code-block:: text

   37497472eff75cfe65ee437cab67e34c08246c44b670aa69936ab7036f3c7f6b  build/final/final.def
   f0bbfb719ca562ef7c7412852ded1fb68815646da8814d80f9fa2a8053b8eb72  build/eco1_final/final.def

g133-signoff-1
--------------

``make g133-signoff SIGNOFF_FLAGS=--record`` in the same clone (beside the locked limits, empty
``HOME``, 8 threads) synthesized the patched copy at 7.5 ns, laid it out to the same final DEF
as g133-1, streamed the sealed and filled GDS and ran the grade's sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  slack        63 of 63 items passed, 177 s
   PASS  clocks       21 of 21 items passed, 302 s
   PASS  power        5 of 5 items passed, 419 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  lvs          24 of 24 items passed, 916 s
   PASS  drc          3 of 3 items passed, 3598 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=34196 ... power_mw=131.61 period_ns=7.5 setup_slack_ns=0.2744 hold_slack_ns=0.12277
   SIGNOFF PASS vergennes_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench ran at 7.5 ns in 37 s of the 80 s that ``patience = 2`` allows. The two surviving
mutants are the same two as in releases 1.0 and 1.1, and act only in test mode. The power
analysis took the BIST run's activity from 60.7 to 137.8 us, 77.0 us against 93.5 us at
118 MHz. The ``vergennes_133`` rows of ``runs/signoff.csv`` come from this run.

The own checks passed but one: the port-clock report (insertion 2.271 ns, skew 0.388 ns),
current density at the peak load (worst 0.778 of half the limit, an estimate, on a VSS Metal1
cell rail by port 2's egress buffer at (2399.52, 771.12) um), the floorplan and scan rules
(16 chains of 529 to 532 flops, 17 lockup latches), the bench on the patched RTL at 7.5 ns
(12 of 12), the four-state reset check, the gate-level BIST run and the scan shift through all
16 chains on the final netlist, the reset survey (every reset a tree) and the nine
clock-switch runs on the final netlist. The hand-off failed in its timed BIST runs:

.. code-block:: text

   5 timing-check violations, 5 unexpected                       (fast corner)
     53039.062 ns setup u_core.g_port[3].u_ingress_buffer.u_sram
     224878.836 ns setup u_core.g_port[3].u_ingress_reader.stream_addr_q[6]$_DFFE_PN0P_
   136 timing-check violations, 133 before the first reset ends, 3 unexpected   (slow corner)
     224181.931 ns setup u_core.g_port[1].u_ingress_reader.stream_addr_q[2]$_DFFE_PN0P_
     239123.145 ns setup u_core.g_port[2].u_ingress_buffer.u_sram

Both runs passed the bench itself (``BENCH PASS``). In state ``SELECT`` the ingress reader
drives the macro's port B address from the head of the queue it offers, or of queue 0 when
no head is valid, and loads ``stream_addr_q`` from it in every cycle, valid or not. With queue 0
empty, that head is the slot that the port side writes next, on ``port_clk``, so its change reaches the address
register and the macro's address pins at any phase of ``core_clk``. The macro is not enabled
then (``MEN`` follows the head's valid flag), and the register is loaded again once a head is
valid, which happens only after the queue's Gray pointer has crossed. At 7.5 ns eight core
cycles span exactly three port cycles, so one phase recurs every 60 ns of the simulation, and
the runs hit it. At 8.474 ns the phases drift and the released runs had not. The timed BIST
check now takes setup checks on these two samplers as their own class (commit ``c0a6ef3``).
Their hold checks stay judged, and ``make timed-violations-bad`` shows a hold on the macro, a
setup on an egress macro and a setup on another reader register still failing. The hand-off
had stopped before its peak-load reports and manifest, so g133-signoff-2 runs the whole target
again.

CI
--

``.ci/run`` from a fresh clone of ``12dacec`` with an empty ``HOME`` (ci-clean-5), at 4 threads
while g133-signoff-1 ran: 9 of 9 steps passed in 510 s, the new ``ci-g133`` step (the
released bench at 7.5 ns) among them.

g133-signoff-2
--------------

``make g133-signoff`` in the same clone at ``c0a6ef3``. ``make eco1`` first found every release
stage unchanged, with the same final DEFs (``37497472eff7...``, ``f0bbfb719ca5...``), and the
grade's layout stages were unchanged too (``3847a365845e...``). The sign-off compared the record:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 44 s
   PASS  slack        63 of 63 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  lvs          24 of 24 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 3514 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vergennes_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

   ir drop/VDD pass 1.0498 % (at most 1.6), 11.3 mV at core_clk_h_north_east_3 (2073.56, 2060.55)
   ir drop/VSS pass 0.87083 % (at most 1.6), 9.4 mV at _42423_ (2041.04, 2064.21)

The DRC counts no marker. Its 701 uncounted markers lie inside the kit's pad cells, where a
bond pad meets its I/O cell, as in the releases. Every own check passed (``signoff: every check
passed``). The timed BIST runs now read:

.. code-block:: text

   136 timing-check violations, 133 before the first reset ends, 3 setup where a queue's head is sampled while written   (slow)
   5 timing-check violations, 5 setup where a queue's head is sampled while written                                        (fast)

and the scan shift runs at both corners had none. At the peak load (1.25 x 131.6 mW) the drop
is 1.312% on VDD and 1.089% on VSS, and the worst current is 0.778 of half the LEF limit on a
VSS Metal1 cell rail by port 2's egress buffer, at (2399.52, 771.12) um. The hand-off in
``build/g133/handoff`` carries its manifest (commit ``c0a6ef3``, clean, sign-off verdict PASS).

Not run
-------

Scan capture is timed but not simulated, and the grade's capture patterns are not generated.
The typical corner's SDF is written but not simulated. The BIST run's exact cycle count at
7.5 ns is not checked against a figure.

CI again
--------

``.ci/run`` from a fresh clone of ``d2c8457`` with an empty ``HOME`` (ci-clean-6), after the
violation class and its bad input joined CI: 10 of 10 steps passed in 385 s.
