Release 3.0, the deep-buffer derivative: RTL freeze and first whole sign-off
============================================================================

The derivative is release 2.1's function with the patches of ``deep/series`` on top: 14 ingress
slots in a 1024x32 SRAM, 16-entry descriptor queues, the free count held at 7 in control symbols,
memory BIST over both depths and its own ID. It runs at the base core clock of 118 MHz in its own
outline, inside the same 61-pad ring. ``make deep-TARGET`` runs any target on it in
``build/deep``, and its sign-off configuration is ``signoff/vergennes_deep.toml``, which includes
its locked limits. The specification's section "Deep-buffer derivative (release 3.0)" is the
plan, and the design review's rows D1 to D10 are its review.

Trial synthesis
---------------

The first synthesis of the patch series (run deep-synth-1, commit fc87b67):

=========================  ============  ==========
figure                     release 2.1   derivative
=========================  ============  ==========
logic cells                33,110        38,208
registers                  8,499         9,703
buffers and ties           --            1,691
=========================  ============  ==========

The plan estimated about 35,000. The 1,204 added registers are as planned. The rest is one
two-input multiplexer or AND-OR for each of the 1,536 queue storage registers, because the
library has no flip-flop with an enable, and the larger 16-to-1 head multiplexers. The count is
within the derivative's ceiling of 70,000 cells, and the route-table depth stays at 128.

Synthesis' own estimate put two paths below zero: ``u_node.latency_q`` (-1.33 ns, unchanged RTL,
which release 1.0 showed at -0.32 ns and closed in layout) and the ingress reader's
``stream_addr_q`` (-0.77 ns), which the deeper queues lengthen through the 16-to-1 head
multiplexer, the 14-entry slot base table and the address adder. Two other structures of the
address path (a table without the adder, a table per priority) synthesized worse (-1.22 and
-1.89 ns) and were not kept. Both paths met timing at placement (below), so no RTL change
was needed for them.

The BIST run took 22,714 core cycles from the start to the release in ``+test=bist``, between
22,712 and 22,716 over port-clock phases. The element phase alone is 22,665 cycles against
11,401 in release 2.1, exactly 11,264 more (10,240 March and 1,024 pseudo-random operations).

Outline
-------

The core is square and sized for 52% utilization of cells and the eight SRAMs, counted as the
floorplan check counts them on the stitched placement. The plan's estimate (0.90 mm2 of cells)
gave 2,220 um. The first placement at that side (deep-place-0) read 0.947 mm2 of cells and
1.659 mm2 of macros, 52.8%. The side was set again from those figures: 2.606 mm2 at 52% needs
5.01 mm2, 2,238 um a side, which the floorplan rounds to the row and site grid.

=================================  ============  ============
figure                             deep-place-0  deep-place-1
=================================  ============  ============
core side (um)                     2,222.64      2,241.54
die side (um)                      2,948.4       2,967.3
cells at placement (mm2)           0.947         0.947
macros (mm2)                       1.659         1.659
utilization, floorplan check       52.8%         51.9%
scan chains (registers each)       --            606 to 607
=================================  ============  ============

The stitched layout deep-place-1 has 16 chains with 18 lockup latches.

A tile is 685.49 um wide and 385.37 + 200 + 219.77 = 805.1 um tall, so the cross between the
tiles has a vertical arm of about 870 um and a horizontal arm of about 630 um.

Placed timing
-------------

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in and ideal
clocks (``make deep-timing``, worst setup slack in ns):

======================================  ============  ============  ===========
path class                              deep-place-0  deep-place-1  release 1.0
======================================  ============  ============  ===========
SRAM read, ``func``                     0.094         0.095         0.984
SRAM read, ``bist``                     0.027         0.045         0.882
``core_clk`` register to register       1.129         --            1.741
into the SRAM pins                      1.786         --            1.449
crossings (``set_max_delay``)           2.612         1.640         --
``port_clk`` outputs                    4.755         5.255         --
recovery                                3.385         3.350         --
======================================  ============  ============  ===========

