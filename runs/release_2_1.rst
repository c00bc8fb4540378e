Release 2.1, power and area recovery on the 133 MHz grade
=========================================================

Release 2.1 is the function of release 2.0 (``rtl/`` with ``eco/series``) with the patches of
``lp/series`` on top, laid out again from synthesis at 7.5 ns in release 2.0's outline, pad
ring, pin order, floorplan and grid. ``make lp-TARGET`` runs any target of the release in
``build/g133lp``. Its sign-off configuration is ``signoff/vergennes_133_lp.toml``, which
includes the locked limits of the grade with two goals of its own: the BIST run's power at
most 122 mW and the cell area at most 880,000 um2.

Targets
-------

These were set before the release's whole run. The last three are the project's own and are
measured against release 2.0 by the same report (``make g133-power-report`` and ``make
lp-power-report``) and the reset survey; ``make lp-release-targets`` judges them, and ``make
release-targets-bad`` shows it failing release 2.0 against itself.

=====================================  ==============================  =====================
target                                 bound                           kind
=====================================  ==============================  =====================
every limit of the 133 MHz grade       as in the grade                 locked
``power_mw``, the BIST run             at most 122 mW                  locked goal
``cell_area_um2``                      at most 880,000 um2             locked goal
idle power                             at most 0.75 x release 2.0's    own
sustained-traffic power                at most release 2.0's           own
reset-tree buffers                     at most 697                     own
=====================================  ==============================  =====================

Measured first
--------------

``make g133-power-report`` measures a final layout at the slow corner in three windows of the
bench on the final netlist (zero delay): the BIST run between the first and the last status
read that saw BUSY (60.7 to 137.8 us), idle links after reset and the route-table load (the
traffic run while the counters are cleared over SPI, 47.0 to 142.6 us, with no packet frame on
any link), and the line-rate part of the traffic run (220.1 to 272.5 us, every link busy for at
least 97% of it). Each window is found from an RTL run of the same bench with an observer of
the pins, and the gate run must agree with it event for event. The BIST figure adds the
sign-off's 9.35 mW per SRAM. The same report classes every cell of the layout by the step that
put it there. On release 2.0's layout:

=============================  ========  ========  =========
mW, release 2.0                BIST      idle      traffic
=============================  ========  ========  =========
clock network                  11.748    11.147    11.115
registers                      7.688     10.014    10.939
combinational                  0.490     0.094     0.586
SRAMs, their Liberty           27.244    0.015     0.352
pads                           0.059     0.235     20.151
SRAMs, hand figure             74.800    -         -
total                          122.029   21.505    43.142
=============================  ========  ========  =========

Idle was almost all clock: the trees and the registers' clock pins took 21.2 of 21.5 mW. This
method reads 9.6 mW less in the BIST run than the sign-off's (131.6 mW), all of it in the
cells other than the SRAMs, so each release is compared with the other by one method, never
one method's figure with the other's limit.

Plan and review
---------------

The specification's section "Clock gating and reset pins (release 2.1)" is the plan. A review
from the specification and the plan alone found L1 to L10 (design review), three of them
medium: the read-data gates must open during BIST although the fabric is held (L1), registers
that drive SRAM pins must keep their reset (L2), and the idle goal needed a measured baseline
(L3). The patches follow the fixed plan.

Layouts
-------

=======  ==============================================================  =======  =======  ======  ======  ========
run      change                                                          area,    hold     setup,  hold,   port_clk
                                                                         um2      buffers  ns      ns      skew, ns
=======  ==============================================================  =======  =======  ======  ======  ========
lp-0     the patches on release 2.0's flow                               944,032  4,914    -0.104  0.110   -
lp-1     core taps and gated branches levelled, packed reset trees,      -        -        0.009   -       0.815
         hold trim
lp-2     gated branches stop at the designed trunk, shared tie cells     -        -        -0.178  -       0.897
lp-3     port-side read-data registers ungated                           880,158  1,185    0.322   0.023   0.484
lp-4     area recovery in the repair after the trees                     877,847  1,175    0.317   0.028   0.484
=======  ==============================================================  =======  =======  ======  ======  ========

