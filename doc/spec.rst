Vergennes-SW specification
==========================

Vergennes-SW is a four-port packet switch for rugged embedded multiprocessor boards, built as
one flat chip in IHP SG13G2 with a 61-pad ring. Each port is a 4-bit link with a frame strobe in
each direction, clocked by the board's 50 MHz processor clock. A packet is received and checked
on the port clock, stored in a two-port SRAM, moved across a crossbar on the 118 MHz core clock
(133.3 MHz in the grade, releases 2.0 to 2.3) into a second two-port SRAM, and sent out again
with a fresh CRC and link-level retry. An SPI slave loads the route tables and reads the
counters, and a memory BIST tests all eight SRAMs.

What a board or a testbench sees (pins, link protocol, SPI frame, registers, resets) is in the
interface specification. This page describes the inside: clocks, units, pipeline, memories,
floorplan, power and test.

The RTL is frozen at commit f510c65. A later change to ``rtl/`` needs a reason from a
sign-off report, a review or a failing test, and is recorded in the run records.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - setup / hold uncertainty
     - drives
   * - ``core_clk``
     - north centre
     - 8.474 ns, 7.5 ns in the grade (releases 2.0 to 2.3)
     - 0.25 / 0.05 ns
     - readers, nodes, egress writers, registers, BIST, core side of every buffer
   * - ``port_clk``
     - south centre
     - 20 ns
     - 0.6 / 0.05 ns
     - links, route tables, ingress writers, port counters, port side of every buffer
   * - ``spi_sclk``
     - west
     - 50 ns
     - 1.5 / 0.05 ns
     - the SPI shifter alone
   * - ``scan_clk``
     - ``port_clk`` pad
     - 40 ns
     - 0.6 / 0.05 ns
     - every register, in shift mode

The three functional clocks are asynchronous to each other. Every crossing goes through one of
four wrappers, and nothing else crosses:

.. list-table::
   :header-rows: 1

   * - crossing
     - wrapper
     - where
   * - single control bits, slot releases, Gray pointers and counts
     - ``sync_2ff``
     - release toggles, egress commit count, clock-switch enables
   * - per-priority descriptor queues
     - ``gray_fifo`` (8 entries)
     - ingress writer to ingress reader, one per priority and port
   * - held data with a request and acknowledge
     - ``handshake_sync``
     - SPI requests into the core, register access into the port domain, read data back,
       credit updates from each link
   * - reset release
     - ``reset_sync``
     - ``rst_n`` into each of the three domains

The port side of each buffer (port A of an ingress buffer, port B of an egress buffer) is
clocked through ``clock_mux_glitchfree``, which selects ``port_clk`` in normal operation and
``core_clk`` during a BIST run. Each side enables its own branch through a two-stage
synchronizer only after the other branch's enable has been seen low, and each branch is gated
by a latch-based clock gate, so the output never carries a runt pulse.

Data path
---------

A packet takes this path from port i to port e:

1. ``link_rx`` captures the pins in flip-flops beside the pads, frames the nibbles, separates
   control symbols from packets, assembles 32-bit words and checks the length, the CRC and the
   ackID.
2. ``ingress_writer`` takes the lowest free slot of the ingress buffer when the packet header
   arrives, looks up the destination ID in the port's route table and writes each word as it
   arrives. At the end, a stored packet gets its switch header (word 0) and its descriptor
   {egress port, slot} is pushed into the Gray FIFO of its priority. Any other outcome frees
   the slot.
3. On the core side the head of every priority queue is visible without a further queue write.
   ``ingress_reader`` offers one request at a time to the node of the egress port, for the
   highest-priority head whose node accepts that priority.
4. ``xbar_node`` e grants one reader per packet and moves the packet at one word per core cycle
   into ``egress_writer`` e. The highest priority among the waiting heads wins, the next head of
   the reader just served included, and round robin within a priority starts from the port after
   the last one granted at that priority.
5. ``egress_writer`` writes the packet into the next slot of the egress ring and counts it as
   committed. ``link_tx`` reads it on the port clock, sends it with a fresh ackID and CRC, and
   frees the slot only when the partner has acknowledged it.

Buffer layout
~~~~~~~~~~~~~

Each buffer is a 512x32 two-port SRAM divided into 7 slots of 73 words (511 words). Slot s
starts at word 73s. A packet occupies 3 to 66 words:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - switch header: bits 6:0 beat count (words that follow, 2 to 65), bits 9:8 priority,
       bits 13:12 egress port, bits 17:16 ingress port
   * - 1
     - packet header as received (the ackID is rewritten on transmission)
   * - 2 to 65
     - payload, 1 to 64 words

A 256-byte payload therefore takes 66 buffer words, within the 70 that the crossing budget
allows, and the slot leaves 7 words unused.

Ingress slots are freed in any order, because packets leave for different egress ports: the
ingress writer keeps a 7-bit free mask, and the reader returns a slot by toggling one of seven
release bits, each synchronized into ``port_clk``. A slot cannot be taken again before its
release has been seen, so a toggle is never missed. Egress slots are used and freed in
transmit order, so the egress buffer is a ring: packet number i since the last reset sits in
slot i mod 7. The writer announces committed packets by a 3-bit Gray count modulo 8, and
``link_tx`` returns freed slots through the credit update below.

Header schedule
~~~~~~~~~~~~~~~

The header of a packet must reach the egress buffer within six core cycles of the edge at
which its descriptor becomes visible on the core side, with no contention. The schedule takes
five, with a register at each end of every long wire but the request:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E0
     - descriptor visible at the head of its priority FIFO
   * - E1
     - header address sampled by the ingress SRAM; request registered at the node
   * - E2
     - header captured in the register beside the ingress SRAM; grant registered
   * - E3
     - header word in the node's output register (bus and 4:1 select in one cycle)
   * - E4
     - word in the write register beside the egress SRAM
   * - E5
     - header written

The request runs from the descriptor register through the reader's selection logic and the
wire into the node's register in one cycle, about 1.7 mm and 2 ns at most. A register at the
reader's end would add a cycle and leave no margin. Each node reports the largest header
latency it has seen in ``NODE_HEADER_MAX``; the testbench reads it from an idle switch.

Offer protocol
~~~~~~~~~~~~~~

A node registers each request at one edge and answers it at the next, with a registered grant
or none. The reader holds an unchanged request continuously. To change its offer, because a
higher-priority head has arrived or the node has stopped accepting that priority, the reader
first withdraws the request for one cycle and waits for the answer to the last copy that the
node registered. It honours a grant if one comes, and only then offers elsewhere. A reader is
therefore never granted by two nodes, and no node grants a copy that the reader has already
abandoned. Concurrent assertions in the reader check that grants are one-hot and come only
from the node offered to two cycles before.

Flow control and credit
~~~~~~~~~~~~~~~~~~~~~~~

Each egress writer keeps two numbers for its link: ``in_flight``, the packets granted and not
yet acknowledged by the partner, and ``partner_free``, the free-buffer count in the partner's
last control symbol. Priority p is accepted while ``partner_free - in_flight`` exceeds the
threshold of p and ``in_flight`` is below 7. The difference is signed (-7 to 7): an acknowledge's
free count already leaves out packets that the partner has stored and not yet acknowledged, so
it can fall below zero, and it then closes every priority. ``in_flight`` also counts the egress slots in use,
because a slot is freed only by its acknowledge.

A packet counts against the partner from its grant until an acknowledge arrives whose symbol
also carries a free count that includes it. ``link_tx`` sends the number of slots freed and
the latest free count to the core as one update through ``handshake_sync``, so the core never
sees a freed slot without the free count that goes with it. While an update is in flight,
``link_tx`` accumulates freed slots and keeps the latest count.

Link rules
~~~~~~~~~~

The frame formats and the transmitter and receiver rules are in the interface specification.
The choices behind them:

- Acknowledges are cumulative within the window, so a lost packet-accepted is repaired by the
  next one, and by the time-out and link-request when it was the only one outstanding.
- A packet with an invalid route is acknowledged and dropped, because refusing it would make
  the partner resend it forever while the route tables are still empty after reset.
- The receiver keeps its expected ackID through soft resets and BIST. After any reset the
  transmitter starts with link-request and takes the ackID that the partner returns, freeing
  nothing. A reset of this chip alone therefore loses only the packets that were inside it.
  ``rst_n`` clears the expected ackID too, so it needs the partner's link reset as well.
- Every control symbol carries the free-buffer count, and a status symbol is repeated at least
  every 1,024 port cycles, so a lost status symbol on an idle link cannot block a priority.
- Control symbols are sent only between packets. An acknowledge can therefore wait for up to
  one packet (524 cycles), well inside the 4,096-cycle time-out.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``link_rx`` x4
     - port
     - pad-side capture, framing, control-symbol decode, CRC and ackID check, answers
   * - ``route_table`` x4
     - port
     - ``ROUTE_DEPTH`` entries of {valid, egress port}, each behind one clock gate
   * - ``ingress_writer`` x4
     - port
     - slot allocation, word writes, switch header, descriptor push, slot release
   * - ``ingress_reader`` x4
     - core
     - offer selection, offer protocol, header prefetch, read port and stream
   * - ``xbar_node`` x4
     - core
     - arbitration by priority with a round robin for each priority, one word per cycle, node
       counters
   * - ``egress_writer`` x4
     - core
     - flow control, egress ring and write port, commit count
   * - ``link_tx`` x4
     - port
     - ackID window, retransmission, link-request recovery, control symbols, CRC generation
   * - ``mbist_ctrl``, ``mbist_collar`` x8
     - core
     - March C- on each port, then the pseudo-random pass
   * - ``spi_slave``, ``reg_front``, ``reg_file``, ``port_regs``, ``reset_ctrl``
     - spi, core, port
     - register access, counters, soft resets, BIST control

``ROUTE_DEPTH`` (128 to 256) is the sizing parameter. It was set once, from the first
synthesis, to 128: the chip synthesized to 36,937 logic cells at 256 and to 32,907 at 128,
the nearest to the planned 32,000 (run record "Route-table depth from the first synthesis").

Receive side
~~~~~~~~~~~~

``link_rx`` registers the pins with nothing in front of the flip-flops. It decides whether a
packet gets an answer from its second nibble, which carries the ackID: in retry-stopped a
frame with the expected ackID is handled as in normal even if it turns out too short, and any
other frame is discarded. A frame whose first nibble is neither 0xA nor 0xC is discarded
without answer and counted in ``SYMBOL_ERRORS``. The header word goes to the writer once 12
nibbles are in, and every word goes out 4 nibbles late, so the CRC never completes a word.
At most 72 words of one frame are written into a slot. The answer to a frame is ready three
port edges after its last nibble. A frame already under way when the fabric reset ends is
ignored until its strobe falls. The ingress writer pushes a descriptor one port cycle after
it writes the switch header, so the header is in the SRAM before the core can see the slot.
A route-table write completes at the next edge; an SPI read of an entry waits for a cycle
without a lookup.

