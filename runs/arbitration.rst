Releases 2.4 and 3.1: the crossbar's arbitration mended
=======================================================

Releases 2.3 and 3.0 carry the crossbar node and ingress reader of release 2.1, and with them two
faults in which packet a node takes next. Every packet still arrived intact and in its flow's
order. Releases 2.4 and 3.1 mend both with one patch to ``xbar_node``, the same in ``c/series``
and ``deep_b/series``, and are laid out again from synthesis with the settings of the release
before. Figures name their runs (``runs.csv``).

Cause
-----

*The reader just served missed the next arbitration.* The node arbitrated again in the cycle
after ``take_last``, from requests registered while the granted reader was still streaming its
last word. The reader leaves ``STREAM`` for ``SELECT`` only after that word and drives
``req_valid`` only in ``SELECT``, so its next head reached ``req_valid_q`` one cycle after that
arbitration, and any other waiting reader won whatever the two priorities were. With seven
priority-3 packets from port 0 and seven priority-0 packets from port 1 waiting for port 3,
port 3 sent ``3 0 3 0 3 0 3 3 3 3 0 0 0 0``.

*One round-robin pointer served every priority.* ``last_granted_q`` was set at every grant, so
each priority-3 grant to port 1 made port 2 the first candidate at priority 0 again, and port 3
waited at priority 0 until port 2 had nothing left.

Fix
---

The node skips arbitration in the cycle after ``take_last`` (``settle_q``), when the last word is
in its output register, and grants again in the next cycle, when the reader's next head is in
``req_valid_q``. We chose this over an earlier offer from the reader, because it leaves the
reader's offer protocol and prefetch as they are. It costs one idle cycle between two packets of
a node: two instead of one. A packet still takes its word count plus 2 cycles (68 for a 66-word
packet), the header is still written 5 cycles after its descriptor is visible, and two packets
no longer share a busy cycle. The node keeps ``last_granted_q`` for each priority, moved only by
a grant at that priority, each reset to port 0, so port 1 comes first after a reset. An
assertion requires the winner's priority to be the highest one offered. The reference model
(``model/switch.py``) keeps a pointer for each priority too, and its new test fails on the old
model.

Tests
-----

Both cases from the interface specification's simultaneous-requests row run at the end of the
bench's ``flow`` run, each after a pin reset, so that each part keeps twelve runs (the sign-off's
design check allows no more). They also stand alone as ``+test=arbitration_priority`` and
``+test=arbitration_round_robin``. ``make c-arbitration-before`` and
``deepb-arbitration-before`` run both on the part's sources with ``xbar_arbitration.patch``
taken off again and require both to end with BENCH FAIL. With an empty patch taken off the
target fails, because the cases pass.

=========================  ===========================================  ===========================================
case                       node of releases 2.3 and 3.0                 node of releases 2.4 and 3.1
=========================  ===========================================  ===========================================
priorities sent by port 3  ``3 0 3 0 3 0 3 3 3 3 0 0 0 0``, BENCH FAIL   ``3 3 3 3 3 3 3 0 0 0 0 0 0 0``, pass
source ports at port 0     ``2 1 2 1 2 1 2 1 2 1 2 1 3 1 3 1 ...``,      ``2 1 3 1 2 1 3 1 2 1 3 1 ...``, pass
                           BENCH FAIL
=========================  ===========================================  ===========================================

The orders are the same on both parts. The round-robin case sends one priority-3 packet from port
1 after each priority-0 packet that leaves port 0, twelve in all.

Layouts
-------

Release 2.4 (``make c-TARGET``, ``build/g133c``) is c-1, release 2.3's settings on the new
netlist. It met every own target at the first layout.

Release 3.1 (``make deepb-TARGET``, ``build/deepb``) took five layouts:

=========  ===============================================  ========  ========  =========  ==========
layout     change                                           skew      A read    slew       result
=========  ===============================================  ========  ========  =========  ==========
deepb-1    release 3.0's settings                           0.510     0.355     --         skew over
deepb-2    ingress A lead 0.24 ns on every port             0.431     0.294     --         read under
deepb-3    lead 0.28 ns, switch groups to the latest end    0.444     0.356     6 pins     slew over
deepb-4    repair_design in the routed ECO, 10% margin      --        --        6 pins     slew over
deepb-5    the test inputs freed for that repair            0.445     0.356     met        release
=========  ===============================================  ========  ========  =========  ==========

(``port_clk`` skew over every sink on the extracted wires, own target at most 0.50 ns; the worst
ingress A read in ``bist`` at the slow corner, own floor 0.3 ns; slew at the slow corner.)

In deepb-1 the clock step's switch groups took whole 0.13 ns delay steps, rounded up. Port 2's
ingress group needed 4.8 steps and took 5, the other seven took 6, so it ended 0.05 to 0.10 ns
below them, and its ``A_CLK`` pin, 0.37 ns ahead of the group's registers, was the earliest sink
at 2.730 ns, 0.093 ns ahead of the next::

    port_clk     6669     0.000     2.730     3.240     0.510  FAIL, limits 3.5 and 0.50
               earliest u_core.g_port[2].u_ingress_buffer.u_sram/A_CLK

A shorter A lead (deepb-2) dropped a whole step of port 2's lead chain and left its read at
0.294 ns, while the other ports' pins hardly moved. deepb-3 keeps release 3.0's leads, and a
switch group whose rounded-up end lies more than half a step below the latest such end takes one
step more (``CLOCK_SWITCHES_TO_LATEST``), so port 2's group took 6.

