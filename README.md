# Vergennes-SW

Vergennes-SW is a four-port packet switch chip for rugged embedded multiprocessor boards, in
IHP SG13G2. Each port is a 4-bit link with a frame strobe in each direction on the board's
50 MHz clock, carrying packets with four priorities, a CRC-16 and link-level retry. Packets
cross a crossbar on the core clock (118 MHz in releases 1.0 and 1.1, 133.3 MHz in the grade of
releases 2.0 to 2.4) between eight 512x32 two-port SRAMs, an ingress and an egress buffer per
port. One crossbar node per egress port takes the highest priority among the waiting packets,
round robin within a priority. An SPI slave loads the route tables and reads the counters, and a
memory BIST tests all eight SRAMs. The chip is one flat level, `vergennes`, with a 61-pad ring,
taken to a sealed, filled GDS. Release 2.4 is the current part of the 133 MHz grade: release
2.3, with its `REVISION` register, spare-cell islands and port-side SRAM clocks, laid out again
with the crossbar's arbitration mended. Release 3.1 is the current deep-buffer derivative, in a
larger die, with the same mend.

![release 2.4, routed](runs/routed_133_c.png)

Release 2.4's routed chip (`make c-picture-routed`, final DEF `28359018e43f...`): the eight SRAMs
in the tile corners, the core's standard cells between them and the power grid over all.

## Targets and results, release 2.4

Figures are from c-signoff-1, the release run (`make c-signoff THREADS=8 SIGNOFF_FLAGS=--release`
in a fresh clone at `5b628b9` with an empty build and `HOME`), unless a row names another run.
Power, drop and current density rest on the upper bound of 9.35 mW for each SRAM in BIST and are
estimates.

