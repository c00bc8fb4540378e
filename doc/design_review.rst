Design review
=============

The plan was reviewed twice before design work by reviewers who had no part in it. They were
given the requirements and the plan, worked concrete cases through it step by step, and
reported only faults they could show with a failing case. The plan was fixed after each
review. R1 to R10 come from the first review and S1 to S5 from the second, which looked again
at the crossbar handshake, the resets and the flow control after the first fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A reader offers a priority-0 head to node A, then moves its offer to node B for a new
       priority-3 head before A answers. A grants one cycle and B the next, so one packet
       streams to two links. Holding the offer instead blocks priority 3 behind a full partner.
     - serious
     - Every registered request is answered in the next cycle with a grant or a refusal, and
       the reader changes its offer only after that answer.
     - RTL assertion of one streaming node per reader; ``flow``
   * - R2
     - The only packet out (ackID 4) is accepted but its packet-accepted is corrupted. The
       time-out resends 4, the partner answers packet-not-accepted because it expects 5, and
       this repeats forever with slot 4 never freed.
     - serious
     - Packet-not-accepted and the time-out send link-request. Slots before the returned ackID
       are freed and sending resumes from it.
     - Murphi link model; ``errors`` (a dropped and a delayed packet-accepted)
   * - R3
     - For the milliseconds that SPI takes to load the route tables after reset, every packet
       is refused with packet-not-accepted and resent forever, which blocks the partner's link.
     - serious
     - A packet with an invalid route is acknowledged, dropped and counted. Packet-not-accepted
       is kept for CRC and ackID errors, packet-retry for a full buffer.
     - ``errors`` (unloaded and invalid entries, ``RX_DROPPED``, later traffic)
   * - R4
     - The SRAM's Liberty times each read port only from its own clock pin. With the collars on
       the BIST clock pins, 8 of the 16 read-back paths have no launch clock in mode ``bist``
       and the other 8 are timed with the wrong latency.
     - serious
     - Each BIST clock pin is tied to its clock net, and the port-side clock of every SRAM
       comes from a glitch-free mux that selects ``core_clk`` during BIST.
     - sign-off timing in ``bist`` with no unconstrained endpoint
   * - R5
     - Metal5 runs the same way as the Metal1 rails, so Metal5 straps reach one rail in
       thirteen, and macros turned by 90 degrees have supply stripes that no strap crosses.
     - serious
     - Every macro keeps its pin edge horizontal, rails are fed by via stacks from TopMetal1,
       and Metal5 straps run only over the macros, across their Metal4 stripes.
     - sign-off grid and IR checks; the 1.25x current-density script
   * - R6
     - A port soft reset clears the port-side free list and FIFO pointer while the core side
       keeps slots 2 and 5 queued. The next packet lands in slot 2, leaves with the old
       descriptor, and slot 2 is returned twice.
     - serious
     - A soft reset is synchronized into both domains, clears both halves of every crossing,
       and is released only after both domains have seen it.
     - ``reset_port``, ``reset_core`` at minimum length and in each cycle of a crossing
   * - R7
     - A core soft reset held in the core register file either clears itself or makes SPI
       refuse the write that would release it.
     - moderate
     - The soft-reset bits and their SPI path are reset by ``rst_n`` alone.
     - ``reset_core``
   * - R8
     - A master raises ``spi_cs_n`` 5 ns after the last clock of a write and clears the shifter
       before the core synchronizer has taken the word, so a route entry is written as 0.
     - moderate
     - Each word is copied on its last clock edge into a holding register that ``spi_cs_n``
       does not clear and passed on by a toggle synchronizer. The minimum ``spi_cs_n`` high
       time is specified.
     - ``spi`` (earliest legal deselect after every write, with read-back)
   * - R9
     - The header schedule captured the header one edge too early, a single descriptor FIFO
       needed a queue write, and a request register at the reader added a cycle. The header
       path became six or seven cycles against a limit of six.
     - moderate
     - One Gray FIFO per priority, and the request runs from the descriptor register to the
       node in one cycle. The corrected schedule takes five cycles.
     - ``FIGURE header_cycles`` in ``traffic``; placed timing of the request path
   * - R10
     - Every output drives 10 pF, but the output pad's Liberty limits its pad pin to 2.1 pF at
       the slow corner, so capacitance and slew fail at all 21 outputs.
     - moderate
     - The pad pins are listed as macro pins with that reason and held to the range of the
       delay tables, which reach 15 pF.
     - sign-off electrical checks in every mode
   * - S1
     - Node A refuses a request, but the reader's request register still holds a copy that A
       samples in the same cycle. The reader moves to node B, and A grants the late copy while
       B grants the new one.
     - serious
     - The reader holds an unchanged request, then withdraws it and waits for the answer to
       the last registered copy before it offers to another node.
     - RTL assertion of one streaming node per reader; ``flow``; ``random``
   * - S2
     - A soft reset clears the expected ackID of ``link_rx`` to 0. The partner's packet 3 was
       corrupted and refused, and its next packet is numbered 0, so the receiver accepts it
       and packet 3 is lost with the order broken.
     - serious
     - ``link_rx`` keeps its expected ackID through soft resets and BIST. After every reset
       ``link_tx`` starts with link-request and numbers from the returned ackID, freeing
       nothing. ``rst_n`` requires the partner's link to be reset too.
     - Murphi link model; ``reset_port``, ``reset_core``, ``reset_all``
   * - S3
     - A BIST start switches the SRAMs' port-side clocks while ``link_rx`` is writing a packet
       into an ingress buffer, so the write is cut and its slot is left half filled.
     - serious
     - BIST holds every link and buffer in reset from before the clock switch until after the
       switch back, and discards every buffered packet.
     - ``bist`` started in mid-traffic; ``bist_fault``
   * - S4
     - A packet-accepted reaches the core before the free count that includes the stored
       packet. The node then subtracts one packet fewer from an old count and grants a
       priority-0 packet into the partner's reserve.
     - serious
     - A packet counts against the partner from its grant until a partner count that includes
       it arrives. Every control symbol carries the free count, and the acknowledge and the
       count cross to the core as one update.
     - Murphi link model (reserve check); ``flow``
   * - S5
     - A partner frees its buffers and reports it once in a status symbol that is corrupted.
       The link is idle, nothing else is sent, and our node waits for the count forever.
     - serious
     - Every end repeats its free count at most 1,024 cycles apart, even when it is unchanged
       and the link is idle.
     - Murphi link model (progress check); ``flow`` with a dropped status

