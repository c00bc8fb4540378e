Release 2.3: the 133 MHz grade on all layers, with a revision field, spare cells and the port clock fixed
=======================================================================================================

Release 2.3 is release 2.1's function laid out again from synthesis on release 2.1's
floorplan and flow, pin-compatible with release 2.2. It adds a metal-programmable ``REVISION``
register, 36 islands of spare cells and an OR of its own for each port-side SRAM clock. The
plan, the ECO model and the spare-cell derivation are in the specification, section "Release
2.3", and the patches in ``b/series``. The layout is ``make b-TARGET`` in ``build/g133b``.
Figures below name their runs (``runs.csv``).

Own targets
-----------

Set in the plan (commit ``55b2dda``) and in ``b.mk`` (``B_OWN_TARGETS``) before the first
layout, b-1, and not changed after:

* ``port_clk`` skew at most 0.5 ns over every sink on the extracted wires, insertion at most
  3.5 ns (``make b-clock-report``), so that a later metal-only change keeps room under the
  specification's 0.6 ns;
* every SRAM read at least 0.2 ns of setup at the slow corner (``SRAM_READ_MIN``);
* supply current at the peak load at most 0.75 of half the LEF limit;
* a hold margin of 0.05 ns left by the hold trim (``HOLD_TRIM_MARGIN``) for later metal-only
  changes: release 2.1 trimmed to 0.03 ns and read 0.026 ns at sign-off, which left ECO 2
  nothing, and ECO 2's detours moved neighbouring ends by up to 0.02 ns;
* every register within 420 um of an island holding each spare type (``make b-spare-reach``).

ECO model and spare cells
-------------------------

``make spare-model`` (``scripts/spare_model.py``) counts, for each functional change the chip
has had, the cells that a metal-only fix would have taken from spares: ECO 1's switch-back
acknowledge (5 NOR2, 2 NAND2, 1 INV, 1 MUX2 at the BIST controller), release 2.1's reader
change (9 MUX2, 1 NAND2, 1 INV in each of the four ingress readers) and release 2.2's four hold
detours (one buffer each). The counts are by hand from the patches and ECO 1's script, not from
synthesis. It then tries pitches from 200 to 800 um and keeps the one with the least reach in
about 6,000 um2: 340 um, a 6 by 6 grid of islands, each with 1 NAND2, 2 NOR2, 1 INV, 3 MUX2,
1 BUF and 1 flop with reset, and 3 tie-low cells (``b/spares.mk``).

``flow/spares.tcl`` places the islands after scan stitching and before the clock trees, each
cell in the free row span nearest its grid point, found from the rows and the placed cells.

Port clock: cause and fix
-------------------------

On releases 2.0 to 2.2 each port-side SRAM's clock pins lead their 32 read-back registers on
the clock switch's branch, because the BIST read at 7.5 ns needs the lead. In normal operation
the same pins were the earliest ``port_clk`` sinks (2.503 to 2.547 ns on release 2.1, the
rest from 2.710 ns), which set the skew over every sink (run record "Release 2.2").

Release 2.3 drives those pins from ``u_macro_clock_or``, a second OR of the switch's two gated
clocks, and ``flow/macro_switches.tcl`` puts delay buffers on its port input until the pins sit
level with their earliest read-back register on ``port_clk``. The core input stays direct, so
in BIST the pins lead their registers by the register branch's own depth. b-1's clock step:

.. code-block:: text

   macro switch                     registers    before     after   port     depth   core bist lead
   u_core.g_port\[0\].u_egress_clk_mux     3.269     2.227     3.267      8     1.041      0     1.041
   u_core.g_port\[0\].u_ingress_clk_mux     3.168     2.254     3.166      7     0.914      0     0.914
   u_core.g_port\[2\].u_ingress_clk_mux     3.142     2.263     3.167      7     0.879      0     0.879
   u_core.g_port\[3\].u_ingress_clk_mux     3.145     2.265     3.159      7     0.880      0     0.880

The register branch's depth is 0.88 to 1.05 ns, more than the plan's 0.5 ns, because the switch
groups get the levelling delays of their tiles below the OR. No core-branch buffer was needed.
On b-1's extracted wires (``make b-clock-report``) the eight SRAM pins arrive at 2.960 to
3.118 ns, inside the read-back registers' 2.994 to 3.166 ns, and the earliest sink is now a
register of port 2's tile:

