Metal2 density in the centre window (so_drc3)
==============================================

signoff-1 failed one density rule of the kit's deck::

    fail rule/M2Fil.h: Metal2 and its fill cover 24.907% of the window
         (800, 800) to (1600, 1600) um, against 25%

The window is the middle of the core, between the four port tiles, where
the Metal1 rails are fed every 100 um by via stacks from the TopMetal1
straps. The stacks were narrowed during grid work to free Metal2 tracks for
signals, which took about 1% of drawn Metal2 out of that window. Drawn
Metal2 there is mostly short signal jogs, so fill has to make up the rest.

Fix
---

Our fill lays Metal2 squares of 1.5 um in three passes on shifted grids.
The squares stood 0.5 um apart. A first change to 0.3 um lifted the window
but broke the kit's least space between Metal2 fill shapes (M2Fil.b,
0.42 um) 1,583,235 times in a DRC-only run (so_drc2, stopped). The squares
now stand exactly 0.42 um apart.

Result
------

=================================  =========  ==========  ==========
run                                gap (um)   window (%)  M2Fil.b
=================================  =========  ==========  ==========
signoff-1                          0.5        24.907      clean
so_drc2                            0.3        not run     1,583,235
so_drc3                            0.42       25.363      clean
=================================  =========  ==========  ==========

so_drc3 is a DRC-only sign-off run (``--only drc``) on the GDS built from
commit b2aa452. It ran all 863 rules of the deck with density and passed
every one; its only failure was the pending row itself, which had nothing
left to fail under and was removed. The 25.363% was measured on the same
GDS with KLayout, as the merged area of Metal2 drawing and fill inside the
window over the window's area. Stepping the 800 um window by 400 um over
the whole die found no lower figure, so this window is still the tightest,
with 0.36 points to spare.

Not done: the via stacks were not widened again, since the fill alone
clears the rule and any grid change would move the layout.
