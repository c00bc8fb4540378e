Synthesis buffers before placement
==================================

The first placement of the full RTL (place-0) placed the netlist as
synthesized. Synthesis buffers the wide nets (the route-table write data drive
1,024 register pins) before any cell has a place, and the placer warned that
these buffers lengthen the wires:

.. code-block:: text

   1647 buffers were chosen before the cells had places and tie cells that lie apart.
   Inserted 6038 buffers in 1506 nets.

Repair then added another 6,038 buffers, because the fixed buffer trees did not
fit the placement. We now remove the synthesis buffers before global placement
and let repair build the trees from the placement, and the global placement is
timing-driven.

==========  ===================  ====================  ==================
run         buffers from repair  resized instances     utilization (DPL)
==========  ===================  ====================  ==================
place-0     6,038 in 1,506 nets  353                   53.1%
place-3     575 in 524 nets      149                   52.9%
==========  ===================  ====================  ==================

place-0 was not timed, so the change has no timing figure of its own. The RTL
also changed between the two runs, by 24 registers.
