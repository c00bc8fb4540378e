ECO 1: the BIST switch-back acknowledge (eco1-layout)
=====================================================

Release 1.0's BIST controller saw only the AND of the eight clock-switch acknowledges, so on
the way back to ``port_clk`` it counted its 15-cycle wait from the first switch to return. ECO 1
makes the acknowledge follow the controller's clock select: the AND while the select asks for
``core_clk``, the OR while it asks for ``port_clk``. The RTL change is ``eco/switch_back_ack.patch``
(one ``assign`` in ``vergennes_core`` and a comment in ``mbist_ctrl``). The released RTL and
layout scripts are unchanged, and ``make`` still builds release 1.0's final DEF to the byte
(sha256 ``37497472eff7...``, the same in this build and in the sign-off run below).

The netlist change
------------------

``flow/eco1.tcl`` works on ``build/final/final.odb``. It finds the eight ``selected_ack``
registers and ``u_mbist.clk_sel_q`` by name, then walks forward from the acknowledges through
gates fed only by them and takes the first net that depends on all eight. The script checks
by evaluation that this net is their AND (high with all eight high, low with any one low) and
stops otherwise. In the released netlist it is ``_04523_``, a NOR2 of two NAND4, which fed
two gates of the controller's state logic. The new gates are:

==========================  ==============  ========================================  ==========================
instance                    cell            inputs                                    placed at (um)
==========================  ==============  ========================================  ==========================
``eco1_ack_nor_ingress``    sg13g2_nor4_1   the four ingress acknowledges             (1600.80, 1561.14) FS
``eco1_ack_nor_egress``     sg13g2_nor4_1   the four egress acknowledges              (1609.92, 1561.14) FS
``eco1_ack_or``             sg13g2_nand2_1  the two NOR4 outputs (the OR of eight)    (1606.56, 1568.70) FS
``eco1_ack_select``         sg13g2_mux2_1   A0 the OR, A1 ``_04523_``, S the select   (1394.40, 1629.18) FS
==========================  ==============  ========================================  ==========================

The mux output, ``eco1_ack_seen``, takes over the two loads of ``_04523_``. Each gate went into
the filler run nearest to the centre of the cells it joins, within 2.8 to 6.4 um of it. Six
fillers were taken out (``FILLER_317_2579``, ``FILLER_317_2583``, ``FILLER_317_2598``,
``FILLER_319_2591``, ``FILLER_335_2149``, ``FILLER_335_2157``) and the sites left over got four
new ones (``eco1_fill_1`` to ``eco1_fill_4``). No other cell moved and none was resized. The
cell area grew by 47 um2, from 2,109,955 to 2,110,002 um2.

The incremental route rerouted the ten nets whose pins changed (the eight acknowledges, the
select and ``_04523_``) and the four new nets. The detailed route also drew two neighbours
again, ``net271`` and ``net714``, with the same connections. It ended with no violation and
found no antenna violation. The stage takes 4 s.

Checks
------

A partial sign-off run of the ECO's configuration (``--only equiv,rtl,frozen``) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 44 s
   PASS  frozen       6 of 6 items passed, 85 s
   PASS  rtl          6 of 6 items passed, 87 s
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

``frozen`` found no change in ports, pins, pin order, outline, clock tree or placement. It
counts no filler cell, so the first version of the configuration, which listed the six
removed fillers as exceptions, failed with "6 frozen.except names that match no change" and
the list was dropped. The goals were then set to what the patch needs: 4 cells added, none
removed, resized or moved, and 16 nets rerouted (14 touched and two redrawn neighbours).

Timing before and after
-----------------------

``make timing-final`` on both layouts, one session a corner on OpenROAD's extraction, gives
the same worst slack of every kind, in every mode and corner, to the picosecond:

================  ======  ======  ========  ======  ====================
corner            mode    setup   recovery  hold    output setup / hold
================  ======  ======  ========  ======  ====================
slow_1p08V_125C   func    1.128   1.604     0.296   2.278 / 5.536
slow_1p08V_125C   bist    0.836   1.604     0.296   2.278 / 5.536
slow_1p08V_125C   shift   17.089  10.815    0.373   21.343 / 6.806
fast_1p32V_m40C   func    3.942   5.543     0.092   7.587 / 2.108
fast_1p32V_m40C   bist    3.932   5.543     0.092   7.587 / 2.108
fast_1p32V_m40C   shift   18.414  16.261    0.096   27.197 / 2.591
================  ======  ======  ========  ======  ====================

The new paths run from the acknowledge registers and the select through the mux into the
controller's state registers, all on ``core_clk`` (``make eco1-paths``):

================  ======================  ==================  ===============
corner            through                 worst setup (ns)    worst hold (ns)
================  ======================  ==================  ===============
slow_1p08V_125C   ``eco1_ack_select/A1``  4.908               1.396
slow_1p08V_125C   ``eco1_ack_select/A0``  5.037               1.460
slow_1p08V_125C   ``eco1_ack_select/S``   5.480               1.353
fast_1p32V_m40C   ``eco1_ack_select/A1``  6.950               0.486
fast_1p32V_m40C   ``eco1_ack_select/A0``  7.015               0.513
fast_1p32V_m40C   ``eco1_ack_select/S``   7.146               0.483
================  ======================  ==================  ===============

With 4.9 ns of setup and 0.48 ns of hold to spare, no repair was run, so the ECO's repair step
on the sign-off's extraction with the LEF's via resistance was not needed and is not in the
script.
