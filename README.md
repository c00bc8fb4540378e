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

The picture is the routed chip of release 3.0 from layout deep-1, whose final DEF deep-signoff-1
rebuilt byte-identical in a fresh clone. The earlier releases' pictures are listed in
[Releases](doc/releases.rst).

## Targets and results, release 3.0

Figures come from deep-signoff-1, the derivative's first whole sign-off from an empty build,
unless a row names another run. Power, drop and current density rest on an upper bound for the
SRAMs' BIST power (8.27 mW for each 512-word and 10.86 mW for each 1024-word SRAM) and are
estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 8.474 ns in func and bist | met, worst 0.419 ns (an ingress SRAM read) | deep-signoff-1 (`make deep-timing-final`) | `72fc005` |
| hold, every mode and corner | 0 | worst 0.040 ns (bist, fast); the hold trim's floor is 0.05 ns by its own timing | deep-signoff-1 | `72fc005` |
| port clock, SPI clock, scan shift | 20, 50 and 40 ns | met | deep-signoff-1 | `72fc005` |
| port-clock insertion / skew | at most 3.5 / 0.6 ns | 2.398 / 0.554 ns | deep-signoff-1 (`make deep-clock-report`) | `72fc005` |
| header latency / crossing time | at most 6 / 72 core cycles | 5 / 68 | deep-signoff-1 (goals) | `72fc005` |
| cells | about 35,000, ceiling 70,000 | 38,208 logic cells (39,948 with buffers and ties) | deep-synth-1, deep-signoff-1 | `fc87b67`, `72fc005` |
| outline | square core at 52% at placement | core 2,241.54 um, die 2,967.3 um, 51.9% | deep-signoff-1 (`make deep-check-floorplan`) | `72fc005` |
| static IR drop at the BIST run's power | at most 1.6% | VDD 0.903%, VSS 0.752% | deep-signoff-1 | `72fc005` |
| static IR drop at 1.25 x BIST | at most 2% per rail | VDD 1.129%, VSS 0.940% | deep-signoff-1 (`make deep-peak-load`) | `72fc005` |
| supply current at 1.25 x BIST | at most half the LEF limit | worst 0.830, TopMetal1 VSS by the east VSS pad; cell rails 0.703 (VDD), 0.673 (VSS) | deep-signoff-1 (`make deep-peak-load`) | `72fc005` |
| BIST run the largest load | | 109.95 mW (sign-off); 106.2 against 10.3 (idle) and 35.6 mW (traffic) by the power report | deep-signoff-1 (`make deep-power-report`) | `72fc005` |
| BIST run length | about 22,700 core cycles | 22,722 (bench) | deep-signoff-1 | `72fc005` |
| coverage / mutants | 90% / 85% and 70% | 98.6% lines, 98.4% branches / 26 of 30, 20 of 20 | deep-signoff-1 | `72fc005` |
| signals on Metal1 to Metal5 | | TopMetal1 and TopMetal2 wire 0 um (goals) | deep-signoff-1 | `72fc005` |
| DRC with density, LVS | clean | passed (863 rules), 25 of 25 | deep-signoff-1 | `72fc005` |

The targets and results of releases 1.1 to 2.1 are in [Releases](doc/releases.rst).

## Releases

| release | what it is | sign-off run | commit | verdict | final DEF (sha256) |
|---|---|---|---|---|---|
| 1.0 | the first release | signoff-4, again in signoff-5 with the later bench | `c91c307`, `add4d9c` | SIGNOFF PASS, every own check passed | `37497472eff7...` |
| 1.1 | release 1.0 with ECO 1 (the BIST switch-back handshake), made on release 1.0's routed database | eco1-1, eco1-2 | `add4d9c`, `49110e8` | SIGNOFF PASS, every own check passed in eco1-2 | `f0bbfb719ca5...` |
| 2.0 | the 133 MHz grade, release 1.1 laid out again with `core_clk` at 7.5 ns | g133-signoff-1, g133-signoff-2 | `3b4a59b`, `c0a6ef3` | SIGNOFF PASS in both, every own check passed in g133-signoff-2 | `3847a365845e...` |
| 2.1 | release 2.0 with its power and area recovered (clock gates, fewer reset pins) | lp-signoff-2 (lp-signoff-1 at `ca7de1a` failed DRC on fill density) | `a3839db` | SIGNOFF PASS, every own check passed | `87a02aca1876...` |
| 3.0 | the deep-buffer derivative, 14 ingress slots at 118 MHz in its own outline, RTL frozen at `fc87b67` | deep-signoff-1, its first whole sign-off | `72fc005` | SIGNOFF PASS, every own check passed. The release run is not yet made. | `4aa0b8730805...` |

The full hashes of releases 1.0 to 2.1 are in `runs/release_defs.sha256`, and `make releases`
rebuilds those four DEFs and compares them. Each release's account, its own tables, its make
targets and the known weaknesses are in [Releases](doc/releases.rst). The specification, the
interface, the integration notes and the design review are in `doc/`.

## Building and signing off

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's tests, the
bench with its coverage and mutants under the sign-off command, the ECO's bench and its
clock-switch runs, the bench at the 133 MHz grade's period, release 2.1's and the derivative's
benches with their coverage and mutants on the patched RTL, the flow through scan stitching with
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
| `make releases` | rebuilds releases 1.0 to 2.1 and compares their final DEFs with `runs/release_defs.sha256` |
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

- Releases 1.0, 1.1, 2.0 and 2.1 are signed off with every own check passed, and their final
  DEFs rebuilt byte-identical in the clone of deep-signoff-1 (releases-4). `signoff/pending` is
  empty.
- Release 3.0 passed its first whole sign-off (deep-signoff-1, 29 checks) with every own check
  and the hand-off. The design review's rows D1 to D10 are answered.
- CI passed 12 of 12 steps in a fresh clone at `8d0428f` in 22.7 minutes (ci-clean-10).

Open:

- Release 3.0 is not released. Its outline became a goal of its limits at `8af2b2e` (die area
  at most 8,810,000 um2), after deep-signoff-1, and the release run is not yet made.
- The bench of deep-signoff-1 lacks the stepped soft-reset case of `700cb77`, which passed in CI.
- Four mutants of the derivative survive, each argued in the specification.
- The known weaknesses, none of them a failing check, are listed in [Releases](doc/releases.rst).
  For release 3.0 the port clock keeps 0.046 ns of its skew budget, the worst supply current
  (0.830 of half the limit) is not traced to its cause, and hold is 0.040 ns below a trim floor
  of 0.05 ns.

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