Every class is positive. The SRAM reads are the 1024-word macro's 7.795 ns from ``B_CLK`` to
``DOUT`` with its derate, which leaves 1.1% of the period before the SRAM clock lead of the clock
tree stage. The crossings class at deep-place-1 is the ingress reader's ``stream_addr_q``.
Global routing of the layout (deep-1) used 12.5% of the tracks, with 16.2% on Metal2 and 17.6%
on Metal3, and ended with one track of overflow on one gcell edge, which detailed routing
cleared. Its tightest area is 95% of what detailed routing can fill. The placed picture is
``runs/placed_deep.png``.

Routed timing
-------------

The layout deep-1 (commit 452ceea's flow, the outline of deep-place-1) went through scan
stitching, the clock trees, routing with 0 DRC violations and 0 antenna violations, the repair
on OpenROAD's extraction and the hold trim. ``make deep-timing-final`` times the final DEF on a
fresh extraction, one session per corner (worst slack in ns by path class, ``func``; ``bist``
differs only where noted):

=====================  ==========  ===========  =======  =========  =======
corner, check          SRAM read   SRAM inputs  logic    reset      port
=====================  ==========  ===========  =======  =========  =======
slow, setup            0.419       1.146        1.002    >2.0       >2.0
slow, hold             >2.0        0.107        0.161    1.094      0.118
fast, hold             >2.0        0.047        0.053    0.390      1.001
fast, hold (``bist``)  >2.0        0.041        0.053    0.390      1.001
=====================  ==========  ===========  =======  =========  =======

The SRAM clock lead brought the reads from 0.095 ns at placement to 0.419 ns. Shift has 14.6 ns
of setup and 0.052 ns of hold at the fast corner. The hold trim removed 1,697 of 2,889 hold
buffers (52 were put back as repeaters), keeping 0.05 ns at every end by its own timing. The
fresh extraction reads up to 9 ps less, so the worst hold is 0.041 ns (``bist``, fast, an SRAM
input). At release 2.1's floor of 0.03 ns the same difference would have left about 0.02 ns.

``make deep-clock-report``: ``port_clk`` reaches its 6,671 sinks with 2.398 ns of insertion and
0.554 ns of skew, within 3.5 and 0.6 ns, from ``u_credit.held_data`` of port 0 (earliest) to the
port-side read-data registers of port 3's ingress buffer (latest). ``core_clk`` has 2.400 ns and
0.505 ns over 2,946 sinks. The skew has 0.046 ns left, against 0.116 ns in release 2.1: the
lead puts the ingress macros' ``A_CLK`` pins, which hang below the clock switches, among the
earliest ``port_clk`` sinks. A lead of 0.3 ns gave 0.478 ns of skew and 0.288 ns on the reads
in a trial layout.

Every reset of the derivative is a tree. The reset-tree builder now flattens each source's own
net before it looks for the source's bypass mux, so it finds the mux behind synthesis buffers
too. In release 2.1 the mux of ``counters_rst_q`` stood behind two buffers and was missed, and
its 449 pins kept a chain of placement buffers (depth 8). In the derivative all seven muxes are
found (``place.log``: a tree below each, 32 to 2,280 pins, at most 3 levels), and the trees take
702 buffers.

Power report and the sign-off's power
--------------------------------------

Release 2.1's power report read 3.9 mW less than the sign-off's power check in the BIST run.
The cause is the power analysis of the layout tool, which ``flow/power.tcl`` runs. On release
2.1's final layout, with the same netlist, the sign-off's SPEF and the report's own SAIF,
OpenROAD's analysis (the sign-off's engine) gives 42.44 mW of cell and macro power against the
layout tool's 38.32 mW, and with the sign-off's own activity annotation 42.22 mW, the sign-off's
42.23 mW within 0.01 mW. The whole difference is internal power of the registers, 7.81 against
3.69 mW. A register whose clock runs while its data and output stay still gets 0.865 uW more in
OpenROAD (median of 2,712 such registers at 133.3 MHz), so the layout tool leaves out most of the
clock pin's own internal power. Switching, leakage, clock gates, logic and the SRAMs agree.
Each release is still compared with another by one method, and the sign-off's figure is the one
held to the limits. The sessions and their figures are in the tools' notes.

