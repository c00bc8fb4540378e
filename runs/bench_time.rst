Bench time under the sign-off (so_bench_final)
===============================================

The sign-off runs the bench in Verilator with a 40 s time-out, and a
time-out is a failure. The bench took 38.0 s of it (so_bench_before, load
1.2 to 2.2 on 15 cores), so a loaded machine could fail it.

Where the time went
-------------------

Most of it was compiling, not simulating. The simulator copies every task
of a module into each caller, so the SPI frame task was copied 190 times
and the failure report about 190 times, into one function of 52,000 lines
(C++ compile 23.3 s). Of the runs, the two reset sweeps took 6.9 and 6.4 s,
because each of their 86 us steps spent about 82 us with the partner
waiting out its own 4,096-cycle time-out for packets lost in the reset.
Every run also paid for four evaluations per port cycle, since the partners
drove at 3, 5.5, 8 and 9.5 ns and sampled at 19 ns.

Fix
---

* One process drives every SPI frame, and the frame task only hands it the
  request. The failure report and the dumps of unsettled packets became
  class methods.
* The partners sample and drive in one step at 10 ns, the falling edge of
  the port clock, inside the 2 to 10 ns that the pin budgets allow. The
  ``+test=random`` run still draws its own delays.
* During the two reset sweeps only, the partner's time-out is 1,024 port
  cycles, still above the 620-cycle round trip. The packet is sent one port
  cycle later, so the sweep covers -1.6 to 13.4 core cycles around its end
  (it was -1.5 to 13.5).

No check or case was dropped. Three cases were added at the same time (the
known limitations and a stray frame across ``rst_n``).

Result
------

=========================  ================  ================
figure                     so_bench_before   so_bench_final
=========================  ================  ================
bench check, whole         38.0 s            16.0 s
C++ compile                23.3 s            9.9 s
runs, summed               30.2 s            11.6 s
reset_core / reset_port    6.9 / 6.4 s       1.4 / 1.2 s
coverage, lines/branches   97.4 / 97.0%      97.4 / 97.0%
mutants, all / control     27/30, 19/20      27/30, 20/20
=========================  ================  ================

so_bench_final ran at a load of 3.3 on 15 cores. The header and crossing
figures are unchanged (5 and 68 cycles), and the uncovered list is the same
line for line. The top level's patience is left at its default, since the
bench now uses 40% of the time-out.
