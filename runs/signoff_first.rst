First sign-off runs on the routed chip
======================================

The bench is not in design.json yet, so the sign-off command was run on the
timing and layout groups only (``--only timing,layout``), on the final DEF
of the ECO stage. Equivalence, structure, crossings, gate-level simulation
and the bench checks were not run.

First run
---------

The first attempts stopped before any check, because the command reads only
the cells it is told of, and the DEF places pads, corners, pad-ring fillers
and bond pads:

.. code-block:: text

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
   referenced (bondpad_70x70) for instance (IO_BOND_g_data\[0\].u_rx_data_pad)

The configuration now lists each of them under ``[[macro]]`` with its LEF
and GDS, and the two signal pads with their Liberty and the kit's model. The
run (signoff-tl1) then gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst port_clk_h_north_west_1/X 9 (at most 8)
   FAIL  clocks       20 of 21 items passed
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4146 ns (at most 1.2), u_core.u_spi.mosi_shift[14]$_DFF_P_/CLK at 1.558, mean 2.972
   FAIL  sdc          25 of 31 items passed
         fail input_delay/func: p0_rx_data[0], ...: [4.903, 12.9] ns against the pin edge at slow_1p08V_125C (min at most 2, max at least 10)
   FAIL  routing      5 of 6 items passed
         fail top_layer: 49 nets above Metal5: core_clk on TopMetal2 at 1379.000 2661.000 um, ...

Causes and fixes:

* Fanout 9: every clock switch's gate had been hung on the north-west tap,
  where placement had left them. Each switch now goes to its own tile.
* Shift skew: the SPI registers took scan_clk from the middle of the H. The
  SPI root mux now takes its test clock from the nearest port tap.
* Port budgets: at pads the sign-off counts budgets from the clock's edge at
  the pad, as the specification does, while the SDC counted them from the
  registers' mean arrival (about 2.9 ns later). The SDCs now name the clock
  alone.
* Top layer: the 49 nets are the wires from each signal pad to its bond pad,
  on TopMetal2, which the pad ring needs. They stay open.

Second run
----------

After a rebuild from synthesis (signoff-tl2):

=============  =======  ==================================================
check          result   figure or cause
=============  =======  ==================================================
placement      pass     utilization 50.8%, cell area 909,593 um2
grid           pass
antenna        pass
parasitics     pass
corners        pass
slack          pass     setup 0.857 ns (bist, slow), hold 0.112 ns (fast)
clocks         pass     port skew 0.746 ns, clock slew 108.5 ps
electrical     pass
sdc            pass
constrained    pass
exceptions     pass
routing        fail     49 bond-pad wires on TopMetal2, 0 router markers
macros         fail     the bond pad had no Liberty view or model
power, ir      fail     the RTL does not elaborate with the kit's pad model
=============  =======  ==================================================

The bond pad now has a small Liberty view and model of its own in
``signoff/views``. The power check stops on the kit's pad model, whose pad
pin is an inout, against the top's input ports:

.. code-block:: text

   error run: the RTL does not elaborate: %Error-ASSIGNIN: rtl/vergennes.sv:80:41:
   Assigning to input/const variable: 'core_clk'

So the IR drop and the current-density script have no segment currents yet.
The script itself fails as it must on a grid over half the limit and on a
torn line (``make current-density-bad``).

Third run, with the decks
-------------------------

The third run (signoff-tld) took the timing, layout and decks groups on
the filled GDS, with the extra rules left to the release run. Its timing and
layout checks gave the same verdicts as the second run. The macros check
then showed the bond pad's pin read as an input from its LEF, which has no
direction:

.. code-block:: text

   fail liberty/bondpad_70x70: 1 differences from the LEF: pad is an inout in bondpad_70x70.lib and an input in the layout

The view and model now say input, which is not yet confirmed by a run.

LVS passed, 24 of 24 items, after 21 minutes. The kit's density deck, which
the drc check runs first, marks the global minimums of Activ (AFil.g),
GatPoly (GFil.g) and Metal2 (M2.j), where the fill script reads 32.8%, 14.1%
and 34.9%, and the 800 um windows around the die centre on Metal3 to Metal5
(M3Fil.h, M4Fil.h, M5Fil.h, under 25%). The main DRC rules had not finished
when this record was written, so their result is not in it.
