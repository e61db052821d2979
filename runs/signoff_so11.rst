======================================================
Sign-off runs SO11 and SO12 on layout F6 (release 1.1)
======================================================

F6 is the layout that ``make`` builds from commit baa0d5b: the RTL of release
1.1 with its clock gate enables, the isolation cells at their pins, drivers of
their own for the macro gates, and the routed hold repair. Its record is
``power_r11.rst``.

SO11
====

SO11 is ``make signoff`` in a new clone of commit baa0d5b with an empty build
folder and an empty HOME: synthesis, layout and views from the committed
files, then the whole sign-off run and the project's own layout checks. It
took 45 minutes 36 seconds and exited 0. The clone's routed DEF and netlist
are the same files as F6's (MD5 ``eaa9d117...`` and ``20d4b281...``), so
``make`` repeats the layout exactly at its four threads. The lock check has
no lock folder in a clone outside the project's workspace, as in SO9, and was
not applicable (its line is left out of the excerpt below).

::

    signoff 1.6d: melanite_btb (block, asap7); logs in build/signoff/melanite_btb
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  crossings    11 of 11 items passed, 455 s
    PASS  routing      6 of 6 items passed, 609 s
    PASS  power        4 of 4 items passed, 884 s
    PASS  rtl          6 of 6 items passed, 885 s
    PASS  bench        16 of 16 items passed, 969 s
    PASS  coverage     3 of 3 items passed, 971 s
            note: lines: 99.7% by the design's own bench alone, which is what binds at a release
            note: branches: 99.1% by the design's own bench alone, which is what binds at a release
    PASS  parasitics   3 of 3 items passed, 989 s
    PASS  electrical   19 of 19 items passed, 990 s
    PASS  slack        54 of 54 items passed, 990 s
    PASS  corners      14 of 14 items passed, 991 s
    PASS  ir           2 of 2 items passed, 1022 s
    PASS  macros       15 of 15 items passed, 1074 s
    PASS  gatesim      24 of 24 items passed, 1308 s
    PASS  drc          3 of 3 items passed, 1327 s
            note: the deck ran on 36 of the die's 160 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1437 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): rtl/btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0, in the logic of u_fetch_queue.stage_valid
    PASS  clocks       24 of 24 items passed, 1659 s
    PASS  constrained  26 of 26 items passed, 1659 s
    PASS  exceptions   3 of 3 items passed, 1659 s
    PASS  sdc          33 of 33 items passed, 1660 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the run (``build/signoff/melanite_btb/report.json``): setup
+61.1 ps at SS in ``func`` and ``mbist`` (+836 ps in ``shift``), hold +14.0 ps
at FF in every mode, clock latency 307.8 ps at SS with a port skew of 34.0 ps
(limit 62.5 ps), clock pin slew 34.2 ps, static drop 0.97% on VDD and 1.59%
on VSS, 80.5 mW for the workload run at TT of which 78.2 mW is the macro
estimate, 0 router and 0 DRC violations on the deck's sample, 29,407 placed
cells, coverage 99.7% of lines and 99.1% of branches, mutants 30 of 30 and
19 of 20 (bench alone 28 of 30 and 19 of 20), survivor 96.

The project's layout checks in the same run all passed: ``clock-report`` and
its self-test, ``cell-figures`` (SLVT 3.52%) and its self-test, ``scan-shift``
(``SCAN PASS``, all nine chains) and its self-test, ``power-ratios`` (idle
6.29%, half 55.22% of full load, ``POWER BUDGET PASS 34 groups within
budget``) and its self-tests, ``views-check`` (``check_views: pass, 0
faults``) and its self-test, and ``xcheck`` with its self-test.

SO12
====

SO12 is ``signoff run signoff/melanite_btb.toml --release -j 4 --out
build/signoff/release`` on SO11's build, 23 minutes 32 seconds:

::

    PASS  coverage     3 of 3 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 1406 s
            note: survivor 10 (all): rtl/btb_clock_gate.sv:8: g_narrow_way[0].u_way.u_clock_gate.test_enable stuck at 1 at pin SE of g_narrow_way[2].u_way.u_clock_gate.u_icg
            note: survivor 96 (control): rtl/btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0, in the logic of u_fetch_queue.stage_valid
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release the bench alone counts: coverage 99.7% of lines and 99.1% of
branches, mutants 29 of 30 (one more proved equivalent and replaced) and 19
of 20. Mutant 10, a way macro gate's test enable stuck at 1, changes no
output and is caught only by the clock gating runs, which SO11 counted and a
release run does not. Mutant 96 survives both runs (``signoff/pending``).