Link models with the saturated count
------------------------------------

``make model`` checks the link model twice: as released, and with a receiver of 3 buffers
that reports at most 2 (``REPORTED_MAX``), which is the derivative's case of 14 slots and a
field of 7 in small. Both pass (2,095,584 and 731,392 states). A copy that reports 2 whatever is
free fails with "flow-control reserve entered", so the capped model sees an over-report.

First whole sign-off
--------------------

``make deep-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone at 72fc005 with an
empty build and ``HOME`` (run deep-signoff-1, 6,199 s). It built the derivative from its RTL to
the sealed, filled GDS, to the same final DEF as the working build (sha256 ``4aa0b8730805...``),
and ended::

    SIGNOFF PASS vergennes_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: every check passed

No check failed, so there is no failing class to list, and the open-items row
``vergennes_deep:*`` is dropped. The record check was not applicable because the run wrote the
derivative's figure record (``runs/signoff.csv``), which is why the hand-off's manifest names the
commit as dirty. An earlier attempt in a clone at 452ceea (deep-signoff-0) stopped at placement,
because the fix to the reset-tree builder had not been committed.

=======================================  ==========================================
item                                     deep-signoff-1
=======================================  ==========================================
bench                                    12 runs, 80 s of wall time with its compile
coverage                                 98.6% of lines, 98.4% of branches
mutants                                  26 of 30 (3 proved equivalent), 20 of 20 in control logic
gate-level simulation                    24 of 24, synthesized and final netlists
setup, hold (every mode and corner)      0.419 ns (SRAM read), 0.040 ns (``bist``, fast)
power of the BIST run                    109.95 mW
static drop at that power                VDD 0.903%, VSS 0.752% (limit 1.6%)
DRC with density, LVS                    passed (863 rules), 25 of 25
goals                                    header 5, crossing 68 cycles, TopMetal1 and 2 wire 0 um
logic cells (synthesis, buffers in)      39,948 (``synth_cells``, ceiling 70,000)
=======================================  ==========================================

