# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a crossbar on the core clock (118 MHz in releases 1.0 and 1.1, 133.3 MHz in the grade of
releases 2.0 to 2.3) between eight 512x32 two-port SRAMs, an ingress and an egress buffer per
port. An SPI slave loads the route tables and reads the counters, and a memory BIST tests all
eight SRAMs. The chip is one flat level, `vergennes`, with a 61-pad ring, taken to a sealed,
filled GDS. Release 2.3 is the current part of the 133 MHz grade: release 2.1's function laid out
again, with a `REVISION` register that a metal-only spin can change, 36 islands of spare cells,
and an OR gate of its own for each port-side SRAM clock. Release 3.0 is a deep-buffer derivative
in a larger die.

![release 2.3, routed](runs/routed_133_b.png)

Release 2.3's routed chip (`make b-picture-routed`, final DEF `a91e2b530da8...`): the eight SRAMs in
the tile corners, the core's standard cells between them and the power grid over all.

## Targets and results, release 2.3

Figures are from b-signoff-3, the release run (`make b-signoff THREADS=8 SIGNOFF_FLAGS=--release` in a
fresh clone at `a723a00` with an empty build and `HOME`), unless a row names another run. Power,
drop and current density rest on the upper bound of 9.35 mW for each SRAM in BIST and are
estimates.

| target | specification | release 2.3 | run | commit |
|---|---|---|---|---|
| `core_clk` period, setup / hold in `func` | 7.5 ns (133.3 MHz grade); slack at least 0 with 0.25 / 0.05 ns uncertainty and 5% OCV | 0.360 / 0.055 ns | b-signoff-3 (slack) | `a723a00` |
| setup / hold in `bist` at core speed | slack at least 0 | 0.360 / 0.055 ns | b-signoff-3 (slack) | `a723a00` |
| setup / hold in `shift`, 25 MHz on the port-clock pad | slack at least 0 | 14.033 / 0.051 ns | b-signoff-3 (slack) | `a723a00` |
| `port_clk` 50 MHz and `spi_sclk` 20 MHz | 0.6 / 1.5 ns setup uncertainty, 0.05 ns hold | timed in every mode and corner | b-signoff-3 (sdc, slack) | `a723a00` |
| link pins | input 2 to 10 ns, output 8 ns into 10 pF | met | b-signoff-3 (sdc, slack, constrained) | `a723a00` |
| SPI pins | input 20 ns, output 25 ns | met | b-signoff-3 (sdc, slack) | `a723a00` |
| `port_clk` insertion, on the extracted wires | at most 3.5 ns | 3.166 ns | b-signoff-3 (`make b-clock-report`) | `a723a00` |
| `port_clk` skew over every sink, on the extracted wires | at most 0.6 ns; own target 0.5 ns | 0.451 ns | b-signoff-3 (`make b-clock-report`) | `a723a00` |
| `port_clk` skew at the port registers | at most 0.6 ns | 0.239 ns | b-signoff-3 (clocks) | `a723a00` |
| SRAM reads at 7.5 ns, slow corner | own target at least 0.2 ns | 0.360 ns | b-signoff-3 (`make b-sram-budget`) | `a723a00` |
| utilization at placement | 52% of a square core | 48.9% of a 2,041.2 um core (floorplan check) | b-signoff-3 (`make b-check-floorplan`) | `a723a00` |
| outline | die at most 7,660,000 um2 (goal) | 7,656,068 um2, 2,766.96 um a side, the pad ring and bond pads of release 2.2 | b-signoff-3 (goals, `make b-pad-map`) | `a723a00` |
| static drop at 1.25 x the BIST run's power | at most 2% per rail (1.6% at the BIST run's power) | VDD 1.174%, VSS 0.991% at 1.25 x; 0.939% and 0.793% at the BIST run's 117.52 mW | b-signoff-3 (ir, `make b-peak-load`) | `a723a00` |
| supply current at 1.25 x the BIST run's power | half the LEF limit; own target 0.75 of it | worst ratio 0.649 | b-signoff-3 (`make b-current-density`) | `a723a00` |
| power in the BIST run / cell area | at most 122 mW / 893,000 um2 (goals) | 117.52 mW / 882,969 um2 | b-signoff-3 (goals) | `a723a00` |
| routing layers | signals on Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | b-signoff-3 (goals) | `a723a00` |
| clock trunks | double width from each pad to the last level above the leaves | 555 trunk nets at double width and spacing | b-signoff-3 (clock tree step) | `a723a00` |
| throughput | at most 72 core cycles for a 256-byte payload, header within 6 | 68 and 5 cycles | b-signoff-3 (bench) | `a723a00` |
| cells | about 32,000 (an estimate), at most 64,000 | 33,052 logic cells, 34,740 after synthesis with buffers | b-signoff-3 (size) | `a723a00` |
| spare cells | own target: every register within 420 um of each type | 432 (324 spares and 108 ties) cells in 36 islands, worst reach 357.6 um | b-signoff-3 (`make b-spare-reach`, `b-spare-supply`) | `a723a00` |
| `REVISION` by metal alone | own target: a flip on at most two masks | 0x00000203; the trial's flip of bit 2 changed Via1 and Metal2 and read 0x00000207 | metal-trial-2 (`make b-metal-trial-checks`) | `984e1c3` |
| DRC with density, LVS | clean | passed, 591 rules; the kit's extra rules (863 in all) ran in the record run b-signoff-2 and passed, and `--release` leaves them out above 10,000 cells; LVS 24 of 24 | b-signoff-3, b-signoff-2 (drc, lvs) | `a723a00`, `3f771e0` |

