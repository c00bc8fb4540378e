Vergennes-SW interface
======================

This page is what a board designer or a testbench sees of Vergennes-SW: its pins, the link
protocol on each of the four ports, the SPI register port and the registers behind it. Every
rule that a check needs is stated here once. The inside of the chip is described in the
specification.

Pins
----

All signal pins are 3.3 V pads. Inputs go through ``sg13g2_IOPadIn``, outputs through
``sg13g2_IOPadOut16mA``. Every output drives up to 10 pF.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``pn_rx_data[3:0]``, n = 0..3
     - in
     - ``port_clk``
     - receive nibble of port n; scan data in during shift
   * - ``pn_rx_frame``
     - in
     - ``port_clk``
     - receive frame strobe of port n
   * - ``pn_tx_data[3:0]``
     - out
     - ``port_clk``
     - transmit nibble of port n; scan data out during shift
   * - ``pn_tx_frame``
     - out
     - ``port_clk``
     - transmit frame strobe of port n
   * - ``core_clk``
     - in
     - n/a
     - core clock, 118 MHz (8.474 ns), or 133.3 MHz (7.5 ns) in the grade
       (releases 2.0 to 2.4)
   * - ``port_clk``
     - in
     - n/a
     - link clock from the board, 50 MHz; scan clock (25 MHz) in test mode
   * - ``spi_sclk``
     - in
     - n/a
     - SPI clock, up to 20 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, low outside a read's data phase
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation; 1 selects scan test
   * - ``scan_en``
     - in
     - ``port_clk``
     - scan shift enable, used only with ``test_mode`` at 1

The chip also has four core VDD/VSS pad pairs (one a side) and two I/O supply pairs (east and
west). ``test_mode`` and ``scan_en`` must be held at 0 in normal operation.

Link timing
~~~~~~~~~~~

The links are system-synchronous to ``port_clk`` as it arrives at the board. The partner drives
``pn_rx_data`` and ``pn_rx_frame`` between 2 ns and 10 ns after the rising edge of
``port_clk`` at the chip's pin, and the chip samples them on the next rising edge. The chip
drives ``pn_tx_data`` and ``pn_tx_frame`` from the rising edge, valid at most 8 ns before the
next rising edge at its pin into 10 pF, and holds them at least 0 ns after it.

Link protocol
-------------

Framing
~~~~~~~

Each direction carries a sequence of frames. A frame is a run of nibbles, one per
``port_clk`` cycle, during which the frame strobe is high. Frames are separated by at least one
cycle with the strobe low, and the data pins are ignored while it is low. A 16-bit or 32-bit
field is sent most significant nibble first. There are two kinds of frame, told apart by their
first nibble: a control symbol (``0xC``) and a packet (``0xA``).

The CRC is CRC-16-CCITT: polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, no
reflection and no final inversion (its check value over the ASCII string "123456789" is
0x29B1). It is computed over every nibble of the frame ahead of the CRC, most significant bit
first, and sent most significant nibble first.

Control symbols
~~~~~~~~~~~~~~~

A control symbol is 8 nibbles: a 16-bit body followed by its CRC.

.. list-table::
   :header-rows: 1

   * - body bits
     - field
     - values
   * - 15:12
     - marker
     - 0xC
   * - 11:8
     - type
     - 0 packet-accepted, 1 packet-retry, 2 packet-not-accepted, 3 status, 4 link-request,
       5 link-response; others are invalid
   * - 7
     - reserved
     - 0
   * - 6:4
     - ackID
     - as in the rules below; 0 in status and link-request
   * - 3
     - reserved
     - 0
   * - 2:0
     - free buffers
     - the sender's free receive buffers, 0 to 7

Every control symbol carries the sender's current free-buffer count. A receiver discards a
control symbol whose length is not 8 nibbles, whose CRC is wrong, or whose type is invalid,
and counts it in ``SYMBOL_ERRORS``. Reserved bits are sent as 0 and ignored on receipt.

Packets
~~~~~~~

A packet is a 32-bit header, 1 to 64 payload words of 32 bits (4 to 256 bytes), and the
CRC: 8(k + 1) + 4 nibbles for k payload words, so 20 to 524 nibbles.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31:28
     - marker, 0xA
   * - 27:25
     - ackID
   * - 24
     - reserved
   * - 23:22
     - priority, 0 (lowest) to 3
   * - 21:20
     - reserved
   * - 19:16
     - ftype, carried unchanged
   * - 15:8
     - destination ID
   * - 7:0
     - source ID, carried unchanged

