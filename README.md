# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a 118 MHz crossbar between eight 512x32 two-port SRAMs (an ingress and an egress buffer
per port). An SPI slave loads the route tables and reads the counters, and a memory BIST tests
all eight SRAMs. The chip is one flat level, `vergennes`, with a 61-pad ring, taken to a sealed,
filled GDS.

![routed chip](runs/routed.png)

**The chip is not signed off.** The whole sign-off run (signoff-1, recorded in
`runs/signoff_closing.rst`) ended SIGNOFF FAIL on three items: the bond pads above
Metal5 and one Metal2 density window, both listed in `signoff/pending`, and the figure record,
which that run did not write. A later run of the checks that give the main figures
(signoff-record) wrote `runs/signoff.csv` with the same figures. Every other check passed, timing in all three modes at every corner included.

## Targets and results

Figures come from the whole sign-off run signoff-1 on the layout built from commit `911682b`
(the RTL is frozen at `f510c65`), unless the last column names another run in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 8.474 ns, 0.25 ns uncertainty | met, worst slack 0.843 ns (bist), 1.129 ns (func) | signoff-1 |
| port clock | 20 ns | met in func, bist and shift | signoff-1 |
| SPI clock | 50 ns | met | signoff-1 |
| scan shift | 40 ns | met, slack 10.82 ns | signoff-1 |
| hold, every mode and corner | 0 | worst 0.092 ns (fast corner) | signoff-1 |
| port budgets and port skew | spec's pin budgets | met (sdc, clocks checks) | signoff-1 |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.507 / 0.431 ns | `make clock-report`, runs/clock_tree.rst |
| header latency (`bench_header_cycles`) | at most 6 cycles | 5 | signoff-1, bench `+test=traffic` |
| crossing time (`bench_crossing_cycles`) | at most 72 cycles | 68 | signoff-1, bench `+test=traffic` |
| cells | about 32,000 | 32,880 logic cells (`ROUTE_DEPTH` = 128) | signoff-1 |
| utilization | 52% | 50.6% | signoff-1 |
| power of the BIST run | | 95.94 mW, SRAMs 66.19 mW (an upper bound, see runs/signoff_closing.rst) | signoff-1 |
| static IR drop at BIST power | at most 1.6% per rail | 0.754% (8.14 mV) | signoff-1 |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.560 of half the limit (VSS Metal1 strap) | `make current-density` on signoff-1 |
| signals on Metal1 to Metal5 | | every routed wire on Metal2 to Metal5; the bond pads (the die's ports) on TopMetal2 | signoff-1, open |
| DRC with density, LVS | clean | LVS 24 of 24; DRC clean but M2Fil.h (24.907% in one 800 um window) | signoff-1, open |

## Status

Closed, in signoff-1: the bench (eleven runs), coverage, mutants (28 of 30 and 19 of 20),
gate-level simulation from random starts, equivalence of the final netlist with the synthesized
one and with the RTL, structure, clock-domain crossings, placement, macros, grid, antennas,
power, IR drop, parasitics, every timing check in the modes func, shift and bist at the slow,
typical and fast corners, electrical rules, the SDC and its exceptions, LVS, and the goals.
The project's own checks pass: the four-state reset check (`make xcheck`), the gate-level BIST
run (`make gate-bist`), the scan shift through all 16 chains (`make scan-shift`), the port-clock
report, the current-density check and the floorplan rules. Each was seen to fail on a bad input
(`make xcheck-bad`, `gate-bist-bad`, `scan-shift-bad`, `clock-report-bad`,
`current-density-bad`, `check-floorplan-bad`).

Open, each a row of `signoff/pending`:

- `routing:top_layer`. The die's 49 signal ports are its bond pads, which abut their pads' pins
  and are drawn on every metal up to TopMetal2; no routed wire is above Metal5. The sign-off
  holds the bond pads to the signal-layer limit of Metal5, which no die with the kit's pad
  cells can meet, so the row is marked as a fault of the command.
- `drc:rule/M2Fil.h`. Metal2 covers 24.907% of the 800 um window at the die centre, against
  25%. A first fix, a 0.3 um gap between Metal2 fill squares, broke the fill's own spacing rule
  M2Fil.b (0.42 um) in a DRC-only run (so_drc2), so the fill now keeps 0.42 um. On that GDS the kit's
  density deck and its Metal fill table pass with no marker, but the sign-off's DRC has not
  run on it, so the row stays open.
- `record`. signoff-1 did not write `runs/signoff.csv`; signoff-record then did, so the next
  whole run compares against it.

Known weaknesses, not failures: the current-density check does not judge the 43,700 short
links from the Metal1 rails to the cell pins (at the layer's minimum width the worst would be
1.184 of half the limit); the SRAMs' BIST power is an upper bound added by hand, because their
Liberty gives no energy for the BIST pins; two mutants survive (a `link_tx` case that needs two
4,096-cycle time-outs to reach, and a clock gate's test enable, which shows only in scan); and the
equivalence checks prove the netlists only with `test_mode` and `scan_en` at 0, so scan and
test-clock behaviour rests on the scan shift simulation.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the reference model's tests, the bench
with its coverage and mutants under the sign-off command, the flow through placement with its
constraint checks, the equivalence check of the placed netlist, the early sign-off and the
floorplan rules. `make sim` runs every bench run in the simulator, `make model` runs the
Murphi models of the link (outside CI), and `make signoff` rebuilds the chip from a clean
checkout to GDS and runs the whole sign-off and the project's own checks. `make handoff` writes
the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode) into
`build/handoff/`.

The build needs the machine's `signoff` command, which is the project's sign-off, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, OpenROAD,
KLayout, rumur for `make model`, and the flow's own tools, which `tools/README.rst` lists with
the step that each one runs. `build/` may be a link to a folder elsewhere; every result in it is
rebuilt by `make`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/`, `formal/`, `tests/` | the reference model, the Murphi models and the model's tests |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `constraints/` | the SDC of each mode |
| `flow/`, `scripts/` | the layout stages and the project's own checks |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configuration, the locked limits, the open items |
| `runs/` | the table of runs and a record of each run that decided something |
