Releases
========

Vergennes-SW has seven releases of one chip and two of a deep-buffer derivative. Releases 1.0
and 1.1 run the core at 118 MHz, releases 2.0 to 2.4 at 133.3 MHz in the same outline, and
releases 3.0 and 3.1 hold 14 packets in each ingress buffer in a larger die inside the same pad
ring. Each section
below keeps a release's account, its targets and results and its status as they stood after its
sign-off runs.

.. list-table::
   :header-rows: 1

   * - release
     - what it is
     - sign-off run
     - commit
     - verdict
   * - 3.1 (derivative)
     - release 3.0 with the crossbar's arbitration mended, laid out again; replaces 3.0
     - deepb-signoff-1, the release run (``--release``, fresh clone), after the record run deepb-record-1 on the working build
     - ``bb99dba``
     - see the README
   * - 2.4
     - release 2.3 with the crossbar's arbitration mended, laid out again; pin-compatible with 2.2 and 2.3, and replaces 2.3
     - c-signoff-1, the release run (``--release``, fresh clone), after the record run c-record-1 on the working build
     - ``5b628b9``
     - see the README
   * - 2.3
     - release 2.1's function laid out again, with a ``REVISION`` register, spare-cell islands and the port-side SRAM clocks on their own OR; pin-compatible with 2.2, which it replaces
     - b-signoff-3, the release run (``--release``, fresh clone), after the record run b-signoff-2 at ``3f771e0``
     - ``a723a00``
     - SIGNOFF PASS, 30 checks with the figure record; every own check passed; hand-off manifest clean
   * - 2.2
     - release 2.1 with a metal-only ECO on its routed layout for the port clock's skew over every sink; replaces 2.0 and 2.1
     - eco2-signoff-2, the release run (``--release``, fresh clone), after the record run eco2-signoff-1 at ``8f5d558``
     - ``5ddf9c3``
     - SIGNOFF PASS, 31 checks with the figure record; every own check passed; hand-off manifest clean
   * - 3.0 (derivative)
     - release 2.1's function with 14 ingress slots in 1024x32 SRAMs, 16-entry queues, the free count held at 7, at 118 MHz in its own outline; RTL frozen at ``fc87b67``
     - deep-signoff-3, the release run (``--release``, fresh clone), after deep-signoff-1 and the record run deep-signoff-2
     - ``71beb26``
     - SIGNOFF PASS, 30 checks with the outline goal; every own check passed; hand-off manifest clean
   * - 2.1
     - release 2.0 with its power and area recovered: clock gates on eight register groups, fewer reset pins, the ingress reader's idle address held, laid out again
     - lp-signoff-2 from an empty build (lp-signoff-1, at ``ca7de1a``, failed DRC on fill density)
     - ``a3839db``
     - SIGNOFF PASS; every own check passed in lp-signoff-2
   * - 2.0
     - the 133 MHz grade: the release 1.1 function laid out again from synthesis with ``core_clk`` at 7.5 ns
     - g133-signoff-1 from an empty build, g133-signoff-2
     - ``3b4a59b``, ``c0a6ef3``
     - SIGNOFF PASS in both; every own check passed in g133-signoff-2
   * - 1.1
     - release 1.0 with ECO 1, the BIST switch-back handshake, made on release 1.0's routed database
     - eco1-1 from an empty build, eco1-2
     - ``add4d9c``, ``49110e8``
     - SIGNOFF PASS; every own check passed in eco1-2
   * - 1.0
     - the first release
     - signoff-4, and signoff-5 with the new bench
     - ``c91c307``, ``add4d9c``
     - SIGNOFF PASS, every own check passed

Releases 2.4 and 3.1, the crossbar's arbitration mended
-------------------------------------------------------

Releases 2.4 and 3.1 are releases 2.3 and 3.0 with the crossbar node's arbitration mended and
laid out again from synthesis with the settings of the release before. They replace releases 2.3
and 3.0. The README gives their targets and results, ``runs/arbitration.rst`` the cause, the
fix, the tests and the layouts, and the specification's section "Releases 2.4 and 3.1" what
changed. Each was signed off by a release run in a fresh clone after a record run on the working
build (``--record`` over the checks that give the main figures, without DRC, LVS, the netlist
simulations, coverage and mutants, which ran apart on the same sources).

Their known weaknesses:

- Release 2.4's ``port_clk`` skew over every sink is 0.498 ns against its own target of 0.5 ns
  and the specification's 0.6 ns (release 2.3: 0.451 ns). The earliest sink is a synchronizer of
  port 1's descriptor FIFO at 2.589 ns, the latest a read-back register of port 3's ingress
  buffer at 3.088 ns. A later metal-only change has 0.102 ns under the specification's limit.
- Release 2.4's release run ran DRC without the kit's extra rules, which ``--release`` leaves out
  above 10,000 cells. A DRC-only run with them (c-drc-1, on the working build's
  GDS of the same final DEF, 6,348 s) passed all 863 rules. None ran on release 3.1.
- Release 3.1's supply current at the peak load reads 0.727 of half the LEF limit on a Metal1
  rail against its own target of 0.75 (release 3.0: 0.705). Its skew keeps 0.055 ns of its own
  target, and the ingress A reads 0.056 ns of theirs.
- Release 3.1 needed two layout settings of its own (``CLOCK_SWITCHES_TO_LATEST`` and
  ``ECO_SLEW_MARGIN``). In no release do the flow's earlier repairs see the nets of
  ``test_mode`` and ``scan_en``, which every mode holds by case analysis. They were within their
  slew limit in every layout before deepb-3, and in release 2.4, which runs without the setting.
- The bench checks the arbitration in two scenarios, at the end of its ``flow`` run. Other
  mixes of priorities and ports, and the round robin after ``CORE_RESET`` and ``PORT_RESET``,
  are not checked by their own case.
- A node now leaves two idle cycles between its packets, where one was left before. At one word
  a core cycle a node still moves a packet of three words in five cycles, far faster than a link
  can send it.

Arbitration faults of releases 1.0 to 2.3 and 3.0
-------------------------------------------------

Every release before 2.4 and 3.1 has the same crossbar node and ingress reader, and with them two
faults in the arbitration rule that releases 2.4 and 3.1 keep. Every packet still arrives intact
and in its flow's order. What goes wrong is which packet a node takes next. These releases are
not laid out again.

- The reader just served misses the next arbitration. A node arbitrates again in the cycle after
  it has taken a packet's last word, from requests registered while that reader was still
  streaming. The reader offers its next head only after its last word, so that head reaches the
  node a cycle late and any other waiting reader wins, whatever the two priorities. Where a node
  can move packets back to back, a high-priority stream from one port gets only every other
  grant against any other port. With seven priority-3 packets from port 0 and seven priority-0
  packets from port 1 waiting for port 3, port 3 sends the priorities 3 0 3 0 3 0 3 3 3 3 0 0 0 0.
