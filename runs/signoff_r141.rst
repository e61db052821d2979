=========================================================
Sign-off runs SO38 to SO53 on E4 (release 1.4.1)
=========================================================

SO38 and SO39 are ``signoff run signoff/melanite_btb_eco.toml --record`` and
``signoff run signoff/melanite_btb_eco_900.toml --record`` on the first trial
of the core reset ECO (trial E4a: a NOR2 of the running state's complement
and the buffered core reset at the root of the running state's tree, ECO
record E4), run side by side with four threads each. They were stopped once
both had failed; their rows were written over by SO40 and SO41. The failing
lines, as printed:

SO39 (900 MHz, trial E4a)::

    FAIL  electrical   16 of 19 items passed, 354 s
            fail slew/func/SS: 1 pins over; worst spare_update_sdfh_2/D 0.3235 ns (at most 0.32)
            fail slew/mbist/SS: 1 pins over; worst spare_update_sdfh_2/D 0.3235 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst spare_update_sdfh_2/D 0.3235 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 355 s
            fail setup/func/SS: -0.054643 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to u_lookup_gate.u_icg/ENA; 71 of 14807 endpoints miss, by 0.8444 ns in all
            fail setup/mbist/SS: -0.054643 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to u_lookup_gate.u_icg/ENA; 71 of 14807 endpoints miss, by 0.8444 ns in all

SO38 (800 MHz, trial E4a) failed ``electrical`` on the same pin (16 of 19
items) and passed ``slack`` (54 of 54) before it was stopped.

SO40 and SO41 are the same two commands on trial E4e, the final gate without
the move of the scan input that the running state's tree fed (ECO record
E4): both SIGNOFF PASS, 29 passed each. SO42 and SO43 are ``--release`` on
E4e after those rows were recorded: both SIGNOFF PASS, 30 passed each. The
sign-off command has no scan check; the project's scan shift simulation
passed 8 of 9 chains on E4e, and the floorplan and scan check traced chain 1
to 520 flops, so E4e was replaced. A run of ``--release --record`` in one
command on E4 then ended at once in ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, and the make
targets now take the two in runs of their own.

SO44 and SO45 are ``signoff run signoff/melanite_btb_eco.toml --record`` and
``signoff run signoff/melanite_btb_eco_900.toml --record`` on layout E4 as
``make eco-gds`` builds it from commit 1c7be26 (routed DEF ``af5ab498…``,
netlist ``db77e994…``, SHA-256), side by side with four threads each. Lines of
the command's output, as printed (the figures line is cut at 130
characters):

SO44 (800 MHz)
==============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  frozen       6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  crossings    11 of 11 items passed, 528 s
    PASS  macros       15 of 15 items passed, 531 s
    PASS  electrical   19 of 19 items passed, 552 s
    PASS  parasitics   3 of 3 items passed, 552 s
    PASS  corners      14 of 14 items passed, 554 s
    PASS  slack        54 of 54 items passed, 555 s
    PASS  power        4 of 4 items passed, 642 s
    PASS  bench        16 of 16 items passed, 672 s
    PASS  routing      6 of 6 items passed, 768 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  coverage     3 of 3 items passed, 952 s
    PASS  rtl          6 of 6 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  constrained  26 of 26 items passed, 1090 s
    PASS  clocks       24 of 24 items passed, 1090 s
    PASS  exceptions   3 of 3 items passed, 1091 s
    PASS  sdc          33 of 33 items passed, 1091 s
    PASS  gatesim      24 of 24 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1188 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=100 bench_hit_record_share_pct=61.1 bench_redirect_latency_cycles=4 bench_cycles=7061 bench_loo
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

SO45 (900 MHz)
==============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  frozen       6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 95 s
    PASS  crossings    11 of 11 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  electrical   19 of 19 items passed, 483 s
    PASS  parasitics   3 of 3 items passed, 484 s
    PASS  corners      14 of 14 items passed, 485 s
    PASS  slack        54 of 54 items passed, 486 s
    PASS  bench        16 of 16 items passed, 488 s
    PASS  power        4 of 4 items passed, 596 s
    PASS  routing      6 of 6 items passed, 661 s
    PASS  coverage     3 of 3 items passed, 706 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  macros       15 of 15 items passed, 788 s
    PASS  rtl          6 of 6 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1040 s
    PASS  clocks       24 of 24 items passed, 1048 s
    PASS  constrained  26 of 26 items passed, 1048 s
    PASS  exceptions   3 of 3 items passed, 1048 s
    PASS  sdc          33 of 33 items passed, 1049 s
    PASS  gatesim      24 of 24 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 1157 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=99.97 bench_hit_record_share_pct=61 bench_redirect_latency_cycles=4 bench_cycles=7115 bench_loo
    SIGNOFF PASS melanite_btb_eco_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items read from SO44's and SO45's reports
=========================================

* Setup at SS, ``func`` and ``mbist``: +142.7 ps at 800 MHz and +8.9 ps at
  900 MHz; hold at FF +14.5 ps at both grades.
