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
