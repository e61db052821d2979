=========================================================
Sign-off runs SO38 to SO48 on E4 (release 1.4.1)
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
