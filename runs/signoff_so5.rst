======================================
Sign-off runs SO5 to SO7 on layout F5
======================================

F5 is the layout that ``make gds views`` builds from commit 42b2407: the
RTL with clock gates by pipeline stage and register bank and the held
operands of the half-load power attempts, the 1.6:1 die, and the clock tree
with the RTL gates fixed at the clock port and its lightly loaded buffers
sized down. Its routed DEF is the same as layout A6 of the power closure
record.

SO5
===

SO5 is ``signoff run signoff/melanite_btb.toml -j 4 --record`` on F5 in the
working build, 24 minutes. It failed two checks, both on the testbench and
not on the design:

::

    ERROR coverage     1 of 2 items passed, 734 s
        error run: run test=idle,clock_gating of melanite_btb_tb does not pass: BENCH FAIL idle: 1 errors,
        after: BENCH ERROR cycle 4096: clock monitors at 16 gates and 13 macro clock pins, expected 30 and 13
    ERROR mutants      0 of 1 items passed, 1088 s
    SIGNOFF FAIL melanite_btb (not signed off): 26 passed; failed: coverage, mutants

The clock gating monitors counted only the root and macro gates in the
bench's total when they could tell the unit of a stage gate, and every gate
on the flattened RTL, so the bench's expected count of 30 held in the bench
check and failed in the coverage and mutant runs. Since commit 5263a47 the
monitors count every gate. The 18 figures that SO5 recorded (layout, power,
timing and bench figures, none from coverage or mutants) replaced SO4's in
``signoff.csv``. Every layout and timing check of SO5 passed, with the figures
that SO6 repeats below.

SO6
===

SO6 is ``make signoff`` in a new clone of commit e8ca7d0 with an empty build
folder and an empty HOME: synthesis, layout and views from the committed
files, then the whole sign-off run (``-j 4``, 21 minutes) and the project's
own layout checks. The sign-off run ended with SIGNOFF PASS: 28 checks
passed, and lock (the clone has no locked copy beside it, so nothing was
compared), frozen, antenna (the kit has no antenna rules), rebuilt, levels
and faults were not applicable. Record compared all 20 recorded figures with
SO5's and passed.

::

    PASS  slack        54 of 54 items passed, 563 s
    PASS  coverage     3 of 3 items passed, 798 s
    PASS  routing      6 of 6 items passed, 860 s
    PASS  drc          3 of 3 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  gatesim      24 of 24 items passed, 1181 s
    PASS  clocks       24 of 24 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - mbist
     - shift
   * - Setup slack, SS
     - 57.0 ps
     - 57.0 ps
     - 837.1 ps
   * - Setup slack, TT
     - 250.3 ps
     - 250.3 ps
     - 960.5 ps
   * - Setup slack, FF
     - 345.8 ps
     - 345.8 ps
     - 1030.2 ps
   * - Hold slack, SS
     - 31.1 ps
     - 31.1 ps
     - 31.1 ps
   * - Hold slack, TT
     - 21.2 ps
     - 21.2 ps
     - 21.2 ps
   * - Hold slack, FF
     - 11.4 ps
     - 11.4 ps
     - 11.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - SO4 (F4)
     - SO6 (F5)
   * - Worst setup slack, SS
     - +61.9 ps
     - +57.0 ps
   * - Worst hold slack, FF
     - +8.1 ps
     - +11.4 ps
   * - IR drop, VDD and VSS
     - 1.09%, 1.77%
     - 1.07%, 1.72%
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Clock latency at SS, port skew
     - 285 ps, 16.6 ps
     - 310 ps, 34.3 ps (limit 62.5 ps)
   * - Register clock slew at TT
     - 34 ps
     - 32.6 ps
   * - Power at full load (macros by the specification)
     - 82.6 mW
     - 81.9 mW (79.1 mW macros)
   * - Coverage, lines and branches
     - 99.7%, 98.5%
     - 99.7%, 98.0%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (27 of 30 by the bench alone)
   * - Placed cells, cell area
     - 29,374, 5,049 um2
     - 29,500, 5,024 um2

Worst setup fell by 4.9 ps against SO4. The loop's worst path still runs from
``lookup_pc`` to a way's address pins, and the way macros are now clocked
53 to 66 ps after the registers' mean instead of 9 to 21 ps, since the macro
gates hang beside the few register leaves of the stage L net. Port skew
doubled for the same reason, the gated branches being built from the gates at
the clock port. Hold improved by 3.3 ps.

The DRC deck ran on 36 of the die's 160 windows, and 50,593 markers lie in 16
rules that stock blocks break too and are not judged. The coverage figures
that bind at a release are the design's own bench alone (99.7% of lines,
98.0% of branches, 27 of 30 and 18 of 20 mutants).

``make signoff`` then ran the project's own checks (``make -k layout-checks
xcheck xcheck-selftest``) and ended with exit status 2 after 36 minutes in
all, because one of them fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on F5 in SO6
   * - ``clock-report`` and its bad case
     - pass; lookup macros 53 to 66 ps after the registers' mean at the slow
       corner, queue macros 64 to 73 ps
   * - ``cell-figures`` and its bad case
     - pass; 29,500 placed cells, SLVT 2.81% (limit 35%)
   * - ``scan-shift`` and its bad case
     - pass; 9 of 9 chains shift
   * - ``power-ratios``
     - **fail**; idle 5.67% (limit 15%), half load 60.03% (limit 60%), and 7
       of 34 groups over their half-load budget
   * - ``power-ratios-selftest``
     - pass
   * - ``views-check`` and its bad case
     - pass; 0 faults on F5, 715 on the bad case
   * - ``xcheck`` (four-state reset) and its bad case
     - pass

The half-load ratio is the one item in ``signoff/pending``. Every other figure
of SO6 equals the README's, which was written from SO5, PW23 and PW24 on the
same routed design.

SO7
===

SO7 is ``signoff run signoff/melanite_btb.toml --release -j 4`` on SO6's
build, 21 minutes. It ended with SIGNOFF PASS, 28 checks passed and the same
six not applicable, with the same figures as SO6. The release bars hold the
coverage and mutant figures of the design's own bench alone (99.7% of lines,
98.0% of branches, 27 of 30 and 18 of 20 mutants), which pass.

The release run reads only the pending rows that name its own checks. The
one row of ``signoff/pending``, the half-load power ratio, is the project's
own and does not stop the release run, so the release passed while that
target is open. The README says so.
