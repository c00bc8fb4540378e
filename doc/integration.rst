Integration notes
=================

Vergennes-SW is delivered as a sealed, filled chip: a GDS with its seal ring and metal fill,
the gate-level netlist, the SDC of each mode, the extracted parasitics, and an abstract (LEF)
and timing views (Liberty) of the whole die for board-level and package work. ``make handoff``
writes them into ``build/handoff/``. This page lists what a board or package designer must
provide and what software must do after power-up.

Supplies and pads
-----------------

The die has 61 pads of 80 x 180 um with 180 um corners. The core is fed only from its four
VDD/VSS pad pairs, one on each side, at 1.2 V nominal (1.08 V at the slow corner). The I/O
ring has two IOVDD/IOVSS pairs, on the east and west sides. All core supply pads must be
bonded: the power grid and its IR-drop and current-density budgets assume current enters
through all eight.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - notes
   * - ``core_clk``
     - 118 MHz
     - free-running from power-up; unrelated to the other clocks
   * - ``port_clk``
     - 50 MHz
     - the board's processor clock; every link partner's timing is referred to it at the
       chip's pin
   * - ``spi_sclk``
     - up to 20 MHz
     - runs only during SPI frames

The link timing (input 2 to 10 ns after the rising edge at the pin, output valid 8 ns before the
next edge into 10 pF) assumes that ``port_clk`` reaches the chip and the link partners with
matched delays. The chip's own insertion delay from the ``port_clk`` pad to its registers is
at most 3.5 ns and is already included in these figures.

Power-up and reset
------------------

1. Hold ``rst_n`` low for at least 100 ns with all clocks running and ``spi_cs_n`` high, and
   reset every link partner at the same time: ``rst_n`` clears the chip's expected ackIDs.
2. Release ``rst_n``. Wait 1 us before the first SPI frame.
3. Load the route tables (``0x1000 + 0x100n + d``) and, if needed, ``THRESHOLDS``. Until an
   entry is loaded, packets to it are acknowledged and dropped.
4. Each link starts with link-request and resumes numbering where its partner expects it.

A soft reset (``CONTROL``) or a BIST run discards every packet held in the chip and cuts any
frame that the chip is sending at that moment. The links recover by themselves through
link-request; the partner needs no reset.

Test
----

``test_mode`` and ``scan_en`` must be tied low on a board. In test mode the ``port_clk`` pad
clocks every register at up to 25 MHz, and the 16 scan chains enter on the ``pn_rx_data`` pins
and leave on the ``pn_tx_data`` pins. The memory BIST is run over SPI and needs no test pins.

Peak load
---------

The all-memory BIST run draws the most power. The power grid is sized for 1.25 times that
load, fed from the eight core pads, with a static drop of at most 2% on each rail and every
supply wire and via at or below half its DC current limit.
