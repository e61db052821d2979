==============================================
Power figures and every run's power: PW9, PW10
==============================================

Both runs are on layout F4 (RTL of commit e5b1342), with the routed netlist
``build/route/final.v`` and the parasitics
``build/route/views/melanite_btb_slow.spef``. The layout writes no typical
extraction, so the slow one stands in. Standard-cell power is the power
report's at the typical corner (the TT Liberty files of the three
thresholds and the macros' single view), from the gate-level activity of
each bench run in the windows that ``make power-ratios`` uses. Bench seed 1,
clock period 1.25 ns.

The macros' power is an estimate. The specification gives 4 mW for a
256x32 macro and 6 mW for a 256x64 or 64x64 macro enabled in every cycle,
and 0.3 mW disabled. Each macro is taken to draw

    P = 0.3 mW + (P_full - 0.3 mW) x r

a straight line between the two figures, where r is the share of the
window's rising edges of ``clk`` at which its enable was high. The enables are
counted per macro in the same activity file as the standard cells:
``ce_in`` of the nine lookup macros, and a cycle with either ``ren_in`` or
``wen_in`` high for the two 64x64 register files of the queue. With every
macro enabled in every cycle the 11 macros would draw 52.0 mW.


Three workloads (PW9)
=====================

``make power-figures`` reads the ``workload``, ``half`` and ``idle`` activity
of ``make power-ratios`` with idle data inputs held and with random ones,
and writes this table to ``build/power/figures/power_figures.rst``. It took
9 minutes with four threads, on activity files that were already there.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 10 12 14 14

   * - Workload
     - Idle data inputs
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
   * - Full load
     - held
     - 1.913
     - 1.390
     - 0.019
     - 3.322
     - 49.20 (estimate)
     - 52.52 (estimate)
   * - Half load
     - held
     - 1.549
     - 1.073
     - 0.019
     - 2.642
     - 29.00 (estimate)
     - 31.64 (estimate)
   * - Idle
     - held
     - 0.154
     - 0.065
     - 0.021
     - 0.240
     - 3.30 (estimate)
     - 3.54 (estimate)
   * - Full load
     - random
     - 2.014
     - 1.529
     - 0.019
     - 3.562
     - 49.20 (estimate)
     - 52.76 (estimate)
   * - Half load
     - random
     - 1.655
     - 1.214
     - 0.019
     - 2.889
     - 29.00 (estimate)
     - 31.88 (estimate)
   * - Idle
     - random
     - 0.260
     - 0.205
     - 0.021
     - 0.486
     - 3.30 (estimate)
     - 3.79 (estimate)

The standard-cell totals are those of PW7 and PW8. The windows are 3,000,
2,400 and 1,600 cycles. At full load the nine lookup macros and the prefetch
copy of the queue are enabled in every cycle, the fetch copy in 75.0% and the
replacement macro (``u_lru``) in 62.7%. At half load the lookup macros and
the fetch copy are enabled in 50.0% of cycles, the replacement macro in 9.3%
and the prefetch copy still in every cycle. In idle no macro is enabled, so
the estimate is 11 x 0.3 mW. The stimulus of idle inputs changes none of the
enable rates.


Every bench run (PW10)
======================

