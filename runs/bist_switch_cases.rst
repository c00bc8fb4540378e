BIST switch-back with one late acknowledge
==========================================

The run ``+test=bist_late_ack`` holds the port-side stop request of port 2's egress clock switch
(memory 6) at 1 for 10 us from the core edge at which the BIST controller drops its clock select,
and then releases it. While it is held, that buffer's port gate stays closed and its switch keeps
its acknowledge set. Before the run each partner queues a packet and holds it until the chip's
link-request after BIST, so four packets pass through egress buffer 2, two of them in one stream,
and one enters port 2 for port 3. The run checks that the fabric hold, ``DONE`` in ``BIST_STATUS`` and
the first frame of every link come at least 15 core cycles after memory 6's acknowledge falls,
that the held packets arrive intact and in order, and that later traffic and the port counters
are clean. The hook uses internal names, so the bench is built with ``BIST_LATE_ACK_RTL`` or
``BIST_LATE_ACK_NETLIST`` (``make bist-late-ack-rtl``, ``make bist-late-ack-gate``), and the run stays
out of the design file. Built without either, the run fails at 4.4 us with its own message.

Release 1.0
-----------

The controller waits for the AND of the eight acknowledges to fall, which happens at the first
switch back on ``port_clk``. It released the fabric 237 ns after the select fell, 9.9 us before
memory 6's switch returned, and the next status read already showed ``DONE`` and ``PASS``:

.. code-block:: text

    CHECK FAILED at 153085000 ps: bist_late_ack: BIST_STATUS 00000006 read at 153085.2 ns, while memory 6's switch is still off port_clk
    CHECK FAILED at 160115000 ps: bist_late_ack: fabric hold fell at 150122.5 ns, 9940.0 ns before memory 6's switch was back on port_clk and 15 core cycles more (160062.5 ns)
    CHECK FAILED at 160115000 ps: bist_late_ack: port 2 began a frame at 150216.9 ns, before memory 6's switch was back on port_clk and 15 core cycles more (160062.5 ns)
    CHECK FAILED at 163327000 ps: port 2 sent a frame starting with 6
    CHECK FAILED at 166467000 ps: port 2 sent ackID 5 while the partner expected 4
    CHECK FAILED at 241225000 ps: port 2 TX_RETRANSMITS is 3, expected 0

The first packet into egress buffer 2 (packet 7, port 3 to port 2) was in the chip by 152.08 us.
Port 2's transmitter started its frame at 152.54 us while the read port of that buffer had no
clock, and held the strobe for 540 nibbles until 163.34 us, with 694F25C3 as its first word. That
frame used ackID 4, so the partner refused the next one and the link recovered through
link-request. Packet 7 arrived intact at 171.57 us after three retransmissions, and no packet
was lost or duplicated. A longer hold, or a transmitter that does not stall, could end
differently. The synthesized release netlist gives the same failures at the same times. Only
memory 6's clock returns 20 ns earlier there, because a released net takes its driver's value
at once, while the RTL register keeps the forced value until its next clock edge.

With the switch-back acknowledge
--------------------------------

The ECO's patch makes the controller's acknowledge the OR of the eight on the way back. The
hold then fell 144 ns (17 core cycles) after memory 6's acknowledge, the four links began their
link-requests 97 ns later, and every held packet went through without an error or retry.

.. list-table::
   :header-rows: 1

   * - event, ns after the select fell
     - release 1.0
     - patched RTL
   * - first acknowledge of the other seven fell
     - 93.2
     - 93.2
   * - fabric hold fell
     - 237.3
     - 10194.2
   * - first frame on each link began
     - 331.7
     - 10291.7
   * - forced stop released
     - 10000.0
     - 10000.0
   * - first edge of memory 6's clock
     - 10031.7
     - 10031.7
   * - memory 6's acknowledge fell
     - 10050.2
     - 10050.2
   * - first status read with ``DONE`` ended
     - 3200.0
     - 12950.0
   * - packet 7 in the chip, then delivered at port 2
     - 2191.7, 21681.7
     - 12151.7, 14121.7
   * - port 2 ``TX_RETRANSMITS`` at the end
     - 3
     - 0
   * - verdict
     - BENCH FAIL
     - BENCH PASS


Each run takes 2 to 3 s of wall time for 250 us of simulated time, on the RTL and on the netlist.

The other review cases
----------------------

All runs build the bench with ``BIST_LATE_ACK_RTL`` (RTL) or ``BIST_LATE_ACK_NETLIST`` (flat netlist)
and stay out of the design file. Built without either, each run fails at 4.4 us with its own message
(checked for ``bist_port_clock_stop``). The targets in sim.mk are ``bist-late-ack-*``, ``bist-port-clock-stop-*``,
``bist-port-reset-*``, ``bist-start-release-*``, and ``bist-hook-rtl`` / ``bist-hook-gate`` for all nine.
``make eco1-hooks`` runs all nine on the patched RTL, ``make eco1-hooks-gate`` on the ECO's
final netlist and ``make eco1-hooks-release`` runs the late switch-back on the release 1.0 RTL,
where it must fail. The released netlist below is the synthesis of release 1.0. Each run takes 2 to 5 s of wall time on RTL
and 3 to 11 s on the netlist. The nine runs take 11.5 s (patched), 9.8 s (released) and 19.4 s
(netlist) with four at a time.