Core side
~~~~~~~~~

A reader that changes its offer drives no request for two cycles, the one in which it decides
and the next. A grant that arrives in either is honoured, and a new offer starts in the third
cycle. The reader registers the accept flags at its end of the wire, so its offers follow a
change of accept one cycle late, while the node grants only on its own current accept. While
an offer is held, the reader keeps the header in a holding register and word 1 in the read
capture, so after a grant the stream runs at one word per cycle. It pops the descriptor in the
cycle after the grant and toggles the slot's release bit once the last word has been read.

A reader offers its next head in the cycle after its last word has been taken, and the node
registers that offer a cycle later. The node therefore skips arbitration in the cycle in which
its last word is in its output register and grants again in the next one, when the last word
sits in the write register. The reader just served then competes by priority with the others,
and two idle cycles are left between packets. The busy signal runs from the grant to the cycle
in which the last word sits in the write register, so a packet costs its word count plus 2
cycles (68 for a 66-word packet), and two packets never share a busy cycle. The node keeps a
round-robin pointer for each priority, moved only by a grant at that priority. Each pointer
starts at port 0 after a reset, so port 1 comes first. The node reports the header latency as
the request's age plus 5, held at 255. The egress writer computes accept from the next counts, so a grant or a
credit affects accept from the following cycle, and advances the commit count at the edge that
writes a packet's last word.

Transmit side
~~~~~~~~~~~~~

``link_tx`` keeps its window (base ackID, oldest slot, packets outstanding, next to send,
link-request state) in a read stage and a write stage one cycle later, with a bypass from the
write stage, so it never stalls. One event enters per cycle: a partner symbol first, then a
time-out, then the send engine's request, which retries if it lost. While a link-request is
due or outstanding, only the link-response counts, free count included. A link-response frees
the packets before its ackID when that ackID lies within the window or just past it; with
nothing outstanding it only sets the numbering; otherwise it is ignored and counted. The
acknowledge timer also restarts on a link-response that it takes and on each link-request
sent, which times the repeats. A slot freed while it is being sent is returned to the core only
after its frame ends, so the core never overwrites a slot that is being read. The answer queue
holds 8 entries, more than a partner that keeps to the window can fill. A control symbol follows
one low cycle, and a packet about eight. The status timer counts from the start of the last
control symbol, so a status symbol can wait behind one packet.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a two-stage reset
synchronizer in each of the core, port and SPI domains. The soft resets and the BIST hold
share one handshake in ``reset_ctrl``: the fabric reset (every link and buffer unit) asserts
in the core domain at once, is synchronized into the port domain, is released in the port
domain first, and is released in the core domain only after the core has seen the port side's
release. Both halves of every crossing are therefore cleared together, whatever the length of
the request. The ``CONTROL`` bits, the SPI path to them and the handshake are reset by
``rst_n`` alone, so a core soft reset can always be released over SPI.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``rst_n``
     - everything
     - 100 ns: five port cycles, so that the core and port domains' synchronizer chains have
       been cleared and released in order. The SPI domain's chain is cleared, and released by
       the first two clocks of the first frame.
   * - ``CORE_RESET``
     - the fabric and the core registers
     - none; the handshake holds the port-side fabric reset for at least 3 port cycles and
       the core-side for at least 14 core cycles, whatever the request's length
   * - ``PORT_RESET``
     - the fabric and the port counters
     - as ``CORE_RESET``
   * - BIST
     - the fabric, for the length of the run
     - the run

The handshake's lengths follow from its synchronizers. The port side asserts at port edge P0.
The core sees that through two flip-flops and drops its request at most 2Tc + Tc later, which
is under one port period, and the port side sees the drop two edges later, so the port-side
reset lasts at least (ceil(2Tc/Tp) + 2)Tp = 3Tp = 60 ns. The core side asserts first, waits
about 2Tp for the port side to assert, at least 3Tp while it is held, and 2Tc + Tc to see its
release, about 5Tp + 2Tc = 117 ns or 14 core cycles (115 ns or 16 core cycles at 7.5 ns). A request made over SPI lasts at least
one write frame, 2.45 us at 20 MHz, so in practice the request, not the handshake, sets the
length. ``PORT_IN_RESET`` and ``FABRIC_IN_RESET`` in ``STATUS`` clear only once the release
has been seen on the core side.

The clock switches and their acknowledges are reset by ``rst_n`` alone, because a BIST run
holds the fabric while it switches them. ``CORE_RESET`` resets the BIST controller, so it
abandons a run: the select falls and each switch returns to ``port_clk`` as soon as the port
clock runs. ``PORT_RESET`` touches neither the controller nor the switches, so a run ends with
its result while the fabric stays in reset until ``PORT_RESET`` is released.

Memory BIST
-----------

All eight memories are tested at once by ``mbist_ctrl`` and one ``mbist_collar`` beside each
memory. The collar drives the macro's own BIST pins, with the macro's internal select, and
holds the address counter, the data generator and the comparator, so only a few control and
status wires run to the controller. Each macro's BIST clock pins are tied to its functional
clock pins, because its Liberty times the read data only from those. During the run the port
side of every macro is switched to ``core_clk``, so both ports and the read-back registers are
timed at core speed.

A run holds the fabric in reset, switches the clocks, runs March C- on port A and then on port
B of all memories, runs the pseudo-random pass, switches the clocks back and releases the
fabric. It takes 11,444 core cycles: 10,240 March operations, 1,024 pseudo-random ones, and
the handshakes of the fabric hold and the clock switches.

The controller runs 14 elements: March C- on port A (0 to 5), on port B (6 to 11), the
pseudo-random write through port A (12) and read through port B (13). For each it drives
``step`` (bit 2: the element writes, bit 1: it reads, bit 0: the value read, or written by a
write-only element; a read-then-write element writes the complement), ``port_b``,
``descending`` and ``prng``, and holds ``run`` high until every collar reports ``done``. A
read is compared three cycles after its address leaves the collar. The LFSR state is the data
word itself (bit i is element n + i), stepped once per pseudo-random write and once per
compare. A collar's fail flag is sticky while ``bist_en`` is high, so ``FAIL`` bits can be set
while ``BUSY`` is still 1.

Each clock switch reports its state with an acknowledge in the core domain. It rises once the
switch's core gate is open and falls only after the port side has reported its own gate open
again. The acknowledge that the controller sees follows its clock select. While the select asks
for ``core_clk`` it is the AND of the eight, so the first element starts only once every
memory runs on the core clock. While the select asks for ``port_clk`` it is their OR, so the
controller waits for the last switch to be back. It then waits 15 more core cycles and
releases the fabric, 17 core cycles after the last acknowledge falls. This is release 1.1 (ECO
1). Parts of release 1.0 see the AND in both directions and release the fabric 17 core cycles
after the first switch is back, which rests on a margin (see "Known limitations").

March C- is {either(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); either(r0)}, 10
operations a word, with all-zero and all-one words.

Pseudo-random pass
~~~~~~~~~~~~~~~~~~

