==============================================
Sign-off runs SO21 to SO24 on F7 (release 1.3)
==============================================

SO21 and SO22 are ``signoff run signoff/melanite_btb.toml --record`` and
``signoff run signoff/melanite_btb_900.toml --record`` on the working build of
F7 (routed DEF ``7418766f…``, final netlist ``a9a2870c…``), run side by side
with four threads each, about 40 minutes together. SO23 and SO24 are the same
configurations with ``--release``, after the rows of SO21 and SO22 were
recorded. Lines of the command's output, as printed:

SO21 (800 MHz)
==============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 583 s
    PASS  rtl          6 of 6 items passed, 621 s
    PASS  crossings    11 of 11 items passed, 621 s
    PASS  parasitics   3 of 3 items passed, 629 s
    PASS  electrical   19 of 19 items passed, 629 s
    PASS  slack        54 of 54 items passed, 632 s
    PASS  corners      14 of 14 items passed, 632 s
    PASS  power        4 of 4 items passed, 949 s
    PASS  routing      6 of 6 items passed, 1036 s
    PASS  macros       15 of 15 items passed, 1141 s
    PASS  bench        16 of 16 items passed, 1154 s
    PASS  coverage     3 of 3 items passed, 1218 s
    PASS  ir           2 of 2 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1447 s
    PASS  gatesim      24 of 24 items passed, 1465 s
    PASS  clocks       24 of 24 items passed, 1540 s
    PASS  constrained  26 of 26 items passed, 1540 s
    PASS  exceptions   3 of 3 items passed, 1540 s
    PASS  sdc          33 of 33 items passed, 1542 s
    PASS  mutants      2 of 2 items passed, 1578 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=100 bench_hit_record_share_pct=61.1 bench_redirect_latency_cycles=4 bench_cycles=7061 bench_loop_late
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

SO22 (900 MHz)
==============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  crossings    11 of 11 items passed, 495 s
    PASS  parasitics   3 of 3 items passed, 608 s
    PASS  electrical   19 of 19 items passed, 608 s
    PASS  slack        54 of 54 items passed, 609 s
    PASS  corners      14 of 14 items passed, 609 s
    PASS  rtl          6 of 6 items passed, 778 s
    PASS  power        4 of 4 items passed, 1136 s
    PASS  routing      6 of 6 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  coverage     3 of 3 items passed, 1325 s
    PASS  exceptions   3 of 3 items passed, 1364 s
    PASS  constrained  26 of 26 items passed, 1365 s
    PASS  clocks       24 of 24 items passed, 1365 s
    PASS  sdc          33 of 33 items passed, 1366 s
    PASS  macros       15 of 15 items passed, 1368 s
    PASS  bench        16 of 16 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 1407 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1529 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=99.97 bench_hit_record_share_pct=61 bench_redirect_latency_cycles=4 bench_cycles=7115 bench_loop_late
    SIGNOFF PASS melanite_btb_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

SO23 and SO24 (release runs)
============================

::

    SO23: PASS  lock         3 of 3 items passed, 0 s
    SO23: PASS  mutants      2 of 2 items passed, 1497 s
    SO23: PASS  record       20 of 20 items passed, 0 s
    SO23: SIGNOFF PASS melanite_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SO24: PASS  lock         3 of 3 items passed, 0 s
    SO24: PASS  mutants      2 of 2 items passed, 1448 s
    SO24: PASS  record       20 of 20 items passed, 0 s
    SO24: SIGNOFF PASS melanite_btb_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the mutant check counts the design's own bench alone: 29
of 30 mutants over all modules (one more proved equivalent) and 19 of 20 in
control logic, at both grades. Survivor 96 (``signoff/pending``) and survivor
10, a way gate's test enable stuck at 1 that only the clock gating runs catch,
are those of release 1.2. Nothing was waived. The antenna check has no rules in
the kit, and the DRC deck ran on its sample of the die's windows.