The own checks on the derivative's layout and netlist all passed: the hand-off (41 files,
491.4 MB, with its manifest), the port-clock report (insertion 2.398 ns, skew 0.554 ns), the
floorplan and scan rules (51.9%, 16 chains of 606 to 607 registers, 18 lockup latches), the
four-state reset check, the gate-level BIST run and the scan shift through every chain at zero
delay and with the fast and slow corners' delays, the clock-switch runs on the final netlist, the
reset survey (every reset a tree), the SRAM budget (lead 0.410 to 0.540 ns, worst read 0.419 ns on
port 1's ingress buffer) and the power report.

Peak load, 1.25 times the BIST run (``make deep-peak-load``, on deep-signoff-1's IR analysis),
per rail, and the current of the worst conductor per rail on the layers that come nearest the
limit:

==========================  =====================  =====================
figure                      VDD                    VSS
==========================  =====================  =====================
static drop                 1.129% (12.19 mV)      0.940% (10.15 mV)
TopMetal1 straps            0.602 of half limit    0.830 of half limit
Metal1 cell rails           0.703                  0.673
==========================  =====================  =====================

The worst current, 0.830 of half the LEF limit, is on a TopMetal1 VSS strap by the east VSS pad
at (2660.94, 930.30) um, a segment 1.00 um wide that carries 6.22 mA at the peak load. Release
2.1's worst was 0.657, on a 2.00 um TopMetal1 VDD segment by its east VDD pad. The plan expected
about 0.65 on the pad straps, since the total current is about the same, so this segment takes a
larger share of its pad's current than that estimate assumed. We have not traced why. It is
within the limit, and the full table per layer and rail is in the hand-off's
``peak_load/current_density.rpt``.

The power report (``make deep-power-report``, the layout tool's analysis) gives the BIST run
106.16 mW (29.64 mW of cells and macros by the analysis and 76.52 mW of SRAM figures), idle 10.34
mW and sustained traffic 35.60 mW, so the BIST run is still the largest load. It reads 3.8 mW below
the sign-off's 109.95 mW, the registers' clock-pin power of "Power report and the sign-off's
power" above.

In the same clone after the run, ``make releases`` rebuilt the final DEFs of releases 1.0, 1.1,
2.0 and 2.1 byte-identical to ``runs/release_defs.sha256`` (releases-4, 532 s).

The whole run's bench is that of 72fc005. The bench case of the stepped soft resets (the full
window after a reset that meets a grant) came later, at 700cb77, and passed in CI with the
derivative's coverage and mutants (ci-clean-9, ``.ci/run`` in a fresh clone with an empty
``HOME``, 12 of 12 steps in 2,237 s with ``THREADS=4`` beside the whole run). The commits after
72fc005 change the bench, the records and the documents, not the RTL or the flow.

CI at the last commit of code and records before this note, 8d0428f, passed 12 of 12 steps in a
fresh clone with an empty ``HOME`` and ``THREADS=8`` in 1,361 s (ci-clean-10).

Closure: port-clock skew and supply current
-------------------------------------------

Two margins of deep-signoff-1 were thin: the port clock's skew (0.554 ns against 0.6 ns) and
the supply current by the east VSS pad (0.830 of half the LEF limit). Before the next layouts
we set the derivative's own targets, tighter than the specification's limits and checked by
its own scripts on every final layout (``DEEP_OWN_TARGETS`` in ``deep.mk``):

- ``port_clk`` skew at most 0.50 ns over every sink, registers, latches and macro clock pins
  (``make deep-clock-report``);
- every ``core_clk`` SRAM read at least 0.3 ns of setup slack at the slow corner
  (``make deep-sram-budget``, ``SRAM_READ_MIN``);
- supply current at the peak load at most 0.75 of half the LEF limit everywhere in the supply
  metal and vias, cell rails included (``make deep-current-density``, ``--target``).

The clock report timed no wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of 2.398 ns was release 2.1's to the picosecond, on a die 200 um wider.
The report ran the layout tool's own extraction, and the tool's timer sees those parasitics only
once they are written and read back as a SPEF, so the report timed cells and pin loads alone.
The trunk has the same buffers in both releases, so it gave the same figure. Every clock-report
figure of the earlier releases was taken the same way. The report now extracts the final DEF
with OpenROAD and times it at the slow corner's wire capacitance (the extraction scaled by
1.12, as in the final timing). A routed layout without that extraction stops the run, which
``make clock-report-bad`` shows. On the same final layouts:

==================  ======================  ========================  ==========================
layout              as reported (no wires)  with the extraction       earliest sink
==================  ======================  ========================  ==========================
release 1.0         2.507 / 0.407 ns        3.167 / 0.204 ns          a route-table entry
release 2.0         2.271 / 0.388 ns        3.108 / 0.601 ns          port 1 egress ``B_CLK``
release 2.1 (lp-4)  2.398 / 0.484 ns        3.120 / 0.617 ns          port 0 ingress ``A_CLK``
release 3.0 deep-1  2.398 / 0.554 ns        3.127 / 0.669 ns          port 0 ingress ``A_CLK``
==================  ======================  ========================  ==========================

