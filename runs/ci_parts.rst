Layout steps in CI for the parts that ship
==========================================

Until this change, CI placed, proved and checked only release 1.0's layout (``rtl/`` with
``constraints/*.sdc``). Releases 2.3 and 3.0 ran their benches alone, so no step read
``constraints/grade_133_b/`` or placed either release's netlist. A landing that renamed
``u_macro_clock_or`` in ``b/clock_mux_glitchfree.patch`` left line 5 of
``constraints/grade_133_b/func.sdc`` and line 4 of ``shift.sdc`` and ``bist.sdc`` matching
nothing, and CI still passed.

Each part listed in ``SHIPPING_PARTS`` (``ci.mk``) now runs release 1.0's layout steps with its
own settings, so with its patched RTL, constraint folder, layout settings and sign-off
configuration. The early target used to run ``signoff/vergennes.toml`` whatever the layout was,
and now runs the layout's ``SIGNOFF_CONFIG``. The floorplan check already took the part's core
side and SRAM masters, which make passes to it through the environment and the LEF list
(``core 2241.54 um a side`` for release 3.0).

Bad inputs
----------

We renamed the instance in the patch to ``u_macro_clock_gate`` on a scratch copy. The flow
stops at the first stage that reads ``func.sdc``, before placement, where the constraint
reader warns that neither ``u_macro_clock_or/B`` pin exists:

.. code-block:: text

   make ci-place-b THREADS=4
   Error: floorplan.tcl, 3 stage check failed: the constraints name objects that do not exist
   floorplan: FAILED, see build/g133b/floorplan/floorplan.log
   make: *** [ci.mk:63: ci-place-b] Error 2

``ci-equiv-b``, ``ci-early-b`` and ``ci-floorplan-b`` fail with it, since each needs the
placement. The layout stages read the functional mode alone, so we also renamed the pins in
line 4 of ``shift.sdc`` only. The placement then passes, and the early sign-off fails:

.. code-block:: text

   make ci-early-b THREADS=4
   FAIL  sdc          30 of 31 items passed, 70 s
           fail read/shift: constraints/grade_133_b/shift.sdc:4: pin '*u_ingress_clk_mux.u_macro_clock_gate/B' not found
   FAIL  exceptions   2 of 3 items passed, 70 s
           fail paths: 1 of 37 exceptions match no path in any mode: set_case_analysis at constraints/grade_133_b/shift.sdc:4

===================  ===============  ==========================  ========================
step                 release 2.3      instance renamed in patch   ``shift.sdc`` line 4
===================  ===============  ==========================  ========================
``ci-place-b``       pass (65 s)      fail at the floorplan       pass
``ci-early-b``       pass             fail (no placement)         fail in sdc, exceptions
===================  ===============  ==========================  ========================

Time
----

``make ci THREADS=4`` passed 22 of 22 steps in 3,446 s (ci-parts-1), on the main line at
``5634cae`` with these changes on top. The new steps took, in that run:

=============  =========  ==========
step           release    release
               2.3 (s)    3.0 (s)
=============  =========  ==========
place          30         46
equiv          6          9
early          45         60
floorplan      6          12
total          87         127
=============  =========  ==========

So CI grows by about 3.5 minutes. The benches ``ci-b`` (846 s) and ``ci-deep`` (875 s), with their
mutants, were already there and are most of the time over the 20 minutes that CI aims at. The two
parts share no build folder, so their steps can run side by side within 8 threads, for example
``make -j 2 THREADS=4 ci-place-b ci-place-deep`` (not tried). The steps of one part must run in order,
because each builds the part's sources first.

With ``SHIPPING_PARTS := c deepb`` in the same clone, the four layout steps passed for releases
2.4 and 3.1 (48, 15, 73 and 15 s for release 2.4, and 53, 16, 71 and 16 s for 3.1). Their bench
steps were not run.

Not checked
-----------

The bad inputs were run on a copy that predates the locked limits of releases 2.4 and 3.1, so
its early runs also failed the lock item. That failure is not part of the result above. The bench
steps of releases 2.4 and 3.1 were not run, nor were the parts' steps side by side.