.. code-block:: text

   clock       sinks source_ns    min_ns insert_ns   skew_ns  result
   port_clk     5575     0.000     2.715     3.166     0.451  within 3.5 and 0.5

The BIST reads of the port-side pins keep 0.650 to 0.886 ns at the slow corner, and the
core-side reads 0.360 to 0.393 ns (``make b-sram-budget``).

Review and the changes after b-1
--------------------------------

One reviewer with no part in the plan read it with the specification and found P1 to P15
(design review, "Release 2.3"). P1 was major: the spare count assumed four islands near each
past site, which the layout's placement need not give. We added a supply check (``make
b-spare-supply``) that hands out the spares within 500 um of every site of each past change,
each cell once, and fails on any shortfall; it passes on b-1 (port 1's reader takes its ninth
MUX2 at 498 um) and fails on the bad case with the demand doubled. P8 asked for a check that the
revision bits stay on Via1 and Metal2 with the other tie pin free: ``make b-revision-layers``
found another net's Metal2 over bit 3's unused tie-high pin on b-1, so ``flow/spares.tcl`` now
puts a Metal2 routing blockage over each unused tie pin. The final layout is b-1 with that
blockage; its timing figures equal b-1's. The other findings changed the plan's text.

While b-1 went through its first whole run, b-signoff-1, two own checks failed that had never
met the new cells:

* The power report had no class for the spare cells, the macro ORs and their delay buffers
  (``power report: no class for spare_r0c0_nand2_1_0``). ``scripts/layout_cells.py`` now has
  them.
* The timed scan shift simulation flagged 22,459 (fast corner) and 32,041 (slow corner) setup
  and hold checks on the SRAMs, such as ``$hold ... u_ingress_buffer.u_sram limit 350 short by
  40`` ps. In shift, ``test_mode`` holds every SRAM's enables low, and the kit's model gates each
  of the macro's checks on those enables, but the SDF carries the checks without their
  conditions. With the SRAM pins level, the shifting inputs now change within the hold window;
  on releases 2.0 to 2.2 the pins' lead hid that. The sign-off times shift with the Liberty's
  conditions and passed. ``scripts/check_violations.py`` now takes a class for macros that a
  run holds disabled, used only for release 2.3's shift simulation
  (``SCAN_DISABLED_MACROS``), with a bad case in which the reader's two registers must stay
  unexpected (``make timed-violations-bad-macros``).

The bench also gained route reads after accesses to other entries. On release 2.1 a mutant
that inverts the route table's read-index load in port 1 survived; a copy of release 2.3's RTL
with that change in port 1 alone now fails ``test=spi`` (``route entry 82 of port 1 read after
another entry (1152) reads 00000006, expected 00000007``), and passes the rest of the bench as
before.

Before and after
----------------

Release 2.2's figures are from its release run eco2-signoff-2, release 2.3's from its record run
b-signoff-2 (fresh clone at ``3f771e0``) and the own checks on the same final DEF
(``a91e2b530da8...``), which the release run built again. Timing is the worst of each mode over
the slow and fast corners with 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - ``port_clk`` skew over every sink, extracted wires
     - 0.539 ns
     - 0.451 ns
   * - ``port_clk`` insertion
     - 3.089 ns
     - 3.166 ns
   * - earliest ``port_clk`` sink
     - an SRAM pin, about 2.55 ns
     - a port 2 register, 2.715 ns (SRAM pins 2.960 to 3.118 ns)
   * - least SRAM read setup, slow corner
     - 0.317 ns
     - 0.360 ns (port-side BIST reads 0.650 ns and more)
   * - setup ``func`` / ``bist`` / ``shift``
     - 0.359 / 0.318 / 14.271 ns
     - 0.360 / 0.360 / 14.033 ns
   * - hold ``func`` / ``bist`` / ``shift``
     - 0.030 / 0.030 / 0.026 ns
     - 0.055 / 0.055 / 0.051 ns
   * - drop at the BIST run's power, VDD / VSS
     - 0.945% / 0.792%
     - 0.939% / 0.793%
   * - drop at 1.25 x, VDD / VSS
     - 1.181% / 0.990%
     - 1.174% / 0.991%
   * - worst supply current ratio at 1.25 x
     - 0.643
     - 0.649
   * - power in the BIST run
     - 117.05 mW
     - 117.52 mW
   * - cell area
     - 877,847 um2
     - 882,969 um2
   * - logic cells / after synthesis with buffers
     - 33,110 / 34,764
     - 33,052 / 34,740
   * - spare cells, worst reach
     - none
     - 324 spares and 108 ties in 36 islands, 357.6 um (target 420)
   * - revision
     - none
     - ``REVISION`` 0x00000203 on 16 tie-cell pairs