deepb-3 then failed the sign-off's slew check at the slow corner in every mode: an ``inv_1`` of
the ``test_mode`` tree, left by an earlier timing repair, drove the test enables of port 2's and
port 3's clock-switch gates::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst
        u_core.g_port[2].u_ingress_clk_mux.u_port_gate.u_gate/SCE 2.557 ns (at most 2.507)

Every mode holds ``test_mode`` and ``scan_en`` by case analysis, so no repair in the flow saw
those nets. A ``repair_design`` with a 10% margin in the routed ECO (deepb-4) mended two other
nets and not this one. In deepb-5 the ECO frees the test inputs from case analysis for that
repair alone (``ECO_SLEW_MARGIN``), and the sign-off's electrical check passes 28 of 28.

Both new settings are off for the earlier releases, whose stages run as before.

Before and after
----------------

=====================================  ============  ============  ============  ============
figure (release run)                   2.3           2.4           3.0           3.1
=====================================  ============  ============  ============  ============
setup, slow corner (ns)                0.360         0.318         0.342         0.358
hold, every mode and corner (ns)       0.051         0.050         0.050         0.051
``port_clk`` insertion (ns)            3.166         3.088         3.113         3.264
``port_clk`` skew, every sink (ns)     0.451         0.498         0.479         0.445
worst SRAM read (ns)                   0.360         0.317         0.339         0.356
power in the BIST run (mW)             117.52        117.70        110.02        110.01
drop at 1.25 x, VDD / VSS (%)          1.174/0.991   1.171/1.003   1.133/0.942   1.125/0.947
supply current, worst ratio            0.649         0.648         0.705         0.727
cell area (um2)                        882,969       884,135       1,003,030     1,006,928
logic cells                            33,052        33,126        38,208        38,632
registers in the scan chains           8,499         8,527         9,703         9,731
=====================================  ============  ============  ============  ============

(2.3 from b-signoff-3, 2.4 from c-signoff-1, 3.0 from deep-signoff-3, 3.1 from deepb-signoff-1.)
The 28 new registers of each part are the seven of each node. Release 2.4's worst read is port
3's ingress B at 0.317 ns, and its skew runs from a synchronizer of port 1's descriptor FIFO
(2.589 ns) to a read-back register of port 3's ingress buffer (3.088 ns).

Sign-off runs
-------------

c-record-1 and deepb-record-1 ran ``signoff run --record --only`` design, bench, size,
placement, routing, power, ir, slack, sdc, constrained, exceptions, corners, parasitics, clocks
and electrical on the working builds of c-1 and deepb-5, and wrote 17 and 20 rows of
``runs/signoff.csv``. Coverage and mutants ran apart on the same sources: 98.1% of lines and
98.0% of branches, 27 of 30 and 20 of 20 mutants for release 2.4 (survivors 9, 18 and 24, as
release 2.3), and 27 of 30 and 20 of 20 for release 3.1 (survivors 9, 18 and 23, as release 3.0,
whose 18 and 23 the gate probe runs kill).

The release runs, each in a fresh clone with an empty build and ``HOME``:

- c-signoff-1: ``make c-signoff THREADS=8 SIGNOFF_FLAGS=--release`` at ``5b628b9``, 2,904 s.
  ``SIGNOFF PASS vergennes_133_c: 30 passed``, the figure record 19 of 19 and the goals 7 of 7
  among them. Every own check passed, and the hand-off manifest reads ``commit 5b628b9..., clean``.
  Final DEF ``28359018e43f...``, the same as the working build's.
- deepb-signoff-1: ``make deepb-signoff THREADS=8 SIGNOFF_FLAGS=--release`` at ``bb99dba``,
  3,189 s. ``SIGNOFF PASS vergennes_deep_b: 30 passed``, with the figure record and the outline
  goal. Every own check passed, the gate probe mutants failing as they must, and the manifest
  reads clean. Final DEF ``37a6d37a9656...``, the same as deepb-5's in the working build.

Both ran DRC with 591 rules, since ``--release`` leaves out the kit's extra rules above 10,000
cells.

CI and the releases
-------------------

ci-clean-17 (``.ci/run`` from a fresh clone at ``74ff3c2`` with an empty ``HOME``,
``THREADS=4``, beside the release runs) passed 22 of 22 steps in 3,493 s, with the bench,
layout, equivalence, early and floorplan steps of releases 2.4 and 3.1. ci-clean-18, the same
at ``b41041b`` with ``THREADS=8``, passed 22 of 22 in 1,975 s.

releases-10 (``make releases`` in a fresh clone at ``cb16f9f``, 1,433 s) rebuilt all nine final
DEFs byte-identical to ``runs/release_defs.sha256``, so the layout scripts that now hold the
two settings of release 3.1 still build every earlier release as it was released.

Not run
-------

- The kit's extra DRC rules in a whole run of either new release, and on release 3.1 at all. On
  release 2.4, c-drc-1 (``signoff run --only drc`` without ``--release`` on the working build's
  GDS of the same final DEF, 6,348 s) ran all 863 rules and passed.
- A timed simulation of the two arbitration cases. Untimed, they ran on the synthesized and the
  final netlists of both parts inside the ``flow`` run, from three random starts and from all
  ones (the sign-off's gatesim check, 24 of 24 in each release run).
- A metal trial on release 2.4. Its revision ties and spare islands are release 2.3's, placed by
  the same script, and its revision-layers check passed.