- One round-robin pointer serves every priority. Each grant moves it, whatever its priority, so
  grants at a higher priority restart the round robin of a lower one and a port can starve
  within its priority. With six priority-0 packets each from ports 2 and 3 for port 0, and a
  priority-3 packet from port 1 waiting at every other grant, port 0 sends by source port
  2 1 2 1 2 1 2 1 2 1 2 1 3 1 3 1 3 1 3 1 3 3, so port 3 waits until port 2 has nothing left.

Release 2.3, the grade on all layers again
------------------------------------------

Its crossbar has both arbitration faults listed above.

Release 2.3 is release 2.1's function laid out again from synthesis, with a metal-programmable
``REVISION`` register, 36 islands of spare cells and an OR of its own for each port-side SRAM
clock. The README gives its targets and results, ``runs/b.rst`` its account and
``runs/metal_trial.rst`` the metal-only trial on a copy of its routed database. The plan's review
is the design review's rows P1 to P15. Its known weaknesses:

- The timed scan shift simulation takes the SRAMs' checks as those of macros held disabled,
  because the SDF drops the conditions under which the kit's model checks them. A real setup or
  hold fault on an SRAM input in shift would not show there. Static timing in ``shift`` covers
  those inputs with the Liberty's conditions.
- The BIST lead of the port-side SRAM pins is the register branch's depth, 0.88 to 1.05 ns,
  about twice what the BIST read needs. The collar's inputs into those pins keep 5.19 ns of
  setup at the slow corner, so nothing fails, but the lead has no upper bound of its own.
- ``port_clk`` insertion rose to 3.166 ns of the 3.5 ns limit, because the switch groups, now
  holding the SRAM pins, are levelled to the latest tap. The skew keeps 0.049 ns of its own
  target and 0.149 ns of the specification's cap for a later metal-only change.
- The spare counts come from reading the patches, not from synthesizing them. Port 1's ingress
  reader finds its ninth MUX2 at 498 um of the model's 500 um draw. Every spare flop is on
  ``core_clk``; one for another domain must have its clock and reset moved by the ECO.
- The metal trial's sign-off subset ran on the first layout only, and of it only placement,
  antenna, routing and LVS finished; DRC and the sign-off timing checks were not run on a trial.
- The record run b-signoff-2 ran its own checks from ``3f771e0``, before the power report's
  classes and the timed shift class were added, and failed in those two places. The release run
  is the first whole run with them.