Every collar runs the same maximal-length LFSR of degree 32, with the primitive polynomial x^32
+ x^22 + x^2 + x + 1 (L = 2^32 - 1), advanced 32 steps per cycle, so that each data word holds
32 consecutive elements of its stream, the earliest in bit 0. Take the reference sequence s in
its characteristic phase, in which s(2t) = s(t). Memory j (0 to 3: ingress buffers of ports 0 to
3; 4 to 7: egress buffers) sees the stream u_j(k) = s(j + 8k), the decimation of s by 8 starting
at element j, so that the eight memories interleaved see consecutive elements of one sequence.
Because 8 is a power of two, decimation keeps the polynomial: u_j is s itself, shifted to the
phase j · (1/8 mod L) (equations (5) to (7) in section III of "Вычисление фазовых сдвигов
М-последовательности" by Morozov and Murashko; the same property serves the generators of
several rates in "Генератор псевдослучайных последовательностей по модулю три с различной
частотой формирования" by Rysovany and Gogotov). Here 1/8 mod L = 2^29. So every collar has the
same next-state logic and differs only in its seed, its LFSR state at that phase. The reference
model computes the seeds, writes them into the RTL package, and gives the expected words. The
seeds of memories 0 to 7 are 0x80000000, 0x7CA4A020, 0x46800400, 0x70F88440, 0x82108000,
0x8A731800, 0xC8929080 and 0xB459A988. The pass writes words 0 to 511 through port A and reads
them back through port B against the stream that the collar regenerates from its seed.

Test mode
---------

With ``test_mode`` at 1, a clock mux at the root of the core and SPI trees selects the
``port_clk`` pad, the reset synchronizers are bypassed from ``rst_n``, the port-side clock
switches hold ``port_clk``, memory enables are held off, and ``scan_en`` opens every clock
gate. Shift runs at 25 MHz (``scan_clk``, 40 ns) on the ``port_clk`` pad.

Test mode leaves every register with the contents that scan shifted in, the clock switches
and the BIST controller included, so ``rst_n`` must be asserted after ``test_mode`` returns to 0
and before normal operation.

Scan data enter on the 16 ``pn_rx_data`` pins and leave on the 16 ``pn_tx_data`` pins, one
chain for each pin pair, so there are exactly 16 chains. Chain 4n + b enters at
``pn_rx_data[b]`` and leaves through a mux in front of the ``pn_tx_data[b]`` pad, which passes
the chain while ``test_mode`` is 1. The chains are stitched after placement. The registers are
dealt out by their angle around the die centre, so that each chain holds the sector next to its
own pads and all chains are equally long. Within a chain the registers of the port tree come
first (those behind the clock switches last among them), then the core tree, then the SPI tree.
Where a chain passes from one tree to the next it goes through a lockup latch, which is open
while the launching clock is low, so the skew between the trees cannot race the shifted bit. A
synchronizer's first stage is always followed by its own second stage, so no chain ends on a
first stage.

A lockup latch adds no shift cycle, so the length of a chain in shift cycles is its number of
registers. The 8,487 registers form 9 chains of 530 and 7 of 531, with 18 lockup latches:

=====  =================  =================  =====================  =========  ==============
chain  scan in            scan out           trees, in shift order  registers  lockup latches
=====  =================  =================  =====================  =========  ==============
0      ``p0_rx_data[0]``  ``p0_tx_data[0]``  port, core, SPI        530        2
1      ``p0_rx_data[1]``  ``p0_tx_data[1]``  port, core             531        1
2      ``p0_rx_data[2]``  ``p0_tx_data[2]``  port, core             530        1
3      ``p0_rx_data[3]``  ``p0_tx_data[3]``  port, core             531        1
4      ``p1_rx_data[0]``  ``p1_tx_data[0]``  port, core             530        1
5      ``p1_rx_data[1]``  ``p1_tx_data[1]``  port, core             530        1
6      ``p1_rx_data[2]``  ``p1_tx_data[2]``  port, core             531        1
7      ``p1_rx_data[3]``  ``p1_tx_data[3]``  port, core             530        1
8      ``p2_rx_data[0]``  ``p2_tx_data[0]``  port, core             530        1
9      ``p2_rx_data[1]``  ``p2_tx_data[1]``  port, core             531        1
10     ``p2_rx_data[2]``  ``p2_tx_data[2]``  port, core             530        1
11     ``p2_rx_data[3]``  ``p2_tx_data[3]``  port, core             531        1
12     ``p3_rx_data[0]``  ``p3_tx_data[0]``  port, core             531        1
13     ``p3_rx_data[1]``  ``p3_tx_data[1]``  port, core             530        1
14     ``p3_rx_data[2]``  ``p3_tx_data[2]``  port, core             530        1
15     ``p3_rx_data[3]``  ``p3_tx_data[3]``  port, core, SPI        531        2
=====  =================  =================  =====================  =========  ==============

The table is release 1.0's. Release 2.1 is stitched again on its own layout, with the same pins
and rules: 8,499 registers form 1 chain of 530, 11 of 531 and 4 of 532 (chains 0, 6, 8 and
15), with 17 lockup latches (one on each chain but chain 1, which stays on one tree, and two on
chains 13 and 14), as ``make lp-check-floorplan`` reports on the layout lp-4.

The floorplan check traces every chain in the stitched layout from its scan-in pad. It fails
unless there are 16 chains, each leaving at the pad of its own port and bit, every scan
register is on exactly one of them, a lockup latch sits wherever a chain changes tree, and every
first stage is followed by its second. The scan shift simulation shifts random bits through
every chain of the final netlist and compares them at the scan-out pins. Both report the
lengths in this table. The chain list that stitching writes gives each chain's positions,
lockup latches included, so its length field is one or two above the register count.

Floorplan
---------

The core is square and sized at 52% utilization, counting cells and macros. With about 0.95 mm2
of cells after scan, repair and the clock trees and 1.21 mm2 of macros (eight times 685.49 x
219.77 um), that is about 2.04 mm on a side. The pad ring, the 70 um bond pads outside it and
the seal ring make the die 2.767 mm on a side.

Utilization is given at two stages. The detailed placer reported 52.9% after global and
detailed placement with timing repair (run place-3). The ECO on the routed layout recovers
area from cells with slack, so the final layout holds 50.6% (run signoff-1, the sign-off's
placement check). The floorplan check in CI bounds the placed figure at 52% within 5 points.
It counts cells and macros over the whole core on the stitched placement, before the clock
trees and hold repair, and reads 49.0% there. The placer's figure is higher because it also
counts the 10 um halos around the macros as taken, about 0.15 mm2.

Signals use Metal1 to Metal5 only, the macros block Metal1 to Metal4, and Metal5 runs
horizontally, so no signal can cross a macro vertically. The die's ports are its bond pads,
which the pad cells draw up to TopMetal2, so the sign-off's routing check takes TopMetal2 as
the top layer, and two goals hold the routed wire length on TopMetal1 and on TopMetal2 at
zero. The router itself is limited to Metal5. Every macro keeps its long pin edge
horizontal, so that its vertical Metal4 supply stripes can be crossed by horizontal Metal5
straps. The floorplan is therefore four port tiles, one in each corner: port 0 north-west, 1
north-east, 2 south-east, 3 south-west. A tile holds the port's ingress and egress SRAM one
above the other with their pin edges facing a horizontal channel of about 200 um, so a tile is
about 685 x 640 um. The channels of ports 1 and 3 open onto their own sides of the die, and
ports 0 and 2 reach theirs through the north and south arms. The four tiles leave a cross with
arms about 700 um wide: the nodes and the BIST controller sit at its centre, and the SPI slave
and registers in the west arm. Every channel's inner end opens onto the cross, so the word
buses run from tile to centre and back without passing over a macro.

.. list-table:: Pad ring (61 pads, 80 x 180 um, 180 um corners)
   :header-rows: 1

   * - side
     - pads
     - count
   * - north
     - p0 link (10), ``core_clk`` at the centre, VDD, VSS
     - 13
   * - east
     - p1 link (10), ``test_mode``, ``scan_en``, VDD, VSS, IOVDD, IOVSS
     - 16
   * - south
     - p2 link (10), ``port_clk`` at the centre, VDD, VSS
     - 13
   * - west
     - p3 link (10), ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, VDD,
       VSS, IOVDD, IOVSS
     - 19

Clock distribution
------------------

``port_clk`` enters at the south centre, runs up the south arm to the middle of the core and
divides there into an H whose four branches end in the four tile channels. There it serves the
port logic and, through the clock switches, the port side of both SRAMs, and branches continue
to the pad-side flip-flops at each edge. The budget is about 0.3 ns in the pad, 2.0 ns in the
trunk and 0.8 ns in the leaf levels, against the 3.5 ns insertion limit, with a skew of at most
0.6 ns over every ``port_clk`` sink. ``core_clk`` enters at the north centre and runs down to
the middle, then out to the four channels and the centre logic. Trunks from each pad to the
last level above the leaves are routed at double width and double spacing.

Timing
------

Every SRAM read on the core clock is bound by the macro's access. At the slow corner the macro
takes 6.98 ns from ``A_CLK`` or ``B_CLK`` to its ``DOUT`` pins, and the read-back register
behind it needs about 0.33 ns of setup. In releases 1.0 and 1.1 (118 MHz) the macro pins and
their read-back registers hang at the same depth of the clock tree, and the worst read, port B
of port 2's egress SRAM in mode ``bist``, leaves 0.843 ns of the 8.474 ns period (signoff-4).
In normal operation the port-side reads are timed against ``port_clk`` and have 12.0 ns of
slack.

The 133 MHz grade
~~~~~~~~~~~~~~~~~

Release 2.0 is the release 1.1 function laid out again with ``core_clk`` at 7.5 ns. Timed at
7.5 ns, release 1.0's layout misses by 0.138 ns on the same egress read in ``bist``, and its
func reads keep 0.154 ns. The grade therefore schedules the SRAM clocks. Each macro clock pin
pair (``X_CLK`` with its ``X_BIST_CLK``) is fed 0.4 ns ahead of the earliest of its 32
read-back registers, as estimated at placement. The pins move up their own tree to the nearest
net of the same polarity that is early enough, and ``sram_clock_lead_*`` delay buffers make up
the rest. The move never crosses a clock gate, OR or mux, so a switched port stays below its
clock switch, and the lead is the same on both branches of the switch and in every mode. The
registers keep their place in the tree, so nothing changes for the logic after them or for
scan shift through them.

The table gives the budget of the macro port with the worst read of each kind at the slow
corner, on the first grade layout (``make g133-sram-budget``). Arrivals are late arrivals from the
``core_clk`` pad with the 5% on-chip derate, and the slack is the timer's, which also takes
the clock uncertainty (0.25 ns), the register's setup and the early arrival of the capturing
register.

.. list-table::
   :header-rows: 1

   * - macro port
     - mode
     - clock at macro
     - clock at registers
     - lead
     - access
     - read slack
     - input setup slack
   * - ingress B, port 0
     - func, bist
     - 2.663 ns
     - 3.002 ns
     - 0.340 ns
     - 6.914 ns
     - 0.289 ns
     - 1.567 ns
   * - egress A, port 1
     - func, bist
     - 2.503 ns
     - 2.818 ns
     - 0.315 ns
     - 6.917 ns
     - 0.274 ns
     - 4.846 ns
   * - egress B, port 2 (switched)
     - bist
     - 2.818 ns
     - 3.311 ns
     - 0.493 ns
     - 6.968 ns
     - 0.320 ns
     - 5.445 ns
   * - ingress A, port 3 (switched)
     - bist
     - 2.824 ns
     - 3.332 ns
     - 0.508 ns
     - 6.960 ns
     - 0.427 ns
     - 5.486 ns

The lead costs the macro inputs the same amount of setup. The tightest are port 2's ingress port B
address pins, which come from the descriptor queues' read pointers and keep 1.320 ns. The lead
helps hold into the macro, whose hold times are long: the worst input hold at the fast corner
is 0.127 ns, where release 1.0 had 0.092 ns. On the port side in func the switched ports are
clocked from ``port_clk`` and their reads keep 12.5 ns, but the early macro pins are now the
earliest ``port_clk`` sinks, so they set the port clock's skew (0.388 ns of the 0.6 ns limit,
``make g133-clock-report``). In mode ``shift`` the read-back registers shift with 17.7 ns of
setup and 0.149 ns of hold at the fast corner.

The other path classes at 7.5 ns, first grade layout against release 1.0's layout timed at the
same period (``make timing-final``):

.. list-table::
   :header-rows: 1

   * - path class
     - corner
     - release 1.0 layout at 7.5 ns
     - grade layout
   * - SRAM read (func / bist)
     - slow
     - 0.154 / -0.138 ns
     - 0.274 / 0.274 ns
   * - SRAM inputs, setup
     - slow
     - 1.211 ns
     - 1.320 ns
   * - logic, register to register
     - slow
     - 0.730 ns
     - 0.705 ns
   * - reset recovery
     - slow
     - 0.630 ns
     - 3.923 ns
   * - hold
     - fast
     - 0.092 ns
     - 0.123 ns
   * - reset removal
     - fast
     - 0.189 ns
     - 0.235 ns

The worst logic path runs from port 1's egress writer's accept flag to its node's latency
counter and keeps 0.705 ns in func and bist.

Every reset of the grade is a balanced buffer tree of fan-out 8, built after placement's
electrical repair and held from every later repair, because synthesis and repair had strung
the released fabric reset through 22 buffers (design review V1). The fabric core reset reaches
its 1,176 pins through four levels and keeps 3.923 ns of recovery, and no reset net is deeper
than six buffers (``make g133-reset-chains``).

Clock gating and reset pins (release 2.1)
-----------------------------------------