ECO 1 and the release review
----------------------------

The plan of ECO 1 (the BIST controller's acknowledge follows its clock select, the AND of the
eight switch acknowledges towards ``core_clk`` and their OR back towards ``port_clk``) was
reviewed the same way, from the specification and the ECO plan alone. E1 to E7 are its
findings. The review of release 1.0's layout gave V1, which is recorded and not fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - In RTL the eight switches are identical, so their AND and their OR are equal at every
       edge of every bench run. A selection stuck at the AND (release 1.0), an inverted
       selection or an OR built as an AND would all pass the testbench.
     - medium
     - Directed runs hold one switch's port side for 5 or 10 us, on the way back to
       ``port_clk`` and on the way to ``core_clk``, for memory 6 and memory 0.
     - ``bist_late_ack`` (four variants) on the patched RTL and the ECO's netlist; it fails on
       the release 1.0 RTL
   * - E2
     - ``port_clk`` stops during a run. No switch can return, so the acknowledge never falls and
       ``BUSY`` stays 1. The review also feared that a restart after ``CORE_RESET`` could clock
       a memory from both branches.
     - medium
     - The interface specification now says that ``port_clk`` must run during a run and that
       ``CORE_RESET`` abandons it. No RTL change: the select rises only after the fabric hold
       is acknowledged, which needs the port side, and a switch raises its stop request only
       after it has seen its port side running.
     - ``bist_port_clock_stop``, with an assertion that no switch opens both branches
   * - E3
     - ``PORT_RESET`` during a run, or a start while it is held, had no stated outcome, nor
       did the reset of the clock switches.
     - low
     - The specification states that only ``rst_n`` resets the switches. The interface
       specification's table of simultaneous requests gives both outcomes.
     - ``bist_port_reset`` (asserted before the start, in the March and in the switch-back)
   * - E4
     - The plan placed gates in free sites of a filled layout and named no extraction,
       timing, DRC, LVS or equivalence with the patched RTL.
     - low
     - The ECO script takes out only the fillers under the new gates and fills the sites they
       leave. The ECO has its own sign-off configuration with a frozen table, and equivalence
       and the RTL check compare with the patched RTL.
     - ``make eco1-signoff``; ``make eco1-paths``
   * - E5
     - Leaving test mode without ``rst_n`` leaves the switches and the controller in their
       scanned state.
     - low
     - The specification requires ``rst_n`` after test mode.
     - not simulated
   * - E6
     - The specification's switch-back text and margins no longer describe the design.
     - low
     - The specification and the integration notes describe release 1.1 and keep the margin
       for release 1.0 parts.
     - ``bist_late_ack``
   * - E7
     - A start written so that it reaches the controller in the cycle of the fabric release
       had no stated outcome.
     - low
     - A start up to and including the release cycle is ignored, and one after it starts a
       run.
     - ``bist_start_release`` (core cycles -3 to +3 around the release)
   * - V1
     - The fabric reset from ``fabric_core_rst_q`` reaches port 2's egress writer through 22
       repair buffers in series (21 buf_2, 1 buf_4), 6.30 ns of the 8.474 ns cycle, with
       1.604 ns of recovery slack at the slow corner in func and bist. The core-register reset
       reaches port 3's ingress collar through 26 buffers, 13 of them in a row, with 2.846 ns.
       A later repair that adds about six buffers to the fabric chain would use up its margin.
     - minor
     - None in the released layout, because recovery and removal are met at both corners and
       the layout is frozen. A later layout should build both reset nets as trees before timing
       repair and keep the repair from stringing them. The 133 MHz grade does, for every reset
       net.
     - ``make reset-chains``; run record "Reset nets of the released layout";
       ``make g133-reset-chains``