Targets and results of release 2.3, as its release left them. Figures are from b-signoff-3, the release run (``make b-signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone at ``a723a00`` with an empty build and ``HOME``), unless a row names another run. Power, drop and current density rest on the upper bound of 9.35 mW for each SRAM in BIST and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.3
     - run
     - commit
   * - ``core_clk`` period, setup / hold in ``func``
     - 7.5 ns (133.3 MHz grade); slack at least 0 with 0.25 / 0.05 ns uncertainty and 5% OCV
     - 0.360 / 0.055 ns
     - b-signoff-3 (slack)
     - ``a723a00``
   * - setup / hold in ``bist`` at core speed
     - slack at least 0
     - 0.360 / 0.055 ns
     - b-signoff-3 (slack)
     - ``a723a00``
   * - setup / hold in ``shift``, 25 MHz on the port-clock pad
     - slack at least 0
     - 14.033 / 0.051 ns
     - b-signoff-3 (slack)
     - ``a723a00``
   * - ``port_clk`` 50 MHz and ``spi_sclk`` 20 MHz
     - 0.6 / 1.5 ns setup uncertainty, 0.05 ns hold
     - timed in every mode and corner
     - b-signoff-3 (sdc, slack)
     - ``a723a00``
   * - link pins
     - input 2 to 10 ns, output 8 ns into 10 pF
     - met
     - b-signoff-3 (sdc, slack, constrained)
     - ``a723a00``
   * - SPI pins
     - input 20 ns, output 25 ns
     - met
     - b-signoff-3 (sdc, slack)
     - ``a723a00``
   * - ``port_clk`` insertion, on the extracted wires
     - at most 3.5 ns
     - 3.166 ns
     - b-signoff-3 (``make b-clock-report``)
     - ``a723a00``
   * - ``port_clk`` skew over every sink, on the extracted wires
     - at most 0.6 ns; own target 0.5 ns
     - 0.451 ns
     - b-signoff-3 (``make b-clock-report``)
     - ``a723a00``
   * - ``port_clk`` skew at the port registers
     - at most 0.6 ns
     - 0.239 ns
     - b-signoff-3 (clocks)
     - ``a723a00``
   * - SRAM reads at 7.5 ns, slow corner
     - own target at least 0.2 ns
     - 0.360 ns
     - b-signoff-3 (``make b-sram-budget``)
     - ``a723a00``
   * - utilization at placement
     - 52% of a square core
     - 48.9% of a 2,041.2 um core (floorplan check)
     - b-signoff-3 (``make b-check-floorplan``)
     - ``a723a00``
   * - outline
     - die at most 7,660,000 um2 (goal)
     - 7,656,068 um2, 2,766.96 um a side, the pad ring and bond pads of release 2.2
     - b-signoff-3 (goals, ``make b-pad-map``)
     - ``a723a00``
   * - static drop at 1.25 x the BIST run's power
     - at most 2% per rail (1.6% at the BIST run's power)
     - VDD 1.174%, VSS 0.991% at 1.25 x; 0.939% and 0.793% at the BIST run's 117.52 mW
     - b-signoff-3 (ir, ``make b-peak-load``)
     - ``a723a00``
   * - supply current at 1.25 x the BIST run's power
     - half the LEF limit; own target 0.75 of it
     - worst ratio 0.649
     - b-signoff-3 (``make b-current-density``)
     - ``a723a00``
   * - power in the BIST run / cell area
     - at most 122 mW / 893,000 um2 (goals)
     - 117.52 mW / 882,969 um2
     - b-signoff-3 (goals)
     - ``a723a00``
   * - routing layers
     - signals on Metal1 to Metal5
     - 0 um of signal wire on TopMetal1 and TopMetal2
     - b-signoff-3 (goals)
     - ``a723a00``
   * - clock trunks
     - double width from each pad to the last level above the leaves
     - 555 trunk nets at double width and spacing
     - b-signoff-3 (clock tree step)
     - ``a723a00``
   * - throughput
     - at most 72 core cycles for a 256-byte payload, header within 6
     - 68 and 5 cycles
     - b-signoff-3 (bench)
     - ``a723a00``
   * - cells
     - about 32,000 (an estimate), at most 64,000
     - 33,052 logic cells, 34,740 after synthesis with buffers
     - b-signoff-3 (size)
     - ``a723a00``
   * - spare cells
     - own target: every register within 420 um of each type
     - 432 (324 spares and 108 ties) cells in 36 islands, worst reach 357.6 um
     - b-signoff-3 (``make b-spare-reach``, ``b-spare-supply``)
     - ``a723a00``
   * - ``REVISION`` by metal alone
     - own target: a flip on at most two masks
     - 0x00000203; the trial's flip of bit 2 changed Via1 and Metal2 and read 0x00000207
     - metal-trial-2 (``make b-metal-trial-checks``)
     - ``984e1c3``
   * - DRC with density, LVS
     - clean
     - passed, 591 rules; the kit's extra rules (863 in all) ran in the record run b-signoff-2 and passed, and ``--release`` leaves them out above 10,000 cells; LVS 24 of 24
     - b-signoff-3, b-signoff-2 (drc, lvs)
     - ``a723a00``, ``3f771e0``


Release 2.2, the port clock's metal-only ECO
---------------------------------------------

Its crossbar has both arbitration faults listed above.

Release 2.2 is release 2.1 with one metal-only ECO on its routed database: port 2's writer
clock gate takes its clock one buffer earlier, detours on the port-side SRAM switch branches'
delay chains delay each SRAM pin with its read-back registers, and four register outputs get
detours for hold. No cell is added, removed, resized or moved, and only Via1 to Metal4 with
their fill change. ``port_clk`` skew over every sink, timed on the extracted wires, comes from
0.617 to 0.539 ns (own target 0.55 ns, the specification's cap 0.6 ns). The account, the trials
and the before-and-after table are in ``runs/eco2.rst``, the hazards in the design review's rows
M1 to M6.

Targets and results of release 2.2, as its release left them:

Release 2.2 replaces releases 2.0 and 2.1 for the 133 MHz grade: release 2.1 with a metal-only ECO on its routed layout that brings the port clock within its skew over every sink. Figures come from eco2-signoff-2, the release run (``make eco2-signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone at ``5ddf9c3`` with an empty build and ``HOME``), which gave the record run eco2-signoff-1's figures again, unless a row names another run; release 2.1's are from its release run lp-signoff-2 unless marked. Power, drop and current density rest on the upper bound of 9.35 mW for each SRAM in BIST and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1
     - release 2.2
     - run
     - commit
   * - port-clock skew over every sink, on the extracted wires
     - at most 0.6 ns; own target 0.55 ns
     - 0.617 ns (lp-wires)
     - 0.539 ns
     - eco2-signoff-2 (``make eco2-clock-report``)
     - ``5ddf9c3``
   * - port-clock insertion
     - at most 3.5 ns
     - 3.120 ns (lp-wires)
     - 3.089 ns
     - eco2-signoff-2
     - ``5ddf9c3``
   * - SRAM reads on ``core_clk``, slow corner
     - own target at least 0.2 ns
     - 0.317 ns (lp-wires)
     - 0.317 ns
     - eco2-signoff-2 (``make eco2-sram-budget``)
     - ``5ddf9c3``
   * - setup / hold, every mode and corner
     - 0
     - 0.318 / 0.026 ns
     - 0.318 / 0.026 ns
     - eco2-signoff-2
     - ``5ddf9c3``
   * - cells
     - no cell added, removed, resized or moved (goals)
     - 
     - 0 / 0 / 0 / 0; 15 nets with new wire
     - eco2-signoff-2 (goals, ``frozen``)
     - ``5ddf9c3``
   * - masks
     - metal and vias only; Metal5 and above held
     - 
     - Via1, Metal2, Via2, Metal3, Via3, Metal4 and their fill change; every other layer is release 2.1's
     - eco2-signoff-2 (``frozen``, ``make eco2-layer-masks``)
     - ``5ddf9c3``
   * - power in the BIST run / cell area
     - at most 122 mW / 880,000 um2 (goals)
     - 117.03 mW / 877,847 um2
     - 117.05 mW / 877,847 um2
     - eco2-signoff-2
     - ``5ddf9c3``
   * - static IR drop at the BIST run's power
     - at most 1.6%
     - VDD 0.945%, VSS 0.792%
     - VDD 0.945%, VSS 0.792%
     - eco2-signoff-2
     - ``5ddf9c3``
   * - static IR drop at 1.25 x BIST
     - at most 2%
     - 1.181%, 0.990%
     - 1.181%, 0.990%
     - eco2-signoff-2 (``make eco2-peak-load``)
     - ``5ddf9c3``
   * - supply current at 1.25 x BIST
     - half the LEF limit; own target 0.75 of it
     - 0.643 (ir-2.1)
     - 0.643
     - eco2-signoff-2
     - ``5ddf9c3``
   * - DRC with density, LVS
     - clean
     - passed
     - passed, 24 of 24; the kit's extra rules ran in eco2-signoff-1 and passed, and ``--release`` leaves them out above 10,000 cells
     - eco2-signoff-2, eco2-signoff-1
     - ``5ddf9c3``, ``8f5d558``

Release 3.0, the deep-buffer derivative
---------------------------------------

Its crossbar has both arbitration faults listed above.

Release 3.0 is signed off by its release run, deep-signoff-3 (``make deep-signoff
SIGNOFF_FLAGS=--release`` in a fresh clone at ``71beb26``, SIGNOFF PASS with 30 checks and the
outline goal, every own check passed, final DEF ``61dc117af80f...``), after the closure of the
port clock and the supply current recorded in ``runs/deep.rst``. The account after the table is
that of its first whole sign-off.

Targets and results of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from deep-signoff-3, the release run (``make deep-signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a fresh clone at ``71beb26`` with an empty build and ``HOME``),
unless a row names another run. Power, drop and current density rest on an upper bound for the
SRAMs' BIST power (8.27 mW for each 512-word and 10.86 mW for each 1024-word SRAM) and are
estimates. The own targets are the derivative's, tighter than the specification's limits.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
     - commit
   * - core clock, setup at slow 1.08 V 125 C
     - 8.474 ns in func and bist
     - met, worst 0.342 ns (an ingress A read in bist)
     - deep-signoff-3
     - ``71beb26``
   * - hold, every mode and corner
     - 0
     - worst 0.050 ns
     - deep-signoff-3
     - ``71beb26``
   * - port clock, SPI clock, scan shift
     - 20, 50 and 40 ns
     - met
     - deep-signoff-3
     - ``71beb26``
   * - port-clock insertion / skew over every sink
     - at most 3.5 / 0.6 ns; own target 0.50 ns
     - 3.113 / 0.479 ns, timed on the extracted wires
     - deep-signoff-3 (``make deep-clock-report``)
     - ``71beb26``
   * - SRAM reads on ``core_clk`` at the slow corner
     - own target at least 0.3 ns
     - 0.339 ns and more
     - deep-signoff-3 (``make deep-sram-budget``)
     - ``71beb26``
   * - header latency / crossing time
     - at most 6 / 72 core cycles
     - 5 / 68
     - deep-signoff-3 (goals)
     - ``71beb26``
   * - outline
     - die area at most 8,810,000 um2 (goal)
     - 8,804,869 um2 (core 2,241.54 um, die 2,967.3 um, 51.9% at placement)
     - deep-signoff-3 (goals, ``make deep-check-floorplan``)
     - ``71beb26``
   * - cells
     - about 35,000, ceiling 70,000
     - 38,208 logic cells (39,948 with buffers and ties)
     - deep-synth-1, deep-signoff-3
     - ``fc87b67``, ``71beb26``
   * - static IR drop at the BIST run's power
     - at most 1.6%
     - VDD 0.906%, VSS 0.754%
     - deep-signoff-3
     - ``71beb26``
   * - static IR drop at 1.25 x BIST
     - at most 2% per rail
     - VDD 1.133%, VSS 0.942%
     - deep-signoff-3 (``make deep-peak-load``)
     - ``71beb26``
   * - supply current at 1.25 x BIST
     - at most half the LEF limit; own target 0.75 of it
     - worst 0.705 (a Metal1 VDD rail end); TopMetal1 0.336 and 0.406; worst at a core supply pad 0.673
     - deep-signoff-3 (``make deep-peak-load``)
     - ``71beb26``
   * - BIST run the largest load
     - 
     - 110.02 mW (sign-off); 106.2 against 10.4 (idle) and 35.6 mW (traffic) by the power report
     - deep-signoff-3 (``make deep-power-report``)
     - ``71beb26``
   * - BIST run length
     - about 22,700 core cycles
     - 22,722 (bench)
     - deep-signoff-3
     - ``71beb26``
   * - coverage / mutants
     - 90% / 85% and 70%
     - 98.6% lines, 98.4% branches / 27 of 30, 20 of 20
     - deep-signoff-3
     - ``71beb26``
   * - signals on Metal1 to Metal5
     - 
     - TopMetal1 and TopMetal2 wire 0 um (goals)
     - deep-signoff-3
     - ``71beb26``
   * - DRC with density, LVS
     - clean
     - passed, 25 of 25
     - deep-signoff-3
     - ``71beb26``


A second part for boards whose traffic converges
on one port in bursts: each ingress buffer is a 1024x32 SRAM of 14 slots, the descriptor queues
hold 16 entries, control symbols carry the smaller of the free slots and 7, so a partner sees a
compliant port, and ``ID`` reads 0x56530002. The egress buffers stay 512x32. The RTL and bench
changes are the patches of ``deep/series`` on release 2.1's sources, and ``make deep-TARGET`` runs
any target on it in ``build/deep`` (run record ``runs/deep.rst``, plan and review in the
specification's section "Deep-buffer derivative (release 3.0)" and the design review's rows D1
to D10). Its first synthesis gave 38,208 logic cells against the planned 35,000, because each of
the 1,536 queue storage registers takes a multiplexer. The core was sized from the first
placement to 2,241.54 um a side (die 2,967.3 um), 51.9% at placement by the floorplan check, and
the RTL is frozen at ``fc87b67``. ``make deep-signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
``72fc005`` with an empty build and ``HOME`` (deep-signoff-1) ended SIGNOFF PASS with 29 checks and
every own check passed, and wrote the derivative's figure record. In the same clone the final
DEFs of releases 1.0, 1.1, 2.0 and 2.1 rebuilt byte-identical. The outline is not yet a goal of
the derivative's limits, so the derivative is not released. The whole run's bench lacks one
later case (soft resets stepped across a node's grants, ``700cb77``), which passed in CI. CI
(``.ci/run`` in a fresh clone at ``8d0428f`` with an empty ``HOME``, ``THREADS=8``) passed 12 of 12
steps, the derivative's bench, coverage and mutants among them, in 22.7 minutes (ci-clean-10);
the commits after it change only records.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from deep-signoff-1 (a whole run from an empty build at ``72fc005``, final DEF sha256
``4aa0b8730805...``, the same in the working build) unless the last column names another run.
Power, drop and current density rest on an upper bound for the SRAMs' BIST power (8.27 mW for
each 512-word and 10.86 mW for each 1024-word SRAM) and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock, setup at slow 1.08 V 125 C
     - 8.474 ns in func and bist
     - met, worst 0.419 ns (an ingress SRAM read)
     - deep-signoff-1, ``make deep-timing-final``
   * - hold, every mode and corner
     - 0
     - worst 0.040 ns (bist, fast); the hold trim's floor is 0.05 ns by its own timing
     - deep-signoff-1
   * - port clock, SPI clock, scan shift
     - 20, 50 and 40 ns
     - met
     - deep-signoff-1
   * - port-clock insertion / skew
     - at most 3.5 / 0.6 ns
     - 2.398 / 0.554 ns
     - ``make deep-clock-report``
   * - header latency / crossing time
     - at most 6 / 72 core cycles
     - 5 / 68
     - deep-signoff-1 (goals)
   * - cells
     - about 35,000, ceiling 70,000
     - 38,208 logic cells (39,948 with buffers and ties)
     - deep-synth-1, deep-signoff-1
   * - outline
     - square core at 52% at placement
     - core 2,241.54 um, die 2,967.3 um, 51.9%
     - ``make deep-check-floorplan``
   * - static IR drop at the BIST run's power
     - at most 1.6%
     - VDD 0.903%, VSS 0.752%
     - deep-signoff-1
   * - static IR drop at 1.25 x BIST
     - at most 2% per rail
     - VDD 1.129%, VSS 0.940%
     - ``make deep-peak-load``
   * - supply current at 1.25 x BIST
     - at most half the LEF limit
     - worst 0.830, TopMetal1 VSS by the east VSS pad; cell rails 0.703 (VDD), 0.673 (VSS)
     - ``make deep-peak-load``
   * - BIST run the largest load
     - 
     - 109.95 mW (sign-off); 106.2 against 10.3 (idle) and 35.6 mW (traffic) by the power report
     - deep-signoff-1, ``make deep-power-report``
   * - BIST run length
     - about 22,700 core cycles
     - 22,722 (bench)
     - deep-signoff-1
   * - coverage / mutants
     - 90% / 85% and 70%
     - 98.6% lines, 98.4% branches / 26 of 30, 20 of 20
     - deep-signoff-1
   * - signals on Metal1 to Metal5
     - 
     - TopMetal1 and TopMetal2 wire 0 um (goals)
     - deep-signoff-1
   * - DRC with density, LVS
     - clean
     - passed (863 rules), 25 of 25
     - deep-signoff-1

Status
~~~~~~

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

The outline became a goal of the derivative's limits at ``8af2b2e``, after deep-signoff-1
(die area at most 8,810,000 um2). The derivative's release run has not yet been made.

Release 2.1
-----------

Its crossbar has both arbitration faults listed above.

The function of release 2.0 with its power and area recovered, laid out again
from synthesis in the same outline, pad ring, pin order, floorplan and grid at the same clocks.
The RTL changes are the patches of ``lp/series``, which ``make`` applies to a copy after ECO 1's,
each with its reason from the power report of release 2.0's layout (``make g133-power-report``):
clock gates through the ``clock_gate`` wrapper on eight register groups (3,666 flops, with
``scan_en`` as the test enable), no asynchronous reset on registers that are never read before
they are written (6,673 reset pins down to 4,580), and the ingress reader's port B address held
while it has nothing to read. The flow levels the core clock's taps (the cause of release 2.0's
hold misses after routing) and each large gated branch, builds the reset trees packed to the
fan-out limit, shares tie cells, recovers area on paths with spare slack, and removes every
hold buffer that a fresh extraction shows to be spare. Each flow change is switched on by the
release's own variables, so releases 1.0, 1.1 and 2.0 still rebuild to their final DEFs (`make
releases``). ``make lp-TARGET`` runs any target on it in ``build/g133lp` (run record
``runs/release_2_1.rst``). The first whole run, ``make lp-signoff`` in a fresh clone at ``ca7de1a``
with an empty build and ``HOME`` (lp-signoff-1), ended SIGNOFF FAIL on DRC density alone: the 800
um window at the core's centre held 24.91% of Metal2 and 24.76% of Metal3, against the kit's
25%. Its SRAM budget check failed as well, because the own checks' final netlist reached the
floorplan stage's inputs and the check laid the chip out again. Since ``a3839db`` the release
fills Metal2 and Metal3 more densely (27.65% and 26.99% in that window) and the layout stages
read the synthesis netlist only. The same run in a fresh clone at ``a3839db`` (lp-signoff-2)
ended SIGNOFF PASS with 30 checks, the lock and the record (19 of 19) among them, and every own
check passed, with the hand-off and its manifest. Beside it, in the same clone, the final DEFs
of releases 1.0, 1.1 and 2.0 rebuilt byte-identical (sha256 ``37497472eff7...``,
``f0bbfb719ca5...``, ``3847a365845e...``). CI (``.ci/run`` in a fresh clone at ``a3839db`` with an
empty ``HOME``) passed 11 of 11 steps in 18.6 minutes; the commits after it change only records
and documents.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from lp-signoff-2 (a whole run from an empty build at ``a3839db``) unless the last
column names another run. Its layout is lp-4, whose final DEF (sha256 ``87a02aca1876...``) is the
same in the working build and in the clones of lp-signoff-1 and lp-signoff-2. The project's own
targets were set in the run record before the whole runs. Power, drop and current density rest on an upper bound for the SRAMs'
BIST power and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - power of the BIST run (sign-off's method)
     - at most 122 mW (release 2.0: 131.6 mW)
     - 117.03 mW (goal met)
     - lp-signoff-2
   * - cell area
     - at most 880,000 um2 (release 2.0: 903,577 um2)
     - 877,847 um2 (goal met)
     - lp-signoff-2
   * - idle power (power report)
     - at most 0.75 x release 2.0's 21.505 mW
     - 10.519 mW (-51%)
     - ``make lp-release-targets``, lp-signoff-2
   * - sustained-traffic power (power report)
     - at most release 2.0's 43.142 mW
     - 34.325 mW
     - ``make lp-release-targets``, lp-signoff-2
   * - BIST run the largest load
     - the peak load is 1.25 x the BIST run
     - 113.1 mW against 10.5 (idle) and 34.3 mW (traffic) by the power report
     - ``make lp-release-targets``
   * - reset-tree buffers
     - at most 697 (release 2.0: 1,395)
     - 694 for 4,580 reset pins, every reset a tree
     - ``make lp-reset-chains``
   * - core clock, setup at slow 1.08 V 125 C
     - 7.5 ns, 0.25 ns uncertainty
     - met, worst slack 0.318 ns (an SRAM read, bist), 0.359 ns in func
     - lp-signoff-2, ``make lp-timing-final``
   * - hold, every mode and corner
     - 0
     - worst 0.026 ns (shift, fast corner), 0.030 ns in func and bist
     - lp-signoff-2
   * - SRAM clock lead
     - designed 0.4 ns ahead of the read-back registers
     - 0.404 to 0.517 ns routed, at slow
     - ``make lp-sram-budget``
   * - port clock, SPI clock, scan shift
     - 20, 50 and 40 ns
     - met in func, bist and shift
     - lp-signoff-2
   * - port budgets and port skew
     - the specification's pin budgets
     - met (sdc and clocks checks)
     - lp-signoff-2
   * - port-clock insertion / skew
     - at most 3.5 / 0.6 ns
     - 2.398 / 0.484 ns
     - ``make lp-clock-report``
   * - header latency / crossing time
     - at most 6 / 72 core cycles
     - 5 / 68
     - lp-signoff-2, bench ``+test=traffic`` at 7.5 ns
   * - cells
     - about 32,000, ceiling 64,000
     - 33,110 logic cells in the release's synthesis, buffers and ties aside (34,764 with them)
     - lp-signoff-2
   * - die area
     - at most 7.66 mm2
     - 7.656 mm2, the release's outline
     - lp-signoff-2
   * - static IR drop at 1.25 x BIST
     - at most 2% per rail
     - VDD 1.181% (12.76 mV), VSS 0.990%
     - ``make peak-load`` on lp-4's IR analysis, lp-signoff-2
   * - supply current at 1.25 x BIST
     - at most half the LEF limit
     - worst 0.657 of half the limit, TopMetal1 VDD at (2479.94, 1001.50) um; cell rails 0.643
     - ``make current-density`` on lp-4's IR analysis, lp-signoff-2
   * - signals on Metal1 to Metal5
     - 
     - routed wire on TopMetal1 and TopMetal2: 0 um (goals)
     - lp-signoff-2
   * - DRC with density, LVS
     - clean
     - DRC passed (863 rules with density; 701 markers inside the kit's pad cells, which the sign-off does not count), LVS 24 of 24
     - lp-signoff-2

Status
~~~~~~

Closed in lp-signoff-2: the lock, the locked goals (``power_mw`` 117.03 of 122 mW, ``cell_area_um2``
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
that it was (``runs/release_2_1.rst``).

Open: nothing in ``signoff/pending``.

Release 2.0
-----------

Its crossbar has both arbitration faults listed above.

The 133 MHz grade is the release 1.1 function (``rtl/`` with ``eco/series``
applied) laid out again from synthesis in the same outline, pad ring, pin order, floorplan and
grid, with ``core_clk`` at 7.5 ns. ``make g133-TARGET`` runs any target of the release on it in
``build/g133``, with the grade's mode files (``constraints/grade_133``) and design file. Three flow
changes apply to the grade alone: every reset net is rebuilt as a balanced tree after placement
and held from later repair (design review V1), each SRAM clock pin pair is fed 0.4 ns ahead of
its read-back registers, because the macro's access takes 93% of the cycle, and the repair
after routing times on OpenROAD's extraction with the LEF's via resistance. The first layout
met 7.5 ns (run record ``runs/grade_133.rst``). ``make g133-signoff SIGNOFF_FLAGS=--record`` in a
fresh clone at ``3b4a59b``, with an empty ``build/`` and ``HOME`` (run g133-signoff-1), ended SIGNOFF
PASS with 29 checks, the lock among them, and wrote the figure record. Its hand-off stopped at
the timed BIST runs, on setup checks where the ingress reader samples the head of an empty
descriptor queue while the port side writes it. These are classed, with their reason, since
``c0a6ef3``. In the same clone at ``c0a6ef3``, ``make g133-signoff`` (run g133-signoff-2) judged the same layout
again: SIGNOFF PASS with 30 checks, the record (19 of 19) among them, and every own check passed,
with the hand-off and its manifest. In the same clone, release 1.0's and 1.1's final DEFs rebuild
byte-identical to the released ones (sha256 ``37497472eff7...`` and ``f0bbfb719ca5...``), at
``3b4a59b`` and again at ``c0a6ef3``. CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed
10 of 10 steps in 6.4 minutes at ``d2c8457``, whose code is that of the last commit.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from g133-signoff-2, which equal g133-signoff-1's, unless the last column names
another run. The layout is g133-1, whose final DEF (sha256 ``3847a365845e...``) is the same in the
working build and in the clone of both runs. Power, drop and current density rest on an upper bound for the SRAMs' BIST
power and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock, setup at slow 1.08 V 125 C
     - 7.5 ns, 0.25 ns uncertainty
     - met, worst slack 0.274 ns (an SRAM read, func and bist), logic 0.705 ns
     - g133-signoff-1, ``make g133-timing-final``
   * - SRAM clock lead
     - designed 0.4 ns ahead of the read-back registers
     - 0.31 to 0.51 ns routed, at slow
     - ``make g133-sram-budget``
   * - port clock
     - 20 ns
     - met in func, bist and shift
     - g133-signoff-2
   * - SPI clock
     - 50 ns
     - met
     - g133-signoff-2
   * - scan shift
     - 40 ns on the port-clock pad
     - met
     - g133-signoff-2
   * - hold, every mode and corner
     - 0
     - worst 0.123 ns (fast corner)
     - g133-signoff-2
   * - reset recovery / removal
     - 0
     - worst 3.923 ns at slow / 0.235 ns at fast, every reset a tree of at most 6 buffers
     - ``make g133-reset-chains``
   * - port budgets and port skew
     - the specification's pin budgets
     - met (sdc and clocks checks)
     - g133-signoff-2
   * - port-clock insertion / skew
     - at most 3.5 / 0.6 ns
     - 2.271 / 0.388 ns
     - ``make g133-clock-report``, g133-signoff-2
   * - header latency
     - at most 6 core cycles
     - 5
     - g133-signoff-1, bench ``+test=traffic`` at 7.5 ns
   * - crossing time
     - at most 72 core cycles
     - 68
     - g133-signoff-1, bench ``+test=traffic`` at 7.5 ns
   * - cells
     - about 32,000
     - 32,665 logic cells in the grade's synthesis, buffers and ties aside (34,196 with them)
     - g133-signoff-2
   * - utilization
     - 52%
     - 49% placed, 51% final
     - g133-1
   * - die area
     - at most 7.66 mm2
     - 7.656 mm2, the release's outline
     - g133-signoff-2
   * - power of the BIST run at 133.3 MHz
     - 
     - 131.6 mW
     - g133-signoff-2
   * - static IR drop at 1.25 x BIST
     - at most 2% per rail
     - VDD 1.312% (14.17 mV), VSS 1.089%
     - ``make peak-load``, g133-signoff-2
   * - supply current at 1.25 x BIST
     - at most half the LEF limit
     - worst 0.778 of half the limit, VSS Metal1 cell rail at (2399.52, 771.12) um
     - ``make current-density``, g133-signoff-2
   * - signals on Metal1 to Metal5
     - 
     - routed wire on TopMetal1 and TopMetal2: 0 um (goals)
     - g133-signoff-2
   * - DRC with density, LVS
     - clean
     - DRC passed, its 701 markers all inside the kit's pad cells where a bond pad meets its I/O cell, which the sign-off does not count; LVS 24 of 24
     - g133-signoff-2

Status
~~~~~~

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

Open: nothing in ``signoff/pending``.

Release 1.1
-----------

Its crossbar has both arbitration faults listed above.

ECO 1 makes the acknowledge that the BIST controller sees follow its clock
select: the AND of the eight clock-switch acknowledges on the way to ``core_clk``, their OR on the
way back. The fabric is then released 17 core cycles after the last switch is back on
``port_clk``, where release 1.0 counted from the first (the specification's Memory BIST section).
The released RTL and layout scripts are unchanged. The RTL and test changes are patches in
``eco/`` that ``make`` applies to a copy, and ``flow/eco1.tcl`` makes the netlist change on the routed
database of release 1.0: four gates in filler sites, 16 nets routed again, no cell moved or
resized (run record ``runs/eco1.rst``). ``make eco1-signoff SIGNOFF_FLAGS=--record`` from a fresh
clone at commit ``add4d9c``, with an empty ``build/`` and an empty ``HOME`` (run eco1-1), rebuilt
release 1.0 from its RTL, made the ECO and ended SIGNOFF PASS with 30 checks, ``[frozen]`` and the
lock among them, writing the figure record. Three of its own checks failed to build for want of
the SRAM model (a fault of ``sim.mk``, fixed in ``3a4b4b4``). In the same clone at ``49110e8``, `make
eco1-signoff` (run eco1-2) judged the same layout again: SIGNOFF PASS with 31 checks, the record
(19 of 19) among them, and every own check passed on the ECO's layout and netlist, with its
hand-off and manifest. The runs are recorded in ``runs/release_1_1.rst``.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from eco1-2, which equal eco1-1's, unless the last column names another run. Power,
drop and current density rest on an upper bound for the SRAMs' BIST power and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock, setup at slow 1.08 V 125 C
     - 8.474 ns, 0.25 ns uncertainty
     - met, worst slack 0.843 ns (bist), 1.129 ns (func)
     - eco1-2
   * - port clock
     - 20 ns
     - met in func, bist and shift
     - eco1-2
   * - SPI clock
     - 50 ns
     - met
     - eco1-2
   * - scan shift
     - 40 ns on the port-clock pad
     - met, worst slack 10.82 ns (recovery)
     - eco1-2
   * - hold, every mode and corner
     - 0
     - worst 0.092 ns (fast corner)
     - eco1-2
   * - port budgets and port skew
     - the specification's pin budgets
     - met (sdc and clocks checks)
     - eco1-2
   * - port-clock insertion / skew
     - at most 3.5 / 0.6 ns
     - 2.507 / 0.407 ns
     - ``make clock-report``, eco1-2
   * - header latency
     - at most 6 core cycles
     - 5
     - eco1-2, bench ``+test=traffic``
   * - crossing time
     - at most 72 core cycles
     - 68
     - eco1-2, bench ``+test=traffic``
   * - cells
     - about 32,000
     - 32,880 logic cells in release 1.0's synthesis (``ROUTE_DEPTH`` = 128), and 4 more from the ECO. The patched RTL's own synthesis, the reference for equivalence, has 32,780.
     - signoff-4, eco1-2
   * - utilization
     - 52%
     - 52.9% placed (place-3), 50.6% final
     - place-3, eco1-2
   * - die area
     - at most 7.66 mm2
     - 7.656 mm2 (2.767 mm a side)
     - eco1-2
   * - power of the BIST run
     - 
     - 115.9 mW, SRAMs 89.1 mW
     - eco1-2
   * - static IR drop at 1.25 x BIST
     - at most 2% per rail
     - VDD 1.169% (12.62 mV), VSS 0.991%
     - ``make peak-load``, eco1-2
   * - supply current at 1.25 x BIST
     - at most half the LEF limit
     - worst 0.668 of half the limit, VSS Metal1 cell rail at (2396.64, 771.12) um
     - ``make current-density``, eco1-2
   * - signals on Metal1 to Metal5
     - 
     - routed wire on TopMetal1 and TopMetal2: 0 um
     - eco1-2
   * - DRC with density, LVS
     - clean
     - DRC 0 markers, LVS 24 of 24
     - eco1-2
   * - BIST switch-back
     - the fabric released after every clock switch is back
     - 17 core cycles after the last acknowledge falls, with one switch held 10 us late
     - ``make eco1-hooks``, eco1-2
   * - ECO size
     - the ECO's own goals
     - 4 cells added, 0 removed, resized or moved, 16 nets routed again
     - eco1-2


The sign-off's routing check takes TopMetal2 as the top layer, because the die's ports are its
bond pads and the kit's pad cells draw them up to TopMetal2. Two goals then hold the routed wire
length on TopMetal1 and TopMetal2 at zero, which keeps every signal and clock wire on Metal5 or
below. The ECO's own goals hold it to 4 added cells, none removed, resized or moved, and 16 nets
routed again; they were set in its configuration, with the reason, before eco1-1.

Status
~~~~~~

Closed in eco1-2: the lock, the bench on the patched sources (twelve runs, 43 s of the 80 s that
``patience = 2`` allows), coverage (98.1% of lines, 97.9% of branches), mutants (28 of 30, and 20
of 20 in control logic), gate-level simulation from random starts, equivalence of the final
netlist with the patched RTL's synthesis and with the patched RTL, ``[frozen]`` (ports, pins, pin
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

Open: nothing in ``signoff/pending``.

Release 1.0
-----------

Its crossbar has both arbitration faults listed above.

signoff-4 (commit ``c91c307``) ended SIGNOFF PASS. In the same clone as eco1-1,
at commit ``add4d9c``, ``make signoff`` (run signoff-5) signed off release 1.0 again on the same
final DEF (sha256 ``37497472eff7...``, equal in every build of it so far) with the bench that now
holds the packet-retry and packet-not-accepted cases. It ended SIGNOFF PASS with 30 checks, the
lock and the figure record (19 of 19) among them, and every own check passed. No case of the new
bench failed on release 1.0, so it has no listed miss. ``signoff/pending`` is empty. CI (``.ci/run``
from a fresh clone with an empty ``HOME``) passed 8 of 8 steps in 6.8 minutes at ``8732372`` and in
4.9 minutes at ``b01886f``.

Status
~~~~~~

Closed in signoff-4 and again in signoff-5, on the same final DEF: every check of the
sign-off and every own check, as listed in ``runs/closure.rst``. signoff-5 ran the bench with
the new ``retry`` run and the partners' random refusals, and every case passed on the release 1.0
RTL, so the release has no listed miss from them. The bench check took 35 s of 80 s. The BIST
switch-back of release
1.0 parts rests on a margin of 115.6 ns at 50 MHz, which the specification's known limitations
derive, and the ECO's late switch-back run fails on it.

Open: nothing in ``signoff/pending``.

Make targets of each release
----------------------------

ECO 1 has targets of its own, because ``eco`` is the release flow's timing ECO stage:
``make eco1-src`` applies ``eco/series`` to a copy of ``rtl/`` and ``tb/``, ``make eco1-synth``
synthesizes it as the reference for equivalence, ``make eco1`` makes the change on
``build/final/final.odb``, ``make eco1-gds`` seals and fills it, ``make eco1-paths`` times the new
gates, ``make eco1-hooks`` and ``eco1-hooks-release`` run the clock-switch runs, and
``make eco1-signoff`` runs the ECO's whole sign-off (``signoff/vergennes_eco1.toml``), its hand-off
into ``build/handoff_eco1/`` and the own checks on its layout and netlist. Every ECO layout
target builds release 1.0 first when it is missing.

The 133 MHz grade has targets of its own in ``grade.mk``: ``make g133-TARGET`` runs TARGET on the
grade in ``build/g133`` (for example ``g133-place``, ``g133-timing-final``, ``g133-sram-budget``,
``g133-reset-chains``, ``g133-clock-report``), and ``make g133-signoff`` runs its whole sign-off
(``signoff/vergennes_133.toml``), its hand-off into ``build/g133/handoff/`` and the own checks,
with the reset survey and the clock-switch runs on its netlist. CI runs the released bench at
the grade's period too.

Release 2.1 has its own in ``lp.mk``: ``make lp-TARGET`` runs TARGET on it in ``build/g133lp`` (for
example ``lp-eco``, ``lp-timing-final``, ``lp-clock-report``, ``lp-reset-chains``, ``lp-power-report``),
and ``make lp-signoff`` runs its whole sign-off (``signoff/vergennes_133_lp.toml``), its hand-off
into ``build/g133lp/handoff/`` and the own checks, among them the SRAM budget, the power report
and ``lp-release-targets``, which needs release 2.0's report first (``make g133-power-report``).
``make releases`` rebuilds releases 1.0, 1.1, 2.0 and 2.1 and compares their final DEFs with
``runs/release_defs.sha256``, and ``make power-report`` measures any release's final layout in the
BIST, idle and traffic windows with a census of its cells. CI runs the release's bench, coverage
and mutants too.

Release 3.0, the deep-buffer derivative, has its own in ``deep.mk``: ``make deep-src`` applies
``deep/series`` to a copy of release 2.1's sources, ``make deep-TARGET`` runs TARGET on it in
``build/deep`` (for example ``deep-synth``, ``deep-place``, ``deep-timing``, ``deep-timing-final``,
``deep-clock-report``, ``deep-check-floorplan``, ``deep-picture``), and ``make deep-signoff`` runs its
whole sign-off (``signoff/vergennes_deep.toml``), its hand-off into ``build/deep/handoff/`` and the
own checks. CI runs its bench, coverage and mutants (``make ci-deep``).

Release 2.2 has its own in ``eco2.mk``: ``make eco2`` makes the ECO on a copy of release 2.1's
routed database into ``build/eco2_final``, ``make eco2-gds`` seals and fills it,
``make eco2-TARGET`` runs any of release 2.1's targets on the ECO's layout (for example
``eco2-clock-report``, ``eco2-sram-budget``, ``eco2-timing-final``, ``eco2-layer-masks``), and
``make eco2-signoff`` runs its whole sign-off (``signoff/vergennes_133_eco2.toml``), its hand-off
into ``build/eco2/handoff/`` and the own checks. ``make eco2-picture`` draws the wire that the ECO
took off and added (``runs/eco2_changes.png``). Its bench is release 2.1's, which CI runs.

Known weaknesses
----------------

None of them is a failing check.

- The derivative's port clock keeps 0.021 ns of its own 0.50 ns skew target (0.479 ns over
  every sink, deep-4), and its ingress A reads keep 0.339 ns against the own 0.3 ns. The lead
  of ingress port A is needed only in BIST, but its pins share the clock switch's branch with
  their read-back registers, so it is also a ``port_clk`` offset in normal operation. A
  lead by mode would need a second switch in the RTL.
- Timed with their wires, releases 2.0 and 2.1 have 0.601 and 0.617 ns of ``port_clk`` skew over
  every sink, just over the specification's 0.6 ns, because their SRAM pins lead. Their
  records gave 0.388 and 0.484 ns, which the clock report measured without wires. The
  sign-off's skew check over the port registers passed both. Release 2.2 replaces them for
  the 133 MHz grade with 0.539 ns.
- Release 2.2 keeps 0.011 ns of its own 0.55 ns skew target. Each switch branch keeps its
  spread from SRAM pin to read-back registers (up to 0.535 ns), and port 2's writer, held late
  by the hold of its SRAM's write inputs, sets the latest sink; less needs the SRAM taps split
  from their read-back registers, which costs BIST read setup (``runs/eco2.rst``, trials).
- Release 2.2's clock net that port 2's writer gate left keeps a 160 um dead-end branch on
  Metal3 to Metal5, so that Metal5 stays release 2.1's; the router would have trimmed it.
- The current check takes the narrowest shape that holds a segment's ends, so a via's metal
  inside a wider wire reads too narrow (the derivative's TopMetal1 VSS 0.406, at 1.26 um in the
  12 um ring). The error only overstates a ratio.
- The derivative's bench check took 80 s of wall time in deep-signoff-1 and up to 102 s in a
  partial run that shared the machine; its runs take about 28 s of simulation. The sign-off's
  logs give no time-out for the check, and its ``patience`` is now 4.
- The link models check the saturated free count only in small (3 buffers, at most 2 reported),
  not at the derivative's 14 and 7.
- Three mutants of the derivative survive its twelve runs. Two of them, the ingress writer's
  gate enable and a route-table gate's test enable, are caught by the own gate probe runs; the
  node's ``grant_event_q`` without reset is argued in the specification.

- The SRAMs' BIST power is an upper bound added by hand (8.27 mW each, 9.35 mW at 133.3 MHz), because their Liberty
  gives no energy for the BIST pins. The Liberty's own figure for the functional pins comes on
  top, so the power, drop and current figures are high.
- Two mutants survive in both releases. Both act only with ``test_mode`` at 1 (a clock gate's
  and a reset bypass's test enable), which the scan shift simulation covers. The case that kills
  the ``link_tx`` slot-hold mutant runs on port 1 only, with a stale link-response from a partner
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
  port-side macro pins are the earliest ``port_clk`` sinks, where the lead gains nothing. The port
  clock's skew was reported as 0.388 ns (2.0) and 0.484 ns (2.1) of the 0.6 ns limit (design
  review G1, L6), without the wires (see above).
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
  sign-off's figure within 0.01 mW (``runs/deep.rst``, ``tools/README.rst``). The report still
  runs in the layout tool, so releases are compared by one method at a time.
- In release 2.1 a mutant that inverts the route table's read-index load condition survives:
  the bench reads back only the entry it has just written, and the bench is locked. It is
  inside the bar (the release's mutants pass), and stays a listed miss. The derivative's bench
  reads entries after accesses to other entries and catches it.
- Scan capture patterns of releases 2.0 and 2.1 must be generated from their own netlists. The
  scan chains keep their 16 pins but not their order. In release 2.1 the core-side read-data
  registers load in capture only where their scanned enable is 1.
- The equivalence checks prove the netlists with ``test_mode`` and ``scan_en`` at 0, and scan
  capture is timed but not simulated. Release 1.1's capture patterns must be generated again,
  because four gates in the BIST controller's state logic are new.
- The release flow's ECO stage repairs on the router's own extraction, which reads vias at a
  tenth of the LEF's resistance. The grade's repairs on OpenROAD's extraction instead. ECO 1 needed no repair (its new paths keep 4.9 ns of setup and
  0.48 ns of hold), so its script has no repair step. An ECO that needs one must add it on the
  OpenROAD extraction that ``make timing-final`` uses.
- The router drew two untouched neighbours again (``net271``, ``net714``), so 16 nets were routed
  again for 14 touched ones.
- The bench check's time is mostly its compile: 27 s alone and 35 to 43 s inside the earlier
  whole runs; in lp-signoff-2, which shared the machine with the rebuilds of the older
  releases, it took 93 s of wall time, while its runs took 19.9 s of simulation against the
  bench's 40 s (``patience = 2`` doubles every time-out). A more heavily loaded machine could
  still time it out.
- The register bridge relies on SPI spacing (about 730 ns of margin) in every release, and the
  BIST switch-back of release 1.0 parts on 115.6 ns. Both are in the specification's known
  limitations and in the integration notes. A BIST run of either release needs a running
  ``port_clk`` to end.
- All four releases read the same ``ID`` register, so parts can only be told apart by marking.
  The derivative reads its own (0x56530002).
- The bench lets a frame start within 12 port cycles of a refusal, a figure of its own, since
  the interface specification gives none. A packet-retry right after the chip's own time-out
  link-request was not run.
- The rule that a partner's first frame comes at least 10 port cycles after ``rst_n`` rises is
  the project's and wants the customer's confirmation.
- ``runs/signoff_closing.rst`` and ``runs/clock_tree.rst`` are kept as history and carry figures of
  earlier layouts.

Records of this work
--------------------

The records are kept in ``runs/``.

.. list-table::
   :header-rows: 1

   * - item
     - record
   * - release 2.2: the port clock's cause on release 2.1, the own targets, the ECO, its trials, before and after, its sign-off runs
     - ``eco2.rst``
   * - the deep-buffer derivative: synthesis, outline, placed and routed timing, the power report's gap, its first whole run
     - ``deep.rst``
   * - ECO 1: the netlist change, the frozen and equivalence checks, timing before and after
     - ``eco1.rst``
   * - release 2.1: the power report, the layouts, hold at its cause, before and after, its sign-off run
     - ``release_2_1.rst``
   * - the 133 MHz grade: budget, reset trees, SRAM clock lead, before and after, its sign-off runs
     - ``grade_133.rst``
   * - eco1-1, signoff-5, eco1-2 and CI
     - ``release_1_1.rst``
   * - partners that send packet-retry and packet-not-accepted, and the bench's time
     - ``retry_cases.rst``
   * - the late clock switch and the review's other cases, on both RTLs
     - ``bist_switch_cases.rst``
   * - reset nets built as chains of repair buffers
     - ``reset_chains.rst``
   * - release 1.0 and its earlier items
     - ``closure.rst`` and the records it names

Layout pictures
---------------

.. image:: ../runs/routed_133_lp.png
   :width: 300
   :alt: routed chip, release 2.1

The picture is the routed chip of release 2.1 (run lp-4, the layout of lp-signoff-1 and lp-signoff-2). Release
2.0's is ``runs/routed_133.png``, release 1.0's ``runs/routed.png`` and the deep-buffer
derivative's ``runs/routed_deep.png`` (placed: ``runs/placed_deep.png``); release 1.1 differs from
1.0 by four gates, which do not show at that scale.
