Integration notes
=================

Vergennes-SW is delivered as a sealed, filled chip: a GDS with its seal ring and metal fill,
the gate-level netlist, the SDC of each mode, the extracted parasitics, and an abstract (LEF)
and timing views (Liberty) of the whole die for board and package work. ``make handoff``
writes them into ``build/handoff/``. The link protocol, the SPI frame and the registers are in
the interface specification.

Figures on this page name the run that made them. signoff-1 and signoff-2 are whole sign-off
runs on the same routed layout, recorded in the run records "Closing the open sign-off items"
and "Closure". signoff-2 ran on the GDS with the final Metal2 fill and the BIST run's power.

Releases
--------

Release 1.1 is release 1.0 with one functional ECO, made on the routed layout of release 1.0.
Four gates were added in free sites, and no other cell moved: pads,
pins, outline, supplies, clock trees, scan chains and the register map are those of release
1.0. ``make handoff`` writes the views of release 1.0 and ``make eco1-signoff`` those of release
1.1 into ``build/handoff_eco1/``. Both parts read the same ``ID`` register, so they can only be
told apart by their marking.

Release 2.0 is the 133 MHz grade: the release 1.1 function, laid out again from synthesis in
the same die, pad ring and pin order, with the core clock at 7.5 ns. ``make g133-signoff``
writes its views into ``build/g133/handoff/``. It reads the same ``ID`` register too.

Release 2.1 is release 2.0 with its power and area recovered: clock gates on eight register
groups, no reset on registers that are never read before they are written, and the ingress
reader's address held while it has nothing to read. It is laid out again from synthesis in the
same die, pad ring and pin order, at the same clocks, and behaves the same at every pin and
register. ``make lp-signoff`` writes its views into ``build/g133lp/handoff/``. It reads the
same ``ID`` register as well.

Release 2.2 replaces releases 2.0 and 2.1 for the 133 MHz grade. It is release 2.1 with one
metal-only ECO on its routed layout, which brings the ``port_clk`` tree within its skew over
every sink: no cell is added, removed, resized or moved, so the base masks, Metal1, Metal5 and
the top metals are release 2.1's, and only Via1 to Metal4 (with their fill) change. Its pins,
pad order, bond-pad table, function, clocks, budgets, registers and scan chains are release
2.1's, and it reads the same ``ID``. ``make eco2-signoff`` writes its views into
``build/eco2/handoff/``.