The plan of the 133 MHz grade (release 2.0: the release 1.1 function laid out again with the
core clock at 7.5 ns, the SRAM clock pins scheduled 0.4 ns ahead of their read-back
registers, every reset built as a tree) was reviewed from the specification and the plan
alone. G1 to G6 are its findings, with the figures of the first grade layout (g133-1) and of
its sign-off run (g133-signoff-1).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The lead sits below each clock switch, so in func the port-side macro pins are also
       0.4 ns ahead on ``port_clk``, where their reads have 12 ns of slack. An edge pad
       register at 3.1 ns against an early ingress ``A_CLK`` at 2.7 ns, with 5% OCV on 1.8 ns
       of unshared tree, would come within 0.03 ns of the 0.6 ns skew limit.
     - serious
     - None in the plan: no place below the switch keeps the lead in bist and drops it in
       func. On the layout the macro pins are the earliest ``port_clk`` sinks and the skew
       is 0.388 ns, insertion 2.271 ns.
     - ``make g133-clock-report``; sign-off ``clocks`` at the ports
   * - G2
     - The plan's budget terms give 0.14 ns on the SRAM reads, not 0.27 ns, and the 0.4 ns
       lead is a placement estimate. A routed lead under about 0.13 ns would fail all 16
       BIST reads at the slow corner.
     - medium
     - The routed lead is reported for every macro port, and the timer's slack is the
       budget. On the layout the leads are 0.31 to 0.51 ns and the worst read keeps
       0.274 ns.
     - ``make g133-sram-budget``; sign-off ``slack``; gate-level BIST with slow and fast SDF
       at 7.5 ns in the hand-off
   * - G3
     - With no RTL change, release 1.0's worst func logic path (1.129 ns at 8.474 ns) keeps
       only 0.155 ns at 7.5 ns, not 0.7 ns, and paths in bist that the lead does not help
       (collar compare, the LFSR) could miss.
     - medium
     - Release 1.0's layout was timed at 7.5 ns first: its worst logic path keeps 0.730 ns
       (0.154 ns was an SRAM read). The grade is synthesized and repaired at 7.5 ns, and its
       worst logic path keeps 0.705 ns in func and bist.
     - before-and-after table of the grade's run record; sign-off ``slack``
   * - G4
     - Hold at the read-back registers is launched by the macro clock, so it loses the lead,
       and a hold buffer on a ``DOUT`` net would land on the 6.98 ns read.
     - low
     - None needed: the macro's fastest access leaves 2.058 ns of hold at the read-back
       registers at the fast corner, and the repair put no cell on a ``DOUT`` net (access
       6.91 to 6.97 ns pin to pin).
     - ``make g133-sram-budget`` (hold column); sign-off ``slack``
   * - G5
     - If the bench kept the 118 MHz period, the BIST activity behind power, drop and current
       density would be 11.5% low at 133.3 MHz.
     - low
     - The grade's design file sets ``core_clk`` to 7.5 ns and the bench takes it; the
       BUSY window of the power analysis is 77.0 us against 93.5 us at 118 MHz, and the
       SRAMs' hand figure is 9.35 mW each.
     - sign-off ``bench``, ``power``, ``ir``; current density at the peak load
   * - G6
     - Figures of the specification stay at 8.474 ns: the clock tables, the known
       limitations and the BIST run length, which has about 7 port periods of
       synchronization and so grows by a few core cycles at 7.5 ns.
     - minor
     - The specification, interface specification and integration notes give the grade's
       figures beside the release's. The BIST run length is stated as about 86 us; no
       check counts its cycles exactly.
     - review of the documents

