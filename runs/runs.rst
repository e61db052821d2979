=========
Run table
=========

Slack is at the slow corner for setup and the fast corner for hold, in ps.
Placement runs use ideal clocks; routed runs use extracted parasitics and
propagated clocks. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 8 6 8 10 6 10

   * - Run
     - Design and change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - synthesis of the RTL of commit 64c6fab: 20,162 cells, 7,062 flops
     - synthesis
     - (estimate) -3
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,599
   * - P1
     - earlier RTL draft, first floorplan
     - placement
     - +91.7
     - 0
     - not run
     - n/a
     - n/a
     - not recorded
   * - P2
     - macro rows of equal width
     - placement
     - +106.4
     - 0
     - not run
     - n/a
     - n/a
     - not recorded
   * - P4
     - RTL of commit 64c6fab, scan chains fixed
     - placement
     - +100.0
     - 0
     - not run
     - n/a
     - n/a
     - 22,347 cells
   * - R1
     - P4, macro clock pins on leaf nets
     - routed, quick sign-off
     - +53.0
     - 0
     - +3.7
     - 1 edge
     - 0
     - not recorded
   * - R2
     - macro clocks on own buffers, port cells held
     - routed, whole sign-off (FAIL: ir, crossings, sdc, record)
     - +91.2
     - 0
     - +11.1
     - 1 edge
     - 0
     - 9,352 (64%)
   * - G1
     - dense M8/M9 mesh, bumps over the macros
     - routed, sign-off of grid, ir, power, routing, drc
     - +63.3 (flow)
     - 0
     - +11.8 (flow)
     - 0
     - 0
     - not recorded
   * - F1, SO1
     - commit 77074ac, built by make from a clean build folder
     - routed, whole sign-off (PASS)
     - +67.1
     - 0
     - +10.9
     - 1 edge
     - 0
     - 4,934
   * - F2, SO2
     - commit 1ae67ce: input registers on gated clocks, a gate per SRAM
     - routed, whole sign-off (FAIL: electrical, record)
     - +62.1
     - 0
     - +9.9
     - not recorded
     - 0
     - 5,146
   * - F3, SO3
     - commit 7ee12d1: macro gates hung beside register leaves, port buffers
     - routed, whole sign-off (PASS)
     - +62.2
     - 0
     - +8.5
     - 1 edge
     - 0
     - 4,960
   * - F4, SO4
     - commit e5b1342: input isolation cells, outline fixed at freeze
     - routed, whole sign-off (PASS)
     - +61.9
     - 0
     - +8.1
     - 1 edge
     - 0
     - 5,049
   * - P5
     - RTL of F4 on the 1.6:1 die (commit db0a167)
     - routed, sign-off of slack, clocks, electrical, IR (PASS)
     - +54.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
   * - C4
     - P5 with the RTL gates fixed at the clock port (commit 3ab4607)
     - routed, sign-off of slack, clocks, electrical (PASS)
     - +63.9
     - 0
     - +11.5
     - 0
     - not run
     - not recorded
   * - A1
     - stage and bank clock gates (lookup side f02146a, queue side 4fffa4d)
     - routed
     - +47.3 (flow)
     - 0
     - +7.5 (flow)
     - not recorded
     - not run
     - not recorded
   * - A2
     - A1 and the idle-cycle logic (lookup side c14162b, queue side aadf37b)
     - routed
     - +49.0 (flow)
     - 0
     - +6.2 (flow)
     - not recorded
     - not run
     - not recorded
   * - A3
     - A2 with the RTL gates fixed at the clock port
     - routed
     - +45.8 (flow)
     - 0
     - +10.7 (flow)
     - not recorded
     - not run
     - not recorded
   * - A4
     - A2 with the tree's delay chains downsized
     - routed
     - +48.0 (flow)
     - 0
     - +11.0 (flow)
     - not recorded
     - not run
     - not recorded
   * - A5
     - A3 with the delay chains downsized
     - routed
     - +47.9 (flow)
     - 0
     - +8.9 (flow)
     - not recorded
     - not run
     - not recorded
   * - A6
     - A5 with every clock buffer of one to four pins sized to its load
     - routed, sign-off of slack, clocks, electrical (PASS)
     - +57.0
     - 0
     - +11.4
     - not recorded
     - not run
     - not recorded
   * - F5, SO5
     - commit 42b2407, the same routed design as A6
     - routed, whole sign-off (FAIL: coverage, mutants)
     - +57.0
     - 0
     - +11.4
     - 12 edges
     - 0
     - 5,024
   * - F5, SO6
     - commit e8ca7d0, ``make signoff`` in a new clone with an empty build
       folder and an empty HOME
     - routed, whole sign-off (PASS; project check power-ratios FAIL)
     - +57.0
     - 0
     - +11.4
     - 12 edges
     - 0
     - 5,024
   * - F5, SO7
     - SO6's build, ``signoff run --release``
     - routed, release run (PASS)
     - +57.0
     - 0
     - +11.4
     - 12 edges
     - 0
     - 5,024
   * - F5, SO8
     - commit fc278cd (release 1.0.1 testbench before the seed-scan model fixes), ``make signoff`` in a new clone
     - routed, whole sign-off (PASS; project check power-ratios FAIL on the budget)
     - +57.0
     - 0
     - +11.4
     - 12 edges
     - 0
     - 5,024
   * - F5, SO9
     - commit 5879578 (release 1.0.1), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - routed, whole sign-off (PASS; project check power-ratios FAIL on the budget)
     - +57.0
     - 0
     - +11.4
     - 12 edges
     - 0
     - 5,024
   * - F5, SO10
     - SO9's build, ``signoff run --release``
     - routed, release run (PASS)
     - +57.0
     - 0
     - +11.4
     - 12 edges
     - 0
     - 5,024
   * - L1 to L6
     - RTL of F5 with the layout changes of release 1.1 (commits 1f54f00 to c2459f0)
     - routed, quick sign-off on L2, L3, L4, L5 and L6
     - +57.0 (L6)
     - 0
     - +13.1 (L6)
     - not recorded
     - not recorded
     - not recorded
   * - F6a
     - RTL of release 1.1 (commit a49fb4a) with the layout scripts of F5
     - routed, flow timing only
     - (flow) +54.2
     - 0
     - (flow) +3.3
     - not recorded
     - 0
     - not recorded
   * - F6b
     - F6a with the layout changes of L5 (commit 68eccba), quick sign-off
     - routed, quick sign-off (slack, electrical, clocks PASS)
     - +59.0
     - 0
     - +9.4
     - not recorded
     - not recorded
     - not recorded
   * - F6c
     - F6b with a flow hold margin of 20 ps (not committed)
     - routed, flow timing only
     - (flow) +38.4
     - 0
     - (flow) +12.5
     - not recorded
     - not recorded
     - not recorded
   * - F6d
     - F6b with the routed hold repair (commit f17406f)
     - routed, flow timing only
     - (flow) +52.7
     - 0
     - (flow) +13.9
     - not recorded
     - not recorded
     - not recorded
   * - F6
     - F6d with L6's macro gate drivers (commit baa0d5b), quick sign-off
     - routed, quick sign-off (slack, electrical, clocks PASS)
     - +61.1
     - 0
     - +14.0
     - 3 edges
     - 0
     - 4,933
   * - F6, SO11
     - commit baa0d5b (release 1.1), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - routed, whole sign-off (PASS; every project check passes, exit 0)
     - +61.1
     - 0
     - +14.0
     - 3 edges
     - 0
     - 4,933
   * - F6, SO12
     - SO11's build, ``signoff run --release``
     - routed, release run (PASS)
     - +61.1
     - 0
     - +14.0
     - 3 edges
     - 0
     - 4,933
   * - E1
     - release 1.2: ECO of the prefetcher's read position on F6's final
       database, 45 cells added, 27 removed, 0 moved, 111 nets routed again
     - routed (touched paths +59.3 setup, +30.2 hold, flow extraction)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - E1, SO13
     - ``signoff run signoff/melanite_btb_eco.toml --only logic,timing,layout,decks``
     - routed, partial sign-off (22 PASS, antenna not applicable)
     - +61.1
     - 0
     - +14.0
     - n/a
     - 0
     - 4,933
   * - F6 and E1, SO15
     - commit 767c8e5 (release 1.2), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - routed, whole sign-off of both (F6 PASS; E1 28 passed, record failed with no row yet)
     - +61.1
     - 0
     - +14.0
     - n/a
     - 0
     - 4,933
   * - E1, SO16
     - working build, ``signoff run signoff/melanite_btb_eco.toml --release``
     - routed, release run (29 passed, record failed with no row yet)
     - +61.1
     - 0
     - +14.0
     - n/a
     - 0
     - 4,933
   * - E1, SO17
     - working build, ``signoff run signoff/melanite_btb_eco.toml --record``
     - routed, whole sign-off (PASS, figures recorded)
     - +61.1
     - 0
     - +14.0
     - n/a
     - 0
     - 4,933
   * - E1, SO18
     - working build, with the record committed, ``--release``
     - routed, release run (PASS, 30 passed)
     - +61.1
     - 0
     - +14.0
     - n/a
     - 0
     - 4,933
   * - F6 and E1, SO20
     - commit 7b639d0 (release 1.2), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - routed, whole sign-off of both (both PASS; every project check passes, exit 0)
     - +61.1
     - 0
     - +14.0
     - n/a
     - 0
     - 4,933
   * - ST0
     - release 1.3: F6 timed at 900 MHz (``signoff run signoff/melanite_btb_900.toml --only slack``)
     - routed, slack check only (FAIL, 201 endpoints)
     - -77.9
     - n/a
     - +14.0
     - n/a
     - n/a
     - 4,933
   * - ST1
     - F6's netlist (synthesized for 1.25 ns) placed and repaired under the 900 MHz constraints
     - clock tree (placement -4.4 with ideal clocks)
     - -48.8
     - -71.9
     - +17.0
     - n/a
     - n/a
     - n/a
   * - ST2
     - RTL of release 1.3 synthesized for 1.111 ns, same flow, no spares; ``--only timing`` at 900 MHz
     - routed, timing checks (8 PASS)
     - +60.4
     - 0
     - +13.7
     - n/a
     - 0
     - n/a
   * - F7, SO21
     - release 1.3: ST2 with 36 spare groups, ``signoff run signoff/melanite_btb.toml --record`` (800 MHz)
     - routed, whole sign-off (PASS, 28 passed)
     - +146.8
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7, SO22
     - ``signoff run signoff/melanite_btb_900.toml --record`` (900 MHz)
     - routed, whole sign-off (PASS, 28 passed)
     - +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7, SO23
     - ``signoff run signoff/melanite_btb.toml --release`` (800 MHz)
     - routed, release run (PASS, 29 passed)
     - +146.8
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7, SO24
     - ``signoff run signoff/melanite_btb_900.toml --release`` (900 MHz)
     - routed, release run (PASS, 29 passed)
     - +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7, SO25
     - commit 95c54ca (release 1.3), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - routed, whole sign-off of both grades (both PASS, 28 passed each); every project check passed but the clock report, which stopped at a spare flop; exit 2, 65 minutes
     - +146.8, +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7, SO26
     - commit 828dd9b (release 1.3), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - routed, whole sign-off of both grades (both PASS, 28 passed each), every project check passed, exit 0, 61 minutes; F7 rebuilt bit for bit
     - +146.8, +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - S1
     - release 1.4: the way disable ECO on F7, copies beside the lookup and update units, seven on one clock leaf; whole sign-off of both ECO configurations
     - routed, whole sign-off (FAIL: ``clocks``, 65.8 ps slew at TT on a leaf, over 60 ps)
     - +145.4, +20.5 (flow's timing)
     - 0
     - not recorded
     - n/a
     - not recorded
     - 4,897
   * - E2, SO27
     - copies at most five on a leaf; ``signoff run signoff/melanite_btb_eco.toml --record`` (800 MHz)
     - routed, whole sign-off (PASS, 29 passed)
     - +142.7
     - 0
     - +13.8
     - n/a
     - 0
     - 4,897
   * - E2, SO28
     - ``signoff run signoff/melanite_btb_eco_900.toml --record`` (900 MHz)
     - routed, whole sign-off (PASS, 29 passed; setup under the release's +20 ps)
     - +9.0
     - 0
     - +13.8
     - n/a
     - 0
     - 4,897
   * - E2, SO29 and SO30
     - the same two configurations with ``--release``, after SO27's and SO28's rows were recorded
     - routed, release runs (both PASS, 30 passed each)
     - +142.7, +9.0
     - 0
     - +13.8
     - n/a
     - 0
     - 4,897
   * - SO31
     - commit 7740a1a (E2), ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - stopped in the sign-off runs, after F7 was rebuilt bit for bit (DEF ``7418766f…``, netlist ``a9a2870c…``) and E2 built, to try E3; no sign-off result
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E3, SO32
     - trial: the hit masks of five ways in the spare group between the macro rows (plan of commit 27af7d8); ``signoff run signoff/melanite_btb_eco.toml --record``
     - routed, whole sign-off (FAIL: ``electrical``, max slew at SS on nine pins, up to 338 ps against 320 ps; 28 passed); rows not kept
     - +146.1
     - 0
     - +13.9
     - n/a
     - 0
     - 4,897
   * - E3, SO33
     - the same at 900 MHz
     - routed, whole sign-off (FAIL: ``electrical``, as SO32; 28 passed); rows not kept
     - +43.5
     - 0
     - +13.9
     - n/a
     - 0
     - 4,897
   * - F7 and E2, SO34
     - commit e58e3b8, ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - F7 rebuilt bit for bit and both grades SIGNOFF PASS (28 passed each); stopped in E2's sign-off once the ECO's views check was found to give no answer (the proof of the views took the synthesis hints), fixed in commit e6afcaa
     - +146.8, +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7 and E2, SO35
     - commit e6afcaa, ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - F7 rebuilt bit for bit and both grades SIGNOFF PASS (28 passed each); E2's two sign-off runs stopped before they began, because the make that started them and the make of F7's checks refreshed the synthesis digest in one folder at once (fixed in commit 6fe21d1); stopped then
     - +146.8, +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7 and E2, SO36
     - commit 6fe21d1, ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - F7 rebuilt bit for bit and both grades SIGNOFF PASS (28 passed each); E2 rebuilt with the DEF and netlist of SO27; its two sign-off runs ended SIGNOFF FAIL, 16 passed, since no patched RTL had been built in the new clone (fixed in commit a28bc08); stopped then
     - +146.8, +63.3
     - 0
     - +14.2
     - n/a
     - 0
     - 4,897
   * - F7 and E2, SO37
     - commit a28bc08, ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - F7 and E2 rebuilt bit for bit; all four configurations SIGNOFF PASS (F7 28 passed, E2 29 passed at each grade); F7's own checks pass; E2's own checks failed on a full disk (other runs' clones), run again as SO37b
     - +146.8, +63.3; +142.7, +9.0
     - 0
     - +14.2; +13.8
     - n/a
     - 0
     - 4,897
   * - E2, SO37b
     - ``make -k eco-layout-checks`` in SO37's clone with an empty HOME, after the disk was cleared and the clone's ECO folder removed
     - every check of E2 passed but three that ran before the layout was written in the emptied folder (the floorplan and scan check, its bad cases, the mask change list; fixed in commit 456786f); those three then passed in the same clone (SO37c, exit 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,897
   * - E4a, SO38 and SO39
     - release 1.4.1: the core reset ECO on E2, a NOR2 of the running state's complement and the buffered core reset at the root of its tree; ``--record`` at both grades
     - routed, stopped after FAIL: ``electrical`` at both grades (max slew at SS 323.5 ps on ``spare_update_sdfh_2/D``) and ``slack`` at 900 MHz (71 endpoints)
     - (800 passed), -54.6
     - n/a
     - not recorded
     - n/a
     - not recorded
     - 4,897
   * - E4b to E4d
     - the gate's other forms: a NAND with the buffered reset's complement; the NOR2 with the reset from the register's output; that NOR2 with a spare inverter driving the branches (flow's timing only)
     - routed
     - -67.1, -2.3, +5.0 (900 MHz, flow)
     - n/a
     - not recorded
     - n/a
     - not recorded
     - 4,897
   * - E4e, SO40 to SO43
     - the NAND of the state and the reset's complement from the synchronizer's output, in place of the chain's last inverter; ``--record`` then ``--release`` at both grades
     - routed, SIGNOFF PASS at both grades (29, then 30 passed); the project's scan checks found chain 1 broken through the gate
     - +142.4, +9.0
     - 0
     - +14.5
     - n/a
     - 0
     - 4,897
   * - E4, SO44 and SO45
     - E4e with the scan input that the tree fed on the ungated net (commit 1c7be26, DEF ``af5ab498…``, netlist ``db77e994…``); ``--record`` at both grades
     - routed, whole sign-off (both PASS, 29 passed each)
     - +142.7, +8.9
     - 0
     - +14.5
     - n/a
     - 0
     - 4,897
   * - E4, SO46 and SO47
     - the same two configurations with ``--release``, after SO44's and SO45's rows were recorded
     - routed, release runs (both PASS, 30 passed each)
     - +142.7, +8.9
     - 0
     - +14.5
     - n/a
     - 0
     - 4,897
   * - F7, E2 and E4, SO48
     - commit e73d502, ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - F7, E2 and E4 rebuilt bit for bit; all four configurations SIGNOFF PASS (F7 28, E4 29 passed at each grade); F7's checks pass; E4's checks pass but the two proofs (no answer) and the power budget read before its re-base; exit 2, 136 minutes
     - +146.8, +63.3; +142.7, +8.9
     - 0
     - +14.2; +14.5
     - n/a
     - 0
     - 4,897
   * - E2, E4f and E4, TM1 to TM3
     - sign-off's timing alone at 900 MHz (``--only timing``) on E2, on trial E4f (the nets that only lose pins keep E2's routes, scan input on ``net2326``) and on E4
     - routed, SIGNOFF PARTIAL, 8 checks passed each
     - +8.971, +8.970, +8.971 (900)
     - 0
     - +13.8, +14.5, +14.5
     - n/a
     - not run
     - 4,897
   * - E4g
     - E4f with the wires of the two nets that gain pins kept for the router (flow's timing only)
     - routed; the router routed both nets again as in E4f
     - as E4f
     - n/a
     - n/a
     - n/a
     - not run
     - 4,897
   * - first E4, B1
     - the first E4 rebuilt in the working build from commit 7409bf3's plan and stage scripts, for the setup margin check
     - routed, DEF ``af5ab498…`` as in SO44; the check fails (+8.413 against E2's +8.478 ps)
     - +8.413 (900, flow)
     - 0
     - n/a
     - n/a
     - not run
     - 4,897
   * - E4, SO49 and SO50
     - the nets that only lose pins keep E2's routes less their branches, and the scan input on the register's own output (commit 941f3ad, DEF ``95f22118…``, netlist ``7f2657a5…``); ``--record`` at both grades
     - routed, whole sign-off (both PASS, 29 passed each)
     - +142.4, +9.0
     - 0
     - +14.5
     - n/a
     - 0
     - 4,897
   * - E4, SO51 and SO52
     - the same two configurations with ``--release``, after SO49's and SO50's rows were recorded
     - routed, release runs (both PASS, 30 passed each)
     - +142.4, +9.0
     - 0
     - +14.5
     - n/a
     - 0
     - 4,897
   * - F7, E2 and E4, SO53
     - commit 28e3539, ``make signoff`` in a new clone with an empty build folder and an empty HOME
     - F7, E2 and E4 rebuilt bit for bit; all four configurations SIGNOFF PASS (F7 28, E4 29 passed at each grade); F7's checks pass; E4's checks pass but the two proofs (no answer, ``signoff/pending``); exit 2, 137 minutes
     - +146.8, +63.3; +142.4, +9.0
     - 0
     - +14.2; +14.5
     - n/a
     - 0
     - 4,897

PW1 to PW8 are power-ratio runs (``make power-ratios``) on the routed
netlists of F1 to F4, with the idle data inputs held or random. Their figures
and the diagnosis are in ``power_ratios.rst``, with X1, a trial of clock gates
placed at the root, and X2, a first trial of forcing idle inputs low inside
the block, neither of them adopted. F4 (PW7 and PW8): idle 7.2% with held
inputs and 13.6% with random ones (limit 15%), half load 79.5%
(limit 60%).

R1 and R2 used the old power grid; G1 and F1 to F4 the present one. The flow's
own figures for F4 after the final report were setup +46.8 ps and hold
+4.4 ps. The records: ``placement_floorplan.rst`` (P1 to P4),
``route_clock_tree.rst`` (R1, R2), ``power_grid.rst`` (G1),
``signoff_so1.rst`` (F1, SO1), ``power_ratios.rst`` (PW1 to PW8, X1, X2, F2
to F4), ``signoff_so3.rst`` (SO2 to SO4), ``power_runs.rst`` (PW9, PW10: the
three workloads and every bench run on F4), ``route_clock_tree.rst`` (C0 to
C4, M0, M, M1), ``power_closure.rst`` (P5, A1 to A6, PW11 to PW24),
``views.rst`` (V1 on F4, V2 on F5, V3 on F6), ``signoff_so5.rst`` (SO5 to SO7) and
``testbench_r101.rst`` (release 1.0.1: T1, T2, GM0 to GM2, CG1, S1, S3,
PW25, PW26, SO8 to SO10), ``flow_power_r11.rst`` (L1 to L6) and
``power_r11.rst`` (release 1.1: F6a to F6, PW27 to PW32) and
``signoff_so11.rst`` (SO11, SO12). For release 1.1,
CG3 is ``make bench-clock-gating`` and GM3 ``make bench-gate-mutants`` on
commit 4cea0d1 (every gate within its work, 53 cases caught, 0 missed, 0
absent), and SF1 ``make signoff-function`` on the content of commit f7d8c07:
mutants 30 of 30 and 19 of 20, survivor 96. CI1 is ``.ci/run`` on a clean clone of
commit 706e9c1 with an empty HOME: 15 passed, 1 failed (the floorplan check
traced at most eight repair buffers after a scan flop, and F6's chain 1 ends
through nine), 18 minutes. CI2 repeats it on commit 141678d, after the check
was widened: 16 passed, 0 failed, 17 minutes 26 seconds.
For release 1.2, ``eco_r12.rst`` records E1, SO13, PW33 (``make
eco-power-ratios`` with held inputs on E1: half load 55.41%, idle 6.32%),
PW34 (random inputs, in SO15: 56.16%, 7.84%) and SO15 to SO18 and SO20;
``views.rst`` records V4.
For release 1.3, ``speed_r13.rst`` records ST0 to ST2, F7, SO21 and SO22,
``signoff_r13.rst`` excerpts of SO21 to SO24,
``power_r13.rst`` PW35 to PW38 (power at both grades on F7) and ``views.rst``
V5 (the views of both grades on F7). SO23 and SO24 are the release runs on
the working build of F7, with the rows of SO21 and SO22 recorded. In the new
clones of SO25 and SO26 the lock check had nothing to compare (no locked
copies beside the clone), so it was not applicable there; it passed in SO21
to SO24. CI7 is ``.ci/run`` on a clean clone of commit 95c54ca with an empty
HOME, run beside SO25: 17 passed, 0 failed, 23 minutes 45 seconds. CI6
is ``.ci/run`` on a clean clone of commit d125aec (the read position fix in
the RTL, the ECO configuration retired) with an empty HOME: 16 passed, 0
failed, 19 minutes 5 seconds.
For release 1.4, ``eco_r14.rst`` records the way disable ECO: layout E2, its
trials (run S1 and trial E3) and their causes; ``signoff_r14.rst`` excerpts
of SO27 to SO30 (E2) and SO32 and SO33 (E3), and of SO37. PW39 to PW42 are
``make eco-power-ratios-grades`` on E2's routed netlist with the mask at 0,
at 800 MHz with held and random idle inputs (idle 8.72% and 10.13%, half
load 56.08% and 56.79%) and at 900 MHz (8.54% and 9.96%, 55.99% and 56.70%),
against the ECO's power budget. CI8 is ``.ci/run`` on a clean clone of commit
b97d1ce with an empty HOME, beside the ECO's layout work: 18 passed, 0
failed, 24 minutes 24 seconds. CI9 is ``.ci/run`` on a clean clone of commit
e6afcaa with an empty HOME and only the search path in its environment,
beside SO35: 18 passed, 0 failed, 15 minutes 37 seconds.
For release 1.4.1, ``eco_r141.rst`` records the core reset ECO on E2: layout
E4, its trials E4a to E4g and the first E4, the equivalence runs Q1 to Q14,
the comparison C1, the probe P1, the setup margin check on the first E4 (B1)
and the path report TQ1; ``signoff_r141.rst`` excerpts of SO38 to SO53 and of
TM1 to TM3. PW43 to PW46 are ``make eco-power-ratios-grades`` on the first
E4's routed netlist with the mask at 0, at 800 MHz with held and random idle
inputs (idle 8.71% and 10.12%, half load 56.10% and 56.80%) and at 900 MHz
(8.52% and 9.94%, 56.00% and 56.71%), against the ECO's power budget; PW47
to PW50 are the same on E4 (8.71% and 10.12%, 56.10% and 56.81%; 8.52% and
9.94%, 56.00% and 56.71%). CI11 is ``.ci/run`` on a clean clone of commit
6be2187 with an empty HOME and only the search path in its environment,
beside SO53: 18 passed, 0 failed, 16 minutes 11 seconds. CI10 is ``.ci/run`` on a clean clone
of commit 1c7be26 with an empty HOME and only the search path in its
environment, beside the ECO's sign-off work: 18 passed, 0 failed, 16 minutes
26 seconds.
SO14 was ``make signoff`` in a new clone of commit 3c475c0 with an empty HOME:
F6 rebuilt bit for bit, its sign-off ended SIGNOFF PASS (28 passed) and the
ECO rebuilt E1 with the same DEF and netlist as the working build. It was
stopped in the layout checks, once the sign-off command's design check had
shown that the ECO configuration's bench broke two rules of the bench (14 runs
against at most 12, and binds that reach inside the design: CI4 on commit
b36b3a6, 17 of 18 passed, ``signoff-function-eco`` failed). CI5 is ``.ci/run``
on a clean clone of commit 767c8e5 with an empty HOME, after the bench was
reworked: 18 passed, 0 failed, 21 minutes 39 seconds.
``signoff.csv`` holds the figures recorded by SO5, which replaced those of
SO4.

P5 and A1 to A6 were built in scratch checkouts at the named commits with the
same scripts and thread count as ``make``. A6 and F5 have the same routed DEF.
Overflow after global route is the flow's count of edges over capacity after
repair.
