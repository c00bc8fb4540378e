# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a 118 MHz crossbar (133.3 MHz in releases 2.0 and 2.1) between eight 512x32 two-port
SRAMs (an ingress and an egress buffer per port). An SPI slave loads the route tables and reads
the counters, and a memory BIST tests all eight SRAMs. The chip is one flat level, `vergennes`,
with a 61-pad ring, taken to a sealed, filled GDS. Release 3.0 is a deep-buffer derivative whose
four ingress buffers are 1024x32 SRAMs holding 14 packets each, in a larger die inside the same
pad ring.

![routed chip, release 3.0](runs/routed_deep.png)

The picture is the routed chip of release 3.0 (layout deep-4, final DEF `61dc117af80f...`,
which the release run deep-signoff-3 rebuilt byte-identical in a fresh clone). The earlier
releases' pictures are listed in [Releases](doc/releases.rst).

## Targets and results, release 3.0

Figures come from deep-signoff-3, the release run (`make deep-signoff THREADS=8
SIGNOFF_FLAGS=--release` in a fresh clone at `71beb26` with an empty build and `HOME`), unless a
row names another run. Power, drop and current density rest on an upper bound for the SRAMs'
BIST power (8.27 mW for each 512-word and 10.86 mW for each 1024-word SRAM) and are estimates.
The own targets are the derivative's, tighter than the specification's limits.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 8.474 ns in func and bist | met, worst 0.342 ns (an ingress A read in bist) | deep-signoff-3 | `71beb26` |
| hold, every mode and corner | 0 | worst 0.050 ns | deep-signoff-3 | `71beb26` |
| port clock, SPI clock, scan shift | 20, 50 and 40 ns | met | deep-signoff-3 | `71beb26` |
| port-clock insertion / skew over every sink | at most 3.5 / 0.6 ns; own target 0.50 ns | 3.113 / 0.479 ns, timed on the extracted wires | deep-signoff-3 (`make deep-clock-report`) | `71beb26` |
| SRAM reads on `core_clk` at the slow corner | own target at least 0.3 ns | 0.339 ns and more | deep-signoff-3 (`make deep-sram-budget`) | `71beb26` |
| header latency / crossing time | at most 6 / 72 core cycles | 5 / 68 | deep-signoff-3 (goals) | `71beb26` |
| outline | die area at most 8,810,000 um2 (goal) | 8,804,869 um2 (core 2,241.54 um, die 2,967.3 um, 51.9% at placement) | deep-signoff-3 (goals, `make deep-check-floorplan`) | `71beb26` |
| cells | about 35,000, ceiling 70,000 | 38,208 logic cells (39,948 with buffers and ties) | deep-synth-1, deep-signoff-3 | `fc87b67`, `71beb26` |
| static IR drop at the BIST run's power | at most 1.6% | VDD 0.906%, VSS 0.754% | deep-signoff-3 | `71beb26` |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.133%, VSS 0.942% | deep-signoff-3 (`make deep-peak-load`) | `71beb26` |
| supply current at 1.25 x BIST | at most half the LEF limit; own target 0.75 of it | worst 0.705 (a Metal1 VDD rail end); TopMetal1 0.336 and 0.406; worst at a core supply pad 0.673 | deep-signoff-3 (`make deep-peak-load`) | `71beb26` |
| BIST run the largest load | | 110.02 mW (sign-off); 106.2 against 10.4 (idle) and 35.6 mW (traffic) by the power report | deep-signoff-3 (`make deep-power-report`) | `71beb26` |
| BIST run length | about 22,700 core cycles | 22,722 (bench) | deep-signoff-3 | `71beb26` |
| coverage / mutants | 90% / 85% and 70% | 98.6% lines, 98.4% branches / 27 of 30, 20 of 20 | deep-signoff-3 | `71beb26` |
| signals on Metal1 to Metal5 | | TopMetal1 and TopMetal2 wire 0 um (goals) | deep-signoff-3 | `71beb26` |
| DRC with density, LVS | clean | passed, 25 of 25 | deep-signoff-3 | `71beb26` |

The targets and results of releases 1.0 to 2.1, and release 3.0's first whole sign-off, are in
[Releases](doc/releases.rst). The closure of the port clock and the supply current is recorded
in `runs/deep.rst`.