* Max slew at SS: worst 318.2 ps at ``spare_update_sdfh_2/D``, against
  320 ps, at both grades (SO39 had 323.5 ps there on trial E4a).
* Frozen goals: cells added, removed, resized and moved 0; 428 nets routed
  again against F7.
* Static IR drop: 1.59% (800 MHz) and 1.78% (900 MHz); port skew 47.2 ps.
* Mutants: 30 of 30, and 19 of 20 in control logic (mutant 96 survives, as in
  every earlier configuration).
* Coverage of the patched RTL: lines 99.7%, branches 99.1%.
* Timing exceptions: 23, each with its reason.

SO46 and SO47
=============

SO46 and SO47 are ``signoff run ... --release`` on the same build of E4, after
SO44's and SO45's rows were recorded in ``runs/signoff.csv``: both SIGNOFF
PASS, 30 passed each (``record``: 36 of 36 items at each grade).

SO48
====

SO48 is ``make signoff`` in a new clone of commit e73d502 with an empty build
folder and an empty HOME. It rebuilt F7 (DEF ``7418766f…``, netlist
``a9a2870c…``), E2 (``fe53ccb8…``, ``5a975001…``) and E4 (``af5ab498…``,
``db77e994…``) bit for bit, and printed::

    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had no locked copies beside the clone and was not
