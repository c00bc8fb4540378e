Metal-only trial on release 2.3
===============================

Release 2.3 was laid out so that a later spin can change it on metal alone. We tried that on a
copy of its routed database before any such spin is needed. The trial makes two edits, which a
release 2.4 might carry:

* ``REVISION`` bit 2 moves from its tie-low cell to its tie-high cell, so the register reads
  0x00000207. The reader (``_49353_/B1``) leaves the tie-low net ``_23740_``, whose wire goes,
  and joins the tie-high net ``_26903_``, which is routed on Metal2 with Via1 onto the pins.
* The spare buffer ``spare_r2c2_buf_1_0`` is put in series ahead of one load of a nearby signal
  net. The script picks the nearest data pin within 30 um that has at least 1.0 ns of setup
  slack on placement wires. It found ``_41261_/A`` on ``_15638_`` (3 loads, 13.8 um), 3.6 um
  from the buffer, with 2.688 ns of slack. That net ends at the counter register
  ``u_core.u_regs.packet_count[1]``. The buffer's input leaves its tie net
  ``spare_r2c2_tie_2_out`` and drives the new net ``_15638__spare``. The three touched nets
  are routed on Metal2 and Metal3.

The script is ``flow/metal_trial.tcl`` with the settings of ``trial.mk``. It reads
``build/g133b/final/final.odb`` and writes into ``build/g133b/trial`` (both edits) and
``build/g133b/trial_flip`` (the flip alone, for its masks). The GDS of each is made with the
release's seal ring, merge and fill passes. Nothing is written into the release's folders.

Commands
--------

The runs were made in the working build with the files of b6c7564, after release 2.3 was
built with ``make b-gds THREADS=4``:

.. code-block:: text

   make -j2 b-metal-trial THREADS=2
   make b-metal-trial-masks b-metal-trial-masks-bad THREADS=4
   make b-metal-trial-read-bad THREADS=2
   make b-metal-trial-timing THREADS=2
   make b-timing-final THREADS=4

``trial.mk`` is not yet included by the Makefile, so each ran with ``MAKEFILES=trial.mk``.

First attempt
-------------

The first script routed the touched nets with every other net free. The flip alone then
changed four masks:

.. code-block:: text

   Metal2            10/0              7            7  changes
   Metal2            10/22             1            1  changes
   Via1              19/0              2            2  changes
   Via2              29/0              1            1  changes
   Metal3            30/0              2            1  changes
   FAIL, held layers changed: Via2 29/0 (1 shapes or instances before only, 1 after only); Metal3 30/0 (2 shapes or instances before only, 1 after only)

The new Metal2 wire shorted the reader's other input net ``_23719_`` twice in the first
detailed-route pass, and the router cleared the shorts by drawing ``_23719_`` again, Metal3
included. With every other net held as special, the bit's own net took two Metal3 jumps
instead, in spite of its Metal2 layer setting, and the script's layer check stopped the run
(``_26903_ has wire on Metal3 Via2, outside Metal2-Metal2``). The script now routes one layer
range at a time. It holds every other net and gives the detailed route the range as its
bottom and top layers. The bit's net then came out on Metal2 alone, 12.0 um long, with no
violation after the second pass. A comparison of the DEF files shows that only the touched
nets changed.

Masks
-----

``scripts/gds_layer_diff.py`` against ``build/g133b/final/vergennes.gds``, rows that change:

=======  ========  =========  ===========  ===========  ================
layout   layer     GDS        before only  after only   verdict
=======  ========  =========  ===========  ===========  ================
flip     Metal2    10/0       4            4            allowed
flip     Metal2    10/22      1            2            allowed (fill)
flip     Via1      19/0       1            1            allowed
trial    Metal2    10/0       10           12           allowed
trial    Metal2    10/22      1            3            allowed (fill)
trial    Via1      19/0       2            3            allowed
trial    Via2      29/0       2            2            allowed
trial    Metal3    30/0       3            3            allowed
=======  ========  =========  ===========  ===========  ================

The flip alone changes two masks, Via1 and Metal2 with its fill, and every other layer is
held (``held layers unchanged: (none named); every layer but Via1 Metal2``). With the spare
buffer the trial changes four, Via1 to Metal3. The Metal3 fill came out unchanged. Held to
the flip's two masks, the trial's GDS fails, as ``b-metal-trial-masks-bad`` requires:

.. code-block:: text

   FAIL, held layers changed: Via2 29/0 (2 shapes or instances before only, 2 after only); Metal3 30/0 (3 shapes or instances before only, 3 after only)

