=====================================================
Sign-off runs SO27 to SO37 on E2 and E3 (release 1.4)
=====================================================

SO27 and SO28 are ``signoff run signoff/melanite_btb_eco.toml --record`` and
``signoff run signoff/melanite_btb_eco_900.toml --record`` on the working
build of layout E2 (routed DEF ``fe53ccb8…``, netlist ``5a975001…``,
SHA-256), run side by side with four threads each. Lines of the
command's output, as printed (the figures line is cut at 130 characters):

SO27 (800 MHz)
==============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  frozen       6 of 6 items passed, 69 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 109 s
    PASS  rtl          6 of 6 items passed, 403 s
    PASS  power        4 of 4 items passed, 516 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  coverage     3 of 3 items passed, 546 s
    PASS  parasitics   3 of 3 items passed, 602 s
    PASS  electrical   19 of 19 items passed, 602 s
    PASS  slack        54 of 54 items passed, 603 s
    PASS  corners      14 of 14 items passed, 603 s
    PASS  crossings    11 of 11 items passed, 616 s
    PASS  macros       15 of 15 items passed, 643 s
    PASS  bench        16 of 16 items passed, 767 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  clocks       24 of 24 items passed, 1064 s
    PASS  constrained  26 of 26 items passed, 1064 s
    PASS  exceptions   3 of 3 items passed, 1064 s
    PASS  sdc          33 of 33 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1098 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=100 bench_hit_record_share_pct=61.1 bench_redirect_latency_cycles=4 bench_cycles=7061 bench_loo
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

SO28 (900 MHz)
==============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  frozen       6 of 6 items passed, 69 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  crossings    11 of 11 items passed, 167 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  corners      14 of 14 items passed, 429 s
    PASS  slack        54 of 54 items passed, 430 s
    PASS  routing      6 of 6 items passed, 511 s
    PASS  equiv        6 of 6 items passed, 609 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  macros       15 of 15 items passed, 708 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  coverage     3 of 3 items passed, 833 s
    PASS  bench        16 of 16 items passed, 866 s
    PASS  exceptions   3 of 3 items passed, 922 s
    PASS  constrained  26 of 26 items passed, 922 s
    PASS  clocks       24 of 24 items passed, 922 s
    PASS  sdc          33 of 33 items passed, 923 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1076 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    figures: bench_prediction_rate_pct=99.97 bench_hit_record_share_pct=61 bench_redirect_latency_cycles=4 bench_cycles=7115 bench_loo
    SIGNOFF PASS melanite_btb_eco_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of SO27 and SO28
======================

From each run's ``report.json``; the two runs give the same frozen and hold
items.

::

    frozen  ports, base_layers, placement, pins, pin_order, outline: 0 changes each
    frozen  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 407
    goals   cells_added, cells_removed, cells_resized, cells_moved: 0 (at most 0)
    SO27 setup/func/SS     0.1427 ns, redir_valid to u_queue_gate.u_icg/ENA
    SO27 hold/func/FF      0.013805 ns, u_ring_node.event_count[0] to u_ring_node.event_count[135]/SI
    SO27 drop/VSS          1.5871 % (at most 2.4), 11.1 mV at u_prefetch_copy.u_macro
    SO27 port_skew/func/SS/clk  0.047186 ns (at most 0.0625)
    SO27 slew/func/TT      56.826 ps (at most 60), spare_core_sdfh_5/CLK
    SO27 power total       80.65 mW on the run test=workload, mode func, corner TT
    SO28 setup/func/SS     0.008971 ns, u_lookup.lookup_read to g_narrow_way[5].u_way.u_macro/addr_in[7]
    SO28 hold/func/FF      0.013805 ns, the same path as SO27
    SO28 drop/VSS          1.7817 % (at most 2.4), 12.5 mV at u_prefetch_copy.u_macro
    SO28 port_skew/func/SS/clk  0.047186 ns (at most 0.05555)
    SO28 power total       90.5 mW on the run test=workload, mode func, corner TT

SO28's worst path runs from ``lookup_read`` through its complement
(``rebuffer2336``, INVx3, twelve loads, 39.8 fF, 219 ps slew) to the hit mask
of way 1 (``spare_core_nor2_9``, 204 ps), then through way 1's hit term and
the next-address logic to a way macro's address. Its +9.0 ps is under the
release's +20 ps target (``signoff/pending``).

SO29 and SO30 (release runs of E2)
==================================

``signoff run signoff/melanite_btb_eco.toml --release`` and the same for
``melanite_btb_eco_900``, on the build of SO27 and SO28 after their rows were
recorded, side by side with four threads each:

::

    SO29: PASS  lock         3 of 3 items passed, 0 s
    SO29: PASS  frozen       6 of 6 items passed, 82 s
    SO29: PASS  clocks       24 of 24 items passed, 1104 s
    SO29: PASS  mutants      2 of 2 items passed, 1199 s
    SO29: N/A   levels       no macro is a hardened block with a gds and no netlist
    SO29: PASS  goals        6 of 6 items passed, 0 s
    SO29: PASS  record       36 of 36 items passed, 0 s
    SO29: SIGNOFF PASS melanite_btb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SO30: PASS  lock         3 of 3 items passed, 0 s
    SO30: PASS  frozen       6 of 6 items passed, 82 s
    SO30: PASS  clocks       24 of 24 items passed, 1114 s
    SO30: PASS  mutants      2 of 2 items passed, 1220 s
    SO30: N/A   levels       no macro is a hardened block with a gds and no netlist
    SO30: PASS  goals        6 of 6 items passed, 0 s
    SO30: PASS  record       36 of 36 items passed, 0 s
    SO30: SIGNOFF PASS melanite_btb_eco_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the mutant check counts the design's own bench alone;