| target | specification | release 2.4 | run | commit |
|---|---|---|---|---|
| `core_clk` period, setup / hold in `func` | 7.5 ns (133.3 MHz grade); slack at least 0 with 0.25 / 0.05 ns uncertainty and 5% OCV | 0.318 / 0.051 ns | c-signoff-1 (slack) | `5b628b9` |
| setup / hold in `bist` at core speed | slack at least 0 | 0.318 / 0.051 ns | c-signoff-1 (slack) | `5b628b9` |
| setup / hold in `shift`, 25 MHz on the port-clock pad | slack at least 0 | 14.256 / 0.050 ns | c-signoff-1 (slack) | `5b628b9` |
| `port_clk` 50 MHz and `spi_sclk` 20 MHz | 0.6 / 1.5 ns setup uncertainty, 0.05 ns hold | timed in every mode and corner | c-signoff-1 (sdc, slack) | `5b628b9` |
| link pins | input 2 to 10 ns, output 8 ns into 10 pF | met | c-signoff-1 (sdc, slack, constrained) | `5b628b9` |
| SPI pins | input 20 ns, output 25 ns | met | c-signoff-1 (sdc, slack) | `5b628b9` |
| `port_clk` insertion, on the extracted wires | at most 3.5 ns | 3.088 ns | c-signoff-1 (`make c-clock-report`) | `5b628b9` |
| `port_clk` skew over every sink, on the extracted wires | at most 0.6 ns; own target 0.5 ns | 0.498 ns | c-signoff-1 (`make c-clock-report`) | `5b628b9` |
| `port_clk` skew at the port registers | at most 0.6 ns | 0.303 ns | c-signoff-1 (clocks) | `5b628b9` |
| SRAM reads at 7.5 ns, slow corner | own target at least 0.2 ns | 0.317 ns | c-signoff-1 (`make c-sram-budget`) | `5b628b9` |
| arbitration | highest priority, round robin within a priority | both cases of the interface specification's simultaneous requests met; both fail on release 2.3's node | c-signoff-1 (bench), `make c-arbitration-before` | `5b628b9` |
| utilization at placement | 52% of a square core | 48.9% of a 2,041.2 um core (floorplan check) | c-signoff-1 (`make c-check-floorplan`) | `5b628b9` |
| outline | die at most 7,660,000 um2 (goal) | 7,656,068 um2, 2,766.96 um a side, the pad ring and bond pads of release 2.2 | c-signoff-1 (goals, `make c-pad-map`) | `5b628b9` |
| static drop at 1.25 x the BIST run's power | at most 2% per rail (1.6% at the BIST run's power) | VDD 1.171%, VSS 1.003% at 1.25 x; 0.937% and 0.802% at the BIST run's 117.70 mW | c-signoff-1 (ir, `make c-peak-load`) | `5b628b9` |
| supply current at 1.25 x the BIST run's power | half the LEF limit; own target 0.75 of it | worst ratio 0.648 | c-signoff-1 (`make c-current-density`) | `5b628b9` |
| power in the BIST run / cell area | at most 122 mW / 893,000 um2 (goals) | 117.70 mW / 884,135 um2 | c-signoff-1 (goals) | `5b628b9` |
| routing layers | signals on Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | c-signoff-1 (goals) | `5b628b9` |
| clock trunks | double width from each pad to the last level above the leaves | 535 trunk nets at double width and spacing | c-signoff-1 (clock tree step) | `5b628b9` |
| throughput | at most 72 core cycles for a 256-byte payload, header within 6 | 68 and 5 cycles | c-signoff-1 (bench) | `5b628b9` |
| cells | about 32,000 (an estimate), at most 64,000 | 33,126 logic cells, 34,803 after synthesis with buffers | c-signoff-1 (size) | `5b628b9` |
| spare cells | own target: every register within 420 um of each type | 432 (324 spares and 108 ties) cells in 36 islands, worst reach 361.5 um | c-signoff-1 (`make c-spare-reach`, `c-spare-supply`) | `5b628b9` |
| `REVISION` | own target: each bit on Via1 and Metal2 alone | 0x00000204; 16 bits on Metal2 and Via1 alone | c-signoff-1 (bench, `make c-revision-layers`) | `5b628b9` |
| DRC with density, LVS | clean | passed, 591 rules (`--release` leaves out the kit's extra rules above 10,000 cells), and all 863 in the DRC-only run c-drc-1 on the working build's GDS; LVS 24 of 24 | c-signoff-1, c-drc-1 (drc, lvs) | `5b628b9` |

## Targets and results, release 3.1

Release 3.1 is the deep-buffer derivative at the base core clock of 118 MHz, with 14 ingress slots
in 1024x32 SRAMs, in its own die inside the same pad ring. Figures are from deepb-signoff-1, the
release run (`make deepb-signoff THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone at `bb99dba`
with an empty build and `HOME`), unless a row names another run. Power, drop and current density
rest on the SRAMs' upper bounds in BIST and are estimates.

| target | specification | release 3.1 | run | commit |
|---|---|---|---|---|
| `core_clk` period, setup in `func` / `bist` | 8.474 ns; slack at least 0 | 0.423 / 0.358 ns (an ingress A read in `bist`) | deepb-signoff-1 (slack) | `bb99dba` |
| hold, every mode and corner | slack at least 0 | 0.051 ns | deepb-signoff-1 (slack) | `bb99dba` |
| `port_clk`, `spi_sclk`, scan shift | 20, 50 and 40 ns | met; shift setup 14.030 ns | deepb-signoff-1 (slack) | `bb99dba` |
| `port_clk` insertion / skew over every sink, on the extracted wires | at most 3.5 / 0.6 ns; own target 0.50 ns | 3.264 / 0.445 ns | deepb-signoff-1 (`make deepb-clock-report`) | `bb99dba` |
| `port_clk` skew at the port registers | at most 0.6 ns | 0.148 ns | deepb-signoff-1 (clocks) | `bb99dba` |
| SRAM reads on `core_clk`, slow corner | own target at least 0.3 ns | 0.356 ns | deepb-signoff-1 (`make deepb-sram-budget`) | `bb99dba` |
| arbitration | highest priority, round robin within a priority | both cases of the interface specification's simultaneous requests met; both fail on release 3.0's node | deepb-signoff-1 (bench), `make deepb-arbitration-before` | `bb99dba` |
| throughput | header within 6, at most 72 core cycles | 5 and 68 cycles; egress busy 974 and 939 per mille at line rate and converging | deepb-signoff-1 (bench, goals) | `bb99dba` |
| outline | die at most 8,810,000 um2 (goal) | 8,804,869 um2, 2,967.3 um a side | deepb-signoff-1 (goals) | `bb99dba` |
| static drop at 1.25 x the BIST run's power | at most 2% per rail (1.6% at the BIST run's power) | VDD 1.125%, VSS 0.947% at 1.25 x; 0.900% and 0.758% at the BIST run's 110.01 mW | deepb-signoff-1 (ir, `make deepb-peak-load`) | `bb99dba` |
| supply current at 1.25 x the BIST run's power | half the LEF limit; own target 0.75 of it | worst ratio 0.727 (a Metal1 rail) | deepb-signoff-1 (`make deepb-current-density`) | `bb99dba` |
| cells / cell area | about 35,000, at most 70,000 | 38,632 logic cells, 40,423 after synthesis with buffers; 1,006,928 um2 | deepb-signoff-1 (size, placement) | `bb99dba` |
| BIST run | about 22,700 core cycles | 22,722 | deepb-signoff-1 (bench) | `bb99dba` |
| routing layers | signals on Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | deepb-signoff-1 (goals) | `bb99dba` |
| DRC with density, LVS | clean | passed, 591 rules (`--release` leaves out the kit's extra rules above 10,000 cells); LVS 25 of 25 | deepb-signoff-1 (drc, lvs) | `bb99dba` |

The account of both releases (the faults, the mend, the tests, the layouts and the runs) is in
`runs/arbitration.rst`. The targets and results of the earlier releases are in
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
| 2.4 | release 2.3 with the crossbar's arbitration mended, laid out again; pin-compatible with 2.2 and 2.3 and replaces 2.3 | c-signoff-1, the release run (`--release`), after the record run c-record-1 | `5b628b9` | SIGNOFF PASS, 30 checks with the figure record (19 of 19), every own check passed, hand-off manifest clean | `28359018e43f...` |
| 3.0 | the deep-buffer derivative, 14 ingress slots in 1024x32 SRAMs at 118 MHz in its own outline, RTL frozen at `fc87b67` | deep-signoff-3, the release run (`--release`), after deep-signoff-1 and the record run deep-signoff-2 | `71beb26` | SIGNOFF PASS, 30 checks with the outline goal, every own check passed, hand-off manifest clean | `61dc117af80f...` |
| 3.1 | release 3.0 with the crossbar's arbitration mended, laid out again in the same outline; replaces 3.0 | deepb-signoff-1, the release run (`--release`), after the record run deepb-record-1 | `bb99dba` | SIGNOFF PASS, 30 checks with the figure record and the outline goal, every own check passed, hand-off manifest clean | `37a6d37a9656...` |

Every release before 2.4 and 3.1 takes the reader just served only after any other waiting
reader and moves one round-robin pointer at every grant ([Releases](doc/releases.rst),
"Arbitration faults of releases 1.0 to 2.3 and 3.0"). The full hashes are in
`runs/release_defs.sha256`, and `make releases` rebuilds the nine final DEFs and compares them. Each release's account, its own tables, its make targets and the known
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
| `make releases` | rebuilds releases 1.0 to 3.1 and compares their final DEFs with `runs/release_defs.sha256` |
| `make eco1-src`, `eco1`, `eco1-signoff` | release 1.1 (`eco.mk`), ECO 1 on `build/final/final.odb` |
| `make g133-TARGET`, `g133-signoff` | release 2.0 in `build/g133` (`grade.mk`) |
| `make lp-TARGET`, `lp-signoff` | release 2.1 in `build/g133lp` (`lp.mk`) |
| `make deep-TARGET`, `deep-signoff` | release 3.0 in `build/deep` (`deep.mk`) |
| `make b-TARGET`, `b-signoff`, `b-metal-trial-checks` | release 2.3 in `build/g133b` (`b.mk`, with `spares.mk` and `trial.mk`); the metal trial on a copy of its routed database |
| `make eco2`, `eco2-TARGET`, `eco2-signoff`, `eco2-picture` | release 2.2 (`eco2.mk`), the ECO on release 2.1's routed database in `build/eco2_final` |
| `make c-TARGET`, `c-signoff`, `c-arbitration-before` | release 2.4 in `build/g133c` (`c.mk`, with release 2.3's settings) |
| `make deepb-TARGET`, `deepb-signoff`, `deepb-arbitration-before` | release 3.1 in `build/deepb` (`deep_b.mk`, with release 3.0's settings) |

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

- Release 2.4 is signed off: c-signoff-1 (`--release`, fresh clone at `5b628b9`, empty build
  and `HOME`, 2,904 s) ended SIGNOFF PASS with 30 checks, the figure record (19 of 19) among
  them. Every own check passed and the hand-off manifest reads clean. It meets its own targets
  for the port clock's skew over every sink (0.498 of 0.5 ns), SRAM reads (0.317 ns of at least
  0.2), supply current (0.648 of 0.75) and spare reach (361.5 of 420 um).
- Release 3.1 is signed off: deepb-signoff-1 (`--release`, fresh clone at `bb99dba`, 3,189 s)
  ended SIGNOFF PASS with 30 checks, the figure record and the outline goal among them. Every own
  check passed and the manifest reads clean. It meets its own targets for skew (0.445 of
  0.50 ns), reads (0.356 ns of at least 0.3) and supply current (0.727 of 0.75).
- Both arbitration cases pass on releases 2.4 and 3.1, in RTL and on both netlists, and fail on
  the node of releases 2.3 and 3.0 (`make c-arbitration-before`, `deepb-arbitration-before`, in
  CI). The record runs c-record-1 and deepb-record-1 wrote the figures on the working builds,
  which built the same final DEFs.
- Releases 1.0 to 2.3 and 3.0 are signed off with every own check passed, and keep both
  arbitration faults.
- `make releases` rebuilt the final DEFs of all nine releases byte-identical to
  `runs/release_defs.sha256` in a fresh clone at `cb16f9f` (releases-10, 1,433 s), the older
  releases' with the layout scripts that now hold the two settings of release 3.1.
- CI passed 22 of 22 steps in fresh clones with an empty `HOME`: at `b41041b` with `THREADS=8` in
  1,975 s (ci-clean-18), and at `74ff3c2` with `THREADS=4` in 3,493 s beside the release runs
  (ci-clean-17). The commits after `b41041b` change only records and documents.

Open:

- Release 2.4's port clock keeps 0.002 ns of its own skew target and 0.102 ns of the
  specification's cap (release 2.3: 0.049 and 0.149 ns).
- Neither release run ran the kit's extra DRC rules, which `--release` leaves out above 10,000
  cells. On release 2.4 a DRC-only run with them (c-drc-1, on the working build's GDS of the
  same final DEF) passed all 863 rules; on release 3.1 they have not run.
- The timed scan shift simulation takes the SRAMs' checks as those of macros held disabled,
  since the SDF drops their conditions; static timing covers those inputs in `shift`.
- The spare counts come from reading the patches, and every spare flop is on `core_clk`.
- Mutants 9, 18 and 24 of release 2.4 and mutant 9 of release 3.1 survive every check, as in
  releases 2.3 and 3.0. The specification argues each.
- CI takes 33 minutes at `THREADS=8` and 58 beside other runs at `THREADS=4`, against the 20 that
  it aims at. The benches with their mutants are most of it.
- The metal trial (`make b-metal-trial-checks`) belongs to release 2.3, runs outside the build
  and CI, and last ran at `984e1c3` (metal-trial-2).
- The other known weaknesses, none of them a failing check, are listed in `runs/arbitration.rst`
  and [Releases](doc/releases.rst).

## Folders

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patches of ECO 1 to the RTL and the testbench, in the order of `eco/series` |
| `lp/` | release 2.1's patches to the RTL, applied after ECO 1's in the order of `lp/series` |
| `b/` | release 2.3's patches to the RTL and the testbench, applied after release 2.1's in the order of `b/series`, and its spare-cell settings |
| `c/` | release 2.4's patches (the crossbar node, `REVISION` and the bench), applied after release 2.3's in the order of `c/series` |
| `deep_b/` | release 3.1's patches (the crossbar node and the bench), applied after release 3.0's in the order of `deep_b/series` |
| `deep/` | the deep-buffer derivative's patches to the RTL and the testbench, applied after release 2.1's in the order of `deep/series` |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/`, `formal/`, `tests/` | the reference model, the Murphi models, the model's tests and the checks' bad inputs |
| `doc/` | the specification, the interface, the integration notes, the design review, the releases |
| `constraints/` | the SDC of each mode, in `grade_133/` the 133 MHz grade's, which release 2.1 uses too, and in `grade_133_b/` that of releases 2.3 and 2.4 |
| `flow/`, `scripts/` | the layout stages, the ECO script and the project's own checks |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configurations of the releases and the derivative, and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