The plan of release 2.1 (clock gates on eight register groups, the reset taken off registers
that are never read before they are written, the ingress reader's idle address) was reviewed
from the specification and the plan alone. L1 to L10 are its findings, with what the patches
and the layout did about each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The plan says every group is closed while the fabric reset holds, but the read-data
       registers must load at every BIST read, with the fabric held in reset for the whole run.
       An enable register reset by the fabric reset would fail all eight memories.
     - medium
     - The read-data enable registers have no reset, so BIST never holds them, and the
       specification says so.
     - ``+test=bist`` and ``+test=bist_fault`` on the RTL, gate-level BIST on the final netlist
       at zero delay and with fast and slow SDF
   * - L2
     - The first list of removals took the reset off registers that drive SRAM address and
       data pins (ingress write address, slot base, header fields, the transmitter's fetch
       address), which the plan itself excludes.
     - medium
     - Those registers keep their reset in the patches; ``link_tx`` is not touched.
     - four-state check on the RTL and on the final netlist
   * - L3
     - The plan gave no idle baseline, and against the BIST run less its SRAMs the estimated
       idle saving is 23%, short of a quarter.
     - medium
     - Release 2.0's idle power was measured first on its final layout (``make
       g133-power-report``, 21.5 mW), and release 2.1 the same way: 10.5 mW (lp-4).
     - ``make lp-release-targets``
   * - L4
     - The port-side read-data enable samples the BIST pins, which come from the core domain,
       on a register that runs on ``port_clk`` outside BIST.
     - low
     - The first layouts showed the path as a 0.178 ns setup miss on ``port_clk`` that the
       constraints did not cover. The port-side read-data registers stay ungated in the patches
       (see L6), so no enable samples across clocks.
     - sign-off ``crossings`` and ``slack``
   * - L5
     - "About 4,900 pins" needs at least 700 buffers at fan-out 8, over the 697 goal, and the
       goal rests on the route table's removal alone.
     - low
     - The patches leave 4,580 pins, and the packed trees take 694 buffers (lp-4); the reset
       survey counts buffers per tree and in total.
     - ``make lp-reset-chains``, ``make lp-release-targets``
   * - L6
     - The read-data gate below each clock switch adds its delay to the deepest ``port_clk``
       sinks, and skew has 0.212 ns left (0.6 - 0.388).
     - low
     - Confirmed on the layout: with a gate below each switch the skew was 0.815 to 0.897 ns.
       The port-side read-data registers stay ungated, and large gated branches elsewhere are
       levelled with their tap's free registers by moving the gate up its tree; the skew is
       0.484 ns and the insertion 2.398 ns (lp-4).
     - ``make lp-clock-report``; sign-off ``clocks``
   * - L7
     - At fan-out 8 a gate drives at most 64 flops through one buffer level, so large groups
       take two or three levels below the gate and the enable loses more than 0.3 ns.
     - low
     - The gates move up their trees by the depth of their own branch, so the enables lose that
       depth; every enable is timed as a clock-gating check.
     - sign-off ``slack`` (gating checks) in every mode at both corners
   * - L8
     - "C4/P5 stay closed in capture" is false: their enables are scan flops, so in about half
       the capture patterns the read-data registers load the macro's output.
     - minor
     - The specification now says so; capture patterns must take those registers as unknown,
       as in release 2.0.
     - review of the documents
   * - L9
     - New registers change the scan chain table.
     - minor
     - The chains are stitched again by the flow and counted by the floorplan check.
     - ``make lp-check-floorplan``; scan shift through every chain
   * - L10
     - If the transmitter's shift word lost its reset, ``pn_tx_data`` would be unknown after
       ``rst_n``.
     - low
     - ``link_tx`` keeps every reset in release 2.1.
     - four-state check

