# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a 118 MHz crossbar (133.3 MHz in releases 2.0 and 2.1) between eight 512x32 two-port SRAMs (an ingress and an egress buffer
per port). An SPI slave loads the route tables and reads the counters, and a memory BIST tests
all eight SRAMs. The chip is one flat level, `vergennes`, with a 61-pad ring, taken to a sealed,
filled GDS. Release 3.0 is a deep-buffer derivative whose four ingress buffers are 1024x32
SRAMs holding 14 packets each, in a larger die inside the same pad ring.

![routed chip, release 2.1](runs/routed_133_lp.png)

The picture is the routed chip of release 2.1 (run lp-4, the layout of lp-signoff-1 and lp-signoff-2). Release
2.0's is `runs/routed_133.png`, release 1.0's `runs/routed.png` and the deep-buffer
derivative's `runs/routed_deep.png` (placed: `runs/placed_deep.png`); release 1.1 differs from
1.0 by four gates, which do not show at that scale.

## Releases

| release | what it is | sign-off run | commit | verdict |
|---|---|---|---|---|
| 3.0 (derivative) | release 2.1's function with 14 ingress slots in 1024x32 SRAMs, 16-entry queues, the free count held at 7, at 118 MHz in its own outline; RTL frozen at `fc87b67` | deep-signoff-1 from an empty build, its first whole run | `72fc005` | SIGNOFF PASS; every own check passed |
| 2.1 | release 2.0 with its power and area recovered: clock gates on eight register groups, fewer reset pins, the ingress reader's idle address held, laid out again | lp-signoff-2 from an empty build (lp-signoff-1, at `ca7de1a`, failed DRC on fill density) | `a3839db` | SIGNOFF PASS; every own check passed in lp-signoff-2 |
| 2.0 | the 133 MHz grade: the release 1.1 function laid out again from synthesis with `core_clk` at 7.5 ns | g133-signoff-1 from an empty build, g133-signoff-2 | `3b4a59b`, `c0a6ef3` | SIGNOFF PASS in both; every own check passed in g133-signoff-2 |
| 1.1 | release 1.0 with ECO 1, the BIST switch-back handshake, made on release 1.0's routed database | eco1-1 from an empty build, eco1-2 | `add4d9c`, `49110e8` | SIGNOFF PASS; every own check passed in eco1-2 |
| 1.0 | the first release | signoff-4, and signoff-5 with the new bench | `c91c307`, `add4d9c` | SIGNOFF PASS, every own check passed |

