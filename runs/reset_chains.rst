Reset nets of the released layout
=================================

The fabric reset of the core side leaves ``u_core.u_resets.fabric_core_rst_q``
through its test-mode bypass mux and reaches port 2's egress writer through 22
buffers in series, where a tree of about four levels would serve its 1,176 reset
pins. Timing still closes. At the slow corner the path takes 6.30 ns of the
8.474 ns core cycle from the register's clock pin, with 1.604 ns of recovery
slack in both func and bist:

.. code-block:: text

   Startpoint: u_core.u_resets.fabric_core_rst_q$_DFFE_PN0P_
   Endpoint: u_core.g_port[2].u_egress_writer.in_flight_q[0]$_DFF_PN0_
             (recovery check against rising-edge clock core_clk)
   Mode: bist
      0.000    2.192 ^ u_core.u_resets.fabric_core_rst_q$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
      0.407    2.599 ^ u_core.u_resets.fabric_core_rst_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      0.178    2.777 ^ u_core.u_resets.u_fabric_core_bypass.u_mux/X (sg13g2_mux2_1)
      0.135    2.912 ^ load_slew9717/X (sg13g2_buf_2)
      ...      (20 more, all sg13g2_buf_2 but load_slew9841, a sg13g2_buf_4)
      0.284    8.487 ^ rebuffer6861/X (sg13g2_buf_2)
      0.003    8.490 ^ u_core.g_port[2].u_egress_writer.in_flight_q[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
               1.604   slack (MET)

At the fast corner the same path takes 2.56 ns and has 5.544 ns of slack. Every
buffer along it drives one to three further buffers and four to eight reset
pins, so the net is a string of taps across the die rather than a fan-out tree.
By the names that the repair steps gave them, 15 of the 22 buffers are
rebuffers of the timing repair, 6 are slew fixes and 1 is a fan-out split.

We surveyed every reset net the same way with ``make reset-chains``, which
extracts the final DEF as the final timing report does and times the database
once per corner (``scripts/reset_chains.tcl``). A net is walked from its source
through buffers and the functional input of the bypass muxes. The depth is the
largest number of buffers in series to any reset pin, and the serial run is the
longest stretch of that path in which each buffer drives at most two buffers.
A run of eight or more is called a chain. A tree more than twice as deep as a
balanced fan-out-8 tree plus two levels is called deep. Slack is the worst over
func, shift and bist, with the mode in which it occurs. In shift the trees are
timed from the ``rst_n`` pin through the bypass muxes.

=====================================  =====  =======  =====  ======  ==============================  =======  =====  ==============  ==============  ==============  ==============
source                                 reset  buffers  depth  serial  deepest chain                   wire mm  shape  recovery slow   removal slow    recovery fast   removal fast
                                       pins
=====================================  =====  =======  =====  ======  ==============================  =======  =====  ==============  ==============  ==============  ==============
``u_rst_n_pad``                        6      4        4      3       3 buf_16, 1 buf_1               1.22     tree   7.101 func      none            7.908 func      none
``u_core_rst_sync.stage2``             182    34       9      5       8 buf_1, 1 buf_4                2.68     deep   3.032 func      0.810 func      6.101 func      0.288 func
``u_port_rst_sync.stage2``             1765   305      10     3       5 buf_2, 2 buf_8, 2 buf_16,     28.11    tree   16.198 func     0.982 func      18.073 func     0.378 func
                                                                      1 buf_1
``u_spi_rst_sync.stage2``              32     4        1      0       1 buf_1                         0.47     tree   17.876 shift    1.070 func      19.140 shift    0.385 func
``u_resets.core_regs_rst_q``           820    170      26     13      15 buf_2, 6 buf_1, 3 buf_4,     19.60    chain  2.846 func      0.836 func      6.092 func      0.294 func
                                                                      2 buf_8
``u_resets.counters_rst_q``            448    73       10     5       7 buf_2, 2 buf_1, 1 buf_8       6.58     deep   15.844 func     0.860 func      17.932 func     0.340 func
``u_resets.fabric_core_rst_q``         1176   209      22     15      21 buf_2, 1 buf_4               19.53    chain  1.604 func      0.718 func      5.543 func      0.189 func
``u_resets.fabric_port_rst_q``         2244   412      13     3       8 buf_8, 3 buf_2, 1 buf_16,     44.32    deep   15.643 shift    0.881 func      18.018 func     0.315 func
                                                                      1 buf_4
``u_mbist.hold_req_q``                 0      1        0      0       none                            0.11     none   none            none            none            none
``scan_lockup_*_tie`` (18)             18     0        0      0       none                            0.15     tree   none            none            none            none
=====================================  =====  =======  =====  ======  ==============================  =======  =====  ==============  ==============  ==============  ==============

Sources are instances under ``u_core`` unless they start with ``u_rst_n_pad`` or
``scan_lockup``. Recovery of the fabric reset in bist equals that in func at
both corners (1.604 ns and 5.544 ns on the deepest pin).

One more net has the same shape. The core-register reset from
``core_regs_rst_q`` reaches the BIST collar of port 3's ingress buffer through
26 buffers, 13 of them in a row that each drive only the next buffer, a delay
line of 1.93 ns. Its recovery slack is 2.846 ns at the slow corner. The two
synchronizer resets and the counter reset are deeper than a balanced tree but
branch at most levels, and the port-side fabric reset is a tree whose first
five levels drive only buffers. The BIST fabric hold (``hold_req_q``)
drives no reset pin, because it enters ``reset_ctrl`` as a request and resets
the fabric through the two fabric reset registers. Each scan lockup latch has
its reset pin tied high by its own tie cell, so those nets carry no timing.

Nothing in the layout was changed. Both chains meet recovery and removal at
both corners, and the fabric chain's 1.6 ns is the smallest recovery margin of
any reset net.

Not checked: the typical corner, the sign-off's own extraction and timing of
these paths (the figures come from the flow's extraction, whose slacks came
within 0.8% of the sign-off's on this layout, see the record "Final timing
between sessions"), and the placed and clock-tree databases, so it is not shown at which
stage the chains were built. The timer found 49 nets without parasitics, the
pins' nets to their pads and one other. The ``rst_n`` net ahead of its pad is
one of them, and no net inside a reset tree is. The chain and deep thresholds
are our judgment and are not a limit of the specification.
