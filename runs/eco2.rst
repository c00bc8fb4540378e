Release 2.2: the port clock within 0.6 ns, a metal-only ECO on release 2.1
===========================================================================

Since release 3.0 the clock report times OpenROAD's extraction of the final DEF. Timed so,
release 2.1 has 3.120 ns of ``port_clk`` insertion and 0.617 ns of skew over every sink, against
the specification's 0.6 ns. Release 2.2 is the fix that a production part gets: an ECO on
release 2.1's routed database that changes metal and vias only. The function, pins, bench and
RTL are release 2.1's, and so are the base masks. The ECO is ``flow/eco2.tcl`` with the
settings of ``eco2.mk``, on a copy of ``build/g133lp/final/final.odb`` in ``build/eco2_final``.

Figures below name their runs (``runs.csv``). The trials eco2-a to eco2-i were made in the
working build, each measured with ``make eco2-clock-report`` and ``make eco2-sram-budget``.

Targets
-------

Set before the first trial and not changed after, in ``eco2.mk`` (``ECO2_OWN_TARGETS``), and
checked by the own checks of the ECO's whole sign-off:

* skew at most 0.55 ns over every ``port_clk`` sink, timed on the extracted wires, and
  insertion at most 3.5 ns (``make eco2-clock-report``); the specification's cap of 0.6 ns
  comes first;
* every SRAM read at least 0.2 ns of setup at the slow corner (``SRAM_READ_MIN``);
* supply current at the peak load at most 0.75 of half the LEF limit (the derivative's own
  target, kept).

Cause (release 2.1's final layout, lp-wires)
--------------------------------------------

``make lp-clock-report`` now also writes every sink with its net and driver
(``clock_sinks.tsv``) and the path from the pad to the five earliest and latest sinks
(``clock_paths.txt``). On release 2.1, in ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ns)
     - where
   * - 8 port-side SRAM clock pins (ingress A, egress B)
     - 2.503 to 2.547
     - behind their clock switches, a chain of four buffers tapped for the SRAM
   * - 515 registers of the south-east H-tree tap
     - 2.710 to 2.764
     - the ``port_clk_h_south_east_3`` leaves
   * - all 5,574 sinks
     - 1st percentile 2.723, median 2.901, 99th percentile 3.109
     -
   * - 8 groups of 32 to 35 read-back registers behind the switches
     - 3.003 to 3.071
     - one buffer after the SRAM tap, then the switch's tree
   * - 297 registers of port 2's ingress writer
     - 3.097 to 3.120
     - behind ``u_core.g_port[2].u_writer_gate``

The earliest sink is ``u_core.g_port[0].u_ingress_buffer.u_sram/A_CLK`` and the latest
``u_core.g_port[2].u_ingress_writer.mem_din[31]``:

.. code-block:: text

   earliest, 2.503 ns: port_clk pad 0.447, trunk_4 1.034, h_north_3 1.458, h_north_west_1 1.620,
     u_ingress_clk_mux.u_port_gate/GCLK 1.815, u_clock_or/X 1.946,
     port_clk_delay_switch_110314..110320 (4 x buf_4) 2.082 2.212 2.342 2.500, SRAM A_CLK 2.503
   latest, 3.120 ns: port_clk pad 0.447, trunk_4 1.034, h_south_3 1.464, h_south_east_2 1.791,
     port_clk_delay_south_east10380/10382 (2 x buf_4) 1.933 2.070, h_south_east_3/X 2.221,
     u_writer_gate/CLK 2.276 (0.055 ns of wire), GCLK 2.485, five tree levels 2.599 2.711
     2.914 3.037 3.119

Each SRAM pin's lead over its read-back registers, and what the reads at 7.5 ns need of it
(``make lp-sram-budget``, slow corner; least lead for 0.2 ns of read setup = lead - read +
0.2):

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - clock
     - lead (ns)
     - read (ns)
     - least lead (ns)
   * - egress A, ingress B (core side)
     - func, bist
     - ``core_clk``
     - 0.404 to 0.437
     - 0.359 to 0.394
     - 0.24 to 0.27
   * - egress B, ingress A (port side)
     - func
     - ``port_clk``, 20 ns
     - 0.490 to 0.517
     - 12.47 to 12.59
     - none
   * - egress B
     - bist
     - ``core_clk`` through the switch
     - 0.490 to 0.506
     - 0.317 to 0.411
     - 0.33 to 0.39
   * - ingress A
     - bist
     - ``core_clk`` through the switch
     - 0.502 to 0.517
     - 0.423 to 0.435
     - 0.27 to 0.29