The switch forwards the header and payload unchanged except for the ackID, which each link
assigns afresh, and the CRC, which it computes afresh. A packet's length is given only by its
frame. A received packet frame whose nibble count is not 8(k + 1) + 4 with k from 1 to 64 is
a framing error.

Transmitter rules
~~~~~~~~~~~~~~~~~

A transmitter numbers its packets with consecutive 3-bit ackIDs, modulo 8, and keeps at most
seven packets outstanding (sent and not yet acknowledged). The outstanding packets form a
window, from the oldest unacknowledged ackID to the next one to be assigned.

.. list-table::
   :header-rows: 1

   * - received
     - action
   * - packet-accepted(a), a in the window
     - every packet up to and including a is acknowledged and its buffer freed
   * - packet-retry(a), a in the window
     - every packet before a is acknowledged; transmission resumes with packet a
   * - packet-not-accepted
     - stop sending packets, send link-request
   * - link-response(a), a link-request due or outstanding, a from the oldest outstanding
       ackID to the next one to be assigned
     - every packet before a is acknowledged; transmission resumes with packet a
   * - link-response(a), a link-request due or outstanding, no packet outstanding
     - numbering continues at a
   * - link-response with no link-request due or outstanding, or with an ackID outside those
       bounds
     - ignored, counted in ``SYMBOL_ERRORS``
   * - acknowledge or retry whose ackID is outside the window
     - ignored, counted in ``SYMBOL_ERRORS``
   * - no acknowledge for 4,096 cycles while the window is not empty
     - send link-request

After link-request the transmitter sends no packet, and repeats the link-request every 4,096
cycles, until it takes a link-response. While a link-request is due or outstanding, the
transmitter ignores every control symbol but the link-response, free count included (the
receiver still answers a link-request), and a packet-not-accepted starts no second
link-request. The acknowledge timer restarts whenever the window's oldest packet changes and
whenever the window becomes non-empty, as its first packet starts.

Both time-outs must exceed the link's longest round trip. A partner answers a packet after
its last nibble, behind at most one packet of its own (525 cycles with its gap) and its queued
control symbols (at most 8 of 9 cycles), so an answer is due within about 620 cycles of the
packet's end. The 4,096-cycle time-outs leave a wide margin for the partner's own pipeline.

After ``rst_n``, after a soft reset and after a memory BIST run, a transmitter first sends
link-request and starts numbering at the ackID that the link-response returns. It has no packet
outstanding then, so it frees nothing. Until that link-response arrives the partner's
free-buffer count is taken as 0, and the count in the link-response is the first one used.

Between two packets the transmitter sends the control symbols that are due, in this order:
acknowledges and link-responses in the order of their cause, then link-request, then status.
Control symbols are never sent inside a packet. A status symbol is due when the chip's free
ingress slot count differs from the value in the last control symbol sent, and when no control
symbol has been sent for 1,024 cycles, even on an idle link.

Receiver rules
~~~~~~~~~~~~~~

The receiver keeps the ackID that it expects next, and one of three states: normal,
retry-stopped and error-stopped. Its free-buffer count is the number of free slots in the port's
ingress buffer, 0 to 7.

.. list-table::
   :header-rows: 1

   * - state, received
     - answer and next state
   * - any, link-request
     - link-response(expected ackID); normal
   * - normal, a packet with a framing error, a wrong CRC or an ackID other than the expected
     - packet-not-accepted(expected ackID); error-stopped
   * - normal, a good packet, whatever its route, with no free ingress slot when its header
       arrived
     - packet-retry(its ackID); retry-stopped
   * - normal, a good packet whose route entry is invalid
     - packet-accepted(its ackID); the packet is dropped and counted in ``RX_DROPPED``;
       expected ackID + 1
   * - normal, a good packet with a valid route
     - packet-accepted(its ackID); the packet is stored and forwarded; expected ackID + 1
   * - retry-stopped, a packet with the expected ackID
     - handled as in normal
   * - retry-stopped, any other packet
     - discarded without answer
   * - error-stopped, a packet
     - discarded without answer

