Route-table depth from the first synthesis
==========================================

The full RTL was synthesized at the slow corner with the func constraints, at
the planned ``ROUTE_DEPTH`` of 256 and at the lowest accepted depth of 128.
Logic cells exclude buffers, tie cells, pads and macros. The area is that of
the standard cells, buffers included.

=====  ===========  ================  =========  ===============
depth  logic cells  buffers and ties  registers  cell area (um2)
=====  ===========  ================  =========  ===============
256    36,937       1,645             10,021     779,085
128    32,907       1,495             8,485      665,136
=====  ===========  ================  =========  ===============

Halving the tables removes 4,030 cells, so each port's table of 256 entries
costs about 8,000 cells of the 8,800 in the estimate. The depth of 128 comes
nearest the planned 32,000 cells, 2.8% above it. The depth of 256 is 15% above
the plan. Both stay far below the specification's ceiling of 64,000.

``ROUTE_DEPTH`` is therefore set to 128, once, in the core's RTL. The earlier
placements in this folder (place-0 to place-3) were made at 256.

Synthesis at 256 reported the clock met with 0.73 ns to spare on its own
estimate, and at 128 with 0.77 ns. The RTL was still being written while these
runs were made, so the counts move with it by a few hundred cells.
