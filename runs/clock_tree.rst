Scan chains and the port clock tree
===================================

The chains are stitched after placement, and the port_clk tree is a
designed trunk from the south pad with an H into the four tile channels,
with the tree builder making only the leaves below the taps. The tap and
trunk cells are placed by script. All figures below are at the slow corner,
from the clock report (``make clock-report``), latest arrival from the
port_clk pin and the spread of arrivals over every register, latch and macro
clock pin of the clock.

Scan chains
-----------

The 8,487 flip-flops are dealt by angle around the die centre into 16 chains
of 530 to 534, each entering at its rx_data pin and leaving through a mux in
front of its tx_data pad. Within a chain the port_clk registers come first,
then those behind the clock switches, then core_clk and spi_sclk registers,
each group by nearest neighbour. A synchronizer's first stage is always
followed by its own second stage, so no chain ends on one. The run made 17
lockup latches where a chain changes tree.

The first CTS run timed the scan data pins in func as real crossings:

.. code-block:: text

   Startpoint: scan_lockup_0_7 (negative level-sensitive latch clocked by port_clk)
   Endpoint: u_core.g_port[0].u_egress_buffer.a_dout_q[26]$_DFF_P_
   -2.698   slack (VIOLATED)

The SCD pins carry nothing while scan_en is held low, so the functional SDC
now bounds register-to-SCD paths like the other crossings (one core period,
no hold). A first version of that exception also caught the scan inputs
(rx_data to the first SCD, -6.58 ns against the 8.474 ns bound), so it
starts at registers only. In bist the registers behind the clock switches
run on core_clk, and a chain that started on one of them timed the rx_data
input against core_clk (-13.24 ns). Chains now start on a plain port_clk
register.

Port clock insertion and skew
-----------------------------

=====================================================  ============  ========
tree                                                   insertion ns  skew ns
=====================================================  ============  ========
taps balanced by the builder alone                     4.103         1.402
gated route-table nets left to the gates               5.248         2.576
switch gates one buffer above their tap                3.345         0.674
taps levelled by delay buffers                         3.342         0.549
own leaf buffers below each switch's OR                3.409         0.234
switch gates two buffers above the tap                 3.200         0.209
routed and extracted, lockup latch on a gated net      2.488         0.686
routed and extracted, lockup latches ahead of gates    2.361         0.460
routed, switches moved to their own tile (last run)    2.507         0.431
=====================================================  ============  ========

The builder balances each tap net on its own, so the four taps came out
between 0.77 and 1.05 ns below the tap, and the registers behind the clock
switches (gate, OR and a tree of their own) were latest of all. We now hang
each switch's gate two trunk buffers above its tap, give its OR one buffer
and a leaf buffer per eight sinks, and put delay buffers (about 0.13 ns
each) ahead of every early tap or switch until its latest sink is level with
the latest of all. With routing the tree got about 0.7 ns faster, and one
lockup latch hanging on a route-table gate's three registers came out 0.35
ns before every other sink. Lockup latches now take the clock ahead of any
gate.

The first sign-off timing run then found two more faults of the tree. All
eight switch gates had been hung on the north-west tap, because placement
had put them there (fanout 9 at ``port_clk_h_north_west_1/X``, against the
kit's 8), so each switch now goes to its own port's tile. In shift mode the
SPI registers took scan_clk from the centre of the H, 1.41 ns before the
mean of the port registers (at most 1.2 ns), so the SPI root mux now takes
its test clock from the nearest port tap.

The clock report fails, as it must, when it is given a limit that the tree
can't meet (``make clock-report-bad``, an insertion limit of 2.0 ns):

.. code-block:: text

   port_clk     5571     0.000     2.076     2.507     0.431  FAIL, limits 2.0 and 0.6

Not checked here: the fast corner, and the core and SPI trees, which have no
limit of their own.