(insertion / skew; deep-1's extracted figure comes from the same timing in a script of its own,
since deep-1's final layout was replaced by deep-2 before the corrected report ran on it). With
wires, releases 2.0 and 2.1 miss the specification's 0.6 ns over every sink by 1 and 17 ps.
The sign-off's own port-skew check, over the registers at the ports, passed them, and neither
release is changed here. The lead made the SRAM pins the earliest sinks in every release that
has one, as the record of deep-signoff-1 said.

Which pins need the lead
~~~~~~~~~~~~~~~~~~~~~~~~

``make deep-sram-budget`` on deep-1 gives each macro port's read in each mode at the slow
corner:

==========================  ==========================  ==============  ======================
macro port                  read in                     lead (routed)   read slack
==========================  ==========================  ==============  ======================
ingress B (core side)       ``func`` and ``bist``       0.41 to 0.46    0.419 to 0.487 ns
ingress A (port side)       ``bist`` only, via switch   0.50 to 0.54    0.494 to 0.532 ns
egress A (core side)        ``bist``                    0.42 to 0.47    1.34 to 1.41 ns
egress B (port side)        ``bist``, via switch        0.47 to 0.51    1.30 to 1.36 ns
==========================  ==========================  ==============  ======================

In ``func`` the port-side reads are timed against ``port_clk`` and keep 11.5 ns or more. The
egress macros' 512-word reads have about 0.8 ns without a lead, so they need none in any mode.
Ingress B needs its lead in normal operation, and it is a ``core_clk`` sink, outside the port
clock's skew. Ingress A needs a lead only in ``bist``, where the clock switch passes
``core_clk``. Its pins hang below the switch with their read-back registers, so a lead in
``bist`` is the same offset of ``port_clk`` in ``func``. A lead that differs by mode would take a
second switch, which is a change of the RTL, so A keeps a lead sized for its ``bist`` read alone.

``MACRO_CLOCK_LEADS`` gives each macro port its own lead: none for the egress macros, 0.4 ns
for ingress B and 0.28 ns at placement for ingress A, where deep-1's 0.4 ns had grown to 0.50
to 0.54 ns after routing.

Layouts
~~~~~~~

=========================================  ==========  ==========  ============  ===========
layout (from the stitched placement)       insertion   skew        ingress A     ingress B
                                                                   read          read
=========================================  ==========  ==========  ============  ===========
deep-1, 0.4 ns on every port               3.127       0.669       0.494         0.419
deep-2, leads by port                      3.121       0.514       0.356         0.424
deep-3, levelling by buffer size           --          --          --            --
deep-4, switch groups rounded up, sized    3.113       0.479       0.339         0.420
last lead buffer
=========================================  ==========  ==========  ============  ===========

(ns at the slow corner; reads are the worst of the four ports). In deep-2 the two earliest
sinks were the A pins of ports 0 and 2 (2.607 and 2.611 ns), 0.05 ns below the earliest
register. The levelling of the port tree's groups uses whole 0.13 ns delay steps, and rounding
left port 0's ingress switch group 0.06 ns early at placement (4.45 steps rounded to 4). Its
read-back registers came out at 2.965 ns against 3.10 ns at ports 1 and 3. The lead's own
chain has the same step, so a lead is up to half a step long.

deep-3 tried to level each group to within 0.02 ns by swapping its delay buffers to smaller
sizes. A buffer that drives the next buffer's input is about as fast at every size (0.13 ns
for ``buf_4`` and ``buf_1`` alike at that load), so the groups stayed up to 0.2 ns short, and we
dropped it at the clock tree. In deep-4 the switch groups round their steps up
(``CLOCK_SWITCHES_LEVEL_UP``), so that none comes out early, and the last buffer of a lead
chain, which drives the two macro pins, takes the size (``buf_1`` to ``buf_8``) that brings the
pin nearest its target (``MACRO_CLOCK_FINE``). At that load the sizes differ by about 0.04 ns.

deep-4 meets both targets: 0.479 ns of skew over 6,671 sinks, from port 2's ingress ``A_CLK``
(2.633 ns) to a register of port 1's ingress writer (3.113 ns), and every ``core_clk`` read at
0.339 ns or more (port 3's ingress A in ``bist``). The skew has 0.021 ns left against the own
target. The egress reads keep 0.826 ns (B, ``bist``) and 1.190 ns (A).

The supply current by the east VSS pad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst conductor of deep-signoff-1, 0.830 of half the LEF limit, was not the grid's. The
sign-off's analysis puts a segment from (2658.00, 944.50) to (2663.88, 916.10) um on TopMetal1
VSS, 4.98 mA (6.22 mA at the peak load), which runs mostly along y. Its start lies in the
TopMetal1 supply pin of a 1 um IO filler (``sg13g2_Filler200``, box x 2649 to 2667, y 944 to
945) that abuts the east VSS pad below it. The fillers' and pads' pins abut into an 18 um wide
bus along the pad row, and the current runs along it. Our check took a segment that is not
parallel to an axis at the smaller side of the shape that holds its end, here the filler's
1 um thickness, not the 18 um across the current. Release 2.1's worst, 0.657 on a 2.00 um
TopMetal1 VDD segment by its east VDD pad, was the same reading in a 2 um filler
(``sg13g2_Filler400``), so the derivative's figure was higher because a thinner filler sits
beside its pad, not because its grid carries more there.

``scripts/current_density.py`` now takes the width across a slanted segment's main direction.
A case of its bad inputs (``pin_along``) runs along the bus and fails with the old rule, and
another (``pin_slant``) overloads a 1 um wire along its length and still fails. The report now
also gives the worst ratio of every layer at each of the eight core supply pads, over the pad,
its bond pad and its connection to the ring, and 80 um along the edge on either side. On
deep-signoff-1's analysis, before and after the change (``u_vss_east_pad`` changes, the other
seven pads read the same):