Setup and hold are ``make lp-timing-final`` at the slow and the fast corner; a dash is a figure
that was not taken for a layout that was not kept. lp-0 met the BIST goal at once (117.5 mW by
the sign-off's method) but added 4,914 hold buffers: every gate with more registers than a
leaf cluster got a tree of its own, which the tree builder does not balance against the tap's
free registers, so the gated registers came 0.5 to 0.9 ns late. Its hold repair also hid a
crossing that the constraints did not cover: the port-side read-data gates' enable registers
sample the BIST pins, which come from ``core_clk`` (review L4), and lp-2 showed it as a setup
miss of 0.178 ns on a ``port_clk`` path. lp-1 and lp-2 levelled the gated branches, but a gate below a clock switch
still put its registers after the rest of the port clock's, and the SRAM lead then took the
``port_clk`` skew over its budget. lp-3 leaves the port-side read-data registers ungated, which
removes both the crossing and the late branch.

Hold at its cause
-----------------

Release 2.0's hold missed after routing at the slow corner, which points at clock skew. The
``core_clk`` taps had never been levelled (only ``port_clk``'s were): the centre tap, which
drives 1,456 sinks from one buffer below the root, arrived at 2.03 ns at placement against
2.62 to 3.26 ns for the H taps. The repair after the trees filled that skew with hold buffers,
whose delay came out 0.18 to 0.48 ns shorter once routed, and every end that failed hold after
routing was launched from the centre tap. The release's flow levels the core taps with delay
buffers, as the port taps were, levels each large gated branch with its tap, repairs on a fresh
extraction of the routed layout, and then removes every hold buffer whose removal keeps every
end at 0.03 ns or more in all six scenes (``flow/hold_trim.tcl``). On release 2.0's netlist
alone this took the final layout from 3,045 to 727 hold buffers.

``make hold-paths`` classes each hold buffer by the end it serves:

================  ===========  ===========
class             release 2.0  release 2.1
================  ===========  ===========
SRAM inputs       1,541        751
into logic        476          189
scan shift        299          110
across branches   617          83
input ports       39           23
same branch       23           19
clock switches    50           0
total             3,045        1,175
================  ===========  ===========

The SRAM inputs keep most: the macro's hold time is 0.88 ns at the slow corner.

Before and after
----------------

Release 2.0 is its final layout (g133-1, the one that g133-signoff-1 and -2 signed off) and
release 2.1 is lp-4, the layout of lp-signoff-1. Power is the power report's, at the slow
corner:

=======================  =================  =================  =================
mW, 2.0 -> 2.1           BIST               idle               traffic
=======================  =================  =================  =================
clock network            11.748 -> 6.887    11.147 -> 6.059    11.115 -> 7.073
registers                7.688 -> 3.694     10.014 -> 4.128    10.939 -> 6.183
combinational            0.490 -> 0.430     0.094 -> 0.075     0.586 -> 0.559
SRAMs, their Liberty     27.244 -> 27.244   0.015 -> 0.015     0.352 -> 0.352
pads                     0.059 -> 0.067     0.235 -> 0.243     20.151 -> 20.159
SRAMs, hand figure       74.800 -> 74.800   -                  -
total                    122.029 -> 113.122 21.505 -> 10.519   43.142 -> 34.325
=======================  =================  =================  =================

The gates took the clock trees' leaves and the registers' clock pins out of the BIST run and of
idle: by unit, the tree buffers fell from 9.85 to 4.91 mW in the BIST run, and the queues,
readers, nodes and register files from 2.7 mW to under 0.3 mW. The link units and the collars,
which stay ungated, are unchanged. By the sign-off's method the BIST run went from 131.6 to
117.0 mW.

Cells of the final layout by class (``census.rpt`` of each power report):

==========================  ===============  ===============
class                       2.0 cells, um2   2.1 cells, um2
==========================  ===============  ===============
hold buffer                 3,045   33,790   1,175   17,133
timing repair buffer        5,193   35,776   4,886   32,808
timing repair resize        325     10,603   295     5,775
timing repair remap         0       0        26      243
clock tree buffer           1,399   27,641   1,531   29,765
clock trunk and delay       142     2,914    144     2,943
SRAM clock lead buffer      5       73       4       58
reset tree buffer           1,376   12,619   597     4,781
electrical repair buffer    427     3,631    356     3,317
tie cell                    1,331   9,660    734     5,327
clock gate (RTL)            528     16,286   555     17,119
synthesis logic             23,379  218,795  23,666  220,508
synthesis register          8,358   530,766  8,457   537,053
standard cells              45,570  903,577  42,491  877,847
==========================  ===============  ===============

The census counts 597 cells named by the reset-tree builder; the reset survey counts 694
buffers on the reset nets, repair buffers on them included, and that is the figure that the
target judges (1,395 in release 2.0). The gates' enables and the route table's clear cost about
1.7k um2 of logic and 6.3k um2 of registers; the hold buffers (16.7k um2), the tie cells (4.3k,
shared by up to eight loads with no buffer on a constant net), the reset trees (7.8k) and the
area recovery after the trees (2.4k at that stage) more than pay for it.

Timing by path class, ``make g133-timing-final`` against ``make lp-timing-final`` (worst slack in
ns over func and bist, shift where it is lower):

=============================  ======  ===========  ===========
path class                     corner  2.0          2.1
=============================  ======  ===========  ===========
SRAM read, setup               slow    0.274        0.317
SRAM inputs, setup             slow    1.320        1.171
logic, register to register    slow    0.705        0.527
output setup (link pins)       slow    >2.0         1.701
SRAM inputs, hold              fast    0.127        0.039
logic, hold                    fast    0.123        0.028 (shift)
reset recovery                 slow    3.923        4.019
reset removal                  fast    0.235        0.431
=============================  ======  ===========  ===========

Hold now keeps what the trim leaves (0.03 ns at every end on its own extraction); the sign-off's
hold with 5% OCV is 0.026 ns. The SRAM clock lead is 0.404 to 0.517 ns routed at the slow corner
(``make lp-sram-budget``), the worst read keeps 0.317 ns, and hold into the macros 0.039 ns at
the fast corner. ``port_clk`` insertion is 2.398 ns and its skew 0.484 ns (``make
lp-clock-report``), against 2.271 and 0.388 ns in release 2.0: the gated port-side groups come
level with their taps, and the SRAM pins stay the earliest sinks.

Reset trees (``make lp-reset-chains``, recovery at the slow corner and removal at the fast one):

=================================  =====  =======  =====  ======  ========  =========
source                             reset  buffers  depth  serial  recovery  removal
                                   pins                           slow, ns  fast, ns
=================================  =====  =======  =====  ======  ========  =========
``u_rst_n_pad``                    6      2        1      0       7.029     none
``u_core_rst_sync.stage2``         128    23       2      0       6.388     0.431
``u_port_rst_sync.stage2``         172    28       2      0       18.380    0.546
``u_spi_rst_sync.stage2``          32     5        2      0       19.281    0.442
``u_resets.core_regs_rst_q``       802    119      3      0       6.070     0.558
``u_resets.counters_rst_q``        448    85       8      2       18.046    0.433
``u_resets.fabric_core_rst_q``     896    131      4      1       6.115     0.539
``u_resets.fabric_port_rst_q``     2096   300      3      0       17.882    0.786
``u_mbist.hold_req_q``             0      1        0      0       none      none
=================================  =====  =======  =====  ======  ========  =========

Every reset is a tree (``reset chains: no chain and no deep tree``). The counters' deepest path
passes eight buffers: two electrical-repair buffers between ``counters_rst_q`` and the port
registers' bypass mux, and five placement buffers in a row behind that mux. The tree builder
finds a bypass mux only on its source's own net, so with the repair buffers in between it left
that branch as placement had buffered it. Recovery there is 18.0 ns, and the branch stays a
listed weakness of the builder.

Whole runs
----------

lp-signoff-1 was ``make lp-signoff`` in a fresh clone at ``ca7de1a``, with an empty build and
``HOME``, beside ``make releases`` and ``make g133-power-report`` in the same clone. It rebuilt
lp-4 (final DEF sha256 ``87a02aca1876...``) and ended SIGNOFF FAIL: 29 checks passed, the
record 19 of 19 among them, LVS 24 of 24, and DRC failed on density alone:

::

    M2Fil.h  window at (1200, 1200) um   24.910%  (at least 25%)
    M3Fil.h  window at (1200, 1200) um   24.756%
    M3Fil.h  window at (1200, 1600) um   24.783%

Its own check ``sram-budget`` failed too, for a fault of the make files and not of the layout:
the own checks run with ``NETLIST`` set to the final netlist, the floorplan stage took
``NETLIST`` as its input, so the SRAM budget, which needs the final timing, laid the chip out
again from the final netlist, and scan stitching failed on it. The other own checks had passed
by then. In the same clone the three older releases rebuilt to their final DEFs.

Fill
~~~~

Release 2.1's core-centre window holds less drawn Metal2 and Metal3 than release 2.0's. The fill
script takes a layer's passes from ``--passes`` (each checked against the kit's fill width of 1
to 5 um and space of 0.42 um, so ``Metal3=1.5:0.3`` is refused), and the release sets its own in
``lp.mk``. Three sets were tried on lp-4's merged GDS, each measured with KLayout as the merged
area of drawing and fill in every 800 um window stepped by 400 um (the tightest window is the
one at (800, 800) to (1600, 1600) um, which the deck names by its centre):

=====  ===============================  ===============================  ========  ========  ==========
set    Metal2 passes (side:gap, um)     Metal3 passes                    Metal2    Metal3    global
                                                                         window %  window %  M2 / M3 %
=====  ===============================  ===============================  ========  ========  ==========
none   3 x 1.5:0.42                     4.0:1.2, 2 x 1.5:0.5             24.910    24.756    36.9 / 47.8
A      3 x 1.5:0.42, 1.0:0.42           4.0:0.42, 2 x 1.5:0.42           27.648    25.197    37.6 / 52.6
B      3 x 1.5:0.42, 1.0:0.42           4.0:1.2, 2 x 1.5:0.42, 1.0:0.42  27.648    26.989    37.6 / 48.5
C      3 x 1.0:0.42                     2 x 1.5:0.42, 1.0:0.42           not run   27.718    34.0 / 49.5
=====  ===============================  ===============================  ========  ========  ==========

"none" reproduces the three figures of lp-signoff-1. C broke the kit's least global
Metal2 density of 35%, which the fill script checks, and its windows were not measured. B is
the release's: the last pass of 1 um squares reaches the gaps between the routed wires, while
A's tighter large squares only added fill where there was room already. B's densest windows
are 44.8% (Metal2) and 55.1% (Metal3), under the kit's 75%. Releases 1.0, 1.1 and 2.0 keep the
default passes.

The layout stages now read the synthesis netlist only (``SYNTH_NETLIST``), and ``make
lp-sram-budget NETLIST=build/g133lp/handoff/vergennes.v`` reused every stage in the working
build.

lp-signoff-2
~~~~~~~~~~~~

``make lp-signoff THREADS=8`` in a fresh clone at ``a3839db``, with an empty build and ``HOME``,
from 10:31 to 11:47 UTC, beside ``make releases THREADS=6`` and ``make g133-power-report
THREADS=4`` in the same clone. It laid lp-4 out again from synthesis to the same final DEF
(sha256 ``87a02aca1876...``), filled it with set B (final GDS sha256 ``14dee11a9362...``) and
ended::

    PASS  lock         3 of 3 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed, 3286 s
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS vergennes_133_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals' lines: ``power_mw`` 117.03 (at most 122), ``cell_area_um2`` 8.7785e+05 (at most
8.8e+05), die area 7.6561e+06 um2, header 5 and crossing 68 core cycles, no wire on TopMetal1 or
TopMetal2. DRC ran the kit's 863 rules with density and counted no marker; its notes list 701
markers inside the kit's pad cells, where a bond pad meets its I/O cell, which it does not
count, as in release 2.0. Timing, worst of every mode and corner: setup 0.318 ns (bist, slow,
port 2's egress SRAM read), hold 0.026 ns (shift, fast, the SPI read-data register into its
shift register). Drop at the BIST run's 117 mW: VDD 0.945%, VSS 0.792%. Coverage 98.1% of lines
and 98.0% of branches; mutants 27 of 30 (90%) and 19 of 20 in control logic, with survivors 9
(a crossbar grant event), 18 and 24 (test-mode enables of a clock gate and a reset bypass) and
92 (the route table's read-index load). The bench's twelve runs took 19.9 s of simulation
against the bench's 40 s; the check took 93 s of wall time while the rebuilds of the older
releases shared the machine (42 s in lp-signoff-1).

Every own check passed (``signoff: every check passed``): the hand-off (41 files, 437.3 MB,
manifest at commit ``a3839db4e344``), the port-clock report (insertion 2.398 ns, skew 0.484 ns),
current density at the peak load (worst 0.657 of half the limit, TopMetal1 VDD at (2479.94,
1001.50) um; cell rails 0.643), drop at the peak load (VDD 1.181%, VSS 0.990%), the floorplan
and scan rules (16 chains of 530 to 532, 8,499 flops, 17 lockup latches), the bench on the
patched RTL, the four-state reset check, the BIST run and the scan shift zero-delay and with
the fast and slow corners' delays (no class on the ingress macros), the reset survey, the
clock-switch runs, the SRAM budget (lead 0.404 to 0.517 ns at slow), the power report and the
release's targets::

    target                           measured  bound
    idle power                      10.519 mW  at most 0.75 x 21.505 mW  met
    sustained-traffic power         34.325 mW  at most 1.00 x 43.142 mW  met
    reset-tree buffers                    694  at most 697  met
    BIST run the largest load      113.122 mW  above idle 10.519 and traffic 34.325 mW  met
    release targets: all 4 met

Beside it, in the same clone, the three older releases rebuilt to their final DEFs::

    build/final/final.def: OK          (release 1.0, 37497472eff7...)
    build/eco1_final/final.def: OK     (release 1.1, f0bbfb719ca5...)
    build/g133/final/final.def: OK     (release 2.0, 3847a365845e...)

The working build on this machine gave the same three at ``9f8a50c``. CI (``.ci/run`` in a fresh clone at ``a3839db``
with an empty ``HOME``, ``THREADS=4``) passed all 11 steps in 1,116 s (ci-clean-8).
