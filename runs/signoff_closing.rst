Closing the open sign-off items
===============================

This record covers the items that the first sign-off runs left open: the
power and IR checks, the kit's density rules, the global-route overflow, the
scope of the crossing exceptions and the bond pads on TopMetal2. The whole
sign-off that followed is at the end.

Pad cells as platform cells
---------------------------

The power and ir checks stopped before any analysis:

.. code-block:: text

   error run: the RTL does not elaborate: %Error-ASSIGNIN: rtl/vergennes.sv:80:41:
   Assigning to input/const variable: 'core_clk'

The pad cells were listed as macros, each with the kit's Verilog model, whose
pad pin is an inout. Against the top's input ports the simulator refuses
that, while a model with an input pad would differ from the LEF, which says
INOUT. The pad ring's cells now reach the command as platform cells, with
the technology LEF, the standard cells, the I/O cells and the bond pad in
that order, the kit's GDS and the CDL of both libraries. They are then taken
like the standard cells, and the command supplies their models. A run of
the function and layout checks that need them (so_pads) then passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  macros       7 of 7 items passed, 71 s
   PASS  power        5 of 5 items passed, 157 s
   PASS  ir           2 of 2 items passed, 269 s
   figures: bench_header_cycles=5 bench_crossing_cycles=68 power_mw=29.669

That run also showed a fault of our own. The macro power of all eight SRAMs
was 0.028 mW, because the SRAM's Liberty gives its access energy only while
the functional enables (A_MEN, A_WEN, A_REN and the B port's) are high, and
BIST holds them low and drives the BIST pins. The BIST run is the peak load,
so the IR drop of 0.25% and any current density taken from it were far too
low. The configuration now adds 8.27 mW to each SRAM: the largest access
energy at the slow corner (a write, 35.05 pJ) on both ports in every core
cycle, at 118 MHz. That is an upper bound, since March C- reads half the
time and a read takes 29.17 pJ.

Density fill
------------

The kit's density deck marked the global minimums of Activ (32.8%), GatPoly
(14.1%) and Metal2 (34.9%), and every 800 um window around the die centre
on Metal3, Metal4 and Metal5 (15.9% to 21.0%, against 25%).

Activ and GatPoly had no fill at all. The filled GDS had three top cells,
``vergennes``, ``fill_Activ`` and ``fill_GatPoly``: the fill script keeps
Activ and GatPoly out of every cell outline, and the seal ring is one
instance as large as the die, so no free area was left. The
seal ring's outline is no longer a keep-out (the 75 um margin inside the
die edge keeps fill clear of it), and the cell outlines are widened by
1.3 um for the cells' own n-wells, which reach 0.24 um past them.

In the centre windows the core is all logic, with drawn Metal3 at 11.9% and
fill at 4.0%. The 4 um squares with a 1 um keep-out found almost no room
between routed wires. Metal3 to Metal5 now keep 0.45 um from drawn metal,
which clears the kit's fill spacing of 0.42 um and the wide-metal spacing,
and fill what the 4 um squares leave with two passes of 1.5 um squares, as
Metal1 and Metal2 already did.

The later passes had in fact never filled anything. KLayout's
``fill_region`` returns the leftovers of the polygons that took at least
one square apart from the polygons that took none, and only the first were
passed on, so every strip too narrow for the first grid was lost. Both now
go to the next pass. On a test region of a 7 um square, a 20 x 2.5 um strip
and a 4.5 um square, the three passes placed 32 um2 of fill before and
54.5 um2 after.

Front-end keep-outs are now read from the pad-ring fillers and the seal
ring only, because flattening the SRAMs' contacts took longer than the fill
itself. The script also fails when the GDS would have more than one top
cell. A version that filled the layers in forked processes hung, with most
workers waiting on locks taken over from the parent, so the layers are
filled one after the other.

The kit's density deck alone (``run_drc.py --density_only``) on the new
fill then passed every global rule and every window on Metal3 to Metal5, and
marked one window on Metal2:

.. code-block:: text

   Activ      Density % = 36.07%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.57%  [Min = 15.00%]
   Metal2     Density % = 35.16%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M2Fil.h'}
   window_bbox_um    : (800.000,800.000) - (1600.000,1600.000)
   ratio_percent     : 24.907

That window lost about 1% of drawn Metal2 when the rail via stacks were
narrowed (see below). The Metal2 squares now stand 0.3 um apart instead of
0.5 um, which is still above the 0.24 um that wide metal needs. On that fill
(global Metal2 40.0%) the density deck passed with no marker, and the kit's
Metal(n) and Metal(n) fill tables (``--table=metaln --table=metalnfiller``)
passed too. The whole sign-off below ran before this change.

=========  ========  ========  ===========
layer      before    after     limit (%)
=========  ========  ========  ===========
Activ      32.8      36.1      35 to 55
GatPoly    14.1      15.6      at least 15
Metal1     37.4      37.4      35 to 60
Metal2     34.9      40.0      35 to 60
Metal3     43.2      47.8      35 to 60
Metal4     43.3      49.1      35 to 60
Metal5     41.7      47.1      35 to 60
=========  ========  ========  ===========

Global densities in %, from the kit's deck on the last fill. The worst
centre windows went from 15.9% to above 25% on Metal3 to Metal5.

Global-route overflow
---------------------