**Release 3.0, the deep-buffer derivative.** A second part for boards whose traffic converges
on one port in bursts: each ingress buffer is a 1024x32 SRAM of 14 slots, the descriptor queues
hold 16 entries, control symbols carry the smaller of the free slots and 7, so a partner sees a
compliant port, and `ID` reads 0x56530002. The egress buffers stay 512x32. The RTL and bench
changes are the patches of `deep/series` on release 2.1's sources, and `make deep-TARGET` runs
any target on it in `build/deep` (run record `runs/deep.rst`, plan and review in the
specification's section "Deep-buffer derivative (release 3.0)" and the design review's rows D1
to D10). Its first synthesis gave 38,208 logic cells against the planned 35,000, because each of
the 1,536 queue storage registers takes a multiplexer. The core was sized from the first
placement to 2,241.54 um a side (die 2,967.3 um), 51.9% at placement by the floorplan check, and
the RTL is frozen at `fc87b67`. `make deep-signoff SIGNOFF_FLAGS=--record` in a fresh clone at
`72fc005` with an empty build and `HOME` (deep-signoff-1) ended SIGNOFF PASS with 29 checks and
every own check passed, and wrote the derivative's figure record. In the same clone the final
DEFs of releases 1.0, 1.1, 2.0 and 2.1 rebuilt byte-identical. The outline is not yet a goal of
the derivative's limits, so the derivative is not released. The whole run's bench lacks one
later case (soft resets stepped across a node's grants, `700cb77`), which passed in CI. CI
(`.ci/run` in a fresh clone at `8d0428f` with an empty `HOME`, `THREADS=8`) passed 12 of 12
steps, the derivative's bench, coverage and mutants among them, in 22.7 minutes (ci-clean-10);
the commits after it change only records.

**Release 2.1.** The function of release 2.0 with its power and area recovered, laid out again
from synthesis in the same outline, pad ring, pin order, floorplan and grid at the same clocks.
The RTL changes are the patches of `lp/series`, which `make` applies to a copy after ECO 1's,
each with its reason from the power report of release 2.0's layout (`make g133-power-report`):
clock gates through the `clock_gate` wrapper on eight register groups (3,666 flops, with
`scan_en` as the test enable), no asynchronous reset on registers that are never read before
they are written (6,673 reset pins down to 4,580), and the ingress reader's port B address held
while it has nothing to read. The flow levels the core clock's taps (the cause of release 2.0's
hold misses after routing) and each large gated branch, builds the reset trees packed to the
fan-out limit, shares tie cells, recovers area on paths with spare slack, and removes every
hold buffer that a fresh extraction shows to be spare. Each flow change is switched on by the
release's own variables, so releases 1.0, 1.1 and 2.0 still rebuild to their final DEFs (`make
releases`). `make lp-TARGET` runs any target on it in `build/g133lp` (run record
`runs/release_2_1.rst`). The first whole run, `make lp-signoff` in a fresh clone at `ca7de1a`
with an empty build and `HOME` (lp-signoff-1), ended SIGNOFF FAIL on DRC density alone: the 800
um window at the core's centre held 24.91% of Metal2 and 24.76% of Metal3, against the kit's
25%. Its SRAM budget check failed as well, because the own checks' final netlist reached the
floorplan stage's inputs and the check laid the chip out again. Since `a3839db` the release
fills Metal2 and Metal3 more densely (27.65% and 26.99% in that window) and the layout stages
read the synthesis netlist only. The same run in a fresh clone at `a3839db` (lp-signoff-2)
ended SIGNOFF PASS with 30 checks, the lock and the record (19 of 19) among them, and every own
check passed, with the hand-off and its manifest. Beside it, in the same clone, the final DEFs
of releases 1.0, 1.1 and 2.0 rebuilt byte-identical (sha256 `37497472eff7...`,
`f0bbfb719ca5...`, `3847a365845e...`). CI (`.ci/run` in a fresh clone at `a3839db` with an
empty `HOME`) passed 11 of 11 steps in 18.6 minutes; the commits after it change only records
and documents.

**Release 2.0.** The 133 MHz grade is the release 1.1 function (`rtl/` with `eco/series`
applied) laid out again from synthesis in the same outline, pad ring, pin order, floorplan and
grid, with `core_clk` at 7.5 ns. `make g133-TARGET` runs any target of the release on it in
`build/g133`, with the grade's mode files (`constraints/grade_133`) and design file. Three flow
changes apply to the grade alone: every reset net is rebuilt as a balanced tree after placement
and held from later repair (design review V1), each SRAM clock pin pair is fed 0.4 ns ahead of
its read-back registers, because the macro's access takes 93% of the cycle, and the repair
after routing times on OpenROAD's extraction with the LEF's via resistance. The first layout
met 7.5 ns (run record `runs/grade_133.rst`). `make g133-signoff SIGNOFF_FLAGS=--record` in a
fresh clone at `3b4a59b`, with an empty `build/` and `HOME` (run g133-signoff-1), ended SIGNOFF
PASS with 29 checks, the lock among them, and wrote the figure record. Its hand-off stopped at
the timed BIST runs, on setup checks where the ingress reader samples the head of an empty
descriptor queue while the port side writes it. These are classed, with their reason, since
`c0a6ef3`. In the same clone at `c0a6ef3`, `make g133-signoff` (run g133-signoff-2) judged the same layout
again: SIGNOFF PASS with 30 checks, the record (19 of 19) among them, and every own check passed,
with the hand-off and its manifest. In the same clone, release 1.0's and 1.1's final DEFs rebuild
byte-identical to the released ones (sha256 `37497472eff7...` and `f0bbfb719ca5...`), at
`3b4a59b` and again at `c0a6ef3`. CI (`.ci/run` from a fresh clone with an empty `HOME`) passed
10 of 10 steps in 6.4 minutes at `d2c8457`, whose code is that of the last commit.

**Release 1.1.** ECO 1 makes the acknowledge that the BIST controller sees follow its clock
select: the AND of the eight clock-switch acknowledges on the way to `core_clk`, their OR on the
way back. The fabric is then released 17 core cycles after the last switch is back on
`port_clk`, where release 1.0 counted from the first (the specification's Memory BIST section).
The released RTL and layout scripts are unchanged. The RTL and test changes are patches in
`eco/` that `make` applies to a copy, and `flow/eco1.tcl` makes the netlist change on the routed
database of release 1.0: four gates in filler sites, 16 nets routed again, no cell moved or
resized (run record `runs/eco1.rst`). `make eco1-signoff SIGNOFF_FLAGS=--record` from a fresh
clone at commit `add4d9c`, with an empty `build/` and an empty `HOME` (run eco1-1), rebuilt
release 1.0 from its RTL, made the ECO and ended SIGNOFF PASS with 30 checks, `[frozen]` and the
lock among them, writing the figure record. Three of its own checks failed to build for want of
the SRAM model (a fault of `sim.mk`, fixed in `3a4b4b4`). In the same clone at `49110e8`, `make
eco1-signoff` (run eco1-2) judged the same layout again: SIGNOFF PASS with 31 checks, the record
(19 of 19) among them, and every own check passed on the ECO's layout and netlist, with its
hand-off and manifest. The runs are recorded in `runs/release_1_1.rst`.

**Release 1.0.** signoff-4 (commit `c91c307`) ended SIGNOFF PASS. In the same clone as eco1-1,
at commit `add4d9c`, `make signoff` (run signoff-5) signed off release 1.0 again on the same
final DEF (sha256 `37497472eff7...`, equal in every build of it so far) with the bench that now
holds the packet-retry and packet-not-accepted cases. It ended SIGNOFF PASS with 30 checks, the
lock and the figure record (19 of 19) among them, and every own check passed. No case of the new
bench failed on release 1.0, so it has no listed miss. `signoff/pending` is empty. CI (`.ci/run`
from a fresh clone with an empty `HOME`) passed 8 of 8 steps in 6.8 minutes at `8732372` and in
4.9 minutes at `b01886f`.

## Targets and results, release 2.1

Figures come from lp-signoff-2 (a whole run from an empty build at `a3839db`) unless the last
column names another run. Its layout is lp-4, whose final DEF (sha256 `87a02aca1876...`) is the
same in the working build and in the clones of lp-signoff-1 and lp-signoff-2. The project's own
targets were set in the run record before the whole runs. Power, drop and current density rest on an upper bound for the SRAMs'
BIST power and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| power of the BIST run (sign-off's method) | at most 122 mW (release 2.0: 131.6 mW) | 117.03 mW (goal met) | lp-signoff-2 |
| cell area | at most 880,000 um2 (release 2.0: 903,577 um2) | 877,847 um2 (goal met) | lp-signoff-2 |
| idle power (power report) | at most 0.75 x release 2.0's 21.505 mW | 10.519 mW (-51%) | `make lp-release-targets`, lp-signoff-2 |
| sustained-traffic power (power report) | at most release 2.0's 43.142 mW | 34.325 mW | `make lp-release-targets`, lp-signoff-2 |
| BIST run the largest load | the peak load is 1.25 x the BIST run | 113.1 mW against 10.5 (idle) and 34.3 mW (traffic) by the power report | `make lp-release-targets` |
| reset-tree buffers | at most 697 (release 2.0: 1,395) | 694 for 4,580 reset pins, every reset a tree | `make lp-reset-chains` |
| core clock, setup at slow 1.08 V 125 C | 7.5 ns, 0.25 ns uncertainty | met, worst slack 0.318 ns (an SRAM read, bist), 0.359 ns in func | lp-signoff-2, `make lp-timing-final` |
| hold, every mode and corner | 0 | worst 0.026 ns (shift, fast corner), 0.030 ns in func and bist | lp-signoff-2 |
| SRAM clock lead | designed 0.4 ns ahead of the read-back registers | 0.404 to 0.517 ns routed, at slow | `make lp-sram-budget` |
| port clock, SPI clock, scan shift | 20, 50 and 40 ns | met in func, bist and shift | lp-signoff-2 |
| port budgets and port skew | the specification's pin budgets | met (sdc and clocks checks) | lp-signoff-2 |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.398 / 0.484 ns | `make lp-clock-report` |
| header latency / crossing time | at most 6 / 72 core cycles | 5 / 68 | lp-signoff-2, bench `+test=traffic` at 7.5 ns |
| cells | about 32,000, ceiling 64,000 | 33,110 logic cells in the release's synthesis, buffers and ties aside (34,764 with them) | lp-signoff-2 |
| die area | at most 7.66 mm2 | 7.656 mm2, the release's outline | lp-signoff-2 |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.181% (12.76 mV), VSS 0.990% | `make peak-load` on lp-4's IR analysis, lp-signoff-2 |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.657 of half the limit, TopMetal1 VDD at (2479.94, 1001.50) um; cell rails 0.643 | `make current-density` on lp-4's IR analysis, lp-signoff-2 |
| signals on Metal1 to Metal5 | | routed wire on TopMetal1 and TopMetal2: 0 um (goals) | lp-signoff-2 |
| DRC with density, LVS | clean | DRC passed (863 rules with density; 701 markers inside the kit's pad cells, which the sign-off does not count), LVS 24 of 24 | lp-signoff-2 |

## Targets and results, release 3.0 (derivative)

Figures come from deep-signoff-1 (a whole run from an empty build at `72fc005`, final DEF sha256
`4aa0b8730805...`, the same in the working build) unless the last column names another run.
Power, drop and current density rest on an upper bound for the SRAMs' BIST power (8.27 mW for
each 512-word and 10.86 mW for each 1024-word SRAM) and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 8.474 ns in func and bist | met, worst 0.419 ns (an ingress SRAM read) | deep-signoff-1, `make deep-timing-final` |
| hold, every mode and corner | 0 | worst 0.040 ns (bist, fast); the hold trim's floor is 0.05 ns by its own timing | deep-signoff-1 |
| port clock, SPI clock, scan shift | 20, 50 and 40 ns | met | deep-signoff-1 |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.398 / 0.554 ns | `make deep-clock-report` |
| header latency / crossing time | at most 6 / 72 core cycles | 5 / 68 | deep-signoff-1 (goals) |
| cells | about 35,000, ceiling 70,000 | 38,208 logic cells (39,948 with buffers and ties) | deep-synth-1, deep-signoff-1 |
| outline | square core at 52% at placement | core 2,241.54 um, die 2,967.3 um, 51.9% | `make deep-check-floorplan` |
| static IR drop at the BIST run's power | at most 1.6% | VDD 0.903%, VSS 0.752% | deep-signoff-1 |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.129%, VSS 0.940% | `make deep-peak-load` |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.830, TopMetal1 VSS by the east VSS pad; cell rails 0.703 (VDD), 0.673 (VSS) | `make deep-peak-load` |
| BIST run the largest load | | 109.95 mW (sign-off); 106.2 against 10.3 (idle) and 35.6 mW (traffic) by the power report | deep-signoff-1, `make deep-power-report` |
| BIST run length | about 22,700 core cycles | 22,722 (bench) | deep-signoff-1 |
| coverage / mutants | 90% / 85% and 70% | 98.6% lines, 98.4% branches / 26 of 30, 20 of 20 | deep-signoff-1 |
| signals on Metal1 to Metal5 | | TopMetal1 and TopMetal2 wire 0 um (goals) | deep-signoff-1 |
| DRC with density, LVS | clean | passed (863 rules), 25 of 25 | deep-signoff-1 |

## Targets and results, release 2.0

Figures come from g133-signoff-2, which equal g133-signoff-1's, unless the last column names
another run. The layout is g133-1, whose final DEF (sha256 `3847a365845e...`) is the same in the
working build and in the clone of both runs. Power, drop and current density rest on an upper bound for the SRAMs' BIST
power and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 7.5 ns, 0.25 ns uncertainty | met, worst slack 0.274 ns (an SRAM read, func and bist), logic 0.705 ns | g133-signoff-1, `make g133-timing-final` |
| SRAM clock lead | designed 0.4 ns ahead of the read-back registers | 0.31 to 0.51 ns routed, at slow | `make g133-sram-budget` |
| port clock | 20 ns | met in func, bist and shift | g133-signoff-2 |
| SPI clock | 50 ns | met | g133-signoff-2 |
| scan shift | 40 ns on the port-clock pad | met | g133-signoff-2 |
| hold, every mode and corner | 0 | worst 0.123 ns (fast corner) | g133-signoff-2 |
| reset recovery / removal | 0 | worst 3.923 ns at slow / 0.235 ns at fast, every reset a tree of at most 6 buffers | `make g133-reset-chains` |
| port budgets and port skew | the specification's pin budgets | met (sdc and clocks checks) | g133-signoff-2 |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.271 / 0.388 ns | `make g133-clock-report`, g133-signoff-2 |
| header latency | at most 6 core cycles | 5 | g133-signoff-1, bench `+test=traffic` at 7.5 ns |
| crossing time | at most 72 core cycles | 68 | g133-signoff-1, bench `+test=traffic` at 7.5 ns |
| cells | about 32,000 | 32,665 logic cells in the grade's synthesis, buffers and ties aside (34,196 with them) | g133-signoff-2 |
| utilization | 52% | 49% placed, 51% final | g133-1 |
| die area | at most 7.66 mm2 | 7.656 mm2, the release's outline | g133-signoff-2 |
| power of the BIST run at 133.3 MHz | | 131.6 mW | g133-signoff-2 |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.312% (14.17 mV), VSS 1.089% | `make peak-load`, g133-signoff-2 |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.778 of half the limit, VSS Metal1 cell rail at (2399.52, 771.12) um | `make current-density`, g133-signoff-2 |
| signals on Metal1 to Metal5 | | routed wire on TopMetal1 and TopMetal2: 0 um (goals) | g133-signoff-2 |
| DRC with density, LVS | clean | DRC passed, its 701 markers all inside the kit's pad cells where a bond pad meets its I/O cell, which the sign-off does not count; LVS 24 of 24 | g133-signoff-2 |

## Targets and results, release 1.1

Figures come from eco1-2, which equal eco1-1's, unless the last column names another run. Power,
drop and current density rest on an upper bound for the SRAMs' BIST power and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 8.474 ns, 0.25 ns uncertainty | met, worst slack 0.843 ns (bist), 1.129 ns (func) | eco1-2 |
| port clock | 20 ns | met in func, bist and shift | eco1-2 |
| SPI clock | 50 ns | met | eco1-2 |
| scan shift | 40 ns on the port-clock pad | met, worst slack 10.82 ns (recovery) | eco1-2 |
| hold, every mode and corner | 0 | worst 0.092 ns (fast corner) | eco1-2 |
| port budgets and port skew | the specification's pin budgets | met (sdc and clocks checks) | eco1-2 |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.507 / 0.407 ns | `make clock-report`, eco1-2 |
| header latency | at most 6 core cycles | 5 | eco1-2, bench `+test=traffic` |
| crossing time | at most 72 core cycles | 68 | eco1-2, bench `+test=traffic` |
| cells | about 32,000 | 32,880 logic cells in release 1.0's synthesis (`ROUTE_DEPTH` = 128), and 4 more from the ECO. The patched RTL's own synthesis, the reference for equivalence, has 32,780. | signoff-4, eco1-2 |
| utilization | 52% | 52.9% placed (place-3), 50.6% final | place-3, eco1-2 |
| die area | at most 7.66 mm2 | 7.656 mm2 (2.767 mm a side) | eco1-2 |
| power of the BIST run | | 115.9 mW, SRAMs 89.1 mW | eco1-2 |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.169% (12.62 mV), VSS 0.991% | `make peak-load`, eco1-2 |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.668 of half the limit, VSS Metal1 cell rail at (2396.64, 771.12) um | `make current-density`, eco1-2 |
| signals on Metal1 to Metal5 | | routed wire on TopMetal1 and TopMetal2: 0 um | eco1-2 |
| DRC with density, LVS | clean | DRC 0 markers, LVS 24 of 24 | eco1-2 |
| BIST switch-back | the fabric released after every clock switch is back | 17 core cycles after the last acknowledge falls, with one switch held 10 us late | `make eco1-hooks`, eco1-2 |
| ECO size | the ECO's own goals | 4 cells added, 0 removed, resized or moved, 16 nets routed again | eco1-2 |

The sign-off's routing check takes TopMetal2 as the top layer, because the die's ports are its
bond pads and the kit's pad cells draw them up to TopMetal2. Two goals then hold the routed wire
length on TopMetal1 and TopMetal2 at zero, which keeps every signal and clock wire on Metal5 or
below. The ECO's own goals hold it to 4 added cells, none removed, resized or moved, and 16 nets
routed again; they were set in its configuration, with the reason, before eco1-1.

## Status

### Release 3.0 (derivative)

Closed in deep-signoff-1: every check of the sign-off command (the lock, the bench and its
coverage and mutants on the patched sources, gate-level simulation, equivalence, the RTL match,
structure, crossings, layout, power, IR, every timing check at three corners, DRC with density,
LVS and the goals) and every own check, with the hand-off. The plan's review rows D1 to D10 are
answered in the design review. The open-items list is empty.

Open: the outline joins the derivative's limits as a goal before it can be released, and the
derivative's closure runs follow then. The whole run's bench is one case short of the committed
bench (the case passed in CI). Four mutants of the derivative survive, each argued in the
specification: a node's grant event without reset (undecided by the sign-off's bounded proof),
the ingress writer's gate enable inverted (power only) and the two test-mode enables.

### Release 2.1

Closed in lp-signoff-2: the lock, the locked goals (`power_mw` 117.03 of 122 mW, `cell_area_um2`
877,847 of 880,000 um2) with every limit of the grade, the bench at 7.5 ns on the patched
sources (19.9 s of simulation against its 40 s), coverage (98.1% of lines, 98.0% of branches),
mutants (27 of 30, and 19 of 20 in control logic), gate-level simulation, equivalence of the
final netlist with the release's synthesis and of that synthesis with the patched RTL,
structure, crossings, placement, macros, grid, routing, antennas, power and IR drop of the BIST
run, every timing check in func, shift and bist at the slow, typical and fast corners,
electrical rules, the SDC and its exceptions, DRC with density, LVS, the goals and the figure
record. The own checks passed on the release's layout and netlist: the port-clock report,
current density and drop at the peak load, the floorplan and scan rules, the four-state reset
check, the BIST run and the scan shift through all 16 chains zero-delay and with the fast and
slow corners' delays (no timing class on the ingress macros), the clock-switch runs, the reset
survey (every reset a tree, 694 buffers), the SRAM budget, the power report with the release's
four targets met, and the hand-off with its manifest. lp-signoff-1 is kept as the failed run
that it was (`runs/release_2_1.rst`).

Open: nothing in `signoff/pending`.

### Release 2.0

Closed in g133-signoff-2: the lock, the bench at 7.5 ns on the patched sources (44 s of 80 s),
coverage (98.1% of lines, 97.9% of branches), mutants (28 of 30, and 20 of 20 in control
logic), gate-level simulation, equivalence of the final netlist with the grade's synthesis and
of that synthesis with the patched RTL, structure, crossings, placement, macros, grid, routing,
antennas, power and IR drop of the BIST run at 133.3 MHz, every timing check in func, shift and
bist at the slow, typical and fast corners, electrical rules, the SDC and its exceptions, DRC
with density, LVS, the goals and the figure record. The own checks passed on the grade's layout
and netlist: the port-clock report, current density and drop at the peak load, the floorplan
and scan rules, the bench on the patched RTL at 7.5 ns, the four-state reset check, the BIST
run and the scan shift through all 16 chains, zero-delay and with the fast and slow corners'
delays at 7.5 ns, the reset survey (every reset a tree) and the nine clock-switch runs on the
final netlist, with the hand-off and its manifest. g133-signoff-1 gave the same sign-off from
an empty build, with the record written and not compared.

Open: nothing in `signoff/pending`.

### Release 1.1

Closed in eco1-2: the lock, the bench on the patched sources (twelve runs, 43 s of the 80 s that
`patience = 2` allows), coverage (98.1% of lines, 97.9% of branches), mutants (28 of 30, and 20
of 20 in control logic), gate-level simulation from random starts, equivalence of the final
netlist with the patched RTL's synthesis and with the patched RTL, `[frozen]` (ports, pins, pin
order, outline, clock tree and placement unchanged since release 1.0), structure, crossings,
placement, macros, grid, routing, antennas, power and IR drop of the BIST run, every timing
check in func, shift and bist at the slow, typical and fast corners, electrical rules, the SDC
and its exceptions, DRC with density, LVS, the goals and the figure record. The own checks
passed on the ECO's layout and netlist: the port-clock report, current density and drop at the
peak load, the floorplan and scan rules, the bench on the patched RTL, the four-state reset
check, the BIST run and the scan shift through all 16 chains, zero-delay and with the fast and
slow corners' delays, and the nine clock-switch runs on the patched RTL and the ECO's netlist,
with the late switch-back failing on the release 1.0 RTL as it must. eco1-1 gave the same
sign-off from an empty build, with the record written and not compared.

Open: nothing in `signoff/pending`.

### Release 1.0

Closed in signoff-4 and again in signoff-5, on the same final DEF: every check of the
sign-off and every own check, as listed in `runs/closure.rst`. signoff-5 ran the bench with
the new `retry` run and the partners' random refusals, and every case passed on the release 1.0
RTL, so the release has no listed miss from them. The bench check took 35 s of 80 s. The BIST
switch-back of release
1.0 parts rests on a margin of 115.6 ns at 50 MHz, which the specification's known limitations
derive, and the ECO's late switch-back run fails on it.

Open: nothing in `signoff/pending`.

### Records of this work

| item | record |
|---|---|
| the deep-buffer derivative: synthesis, outline, placed and routed timing, the power report's gap, its first whole run | `deep.rst` |
| ECO 1: the netlist change, the frozen and equivalence checks, timing before and after | `eco1.rst` |
| release 2.1: the power report, the layouts, hold at its cause, before and after, its sign-off run | `release_2_1.rst` |
| the 133 MHz grade: budget, reset trees, SRAM clock lead, before and after, its sign-off runs | `grade_133.rst` |
| eco1-1, signoff-5, eco1-2 and CI | `release_1_1.rst` |
| partners that send packet-retry and packet-not-accepted, and the bench's time | `retry_cases.rst` |
| the late clock switch and the review's other cases, on both RTLs | `bist_switch_cases.rst` |
| reset nets built as chains of repair buffers | `reset_chains.rst` |
| release 1.0 and its earlier items | `closure.rst` and the records it names |

### Known weaknesses

None of them is a failing check.

- The derivative's port clock keeps 0.046 ns of its 0.6 ns skew budget (0.554 ns), because the
  SRAM clock lead makes the ingress macros' port-side clock pins, below the clock switches, the
  earliest sinks. A lead of 0.3 ns gave 0.478 ns of skew and 0.288 ns on the reads in a trial.
- The derivative's worst supply current at the peak load is 0.830 of half the limit, on a
  1 um TopMetal1 VSS segment by the east VSS pad, above the plan's estimate of about 0.65. It is
  within the limit, and its cause was not traced.
- The derivative's hold is 0.040 ns at sign-off with a trim floor of 0.05 ns, because the fresh
  extraction reads up to 9 ps less than the trim's timing.
- The derivative's bench check took 80 s of wall time in deep-signoff-1 and up to 102 s in a
  partial run that shared the machine, where release 2.1's took 42 s alone; its runs take about
  25 s of simulation. A heavily loaded machine could time it out.
- The link models check the saturated free count only in small (3 buffers, at most 2 reported),
  not at the derivative's 14 and 7.

- The SRAMs' BIST power is an upper bound added by hand (8.27 mW each, 9.35 mW at 133.3 MHz), because their Liberty
  gives no energy for the BIST pins. The Liberty's own figure for the functional pins comes on
  top, so the power, drop and current figures are high.
- Two mutants survive in both releases. Both act only with `test_mode` at 1 (a clock gate's
  and a reset bypass's test enable), which the scan shift simulation covers. The case that kills
  the `link_tx` slot-hold mutant runs on port 1 only, with a stale link-response from a partner
  hook.
- The clock-switch runs hook internal names, so the sign-off's bench, its netlist runs and its
  mutants cannot run them, and they run as own checks. In RTL the eight switches are identical,
  so a fault in the new selection would survive the sign-off's mutant runs if it were drawn;
  the own runs catch it. They hold memories 0 and 6 only, for one length each, at 50 MHz and
  without delays.
- In releases 1.0 and 1.1 the fabric reset and the core-register reset reach their farthest
  pins through chains of 22 and 26 repair buffers rather than trees. Both meet recovery
  (1.604 ns and 2.846 ns at the slow corner) and removal. Release 2.0 builds every reset as a
  tree (design review V1).
- In releases 2.0 and 2.1 the SRAM clock lead sits below each clock switch, so in func the
  port-side macro pins are the earliest `port_clk` sinks, where the lead gains nothing. The port
  clock's skew is 0.388 ns (2.0) and 0.484 ns (2.1) of the 0.6 ns limit (design review G1, L6).
- The timed BIST check of releases 1.0 to 2.0 lets setup checks fail on the ingress reader's
  stream address and on the ingress SRAMs, where the reader follows the head of an empty
  descriptor queue while the port side writes it. The class takes every setup check of those
  macros, so a real setup fault on them in a timed run would be classed too. Their hold checks
  stay judged, and static timing covers both. Release 2.1's reader holds its address with no
  head, and its timed runs take no such class.
- Release 2.0's repair after routing inserted 1,581 hold buffers on top of 1,464 from the
  repair after the trees, because the core clock's taps were never levelled. Release 2.1 levels
  them and removes the spare hold buffers after routing; it keeps 1,175, most of them on SRAM
  inputs, and its hold is 0.026 ns with the sign-off's 5% OCV, which leaves little for a later
  ECO.
- Release 2.1's reset-tree builder finds a test-mode bypass mux only on its source's own net.
  Behind the counters' source two repair buffers sit ahead of the port registers' bypass mux,
  so that branch keeps five placement buffers in a row (recovery 18.0 ns at the slow corner).
  Every reset is still a tree by the survey's rule, and the count (694) includes them.
- Release 2.1 leaves the link units, the BIST collars and the readers' accept flags ungated
  (about 1.4 mW in the BIST run and 2 mW in idle by the plan's estimate), and the port-side
  read-data registers too, because a gate below a clock switch took the port clock's skew over
  its budget.
- The project's power report and the sign-off's power check differ by 9.6 mW (release 2.0) and
  3.9 mW (release 2.1) in the BIST run, all in the registers. The cause is the layout tool's
  power analysis, which leaves out most of a register's clock-pin internal power: on release
  2.1's layout, with the same netlist, parasitics and activity, OpenROAD's analysis gives the
  sign-off's figure within 0.01 mW (`runs/deep.rst`, `tools/README.rst`). The report still
  runs in the layout tool, so releases are compared by one method at a time.
- In release 2.1 a mutant that inverts the route table's read-index load condition survives:
  the bench reads back only the entry it has just written, and the bench is locked. It is
  inside the bar (the release's mutants pass), and stays a listed miss. The derivative's bench
  reads entries after accesses to other entries and catches it.
- Scan capture patterns of releases 2.0 and 2.1 must be generated from their own netlists. The
  scan chains keep their 16 pins but not their order. In release 2.1 the core-side read-data
  registers load in capture only where their scanned enable is 1.
- The equivalence checks prove the netlists with `test_mode` and `scan_en` at 0, and scan
  capture is timed but not simulated. Release 1.1's capture patterns must be generated again,
  because four gates in the BIST controller's state logic are new.
- The release flow's ECO stage repairs on the router's own extraction, which reads vias at a
  tenth of the LEF's resistance. The grade's repairs on OpenROAD's extraction instead. ECO 1 needed no repair (its new paths keep 4.9 ns of setup and
  0.48 ns of hold), so its script has no repair step. An ECO that needs one must add it on the
  OpenROAD extraction that `make timing-final` uses.
- The router drew two untouched neighbours again (`net271`, `net714`), so 16 nets were routed
  again for 14 touched ones.
- The bench check's time is mostly its compile: 27 s alone and 35 to 43 s inside the earlier
  whole runs; in lp-signoff-2, which shared the machine with the rebuilds of the older
  releases, it took 93 s of wall time, while its runs took 19.9 s of simulation against the
  bench's 40 s (`patience = 2` doubles every time-out). A more heavily loaded machine could
  still time it out.
- The register bridge relies on SPI spacing (about 730 ns of margin) in every release, and the
  BIST switch-back of release 1.0 parts on 115.6 ns. Both are in the specification's known
  limitations and in the integration notes. A BIST run of either release needs a running
  `port_clk` to end.
- All four releases read the same `ID` register, so parts can only be told apart by marking.
  The derivative reads its own (0x56530002).
- The bench lets a frame start within 12 port cycles of a refusal, a figure of its own, since
  the interface specification gives none. A packet-retry right after the chip's own time-out
  link-request was not run.
- The rule that a partner's first frame comes at least 10 port cycles after `rst_n` rises is
  the project's and wants the customer's confirmation.
- `runs/signoff_closing.rst` and `runs/clock_tree.rst` are kept as history and carry figures of
  earlier layouts.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the reference model's tests, the bench
with its coverage and mutants under the sign-off command, the ECO's bench and its clock-switch
runs, the bench at the 133 MHz grade's period, release 2.1's and the deep-buffer derivative's
benches with their coverage and mutants on the patched RTL, the flow through scan stitching with its
constraint checks, the equivalence check of the placed netlist, the early sign-off, the
floorplan rules with a broken-chain case, and the timed-simulation violation classes with a bad
input. `make sim`
runs every bench run in the simulator, `make model` runs the Murphi models of the link
(outside CI), `make timing-final` times the final layout at each corner, `make reset-chains`
surveys the reset nets, and `make signoff` rebuilds release 1.0 from a clean checkout to GDS and
runs the whole sign-off, the hand-off and the project's own checks. `make handoff` writes the
hand-off package into `build/handoff/`: the signed-off GDS, the LEF abstract, the netlist with
and without physical cells, the SDC of each mode, the Liberty, SPEF and SDF of each corner, the
peak-load reports, the simulation logs and a manifest with checksums.

ECO 1 has targets of its own, because `eco` is the release flow's timing ECO stage:
`make eco1-src` applies `eco/series` to a copy of `rtl/` and `tb/`, `make eco1-synth`
synthesizes it as the reference for equivalence, `make eco1` makes the change on
`build/final/final.odb`, `make eco1-gds` seals and fills it, `make eco1-paths` times the new
gates, `make eco1-hooks` and `eco1-hooks-release` run the clock-switch runs, and
`make eco1-signoff` runs the ECO's whole sign-off (`signoff/vergennes_eco1.toml`), its hand-off
into `build/handoff_eco1/` and the own checks on its layout and netlist. Every ECO layout
target builds release 1.0 first when it is missing.

The 133 MHz grade has targets of its own in `grade.mk`: `make g133-TARGET` runs TARGET on the
grade in `build/g133` (for example `g133-place`, `g133-timing-final`, `g133-sram-budget`,
`g133-reset-chains`, `g133-clock-report`), and `make g133-signoff` runs its whole sign-off
(`signoff/vergennes_133.toml`), its hand-off into `build/g133/handoff/` and the own checks,
with the reset survey and the clock-switch runs on its netlist. CI runs the released bench at
the grade's period too.

Release 2.1 has its own in `lp.mk`: `make lp-TARGET` runs TARGET on it in `build/g133lp` (for
example `lp-eco`, `lp-timing-final`, `lp-clock-report`, `lp-reset-chains`, `lp-power-report`),
and `make lp-signoff` runs its whole sign-off (`signoff/vergennes_133_lp.toml`), its hand-off
into `build/g133lp/handoff/` and the own checks, among them the SRAM budget, the power report
and `lp-release-targets`, which needs release 2.0's report first (`make g133-power-report`).
`make releases` rebuilds releases 1.0, 1.1, 2.0 and 2.1 and compares their final DEFs with
`runs/release_defs.sha256`, and `make power-report` measures any release's final layout in the
BIST, idle and traffic windows with a census of its cells. CI runs the release's bench, coverage
and mutants too.

Release 3.0, the deep-buffer derivative, has its own in `deep.mk`: `make deep-src` applies
`deep/series` to a copy of release 2.1's sources, `make deep-TARGET` runs TARGET on it in
`build/deep` (for example `deep-synth`, `deep-place`, `deep-timing`, `deep-timing-final`,
`deep-clock-report`, `deep-check-floorplan`, `deep-picture`), and `make deep-signoff` runs its
whole sign-off (`signoff/vergennes_deep.toml`), its hand-off into `build/deep/handoff/` and the
own checks. CI runs its bench, coverage and mutants (`make ci-deep`).

The build needs the machine's `signoff` command, which is the project's sign-off, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, OpenROAD,
KLayout, rumur for `make model`, and the flow's own tools, which `tools/README.rst` lists with
the step that each one runs. `build/` may be a link to a folder elsewhere, and every result in
it is rebuilt by `make`. Layout runs use 8 threads (`THREADS`), and the layout repeats exactly
at that count.

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patches of ECO 1 to the RTL and the testbench, in the order of `eco/series` |
| `lp/` | release 2.1's patches to the RTL, applied after ECO 1's in the order of `lp/series` |
| `deep/` | the deep-buffer derivative's patches to the RTL and the testbench, applied after release 2.1's in the order of `deep/series` |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/`, `formal/`, `tests/` | the reference model, the Murphi models, the model's tests and the checks' bad inputs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `constraints/` | the SDC of each mode, and in `grade_133/` the 133 MHz grade's, which release 2.1 uses too |
| `flow/`, `scripts/` | the layout stages, the ECO script and the project's own checks |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configurations of the four releases and the derivative, and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