====================  ==============  ==============
conductor             before          after
====================  ==============  ==============
TopMetal1, VDD        0.602 (1 um)    0.336 (8.33 um)
TopMetal1, VSS        0.830 (1 um)    0.405 (1.26 um)
``u_vss_east_pad``    0.830           0.673 (its Metal1 rail ends)
worst overall         0.830           0.703 (Metal1 cell rails, VDD)
====================  ==============  ==============

The 1.26 um reading after the change is the metal of a cell rail's via stack into the 12 um
ring; the check takes the narrowest shape that holds both ends, which can only read a width
too small. The derivative's grid is unchanged, so no grid variable was needed, and the worst
conductor is now a cell rail at the end of its row, 0.703 against the own target of 0.75.

At each core supply pad, on the release run's analysis (deep-signoff-3), the worst conductor
of its connection, with the worst TopMetal1 figure beside it (before the change, on
deep-signoff-1, only ``u_vss_east_pad`` read differently, 0.830 on TopMetal1):

===================  ==========================  ============
pad                  worst                       TopMetal1
===================  ==========================  ============
``u_vdd_east_pad``   0.372, Metal1 rail end      0.336
``u_vdd_north_pad``  0.058, Metal4               0.037
``u_vdd_south_pad``  0.063, Metal4               0.040
``u_vdd_west_pad``   0.286, Metal4               0.150
``u_vss_east_pad``   0.673, Metal1 rail end      0.195
``u_vss_north_pad``  0.064, Metal4               0.041
``u_vss_south_pad``  0.047, Metal4               0.030
``u_vss_west_pad``   0.365, Metal1 rail end      0.256
===================  ==========================  ============

The Metal1 figures at the east and west pads are the ends of core rails under the ring, which
fall inside a pad's region by its definition. The full table, every layer and via layer of
each pad, is in the hand-off's ``peak_load/current_density.rpt``.

Whole run on deep-4 (record)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make deep-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working build on deep-4, at
f287d12 with the flow of 4679b27 (run deep-signoff-2, 84 minutes). It ended::

    SIGNOFF PASS vergennes_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: every check passed

The goals now include the outline, and ``die_area_um2`` reads 8,804,869 um2 against at most
8,810,000. The run wrote the derivative's figures into ``runs/signoff.csv``:

======================  ==============  ====================================
figure                  deep-signoff-1  deep-signoff-2
======================  ==============  ====================================
setup slack             0.419 ns        0.342 ns (ingress A read, ``bist``)
hold slack              0.040 ns        0.050 ns
power of the BIST run   109.95 mW       110.02 mW
cell area               997,165 um2     1,003,030 um2
wire length             3.307 m         3.315 m
======================  ==============  ====================================

Its own checks read 0.479 ns of ``port_clk`` skew (within 0.50), every ``core_clk`` read at
0.3 ns or more, and at the peak load a drop of 1.133% (VDD) and 0.942% (VSS) with a worst
current of 0.705 on a Metal1 VDD rail end by the west ring (cell rails 0.705 and 0.673,
TopMetal1 0.336 and 0.406). Per pad, the worst is 0.673 at ``u_vss_east_pad`` (the Metal1 rail
ends under its ring) and at most 0.372 elsewhere. The current check ran without its target
in this run, since the target came in after the run's start; the figures are under 0.75. Its
bench was that of f287d12's parent, without the test-mode read of ``+test=reset_pin`` and the
gate probe runs. The hand-off manifest reads dirty, because ``--record`` rewrote
``runs/signoff.csv`` during the run. The bench figures of the current bench (the
partial runs with ``design,bench`` and with ``design,bench,coverage,mutants``) equal the
recorded ones, and its mutants are 27 of 30 with mutant 25 caught.