Release 2.1 is the function of release 2.0 laid out again at 7.5 ns with its power and area
recovered. The RTL changes stand as patches in ``lp/`` (listed in ``lp/series``), applied after
ECO 1's to a copy of ``rtl/``. Each rests on the power report of release 2.0's layout
(``make g133-power-report``): during the BIST run, which sets the peak load, the fabric is held
in reset with its clocks running, and every register but the route table's took its clock in
every cycle. Flip-flop clock pins and the leaf buffers of the clock trees were most of the
logic's share, and in idle (links up, no packets) the clock trees and the registers' clock
pins were 21.2 of 21.5 mW.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

Each group is clocked through the ``clock_gate`` wrapper (``sg13g2_slgcp_1``, a latch-based
gate with a test enable). The enable is an OR of register outputs of the group's own clock
domain, with at most a 4-bit compare or a state compare in front, so no enable crosses a clock.
Flop counts are from the synthesized netlist of the patched copy: 3,666 flops sit behind the
27 new gates and 1,536 route-table entries behind their own gates, and the rest stay ungated.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 8 42

   * - group
     - registers
     - clock
     - flops
     - enable
   * - reader (x4)
     - the ingress reader but its accept flags, and the four queues' read pointers
     - core
     - 604
     - state not SELECT, or a queue not empty
   * - node (x4)
     - the crossbar node
     - core
     - 444
     - a reader active, or the node's request, grant, busy, header or output valid
   * - egress write (x4)
     - the egress writer's write register, ring address and commit count
     - core
     - 268
     - the node's output valid, the write enable or the last-word flag
   * - read data, core side (x8)
     - ingress port B and egress port A read-data registers
     - core
     - 256
     - the macro read registered (``men`` and ``ren`` of the functional or BIST pins)
   * - core registers
     - ``u_regs``
     - core
     - 291
     - a request or response of either register port, a BIST start, a node event
   * - register front end
     - ``u_front``
     - core
     - 94
     - a request, access, pending read or response
   * - ingress write (x4)
     - the ingress writer, the four queues' storage and write pointers
     - port
     - 1,188
     - a header valid, an open slot, a pending lookup or push, a write, a slot release
   * - port registers
     - ``u_port_regs``
     - port
     - 521
     - a request, access, pending route access or response, or one of the 28 counter events

A closed gate skips only edges at which its registers would load their own value, with three
exceptions that nothing reads: the node's latency counter, its request priority and age
registers, and its output data register hold while the node is idle, and each is reloaded
before it is read again. Every gate is also open while the pin reset of its domain holds.
In silicon an asynchronous reset needs no clock, but a two-state simulation that starts
registers at random values sees no falling edge on a reset that starts low, and registers
behind a closed gate would then never reset. The term costs nothing in BIST or idle, where the
pin resets are high.

What stays ungated:

- the synchronizers, the clock switches and the reset controller, which must sample every cycle;
- the BIST controller and collars, which run the BIST;
- the readers' accept flags and the egress writers' credit and accept registers, which follow
  other units every cycle;
- ``link_rx`` and ``link_tx``, whose start conditions hold during reset (the next candidates,
  about 1.4 mW in BIST);
- ``spi_slave``, whose clock runs only during a frame.

The route table keeps its gate per entry.

Test, placement and timing of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate takes ``scan_en`` as its test enable, so in shift every flop sees the scan clock and
the chains are those of release 2.0 with the gated flops in place. In capture the functional
enables apply. The core-side read-data gates' enables are scan flops too, so in capture a
read-data register may load the macro's output (about half the patterns), which capture
patterns must take as unknown, as they had to in release 2.0, where those registers loaded
every cycle.

The gates are placed by their registers, and each large gated branch is levelled with its
tap: before the taps are balanced, the gate's clock pin moves up its own tree to the net whose
arrival brings the mean of its registers level with the tap's free registers. The move never
passes the designed trunk, so a gate stays below its tap's delay buffers. On the port tree there
are five new gates: one ingress-write gate in each tile and the port-register gate in the west
arm. The port-side read-data registers stay ungated. A gate below a clock switch put its
registers after the rest of the port clock's, and with the SRAM clock lead the ``port_clk``
skew went to 0.8 ns in the first layouts. The SRAM clock lead never crosses a gate, so the macro
pins stay the earliest ``port_clk`` sinks. The trunks above the gates keep their double width,
and the ``port_clk`` limits (insertion 3.5 ns, skew 0.6 ns) apply to the gated leaves as to the
rest.

The gate's latch takes its clock one or two buffer levels above its registers, so an enable
has one 7.5 ns cycle less that difference and the latch's setup. The longest enables are the
node's, whose four reader terms travel from the tiles to the centre, and the egress writer's,
whose output valid comes over the bus that the node's data take in one cycle. Both are timed as
clock-gating checks in every mode at both corners. The port-side enables have 20 ns.

After a reset every gated group opens in time for an access in its first cycle. The reader
opens when a descriptor becomes visible and acts at the next edge, as before. The node opens
with its reader's term, which is high in every cycle in which the reader drives a request. The
egress writer opens with the node's output valid, the ingress writer with its header valid or a
slot release, the register groups with the valid of their handshake, and the read-data
registers at the edge after the read. During the BIST run the fabric groups are closed, and the
read-data gates open at each BIST read, because their enable registers have no reset.

Reset pins
~~~~~~~~~~

The Liberty fan-out limit of 8 holds for reset nets too, so a tree of B buffers reaches at most
about 7B plus 8 for each source. Release 2.0 had 6,673 reset pins. Release 2.1 takes the
asynchronous reset off registers whose value is never used before it is written, 4,580 pins
remaining, which need about 645 buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - registers
     - pins
     - why no reset is needed
   * - route-table entries
     - 1,536
     - cleared through their own gates while the port reset holds: a register of the table holds
       every gate open and the write data at 0, and the port reset needs two ``port_clk`` edges
       to release, so every entry reads 0 after ``rst_n``
   * - route-table read index
     - 32
     - loaded with its pending flag, used only while it is set
   * - node request priority and age, latency counters
     - 224
     - used only with the request valid, or reloaded at each grant
   * - ingress writer slot, base, address, beat count, priority, egress, descriptor
     - 148
     - loaded at the slot's start, used only while the slot is open or the route is valid
   * - reader offer priority, slot and word-1 address
     - 56
     - loaded at the offer, used only while it stands
   * - register address and data holding registers
     - 101
     - used only with their request's valid

Registers that drive SRAM address or data pins, the BIST collars and controller, the
synchronizers and every register that a register read can show keep their reset.

The ingress reader
~~~~~~~~~~~~~~~~~~

In state SELECT the reader of releases 1.0 to 2.0 loaded its stream address and drove the
macro's port B address from the head of the offered queue, or of queue 0 when no head was
valid, in every cycle. An empty queue's head is the slot that the port side writes next, so a
core register sampled changing data and the address pins toggled with nothing to read. The
reader of release 2.1 updates the address only when it has a candidate, and otherwise drives the
address of its last read, with the memory enable low as before. Every read is unchanged.

Power
-----

The core is fed only from its eight VDD and VSS pads. A core ring and a mesh on TopMetal1
(vertical) and TopMetal2 (horizontal) carry the current; the Metal1 rails are fed by via
stacks from the TopMetal1 straps, and horizontal Metal5 straps over each macro cross its
vertical Metal4 supply stripes and are tied up to TopMetal1. The peak load is 1.25 times the
power of the all-memory BIST run. At that load the static drop must stay within 2% of 1.08 V
on each rail, and the current in every supply wire and via within half the technology LEF's
DC current limit. Drop scales with the load, so the sign-off, which computes the drop at the
BIST run's own power, holds it to 1.6%. The sign-off's power check takes the BIST run's
activity between the first and the last status read that saw BUSY. A project script scales
that analysis' segment currents by 1.25 and compares each with half its limit, the Metal1 rail
inside every cell included, at the width of the cell's own rail (0.44 um). In the release run
(signoff-4) the worst ratio is 0.668 of half the limit, on a VSS rail next to port 2's egress
buffer, and the worst drop at the peak load is 1.169% on VDD.

The grade of release 2.0 has the same grid and pads. Its BIST run at 133.3 MHz takes 131.6 mW
(g133-signoff-2), with each SRAM's hand figure scaled with the clock to 2 x 35.05 pJ x 133.3 MHz
= 9.35 mW. At 1.25 times that load the worst current ratio is 0.778 of half the limit, again on
a VSS cell rail by port 2's egress buffer, near the 0.75 that scaling release 1.0's figure
predicts, and the worst drop at the peak load is 1.312% on VDD.

Release 2.1 has the same grid and pads. Its BIST run takes 117.0 mW by the sign-off's method,
with the same 9.35 mW per SRAM, against 131.6 mW in release 2.0, and the cell area is
877,847 um2 against 903,577 um2. The power report (``make lp-power-report``, the slow corner,
the bench's activity on the final netlist) gives each workload by the same method in both
releases:

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - release 2.0
     - release 2.1
   * - BIST run, SRAMs at 9.35 mW each
     - first to last status read that saw BUSY
     - 122.0 mW
     - 113.1 mW
   * - idle links after reset and the route-table load
     - the counter clear of the traffic run
     - 21.5 mW
     - 10.5 mW
   * - sustained traffic, all four links at line rate
     - the line-rate part of the traffic run
     - 43.1 mW
     - 34.3 mW

The idle and traffic figures use the SRAMs' own Liberty energies. The BIST run still draws the
most, so the peak load stays 1.25 times the BIST run, now 146.3 mW by the sign-off's figure. At
that load the worst static drop is 1.181% on VDD and 0.990% on VSS, and the worst current is
0.657 of half the limit, on a TopMetal1 VDD strap by the east VDD pad at (2479.94, 1001.50) um;
the worst cell rail is 0.643, a VSS rail by port 2's egress buffer (``make peak-load`` on the
sign-off's IR analysis of the final layout). Every reset of release 2.1 is still a balanced tree,
now packed to the fan-out limit of 8: 694 buffers for 4,580 reset pins, against 1,395 for 6,673.

Deep-buffer derivative (release 3.0)
------------------------------------

Release 3.0 is a second part for boards whose traffic converges on one port in bursts. Its
ingress buffers hold twice the packets. Everything else is the function of release 2.1 (clock
gating, reset pins, the ECO 1 switch-back), at the base core clock of 118 MHz, so a link
partner sees a compliant port with the same frame formats, ackID rules and thresholds. The
derivative's RTL changes are the patches of ``deep/series``, applied by make to a copy of
release 2.1's sources, and its targets are ``make deep-TARGET`` in ``build/deep``.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - ingress buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 7 slots
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49 x 385.37 um), 14 slots
   * - egress buffer
     - 512x32, 7 slots
     - unchanged
   * - free mask, release toggles and their synchronizers
     - 7
     - 14
   * - descriptor queue, each priority and port
     - Gray FIFO, 8 entries of 5 bits
     - Gray FIFO, 16 entries of 6 bits
   * - free count in a control symbol
     - free slots, 0 to 7
     - the smaller of the free slots and 7
   * - ``core_clk``
     - 7.5 ns
     - 8.474 ns
   * - ``ID`` register
     - 0x56530001
     - 0x56530002

