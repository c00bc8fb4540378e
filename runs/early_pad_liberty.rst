Early sign-off and the pads' Liberty
====================================

The first early run of the sign-off command on the placed DEF (early-1)
failed its constrained and exceptions checks:

.. code-block:: text

   fail views: 2 cells or macros on signal nets have no Liberty view: sg13g2_IOPadIn, sg13g2_IOPadOut16mA
   fail clock/func: 10013 register clock pins have no clock
   fail endpoints/func: 33217 endpoints are unconstrained
   fail paths: 8 of 26 exceptions match no path in any mode

The command loads the kit's standard cells and the listed macros, but not the
pad library. Every clock is created on a top port and reaches the core through
an input pad, so without the pads' timing arcs no register had a clock, and the
exceptions between clocks matched nothing. Our own flow reads the pad Liberty,
so its checks had passed on the same DEF.

The configuration now lists the three kit corners, each with the pad Liberty
of the same corner under ``extra_lib``. The second run (early-2) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PARTIAL vergennes (not signed off): 4 passed; not applicable: placement

The exceptions check leaves a note on three hold false paths that start at
held registers (descriptor queue entries, handshake words, SPI words), because
they are not tied to a pair of clocks. Those paths only ever end in the other
clock's domain, and the crossing check after layout is where that is proved.