Note that the comparison's target pipes into ``grep``, so it runs with ``pipefail``. Without
it the first attempt's FAIL above left the target passing.

Register read
-------------

``tests/cases/revision_read_tb.sv`` reads ``ID`` and ``REVISION`` over SPI 2 us after
``rst_n`` on the netlist of a database (``sim.sh netlist``), without timing, and compares
``REVISION`` with ``+revision``.

================  ==========  ==========  ===========
netlist           expected    read        verdict
================  ==========  ==========  ===========
trial             0x00000207  0x00000207  BENCH PASS
release 2.3       0x00000203  0x00000203  BENCH PASS
release 2.3       0x00000207  0x00000203  BENCH FAIL
================  ==========  ==========  ===========

The last row is ``b-metal-trial-read-bad``, which must fail. ``ID`` read 0x56530001 in every
run.

Timing
------

``timing-final`` on the trial's layout and on the release's, with OpenROAD's extraction of each
final DEF. The worst slacks are the same to the picosecond in every mode and corner:

=================  ======  ==========  ==========  ==========  ==========
corner             mode    setup       setup       hold        hold
                           release     trial       release     trial
=================  ======  ==========  ==========  ==========  ==========
slow_1p08V_125C    func    0.360       0.360       0.098       0.098
slow_1p08V_125C    shift   14.493      14.493      0.106       0.106
slow_1p08V_125C    bist    0.360       0.360       0.123       0.123
typ_1p20V_25C      func    2.837       2.837       0.091       0.091
typ_1p20V_25C      shift   16.683      16.683      0.084       0.084
typ_1p20V_25C      bist    2.837       2.837       0.091       0.091
fast_1p32V_m40C    func    3.063       3.063       0.055       0.055
fast_1p32V_m40C    shift   17.924      17.924      0.051       0.051
fast_1p32V_m40C    bist    3.063       3.063       0.055       0.055
=================  ======  ==========  ==========  ==========  ==========

Figures in ns. Recovery, removal and the output checks are unchanged as well. Through the
buffered load, a scratch session at the slow corner in ``func`` on the same SPEF files
(``report_checks -through _41261_/A``) read 3.214 ns of setup before and 3.113 ns after, and
hold through it rose from 1.024 to 1.115 ns.

On the final layout
-------------------

After the trial above (metal-trial-1, on layout b-1) the release's layout gained a Metal2
routing blockage over each revision bit's unused tie pin (run record "Release 2.3"). The trial
was made again on that final layout, whose DEF is the release's (``a91e2b530da8...``), as
metal-trial-2 (``make -j2 b-metal-trial-checks THREADS=2`` in the working build at
``984e1c3``):

.. code-block:: text

   changed: Metal2 10/0, Metal2 10/22, Via1 19/0
   held layers unchanged: (none named); every layer but Via1 Metal2
   held layers unchanged: (none named); every layer but Via1 Metal2 Via2 Metal3
   FAIL, held layers changed: Via2 29/0 (2 shapes or instances before only, 2 after only); Metal3 30/0 (3 shapes or instances before only, 3 after only)
   PASS  revision=00000207    1.1 s
   PASS  revision=00000203    1.0 s
   FAIL  revision=00000207    1.2 s  BENCH FAIL

The first two lines are the flip alone, the third the whole trial, the fourth its bad case
(held to Via1 and Metal2), then the read on the trial's netlist, on the release's, and the bad
case that expects 0x00000207 from the release. The trial's timing at every corner and mode
equals the release's (slow corner: setup 0.360 ns in ``func`` and ``bist``, hold 0.098 ns in
``func``).

Not checked
-----------

The sign-off command ran on a copy of release 2.3's configuration in which the DEF and GDS are
the trial's (``make b-metal-trial-signoff``, which runs ``signoff run
build/g133b/trial/vergennes_133_b_trial.toml --only
placement,routing,antenna,parasitics,slack,electrical,drc,lvs --out build/g133b/trial-so -j 2``).
Four of its checks passed: placement (3 of 3 items), antenna (1 of 1), routing (6 of 6) and
LVS (24 of 24). The run was stopped after 24 minutes, so drc, parasitics, slack and electrical
gave no verdict on the trial.
The buffer changes no function, but the flip does, so the trial's netlist is not equal to the
synthesized one and the equivalence check was not run. The spare buffer is outside the scan
chains, which is what the specification says of spare logic.
