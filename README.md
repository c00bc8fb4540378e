# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a 118 MHz crossbar between eight 512x32 two-port SRAMs (an ingress and an egress buffer
per port). An SPI slave loads the route tables and reads the counters, and a memory BIST tests
all eight SRAMs. The chip is one flat level, `vergennes`, with a 61-pad ring, taken to a sealed,
filled GDS.

![routed chip](runs/routed.png)

**Release 1.0.** `make signoff` from a fresh clone with an empty `build/` (run signoff-4, at
commit `c91c307`) ended SIGNOFF PASS and every project check passed. `signoff/pending` is
empty. The run is recorded in `runs/closure.rst`. Its lock check had nothing to compare in
the clone, while the same sign-off run from the project's own folder (signoff-2) passed it. CI
(`.ci/run` from a fresh clone of the same commit with an empty `HOME`) passed 7 of 7 steps in
4.9 minutes.

## Targets and results

Figures come from signoff-4 unless the last column names another run. The RTL is frozen at
`f510c65`, and the layout of signoff-4 is the same, to the byte, as that of the earlier runs
signoff-1 to signoff-3. Power, drop and current density rest on an upper bound for the SRAMs'
BIST power and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 8.474 ns, 0.25 ns uncertainty | met, worst slack 0.843 ns (bist), 1.129 ns (func) | signoff-4 |
| port clock | 20 ns | met in func, bist and shift | signoff-4 |
| SPI clock | 50 ns | met | signoff-4 |
| scan shift | 40 ns on the port-clock pad | met, worst slack 10.82 ns (recovery), 17.15 ns setup | signoff-4 |
| hold, every mode and corner | 0 | worst 0.092 ns (fast corner) | signoff-4 |
| port budgets and port skew | the specification's pin budgets | met (sdc and clocks checks) | signoff-4 |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.507 / 0.407 ns | `make clock-report`, signoff-4 |
| header latency | at most 6 core cycles | 5 | signoff-4, bench `+test=traffic` |
| crossing time | at most 72 core cycles | 68 | signoff-4, bench `+test=traffic` |
| cells | about 32,000 | 32,880 logic cells (`ROUTE_DEPTH` = 128) | signoff-4 |
| utilization | 52% | 52.9% placed (place-3), 50.6% final | place-3, signoff-4 |
| die area | at most 7.66 mm2 | 7.656 mm2 (2.767 mm a side) | signoff-4 |
| power of the BIST run | | 115.9 mW, SRAMs 89.1 mW | signoff-4 |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.169% (12.62 mV), VSS 0.991% | `make peak-load`, signoff-4 |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.668 of half the limit, VSS Metal1 cell rail at (2398.56, 771.12) um | `make current-density`, signoff-4 |
| signals on Metal1 to Metal5 | | routed wire on TopMetal1 and TopMetal2: 0 um | signoff-4 |
| DRC with density, LVS | clean | DRC 0 markers, LVS 24 of 24 | signoff-4 |

The sign-off's routing check takes TopMetal2 as the top layer, because the die's ports are its
bond pads and the kit's pad cells draw them up to TopMetal2. Two goals then hold the routed wire
length on TopMetal1 and TopMetal2 at zero, which keeps every signal and clock wire on Metal5 or
below.

## Status

Closed in signoff-4: the bench (eleven runs, 16 s of the 40 s time-out when run alone, 31 s
inside the whole run, where other checks share the machine), coverage (97.8% of
lines, 97.6% of branches), mutants (28 of 30, and 20 of 20 in control logic), gate-level
simulation from random starts, equivalence of the final netlist, structure, clock-domain
crossings, placement, macros, grid, routing, antennas, power and IR drop of the BIST run, every
timing check in the modes func, shift and bist at the slow, typical and fast corners, electrical
rules, the SDC and its exceptions, DRC with density, LVS, the goals and the figure record. The
project's own checks pass on the final layout and netlist: the port-clock report, current
density at the peak load, the floorplan and scan rules, the bench on the RTL, the four-state
reset check, the BIST run and the scan shift through all 16 chains, both zero-delay and with
the fast and slow corners' delays. Each own check was seen to fail on a bad input
(`clock-report-bad`, `current-density-bad`, `check-floorplan-bad`, `xcheck-bad`,
`gate-bist-bad`, `scan-shift-bad`, `timed-bad`).