The answer to a packet is sent after its last nibble. A packet that arrives while the port's
logic is in reset is discarded without answer. After ``rst_n`` rises, a partner starts its
first frame no earlier than 10 port cycles later; a frame begun before that may be discarded
and counted in ``SYMBOL_ERRORS``. The expected ackID is kept through soft resets
and BIST, and is set to 0 only by ``rst_n``, so ``rst_n`` needs the partner's link reset too.

Flow control
~~~~~~~~~~~~

A packet of priority p is granted to a link only while the partner's last reported free-buffer
count, less the packets already granted to that link and not yet acknowledged, exceeds the
threshold of p (register ``THRESHOLDS``; 3, 2, 1 and 0 after reset for priorities 0 to 3). A
packet that is sent again after packet-retry or link-response was granted before and is not held
back by this rule, even while the partner reports no free buffer. The free count in a control
symbol already includes every packet that the same symbol acknowledges, and the two take effect
together.

A threshold at or above a partner's number of receive buffers, and any threshold of 7, is never
passed, and its priority is then never sent to that partner. Every threshold must therefore be
below the buffer count of each partner. The reset values need partners with at least 4 buffers
(a partner with 3 never receives priority 0).

The switch itself answers packet-retry only when it has no free ingress slot.

SPI register port
-----------------

The port is an SPI slave in mode 0. The master drives ``spi_mosi`` and samples ``spi_miso``
on rising edges of ``spi_sclk``. The chip samples ``spi_mosi`` on rising edges and launches
``spi_miso`` from rising edges, so the master samples each bit one period after it was
launched. ``spi_sclk`` runs at up to 20 MHz, is low while ``spi_cs_n`` is high, and
``spi_cs_n`` stays high for at least 50 ns between frames.

A frame starts with a 16-bit command, most significant bit first: bit 15 is 1 for a write and 0
for a read, bits 14:0 are the register address.

.. list-table::
   :header-rows: 1

   * - frame
     - clocks
     - after the command
   * - write
     - 48
     - 32 data bits from the master, most significant first
   * - read
     - 64
     - 16 turnaround clocks, then 32 data bits from the chip, most significant first

During a read, ``spi_miso`` is low until the rising edge of clock 32, which launches data bit
31. The master samples bit 31 at clock 33 and bit 0 at clock 64. A write takes effect after its
48th clock. A frame that ends early is dropped; one with
extra clocks is taken at its 48th (write) or 64th (read) clock and the rest is ignored.

After ``rst_n`` rises, the first frame may start after 1 us.

Registers
---------

Registers are 32 bits wide and word addressed. Unlisted addresses read as 0 and ignore writes.
Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - read
     - 0x56530001
   * - 0x0001
     - ``CONTROL``
     - read/write
     - bit 0 ``CORE_RESET``, bit 1 ``PORT_RESET``; 0 after ``rst_n``
   * - 0x0002
     - ``STATUS``
     - read
     - bit 0 ``CORE_IN_RESET``, bit 1 ``PORT_IN_RESET``, bit 2 ``FABRIC_IN_RESET``
   * - 0x0003
     - ``THRESHOLDS``
     - read/write
     - bits 2:0, 6:4, 10:8, 14:12: threshold of priority 0, 1, 2, 3; 0x0123 after reset
   * - 0x0004
     - ``BIST_CONTROL``
     - write
     - writing 1 to bit 0 starts a BIST run; reads as 0
   * - 0x0005
     - ``BIST_STATUS``
     - read
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``PASS``; bits 15:8 ``FAIL``, one bit a
       memory
   * - 0x0006
     - ``REVISION``
     - read, 133 MHz grade from release 2.3 on
     - bits 15:8 major release number, bits 7:0 minor release number
   * - 0x0010 + 4n
     - ``NODE_BUSY`` n
     - read; write clears
     - core cycles in which node n was moving a packet, from its grant to its last word
       written, with a cycle shared by two packets counted once (releases before 2.4 and
       3.1)
   * - 0x0011 + 4n
     - ``NODE_PACKETS`` n
     - read; write clears
     - packets that node n moved, 16 bits
   * - 0x0012 + 4n
     - ``NODE_HEADER_MAX`` n
     - read; write clears
     - largest header latency of node n, in core cycles, 8 bits
   * - 0x0020 + 8n + i
     - port n counters
     - read; write clears
     - 16-bit counters, i = 0 ``RX_ACCEPTED``, 1 ``RX_DROPPED``, 2 ``RX_ERRORS``, 3
       ``RX_RETRIES``, 4 ``TX_PACKETS``, 5 ``TX_RETRANSMITS``, 6 ``SYMBOL_ERRORS``
   * - 0x1000 + 0x100n + d
     - route entry d of port n
     - read/write
     - bit 2 ``VALID``, bits 1:0 egress port; 0 after ``rst_n``