## Releases

| release | what it is | sign-off run | commit | verdict | final DEF (sha256) |
|---|---|---|---|---|---|
| 1.0 | the first release | signoff-4, again in signoff-5 with the later bench | `c91c307`, `add4d9c` | SIGNOFF PASS, every own check passed | `37497472eff7...` |
| 1.1 | release 1.0 with ECO 1 (the BIST switch-back handshake), made on release 1.0's routed database | eco1-1, eco1-2 | `add4d9c`, `49110e8` | SIGNOFF PASS, every own check passed in eco1-2 | `f0bbfb719ca5...` |
| 2.0 | the 133 MHz grade, release 1.1 laid out again with `core_clk` at 7.5 ns | g133-signoff-1, g133-signoff-2 | `3b4a59b`, `c0a6ef3` | SIGNOFF PASS in both, every own check passed in g133-signoff-2 | `3847a365845e...` |
| 2.1 | release 2.0 with its power and area recovered (clock gates, fewer reset pins) | lp-signoff-2 (lp-signoff-1 at `ca7de1a` failed DRC on fill density) | `a3839db` | SIGNOFF PASS, every own check passed | `87a02aca1876...` |
| 3.0 | the deep-buffer derivative, 14 ingress slots in 1024x32 SRAMs at 118 MHz in its own outline, RTL frozen at `fc87b67` | deep-signoff-3, the release run (`--release`), after deep-signoff-1 and the record run deep-signoff-2 | `71beb26` | SIGNOFF PASS, 30 checks with the outline goal, every own check passed, hand-off manifest clean | `61dc117af80f...` |

The full hashes are in `runs/release_defs.sha256`, and `make releases` rebuilds the five final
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
| `make releases` | rebuilds releases 1.0 to 3.0 and compares their final DEFs with `runs/release_defs.sha256` |
| `make eco1-src`, `eco1`, `eco1-signoff` | release 1.1 (`eco.mk`), ECO 1 on `build/final/final.odb` |
| `make g133-TARGET`, `g133-signoff` | release 2.0 in `build/g133` (`grade.mk`) |
| `make lp-TARGET`, `lp-signoff` | release 2.1 in `build/g133lp` (`lp.mk`) |
| `make deep-TARGET`, `deep-signoff`, `ci-deep` | release 3.0 in `build/deep` (`deep.mk`) |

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

- Releases 1.0, 1.1, 2.0 and 2.1 are signed off with every own check passed.
- Release 3.0 is signed off: the release run deep-signoff-3 (`--release`, fresh clone at
  `71beb26`, empty build and `HOME`, 3,466 s) ended SIGNOFF PASS with 30 checks, the outline
  goal and the figure record among them, every own check passed, and the hand-off manifest
  reads clean. It meets its own targets for port-clock skew (0.479 of 0.50 ns), SRAM reads
  (0.339 ns of at least 0.3) and supply current (0.705 of 0.75).
- In the release run's clone, `make releases` rebuilt the final DEFs of all five releases
  byte-identical to `runs/release_defs.sha256` (releases-6, at `2116232`).
- CI passed 13 of 13 steps in a fresh clone at `71beb26` with `THREADS=4` beside the release run
  in 2,312 s (ci-clean-11), and at `1a16671` with `THREADS=8` in 1,290 s (ci-clean-12). The
  commits after `1a16671` change only records and documents.

Open:

- The port clock keeps 0.021 ns of its own skew target, the ingress A reads 0.039 ns of
  theirs. Ingress A's lead, needed only in BIST, is a `port_clk` offset in normal operation,
  and a lead by mode would need a second clock switch in the RTL.
- Timed with their wires, releases 2.0 and 2.1 have 0.601 and 0.617 ns of port-clock skew over
  every sink, just over the specification's 0.6 ns; their records gave figures timed without
  wires. They are not changed.
- One mutant of the derivative survives all checks (a node's `grant_event_q` without reset,
  argued in the specification). Two more survive the sign-off's twelve runs and are caught by
  the own gate probe runs.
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
| `signoff/` | the sign-off configurations of the four releases and the derivative, and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
