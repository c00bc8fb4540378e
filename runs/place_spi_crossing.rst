Placed timing and the SPI crossing
==================================

The first timed placement of the full RTL (place-1) missed core_clk in func
and bist by 1.055 ns on a path that starts in the SPI clock domain:

.. code-block:: text

   Startpoint: u_core.u_spi.read_tag$_DFFE_PP0P_
   Endpoint: u_core.u_spi.pending_tag$_DFFE_PP0P_
   Path Group: core_clk
   -1.055   slack (VIOLATED)

``read_tag`` is written on spi_sclk together with the holding registers, and
the core takes it only after the request toggle has passed its synchronizer.
It is held data like ``hold_addr`` and ``hold_wdata``, so the timer should not
relate the two clocks on it. Synthesis had reported the same family of paths
(``read_data`` into ``miso_shift``, -2.16 ns). We added the SPI slave's holding
registers, its read tag and its read data to the crossing exceptions, with the
same bound of one core period and no hold check as the other crossings.

Placed timing at the slow corner, ideal clocks, 5% derates and the
uncertainties, with scan flops in place (place-3, the last run):

=====  ============  ===========  ==========
mode   group         setup (ns)   hold (ns)
=====  ============  ===========  ==========
func   core_clk      0.984        -0.610
func   port_clk      4.496        -0.573
func   spi_sclk      16.635       0.493
func   asynchronous  0.673        0.795
func   max delay     1.842
shift  scan_clk      19.079       0.398
shift  asynchronous  12.124       0.865
bist   core_clk      0.929        -0.610
bist   port_clk      4.496        0.398
bist   spi_sclk      16.635       0.493
bist   asynchronous  0.673        0.795
=====  ============  ===========  ==========

Setup is met in every mode and clock, with a total negative slack of zero. The
hold misses are at the SRAM inputs (``A_BIST_DIN`` and ``B_BIST_DIN`` from the
collars, ``A_DIN`` from the ingress writers), whose hold time is about 1 ns at
the slow corner. They are left for hold repair after the clock tree.

Two paths are close enough to watch:

* The asynchronous group's worst path is ``rst_n`` into the reset pins of the
  BIST collars, 6.3 ns through the pad, one gate of the reset logic and a
  buffer tree across the die, against the 8.474 ns bound.
* The worst bounded crossing runs from a descriptor queue entry to
  ``u_ingress_reader.word1_addr_q``, 6.3 ns of logic and wire against the same
  bound. The reader takes the queue head combinationally, so this path grows
  with the reader's logic.

Not checked here: propagated clocks, parasitics from routing, the fast corner,
and scan chains, which are not stitched yet.
