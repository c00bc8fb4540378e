GDS, seal ring and fill
=======================

The GDS is the final DEF streamed by KLayout with the kit's layouts of the
standard cells, pads and SRAM, the platform's bond pad, and the kit's seal
ring for the whole die (``make gds``). Fill is our own, in squares laid by
``fill_region`` in every free place inside the seal ring, clear of the pads,
the bond pads and the SRAMs. Activ and GatPoly fill stay out of the rows
and the n-wells, and share the free area in tiles. Densities are over the
whole die of 7.66 mm2, against the global limits of the kit's density deck.

=========  ==========  ===========  ===========  ======================
layer      first try   second try   last run     limits (%)
=========  ==========  ===========  ===========  ======================
Metal1     31.6        34.7         37.4         35 to 60
Metal2     24.9        27.1         34.9         35 to 60
Metal3     41.4        41.4         43.2         35 to 60
Metal4     40.9        40.9         43.3         35 to 60
Metal5     39.5        39.5         41.7         35 to 60
TopMetal1  40.0        40.0         42.2         25 to 70
TopMetal2  34.7        34.7         37.5         25 to 70
Activ      36.0        35.5         32.8         35 to 55
GatPoly    14.2        14.8         14.1         at least 15
=========  ==========  ===========  ===========  ======================

The first try used 4 um squares on all metals with the square's whole pitch
as its footprint, so no square fitted between the rails of a row or between
Metal2 wires. The second gave each square only its own footprint. The last
run fills Metal1 and Metal2 in three passes on shifted grids and lets fill
into the pad-ring fillers. Metal2, Activ and GatPoly are still short. The
Activ figure fell between the second try and the last run on a newer
layout, for a reason not yet found. Only the kit's density deck can confirm
these figures, since our script counts drawn and fill shapes alone.

Run time is the other problem: the last fill took about 11 minutes, most
of it in the three Metal2 passes, against the seal ring's 3 s and the
merge's 15 s. A pass with 1 um squares on Metal2 had not finished after
12 minutes and was stopped.