Release 2.3 is the 133 MHz grade laid out again on all layers from synthesis: release 2.1's
function with a ``REVISION`` register, 36 islands of spare cells and an OR gate of its own for
each port-side SRAM clock. It is pin-compatible with release 2.2. The die, the pad ring, the pin
order and the bond-pad table are the same (``make b-pad-map`` compares its table with release
2.2's), and so are the clocks, budgets and registers, with ``REVISION`` added at 0x0006. ``ID``
still reads 0x56530001. ``make b-signoff`` writes its views into ``build/g133b/handoff/``.

Release 3.0 is the deep-buffer derivative, a second part for boards whose traffic converges on
one port in bursts: each ingress buffer holds 14 packets instead of 7. It keeps the pins, pad
order, clocks, budgets and registers of release 2.1 at the 118 MHz core clock, in a die of its
own. ``make deep-signoff`` writes its views into ``build/deep/handoff/``. It reads its own
``ID``, 0x56530002.

Releases 2.4 and 3.1 replace releases 2.3 and 3.0. Each is the release before with the
crossbar's arbitration mended (interface specification, "Simultaneous requests"), laid out again
from synthesis in the same die and pad ring with the same pins, bond-pad table, clocks, budgets
and registers. Release 2.4 reads ``REVISION`` as 0x00000204 and keeps release 2.3's spare-cell
islands and revision ties. ``make c-signoff`` and ``make deepb-signoff`` write their views into
``build/g133c/handoff/`` and ``build/deepb/handoff/``. Software sees the mend only in the order
in which a node takes waiting packets. Every release before them takes the reader just served
only after any other waiting reader, whatever the priorities, and moves one round-robin pointer
at every grant (Releases, "Arbitration faults of releases 1.0 to 2.3 and 3.0").

.. list-table::
   :header-rows: 1

   * - release
     - change
     - for the board
     - for test
   * - 1.0
     - first release
     -
     -
   * - 1.1
     - The BIST controller releases the fabric 17 core cycles after the last of the eight
       clock switches is back on ``port_clk``, where release 1.0 counted from the first.
     - none, and a slow ``port_clk`` no longer shortens a margin
     - ``BUSY`` can last up to a port and a core period (28.5 ns) longer. The scan chains are unchanged, but four
       gates in the BIST controller's state logic are new, so scan capture patterns must be
       generated again from the release 1.1 netlist.
   * - 2.0
     - The release 1.1 function at a 133.3 MHz core clock, from a new layout.
     - ``core_clk`` may run at up to 133.3 MHz (7.5 ns), with the same setup and hold
       uncertainty. ``port_clk``, SPI and every pin budget are unchanged.
     - A BIST run takes about 86 us at 133.3 MHz (11,444 core cycles at 118 MHz, a few
       more at 133.3 MHz, because its port-clock handshakes last the same time). The netlist, its scan chains
       and their order are new (still 16 chains on the same pins), so scan capture patterns
       must be generated from the release 2.0 netlist.
   * - 2.1
     - The release 2.0 function with clock gates, fewer reset pins and the reader's idle
       address held, from a new layout.
     - none: pins, clocks, budgets and registers as in release 2.0; less power (see
       "Power")
     - The netlist and its scan chains are new (still 16 chains on the same pins), so capture
       patterns must be generated from the release 2.1 netlist. Every clock gate takes
       ``scan_en`` as its test enable, so shift is unchanged; in capture the gates follow their
       functional enables, and the core-side read-data registers load only where their
       scanned enable is 1. Route-table entries have no asynchronous reset: they are cleared
       through their clock gates while ``rst_n`` is low and ``port_clk`` runs, so a test that
       checks the table after reset must give ``rst_n`` at least two ``port_clk`` edges, as
       the reset section asks anyway. The BIST run is unchanged.
   * - 2.2
     - Release 2.1 with a metal-only ECO on its clock tree: port 2's writer clock gate takes
       its clock one buffer earlier, and detours delay the port-side SRAM switch branches.
     - none at the pins. The ``port_clk`` tree has 3.089 ns of insertion and 0.539 ns of skew
       over every sink, timed on its extracted wires (release 2.1: 3.120 and 0.617 ns); take
       these figures for the board's clock budget.
     - The netlist, scan chains and their order are release 2.1's, so release 2.1's capture
       patterns apply; the BIST run is unchanged.
   * - 2.3
     - The release 2.1 function from a new layout, with ``REVISION``, spare-cell islands and the
       port-side SRAM clock pins on their own OR.
     - ``REVISION`` reads 0x00000203. The ``port_clk`` tree has 3.166 ns of insertion and 0.451 ns
       of skew over every sink, timed on its extracted wires (release 2.2: 3.089 and 0.539 ns);
       take these figures for the board's clock budget.
     - The netlist, its scan chains and their order are new (8,499 registers in 16 chains of 531 or 532, with 20 lockup latches), so scan capture
       patterns must be generated from the release 2.3 netlist. The spare cells are in no chain.
       The BIST run is unchanged.
   * - 3.0
     - The deep-buffer derivative: the release 2.1 function with 14 ingress slots in 1024x32
       SRAMs, at the 118 MHz core clock, in a larger die (2,967.3 um a side) with the same pad
       ring and pin order.
     - ``ID`` reads 0x56530002. Control symbols carry at most 7 free buffers, so a partner
       sees a compliant port (interface specification, "Deep-buffer derivative"). Bond pad
       positions differ (table below). ``core_clk`` runs at 118 MHz, as in releases 1.0 and
       1.1. The ``port_clk`` tree has 3.113 ns of insertion and 0.479 ns of skew over every
       sink, timed on its extracted wires.
     - A BIST run takes about 22,700 core cycles (0.19 ms at 118 MHz). 9,703 registers in 16
       chains of 606 or 607, with 18 lockup latches, so capture patterns must be generated
       from the release 3.0 netlist.
   * - 2.4
     - Release 2.3 with the crossbar's arbitration mended, from a new layout.
     - ``REVISION`` reads 0x00000204. A node leaves two idle cycles between its packets (one
       before). The ``port_clk`` tree has 3.088 ns of insertion and 0.498 ns of skew over every
       sink, timed on its extracted wires (release 2.3: 3.166 and 0.451 ns); take these figures
       for the board's clock budget.
     - The netlist, its scan chains and their order are new (8,527 registers in 16 chains of 532
       or 533, with 19 lockup latches), so scan capture patterns must be generated from the
       release 2.4 netlist. The spare cells are in no chain. The BIST run is unchanged.
   * - 3.1
     - Release 3.0 with the crossbar's arbitration mended, from a new layout.
     - ``ID`` reads 0x56530002, as release 3.0. A node leaves two idle cycles between its
       packets (one before). The ``port_clk`` tree has 3.264 ns of insertion and
       0.445 ns of skew over every sink, timed on its extracted wires (release 3.0: 3.113
       and 0.479 ns).
     - The netlist, its scan chains and their order are new (9,731 registers in 16 chains of 608 or 609, with 17 lockup latches), so capture patterns
       must be generated from the release 3.1 netlist. The BIST run is unchanged.

Pads
----

The die is 2766.96 um on a side and carries 61 pads of 80 x 180 um in a ring with 180 um
corners. Each pad has a 70 um square bond pad outside it, 125 um further out than the pad's
centre, and the die's ports are these bond pads. Every signal pad is a 3.3 V pad:
``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA`` for outputs.

Pads are numbered on each side clockwise around the die: the north side from west to east, the
east side from north to south, the south side from east to west and the west side from south
to north. Centres are in micrometres from the die's lower-left (south-west) corner, as in the
layout. The table below was written by ``scripts/pad_map.py`` from the final DEF of the
signoff-1 layout (``python3 scripts/pad_map.py build/final/final.def --lef ...`` with the
flow's LEF files), and must be written again after any change to the pad ring.

=====  =====  =================  ===========  ===================  ===============  ====================
side   order  pad                kind         cell                 pad centre (um)  bond pad centre (um)
=====  =====  =================  ===========  ===================  ===============  ====================
north  1      ``p0_rx_data[0]``  input        sg13g2_IOPadIn       437.0, 2536.0    437.0, 2661.0
north  2      ``p0_rx_data[1]``  input        sg13g2_IOPadIn       594.0, 2536.0    594.0, 2661.0
north  3      ``p0_rx_data[2]``  input        sg13g2_IOPadIn       751.0, 2536.0    751.0, 2661.0
north  4      ``p0_rx_data[3]``  input        sg13g2_IOPadIn       908.0, 2536.0    908.0, 2661.0
north  5      ``p0_rx_frame``    input        sg13g2_IOPadIn       1065.0, 2536.0   1065.0, 2661.0
north  6      ``VDD``            core supply  sg13g2_IOPadVdd      1222.0, 2536.0   1222.0, 2661.0
north  7      ``core_clk``       input        sg13g2_IOPadIn       1379.0, 2536.0   1379.0, 2661.0
north  8      ``VSS``            core ground  sg13g2_IOPadVss      1536.0, 2536.0   1536.0, 2661.0
north  9      ``p0_tx_frame``    output       sg13g2_IOPadOut16mA  1693.0, 2536.0   1693.0, 2661.0
north  10     ``p0_tx_data[3]``  output       sg13g2_IOPadOut16mA  1850.0, 2536.0   1850.0, 2661.0
north  11     ``p0_tx_data[2]``  output       sg13g2_IOPadOut16mA  2007.0, 2536.0   2007.0, 2661.0
north  12     ``p0_tx_data[1]``  output       sg13g2_IOPadOut16mA  2164.0, 2536.0   2164.0, 2661.0
north  13     ``p0_tx_data[0]``  output       sg13g2_IOPadOut16mA  2321.0, 2536.0   2321.0, 2661.0
east   1      ``p1_tx_data[0]``  output       sg13g2_IOPadOut16mA  2536.0, 2344.0   2661.0, 2344.0
east   2      ``p1_tx_data[1]``  output       sg13g2_IOPadOut16mA  2536.0, 2215.0   2661.0, 2215.0
east   3      ``p1_tx_data[2]``  output       sg13g2_IOPadOut16mA  2536.0, 2086.0   2661.0, 2086.0
east   4      ``p1_tx_data[3]``  output       sg13g2_IOPadOut16mA  2536.0, 1957.0   2661.0, 1957.0
east   5      ``p1_tx_frame``    output       sg13g2_IOPadOut16mA  2536.0, 1828.0   2661.0, 1828.0
east   6      ``p1_rx_frame``    input        sg13g2_IOPadIn       2536.0, 1699.0   2661.0, 1699.0
east   7      ``p1_rx_data[3]``  input        sg13g2_IOPadIn       2536.0, 1570.0   2661.0, 1570.0
east   8      ``p1_rx_data[2]``  input        sg13g2_IOPadIn       2536.0, 1441.0   2661.0, 1441.0
east   9      ``p1_rx_data[1]``  input        sg13g2_IOPadIn       2536.0, 1312.0   2661.0, 1312.0
east   10     ``p1_rx_data[0]``  input        sg13g2_IOPadIn       2536.0, 1183.0   2661.0, 1183.0
east   11     ``VDD``            core supply  sg13g2_IOPadVdd      2536.0, 1054.0   2661.0, 1054.0
east   12     ``VSS``            core ground  sg13g2_IOPadVss      2536.0, 925.0    2661.0, 925.0
east   13     ``IOVDD``          I/O supply   sg13g2_IOPadIOVdd    2536.0, 796.0    2661.0, 796.0
east   14     ``IOVSS``          I/O ground   sg13g2_IOPadIOVss    2536.0, 667.0    2661.0, 667.0
east   15     ``scan_en``        input        sg13g2_IOPadIn       2536.0, 538.0    2661.0, 538.0
east   16     ``test_mode``      input        sg13g2_IOPadIn       2536.0, 409.0    2661.0, 409.0
south  1      ``p2_tx_data[0]``  output       sg13g2_IOPadOut16mA  2321.0, 230.0    2321.0, 105.0
south  2      ``p2_tx_data[1]``  output       sg13g2_IOPadOut16mA  2164.0, 230.0    2164.0, 105.0
south  3      ``p2_tx_data[2]``  output       sg13g2_IOPadOut16mA  2007.0, 230.0    2007.0, 105.0
south  4      ``p2_tx_data[3]``  output       sg13g2_IOPadOut16mA  1850.0, 230.0    1850.0, 105.0
south  5      ``p2_tx_frame``    output       sg13g2_IOPadOut16mA  1693.0, 230.0    1693.0, 105.0
south  6      ``VSS``            core ground  sg13g2_IOPadVss      1536.0, 230.0    1536.0, 105.0
south  7      ``port_clk``       input        sg13g2_IOPadIn       1379.0, 230.0    1379.0, 105.0
south  8      ``VDD``            core supply  sg13g2_IOPadVdd      1222.0, 230.0    1222.0, 105.0
south  9      ``p2_rx_frame``    input        sg13g2_IOPadIn       1065.0, 230.0    1065.0, 105.0
south  10     ``p2_rx_data[3]``  input        sg13g2_IOPadIn       908.0, 230.0     908.0, 105.0
south  11     ``p2_rx_data[2]``  input        sg13g2_IOPadIn       751.0, 230.0     751.0, 105.0
south  12     ``p2_rx_data[1]``  input        sg13g2_IOPadIn       594.0, 230.0     594.0, 105.0
south  13     ``p2_rx_data[0]``  input        sg13g2_IOPadIn       437.0, 230.0     437.0, 105.0
west   1      ``p3_rx_data[0]``  input        sg13g2_IOPadIn       230.0, 390.0     105.0, 390.0
west   2      ``p3_rx_data[1]``  input        sg13g2_IOPadIn       230.0, 500.0     105.0, 500.0
west   3      ``p3_rx_data[2]``  input        sg13g2_IOPadIn       230.0, 610.0     105.0, 610.0
west   4      ``p3_rx_data[3]``  input        sg13g2_IOPadIn       230.0, 720.0     105.0, 720.0
west   5      ``p3_rx_frame``    input        sg13g2_IOPadIn       230.0, 830.0     105.0, 830.0
west   6      ``p3_tx_frame``    output       sg13g2_IOPadOut16mA  230.0, 940.0     105.0, 940.0
west   7      ``p3_tx_data[3]``  output       sg13g2_IOPadOut16mA  230.0, 1050.0    105.0, 1050.0
west   8      ``p3_tx_data[2]``  output       sg13g2_IOPadOut16mA  230.0, 1160.0    105.0, 1160.0
west   9      ``p3_tx_data[1]``  output       sg13g2_IOPadOut16mA  230.0, 1270.0    105.0, 1270.0
west   10     ``p3_tx_data[0]``  output       sg13g2_IOPadOut16mA  230.0, 1380.0    105.0, 1380.0
west   11     ``VSS``            core ground  sg13g2_IOPadVss      230.0, 1490.0    105.0, 1490.0
west   12     ``VDD``            core supply  sg13g2_IOPadVdd      230.0, 1600.0    105.0, 1600.0
west   13     ``IOVSS``          I/O ground   sg13g2_IOPadIOVss    230.0, 1710.0    105.0, 1710.0
west   14     ``IOVDD``          I/O supply   sg13g2_IOPadIOVdd    230.0, 1820.0    105.0, 1820.0
west   15     ``rst_n``          input        sg13g2_IOPadIn       230.0, 1930.0    105.0, 1930.0
west   16     ``spi_sclk``       input        sg13g2_IOPadIn       230.0, 2040.0    105.0, 2040.0
west   17     ``spi_cs_n``       input        sg13g2_IOPadIn       230.0, 2150.0    105.0, 2150.0
west   18     ``spi_mosi``       input        sg13g2_IOPadIn       230.0, 2260.0    105.0, 2260.0
west   19     ``spi_miso``       output       sg13g2_IOPadOut16mA  230.0, 2370.0    105.0, 2370.0
=====  =====  =================  ===========  ===================  ===============  ====================

That is 13 pads on the north side, 16 on the east, 13 on the south and 19 on the west.

The deep-buffer derivative (release 3.0) keeps the pads and their order on a die of
2,967.3 um, so every centre moves. Its table was written by ``scripts/pad_map.py`` in the same
way from the final DEF of its layout deep-1:

=====  =====  =================  ===========  ===================  ===============  ====================
side   order  pad                kind         cell                 pad centre (um)  bond pad centre (um)
=====  =====  =================  ===========  ===================  ===============  ====================
north  1      ``p0_rx_data[0]``  input        sg13g2_IOPadIn       451.0, 2737.0    451.0, 2862.0
north  2      ``p0_rx_data[1]``  input        sg13g2_IOPadIn       622.0, 2737.0    622.0, 2862.0
north  3      ``p0_rx_data[2]``  input        sg13g2_IOPadIn       793.0, 2737.0    793.0, 2862.0
north  4      ``p0_rx_data[3]``  input        sg13g2_IOPadIn       964.0, 2737.0    964.0, 2862.0
north  5      ``p0_rx_frame``    input        sg13g2_IOPadIn       1135.0, 2737.0   1135.0, 2862.0
north  6      ``VDD``            core supply  sg13g2_IOPadVdd      1306.0, 2737.0   1306.0, 2862.0
north  7      ``core_clk``       input        sg13g2_IOPadIn       1477.0, 2737.0   1477.0, 2862.0
north  8      ``VSS``            core ground  sg13g2_IOPadVss      1648.0, 2737.0   1648.0, 2862.0
north  9      ``p0_tx_frame``    output       sg13g2_IOPadOut16mA  1819.0, 2737.0   1819.0, 2862.0
north  10     ``p0_tx_data[3]``  output       sg13g2_IOPadOut16mA  1990.0, 2737.0   1990.0, 2862.0
north  11     ``p0_tx_data[2]``  output       sg13g2_IOPadOut16mA  2161.0, 2737.0   2161.0, 2862.0
north  12     ``p0_tx_data[1]``  output       sg13g2_IOPadOut16mA  2332.0, 2737.0   2332.0, 2862.0
north  13     ``p0_tx_data[0]``  output       sg13g2_IOPadOut16mA  2503.0, 2737.0   2503.0, 2862.0
east   1      ``p1_tx_data[0]``  output       sg13g2_IOPadOut16mA  2737.0, 2536.0   2862.0, 2536.0
east   2      ``p1_tx_data[1]``  output       sg13g2_IOPadOut16mA  2737.0, 2395.0   2862.0, 2395.0
east   3      ``p1_tx_data[2]``  output       sg13g2_IOPadOut16mA  2737.0, 2254.0   2862.0, 2254.0
east   4      ``p1_tx_data[3]``  output       sg13g2_IOPadOut16mA  2737.0, 2113.0   2862.0, 2113.0
east   5      ``p1_tx_frame``    output       sg13g2_IOPadOut16mA  2737.0, 1972.0   2862.0, 1972.0
east   6      ``p1_rx_frame``    input        sg13g2_IOPadIn       2737.0, 1831.0   2862.0, 1831.0
east   7      ``p1_rx_data[3]``  input        sg13g2_IOPadIn       2737.0, 1690.0   2862.0, 1690.0
east   8      ``p1_rx_data[2]``  input        sg13g2_IOPadIn       2737.0, 1549.0   2862.0, 1549.0
east   9      ``p1_rx_data[1]``  input        sg13g2_IOPadIn       2737.0, 1408.0   2862.0, 1408.0
east   10     ``p1_rx_data[0]``  input        sg13g2_IOPadIn       2737.0, 1267.0   2862.0, 1267.0
east   11     ``VDD``            core supply  sg13g2_IOPadVdd      2737.0, 1126.0   2862.0, 1126.0
east   12     ``VSS``            core ground  sg13g2_IOPadVss      2737.0, 985.0    2862.0, 985.0
east   13     ``IOVDD``          I/O supply   sg13g2_IOPadIOVdd    2737.0, 844.0    2862.0, 844.0
east   14     ``IOVSS``          I/O ground   sg13g2_IOPadIOVss    2737.0, 703.0    2862.0, 703.0
east   15     ``scan_en``        input        sg13g2_IOPadIn       2737.0, 562.0    2862.0, 562.0
east   16     ``test_mode``      input        sg13g2_IOPadIn       2737.0, 421.0    2862.0, 421.0
south  1      ``p2_tx_data[0]``  output       sg13g2_IOPadOut16mA  2503.0, 230.0    2503.0, 105.0
south  2      ``p2_tx_data[1]``  output       sg13g2_IOPadOut16mA  2332.0, 230.0    2332.0, 105.0
south  3      ``p2_tx_data[2]``  output       sg13g2_IOPadOut16mA  2161.0, 230.0    2161.0, 105.0
south  4      ``p2_tx_data[3]``  output       sg13g2_IOPadOut16mA  1990.0, 230.0    1990.0, 105.0
south  5      ``p2_tx_frame``    output       sg13g2_IOPadOut16mA  1819.0, 230.0    1819.0, 105.0
south  6      ``VSS``            core ground  sg13g2_IOPadVss      1648.0, 230.0    1648.0, 105.0
south  7      ``port_clk``       input        sg13g2_IOPadIn       1477.0, 230.0    1477.0, 105.0
south  8      ``VDD``            core supply  sg13g2_IOPadVdd      1306.0, 230.0    1306.0, 105.0
south  9      ``p2_rx_frame``    input        sg13g2_IOPadIn       1135.0, 230.0    1135.0, 105.0
south  10     ``p2_rx_data[3]``  input        sg13g2_IOPadIn       964.0, 230.0     964.0, 105.0
south  11     ``p2_rx_data[2]``  input        sg13g2_IOPadIn       793.0, 230.0     793.0, 105.0
south  12     ``p2_rx_data[1]``  input        sg13g2_IOPadIn       622.0, 230.0     622.0, 105.0
south  13     ``p2_rx_data[0]``  input        sg13g2_IOPadIn       451.0, 230.0     451.0, 105.0
west   1      ``p3_rx_data[0]``  input        sg13g2_IOPadIn       230.0, 400.0     105.0, 400.0
west   2      ``p3_rx_data[1]``  input        sg13g2_IOPadIn       230.0, 520.0     105.0, 520.0
west   3      ``p3_rx_data[2]``  input        sg13g2_IOPadIn       230.0, 640.0     105.0, 640.0
west   4      ``p3_rx_data[3]``  input        sg13g2_IOPadIn       230.0, 760.0     105.0, 760.0
west   5      ``p3_rx_frame``    input        sg13g2_IOPadIn       230.0, 880.0     105.0, 880.0
west   6      ``p3_tx_frame``    output       sg13g2_IOPadOut16mA  230.0, 1000.0    105.0, 1000.0
west   7      ``p3_tx_data[3]``  output       sg13g2_IOPadOut16mA  230.0, 1120.0    105.0, 1120.0
west   8      ``p3_tx_data[2]``  output       sg13g2_IOPadOut16mA  230.0, 1240.0    105.0, 1240.0
west   9      ``p3_tx_data[1]``  output       sg13g2_IOPadOut16mA  230.0, 1360.0    105.0, 1360.0
west   10     ``p3_tx_data[0]``  output       sg13g2_IOPadOut16mA  230.0, 1480.0    105.0, 1480.0
west   11     ``VSS``            core ground  sg13g2_IOPadVss      230.0, 1600.0    105.0, 1600.0
west   12     ``VDD``            core supply  sg13g2_IOPadVdd      230.0, 1720.0    105.0, 1720.0
west   13     ``IOVSS``          I/O ground   sg13g2_IOPadIOVss    230.0, 1840.0    105.0, 1840.0
west   14     ``IOVDD``          I/O supply   sg13g2_IOPadIOVdd    230.0, 1960.0    105.0, 1960.0
west   15     ``rst_n``          input        sg13g2_IOPadIn       230.0, 2080.0    105.0, 2080.0
west   16     ``spi_sclk``       input        sg13g2_IOPadIn       230.0, 2200.0    105.0, 2200.0
west   17     ``spi_cs_n``       input        sg13g2_IOPadIn       230.0, 2320.0    105.0, 2320.0
west   18     ``spi_mosi``       input        sg13g2_IOPadIn       230.0, 2440.0    105.0, 2440.0
west   19     ``spi_miso``       output       sg13g2_IOPadOut16mA  230.0, 2560.0    105.0, 2560.0
=====  =====  =================  ===========  ===================  ===============  ====================

61 pads: north 13, east 16, south 13, west 19.

Supplies and power-up
---------------------

The core runs from VDD at 1.2 V nominal and is timed at 1.08 V in the slow corner. The pad ring
runs from IOVDD at 3.3 V nominal, timed at 3.0 V in the slow corner. The core is fed only from
its four VDD/VSS pairs, one on each side, and the power grid, its IR drop and its current
density were analysed with current entering through all eight, so every core supply pad must be
bonded. The two IOVDD/IOVSS pairs sit on the east and west sides.

The chip has no power-on reset. After power-up the board must:

1. Hold ``rst_n`` low for at least 100 ns once both supplies are up and ``core_clk`` and
   ``port_clk`` run, with ``spi_sclk`` low, ``spi_cs_n`` high and ``test_mode`` and ``scan_en``
   low.
2. Reset every link partner at the same time, because ``rst_n`` clears the chip's expected
   ackIDs and the partners must start their numbering again too.
3. Release ``rst_n``. A partner may start its first frame 10 port cycles later, and the first
   SPI frame may start 1 us later.
4. Load the route tables (``0x1000 + 0x100n + d``), and ``THRESHOLDS`` where its reset values
   do not suit the partners' buffer counts (interface specification, "Flow control"). Until an
   entry is loaded, packets to it are acknowledged and dropped.

Each link then starts with link-request and resumes numbering where its partner expects it.

Clocks
------

The three clocks are asynchronous to each other, and each has its own pad.

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - setup / hold uncertainty
   * - ``core_clk``
     - north 7, at the centre
     - 118 MHz (8.474 ns), 133.3 MHz (7.5 ns) for releases 2.0 to 2.3
     - 0.25 / 0.05 ns
   * - ``port_clk``
     - south 7, at the centre
     - 50 MHz (20 ns)
     - 0.6 / 0.05 ns
   * - ``spi_sclk``
     - west 16
     - up to 20 MHz (50 ns)
     - 1.5 / 0.05 ns

``core_clk`` must run freely from power-up. ``port_clk`` is the board's processor clock, and the
link partners' timing is balanced to it at the chip's pin. ``spi_sclk`` is low when idle and
runs only during SPI frames.

The link budgets below are counted from the ``port_clk`` edge at the chip's pad, so the chip's
own clock tree is inside them. That tree must keep its insertion delay at most 3.5 ns and its
skew over every ``port_clk`` register at most 0.6 ns. The clock report (``make clock-report``)
on the signoff-1 layout measured 2.507 ns of insertion and 0.407 ns of skew over 5,571
``port_clk`` sinks at the slow corner. The core and SPI trees have no limit of their own. The
same report gave 2.320 ns and 0.719 ns for ``core_clk`` and 0.916 ns for ``spi_sclk``.

Those figures, and the ones that the earlier records give for releases 1.1 to 2.1, timed the
cells and pin loads without the wires. Since release 3.0 the report times the extraction of
the final layout at the slow corner's wire capacitance. Timed so, the insertion and skew over
every ``port_clk`` sink are 3.167 and 0.204 ns for releases 1.0 and 1.1 (release 1.1's ECO
left the tree as it was; clock-1.1), 3.108 and 0.601 ns for release 2.0, 3.120 and 0.617 ns for
release 2.1, 3.089 and 0.539 ns for release 2.2 (eco2-signoff-1), 3.113 and 0.479 ns for
release 3.0, 3.166 and 0.451 ns for release 2.3 (b-signoff-2), whose port-side SRAM pins
sit among the read-back registers they feed, 3.088 and 0.498 ns for release 2.4 (c-signoff-1)
and 3.264 and 0.445 ns for release 3.1 (deepb-signoff-1). In releases 2.0 and 2.1 the earliest sinks are SRAM clock pins with their lead, so
the skew over every sink is just over 0.6 ns, while the sign-off's skew check over the
registers at the ports passed both releases; release 2.2 replaces them for that reason. A
board that budgets the chip's clock tree should take the figures timed with the wires.

Pin timing and output load
--------------------------

.. list-table::
   :header-rows: 1

   * - pins
     - clock at its pad
     - budget
   * - ``pn_rx_data``, ``pn_rx_frame``
     - ``port_clk``
     - driven by the partner 2 ns to 10 ns after the rising edge
   * - ``pn_tx_data``, ``pn_tx_frame``
     - ``port_clk``
     - valid 8 ns before the next rising edge into 10 pF, held at least 0 ns after the edge
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - driven 0 ns to 20 ns after the rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - valid 25 ns before the next rising edge, launched on the rising edge

``spi_cs_n`` must stay high for at least 50 ns between frames.

Every output is timed into 10 pF. The output pad's Liberty limits its pad pin to 2.1 pF at the
slow corner (2.095 pF), far below the board load, although its delay tables reach 15 pF. The
sign-off therefore lists the pad pins of every ``pn_tx_data``, ``pn_tx_frame`` and ``spi_miso``
pad as macro pins, with that reason, and holds them to the range of the delay tables instead of
the 2.1 pF limit. The board constraints set 10 pF on every output, so all output timing is
taken from the tables at 10 pF. The board must keep each output's load, trace and receiver
included, at or below 10 pF. Up to 15 pF is still inside the tables but is not timed.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a two-stage synchronizer
in each of the core, port and SPI domains. Two soft resets in the ``CONTROL`` register clear the
packet path without touching the route tables. Either soft reset holds every link and buffer
(the fabric) in reset, entering it in the core domain first and leaving it there last, so that
both halves of every crossing are cleared together. ``STATUS`` shows when a release has
completed.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` low
     - every domain: route tables, counters, expected ackIDs, ``CONTROL`` and all else
     - nothing
     - 100 ns (five port cycles); the link partners need their own reset with it
   * - ``CORE_RESET`` (``CONTROL`` bit 0)
     - the fabric (every buffer, queue, node transfer and link state) and the core registers:
       ``THRESHOLDS``, the node counters, the BIST controller and its status
     - route tables, port counters, expected ackIDs
     - none; the chip holds the port side at least 3 port cycles and the core side at least 14
       core cycles
   * - ``PORT_RESET`` (``CONTROL`` bit 1)
     - the fabric and the port counters
     - route tables, core registers, node counters, expected ackIDs
     - as ``CORE_RESET``

Writing 1 to a ``CONTROL`` bit asserts that soft reset and writing 0 releases it. A soft
reset or a BIST run discards every packet held in the chip and cuts short any frame that the
chip is sending. The links recover by themselves through link-request, and the partner needs no
reset. While ``CORE_IN_RESET`` is set, every register but ``ID``, ``CONTROL``, ``STATUS`` and,
in the 133 MHz grade from release 2.3 on, ``REVISION`` refuses SPI access (a read returns
0xFFFFFFFF and a write is dropped), and while ``PORT_IN_RESET`` is set the port counters refuse
access in the same way.

Memory BIST
-----------

The BIST tests all eight SRAMs at once at core speed in normal operation, with ``test_mode``
and ``scan_en`` low, and with ``port_clk`` running. It needs no test pins:

1. Write 1 to ``BIST_CONTROL`` (0x0004) bit 0. The write is ignored while a run is in
   progress.
2. Poll ``BIST_STATUS`` (0x0005) until ``DONE`` (bit 1) is 1. ``BUSY`` (bit 0) is 1 from the
   start until the fabric is released. A run takes 11,444 core cycles, 97 us at 118 MHz, and about 86 us at 133.3 MHz.
3. A good chip reads 0x00000006: ``DONE`` and ``PASS`` (bit 2) set, and every ``FAIL`` bit
   (bits 15:8) clear. ``FAIL`` bit 8 + j marks memory j: 0 to 3 are the ingress buffers of
   ports 0 to 3, and 4 to 7 their egress buffers.

The result holds until the next start or reset. During the run the fabric is held in reset,
so buffered packets are lost and the links are idle, and afterwards each link starts with
link-request as after a soft reset. A ``CORE_RESET`` during a run abandons it and leaves
``DONE`` at 0. The run is March C- on port A and then port B of every memory, followed by a
pseudo-random pass, as the specification's Memory BIST section describes. It is also the chip's
peak load (see below).

Revision and spare cells
------------------------

Software tells the releases apart by ``REVISION`` (interface specification, "Registers"):

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - ``REVISION``
   * - 1.0, 1.1, 2.0, 2.1 and 2.2
     - 0x56530001
     - 0x00000000 (0xFFFFFFFF while ``CORE_IN_RESET`` is set), as an unlisted address
   * - 3.0
     - 0x56530002
     - 0x00000000 (0xFFFFFFFF while ``CORE_IN_RESET`` is set), as an unlisted address
   * - 2.3
     - 0x56530001
     - 0x00000203
   * - 2.4
     - 0x56530001
     - 0x00000204
   * - 3.1
     - 0x56530002
     - 0x00000000 (0xFFFFFFFF while ``CORE_IN_RESET`` is set), as an unlisted address

A later metal-only release of 2.3 or 2.4 changes ``REVISION`` on Via1 and Metal2: each of its 16 bits
comes from a tie-high and a tie-low cell placed side by side next to the cell that reads the bit,
and the bit's net runs on Metal2 alone. The metal trial (``make b-metal-trial-checks``, on a copy
of the routed database) moves bit 2 and reads 0x00000207 from the changed netlist.

Releases 2.3 and 2.4 carry 36 islands of spare cells on a 340 um grid over the core, each with one
NAND2, two NOR2, one INV, three MUX2, one BUF and one flop with reset (``sg13g2_dfrbpq_1``), and
three tie-low cells that hold every spare input low. Instance names give the island by grid row
and column from the south-west: ``spare_r2c3_mux2_1_0`` is the first MUX2 of the island in row
2, column 3. Every register lies within 420 um of an island holding each type (``make
b-spare-reach``). The spare gates and ties are dont_touch. The spare flops are clocked on
``core_clk`` leaf nets, with reset and data tied low, and are in no scan chain.

An ECO on release 2.3 or 2.4 that uses a spare takes the cell's input off its tie net, connects it and
its output with new metal and vias only, and routes the changed nets again on a copy of the
routed database, as the metal trial does. A flop for another clock domain moves its clock pin
to a leaf net of that clock with fewer than eight loads, and its reset to the reset tree of the
same domain, with recovery and removal timed there. Logic added through spare flops is not in
the scan chains, and the ECO's record must say so.

Scan test
---------

With ``test_mode`` at 1 the ``port_clk`` pad clocks every register, the reset synchronizers are
bypassed from ``rst_n``, the memory enables are held off and ``scan_en`` opens every clock gate.
There are 16 chains. Chain 4n + b enters at ``pn_rx_data[b]`` and leaves at ``pn_tx_data[b]``.
The chains hold 530 or 531 registers each, 8,487 in all, as tabled in the specification's
Test mode section, and 18 lockup latches join them where they pass from one clock tree to the
next. In release 2.1 they hold 530 to 532 registers each, 8,499 in all, with 17 lockup latches.
A lockup latch adds no shift cycle.

To shift:

1. Hold ``rst_n`` high, because test mode takes every register's reset straight from it.
2. Hold ``spi_cs_n`` low, because it clears the SPI shifter directly and chains 0 and 15 pass
   through the SPI registers.
3. Set ``test_mode`` to 1 and ``scan_en`` to 1, and clock ``port_clk`` at up to 25 MHz (40 ns).
   ``core_clk`` and ``spi_sclk`` are not used and may stay low.
4. Drive the scan-in pins and ``scan_en`` 2 ns to 10 ns after each rising edge of ``port_clk``
   at its pad. The scan-out pins are valid 8 ns before the next rising edge and held at least
   0 ns after it, into 10 pF, as in normal operation.

A bit driven on the scan-in pin of a chain of L registers before rising edge m appears on its
scan-out pin after edge m + L - 1 and stays until edge m + L. For chain 1 (531 registers), a
bit applied before edge 1 is first seen after edge 531, so a flush of N bits takes N + 530
edges. The scan shift simulation (``make scan-shift``) drives random bits for 1,126 edges on
all 16 chains at once and compares every bit that has had time to arrive, 596 or 597 bits a
chain. On the hand-off netlist of the signoff-1 layout it passed 16 of 16 chains. In the
signoff-1 timing of mode ``shift`` at 40 ns the worst setup slack was 17.15 ns and the worst
recovery slack 10.82 ns, both at the slow corner.

To leave scan, set ``scan_en`` and ``test_mode`` to 0 and then reset the chip with ``rst_n``
as at power-up, because every register, the reset synchronizers and the clock switches
included, holds shifted data.

No capture patterns are delivered. The capture cycle (``scan_en`` low with ``test_mode`` at 1)
is timed in mode ``shift`` but is not simulated.

Peak load and supply limits
---------------------------

The all-memory BIST run draws the most power, and the peak load is 1.25 times its power. At
that load, fed only from the eight core pads, the static drop must stay within 2% of 1.08 V on
each rail, and every supply wire and via within half its DC current limit in the technology
LEF. The sign-off computes the drop at the BIST run's own power, so it holds the drop to 1.6%
there. The power is that of the BIST run between the first and the last status read that saw
BUSY (60.7 to 154.2 us of the run), at the slow corner in mode ``bist``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - signoff-2
   * - power of the BIST run
     -
     - 115.9 mW, an estimate
   * - peak load, 1.25 times the BIST run
     -
     - 144.9 mW, an estimate
   * - static IR drop on VDD at the peak load
     - 2% (21.6 mV)
     - 1.169% (12.62 mV), Metal1 at (1921.68, 2007.18) um
   * - static IR drop on VSS at the peak load
     - 2% (21.6 mV)
     - 0.991% (10.70 mV), Metal1 at (1954.56, 2003.40) um
   * - worst supply current at the peak load
     - half the LEF DC limit
     - 0.668 of half the limit, a VSS Metal1 cell rail at (2398.56, 771.12) um

Each SRAM is charged the energy of a write on both ports in every core cycle (8.27 mW), because
its Liberty gives no energy for the BIST pins, so every figure above is an estimate and on the
high side. The drop and current figures come from ``make peak-load``, which scales the
sign-off's own IR analysis of the BIST run by 1.25. The analysis feeds VDD and VSS at the bond
pads of their four pads each. The IOVDD and IOVSS pads feed neither net. The current-density
figure covers every supply wire and via and the Metal1 rail inside every cell, with the width
of the cell's own rail (0.44 um). The worst ratio of each layer is in the hand-off's
``peak_load/current_density.rpt``.

Power
-----

Power at the slow corner (1.08 V, 125 C) from the bench's activity on the final netlist, by the
project's power report on release 2.0's layout (g133-1) and release 2.1's (lp-4):

.. list-table::
   :header-rows: 1

   * - workload
     - release 2.0
     - release 2.1
   * - idle: links up, route tables loaded, no packets
     - 21.5 mW
     - 10.5 mW
   * - sustained traffic: all four links at line rate, 256-byte payloads
     - 43.1 mW
     - 34.3 mW
   * - all-memory BIST run, report's method
     - 122.0 mW
     - 113.1 mW
   * - all-memory BIST run, sign-off's method
     - 131.6 mW
     - 117.0 mW
   * - peak load, 1.25 times the BIST run (sign-off's method)
     - 164.5 mW
     - 146.3 mW

The traffic figures include 20.2 mW of output pad power into the 10 pF board load that the
constraints assume on every output. Both BIST figures charge each SRAM a write on both ports
in every core cycle (9.35 mW), because the SRAM's Liberty gives no energy for its BIST pins, so
they are upper estimates. The two methods differ by 9.6 mW (release 2.0) and 3.9 mW (release
2.1) in the BIST run, all of it in the cells other than the SRAMs, so releases are compared by
one method at a time. Release 2.1's supply figures
at the peak load are in the specification's power section.

Known limitations
-----------------

BIST clock switch-back (release 1.0 parts)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the BIST controller sees only the AND of the eight clock-switch acknowledges. It
drops the fabric hold 17 core cycles after the first of them falls, instead of waiting for the
last. The eight switches can differ by at most one late cycle in each of their two
synchronizers, a port and a core period (28.5 ns). The margin is therefore 16 core periods less
one port period, 115.6 ns at 118 MHz and 50 MHz, and it would vanish only for a port clock below
7.4 MHz. The testbench covers the reachable end with partners that send a packet as soon as the
link comes back after BIST. It passes. Release 1.1 waits for the last acknowledge, and a run of
the ECO's testbench that holds one switch 10 us late passes on it and fails on release 1.0.

A BIST run of either release needs ``port_clk`` from the start write until ``BUSY`` clears. With
``port_clk`` stopped the run does not end, and ``CORE_RESET`` abandons it.

Register bridge
~~~~~~~~~~~~~~~

The register file does not look at the busy flag of the handshakes into and out of the port
domain. It relies on the spacing of SPI frames instead. Two requests are at least 16 SPI
periods plus 50 ns apart (850 ns at 20 MHz), and a handshake is busy for at most 105 ns. That
leaves about 730 ns of margin, which would vanish only above an SPI clock of about 220 MHz. The
testbench runs the closest pairs at eight phases over a port period. It passes.

Surviving mutants
~~~~~~~~~~~~~~~~~

The test enables of the clock gates and of the reset bypass act only in scan test, which the
testbench does not run, so the scan shift simulation covers them. These are the two mutants of
30 that survive.

Other limits of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The equivalence checks prove the netlists only with ``test_mode`` and ``scan_en`` at 0, so
  scan and test-clock behaviour rests on the scan shift simulation. Scan capture is timed but
  not simulated.
- The timed simulations of the final netlist use the SDF of the fast and slow corners without
  the sign-off's 5% on-chip variation, and the cell models' timing checks only report.
- The SRAMs' BIST power is an upper bound added by hand (see above).