The derivative departs from the released chip in three ways that the customer's description
fixes for releases 1.0 to 2.1: its ingress SRAMs are 1024x32 instead of 512x32, it has about
35,000 cells instead of about 32,000, and its die is larger inside the same 61-pad ring. All
three follow from the deeper buffers. It has its own limits and sign-off configuration, with the
released chip's supply, timing and pin limits.

The egress buffers keep 512 words because they cannot use more. The 3-bit ackID window holds at
most seven packets, and an egress slot is freed only by the partner's acknowledge, so an eighth
slot would never be filled.

Ingress buffer and queues
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024-word buffer is divided into 14 slots of 73 words. Slot s starts at word 73s, and words
1022 and 1023 are never used. A slot's layout (switch header, packet header, payload) is the
one in "Buffer layout", and the ingress writer still takes the lowest free slot. The free mask
and the release toggles are 14 bits wide, and each toggle has its own two-stage synchronizer
into ``port_clk``, as before. The slot number in a descriptor takes 4 bits, so a descriptor is
{egress port, slot}, 6 bits.

Each port keeps one Gray FIFO per priority. With 14 slots a single priority can hold every
stored packet of its port, so each FIFO needs 14 entries and gets 16, the next power of two
that a Gray pointer allows. A queue therefore never fills, which the writer's assertion still
checks. Other structures were weighed: one shared queue of 14 with a priority scan would save
storage, but it would lose the property that the head of every priority is visible without a
further queue read, on which the header schedule rests. The FIFOs cost, over all four ports,
16 x 16 x 6 = 1,536 storage registers against 640, about 900 more, and one more pointer bit on
each side and in each pointer synchronizer, about 130 registers. With their read multiplexers
and the wider slot state we planned about 2,000 cells above release 2.1, so about 35,000.

The first synthesis of the derivative gave 38,208 logic cells and 9,703 registers, against
33,110 and 8,499 for release 2.1. The 1,204 added registers are as planned (896 of queue
storage, 128 of pointers and their synchronizers, 56 of release synchronizers and 124 of slot
state). The plan left out one cell for each storage register: the library has no flip-flop
with an enable, so each of the 1,536 storage registers takes a two-input multiplexer (or an
AND-OR), and the 16-to-1 head multiplexers grow as well. The count stays well under the
derivative's ceiling of 70,000. The 1024-word macro sits behind a wrapper of its own
(``sram_buffer_deep``), since a depth parameter that chose between the two macros would put the
instance under a generate block and change the name that the constraints and the layout
scripts find it by.

Free count
~~~~~~~~~~

The writer counts its free slots from 0 to 14. The core hands ``link_tx`` the smaller of that
count and 7, since the field has 3 bits, so ``link_tx`` itself is unchanged. It sends that value
in every control symbol, and a status symbol is due whenever it changes. With 8 to 14 slots free the partner therefore sees 7, and sees the count
fall only from 6 down. A partner that keeps to the free count never sends more packets than
there are free slots, because the sent value never exceeds the true one, so the receiver rules,
the out-of-buffers answer included, are those of the interface specification. ``make model``
runs the link message model twice, once with the free count reported exactly and once with a
receiver of 3 buffers that reports at most 2 (``REPORTED_MAX``), which is the derivative's 14
slots and 3-bit field in small. Both runs keep the model's size of 3 packets at two priorities,
a window of 3 with ackIDs modulo 4, 2 messages in flight each way and one soft reset of each end,
and both pass (2,095,584 and 731,392 states). A copy that reports 2 whatever is free fails with
"flow-control reserve entered", so the capped run does see an over-report. The model of the
``link_tx`` pipeline leaves free counts out and runs once. Neither model is run at the
derivative's full 14 slots and cap of 7.

Memory BIST over two depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every collar gets the depth of its own memory: 1024 words for memories 0 to 3 (the ingress
buffers) and 512 for memories 4 to 7. The controller already waits in each element until every
collar reports done, so the ingress collars set the pace and the egress collars wait at the end
of each element. March C- covers each memory's own words, and a descending element starts at
the memory's top word.

The pseudo-random pass keeps the sequence, the decimation and the seeds of "Pseudo-random pass".
Memory j still sees u_j(k) = s(j + 8k), where k counts elements of its stream, so word w holds
u_j(32w) to u_j(32w + 31). The egress memories stop at word 511 (element 16,383), as before. The
ingress memories go on with their own streams for words 512 to 1023 (elements 16,384 to
32,767), so the upper half of an ingress memory holds the next 16,384 elements of the same
sequence at the same phase. Every memory still sees one maximal-length sequence at its own
phase, and the eight streams interleaved are still consecutive elements of s up to s(131,071).
As examples, word 512 of memory 0 is 0xB996B30A, its word 1023 is 0x996B78D4 and word 512 of
memory 3 is 0x9DBF5C21. The reference model writes the expected image of a whole run for the
testbench.

The run takes 2 x 10 x 1024 = 20,480 March operations, 2 x 1024 = 2,048 pseudo-random ones and
about 180 cycles for the fabric hold and the clock switches, whose handshakes run partly on
``port_clk`` and so vary by a few cycles with its phase. That makes about 22,700 core cycles,
0.19 ms at 118 MHz (11,444 cycles, 97.0 us, in releases 1.0 and 1.1 at the same clock). A fault beyond word 511 of an ingress memory is found by
both March C- and the pseudo-random pass, and sets that memory's ``FAIL`` bit.

Scan
~~~~

The chains keep their pins and rules ("Test mode"). The deeper queues add about 1,100 registers
to the 8,499 of release 2.1, so each of the 16 chains holds about 600. The chain table of the
derivative comes from its own stitching, and the floorplan check and the scan shift simulation
report it.

Resets
~~~~~~

No reset gets longer. The minimum lengths in "Resets" follow from the synchronizer chains of the
handshake, and none of them changes. The deeper FIFOs reset their pointers and their pointer
synchronizers asynchronously with the fabric reset, the 14 release synchronizers are two-stage
chains like the 7 before, and every pipeline keeps its depth. The BIST run, which holds the
fabric for its whole length, takes about 0.19 ms instead of 0.1 ms.

Timing
~~~~~~