``make power-runs`` measures all 11 runs of the bench with held idle inputs
(``build/power/runs/power_runs_quiet.rst``). The ``workload``, ``half`` and
``idle`` runs keep their steady windows. The power bench measures every other
run whole, from the release of the first core reset to the bench's own end,
and that run must pass its own checks in the gate-level simulation, as all
eight did. Each run is also cut to its busiest 1,000 cycles, the stretch with
the most net changes in its activity file, and measured again. Table rows
are in order of standard-cell power. The run took about 17 minutes with four
threads, of which about 6 went to cutting the busiest stretches.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 12 12 14 14

   * - Run
     - Window (cycles)
     - Standard cells (mW)
     - Of ``workload``
     - Macros (mW)
     - Busiest 1,000 cycles, standard cells (mW)
     - Busiest 1,000 cycles, macros (mW)
     - Busiest 1,000 cycles, total (mW)
   * - ``workload``
     - 2566 to 5566
     - 3.322
     - 100%
     - 49.20 (estimate)
     - 3.329
     - 49.21 (estimate)
     - 52.53 (estimate)
   * - ``mbist``
     - 51 to 9756
     - 2.732
     - 82.2%
     - 43.25 (estimate)
     - 2.544
     - 48.46 (estimate)
     - 51.00 (estimate)
   * - ``update``
     - 51 to 6382
     - 2.645
     - 79.6%
     - 46.22 (estimate)
     - 3.200
     - 48.22 (estimate)
     - 51.42 (estimate)
   * - ``half``
     - 856 to 3256
     - 2.642
     - 79.5%
     - 29.00 (estimate)
     - 2.643
     - 29.00 (estimate)
     - 31.64 (estimate)
   * - ``redirect``
     - 51 to 3728
     - 2.597
     - 78.2%
     - 47.46 (estimate)
     - 2.801
     - **49.74 (estimate)**
     - **52.55 (estimate)**
   * - ``reset``
     - 51 to 2892
     - 2.439
     - 73.4%
     - 42.73 (estimate)
     - 2.930
     - 46.95 (estimate)
     - 49.88 (estimate)
   * - ``override``
     - 51 to 2272
     - 2.439
     - 73.4%
     - 45.53 (estimate)
     - 2.582
     - 48.36 (estimate)
     - 50.94 (estimate)
   * - ``mixed``
     - 51 to 4115
     - 2.401
     - 72.3%
     - 40.32 (estimate)
     - 2.712
     - 44.51 (estimate)
     - 47.22 (estimate)
   * - ``ring``
     - 51 to 7758
     - 2.202
     - 66.3%
     - 23.30 (estimate)
     - 2.543
     - 48.45 (estimate)
     - 50.99 (estimate)
   * - ``window``
     - 51 to 2369
     - 2.040
     - 61.4%
     - 38.78 (estimate)
     - 2.493
     - 46.79 (estimate)
     - 49.29 (estimate)
   * - ``idle``
     - 1156 to 2756
     - 0.240
     - 7.2%
     - 3.30 (estimate)
     - 0.240
     - 3.30 (estimate)
     - 3.54 (estimate)

The full-load run draws the most standard-cell power, whole and in its
busiest 1,000 cycles. The nearest is the ``update`` run's busiest stretch,
3.200 mW against 3.329 mW.

One run draws more than ``workload`` in the macro estimate. The busiest
1,000 cycles of ``redirect`` (cycles 2240 to 3240) give 49.74 mW of macros
against 49.21 mW for the same length of ``workload``, and a total of
52.55 mW against 52.53 mW. ``make power-runs`` fails on it:

::

    FAIL run redirect draws more macro estimate than workload (busiest 1000 cycles): 49.7446 against 49.2060 mW
    FAIL run redirect draws more total estimate than workload (busiest 1000 cycles): 52.5461 against 52.5348 mW

Those cycles have a lookup in nearly every cycle and no table writes. The
fetch copy of the queue is then enabled in 96.9% of cycles, against 75.0% at
full load, where a table write takes every fourth cycle from lookup and so
from the queue. The replacement macro, which the updates keep busy at full
load, is enabled less (49.4% against 63.0%). Standard-cell power in the same
stretch is 2.801 mW, 84% of full load. The macro figure stays below the
52.0 mW of every macro enabled in every cycle.


What was not measured
=====================

- Every run used seed 1, and only the three workloads were run with random
  idle inputs.
- The busiest stretch is chosen by the count of net changes, not by power,
  so a stretch of fewer changes but more power could be missed. Stretches
  shorter than 1,000 cycles were not searched.
- The typical corner uses the slow extraction, and the macros have only
  their typical view. Macro power rests on the specification's figures,
  not on a model of the macros.

A budget by group of ``scripts/power_groups.py`` can be written in
``signoff/power_budget.txt``, whose comments give its format. It has no rows
yet, so the budget comparison that ``make power-ratios`` now prints after
its group table fails with ``no budget rows``.