The hold gain is the trim's 0.05 ns margin. The insertion rose by 0.077 ns, because the
port-side SRAM pins now arrive with their read-back registers, which the switch groups level to
the latest tap. The power rose by 0.47 mW, 0.32 mW of it in the clock network
(6.91 to 7.24 mW), which now holds the 36 spare flops' clock pins and the delay buffers ahead of
the macro ORs.

Whole runs
----------

b-signoff-1 (``make b-signoff THREADS=8`` in the working build at ``cc13560``, layout b-1,
4,582 s) passed every check of the sign-off command but ``record``, which had no row yet
(``runs/signoff.csv has no row for vergennes_133_b``). Of the own checks, the hand-off stopped
at the timed shift simulation and the power report failed, both as described above; the clock
report, current density, floorplan, bench runs, X check, BIST and scan shift on the final
netlist, reset chains, BIST hooks and SRAM budget passed. While its own checks ran, the layout
in the working build was made again with the blockage, so its last checks read the final
layout.

b-signoff-2, the record run (``make b-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone at ``3f771e0`` with an empty build and ``HOME``, 4,403 s), built the final layout and
ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3299 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=8.8297e+05 wire_length_um=2.998e+06 power_mw=117.52 period_ns=7.5 setup_slack_ns=0.36026 ...
   SIGNOFF PASS vergennes_133_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's 863 rules with density. Its own checks came from ``3f771e0``, before the two
own-check fixes above, and failed in the same two places; the spare reach (357.6 um) and supply,
the revision layers, the bond-pad table, the clock report, current density (0.649 of the 0.75
target) and the rest passed. The rows it wrote are in ``runs/signoff.csv``.

Before the whole runs, ``make releases`` in the working build after the flow's changes
(releases-8, 229 s) rebuilt the final DEFs of releases 1.0 to 2.2 and 3.0 byte-identical: the
new steps leave a layout that does not ask for them as it was.

b-signoff-3, the release run (``make b-signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone at ``a723a00`` with an empty build and ``HOME``, 2,769 s), built the final DEF again
byte-identical (``a91e2b530da8...``) and gave the record run's figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1389 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vergennes_133_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   22459 timing-check violations, 22459 check of a macro held disabled
   manifest: 41 files, 441.5 MB, commit a723a00a5502
   port_clk     5575     0.000     2.715     3.166     0.451  within 3.5 and 0.5
   current density: worst ratio 0.649 (estimate) on Metal1 cell rails, VSS, at (2400.48, 771.12) in u_core.g_port[2].u_egress_buffer.a_dout_q[31]$_DFF_P_
   signoff: every check passed

With ``--release`` the DRC ran 591 of the kit's rules with density, leaving out the extra rules
above 10,000 cells; the record run ran all 863 on the same layout and passed. The hand-off
manifest reads clean at ``a723a00``.

In the same clone, ``make releases`` (releases-9, 882 s) rebuilt the final DEFs of releases 1.0,
1.1, 2.0, 2.1, 3.0, 2.2 and 2.3 byte-identical to ``runs/release_defs.sha256``. CI passed 14 of
14 steps from a fresh clone at ``4aa3693`` with ``THREADS=8`` in 1,859 s (ci-clean-16) and at
``21ffd14`` with ``THREADS=4`` in 2,872 s (ci-clean-15), each beside other runs. The new step
``ci-b``, with its mutants, is most of the rise over the 20 minutes that CI aims at.

Not checked
-----------

* The metal trial's sign-off subset ran only on b-1, and only placement, antenna, routing and
  LVS finished (``runs/metal_trial.rst``).
* The spare counts come from reading the patches, not from synthesizing them.
* The timed shift simulation takes every SRAM check as that of a disabled macro; static timing
  covers those inputs in ``shift``.
* The record run's own checks ran before the two own-check fixes and failed there; the release
  run is the first whole run with them, and they passed.
