Release 1.1 and release 1.0 again (eco1-1, signoff-5, eco1-2)
==============================================================

Three whole runs in one fresh clone of the project (``/work/rel11``, with ``build/`` a link to
an empty folder and an empty ``HOME``), one after the other at 8 threads. The clone sat beside
the locked limits, so the lock check compared them.

eco1-1
------

``make eco1-signoff SIGNOFF_FLAGS=--record`` at commit add4d9c rebuilt release 1.0 from its RTL
(final DEF sha256 ``37497472eff7...``, equal to the working build's), applied the patches to a
copy, synthesized it, made the ECO on the routed database (final DEF ``f0bbfb719ca5...``, again
equal to the working build's), streamed its GDS and ran the ECO's sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  slack        63 of 63 items passed, 142 s
   PASS  frozen       6 of 6 items passed, 197 s
   PASS  power        5 of 5 items passed, 397 s
   PASS  rtl          6 of 6 items passed, 422 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 689 s
   PASS  lvs          24 of 24 items passed, 919 s
   PASS  drc          3 of 3 items passed, 3222 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vergennes_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The bench took 37 s, which the old 40 s time-out would only just have allowed. With
``patience = 2`` it had 80 s. The mutants that survive are the same two as in release 1.0
(28 of 30, 20 of 20 in control logic). The ``vergennes_eco1`` rows of ``runs/signoff.csv`` come
from this run.

The own checks that followed passed where they could run: the port-clock report (``port_clk``
insertion 2.507 ns, skew 0.407 ns), current density at the peak load (worst 0.668 of half the
limit, on the same VSS cell rail by port 2's egress buffer), the floorplan and scan rules on
the ECO's final DEF, the bench on the patched RTL (12 of 12), the gate-level BIST run on the
ECO's netlist, the nine clock-switch runs on the patched RTL and on the ECO's netlist (9 of 9
each), and the late switch-back on the release 1.0 RTL, which failed as it must
(``fabric hold fell at 150122.5 ns, 9940.0 ns before memory 6's switch was back``).

Three failed for one fault of the build. With the ECO's design file the bench's files are the
patched copies under ``build/eco1_src/tb``, and ``sim.mk`` picked the SRAM model out of the
bench files by their ``tb/`` path, so the four-state reset check and the scan shift were
compiled without it::

   build/handoff_eco1/vergennes.v:157321: error: no module, interface, program or primitive is named RM_IHPSG13_2P_512x32_c2_bm_bist

The hand-off stopped at its own scan shift for the same reason, before the timed simulations,
the peak-load reports and the manifest. Commit 3a4b4b4 picks the model by its file name. On
the same netlist the reset check then passed and the scan shift passed through all 16 chains
(``scan: 16 of 16 chains shift correctly``), run by hand from the working folder. eco1-2 runs
the whole target again.

signoff-5
---------

Right after eco1-1, ``make signoff`` in the same clone signed off release 1.0 again. Its layout
stages were skipped with their inputs unchanged, so it ran on the same final DEF (sha256
``37497472eff7...``), with the bench that now holds the ``retry`` run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  slack        63 of 63 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  lvs          24 of 24 items passed, 823 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vergennes: 30 passed; not applicable: frozen, rebuilt, levels, faults
   port_clk     5571     0.000     2.100     2.507     0.407  within 3.5 and 0.6
   current density: worst ratio 0.668 (estimate) on Metal1 cell rails, VSS, at (2398.56, 771.12) in hold10636
   peak IR: VDD       0.1160       10.10    12.62   1.169  met
   peak IR: VSS       0.1160        8.56    10.70   0.991  met
   floorplan check: passed (0 faults)
   signoff: every check passed

The record check compared its 19 figures with the ``vergennes`` rows of ``runs/signoff.csv``,
written by signoff-2, and found them within 2%. The hand-off's timed BIST and scan-shift runs
at the fast and slow corners passed. The whole target took 59 minutes. Release 1.0 has no
miss from the new bench cases.

eco1-2
------

With signoff-5 done, the clone was brought to commit 49110e8 (the SRAM model fix and the
records) and ``make eco1-signoff`` ran again without ``--record``. Every layout and synthesis
stage was skipped with its inputs unchanged, so it judged the same ECO layout as eco1-1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 43 s
   PASS  slack        63 of 63 items passed, 158 s
   PASS  frozen       6 of 6 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  lvs          24 of 24 items passed, 939 s
   PASS  drc          3 of 3 items passed, 3029 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vergennes_eco1: 31 passed; not applicable: rebuilt, levels, faults
   port_clk     5571     0.000     2.100     2.507     0.407  within 3.5 and 0.6
   current density: worst ratio 0.668 (estimate) on Metal1 cell rails, VSS, at (2396.64, 771.12) in u_core.g_port[2].u_egress_buffer.a_dout_q[31]$_DFF_P_
   peak IR: VDD       0.1160       10.10    12.62   1.169  met
   peak IR: VSS       0.1160        8.56    10.70   0.991  met
   floorplan check: passed (0 faults)
   manifest: 41 files, 437.7 MB, commit 49110e86ac2b
   eco1-signoff: every check passed

The record check compared the figures with the rows that eco1-1 wrote. This time the hand-off
ran through: the timed BIST and scan-shift runs at the fast and slow corners, the peak-load
reports and the manifest. The four-state reset check and the scan shift through all 16 chains
passed on the ECO's netlist, the bench passed 12 of 12 runs on the patched RTL, the nine
clock-switch runs passed on the patched RTL and on the ECO's netlist, and the late switch-back
failed on the release 1.0 RTL as it must. The whole target took 53 minutes.

CI
--

``.ci/run`` in a fresh clone of commit 8732372 with an empty ``HOME`` and ``THREADS=4``, while
eco1-1 was running, passed every step in 406 s:

.. code-block:: text

   PASS ci-model
   PASS ci-bench
   PASS ci-eco1
   PASS ci-place
   PASS ci-equiv
   PASS ci-early
   PASS ci-floorplan
   PASS ci-floorplan-bad
   8 passed, 0 failed

Again at commit b01886f, with ``THREADS=8`` and no other run on the machine, in a fresh clone
with an empty ``HOME``: 8 passed, 0 failed in 293 s.