The plan of release 3.0, the deep-buffer derivative (14 ingress slots in a 1024-word SRAM,
16-entry queues, the free count held at 7, BIST over two depths, a larger outline), was
reviewed from the specification and the plan alone, before its RTL. D1 to D10 are the findings,
with what the plan, the patches and the bench did about each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The plan took k in u_j(k) = s(j + 8k) for the word address, while it counts stream
       elements, 32 to a word. A model written from that text expects 0xF0FE6C62 at word 512 of
       memory 0 and fails a good chip, which holds 0xB996B30A.
     - medium
     - The specification states the pass in elements, with three reference words. The model's
       self-check compares words 512 to 1023 of each ingress memory with s(j + 8k) element by
       element, and a test holds the three words.
     - ``make ci-model``; the bench's check of every memory's contents after ``+test=bist``
   * - D2
     - ``partner_free - in_flight`` can fall to -7 when an acknowledge's count leaves out
       stored packets. Taken unsigned, (2 - 4) mod 8 = 6 would open every priority.
     - medium
     - The RTL of every release takes the difference as a signed 5-bit value, and the
       specification now says it is signed. No RTL change.
     - ``+test=flow``, ``+test=random``
   * - D3
     - The derivative departs from the customer's 512x32 ingress SRAM, its size of about 32,000
       cells and its die, and the plan named no configuration of its own.
     - medium
     - The specification lists the three departures and their reason. The derivative has its
       own locked limits and sign-off configuration.
     - ``signoff lock``; the derivative's whole sign-off
   * - D4
     - About 1,030 added registers of 63.5 um2 after scan, with their hold muxes, come to about
       0.10 mm2, not 0.07, and the plan did not say at which stage its 52% is counted.
     - minor
     - The basis is stated (the floorplan check on the stitched placement). The outline is set
       again from the trial synthesis and placement.
     - the derivative's trial synthesis and ``make deep-check-floorplan``
   * - D5
     - The read budget used the Liberty's raw access time. With the 5% derate the slowest entry
       is 8.10 ns, and a read needs 8.7 ns without a lead.
     - minor
     - The specification gives the derated budget. The derivative first kept the 0.4 ns SRAM
       clock lead for all eight macros (deep-1), and now leads only the ports whose reads need
       it: ingress B by 0.4 ns, ingress A for its BIST read alone, the egress macros not at all.
       Every ``core_clk`` read must keep 0.3 ns at the slow corner.
     - ``make deep-sram-budget``; sign-off ``slack`` in ``func`` and ``bist``
   * - D6
     - The supply estimate scaled current density with strap length instead of the current in
       each conductor.
     - minor
     - The estimate is given per conductor class: about 0.65 on the pad straps and at most 0.76
       over an ingress macro. No failing case. The layout read 0.830 on a 1 um TopMetal1 VSS
       segment by the east VSS pad (deep-signoff-1). That reading was the project's current
       check taking a slanted analysis segment at the 1 um thickness of an IO filler's pin
       instead of the 18 um bus that it runs along. Corrected, the worst of that analysis is
       0.703 on the cell rails, within the derivative's own target of 0.75.
     - ``make deep-peak-load``, per rail and layer
   * - D7
     - The interface said a partner is held back only while 7 or fewer slots are free. A partner
       subtracts its packets in flight from the capped count, so with 14 free and 4 in flight at
       priority 0 it holds back.
     - minor
     - The interface now says the cap holds a partner to what 7 free slots allow.
     - review of the documents; the fill and drain cases of ``+test=flow``
   * - D8
     - The run length was stated to the cycle, though the fabric hold and the clock switches
       run partly on ``port_clk``, and release 2.1's run was given at the wrong clock.
     - minor
     - The documents give about 22,700 cycles (0.19 ms), and the bench checks the run from the
       start write to the first link-request after it within 1% (22,722 cycles measured).
     - ``+test=bist``
   * - D9
     - The protocol models were not run with a capped count.
     - minor
     - ``make model`` also checks the link model with a receiver that reports at most 2 of its
       3 free buffers. It passes, and a copy that reports 2 with none free fails with "flow-control
       reserve entered".
     - ``make model``
   * - D10
     - The plan had no scan chain table for the derivative.
     - minor
     - The specification says that the table comes from the derivative's own stitching, about
       600 registers a chain.
     - ``make deep-check-floorplan``; scan shift through every chain

