=================================
Power record of release 1.3 (F7)
=================================

Standard-cell power of F7's routed netlist at the typical corner, from
gate-level activity of the power harness at each grade's core clock, with the
ring clock at 10 ns in both. The runs are ``make power-ratios-grades``, in the
working build of commit 95c54ca: PW35 and PW36 at 1.25 ns with held and random
idle data inputs, PW37 and PW38 at 1.111 ns. The harness and the testbench
are the locked ones; the simulator steps in 100 fs, because with 1 ps steps a
period of 1.111 ns came out as 1.112 ns, and each run's window is checked
against the constraints' clock within 0.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 15 15

   * - Run
     - Inputs
     - Full load (mW)
     - Half load (mW)
     - Idle (mW)
     - Half-load ratio
     - Idle ratio
   * - PW35, 800 MHz
     - held
     - 2.537
     - 1.411
     - 0.188
     - 55.62% (at most 58.0%)
     - 7.40% (at most 15%)
   * - PW36, 800 MHz
     - random
     - 2.576
     - 1.452
     - 0.228
     - 56.35% (at most 60%)
     - 8.86%
   * - PW37, 900 MHz
     - held
     - 2.850
     - 1.582
     - 0.206
     - 55.52% (at most 58.0%)
     - 7.21%
   * - PW38, 900 MHz
     - random
     - 2.893
     - 1.628
     - 0.251
     - 56.25% (at most 60%)
     - 8.68%

Both ratios pass at both grades with either stimulus. Switching and internal
power scale with the clock and leakage does not, so the idle ratio is a little
lower at 900 MHz. The SLVT share of F7 is 4.79% of the placed cells (F6: 3.7%),
and full-load leakage is 0.032 mW of the 2.5 to 2.9 mW.

Group budget
============

The budget in ``signoff/power_budget.txt`` held each group of the table by
clock branch and cell kind to its figure on F6 with held inputs (PW31),
rounded up to 5 uW, so that a change that raises a group shows. F7 is a new
netlist, synthesized for 1.111 ns with about twice F6's LVT cells, and PW35
showed seven groups over F6's budget, with the total under it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group, full load at 1.25 ns
     - F6 budget (mW)
     - F7, PW35 (mW)
     - Over by (uW)
   * - logic
     - 0.540
     - 0.568
     - 28
   * - clock, free-running
     - 0.100
     - 0.123
     - 23
   * - inferred gates, lookup branch
     - 0.075
     - 0.093
     - 18
   * - hold buffers
     - 0.065
     - 0.076
     - 11
   * - clock, update root branch
     - 0.105
     - 0.111
     - 6
   * - clock, update stage and bank gates
     - 0.010
     - 0.012
     - 2
   * - clock, queue root branch
     - 0.070
     - 0.071
     - 1
   * - standard cells, total
     - 2.595
     - 2.537
     - none

The budget is now F7's: each group's PW35 figure rounded up to the next 5 uW
with at least 1 uW to spare, and at least 5 uW. The spare cells have a group
of their own (leakage only, 5 uW). At 900 MHz the budget compares each group's
internal and switching power on the core clock scaled by 1.25/1.111, and its
leakage as measured, so that one budget holds both grades to the same energy
per cycle; PW37 passed it in every group. The budget applies to held inputs,
the case it was measured in. The ratios, which are the specification's
targets, were never relaxed.

Not done
========

``make power-runs`` (every bench run against the full-load run) was not run
on F7. The SRAM figures in the README come from the specification's macro
power scaled by enable rate and are estimates.