What was settled on the way to this release, each with its record in `runs/`:

| item | record |
|---|---|
| Metal2 density in the centre window, 24.907% to 25.363% | `m2fil_window.rst` |
| the flow's final timing against the sign-off's, now within 0.8% | `timing_sessions.rst` |
| current density with the cell rails judged, at the BIST run's power | `current_density_rails.rst` |
| scan chains: 16 in the floorplan check, the bench and the specification | `scan_chain_count.rst` |
| bench time, 38 s to 16 s | `bench_time.rst` |
| the `link_tx` slot-hold mutant killed by a stale link-response case | `closure.rst` |
| hand-off simulations with delays | `handoff_sims.rst` |

Known weaknesses, none of them a failing check:

- The SRAMs' BIST power is an upper bound added by hand (8.27 mW each), because their Liberty
  gives no energy for the BIST pins. The Liberty's own figure for the functional pins comes on
  top, so the power, drop and current figures are high.
- Two mutants survive. Both act only with `test_mode` at 1 (a clock gate's and a reset
  bypass's test enable), which the scan shift simulation covers. The case that kills the
  `link_tx` slot-hold mutant runs on port 1 only, and its stale link-response comes from a
  partner hook, since a partner within the round-trip bound cannot send one.
- The equivalence checks prove the netlists with `test_mode` and `scan_en` at 0, and scan
  capture is timed but not simulated.
- The ECO stage repairs on the router's own extraction, which reads vias at a tenth of the
  LEF's resistance and 6.6% more wire capacitance than the sign-off's. The sign-off passed its
  result. `make timing-final` now extracts as the sign-off does.
- The bench check's margin to its 40 s time-out shrinks on a loaded machine: 16 s alone, 26 s
  in signoff-2 and 31 s in signoff-4. The top level's patience is left at its default.
- The BIST controller's fixed wait after the clock switches (115.6 ns margin) and the register
  bridge's reliance on SPI spacing (about 730 ns margin) are margins, not handshakes. Both are
  in the specification's known limitations and in the integration notes.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the reference model's tests, the bench
with its coverage and mutants under the sign-off command, the flow through scan stitching with
its constraint checks, the equivalence check of the placed netlist, the early sign-off and the
floorplan rules with a broken-chain case. `make sim` runs every bench run in the simulator,
`make model` runs the Murphi models of the link (outside CI), `make timing-final` times the
final layout at each corner, and `make signoff` rebuilds the chip from a clean checkout to GDS
and runs the whole sign-off, the hand-off and the project's own checks. `make handoff` writes
the hand-off package into `build/handoff/`: the signed-off GDS, the LEF abstract, the netlist
with and without physical cells, the SDC of each mode, the Liberty, SPEF and SDF of each
corner, the peak-load reports, the simulation logs and a manifest with checksums.

The build needs the machine's `signoff` command, which is the project's sign-off, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, OpenROAD,
KLayout, rumur for `make model`, and the flow's own tools, which `tools/README.rst` lists with
the step that each one runs. `build/` may be a link to a folder elsewhere, and every result in
it is rebuilt by `make`. Layout runs use 8 threads (`THREADS`), and the layout repeats exactly
at that count.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/`, `formal/`, `tests/` | the reference model, the Murphi models, the model's tests and the checks' bad inputs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `constraints/` | the SDC of each mode |
| `flow/`, `scripts/` | the layout stages and the project's own checks |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configuration, the locked limits, the open items |
| `runs/` | the table of runs and a record of each run that decided something |