Bench time
~~~~~~~~~~

The sign-off's logs give no time-out for the bench check: its command files run the compile
and each run with no time limit of their own, and only the mutant runs carry a CPU limit (about
five times a run's time). Its help asks that all runs take under 40 s together, and
``patience`` multiplies every tool's time-out. The twelve runs take about 28 s of simulation
(27.4 s alone, 27.9 s in a second run). The check's wall time is mostly the compile, which runs
beside the coverage and mutant builds:

========================================  ==============
run                                       bench check
========================================  ==============
``--only design,bench``, alone            37.7 to 41.2 s
``--only design,bench,coverage,mutants``  73.8 to 83.1 s
deep-signoff-1 (whole)                    79.9 s
deep-signoff-2 (whole)                    50 s
deep-signoff-3 (whole, beside CI)         86 s
========================================  ==============

With ``patience = 4`` (it was 2) every time-out is four times its default, which keeps more
than half again the slowest of these, 102 s in a loaded partial run, if the 40 s are the bench
check's default. We could not see from the logs which of the check's parts the 40 s bound.

Release run
~~~~~~~~~~~

``make deep-signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone at 71beb26 with an
empty build and ``HOME`` (run deep-signoff-3, 3,466 s). It built the derivative from its RTL
to the sealed, filled GDS, to the final DEF of the working build (sha256 ``61dc117af80f...``;
the GDS files differ only in the time stamps of 499 library and cell headers), and ended::

    PASS  drc          3 of 3 items passed, 1817 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vergennes_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    manifest: 41 files, 492.4 MB, commit 71beb26e0e83
    signoff: every check passed

The goals hold the outline (``die_area_um2`` 8.8049e+06, at most 8.81e+06), and the record
check found every figure within 2% of deep-signoff-2's. Nothing that the plain run passes
failed with ``--release``. One item differs: for a design of over 10,000 cells the release run
leaves out the kit's extra DRC rules, so it ran 591 rules where deep-signoff-2 ran 863 on the
same layout, and passed both. The bench is that of the release commit, with the reset sweep of
700cb77 and the test-mode read (12 runs, 86 s of wall time beside a CI run); mutants 27 of 30
and 20 of 20, coverage 98.6% of lines and 98.4% of branches.

Every own check passed on the final layout and netlist: the hand-off (GDS, LEF, the Liberty,
SDF and SPEF of each corner, the SDC of each mode, the netlists, the peak-load reports, and the
BIST and scan-shift simulations of the final netlist at zero delay and with each corner's
delays) and its manifest, which reads clean; the clock report (3.113 ns, 0.479 ns within 3.5 and
0.50); the current check with its target ("target: worst ratio at most 0.750, met", worst
0.705); the floorplan and scan rules; the four-state reset check; the gate-level BIST run and the
scan shift; the reset survey; the clock-switch runs; the SRAM budget ("every core_clk read keeps
at least 0.3 ns"); the power report (106.2 mW in BIST, 10.4 mW idle, 35.6 mW in traffic); and the
gate probe runs with their two mutants.

In the same clone, ``make releases`` then rebuilt the final DEFs of releases 1.0 to 2.1
byte-identical (releases-5), and release 3.0's DEF joins ``runs/release_defs.sha256``. At
2116232, which adds it and the derivative to ``make releases``, the same clone rebuilt all five
final DEFs byte-identical (releases-6). CI at
71beb26 passed 13 of 13 steps in a fresh clone with an empty ``HOME`` and ``THREADS=4``, beside
the release run, in 2,312 s (ci-clean-11).
CI at 1a16671, the last commit of code and records before this note, passed 13 of 13 steps in
a fresh clone with an empty ``HOME`` and ``THREADS=8`` in 1,290 s (ci-clean-12).