``REVISION`` is served with ``ID``, ``CONTROL`` and ``STATUS``, so it answers in reset too, and a
write to it is ignored. Releases before 2.3 and the deep-buffer part do not list 0x0006, so
there it reads as an unlisted address:

.. list-table::
   :header-rows: 1

   * - release
     - read of 0x0006
     - while ``CORE_IN_RESET`` is set
   * - 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1
     - 0x00000000
     - 0xFFFFFFFF
   * - 2.3
     - 0x00000203
     - 0x00000203
   * - 2.4
     - 0x00000204
     - 0x00000204

Software takes a read of 0x00000000, or any read with bits 31:16 not 0, to mean that the part has
no ``REVISION`` register. A part of the 133 MHz grade from release 2.3 on reads bits 31:16 as 0
and never reads 0, because its major number is at least 2. Bits 15:8 are the release's major
number and bits 7:0 its minor number, for all-layer and metal-only releases alike.

``FAIL`` bit 8 + j belongs to memory j: j = 0 to 3 are the ingress buffers of ports 0 to 3, and
j = 4 to 7 the egress buffers of ports 0 to 3.

A node's header latency is the number of core clock edges from the edge at which a committed
descriptor becomes visible at the head of its priority queue to the edge at which its header
word is written into the egress buffer. ``NODE_BUSY`` and ``NODE_PACKETS`` together give the
crossing time per packet. Before releases 2.4 and 3.1 a node granted its next packet one cycle
before the last word of the current one was written, so this holds there only when packets do
not follow each other.

All counters wrap. Port counters: ``RX_ACCEPTED`` counts packet-accepted answers for stored
packets, ``RX_DROPPED`` packets accepted and dropped for an invalid route, ``RX_ERRORS``
packet-not-accepted answers, ``RX_RETRIES`` packet-retry answers, ``TX_PACKETS`` packets sent
for the first time, ``TX_RETRANSMITS`` packets sent again, and ``SYMBOL_ERRORS`` control symbols
that were discarded or ignored, except the symbols other than link-responses that a transmitter
ignores while its link-request is due or outstanding. A packet at the edge of a soft reset or
BIST run, whose answer or first nibble the reset cuts off, may be counted or not in
``RX_ACCEPTED`` and ``TX_PACKETS``.

