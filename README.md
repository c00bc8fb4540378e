# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a 118 MHz crossbar (133.3 MHz in releases 2.0, 2.1 and 2.2) between eight 512x32 two-port
SRAMs (an ingress and an egress buffer per port). An SPI slave loads the route tables and reads
the counters, and a memory BIST tests all eight SRAMs. The chip is one flat level, `vergennes`,
with a 61-pad ring, taken to a sealed, filled GDS. Release 3.0 is a deep-buffer derivative whose
four ingress buffers are 1024x32 SRAMs holding 14 packets each, in a larger die inside the same
pad ring.

![release 2.2's ECO on release 2.1](runs/eco2_changes.png)

The picture shows release 2.2's ECO on release 2.1's die (`make eco2-picture`, from the final
DEFs `87a02aca1876...` and `7e66960e51a9...`): the eight SRAM outlines in grey, the wire that
the ECO added in green and the wire it took off in red, widened to show at this scale. The
long wire in the south-east is port 2's writer clock gate's new clock; the short ones are the
detours on the SRAM switch branches and the hold detours. The routed chips of every release
are listed in [Releases](doc/releases.rst).

## Targets and results, release 2.2

Release 2.2 replaces releases 2.0 and 2.1 for the 133 MHz grade: release 2.1 with a metal-only
ECO on its routed layout that brings the port clock within its skew over every sink. Figures
come from eco2-signoff-2, the release run (`make eco2-signoff THREADS=8 SIGNOFF_FLAGS=--release`
in a fresh clone at `5ddf9c3` with an empty build and `HOME`), which gave the record run
eco2-signoff-1's figures again, unless a row names another run;
release 2.1's are from its release run lp-signoff-2 unless marked. Power, drop and current
density rest on the upper bound of 9.35 mW for each SRAM in BIST and are estimates.

| target | limit | release 2.1 | release 2.2 | run | commit |
|---|---|---|---|---|---|
| port-clock skew over every sink, on the extracted wires | at most 0.6 ns; own target 0.55 ns | 0.617 ns (lp-wires) | 0.539 ns | eco2-signoff-2 (`make eco2-clock-report`) | `5ddf9c3` |
| port-clock insertion | at most 3.5 ns | 3.120 ns (lp-wires) | 3.089 ns | eco2-signoff-2 | `5ddf9c3` |
| SRAM reads on `core_clk`, slow corner | own target at least 0.2 ns | 0.317 ns (lp-wires) | 0.317 ns | eco2-signoff-2 (`make eco2-sram-budget`) | `5ddf9c3` |
| setup / hold, every mode and corner | 0 | 0.318 / 0.026 ns | 0.318 / 0.026 ns | eco2-signoff-2 | `5ddf9c3` |
| cells | no cell added, removed, resized or moved (goals) | | 0 / 0 / 0 / 0; 15 nets with new wire | eco2-signoff-2 (goals, `frozen`) | `5ddf9c3` |
| masks | metal and vias only; Metal5 and above held | | Via1, Metal2, Via2, Metal3, Via3, Metal4 and their fill change; every other layer is release 2.1's | eco2-signoff-2 (`frozen`, `make eco2-layer-masks`) | `5ddf9c3` |
| power in the BIST run / cell area | at most 122 mW / 880,000 um2 (goals) | 117.03 mW / 877,847 um2 | 117.05 mW / 877,847 um2 | eco2-signoff-2 | `5ddf9c3` |
| static IR drop at the BIST run's power | at most 1.6% | VDD 0.945%, VSS 0.792% | VDD 0.945%, VSS 0.792% | eco2-signoff-2 | `5ddf9c3` |
| static IR drop at 1.25 x BIST | at most 2% | 1.181%, 0.990% | 1.181%, 0.990% | eco2-signoff-2 (`make eco2-peak-load`) | `5ddf9c3` |
| supply current at 1.25 x BIST | half the LEF limit; own target 0.75 of it | 0.643 (ir-2.1) | 0.643 | eco2-signoff-2 | `5ddf9c3` |
| DRC with density, LVS | clean | passed | passed, 24 of 24; the kit's extra rules ran in eco2-signoff-1 and passed, and `--release` leaves them out above 10,000 cells | eco2-signoff-2, eco2-signoff-1 | `5ddf9c3`, `8f5d558` |

The cause, the trials and the full before-and-after table are in `runs/eco2.rst`. The targets
and results of releases 1.0 to 2.1 and 3.0 are in [Releases](doc/releases.rst).

## Releases

| release | what it is | sign-off run | commit | verdict | final DEF (sha256) |
|---|---|---|---|---|---|
| 1.0 | the first release | signoff-4, again in signoff-5 with the later bench | `c91c307`, `add4d9c` | SIGNOFF PASS, every own check passed | `37497472eff7...` |
| 1.1 | release 1.0 with ECO 1 (the BIST switch-back handshake), made on release 1.0's routed database | eco1-1, eco1-2 | `add4d9c`, `49110e8` | SIGNOFF PASS, every own check passed in eco1-2 | `f0bbfb719ca5...` |
| 2.0 | the 133 MHz grade, release 1.1 laid out again with `core_clk` at 7.5 ns | g133-signoff-1, g133-signoff-2 | `3b4a59b`, `c0a6ef3` | SIGNOFF PASS in both, every own check passed in g133-signoff-2 | `3847a365845e...` |
| 2.1 | release 2.0 with its power and area recovered (clock gates, fewer reset pins) | lp-signoff-2 (lp-signoff-1 at `ca7de1a` failed DRC on fill density) | `a3839db` | SIGNOFF PASS, every own check passed | `87a02aca1876...` |
| 2.2 | release 2.1 with a metal-only ECO for the port clock's skew over every sink, made on release 2.1's routed database; replaces 2.0 and 2.1 | eco2-signoff-2, the release run (`--release`), after the record run eco2-signoff-1 | `5ddf9c3` | SIGNOFF PASS, 31 checks with the figure record, every own check passed, hand-off manifest clean | `7e66960e51a9...` |
| 3.0 | the deep-buffer derivative, 14 ingress slots in 1024x32 SRAMs at 118 MHz in its own outline, RTL frozen at `fc87b67` | deep-signoff-3, the release run (`--release`), after deep-signoff-1 and the record run deep-signoff-2 | `71beb26` | SIGNOFF PASS, 30 checks with the outline goal, every own check passed, hand-off manifest clean | `61dc117af80f...` |

The full hashes are in `runs/release_defs.sha256`, and `make releases` rebuilds the six final
DEFs and compares them. Each release's account, its own tables, its make targets and the known
weaknesses are in [Releases](doc/releases.rst). The specification, the interface, the
integration notes and the design review are in `doc/`.

## Building and signing off

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's tests, the
bench with its coverage and mutants under the sign-off command, the ECO's bench and its
clock-switch runs, the bench at the 133 MHz grade's period, release 2.1's and the derivative's
benches with their coverage and mutants on the patched RTL, the derivative's gate probe runs, the flow through scan stitching with
its constraint checks, the equivalence check of the placed netlist, the early sign-off, the
floorplan rules with a broken-chain case, and the timed-simulation violation classes with a bad
input.

| target | what it does |
|---|---|
| `make signoff` | rebuilds release 1.0 from a clean checkout to GDS and runs the whole sign-off, the hand-off and the project's own checks |
| `make handoff` | writes the hand-off package into `build/handoff/` (the signed-off GDS, the LEF abstract, the netlist with and without physical cells, the SDC of each mode, the Liberty, SPEF and SDF of each corner, the peak-load reports, the simulation logs and a manifest with checksums) |
| `make sim` | runs every bench run in the simulator |
| `make model` | runs the Murphi models of the link (outside CI) |
| `make timing-final` | times the final layout at each corner |
| `make reset-chains` | surveys the reset nets |
| `make power-report` | measures a release's final layout in the BIST, idle and traffic windows, with a census of its cells |
| `make releases` | rebuilds releases 1.0 to 3.0 and 2.2 and compares their final DEFs with `runs/release_defs.sha256` |
| `make eco1-src`, `eco1`, `eco1-signoff` | release 1.1 (`eco.mk`), ECO 1 on `build/final/final.odb` |
| `make g133-TARGET`, `g133-signoff` | release 2.0 in `build/g133` (`grade.mk`) |
| `make lp-TARGET`, `lp-signoff` | release 2.1 in `build/g133lp` (`lp.mk`) |
| `make deep-TARGET`, `deep-signoff`, `ci-deep` | release 3.0 in `build/deep` (`deep.mk`) |
| `make eco2`, `eco2-TARGET`, `eco2-signoff`, `eco2-picture` | release 2.2 (`eco2.mk`), the ECO on release 2.1's routed database in `build/eco2_final` |

Each `*-signoff` target runs that release's whole sign-off, its hand-off and its own checks.

The build needs:

- the machine's `signoff` command, which is the project's sign-off,
- the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`,
- OpenROAD and KLayout,
- rumur, for `make model`,
- the flow's own tools, which [tools/README.rst](tools/README.rst) lists with their versions and
  the step that each one runs.

`build/` may be a link to a folder elsewhere, and every result in it is rebuilt by `make`.
Layout runs use 8 threads (`THREADS`), and the layout repeats exactly at that count.

## Status

Closed:

- Release 2.2 is signed off: the release run eco2-signoff-2 (`--release`, fresh clone at
  `5ddf9c3`, empty build and `HOME`, 3,744 s) ended SIGNOFF PASS with 31 checks, the figure
  record (19 of 19) and the ECO's goals among them; every own check passed and the hand-off
  manifest reads clean. The clone rebuilt release 2.1's and release 2.2's final DEFs
  byte-identical. It meets its own targets for port-clock skew (0.539 of 0.55 ns) and SRAM
  reads (0.317 ns of at least 0.2), and keeps the base layers, Metal1 and Via4 to TopMetal2 of
  release 2.1. The record run eco2-signoff-1 (`--record`, working build at `8f5d558`, 4,056 s)
  passed with 30 checks, the kit's extra DRC rules included.
- Releases 1.0, 1.1, 2.0, 2.1 and 3.0 are signed off with every own check passed.
- In the release run's clone, `make releases` rebuilt the final DEFs of all six releases
  byte-identical to `runs/release_defs.sha256`, release 2.2's among them (releases-7, 614 s).
- CI passed 13 of 13 steps in a fresh clone at `5ddf9c3` with `THREADS=4`, beside the release
  run, in 2,190 s (ci-clean-13), and at `cbf6030` with `THREADS=8` in 1,278 s (ci-clean-14). The
  commits after `5ddf9c3` change only records and documents.

Open:

- Release 2.2 keeps 0.011 ns of its own skew target. Each SRAM switch branch keeps its spread
  from the SRAM pin to its read-back registers, and port 2's writer, held late by the hold of
  its SRAM's write inputs, is the latest sink; less skew needs the SRAM taps split from the
  read-back registers, which costs BIST read setup (`runs/eco2.rst`).
- The clock net that port 2's writer gate left keeps a dead-end branch of 160 um on Metal3 to
  Metal5, so that Metal5 stays release 2.1's.
- Release 3.0's port clock keeps 0.021 ns of its own skew target and its ingress A reads
  0.039 ns of theirs; a lead by mode would need a second clock switch in the RTL.
- One mutant of the derivative survives all checks (argued in the specification); two more
  survive the sign-off's twelve runs and are caught by the own gate probe runs.
- The other known weaknesses, none of them a failing check, are listed in
  [Releases](doc/releases.rst).

## Folders

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patches of ECO 1 to the RTL and the testbench, in the order of `eco/series` |
| `lp/` | release 2.1's patches to the RTL, applied after ECO 1's in the order of `lp/series` |
| `deep/` | the deep-buffer derivative's patches to the RTL and the testbench, applied after release 2.1's in the order of `deep/series` |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/`, `formal/`, `tests/` | the reference model, the Murphi models, the model's tests and the checks' bad inputs |
| `doc/` | the specification, the interface, the integration notes, the design review, the releases |
| `constraints/` | the SDC of each mode, and in `grade_133/` the 133 MHz grade's, which release 2.1 uses too |
| `flow/`, `scripts/` | the layout stages, the ECO script and the project's own checks |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configurations of the five releases and the derivative, and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