.. list-table::
   :header-rows: 1

   * - run
     - patched RTL
     - released RTL
     - released netlist
   * - ``bist_late_ack`` (memory 6 late back)
     - PASS
     - FAIL (9 checks)
     - FAIL (9 checks)
   * - ``bist_late_ack +late_memory=0``
     - PASS
     - FAIL (73 checks)
     - FAIL (73 checks)
   * - ``bist_late_ack +late_memory=0 +late_ack_forward``
     - PASS
     - PASS
     - PASS
   * - ``bist_late_ack +late_ack_forward`` (memory 6)
     - PASS
     - PASS
     - PASS
   * - ``bist_port_clock_stop``
     - PASS
     - PASS
     - PASS
   * - ``bist_port_reset +port_reset_case=a``, ``b``, ``c``
     - PASS
     - PASS
     - PASS
   * - ``bist_start_release``
     - PASS
     - PASS
     - PASS


Late switch, forward and back (finding 1)
-----------------------------------------

For the forward direction the bench holds one switch's synchronized stop request at 0 for 5 us
from the select's rise, so that its port gate stays open on ``port_clk``. The other seven
acknowledges rose 68 to 76 ns after the select. The held one rose 51 to 59 ns after the force
was released, ``bist_en`` one core cycle later and the first element one cycle after that. The run
ends with PASS, and every memory holds its pseudo-random image. The released design passes as
well, because the AND is used in that direction in both designs. The run would fail the mutant
that uses the OR towards ``core_clk``.

Back towards ``port_clk``, memory 0 (port 0's ingress buffer) held for 10 us fails the released
design in the same way as memory 6 does. The fabric hold fell 9,940 ns before the switch came
back. Port 2 then sent a cut frame of 1,028 nibbles and a wrong ackID 14 times, one packet was
accepted and never delivered, and 18 packets were still unsettled at the end:

.. code-block:: text

    CHECK FAILED at 160115000 ps: bist_late_ack: fabric hold fell at 150122.5 ns, 9940.0 ns before memory 0's switch was back on port_clk and 15 core cycles more (160062.5 ns)
    CHECK FAILED at 174947000 ps: port 2 sent a malformed control symbol (1028 nibbles, body ca08)
    CHECK FAILED at 178087000 ps: port 2 sent ackID 6 while the partner expected 5

Stopped port_clk (finding 2)
----------------------------

``port_clk`` was stopped in element 6 with every acknowledge at 1. At 202.6 us after the start
``BUSY`` was still 1, with the controller in its switch-back state and every acknowledge still at
1. Writing ``CORE_RESET`` 1 and 0 gave ``BIST_STATUS`` 0 and ``STATUS`` 4 (``FABRIC_IN_RESET`` alone).
The eight acknowledges stayed at 1, because only ``rst_n`` resets them. A new start with
``port_clk`` still stopped left the controller waiting for the fabric hold, with the select at 0
and every gate closed, so the March did not start. After ``port_clk`` restarted, the run ended
with DONE and PASS, the assertion on the two branch enables never fired, and one packet each way
passed. This is the same on all three designs. The review's case B does not occur here,
because the controller raises the select only after the fabric hold is acknowledged, and that
needs the port side. The bench allows a cut frame for 2 us after the restart, because the port
side sees the new run's hold only then. No check shows that the eight stale acknowledges clear
before the select rises. That margin was not measured.

PORT_RESET and BIST (finding 3)
-------------------------------

In all three cases the run ends with DONE and PASS and no FAIL bit. With PORT_RESET asserted in
the March (b) or in the switch-back wait (c), ``BUSY`` lasted 11,449 core cycles against 11,451
in a plain run, and ``STATUS`` read 6 after DONE (``PORT_IN_RESET``, ``FABRIC_IN_RESET``). That matches
the reading in which the switches follow ``rst_n`` alone. In case (a), with PORT_RESET asserted
before the start, the run was 10 cycles shorter, because the fabric was already in reset. The
specification gives no outcome for this, so the bench prints it as a note. In case (c) the
request reached the core 42 ns after the select fell, with the hold still set.

Start around the release (finding 7)
------------------------------------

The last SCLK edge of the start write is held and released at a chosen core edge. The start
reaches the controller 6 core edges after that SCLK edge. Offsets -3 to 0 were ignored, with
``BIST_STATUS`` 6 and ``BUSY`` 0. Offsets +1 to +3 started exactly one run each, which then ended
with PASS. A start taken at the release edge itself (offset 0) is ignored. The specification
gives no outcome for that, so the run prints it as a note. The whole sweep is eight BIST runs,
4.7 s on the patched RTL and 10.7 s on the netlist.

Findings and runs
-----------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - 1 RTL cannot see the change
     - ``bist_late_ack``, ``+late_memory=0``, ``+late_ack_forward`` on memories 0 and 6
   * - 2 stopped ``port_clk``
     - ``bist_port_clock_stop``
   * - 3 ``PORT_RESET`` during a run
     - ``bist_port_reset``, cases a, b, c
   * - 4 layout and sign-off steps
     - none (the ECO's sign-off run)
   * - 5 leaving test mode without ``rst_n``
     - none
   * - 6 specification text
     - none (documents)
   * - 7 start in the release cycle
     - ``bist_start_release``


Not run
-------

No SDF-timed run was made. The switch-back hook covers memories 0 and 6 only, with one hold
length each, and port clocks other than 50 MHz were not tried. A start while ``PORT_RESET`` is
held is covered only by case (a). ``SYMBOL_ERRORS`` is not checked by the late-switch run. The
outcomes that the specifications did not state when these runs were written (``PORT_RESET``
during a run, a start in the release cycle, the need for a running ``port_clk``) are now in
the specification and the interface specification, as the runs found them. The runs on the
ECO's final netlist are part of ``make eco1-signoff``, whose record is "ECO 1".