its survivors are 10 (a way gate's test enable stuck at 1, caught only by the
clock gating runs) and 96 (``signoff/pending``), as in release 1.3.

SO32 and SO33 (trial E3)
========================

``signoff run signoff/melanite_btb_eco.toml --record`` and the same for
``melanite_btb_eco_900`` on trial layout E3 (the plan of commit 27af7d8,
routed DEF ``680167ea…``, netlist ``5b04b189…``). Both ended SIGNOFF FAIL on
``electrical`` alone, 28 passed each; their rows were not kept in
``runs/signoff.csv``:

::

    SO32: PASS  frozen       6 of 6 items passed, 93 s
    SO32: FAIL  electrical   16 of 19 items passed, 676 s
    SO32: fail slew/func/SS: 9 pins over; worst u_fetch_queue.redirect_held_target[42]$_DFFE_PP_/SI 0.338 ns (at most 0.32), spare_core_nor2_12/B 0.332
    SO32: fail slew/mbist/SS: 9 pins over; worst u_fetch_queue.redirect_held_target[42]$_DFFE_PP_/SI 0.338 ns (at most 0.32), spare_core_nor2_12/B 0.332
    SO32: fail slew/shift/SS: 9 pins over; worst u_fetch_queue.redirect_held_target[42]$_DFFE_PP_/SI 0.338 ns (at most 0.32), spare_core_nor2_12/B 0.332
    SO32: PASS  slack        54 of 54 items passed, 677 s
    SO32: PASS  clocks       24 of 24 items passed, 1109 s
    SO32: SIGNOFF FAIL melanite_btb_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    SO33: PASS  frozen       6 of 6 items passed, 89 s
    SO33: FAIL  electrical   16 of 19 items passed, 682 s
    SO33: fail slew/func/SS: 9 pins over; worst u_fetch_queue.redirect_held_target[42]$_DFFE_PP_/SI 0.338 ns (at most 0.32), spare_core_nor2_12/B 0.332
    SO33: fail slew/mbist/SS: 9 pins over; worst u_fetch_queue.redirect_held_target[42]$_DFFE_PP_/SI 0.338 ns (at most 0.32), spare_core_nor2_12/B 0.332
    SO33: fail slew/shift/SS: 9 pins over; worst u_fetch_queue.redirect_held_target[42]$_DFFE_PP_/SI 0.338 ns (at most 0.32), spare_core_nor2_12/B 0.332
    SO33: PASS  slack        54 of 54 items passed, 684 s
    SO33: PASS  clocks       24 of 24 items passed, 1081 s
    SO33: SIGNOFF FAIL melanite_btb_eco_900 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +146.1 ps (800 MHz) and +43.5 ps (900 MHz, from
``u_update.queue_head[1]`` to ``class_full`` through the zero detect), hold at
FF +13.9 ps. The ECO record gives the cause of the slew misses.

SO37 (make signoff, commit a28bc08)
===================================

``make signoff`` in a new clone of commit a28bc08 with an empty build folder
and an empty HOME, four threads a sign-off run. It rebuilt F7 (routed DEF
``7418766f…``, netlist ``a9a2870c…``) and E2 (``fe53ccb8…``, ``5a975001…``),
ran F7's two grades side by side, then E2's two beside F7's own checks. The
last lines of the four runs:

::

    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup at SS and hold at FF were those of SO21, SO22, SO27 and SO28 to the
last digit (+146.8, +63.3, +142.7 and +9.0 ps; hold +14.2 and +13.8 ps), and
E2's frozen goals 0, 0, 0, 0 with 407 nets routed again. The lock check has
no locked copies beside a new clone and is not applicable there. F7's own
checks passed beside E2's runs (views check, scan shift, power at both grades
within the budget, clock gating runs and gate mutants: 53 caught, 0 missed).
E2's own checks, the last step, then failed on a full disk: the clones of
earlier runs had filled it, and the equivalence proof, the views and the
bench could not write. The disk was cleared and the step was run again in
the same clone with an empty HOME (SO37b, ``make -k eco-layout-checks``).

In SO37b (36 minutes) every check of E2 passed: the spares used (181, as
listed), the base check's bad case, equivalence with the patched RTL (55 s)
and its bad case, the clock leaves and clock report, cell figures, scan shift
of every chain, power at both grades within the ECO's budget, the views check
(equivalent in 46 s, ``check_views: pass``) and its bad cases, the mask
points, the four-state reset, the clock gating runs and gate mutants (53
caught, 0 missed), the way disable runs on release 1.3's RTL (each fails)
and on the patched RTL and E2's netlist (each passes). Three checks, the
floorplan and scan check, its bad cases and the mask change list, had no
prerequisite on the layout and ran before it was written in the emptied
folder; commit 456786f adds it. Run again in the same clone (SO37c), they
passed: ``check_floorplan: all checks pass``, both bad cases fail as they
must, and 12 layers differ, all metal.