applicable there. F7's own checks passed. E4's own checks failed in three
places: ``eco-equivalence`` (no answer, exit 2 after 1,252 s: run Q9),
``eco-views-check`` (the views' proof, no answer after 1,259 s) and
``eco-power-ratios-grades`` (the total over the budget that the clone read,
before commit bf53f05 re-based it; every ratio passed). All others passed,
``eco-equivalence-selftest`` (the changed netlist found different in 49 s),
``eco-bench-release14``, ``eco-bench`` and ``eco-bench-netlist`` among them.
``make`` ended with exit 2 after 8,164 s.

TM1 to TM3
==========

TM1 to TM3 are ``signoff run signoff/melanite_btb_eco_900.toml --only timing
-j 4``, each with its own ``--out``, on E2 (TM1, ``-D
route=build/eco/route_e2``), on trial E4f (TM2) and on E4 (TM3, ``-D
route=build/eco/trial_h/route``, the same layout as ``make`` builds from commit
941f3ad). Each ended SIGNOFF PARTIAL with its 8 checks passed; the figure
lines, as printed::

    TM1: figures: period_ns=1.111 setup_slack_ns=0.008971 hold_slack_ns=0.013805 ...
    TM2: figures: period_ns=1.111 setup_slack_ns=0.00897 hold_slack_ns=0.014463 ...
    TM3: figures: period_ns=1.111 setup_slack_ns=0.008971 hold_slack_ns=0.014463 ...

SO49 and SO50
=============

SO49 and SO50 are ``make signoff-eco-record``: ``signoff run
signoff/melanite_btb_eco.toml --record`` and ``signoff run
signoff/melanite_btb_eco_900.toml --record`` on layout E4 as ``make eco-gds``
builds it from commit 941f3ad (routed DEF ``95f22118…``, netlist
``7f2657a5…``), side by side with four threads each, with the configuration
of commit 28e3539 (the goal at E2's setup figure at 900 MHz). A first pair
of the same runs on commit 62a686d failed ``lock`` alone at both grades
(``flow/final_timing.tcl`` changed from its locked copy, 28 passed each) and
is not counted; the file was restored in commit 28e3539.

SO49 (800 MHz)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  frozen       6 of 6 items passed, 91 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  lvs          7 of 7 items passed, 132 s
    PASS  crossings    11 of 11 items passed, 256 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  electrical   19 of 19 items passed, 597 s
    PASS  parasitics   3 of 3 items passed, 598 s
    PASS  slack        54 of 54 items passed, 599 s
    PASS  corners      14 of 14 items passed, 599 s
    PASS  power        4 of 4 items passed, 726 s
    PASS  macros       15 of 15 items passed, 792 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  coverage     3 of 3 items passed, 832 s
    PASS  bench        16 of 16 items passed, 835 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  exceptions   3 of 3 items passed, 1080 s
    PASS  constrained  26 of 26 items passed, 1081 s
    PASS  clocks       24 of 24 items passed, 1081 s
    PASS  sdc          33 of 33 items passed, 1082 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1216 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=100 bench_hit_record_share_pct=61.1 bench_redirect_latency_cycles=4 bench_cycles=7061 bench_loo
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

SO50 (900 MHz)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  frozen       6 of 6 items passed, 90 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 144 s
    PASS  crossings    11 of 11 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  electrical   19 of 19 items passed, 604 s
    PASS  parasitics   3 of 3 items passed, 605 s
    PASS  corners      14 of 14 items passed, 607 s
    PASS  slack        54 of 54 items passed, 608 s
    PASS  power        4 of 4 items passed, 716 s
    PASS  macros       15 of 15 items passed, 747 s
    PASS  bench        16 of 16 items passed, 750 s
    PASS  coverage     3 of 3 items passed, 751 s
    PASS  ir           2 of 2 items passed, 921 s
    PASS  routing      6 of 6 items passed, 957 s
    PASS  rtl          6 of 6 items passed, 1084 s
    PASS  exceptions   3 of 3 items passed, 1097 s
    PASS  constrained  26 of 26 items passed, 1097 s
    PASS  clocks       24 of 24 items passed, 1097 s
    PASS  sdc          33 of 33 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1152 s
    PASS  gatesim      24 of 24 items passed, 1159 s
    PASS  mutants      2 of 2 items passed, 1236 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=99.97 bench_hit_record_share_pct=61 bench_redirect_latency_cycles=4 bench_cycles=7115 bench_loo
    SIGNOFF PASS melanite_btb_eco_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items read from SO49's and SO50's reports:

* Setup at SS, ``func`` and ``mbist``: +142.4 ps (0.142376 ns) at 800 MHz and
  +9.0 ps (0.008971 ns) at 900 MHz, E2's figure; hold at FF +14.5 ps at both
  grades. The goal ``setup_slack_ns`` at least 0.008971 passes at 900 MHz.
* Max slew at SS: worst 318.2 ps at ``spare_update_sdfh_2/D``, against
  320 ps, at both grades.
* Frozen goals: cells added, removed, resized and moved 0; 419 nets routed
  again against F7 (the first E4: 428).
* Static IR drop: 1.59% (800 MHz) and 1.78% (900 MHz); port skew 47.2 ps;
  clock slew at TT 56.8 ps.
* Mutants: 30 of 30, and 19 of 20 in control logic (mutant 96 survives).
* Coverage of the patched RTL: lines 99.7%, branches 99.1%.

SO51 and SO52
=============

SO51 and SO52 are ``make signoff-eco-release`` on the same build, after SO49's
and SO50's rows were written to ``runs/signoff.csv``. The lines that differ
from SO49 and SO50, as printed:

SO51 (800 MHz)::

    PASS  mutants      2 of 2 items passed, 1214 s
            note: survivor 10 (all): ../../var/cache/melanite_btb/build/eco/src/rtl/btb_clock_gate.sv:8: g_narrow_way[0].u_way.u_clock_gate.test_enable stuck at 1 at pin SE of g_narrow_way[2].u_way.u_cloc
            note: survivor 96 (control): ../../var/cache/melanite_btb/build/eco/src/rtl/btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0, in the logic of u_fetch_queue.stage_valid
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS melanite_btb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

SO52 (900 MHz)::

    PASS  mutants      2 of 2 items passed, 1207 s
            note: survivor 10 (all): ../../var/cache/melanite_btb/build/eco/src/rtl/btb_clock_gate.sv:8: g_narrow_way[0].u_way.u_clock_gate.test_enable stuck at 1 at pin SE of g_narrow_way[2].u_way.u_cloc
            note: survivor 96 (control): ../../var/cache/melanite_btb/build/eco/src/rtl/btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0, in the logic of u_fetch_queue.stage_valid
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS melanite_btb_eco_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the bench alone counts, and mutant 10, a way gate's test
enable stuck at 1, which the clock gating runs catch, survives it, as it did
in SO12 (release 1.1), SO18 (release 1.2) and SO46 and SO47.

SO53
====

SO53 is ``make signoff`` in a new clone of commit 28e3539 with an empty build
folder and an empty HOME. It rebuilt F7 (DEF ``7418766f…``, netlist
``a9a2870c…``), E2 (``fe53ccb8…``, ``5a975001…``) and E4 (``95f22118…``,
``7f2657a5…``) bit for bit, and printed::

    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had no locked copies beside the clone and was not applicable
there. F7's own checks passed. E4's own checks failed in two places, both
listed in ``signoff/pending``::

    [2026-12-23 08:45:03.663] [info] [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1243 s; no-proof no relation between the registers was found
    eqcheck exit 2 in 1245.09 s
    make[1]: *** [tools/eco.mk:166: eco-equivalence] Error 2
    ...
    [2026-12-23 09:26:40.955] [info] [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1239 s; no-proof no relation between the registers was found
    eqcheck exit 2 in 1240.80 s
    FAIL equivalence with the RTL: INCONCLUSIVE, exit 2, 0 differences
    check_views: fail, 1 faults
    check_views grades: pass, 0 faults
    make[2]: Target 'views-check-selftest' not remade because of errors.
    make[1]: *** [tools/eco.mk:254: eco-views-check] Error 2

All other checks of E4 passed: the setup margin check (+8.479 ps against
E2's +8.478 ps) and its self-test, ``eco-equivalence-selftest`` (the changed
netlist found different in 45 s), ``eco-bench-release13``,
``eco-bench-release14``, ``eco-bench`` and ``eco-bench-netlist`` among them.
``make`` ended with exit 2 after 8,195 s.