Release 2.2, the metal-only clock ECO
-------------------------------------

Release 2.2 changes only metal and vias of release 2.1: port 2's writer clock gate takes its
clock one buffer earlier, detours delay the port-side SRAM switch branches, and four register
outputs get detours for hold (run record "Release 2.2"). It had no outside review. M1 to M6 are
the ECO's hazards, listed before its first whole sign-off run, with the run that covers each.
eco2-signoff-1 is the record run in the working build and eco2-signoff-2 the release run from
a fresh clone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - hazard
     - severity
     - what the ECO does, or why nothing
     - covered by
   * - M1
     - Hold on the moved sinks: the writer's registers come earlier and launch into their
       SRAM's write inputs, whose library hold time is 0.85 ns; the gate's new wire loads the
       south-east H-tree buffer, so its registers come later and paths into them lose hold.
     - high
     - Detours on two address registers (0.015 ns before them) and on the launching registers
       of two synchronizers timed in scan shift (0.019 ns). Every hold path at the fast corner
       keeps at least 0.027 ns by the project's timing, as release 2.1's 0.028.
     - sign-off ``slack`` (hold, every mode, both corners); ``make eco2-sram-budget``
       (input hold of every SRAM port)
   * - M2
     - The BIST reads: a detour below an SRAM tap would take lead from a read at 7.5 ns, and
       egress ports 0 and 2 keep only 0.317 and 0.328 ns.
     - high
     - The detours sit above the taps, on the delay chain that the SRAM pin and its read-back
       registers share, so each branch moves as a whole and the reads keep release 2.1's
       figures.
     - ``make eco2-sram-budget`` with its 0.2 ns floor; sign-off ``slack`` in ``bist``; the
       timed BIST runs of the hand-off at both corners
   * - M3
     - The shift clock uses the same tree from the ``port_clk`` pad, so every moved sink
       moves in scan shift too, at 25 MHz, with lockup latches where a chain changes tree.
     - medium
     - No chain order or lockup changes. The shift hold paths were timed after each trial;
       the synchronizer paths above were the only ones that the ECO took under 0.028 ns.
     - sign-off ``slack`` in ``shift``; ``make eco2-scan-shift`` and the timed scan-shift runs
       of the hand-off
   * - M4
     - The clock switches: the detours lie between a switch's OR gate and its SRAM tap, and
       the writer gate takes a new clock net, so a switch's handshake or a gate's enable
       could see a new skew.
     - medium
     - No switch or gate changes its cell, enable or select. The detours delay ``core_clk``
       in BIST by the same amount as ``port_clk`` in ``func``.
     - sign-off ``slack`` (gating checks) and ``clocks``; the nine clock-switch runs on the
       final netlist (``bist-hook-gate``); the timed BIST runs
   * - M5
     - The net that the gate leaves keeps a dead-end branch on Metal3 to Metal5 (160 um),
       which the router would trim and which could break an antenna, spacing or density rule
       once its pin is gone.
     - medium
     - The branch is the released metal, less the Via1, Metal2 and Via2 over the gate; it
       stays tied to its driver, so it carries no floating charge, and its capacitance is
       what release 2.1's timing already had.
     - sign-off ``routing``, ``antenna``, ``drc`` (density included) and ``lvs``; the frozen
       layers Via4 to TopMetal2
   * - M6
     - A base layer or an upper metal changes through fill or a moved cell, which would make
       the ECO more than metal-only.
     - high
     - No cell is added, removed, resized or moved; fill is redone from the merged GDS with
       release 2.1's passes, which changes it only near the new wires.
     - sign-off ``frozen`` (base layers, logic, Via4 to TopMetal2); ``make eco2-layer-masks``
       (every layer but Via1 to Metal4 held, and its bad case)

