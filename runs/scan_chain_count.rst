Scan chain count
================

After signoff-1 the floorplan check counted 15 scan chains on the stitched layout, while the
scan shift simulation built from the chain list counted 16, and both passed:

.. code-block:: text

   make check-floorplan
   scan: 8487 scan flops in 15 chains
   floorplan check: passed (0 faults)

   make scan-shift SCAN_NETLIST=build/handoff/vergennes.v
   scan: 16 chains, 8487 flops, longest 531
   PASS  scan_shift_tb    0.9 s

Cause
-----

The simulation was right. The floorplan check took a chain's head to be any scan register whose
scan input sits on the very net of a ``pn_rx_data`` pad's core-side pin. Repair after stitching
had put a buffer (``wire9851``) between the ``p2_rx_data[0]`` pad and both of its loads, the
port's capture register and the first register of chain 8:

.. code-block:: text

   - _00709_ ( g_data\[8\].u_rx_data_pad p2c ) ( wire9851 A ) + USE SIGNAL ;
   - net9851 ( wire9851 X ) ( u_core.g_port\[2\].u_link_rx.pad_data\[0\]$_DFF_PN0_ D )
       ( u_core.g_port\[3\].u_ingress_writer.mem_wen$_DFF_PN0_ SCD ) + USE SIGNAL ;

So chain 8 had no head for the check. The rule only asked for 1 to 16 heads, and the other
scan rule only asked that no register feed its own scan input, so a lost or broken chain
failed the check only if every chain was lost. The lockup latches and the scan-out muxes were not looked at at all. The
check also took three minutes, because it searched every net for each register's pad.

Fix
---

The check now follows each chain the way shift moves the data. It starts at the core-side pin
of each ``pn_rx_data`` pad and goes through buffers, delay cells and pairs of inverters to the
one scan input, lockup latch or scan-out mux on the net, and on from that element's output. It
fails unless:

- there are exactly 16 chains, each ending at the mux in front of the ``pn_tx_data`` pad of
  its own port and bit, with the mux selected by ``test_mode``;
- every scan register is on exactly one chain, and no chain ends early or forks;
- a lockup latch, clocked from the tree of the register before it, sits wherever a chain
  passes from one clock tree to another (trees traced from each clock pin back to the
  ``port_clk`` pad or the core or SPI root mux, as stitching does);
- every synchronizer first stage is followed by its own second stage.

It prints each chain's register and lockup-latch count. The specification's test-mode section
now gives the same table, 16 chains of 530 or 531 registers with 18 lockup latches, and the
scan shift simulation reports the same lengths chain by chain.

``make check-floorplan-bad`` keeps its hand-made bad floorplan and adds a stitched layout with
two scan faults, cut by ``tests/cases/broken_chains.awk`` from the chain list and the stitched
DEF: chain 8 loses the link from its pad to its first register, and chain 3 loses the scan
input of its register 100. The old check passed that DEF. The new one fails:

.. code-block:: text

   FAIL chain from p0_rx_data[3] ends after u_core.g_port[1].g_queue[2].u_desc_fifo.storage[2][2]$_DFFE_PP_, 100 elements in
   FAIL chain from p2_rx_data[0] ends at its pad
   FAIL 14 chains run from a pn_rx_data pad to a pn_tx_data pad, expected 16
   FAIL 961 scan flops are on no chain, such as [...]
   floorplan check: FAILED (4 faults)

The 961 registers are the 530 of chain 8 and the 431 of chain 3 behind the cut. The target
also asserts that the failure is the chain count, so a check that cannot run does not pass it.
While the new rules were written, three more faults were cut into a copy of the stitched DEF
in a scratch script: a lockup latch bypassed, a lockup latch clocked from the next tree, and a
synchronizer first stage followed by another register. Each gave its own fault line.

Before and after
----------------

=====================================  ========================  ================================
input                                  check before              check after
=====================================  ========================  ================================
stitched DEF                           15 chains, passed         16 chains of 530 to 531, 18
                                                                 lockup latches, passed
stitched DEF with the two cuts         15 chains, passed         failed, 4 faults
final DEF of signoff-1                 0 chains and 8,487 scan   16 chains of 530 to 531, 18
                                       enables off the tree,     lockup latches, passed
                                       failed
bad floorplan                          failed, 18 faults         failed, 19 faults
run time on the stitched DEF           179 s                     3 s
=====================================  ========================  ================================

On the final DEF the old check lost the scan-enable tree and every chain at the hold-repair
delay cells, and took 11 minutes. CI runs the check on the stitched DEF only, but the new one
follows delay cells and inverter pairs and passes on both. The scan shift simulation on the
hand-off netlist of the signoff-1 layout was run again and passed 16 of 16 chains, with the
same 530 and 531 register counts.

Not checked here: the capture cycle (``scan_en`` low in test mode), which no simulation covers,
and the chain list's own length field, which counts lockup latches as positions and so reads
one or two above the register count.
