Cell rails in the current-density check, and the peak-load reports
==================================================================

The Metal1 rails run along the rows as 0.44 um followpins and are fed every
100 um by four-cut via stacks from the TopMetal1 straps of their net, and at
both ends by stacks into the core ring. Every standard cell draws its rail
with the same 0.44 um rectangle in its own VDD and VSS pins, so a rail
through a cell is supply metal like any other and is held to the same limit:
half the technology LEF's DCCURRENTDENSITY (1 mA per um on Metal1) at the
peak load, 1.25 times the power of the all-memory BIST run.

The current-density check of the closing runs judged the grid's wires and
vias but only reported the 43,700 short Metal1 links from the rails into the
cells' pins. It now judges the rail inside every placed cell (206,900 on each
net, fillers included), and a second script reports the static IR drop of
each rail at the peak load. ``make peak-load`` writes both reports into
``build/peak_load/`` (``current_density.rpt`` and ``ir_drop.rpt``).

What the sign-off's IR analysis gives
-------------------------------------

The analysis writes, for each net, the current in every wire segment and via
between two of its nodes (``NET.current.csv``, amperes without a direction),
the voltage at every cell terminal (``NET.voltage.csv``), its script with the
power of every instance and the resistance of every layer (``NET.tcl``) and a
log with the worst drop and the number of segments (``NET.log``).

The analysis ties all supply shapes of a cell to the cell's terminal through
links of 1 milliohm and leaves those links out of the segment file. Much of
the row current therefore crosses a cell through these links and never
appears on a listed rail segment. Near ``u_core.g_port[3].u_ingress_buffer``
(rail y = 608.58 um) a flip-flop draws 1.6 uA, while no listed rail segment
from x = 777 to 802 um carries more than 0.15 uA. The listed currents alone would
understate the rails, and summing what crosses a cell's edges does not help
either, because the rows above and below share the rail and their cells
overlap.

Method
------

Each stretch of rail between two via stacks is taken as a line of the drawn
rail's resistance (0.135 ohm per square over the cells' 0.44 um), held at
each stack at the analysis' voltage of the nearest cell and drained by every
cell at the analysis' current (its power over 1.08 V). A cell's piece of rail
then carries the current of the cells between it and the point where the
flow divides, plus what the difference of the two stack voltages drives
along the stretch. Past the last stack of a rail the cells hang on that stack
alone. Where the listed Metal1 currents across a cell's edges add up to more,
they are taken instead. That happens next to the core ring, where the bare
rail between the ring's stack and the first cell carries current that the
analysis lists in full. The width is each cell's own rail from the cell
library's LEF, 0.44 um for every cell in the kit.

Every link that no DEF wire holds must lie in a row band inside the cells of
that rail, or the check stops. Each segment file must have exactly as many
lines as its log states, so a file cut at a line boundary fails too.

The power of the analysis
-------------------------

The sign-off's power check takes its activity from the first bench run unless
the configuration names another. signoff-1 therefore analysed the run
``+test=traffic`` in mode bist, not the BIST run:

.. code-block:: text

   power  95.94 mW on the run test=traffic, mode bist, corner slow_1p08V_125C

The old script scaled those currents by 1.25, so its figure was not at the
peak load. Both scripts now read the sign-off's report and stop when the
analysed run is not ``test=bist``, so ``make current-density`` and ``make
peak-load`` cannot judge signoff-1. To get the BIST run's figures, the
sign-off's power and ir checks alone were run on the same final layout
(so_bist), from a copy of the configuration whose ``[power]`` table adds::

   workload = "test=bist"
   from_ns = 56000
   to_ns = 150000

The BIST run starts all eight memories at 55.0 us and ends them about 107 us
later, so that window holds only the BIST pass. ``signoff run <copy> --only
power,ir -j 4`` passed both checks:

.. code-block:: text

   PASS  power   5 of 5 items passed, 126 s
         note: activity is counted from 56000 to 150000 ns of the run's 239712
   PASS  ir      2 of 2 items passed, 260 s
   figures: power_mw=117.06

==================  ===============  ==================
power (mW)          signoff-1        so_bist
==================  ===============  ==================
total               95.94            117.06
SRAMs               66.19            90.37
pads                2.34             0.06
cells               27.41            26.63
==================  ===============  ==================

Both runs add 8.27 mW to each SRAM by hand. In the BIST window the SRAMs' own
Liberty gives a further 24.2 mW on top of that (0.03 mW in the traffic run),
so the SRAM figure may count the access energy twice. It is an upper bound
either way. Every figure below rests on it and is an estimate.

Results
-------

All ratios are to half the LEF limit, so 1.000 is the specification's bar.

================================  ===================  ===================
worst ratio at 1.25 times         signoff-1 (traffic)  so_bist (BIST run)
================================  ===================  ===================
grid only, before                 0.560                0.674
Metal1 cell rails                 0.560                0.674
cell rails, line model alone      0.315                0.398
whole chip, after                 0.560                0.674
================================  ===================  ===================