The route table of each port has ``ROUTE_DEPTH`` entries (128 in this design). A packet whose
destination ID is ``ROUTE_DEPTH`` or more, or whose entry is not valid, has an invalid route.
Entries at or beyond ``ROUTE_DEPTH`` read as 0 and ignore writes.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` low
     - everything, including route tables, counters, expected ackIDs and ``CONTROL``
     - nothing
     - 100 ns
   * - ``CORE_RESET``
     - every buffer, queue, node transfer and link state, and the core registers:
       ``THRESHOLDS``, the node counters and the BIST controller and its status
     - route tables, port counters, expected ackIDs
     - none; held until both clock domains have seen it
   * - ``PORT_RESET``
     - every buffer, queue, node transfer and link state, and the port counters
     - route tables, core registers, node counters, expected ackIDs
     - none; held until both clock domains have seen it

Writing 1 to a ``CONTROL`` bit asserts that soft reset and writing 0 releases it. Either soft
reset also holds every link and buffer (the fabric) in reset, so packets held in any buffer
are discarded. The fabric enters reset in the core domain first and leaves it there last, so
that both halves of every crossing are cleared together. ``STATUS`` shows when the release
has completed.

While a part of the chip is in reset it accepts nothing:

- a link whose fabric is in reset sends nothing and discards what it receives without answer;
  a frame that the chip is sending when a soft reset or a BIST run begins is cut short, and
  the partner sees a framing or CRC error, which the link-request after the reset clears;
- while ``CORE_IN_RESET`` is set, every address but ``ID``, ``REVISION``, ``CONTROL`` and
  ``STATUS``, unlisted ones included, refuses SPI access: a read returns 0xFFFFFFFF and a write
  is dropped;
- while ``PORT_IN_RESET`` is set, the port counters refuse access in the same way.

A register access that meets a soft reset's assertion in the same core cycle is refused.

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL`` bit 0 starts a run, unless one is running. The run holds the
fabric in reset, as a soft reset does, discarding every buffered packet; switches the port-side
clock of all eight memories to ``core_clk``; runs March C- on port A and then port B of all
eight memories at once, followed by the pseudo-random pass; switches the clocks back; and
releases the fabric. ``BUSY`` is set from the write until the release. ``DONE`` and ``PASS``
and the ``FAIL`` bits then hold the result until the next start or reset. A run takes about
11,500 core cycles (0.1 ms). Links are idle during the run and start with link-request after
it, as after a reset.

``port_clk`` must run from the start write until ``BUSY`` clears, because both clock switches
of every buffer need it. With ``port_clk`` stopped the run does not end. ``CORE_RESET`` then
abandons it with ``DONE`` at 0, and ``FABRIC_IN_RESET`` stays 1 until ``port_clk`` runs again.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write to a route entry in the cycle in which that port looks up the same entry
     - the lookup uses the old value; every packet whose header completes later uses the new
       one
   * - two acknowledges for one link arrive back to back
     - both are applied in order
   * - several ingress buffers request one node in the same cycle
     - the highest priority among the heads waiting for the node wins, the next head of the
       reader just granted included; within a priority, round robin from the port after the
       last one granted at that priority (port 1 first after a reset)
   * - a packet-not-accepted arrives while the link is sending a packet
     - the packet is completed; link-request follows
   * - a packet-retry(a) arrives while the link is sending a packet
     - the packet is completed; sending resumes with packet a
   * - a link-request arrives while a packet is being received
     - link-response is sent after the packet's answer (if any), and the receiver returns to
       normal
   * - soft reset asserted during an SPI access
     - the access is refused if the target is in reset when the access reaches it, and
       completes otherwise
   * - BIST start while packets are moving
     - buffered packets are discarded; the links resume after the run with link-request
   * - BIST start while a run is in progress, up to the core cycle in which it releases the
       fabric
     - ignored
   * - BIST start while ``PORT_RESET`` is held
     - the run starts
   * - ``PORT_RESET`` during a BIST run
     - the run completes with its result; the fabric stays in reset until ``PORT_RESET`` is
       released
   * - ``CORE_RESET`` during a BIST run
     - the run is abandoned; ``DONE`` stays 0
   * - ``rst_n`` during anything
     - everything is reset at once

Deep-buffer derivative (releases 3.0 and 3.1)
---------------------------------------------

The deep-buffer part has the pins, pad order, link timing, frame formats, ackID rules,
thresholds, SPI frame, registers and resets of releases 1.0 to 2.2, and release 3.1 has the
arbitration of release 2.4. A link partner sees a
compliant port, which differs only in how many packets it can hold. The differences:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 2.4
     - releases 3.0 and 3.1
   * - ``ID``
     - 0x56530001
     - 0x56530002
   * - ingress slots of each port
     - 7
     - 14
   * - free-buffer count in every control symbol
     - the free ingress slots, 0 to 7
     - the smaller of the free ingress slots (0 to 14) and 7
   * - BIST run
     - about 11,500 core cycles (0.1 ms)
     - 22,708 core cycles (0.19 ms at 118 MHz)
   * - ``core_clk``
     - 118 MHz (133.3 MHz in releases 2.0 to 2.4)
     - 118 MHz

The receiver's free-buffer count is the number of free slots in the port's ingress buffer,
held at 7 while 7 or more are free, since the field has 3 bits. A status symbol is due when that
sent value differs from the value in the last control symbol sent, so a port with 8 to 14 free
slots sends no status for a change among them. The switch answers packet-retry only when all 14
ingress slots are taken. A partner applies its thresholds to the reported count less its own
packets in flight, as before, so the cap holds it to what 7 free slots would allow. The deeper
buffer raises how many packets the chip can hold, not how many a partner may have in flight.

Memory BIST tests the 1024-word ingress memories over all their words. ``FAIL`` bit 8 + j still
belongs to memory j, with memories 0 to 3 the ingress buffers of ports 0 to 3.