Release 2.3
-----------

The plan of release 2.3 (a metal-programmable revision register, spare-cell islands, and a clock
OR of its own for each port-side SRAM) was read, with the specification, by one reviewer who had
no part in it. P1 to P15 are the findings, with what the plan, the layout scripts and the checks
did about each. Run b-1 is the release's first layout, b-signoff-2 its record run and b-signoff-3 its release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The island count rests on four islands near each site, which the model checks only at
       its own grid points. The layout places islands differently, and the reach check measures
       only the nearest island, so a reader could find too few MUX2 within 500 um.
     - major
     - The specification states the supply rule on the placed design, and a check measures it
       on the final DEF from each change's registers found by name. Run b-1 met every change,
       with port 1's reader taking its farthest MUX2 at 498 um, so the mix and pitch stay.
     - ``make b-spare-supply``; ``make b-spare-supply-bad`` (twice the demand must fail)
   * - P2
     - Release 2.1's change touched all four readers at once, and islands between readers 2 and
       3 are near both. Sizing each site alone counts those spares twice.
     - medium
     - One change draws on the union of its sites' islands, each spare counted once and handed
       out nearest first.
     - ``make b-spare-supply``
   * - P3
     - The plan expected a BIST lead of about 0.4 to 0.5 ns with no upper bound. Run b-1's
       leads are 0.879 to 1.045 ns, which takes setup from the collar's inputs into the SRAM,
       and the glitch argument's "under a nanosecond" does not hold.
     - medium
     - The specification gives the lead's floor (about 0.26 ns), its ceiling from the collar's
       input setup, what to add on which branch past either, and run b-1's figures. The glitch
       bound is now the longest branch (1.045 ns) against 35 ns.
     - sign-off ``slack`` in ``bist`` at both corners; ``make b-sram-budget``; the clock tree
       log's macro-switch table
   * - P4
     - Not only the ingress SRAM's write inputs lose their capture lead. The egress SRAM's port
       B inputs from ``link_tx`` do too, and so does every port-side SRAM input in ``shift``.
     - medium
     - The specification names all of them. The hold buffers that they need are counted in the
       record run's census, because only a routed layout gives that count.
     - sign-off ``slack`` (hold) in ``func`` and ``shift`` at the fast corner; b-signoff-2 (the record run) and b-signoff-3 (the release run)
   * - P5
     - 9,100 um2 is left for the delay chains and the hold buffers with no estimate, the start
       point is an area-recovered figure, and the bound's derivation is not given.
     - medium
     - The specification derives the bound (880,000 um2 plus about 1.5%, 13,000 um2) and gives
       run b-1's measured 882,970 um2 with every item in it, 10,030 um2 under the bound.
     - sign-off ``cell_area_um2``; b-signoff-2 and b-signoff-3
   * - P6
     - A spare flop's reset tied to the nearest reset net can come from another clock domain and
       fail recovery or go metastable at release.
     - medium
     - The reset is that of the flop's own clock domain, chosen by function, and the ECO's
       sign-off times recovery and removal on it.
     - the ECO's sign-off ``slack``; the ECO's record
   * - P7
     - A ``port_clk`` ECO flop adds a load and a long wire to a leaf, and run b-1's skew of
       0.451 ns leaves only 0.049 ns under the own target.
     - medium
     - The 0.1 ns between the own target and the specification's cap is stated as the headroom
       for such a change. The ECO picks the leaf nearest the middle of the skew window and times
       skew and insertion again on its own database.
     - the ECO's clock report against 0.6 ns and 3.5 ns
   * - P8
     - Nothing keeps other nets' Metal2 off a bit's unused tie pin, and nothing checks the bit
       nets' layers after routing. In run b-1 ``net5853`` crossed bit 3's unused pin.
     - medium
     - The layout puts a Metal2 blockage over every unused tie pin, and a check reads the final
       DEF. The new layout (the same flow with the blockage) passes it. A flip trial on a copy
       of the routed database is not done yet.
     - ``make b-revision-layers``; ``make b-revision-layers-bad`` (bit 0 on Metal3 and a
       neighbour's wire over its pin must fail)
   * - P9
     - Earlier releases read 0xFFFFFFFF at 0x0006 while the core is in reset, which a driver
       could decode as a revision, and "metal revision" means the minor number.
     - minor
     - The interface specification gives software one rule and defines the fields as the
       release's major and minor numbers.
     - the bench's read of 0x0006 in core reset
   * - P10
     - The hold target is stated only by the trim's own timing, so verification has no sign-off
       figure.
     - minor
     - The target keeps 0.05 ns by the trim's timing, hold repair aims at 0.1 ns, no end is
       exempt, and the sign-off figure is the one that the record run, b-signoff-2, shows.
     - sign-off ``slack`` (hold); b-signoff-2 and b-signoff-3
   * - P11
     - Three own targets have no written reason, and the hold margin's reason covers only
       detours.
     - minor
     - Each target now has a sentence of reason, and the hold margin also covers the long wires
       of a spare-cell fix.
     - none needed
   * - P12
     - "20 spare inputs" counts the flop's clock pin, and the reach target's rounding from 411 um
       to 420 um is not stated.
     - minor
     - Both corrected. The three ties hold 19 inputs.
     - none needed
   * - P13
     - The plan drops the drive strength from spare names, while the layout keeps it, so an ECO
       written from the plan finds no spare.
     - minor
     - The plan follows the layout (``spare_r2c3_mux2_1_0``). The reach check failed to read
       these names and was corrected.
     - ``make b-spare-reach``; ``make b-spare-supply``
   * - P14
     - The plan can be read as leaving the spare flops on the clock root.
     - minor
     - The specification says that they are balanced sinks of ``core_clk`` and end on its leaf
       nets.
     - sign-off ``clocks``; b-signoff-2 and b-signoff-3
   * - P15
     - The plan did not say how the modes treat ``u_macro_clock_or``.
     - minor
     - One paragraph gives the case in each mode, as the constraints already set it.
     - sign-off ``slack`` and ``clocks`` in every mode