The chip's worst ratio at the peak load is 0.674 (estimate), on the VSS
Metal1 rail at (2395.74, 771.12) um, between the core ring's stack and the
first cells of the row, beside port 2's egress buffer. The rail inside the flip-flop
``u_core.g_port[2].u_egress_buffer.a_dout_q[31]`` next to it carries the
same 0.148 mA. Nothing exceeds half the LEF limit. From ``make peak-load`` on
so_bist:

.. code-block:: text

   layer               ratio       mA      size  net  place (um)
   Metal1              0.674   0.1484   0.44 um  VSS  (2395.74, 771.12)
   Metal1 cell rails   0.674   0.1484   0.44 um  VSS  (2396.64, 771.12) in u_core.g_port[2].u_egress_buffer.a_dout_q[31]$_DFF_P_
   Via1                0.185   0.1484    4 cuts  VSS  (2413.84, 771.12)
   Metal4              0.385   6.0800  15.80 um  VDD  (2478.10, 1032.50)
   TopMetal1           0.650   9.7575   2.00 um  VDD  (2479.94, 1001.50)
   TopMetal2           0.222  10.6438   6.00 um  VDD  (2359.38, 952.88)
   judged: 588248 wire segments, 84295 vias and 413800 cell rails, the last holding 43700 links from rails to cell pins

The full table has every layer and via level. The worst TopMetal1 and Metal3
to Metal5 segments lie in the pad ring at the east VDD pad.

The static drop scales with the load, because the analysis is a resistive
network with ideal supplies at the pads and a fixed current at every cell.
The peak drop is therefore 1.25 times the analysed one:

=====  ==============  ===========  ===============================================
rail   analysed (mV)   peak         worst point (um), on Metal1
=====  ==============  ===========  ===============================================
VDD    10.19           12.74 mV,    (1921.68, 2007.18), ``FILLER_434_3247`` and 7
                       1.179%       more at that voltage
VSS    8.64            10.80 mV,    (1954.56, 2003.40), ``FILLER_433_3314`` and 6
                       1.000%       more at that voltage
=====  ==============  ===========  ===============================================

Both rails stay within 2% of 1.08 V (21.6 mV) at the peak load (so_bist,
estimate). At 1.25 times signoff-1's power they were 10.18 mV (0.942%) and
8.75 mV (0.810%).

Neither configuration file sets ``power.sources``, so the analysis feeds each
net at its block pins on the pads. Its scripts list four TopMetal2 boxes per
net, and the IR script matches each to a bond pad of that net in the final
DEF:

=====  ============================================================
rail   bond pads that feed it (pad cells)
=====  ============================================================
VDD    ``IO_BOND_u_vdd_{east,north,south,west}_pad`` (sg13g2_IOPadVdd)
VSS    ``IO_BOND_u_vss_{east,north,south,west}_pad`` (sg13g2_IOPadVss)
=====  ============================================================

The four I/O supply bond pads (``IO_BOND_u_iovdd_east_pad``,
``IO_BOND_u_iovdd_west_pad``, ``IO_BOND_u_iovss_east_pad`` and
``IO_BOND_u_iovss_west_pad``) are on IOVDD and IOVSS, and none of them lies on
a feed box of VDD or VSS. The script stops if a feed box is not a bond pad of
its own net, or if another supply's bond pad lies on one.

Bad inputs
----------

``make current-density-bad`` runs every case of
``tests/cases/peak_load/cases.txt`` and requires its exit status and a line
of its output. All thirteen passed:

.. code-block:: text

   current_density on rail_over: status 1, current density: worst ratio 1.327 (estimate) on Metal1 cell rails, VDD, at (304.92, 303.78) in i3
   current_density on grid_over: status 1, current density: worst ratio 1.562 (estimate) on Metal2, VDD, at (306.00, 276.89)
   current_density on torn_line: status 2, ... VDD.current.csv:10: 6 columns, expected 7: ...
   current_density on torn_rows: status 2, ... VDD.current.csv: 8 segments, but its log states 9
   current_density on no_log: status 2, ... no_log/VDD.log is missing, so the segment file can't be checked for completeness
   current_density on other_run: status 2, ... not on the run test=bist that sets the peak load
   peak_ir on ir_over: status 1, peak IR: FAIL on VDD, over 2.0%
   peak_ir on ir_torn: status 2, ... the voltage file's worst drop 0.009 mV differs from its log's 0.050 mV
   peak_ir on pad_source: status 2, ... VDD is fed on TopMetal2 at (205.0, 0.0, 275.0, 70.0), which is no bond pad of VDD

In ``rail_over`` every listed segment is far below the limit and only the
cell's own draw puts its rail over, which the old check would have passed.
The good case passes both scripts.

Not checked
-----------

- The vertical pin stubs inside the cells, which carry only the cell's own
  current, are left to the kit.
- The through-current along a rail rests on the analysis' cell voltages next
  to each stack. Those voltages come from a network whose rails conduct better
  than the drawn ones, so the line model is an estimate, not a bound.
- The pads' own current is left out of the IR analysis, and only static drop
  is analysed.
- so_bist is a run of two checks on a configuration that is not committed.
  Until the project's configuration names the BIST run and a whole sign-off
  follows, ``make current-density`` and ``make peak-load`` stop on signoff-1.