The account of release 2.3 (own targets, the ECO model, the clock's cause and fix, the
before-and-after table against release 2.2 and the runs) is in `runs/b.rst`, the metal trial in
`runs/metal_trial.rst`. The targets and results of the earlier releases are in
[Releases](doc/releases.rst).

## Releases

| release | what it is | sign-off run | commit | verdict | final DEF (sha256) |
|---|---|---|---|---|---|
| 1.0 | the first release | signoff-4, again in signoff-5 with the later bench | `c91c307`, `add4d9c` | SIGNOFF PASS, every own check passed | `37497472eff7...` |
| 1.1 | release 1.0 with ECO 1 (the BIST switch-back handshake), made on release 1.0's routed database | eco1-1, eco1-2 | `add4d9c`, `49110e8` | SIGNOFF PASS, every own check passed in eco1-2 | `f0bbfb719ca5...` |
| 2.0 | the 133 MHz grade, release 1.1 laid out again with `core_clk` at 7.5 ns | g133-signoff-1, g133-signoff-2 | `3b4a59b`, `c0a6ef3` | SIGNOFF PASS in both, every own check passed in g133-signoff-2 | `3847a365845e...` |
| 2.1 | release 2.0 with its power and area recovered (clock gates, fewer reset pins) | lp-signoff-2 (lp-signoff-1 at `ca7de1a` failed DRC on fill density) | `a3839db` | SIGNOFF PASS, every own check passed | `87a02aca1876...` |
| 2.2 | release 2.1 with a metal-only ECO for the port clock's skew over every sink, made on release 2.1's routed database; replaces 2.0 and 2.1 | eco2-signoff-2, the release run (`--release`), after the record run eco2-signoff-1 | `5ddf9c3` | SIGNOFF PASS, 31 checks with the figure record, every own check passed, hand-off manifest clean | `7e66960e51a9...` |
| 2.3 | release 2.1's function laid out again with a `REVISION` register, spare-cell islands and the port-side SRAM clocks on their own OR; pin-compatible with 2.2 and replaces it | b-signoff-3, the release run (`--release`), after the record run b-signoff-2 | `a723a00` | SIGNOFF PASS, 30 checks with the figure record, every own check passed, hand-off manifest clean | `a91e2b530da8...` |
| 3.0 | the deep-buffer derivative, 14 ingress slots in 1024x32 SRAMs at 118 MHz in its own outline, RTL frozen at `fc87b67` | deep-signoff-3, the release run (`--release`), after deep-signoff-1 and the record run deep-signoff-2 | `71beb26` | SIGNOFF PASS, 30 checks with the outline goal, every own check passed, hand-off manifest clean | `61dc117af80f...` |

The full hashes are in `runs/release_defs.sha256`, and `make releases` rebuilds the seven final
DEFs and compares them. Each release's account, its own tables, its make targets and the known
weaknesses are in [Releases](doc/releases.rst). The specification, the interface, the
integration notes and the design review are in `doc/`.

## Building and signing off

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's tests, the
bench with its coverage and mutants under the sign-off command, the ECO's bench and its
clock-switch runs, the bench at the 133 MHz grade's period and release 2.1's bench. Release 1.0
and each part that ships then go through the flow to scan stitching with its constraint checks,
the equivalence check of the placed netlist against their RTL, the early sign-off on the placed
DEF and the floorplan rules, each with its own patched RTL, constraints, layout settings and
sign-off configuration. A part that ships also runs its bench with coverage and mutants on its
patched RTL, and the bench-side checks that its make include lists. Last come the floorplan rules
with a broken-chain case, the timed-simulation violation classes and the peak-load checks on their
bad inputs.

`SHIPPING_PARTS` in `ci.mk` lists the parts that ship by make prefix, `c` (release 2.4) and
`deepb` (release 3.1). For `c` the steps are `ci-c` (bench), `ci-place-c`, `ci-equiv-c`,
`ci-early-c` and `ci-floorplan-c`, and each can be run alone. The bench steps of both parts also
run the two arbitration cases on their sources without the crossbar node's mend and require both
to fail (`make c-arbitration-before`, `deepb-arbitration-before`).

