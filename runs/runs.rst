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
to F4) and ``signoff_so3.rst`` (SO2 to SO4). ``signoff.csv`` holds the figures
recorded by SO4, which replaced those of SO1 and SO3.