So the core-side pins need their lead in both modes, and the port-side pins only in BIST,
where egress ports 0 and 2 keep the least (0.328 and 0.317 ns of read). The port-side pins
are the earliest ``port_clk`` sinks because the same lead is a ``port_clk`` offset in ``func``.
The hold of the SRAM's write inputs needs the writers' registers late: port 2's writer
registers launch into its ingress SRAM with 0.052 ns of hold at the fast corner (the SRAM's
library hold time is 0.85 ns at the slow corner).

The ECO
-------

No metal-only change can take the switch's lead out in ``func`` and keep it in BIST (that
needs a second clock switch in the RTL). The ECO instead narrows the spread from both ends:

* Port 2's writer gate takes its clock from the input of the H-tree buffer that it hung behind
  (``ECO2_RAISE``, one buffer up, same tree and polarity, no gate or switch crossed). The net
  it leaves, ``port_clk_h_south_east_3_out``, keeps its wire but for the Via1, Metal2 and Via2
  over the gate; its Metal5 branch to the gate stays as a dead end. The writer's registers
  come 0.031 ns earlier, at most 3.089 ns.
* Each port-side SRAM's switch branch gets a detour on a net of its delay chain above the SRAM
  tap (``ECO2_DETOUR``, 25 to 148 um more wire, the router's least wire length), so the SRAM
  pin and its read-back registers come later together and the reads keep their lead. The
  SRAM pins then lie at 2.550 to 2.557 ns.
* Four register outputs get detours for hold: two of port 2's writer address registers (the
  SRAM's ``A_ADDR[1:0]``, which the earlier gate took to 0.015 ns at the fast corner) and the
  launching registers of two synchronizers of port 2 that are timed in scan shift (0.019 ns
  after the gate's new wire loaded the south-east buffers).

Every net routed again keeps to Metal2 to Metal4, and the cut net is special while the router
runs, so that the detailed route, which trims a wire that ends at no pin, leaves it as it is.
A net whose route comes out shorter than its least length stops the ECO.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 8 8 8 8

   * - trial
     - change
     - first (ns)
     - last (ns)
     - skew (ns)
     - bist read (ns)
     - hold, fast (ns)
   * - lp-wires
     - release 2.1
     - 2.503
     - 3.120
     - 0.617
     - 0.317
     - 0.028
   * - eco2-cap
     - 40 fF added to each SRAM tap net in the SPEF, no layout change: the tap net also drives the chain's next buffer, so the read-back registers moved 0.100 ns for the pins' 0.060
     - 2.563
     - 3.171
     - 0.608
     - 
     - 
   * - eco2-a
     - ingress switches split (the buffer after the SRAM tap fed one buffer earlier); writer gate raised, both nets routed anew
     - 2.506
     - 3.066
     - 0.560
     - 0.244
     - 0.015
   * - eco2-b
     - eco2-a, port 1's egress split too, detours on the SRAM tap nets: two BIST reads under 0.2 ns
     - 2.534
     - 3.075
     - 0.541
     - 0.189
     - 0.022
   * - eco2-c
     - split on ports 0 and 3 ingress only, tap-net detours, address detours: 16 nets changed, four of them neighbours, and Metal5 on six
     - 2.526
     - 3.066
     - 0.540
     - 0.221
     - 0.022
   * - eco2-d
     - detours moved above the taps (chain nets) on Metal2 to Metal4, the gate's old net cut at its Via1: the gate's new wire on Metal2 to Metal4 is 0.017 ns slower than on Metal5, and the router trimmed the cut net's branch, so Metal5 still changed
     - 2.534
     - 3.089
     - 0.555
     - 0.317
     - 0.028
   * - eco2-e
     - longer chain detours; the length check stopped two tries on port 2's ingress chain (41.2 of 103.6 um, 7.1 of 33.9 um routed), so its detour is split over two nets
     - 2.545
     - 3.092
     - 0.547
     - 0.317
     - 0.028
   * - eco2-f, eco2-g
     - detour lengths tuned
     - 2.550
     - 3.089
     - 0.539
     - 0.317
     - 0.028
   * - eco2-h
     - a try that moved the gate's branch to its new net: the router routed that net anew on Metal5 and moved ten neighbours (23 nets). Then the cut net special during the route and cut below Metal3 (a cut at Via1 alone left the router no access to the gate's pin): 13 nets, Metal5 held
     - 2.550
     - 3.089
     - 0.539
     - 0.317
     - 0.019
   * - eco2-i
     - two hold detours more: the ECO as released
     - 2.550
     - 3.089
     - 0.539
     - 0.317
     - 0.027

"bist read" is the least BIST read setup at the slow corner and "hold, fast" the least hold at
the fast corner over ``func`` and ``shift``, by the SRAM budget's timing (``timing-final``).

What limits the skew: with the detours above the taps each switch branch keeps its spread
from SRAM pin to read-back registers (0.507 to 0.535 ns, port 2's ingress the widest), and
port 2's writer, held late by the hold of its SRAM's inputs, sets the latest sink. A smaller
figure needs the read-back registers split from the SRAM taps, which costs BIST read setup
(eco2-a, eco2-b), or the writer earlier with hold detours on most of its SRAM's input nets.

Before and after
----------------

Release 2.1's figures are from its final layout in this build (the DEF of its release run,
``87a02aca1876...``): the clock report and SRAM budget of lp-wires, the sign-off's timing of
slack-2.1 and its power and drop of ir-2.1 (``signoff run signoff/vergennes_133_lp.toml --only
slack``, and ``--only power,ir`` with the current and peak-drop reports on its output). Release
2.2's are from the record run eco2-signoff-1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - ``port_clk`` skew over every sink, on the wires (limit 0.6, own target 0.55 ns)
     - 0.617 ns
     - 0.539 ns
   * - ``port_clk`` insertion (limit 3.5 ns)
     - 3.120 ns
     - 3.089 ns
   * - earliest sink
     - ``g_port[0].u_ingress_buffer.u_sram/A_CLK``, 2.503 ns
     - ``g_port[2].u_ingress_buffer.u_sram/A_CLK``, 2.550 ns
   * - latest sink
     - ``g_port[2].u_ingress_writer.mem_din[31]``, 3.120 ns
     - ``g_port[2].u_ingress_writer.mem_din[31]``, 3.089 ns
   * - SRAM reads on ``core_clk`` at the slow corner (own target 0.2 ns)
     - 0.317 ns and more (egress port 2, B, in BIST)
     - 0.317 ns and more, the same read
   * - worst setup / hold, ``func`` (slow, typical, fast)
     - 0.359 / 0.088, 3.029 / 0.072, 3.184 / 0.030 ns
     - 0.359 / 0.088, 3.029 / 0.054, 3.184 / 0.030 ns
   * - worst setup / hold, ``shift``
     - 14.271 / 0.132, 16.595 / 0.075, 17.847 / 0.026 ns
     - 14.271 / 0.132, 16.595 / 0.076, 17.847 / 0.026 ns
   * - worst setup / hold, ``bist``
     - 0.318 / 0.088, 3.029 / 0.074, 3.184 / 0.030 ns
     - 0.318 / 0.088, 3.029 / 0.066, 3.184 / 0.030 ns
   * - static drop at the BIST run's power, VDD / VSS (limit 1.6%)
     - 0.945% / 0.792%
     - 0.945% / 0.792%
   * - static drop at 1.25 x BIST (limit 2%)
     - 1.181% / 0.990%
     - 1.181% / 0.990%
   * - supply current at 1.25 x BIST, worst of half the LEF limit (own target 0.75)
     - 0.643, a Metal1 VSS rail end at (2397.66, 771.12); TopMetal1 0.183 / 0.347
     - the same: 0.643; TopMetal1 0.183 / 0.347
   * - power in the BIST run (goal at most 122 mW)
     - 117.03 mW
     - 117.05 mW
   * - cell area (goal at most 880,000 um2)
     - 877,847 um2
     - 877,847 um2: no cell added, removed, resized or moved
   * - wire length
     - 2,999,500 um
     - 3,001,156 um (15 nets with new wire, 1,656 um more)
   * - masks changed (``make eco2-layer-masks``, against release 2.1's GDS)
     -
     - Via1, Metal2, Via2, Metal3, Via3 and Metal4, with the fill of Metal2, Metal3 and Metal4;
       every base layer, Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 as in
       release 2.1

The typical corner's hold moved by up to 0.018 ns (0.072 to 0.054 in ``func``), the fast and
slow corners' worst paths not at all. The current and drop are those of release 2.1 to the
digit, because the wires changed carry no supply current of note and the power is 0.02 mW
higher.

The masks, from ``build/eco2/masks.rpt`` of eco2-signoff-1 (shapes or instances in one file
only; ``same`` rows left out):

.. code-block:: text

   layer                gds  before_only   after_only  mask
   Metal2            10/0             24           70  changes
   Metal2            10/22            19           13  changes
   Via1              19/0              3            3  changes
   Via2              29/0              9           45  changes
   Metal3            30/0             27          208  changes
   Metal3            30/22            83           55  changes
   Via3              49/0              2           95  changes
   Metal4            50/0              3          142  changes
   Metal4            50/22            33           36  changes
   held layers unchanged: (none named); every layer but Via1 Metal2 Via2 Metal3 Via3 Metal4

Its bad case holds Metal4 too and fails on it, as the whole sign-off requires:
``FAIL, held layers changed: Metal4 50/0 (3 shapes or instances before only, 142 after only)``.

The sign-off's ``frozen`` check (eco2-signoff-1):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 262 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

It keeps base layers, logic, ports, pins, outline and the layers Via4 to TopMetal2. The clock
tree is not kept: the first partial run with it failed on the writer gate's new driver
(``fail clock_tree: 1 changes: u_core.g_port[2].u_writer_gate.u_gate (was sg13g2_slgcp_1 on
port_clk_h_south_east_3.X ..., is sg13g2_slgcp_1 on port_clk_delay_south_east10382.X ...)``),
and Metal1 is not listed, because the check counts a Via1 as Metal1 (``layer/Metal1: 3
changes: ... Via1_YY new at 1545.62 807.14``), while the GDS comparison shows Metal1's shapes
unchanged.

Whole runs
----------

eco2-signoff-1, the record run: ``make eco2-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the
working build at ``8f5d558``, 4,056 s. It ended SIGNOFF PASS with 30 checks and wrote release
2.2's figures into ``runs/signoff.csv``; every own check passed (``signoff: every check
passed``): the hand-off, the clock report within 3.5 and 0.55 ns, the SRAM budget with its
0.2 ns floor, the current density within its 0.75 target, the floorplan rules, the bench at
7.5 ns, the reset survey, the nine clock-switch runs, the power report and the mask comparison
with its bad case. The locked pending row ``vergennes_133_eco2:*`` was still listed.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 262 s
   PASS  slack        63 of 63 items passed, 187 s
   PASS  lvs          24 of 24 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 3622 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vergennes_133_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

eco2-signoff-2, the release run: ``make eco2-signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
fresh clone at ``5ddf9c3`` with an empty build and ``HOME``, 3,744 s, with the locked pending row
dropped. The clone built release 2.1 from RTL to its final DEF (``87a02aca1876...``, as
released) and the ECO to ``7e66960e51a9...``, the working build's DEF to the byte. It ended
SIGNOFF PASS with 31 checks, the figure record among them, and every own check passed, with
the figures of eco2-signoff-1: skew 0.539 ns, insertion 3.089 ns, every read at least 0.2 ns
(0.317 ns the least), current 0.643 within its 0.75 target, the same masks. With ``--release``
the DRC left out the kit's extra rules, as it does above 10,000 cells (1,492 s); the record run
had run them and passed. The hand-off manifest reads clean at ``5ddf9c3``.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 349 s
   PASS  slack        63 of 63 items passed, 260 s
   PASS  lvs          24 of 24 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1492 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vergennes_133_eco2: 31 passed; not applicable: rebuilt, levels, faults
   port_clk     5574     0.000     2.550     3.089     0.539  within 3.5 and 0.55
   sram budget: every core_clk read keeps at least 0.2 ns
   # commit 5ddf9c375649c64660c02958e8fab963c645429b, clean

In the same clone, ``make releases`` (releases-7, 614 s) rebuilt the final DEFs of releases
1.0, 1.1, 2.0, 2.1, 3.0 and 2.2 and found each equal to ``runs/release_defs.sha256``. CI
(``.ci/run`` in a fresh clone at ``5ddf9c3`` with an empty ``HOME`` and ``THREADS=4``, beside the
release run) passed 13 of 13 steps in 2,190 s (ci-clean-13).
At ``cbf6030``, after the records, CI passed 13 of 13 steps again with ``THREADS=8`` in 1,278 s
(ci-clean-14).
