============================================
Sign-off runs SO2 to SO4 on layouts F2 to F4
============================================

F2 is the layout that ``make gds views`` built from commit 1ae67ce, whose RTL
moved the update unit and the queue's input registers onto gated clocks and
gave each SRAM a gate of its own. SO2 is ``signoff run
signoff/melanite_btb.toml -j 4`` on it, 23 minutes. It failed two checks:

::

    FAIL  electrical   0 of 19 items passed, 718 s
        fail slew/func/SS: 11 pins over; worst u_prefetch_copy.u_clock_gate.u_icg/GCLK 0.7731 ns (at most 0.32), ...
        fail capacitance/func/SS: 2 pins over; worst u_prefetch_copy.u_clock_gate.u_icg/GCLK 51.1 fF (at most 46.08), ...
    FAIL  record       18 of 20 items passed, 0 s
        fail cell_area_um2: 5145.9, recorded as 4934.1 (within 98.7)
        fail power_mw: 82.879, recorded as 85.306 (within 1.71)
    SIGNOFF FAIL melanite_btb (not signed off): 27 passed; failed: electrical, record

The electrical misses came from the two queue-macro gates, each an ICGx1 that
drove both clock pins of its macro from where placement had left it. The
record misses are the expected change of cell area and power against SO1's
recorded figures. F3 (commit 7ee12d1) hangs every macro gate beside the
register leaf nearest its macro after the tree is built, sized like a leaf,
and buffers the 14 ports that placement had left meeting logic (a quick run
of the slack, electrical and clock checks on the first F3 found
``ovr_slot[0]`` to ``ovr_taken``). The record is in ``power_ratios.rst``.

SO3 is ``signoff run signoff/melanite_btb.toml -j 4 --record`` on F3,
22 minutes. It ended with SIGNOFF PASS: 28 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record
(written, not compared) were not applicable.

::

    PASS  slack        54 of 54 items passed, 626 s
    PASS  electrical   19 of 19 items passed, 625 s
    PASS  coverage     3 of 3 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  clocks       24 of 24 items passed, 1279 s
    PASS  mutants      2 of 2 items passed, 1334 s
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - mbist
     - shift
   * - Setup slack, SS
     - 62.2 ps
     - 62.2 ps
     - 871.2 ps
   * - Setup slack, TT
     - 270.4 ps
     - 270.4 ps
     - 982.7 ps
   * - Setup slack, FF
     - 359.0 ps
     - 359.0 ps
     - 1043.3 ps
   * - Hold slack, SS
     - 26.8 ps
     - 26.8 ps
     - 26.8 ps
   * - Hold slack, TT
     - 15.3 ps
     - 15.3 ps
     - 15.3 ps
   * - Hold slack, FF
     - 8.5 ps
     - 8.5 ps
     - 8.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop
     - VDD 1.09% (7.7 mV), VSS 1.77% (12.4 mV), limit 2.4%
   * - Power of the workload run
     - 82.9 mW, of which 79.1 mW is the macros' estimate
   * - Clock latency at SS, worst port skew
     - 274 ps, 12.7 ps (limit 62.5 ps)
   * - Worst clock pin slew at registers (typical corner)
     - 35.5 ps, limit 60 ps
   * - Router violations, DRC violations
     - 0, 0 (44,673 markers of the stock classes, not judged)
   * - Coverage
     - lines 680 of 682 (99.7%), branches 329 of 334 (98.5%)
   * - Mutants
     - 30 of 30 over all modules, 18 of 20 in control logic (28 of 30 by the
       bench alone)
   * - Wire length
     - 221,423 um, none on M8 or M9
   * - Exceptions
     - 23, covering 498 of 45,357 timed endpoints

The worst setup path at SS is ``u_lookup.lookup_pc[4]`` to
``u_lookup.alt_pc[44]``; at TT and FF the worst setup ends on the enable of a
root clock gate (``upd_taken`` to ``u_lookup_gate``, ``redir_valid`` to
``u_queue_gate``). The worst hold is a scan input of the full-target table.
The DRC deck ran on 36 of the die's 176 windows (the sign-off command's
sample). Paths that touch the macros and the IR drop rest on the macros'
typical-only Liberty and the specification's macro power, so they are
estimates. The flow's own figures for F3 were setup +47.4 ps and hold
+7.3 ps. The figures of this run are in ``signoff.csv``.


SO4 on F4
=========

F4 is the layout of commit e5b1342, which adds the input isolation cells and
takes the outline fixed at RTL freeze. SO4 is ``signoff run
signoff/melanite_btb.toml -j 4 --record`` on it, 25 minutes, with the clock
gating runs' isolation rule in the extra bench. It ended with SIGNOFF PASS:
28 checks passed, and the same six were not applicable.

::

    PASS  slack        54 of 54 items passed
    PASS  bench        16 of 16 items passed, 830 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  coverage     3 of 3 items passed, 1240 s
    PASS  clocks       24 of 24 items passed, 1483 s
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SO3 (F3)
     - SO4 (F4)
   * - Setup slack, SS (func, mbist / shift)
     - 62.2 / 871.2 ps
     - 61.9 / 870.8 ps
   * - Hold slack, SS / TT / FF
     - 26.8 / 15.3 / 8.5 ps
     - 32.6 / 17.9 / 8.1 ps
   * - Static IR drop, VDD / VSS
     - 1.09% / 1.77%
     - 1.09% / 1.77%
   * - Power of the workload run (macros' estimate)
     - 82.9 mW (79.1 mW)
     - 82.6 mW (79.1 mW)
   * - Clock latency at SS, worst port skew
     - 274 ps, 12.7 ps
     - 285 ps, 16.6 ps
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0 (43,595 markers of the stock classes, not judged)
   * - Coverage, lines / branches
     - 99.7% / 98.5%
     - 99.7% / 98.5%
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Cell area, wire length
     - 4,960 um2, 221,423 um
     - 5,049 um2, 223,702 um

The worst setup path at SS is now in the lookup loop, from
``u_lookup.lookup_pc[9]`` to way 3's ``addr_in[6]``; the worst hold is a scan
input of the ring node. The figures of this run are in ``signoff.csv``.