The 1024-word macro takes 7.30 to 7.71 ns from ``A_CLK`` or ``B_CLK`` to ``DOUT`` at the slow
corner, against 6.45 to 6.86 ns for the 512-word one (the Liberty's tables). With the sign-off's
5% derate on cell delays the slowest entry becomes 8.10 ns, and with 0.25 ns of setup uncertainty
and about 0.33 ns of setup in the read-back register a read needs about 8.7 ns with no wire and
no skew, more than the period. Calibrated on the 512-word reads of release 1.0, which left
0.843 ns at this period, the 1024-word macro is about 0.91 ns slower at the same slew and load,
so an ingress read would keep only about 0.02 ns. The derivative therefore keeps the core clock
at 8.474 ns and the SRAM clock lead of release 2.0 ("The 133 MHz grade"), but only on the ports
whose reads need it. In normal operation the ingress buffer is read on port B at core speed, and
in a BIST run both of its ports are. Port B's pins lead their read-back registers by 0.4 ns,
which brings those reads to about 0.4 ns of slack. Port A is written on ``port_clk`` in normal
operation and read at core speed only in BIST, through its clock switch. Its pins hang below the
switch with their read-back registers, so its lead is also an offset of ``port_clk`` in normal
operation. It is sized for the BIST read alone (0.28 ns at placement, about 0.35 ns after
routing). The egress macros keep their 512-word reads and about 0.8 ns without a lead, and take
none.

The derivative holds itself to tighter targets than the limits here: at most 0.50 ns of
``port_clk`` skew over every sink, SRAM pins included, and at least 0.3 ns of setup on every
``core_clk`` read at the slow corner. The clock tree levels its groups in whole delay steps of
about 0.13 ns. A clock-switch group rounds its steps up, so that it never comes out early and
takes its SRAM pins below the other ``port_clk`` sinks, and the last buffer of a lead chain,
which drives the two macro pins, takes the size that brings the pins nearest their target.

The header schedule keeps its five edges. Its one unregistered wire, the request from a reader
to a node at the die centre, is about as long as in release 1.0. The taller ingress macro moves
the channel 165 um towards the centre and the larger core moves the tile's inner end 90 um away
from it, so a reader in the middle of its channel is about 1.4 mm of Manhattan distance from the
centre. The crossing time (68 cycles for a 66-word packet) does not depend on the wires.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is a square core at 52% utilization, counting cells and the eight SRAMs as the
floorplan check counts them on the stitched placement, before the clock trees and the hold
repair, inside the same 61-pad ring in the same order. Release 1.0 sized its 52% on the cell
area after the trees and the repair instead, so its check reads 49%. The derivative's basis is
the placement, so its layout after the trees reads a point or two above 52%. The SRAMs take 4 x 685.49 x (219.77 + 385.37) um = 1.659 mm2, against 1.205 mm2. The cells
of release 2.1 take 0.831 mm2 at that stage, and the deeper queues and wider slot state add about
0.07 mm2, so (0.90 + 1.659) mm2 / 0.52 = 4.92 mm2, 2.22 mm a side. The core margin, the pad ring,
the bond pads and the seal ring add 0.726 mm, so the die is about 2.95 mm a side.

The floorplan keeps the four port tiles in the corners (port 0 north-west, 1 north-east,
2 south-east, 3 south-west). A tile holds its ingress macro on the die-edge side and its egress
macro inside, pin edges facing a horizontal channel of 200 um, so a tile is 685 x 805 um. On a
2.22 mm core the cross between the tiles has a vertical arm of about 850 um and a horizontal arm
of about 610 um. The nodes and the BIST controller sit at its centre, and the SPI slave and
registers in the west arm. Each channel's inner end opens onto the cross, so the word buses
run from tile to centre and back without passing over a macro. They are routed on Metal2 to
Metal5. Metal5 runs horizontally, and the grid's Metal5 straps lie over the macros alone, so in
the channels and the cross Metal5 carries signals only.

``port_clk`` runs from its pad at the south centre up the south arm and divides into an H whose
four branches end in the tile channels, with trunks at double width and double spacing. The H
is about 9% longer than in release 1.0. The tree must reach the port side of all eight buffers
and the pad-side registers at all four edges within 3.5 ns of insertion and 0.6 ns of skew, and
the derivative's own target is 0.50 ns of skew. Timed on the extracted wires, release 2.1's tree
has 3.120 ns and 0.617 ns, its earliest sink an ingress ``A_CLK`` pin with the lead; release
2.2's metal-only ECO brings that tree to 3.089 ns and 0.539 ns.
``core_clk`` enters at the north centre as before.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit fc87b67: the RTL patches of ``deep/series``
(``sram_buffer_deep.patch`` to ``reg_front.patch``) on release 2.1's sources. Its first whole
sign-off (deep-signoff-1) passed with that RTL and called for no change, and so did the release
run (deep-signoff-3, at 71beb26), whose changes were to the bench, the layout scripts and the
own checks. A later change to
those patches needs a reason from a sign-off report, a review or a failing test, and is recorded
in the run records.

The outline, for the derivative's outline goal:

=====================================================  ===========
figure                                                 value
=====================================================  ===========
core side                                              2,241.54 um
die side                                               2,967.3 um
core area                                              5.024 mm2
die area                                               8.805 mm2
cells and SRAMs at placement, by the floorplan check   0.947 + 1.659 mm2
utilization at placement, by the floorplan check       51.9%
=====================================================  ===========

Testbench and surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench is the released one with the patches of ``deep/series``. Its new cases sit
inside the twelve released runs: all 14 slots filled behind a held egress port and drained in
order (``+test=flow``), packet-retry at the 15th packet, the free count and its status symbols
through a fill and a drain, 60 descriptors through one queue, BIST contents over each memory's
depth with a stuck bit at word 1023 (``+test=bist``, ``+test=bist_fault``), each reset in
mid-traffic followed by the first packet that the link allows, a converging burst from three
ports into one (``+test=traffic``), route reads that follow accesses to other entries
(``+test=spi``), a full window of 7 packets after 16 soft resets stepped across a node's
grants (``+test=reset_core``), and an SPI read in test mode whose command completes at the first
``port_clk`` edge after ``rst_n`` rises (``+test=reset_pin``), which fails if a reset
synchronizer is not bypassed in test mode.

Release 2.1's surviving mutant 92, which inverts the load condition of the route table's read
index, returns the entry of the previous route access. The ``+test=spi`` reads catch it on a copy
of the derivative's RTL with that change. Three mutants of the derivative's own draw survive the
twelve runs:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the testbench does not catch it
   * - a node's ``grant_event_q`` without reset
     - During a reset the node's request and accept registers are reset, so the flip-flop loads
       0 at the next gated edge, and the egress writer, which counts it, is held in reset for at
       least 14 core cycles. No pin sequence shows it, and the sign-off's bounded proof stopped
       undecided after 7 frames. The reset sweep of ``+test=reset_core`` catches a grant event
       that keeps its value through the reset, which is the form that would lose a credit.
   * - the ingress writer's clock-gate enable with ``!port_rst_n`` inverted
     - In operation the gate then stays open, and every register behind it loads its own value
       when the writer is idle. During ``rst_n`` it closes, but the fabric reset clears every
       register behind it that is read later, and is released at least one ``port_clk`` edge
       after ``port_rst_n``, when the gate is open again. Only the gated clock itself and the
       idle power show the change, and the twelve runs watch only the pins, since every run is
       repeated on the netlists.
   * - the test enable of a route-table entry's clock gate stuck at 0
     - It acts only at a ``port_clk`` edge with ``scan_en`` high. On the netlist that edge shifts
       every scan chain, and test mode leaves the registers undefined until ``rst_n``, which
       clears every entry through its own gate whatever its test enable. The sign-off does not
       set it aside.

The last two are caught by the gate probe runs (``make deep-gate-probe-rtl``), which build the
bench with ``GATE_PROBE_RTL`` and count the gated clocks' edges by their RTL names, outside the
twelve runs. ``gate_probe_writer`` requires that each port's writer clock gives no edge while no
packet arrives on the port, after reset and after each packet, and rises at every ``port_clk``
edge at which the writer writes its buffer. ``gate_probe_scan`` requires that no route-table
entry clock runs in normal operation without an access, and that every entry clock follows
``port_clk`` with ``test_mode`` and ``scan_en`` at 1 and every functional enable low.
``make deep-gate-probe-mutants`` applies each of the two mutants to a copy of the RTL and
requires its probe run to fail, and the derivative's whole sign-off runs both targets.

Layout rules carried from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's flow keeps release 2.1's clock gating, packed reset trees, levelled taps and
hold trim, with two changes that release 2.1's record called for:

- The reset-tree builder flattens a source's own net before it looks for the source's bypass
  mux, so a mux behind synthesis or repair buffers is found and its tree starts at the mux. In
  release 2.1 the counters' mux stood behind two buffers and its branch kept a chain of
  placement buffers.
- The hold trim removes a hold buffer only where every end it serves keeps 0.05 ns of hold
  slack at every corner by the trim's own timing. Release 2.1 trimmed to 0.03 ns and read
  0.026 ns at sign-off, because the sign-off's extraction and OCV read a few picoseconds less
  than the trim's timing. A later ECO on the routed layout moves cells and wires by a similar
  amount, so the floor leaves it about 40 ps instead of nothing, at the cost of the hold buffers
  that stay.

The project's power report runs in the layout tool, whose power analysis leaves out most of a
register's clock-pin internal power. That is why release 2.1's report read 3.9 mW below the
sign-off's BIST figure, all of it in the registers. The sign-off's figure, from OpenROAD's
analysis, is the one held to the limits, and reports are compared with each other by one method.

Supply grid
~~~~~~~~~~~

The same eight core pads feed a larger die and larger memories. The grid keeps its design (core
ring, TopMetal1 and TopMetal2 mesh, Metal5 straps over each macro) and its pitch, over the larger
core. The 1024-word macro's BIST figure is derived from its Liberty as the 512-word one's: its
largest access energy for a write at the slow corner is 46.03 pJ, so 2 x 46.03 pJ x 118.0 MHz =
10.86 mW on both ports in every core cycle. The 512-word macro's is 2 x 35.05 pJ x 118.0 MHz =
8.27 mW. The egress macros are idle in the second half of every element, so their figure
is an upper bound.

The BIST run still draws the most. Release 2.1's logic took about 42 mW of its 117 mW at
133.3 MHz, which scales to about 38 mW at 118 MHz. With 4 x 8.27 + 4 x 10.86 = 76.5 mW of SRAM
figures the BIST run comes to about 115 mW, against about 34 mW for sustained traffic at line rate
in release 2.1. The peak load is 1.25 times the BIST run, about 144 mW, close to release 2.1's
146.3 mW, and it enters through the same eight pads. Release 2.1 dropped 1.181% at its peak load
with a worst current of 0.657 of half the LEF limit. The drop grows with the length of the
straps from the pads, which the 8.8% wider core makes longer, so we expect about 1.2 to 1.3%.
Current density follows the current in each conductor, not its length. The pad straps carry
the total current, which is about the same, so they stay near 0.65. The straps and rails over
an ingress macro carry its own current, 10.86 mW against 9.35 mW in release 2.1, so they reach at
most 0.657 x 1.16 = 0.76. Both are within the 2% and the half limit. The figure of 2 x 46.03 pJ
takes a write on both ports. The largest entry of the Liberty (49.31 pJ) needs the write and
read enables together, which BIST never asserts.
The sign-off checks the drop at the BIST run's own power against 1.6%, and the project's
peak-load check scales it by 1.25 and reports the current of every supply wire and via, the
cell rails included, per rail and layer.

Release 2.3
-----------

Release 2.3 is the next all-layer release of the 133 MHz grade. It is release 2.1's function
laid out again from synthesis on release 2.1's floorplan and flow, and it is pin-compatible
with release 2.2, with the same outline, pads and bond-pad table. It adds three things that a
production part needs: a revision register that a metal-only spin can change, islands of spare
cells for metal-only fixes, and a clock OR of its own for each port-side SRAM, which removes the
cause of the port clock's skew. The RTL changes are the patches of ``b/series`` on a copy of
release 2.1's sources, and the release's targets are ``make b-TARGET`` in ``build/g133b``.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` at word address 0x0006 is read-only. The register front end serves it as it
serves ``ID``, so it answers while ``CORE_IN_RESET`` is set. Bits 15:8 hold the release's major
number and bits 7:0 its minor number, so release 2.3 reads 0x00000203 and a metal-only release
2.4 reads 0x00000204. An all-layer release sets both fields from its own number in the same way.
Bits 31:16 read 0, and ``ID`` stays 0x56530001. Releases 1.0 to 2.2 and 3.0 have no
``REVISION``. The interface specification gives what they return at that address and the rule
by which software tells them apart.

Bits 15:0 come from a wrapper module, ``revision_ties``, which holds one ``sg13g2_tiehi`` and
one ``sg13g2_tielo`` for every bit, with the bit wired to one of the two. In the layout the two
tie cells of a bit are placed side by side next to the cell that reads the bit, and the bit's
net is routed on Metal2 only, with Via1 onto the pins. A later metal-only release flips a bit by
moving its Via1 and its Metal2 wire to the other tie cell, so it changes two masks. Release
2.4, for example, would move bits 2, 1 and 0. The layout puts a Metal2 routing blockage over the
unused tie cell's output pin, because a neighbour's wire there would also have to move, on
other masks. ``make b-revision-layers`` checks the final DEF: every bit net must use Metal2 wire
and Via1 alone, and no other net's Metal2 may overlap the unused pin. In run b-1, which had no
blockage yet, net ``net5853`` crossed bit 3's unused ``sg13g2_tiehi`` pin. The wrapper's cells are
dont_touch from synthesis on, because synthesis and repair would otherwise fold the constants
into the read mux and leave nothing to rewire. The 32 tie cells take 232 um2.

Spare cells
~~~~~~~~~~~

A metal-only fix can only rewire cells that are already on the die, so release 2.3 carries
islands of spare cells on a grid over the core. A layout script places them before clock tree
synthesis. Each island holds the same mix of gate types and a few ``sg13g2_tielo`` cells that
hold every spare input low. Spares are dont_touch, so repair, resizing and removal leave them.
Instances are named ``spare_<island>_<cell>_<n>`` and ``spare_<island>_tie_<n>``. The island
is named by its grid row and column, and the cell is the kit cell's name without the
``sg13g2_`` prefix, drive strength included. For example, ``spare_r2c3_mux2_1_0`` is the first
``sg13g2_mux2_1`` of the island in row 2, column 3.

The spare flops hang on ``core_clk`` from before the tree is built, with their reset and data
tied low, so they are held in reset with Q at 0. They are clocked and timed like every other
register: a flop with its clock tied off is an unclocked register, which the timing checks
reject, and a flop joined to a tree later would unbalance the leaf it lands on. Clock tree
synthesis balances the spare flops as sinks of ``core_clk`` like any other register, so each one
ends on a ``core_clk`` leaf net (in run b-1, for example, ``clknet_leaf_9_core_clk_h_north_east_3_out``)
and is held there from the end of clock tree synthesis on. Most logic is on ``core_clk``, so an
ECO that needs a ``port_clk`` or ``spi_sclk`` register moves the flop's clock pin to a leaf net
of that clock with fewer than eight loads, and times hold there.

A spare flop on ``port_clk`` adds a load and up to a few hundred um of wire to its leaf late in
the flow. The own skew target of 0.5 ns keeps 0.1 ns of the specification's 0.6 ns for such a
change and for an SRAM-pin detour. Run b-1 measured 0.451 ns, so only 0.049 ns is left under
the own target. The ECO therefore takes the leaf whose sinks arrive nearest the middle of the
skew window, and its sign-off times ``port_clk`` skew and insertion again on the ECO's database
against the specification's 0.6 ns and 3.5 ns.

The flop's reset is tied to the reset of its own clock domain, chosen by function and never by
distance. That is the output of the domain's ``reset_sync`` (``u_core_rst_sync``,
``u_port_rst_sync`` or ``u_spi_rst_sync``) for a register that ``rst_n`` clears, or the domain's
fabric reset (``fabric_core_rst_q`` or ``fabric_port_rst_q``) for a register of the fabric. A
reset from another domain would be released on the wrong clock and could fail recovery or go
metastable. The ECO's record names the reset net, and its sign-off times recovery and removal
on it. The chains are stitched by placement before the spares exist, so
the spare flops stay out of scan, and the logic that an ECO adds through them is not
scan-tested. The ECO's record must say so.

We sized the islands from the changes the chip has had so far (``make spare-model``). For each
functional change we counted by hand, from its patch or from ECO 1's script, the cells that a
metal-only fix would have needed in the spare types:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - change
     - cells from spares
     - site
   * - ECO 1 (release 1.1), the switch-back acknowledge follows the clock select
     - 5 NOR2, 2 NAND2, 1 INV, 1 MUX2
     - the BIST controller at the centre
   * - release 2.1, the ingress reader holds its address without a candidate
     - 9 MUX2, 1 NAND2, 1 INV in each of the four readers
     - each tile channel
   * - release 2.2 (ECO 2), four hold detours on register outputs
     - 1 BUF each
     - two in port 2's tile, two not located in the record

ECO 1 put two NOR4, a NAND2 and a MUX2 into filler sites. From spares each NOR4 becomes two NOR2,
a NAND2 and an INV, and the NAND2 that joins them becomes a NOR2 and an INV. The reader's change
is a 9-bit address mux and one more term in the load enable of its stream address. ECO 2 used
wire detours because it had no cells, and one buffer would have done each.

Four changes are left out. Release 2.1's clock gates add 27 gates to the clock trees, which a
metal-only spin cannot rebalance, and its removal of reset pins saves area and power but fixes
no function. Release 3.0's patches all widen a structure for the 1024-word buffer, and none of
them is a fix. ECO 2's clock detours are clock wire only. No change needed a register.

A fix takes its cells from every island within 500 um (Manhattan) of its site, which keeps the
wire that it adds to each connection under about 1 mm. The rule that the release must meet is
this: for every past change, the spares within 500 um of its sites together hold the change's
demand at each site, and a spare is counted once for the whole change. Release 2.1's change,
for example, needs 36 MUX2 at once, nine near each of the four readers, and a spare between
readers 2 and 3 serves only one of them. The model sizes the mix on its own grid, with each
reader at the middle of its tile channel. There each channel has four islands within 500 um,
so the readers' change sets MUX2 at three and ECO 1 sets NOR2 at two.

The placed islands do not sit where the model puts them, so ``make b-spare-supply`` checks the
rule on the final DEF. A site is the centre of the registers found by instance name (for
example ``u_core.g_port[1].u_ingress_reader.`` or ``u_core.u_mbist.``), and the spares are
handed out nearest first over all sites of a change. In run b-1 every change was met. Port 1's
reader drew on four islands, with its farthest MUX2 at 498 um, which is the tightest case. We
keep one spare flop in every island although no past change needed one, because a fix that
needs state cannot be built from gates. AOI and OAI cells are left out, because NAND2, NOR2 and
INV build every function the history asked for.

The grid is square and centred on the core. A grid point that falls on an SRAM or its 10 um halo
moves to the nearest free edge, so every tile channel gets islands of its own. The model tries
pitches from 200 to 800 um in 20 um steps and takes the one with the least reach whose spares
fit in 6,000 um2:

.. list-table::
   :header-rows: 1

   * - pitch
     - islands
     - spare area
     - worst reach on the grid
   * - 260 um
     - 49
     - 6,223 um2 (over the budget)
     - 370 um
   * - 300 um
     - 36
     - 5,748 um2
     - 420 um
   * - 340 um
     - 36
     - 5,748 um2
     - 371 um
   * - 400 um
     - 25
     - 3,810 um2
     - 421 um

The result is written to ``b/spares.mk``, which the layout reads:

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - ``SPARE_MIX``, each island
     - ``sg13g2_nand2_1:1 sg13g2_nor2_1:2 sg13g2_inv_1:1 sg13g2_mux2_1:3 sg13g2_buf_1:1
       sg13g2_dfrbpq_1:1``
   * - ``SPARE_TIE``, each island
     - ``sg13g2_tielo:3`` for 19 tied inputs at a fan-out of 8 (the flop's clock pin, the
       20th input, is on ``core_clk``)
   * - island
     - 12 cells, 159.7 um2
   * - ``SPARE_PITCH``, ``SPARE_ISLANDS``
     - 340 um, 36 (6 by 6)
   * - all spares
     - 432 cells, 5,748 um2
   * - ``SPARE_REACH_MAX``
     - 420 um

The reach is the Manhattan distance from any register (every flop and latch but the spares) to
the nearest island that holds a given type. The grid's own worst is 371 um. The target adds
40 um for the island's own row and its legalization, and the 411 um is rounded up to the next
10 um, giving 420 um. ``make b-spare-reach`` measures it on the release's final DEF for every
type of the mix and fails above the target. Run b-1 measured 357.6 um.

Port clock
~~~~~~~~~~

Each port-side SRAM pin sits on its clock switch's branch ahead of its 32 read-back registers,
because BIST reads the macro at core speed and needs a lead of about 0.4 to 0.5 ns. In normal
operation the same lead makes the pin the earliest ``port_clk`` sink. Timed on the extracted
wires, the skew over every sink was 0.617 ns on release 2.1, and release 2.2 brought it to
0.539 ns with detours, against its own target of 0.55 ns and the cap of 0.6 ns.

Release 2.3 gives each switch a second OR cell. In ``clock_mux_glitchfree``,
``u_macro_clock_or`` takes the same two gated clocks (``port_gclk`` and ``core_gclk``) and drives
only the two SRAM clock pins of that port. The read-back registers stay on ``u_clock_or``. The
layout puts delay buffers on the port branch into ``u_macro_clock_or`` until the SRAM pin sits
level with its read-back registers on ``port_clk``, and it leaves the core branch direct. In
BIST the pin then leads its registers by the delay of the register branch's own buffers, which
is what the port-branch chain was built to match.

The BIST lead has a floor and a ceiling. The read needs 7.5 - 0.25 - 6.98 - 0.33 = -0.06 ns
without a lead, so the floor is about 0.26 ns with the 0.2 ns own target, before OCV. The
ceiling comes from the collar's inputs into the port-side SRAM (address, data and write enable),
which lose setup as the lead grows. If the lead falls below the floor, a few delay buffers on
the core branch into ``u_clock_or`` add the rest. If it exceeds the ceiling, delay goes on the
core branch into ``u_macro_clock_or`` instead. The macro-switch table of the clock tree log
gives each lead, and sign-off timing in ``bist`` covers both bounds at both corners. Run b-1
gave:

.. list-table::
   :header-rows: 1

   * - quantity, run b-1
     - measured
     - bound
   * - BIST lead (register-branch depth), eight switches
     - 0.879 to 1.045 ns, with 7 or 8 port-branch delay buffers
     - at least about 0.26 ns
   * - BIST read setup, slow corner, port-side pins
     - 0.650 to 0.886 ns
     - 0.2 ns
   * - BIST read setup, slow corner, core-side pins
     - 0.360 to 0.393 ns
     - 0.2 ns
   * - collar input setup into the port-side SRAM pins in ``bist``, slow corner
     - 5.19 to 5.58 ns
     - 0.2 ns

The mode thus selects the lead, behind the clock-switch wrapper. The timing modes set a case on
``u_macro_clock_or`` to match. In ``func`` and ``shift`` its core input (pin B) is held, so only
``port_clk`` reaches the port-side SRAM pins. In ``bist`` its port input (pin A) is held, so only
``core_clk`` reaches them. A later metal-only release can move an SRAM
pin in normal operation with a detour on its port-branch chain alone, which leaves the read-back
registers and the BIST lead where they are.

Both ORs stay glitch-free. The longest branch into either OR is a port-branch chain as deep as
the register branch, 1.045 ns in run b-1. That is far shorter than the handshake's gap between
one gate closing and the other opening, which is two core cycles and one port cycle (35 ns).

With the pin level in normal operation, every port-side SRAM input loses the 0.4 to 0.5 ns of
capture lead that eased its hold. In ``func`` these are the ingress SRAM's port A inputs from the
ingress writer and the egress SRAM's port B inputs (read address and enable) from ``link_tx``. In
``shift`` the switches hold ``port_clk`` on both pins, and the scan registers that drive every
port-side SRAM input toggle. Hold repair adds buffers on these pins. The final layout keeps
1,101 hold buffers in all (16,036 um2), against release 2.1's 1,175, by the power report's
census of the record run's final DEF. The eight OR cells
(``sg13g2_or2_1``) take 73 um2.

Own targets and area
~~~~~~~~~~~~~~~~~~~~

These are set before the first layout and written in the release's record. The specification's
limits come first.

.. list-table::
   :header-rows: 1

   * - target
     - release 2.3
     - specification
   * - ``port_clk`` skew over every sink, extracted wires
     - 0.5 ns
     - 0.6 ns
   * - ``port_clk`` insertion
     - 3.5 ns
     - 3.5 ns
   * - setup of every SRAM read, slow corner
     - 0.2 ns
     - closed
   * - supply current at the peak load
     - 0.75 of half the LEF limit
     - half the LEF limit
   * - hold slack at every end, both corners, every mode
     - 0.05 ns by the trim's own timing; at sign-off on extracted wires, 0.051 ns in the
       record run b-signoff-2
     - closed
   * - spare reach
     - 420 um
     - none

Each own target has a reason. The skew target keeps 0.1 ns of the specification's cap for a
metal-only change (a spare flop on a ``port_clk`` leaf or an SRAM-pin detour). The 0.2 ns on
every SRAM read leaves room for a later clock detour near the SRAM taps, which takes lead from
the reads as release 2.2's trials showed. The supply target keeps a quarter of the half-limit in
hand, because supply electromigration at 125 C over twenty years is the part's main risk.

The hold margin is also for the next metal-only release. Release 2.1 trimmed to 0.03 ns and
read 0.026 ns at sign-off, which left a metal-only change nothing. Release 2.2's detours moved
neighbouring ends by 0.01 to 0.02 ns each, and a spare-cell fix adds up to about 1 mm of wire to
each connection, which moves its neighbours more. The trim therefore removes a hold buffer only
where every end it serves keeps 0.05 ns at every corner by the trim's own timing. Hold repair
itself aims at 0.1 ns, above the trim's margin, and no end is exempt. The sign-off hold figure is the record run's (0.051 ns in b-signoff-2), because release 2.1
lost 0.004 ns between the trim and sign-off. Run b-1 read 0.051 ns at worst.

The cell area bound is 893,000 um2. That is release 2.1's bound of 880,000 um2 plus about 1.5%
(13,000 um2) for the spare cells, the revision cells and the clock ORs. Release 2.1 used
877,847 um2 after area recovery, and release 2.3 is laid out again from synthesis, so the
estimate below is checked against the measured area:

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area
   * - release 2.1
     -
     - 877,847 um2
   * - revision ties
     - 32
     - 232 um2
   * - SRAM clock ORs
     - 8
     - 73 um2
   * - spare islands
     - 432
     - 5,748 um2
   * - estimate before the delay chains and the added hold buffers
     -
     - 883,900 um2
   * - left for the delay chains (60 buffers in run b-1) and the hold buffers of the levelled SRAM
       pins and the 0.05 ns trim
     -
     - 9,100 um2
   * - measured, run b-1 (everything above included)
     -
     - 882,970 um2, 10,030 um2 under the bound

The measured area is 930 um2 below the estimate, so re-synthesis saved more than the delay
chains and the hold buffers added.

Releases 2.4 and 3.1
--------------------

Releases 2.4 and 3.1 are releases 2.3 and 3.0 with the crossbar node's arbitration mended, as
"Core side" describes it, and nothing else of the function changed. One patch to ``xbar_node``,
the same in ``c/series`` and ``deep_b/series``, adds the skipped arbitration after a packet's
last word and a round-robin pointer for each priority. The ingress reader is unchanged. Release
2.4 reads ``REVISION`` as 0x00000204. Each node gains seven flops (six for the three extra
pointers and one for the skipped cycle) and their logic.

Both are laid out again from synthesis with the floorplan, pad ring, settings and own targets of
the release before, release 2.4 with release 2.3's spare-cell islands and revision ties. Release
3.1 changes two layout settings, both off for the earlier releases:

- A clock-switch group whose rounded-up end lies more than half a delay step below the latest
  such end takes one step more (``CLOCK_SWITCHES_TO_LATEST``). Rounded up alone, port 2's ingress
  group ended a step below the others, and its ``A_CLK`` pin, which leads the group's
  registers, took the skew over every sink to 0.510 ns.
- The routed ECO mends slew, capacitance and fanout with a 10% margin, with ``test_mode`` and
  ``scan_en`` freed from case analysis for that repair (``ECO_SLEW_MARGIN``), because no earlier
  repair sees their nets while the sign-off judges their slew.

The bench checks the mend with both cases of the interface specification's simultaneous
requests, at the end of its ``flow`` run. On the node of releases 2.3 and 3.0 both fail (``make
c-arbitration-before``, ``deepb-arbitration-before``). The account is in ``runs/arbitration.rst``.

Known limitations
-----------------

In release 1.0 two parts of the RTL rest on a timing margin instead of a handshake. Release 1.1
(ECO 1) replaces the first, the BIST clock switch-back, with a handshake, and keeps the second,
the register bridge. Two mutants that act only in test mode survive the testbench in both. A
BIST run of either release needs a running ``port_clk`` to end (interface specification,
"Memory BIST"). The margins below are counted in cycles of
the stated clocks, core 118 MHz (Tc = 8.474 ns) or 133.3 MHz in the grade of release 2.0
(Tc = 7.5 ns), port 50 MHz (Tp = 20 ns), which the interface specification gives without a
range, and SPI at up to 20 MHz (Ts = 50 ns at the fastest). The corner enters only through clock skew, at most 0.6 ns, and through a
synchronizer that resolves one cycle late, which we count as one extra cycle at every
synchronizer.

BIST clock switch-back (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 ``mbist_ctrl`` sees only the AND of the eight clock-switch acknowledges, so its
fall shows the first switch to be back on ``port_clk``, not the last. The controller waits a
fixed 15 cycles instead and drops the fabric hold 17 core cycles after that first fall. All
eight switches take the request at the same core edge and are built alike, so they can differ
only by one late cycle in each of their two synchronizers: the stop request into the port side
and the port's stopped flag back into the core.

.. list-table::
   :header-rows: 1

   * - quantity
     - in cycles
     - at the stated clocks
   * - spread of the eight acknowledges
     - Tp + Tc
     - 28.5 ns
   * - wait from the first fall to the fabric hold's release
     - 17 Tc
     - 144.1 ns
   * - margin
     - 16 Tc - Tp
     - 115.6 ns

The margin would vanish only for a port clock below 1/16 of the core clock (7.4 MHz). The
grade of release 2.0 carries the release 1.1 function, so this margin does not apply to it.
At its 7.5 ns core clock the same count would give 16 Tc - Tp = 100 ns. The real
slack is larger, because the port-side fabric reset ends at least Tc + 2Tp (48.5 ns) after the
hold, and a packet needs 12 more port cycles for its header before its first SRAM write. The
testbench's own runs cannot make the switches disagree, because in RTL they are identical and no
synchronizer resolves late. They cover the reachable end instead. In the last BIST run of
``+test=bist_fault`` each partner holds a 16-word packet until the chip's link-request after the
run, so all eight buffers are written and read as early as the link allows. Each packet ended
2.97 us after the link-request and arrived intact. A copy of the RTL in which one switch returns
to ``port_clk`` 100 port cycles late fails this case with a corrupted frame from port 3, while
``+test=bist`` still passes on it.

Release 1.1 removes the margin. The ECO's directed run ``bist_late_ack`` holds one switch's
port side stopped for 10 us after the select falls. On the release 1.0 RTL the fabric hold
falls 237 ns after the select, 9.9 us before that switch is back, and port 2 then sends a
frame from a buffer whose read port has no clock. With the ECO the hold falls 17 core cycles
after the late switch's acknowledge and every held packet arrives intact.

Register bridge
~~~~~~~~~~~~~~~

``reg_file`` passes each access to a route entry or a port counter into the request handshake
as a one-cycle push and does not look at the handshake's busy flag. ``port_regs`` does the same
with the read data. A push made while its handshake is busy would be lost. Two pushes are as
close as the SPI requests behind them, and a write's request comes at its 48th clock and a
read's at its 16th. The closest pair is therefore a write, or a read cut after its command,
followed by a read. Their requests are 16 Ts plus the 50 ns of ``spi_cs_n`` high apart.

.. list-table::
   :header-rows: 1

   * - quantity
     - in cycles
     - 118 MHz core
     - 133.3 MHz core
   * - least spacing of two requests
     - 16 Ts + 50 ns
     - 850 ns
     - 850 ns
   * - request handshake busy, worst
     - 4 Tp + 3 Tc
     - 105.4 ns
     - 102.5 ns
   * - read data handshake busy, worst
     - 4 Tc + 3 Tp
     - 93.9 ns
     - 90.0 ns
   * - margin, less one core cycle of skew between the requests and one cycle to push
     - 16 Ts + 50 ns - 4 Tp - 5 Tc
     - 728 ns
     - 733 ns

The SPI clock is 20 MHz in both columns. A faster core clock shortens the handshakes, so the
grade's margin is a little larger. A slower SPI clock only adds to the margin, which would vanish
only above about 220 MHz at 118 MHz and 237 MHz at 133.3 MHz. The
holding register in ``spi_slave`` rests on the same spacing. ``+test=spi`` runs both closest
pairs (a route write and its read-back, and a counter read cut after 16 clocks and a route
read) over one port clock period in eight 2.5 ns steps, and passes. A copy of the RTL whose
read data handshake stays busy 110 core cycles longer (930 ns) fails the second pair, whose
route read then returns 0.

Surviving mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - why the testbench does not catch it
   * - the test enable of a route-table clock gate stuck at 0, and the ``test_mode`` select of
       a reset bypass stuck at 0
     - Both act only with ``test_mode`` at 1. Every bench run holds ``test_mode`` and
       ``scan_en`` at 0, as the interface specification requires in operation, and on the
       final netlist test mode puts the scan chains on the ``pn_tx_data`` pins. The scan
       shift simulation through every chain covers test mode on the netlist.

The slot hold in ``link_tx`` matters only when a slot is freed while it is being read out, and
the last case of ``+test=errors`` reaches it. Port 1's partner takes seven packets of 64 words
and keeps back their packet-accepted, so the egress ring is full and an eighth packet waits for
a slot. At the time-out it answers the link-request with a stale link-response that names the
oldest of the seven, which the chip must resend. The kept packet-accepted of that packet goes
out as soon as the resend's header arrives, and frees the slot that is being read. The partner
checks every packet frame that it discards as it checks a delivered one, and a resent packet
must carry the ackID under which it was taken. A copy of the RTL in which ``packet_active``
never rises (the ``PHASE_CRC`` match stuck at 1 in its logic) fails this case, because the
eighth packet overwrites the slot and the resent frame carries its words from payload word 4
on.