The last global route ended with two tracks of Metal2 overflow. The
overfull gcells were all on a TopMetal1 strap column, in the rows just
outside an SRAM pin edge (for example 900.9 to 907.2 um by 762.3 to
768.6 um, under the strap at 899.9 to 905.9 um and 14 um below the pin edge
of port 3's egress buffer). The nets there were the tie cells that repair
gives every tied SRAM pin (bit masks such as A_BM and B_BIST_BM), the
capture registers' inputs and clock leaves. The via stacks from each
TopMetal1 strap down to the Metal1 rails were as wide as the strap (6 um),
so they blocked every vertical Metal2 track under it, and the pins there
could be reached only through the two or three tracks beside the column.

Two attempts did not help: a region adjustment over the pin bands (which in
this router only takes capacity away) and more congestion iterations (the
same three edges). Moving the tie cells off the strap columns left three
edges over, on other nets. The fix that holds is in the grid: the rail via
stacks now have at most four cuts across the strap, which leaves about ten
Metal2 tracks free in each column. A rail draws tens of microamperes at a
stack, far below the limit of even one cut.

==================  ==================  ==================
global route        before              after
==================  ==================  ==================
Metal2 capacity     515,530             543,249
Metal2 overflow     2 (1 edge of 2)     0
total overflow      2                   0
router markers      0                   0
==================  ==================  ==================

Crossing exceptions
-------------------

The sign-off listed four exceptions as not proved inside one clock. Three
were set only ``-from`` held registers, so they also covered paths inside
the sending clock, such as a held word's own load loop. Each now ends at the
receiving clock: descriptor queue entries and the bridge response and credit
words at core_clk, the bridge request at port_clk, the SPI holding
registers and read tag at core_clk, and the SPI read data at spi_sclk. The
fourth, register to scan data pin in func and bist, stays a false path
inside a clock. It rests on scan_en being held at 0 in both modes, which the
testbench asserts in every run.

Bond pads on TopMetal2
----------------------

Each bond pad already abuts its pad's own pin at the pad's outer edge, on
Metal2 to TopMetal2, and the final DEF holds no wire on any bond-pad net.
The routing check still fails ``top_layer`` on 49 nets, at the centres of
the bond pads (for example ``core_clk on TopMetal2 at 1379.000 2661.000
um``). These are the die's ports, whose shapes are the bond pads' TopMetal2,
and the pad pins themselves, which the kit draws on every metal up to
TopMetal2. No die with this pad library can keep them on Metal5, so the item
stays open as a fault of the check.

The whole sign-off
------------------

The whole sign-off (signoff-1, ``signoff run signoff/vergennes.toml -j 8``,
about 55 minutes) ran on the layout with the narrowed via stacks and the
fill before the Metal2 gap change. It was started by ``make -n signoff``,
whose recursive make lines run even in a dry run, while the density deck
above was still running, so the two shared the machine for seven minutes
and the Metal2 change came too late for it.

.. code-block:: text

   FAIL  routing   5 of 6
         fail top_layer: 49 nets above Metal5: core_clk on TopMetal2 at 1379.000 2661.000 um, ...
   FAIL  drc       3 of 4
         fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
         for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in vergennes
         note: not counted: 701 markers inside black boxes, where a bond pad meets its I/O cell
   ERROR record    runs/signoff.csv has no row for vergennes: run once with --record, and commit it
   PASS  exceptions 3 of 3
         note: not proved here, and so in need of the project's proof or assertion: the multicycle
         paths, or false paths inside one clock, at constraints/functional.sdc:113

Every other check passed, the function and logic groups included (bench,
coverage, mutants with four survivors noted, gate simulation, equivalence,
rtl, structure and crossings), and LVS in 24 of 24 items.

================  =============================  ===============================
check             before (signoff-tl2, -tld)     after (signoff-1)
================  =============================  ===============================
power             error, RTL does not elaborate  pass, 95.94 mW (SRAMs 66.19)
ir                error, RTL does not elaborate  pass, 0.754% (8.14 mV)
macros            fail, bond pad inout           pass
slack             setup 0.857, hold 0.112 ns     setup 0.843 (bist, slow),
                                                 hold 0.092 ns (fast)
clocks            port skew 0.746 ns             port skew 0.691 ns
exceptions        4 lines in need of proof       1 line (scan data pins)
routing           top_layer, 49 nets             top_layer, 49 nets
drc               7 density rules                M2Fil.h, 24.907% in one window
global route      2 tracks over on Metal2        0
utilization       50.8%                          50.6%
================  =============================  ===============================

The project's own checks then ran on the same final database:

==========================  ==================================================
check                       result
==========================  ==================================================
current density (1.25x)     worst 0.560 of half the limit, VSS Metal1 rail at
                            (2395.61, 771.12), 0.44 um wide
clock report                port_clk insertion 2.507 ns, skew 0.407 ns
floorplan and scan rules    passed, utilization 49.0%
four-state reset check      passed on the final netlist
gate-level BIST run         passed on the final netlist
scan shift, 16 chains       passed on the final netlist
==========================  ==================================================

The current-density script needed four fixes before it could read the
sign-off's segment files: the pads' rotated orientations, the SRAM size
that a pad library's SITE overwrote, the metal of via arrays, and via ends
that lie on a wire node rather than on the via's point. It also met 43,700
links from rails to cell pins, which the analysis draws with each cell's
whole current. That metal is the cells' own, so these links are reported
and not judged. At Metal1's minimum width the worst would be 1.184 (0.095 mA
into one cell at (2365.24, 597.24)).

``make handoff`` wrote the GDS with the last fill, the die's LEF abstract,
the netlists, the SDC of each mode, and the SPEF and Liberty model of each
corner. Because the GDS carries the Metal2 fill change, it is not the GDS
that signoff-1 checked.

The floorplan check counts 15 chains where the scan bench counts 16, and
both pass; the difference is not explained yet.