| target | what it does |
|---|---|
| `make signoff` | rebuilds release 1.0 from a clean checkout to GDS and runs the whole sign-off, the hand-off and the project's own checks |
| `make handoff` | writes the hand-off package into `build/handoff/` (the signed-off GDS, the LEF abstract, the netlist with and without physical cells, the SDC of each mode, the Liberty, SPEF and SDF of each corner, the peak-load reports, the simulation logs and a manifest with checksums) |
| `make sim` | runs every bench run in the simulator |
| `make model` | runs the Murphi models of the link (outside CI) |
| `make timing-final` | times the final layout at each corner |
| `make reset-chains` | surveys the reset nets |
| `make power-report` | measures a release's final layout in the BIST, idle and traffic windows, with a census of its cells |
| `make releases` | rebuilds releases 1.0 to 3.0, 2.2 and 2.3 and compares their final DEFs with `runs/release_defs.sha256` |
| `make eco1-src`, `eco1`, `eco1-signoff` | release 1.1 (`eco.mk`), ECO 1 on `build/final/final.odb` |
| `make g133-TARGET`, `g133-signoff` | release 2.0 in `build/g133` (`grade.mk`) |
| `make lp-TARGET`, `lp-signoff` | release 2.1 in `build/g133lp` (`lp.mk`) |
| `make deep-TARGET`, `deep-signoff` | release 3.0 in `build/deep` (`deep.mk`) |
| `make b-TARGET`, `b-signoff`, `b-metal-trial-checks` | release 2.3 in `build/g133b` (`b.mk`, with `spares.mk` and `trial.mk`); the metal trial on a copy of its routed database |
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

- Release 2.3 is signed off: b-signoff-3 (`--release`, fresh clone at `a723a00`, empty build and `HOME`, 2,769 s) ended SIGNOFF PASS with 30 checks, the figure record (19 of 19) among them; every own check passed and the hand-off manifest reads clean. It meets its own targets for the
  port clock's skew over every sink (0.451 of 0.5 ns) and insertion (3.166 ns), SRAM reads
  (0.360 ns of at least 0.2), supply current (0.649 of 0.75) and spare reach (357.6 of
  420 um). The record run b-signoff-2 (`--record`, fresh clone at `3f771e0`) passed the sign-off with 29 checks and the kit's extra DRC rules (863); its own checks failed in the power report and the timed shift simulation, both fixed before the release run (`runs/b.rst`).
- The metal trial on a copy of release 2.3's routed database moved `REVISION` bit 2 on Via1 and
  Metal2 alone, put a spare buffer in series on Via1 to Metal3, and its netlist read 0x00000207
  (metal-trial-2).
- Releases 1.0 to 2.2 and 3.0 are signed off with every own check passed.
- `make releases` rebuilt the final DEFs of all seven releases byte-identical to
  `runs/release_defs.sha256` in the release run's clone (releases-9, 882 s).
- CI passed 14 of 14 steps in a fresh clone at `4aa3693` with `THREADS=8` in 1,859 s
  (ci-clean-16), and at `21ffd14` with `THREADS=4` in 2,872 s (ci-clean-15), both beside other
  runs. The commits after `a723a00` change only records, documents and the tools' table.

Open:

- Release 2.3's port clock keeps 0.049 ns of its own skew target and 0.149 ns of the
  specification's cap for a later metal-only change, and its insertion rose to 3.166 ns.
- The timed scan shift simulation takes the SRAMs' checks as those of macros held disabled,
  since the SDF drops their conditions; static timing covers those inputs in `shift`.
- The spare counts come from reading the patches, and every spare flop is on `core_clk`.
- Release 3.0's port clock keeps 0.021 ns of its own skew target and its ingress A reads
  0.039 ns of theirs. One mutant of the derivative survives all checks (argued in the
  specification).
- The other known weaknesses, none of them a failing check, are listed in `runs/b.rst` and
  [Releases](doc/releases.rst).

## Folders

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patches of ECO 1 to the RTL and the testbench, in the order of `eco/series` |
| `lp/` | release 2.1's patches to the RTL, applied after ECO 1's in the order of `lp/series` |
| `b/` | release 2.3's patches to the RTL and the testbench, applied after release 2.1's in the order of `b/series`, and its spare-cell settings |
| `deep/` | the deep-buffer derivative's patches to the RTL and the testbench, applied after release 2.1's in the order of `deep/series` |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/`, `formal/`, `tests/` | the reference model, the Murphi models, the model's tests and the checks' bad inputs |
| `doc/` | the specification, the interface, the integration notes, the design review, the releases |
| `constraints/` | the SDC of each mode, in `grade_133/` the 133 MHz grade's, which release 2.1 uses too, and in `grade_133_b/` release 2.3's |
| `flow/`, `scripts/` | the layout stages, the ECO script and the project's own checks |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configurations of the releases and the derivative, and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
