======================================
Placement runs P1 to P4: the floorplan
======================================

The first placement (P1) of the full netlist (20,623 cells, 7,063 flops, an
earlier draft of the RTL) met timing at the slow corner with ideal clocks,
worst slack +91.7 ps and TNS 0. The lookup loop met with +180.6 ps, but its
wire from pin to pin on the worst path was 135 um, with a 52 um hop from
``rd_out[14]`` of way 5 up to the first compare cell. Ways 0 to 3 were in
the top row and ways 4 and 5 with both wide ways in the bottom row, which
was 60 um wide against 43 um for the top row, so the select logic was pulled
east of the cluster's middle.

P2 put three narrow ways and one wide way in each row, so both rows are
51.5 um wide and their pin channels line up across the band. The loop wire
fell to 114 um and the worst slack rose to +106.4 ps.

In P3 the floorplan check failed chains 3 and 4, which ended on
``u_ring_node.access_data[21]`` and ``access_address[6]``. Those registers
take data from the ring domain, so ``scan_out`` would sample a crossing. The
stitcher now ends no chain on a flop whose data comes from an asynchronous
input or the other clock domain, and the check passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst slack
     - TNS
     - Loop slack
     - Loop wire
   * - P1
     - first floorplan
     - +91.7 ps
     - 0
     - +180.6 ps
     - 135 um
   * - P2
     - rows of equal width
     - +106.4 ps
     - 0
     - +187.8 ps
     - 114 um
   * - P4
     - RTL of commit 64c6fab, chains fixed
     - +100.0 ps
     - 0
     - +200.0 ps
     - 121 um

Trials that were not kept (on the P2 floorplan):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst slack
     - Loop slack
     - Loop wire
   * - Address pins turned away from the band
     - +68.7 ps
     - +133.9 ps
     - 158 um
   * - Region for the full-target table and return stack east of the cluster
     - -67.8 ps
     - +61.0 ps
     - 301 um
   * - Placement density 0.70
     - +93.8 ps
     - +122.3 ps
     - 168 um
   * - Placement density 0.80
     - +98.5 ps
     - +124.3 ps
     - 160 um
   * - Placement density 0.55
     - +85.5 ps
     - +171.9 ps
     - 109 um

Forcing the full-target table and return stack east of the cluster, as the
plan suggested, lengthened the paths from ``u_lookup.lookup_pc`` to
``pred_pop`` by far, so placement is left to put them where the loop wants
them. The loop wire stays over the plan's 80 um aim (121 um on the worst
path of P4), mostly two 40 um runs along the macros' pin edges that no
orientation avoids; the loop still has 200 ps of slack at placement.

The measured cell area (3,599 um2) is well below the plan's estimate
(6,000 um2), so the 54% rule gives a core of about 154 by 95 um and a band of
10.9 um between the macro rows, not 25 um.

Not checked at placement: propagated clocks and hold.

Outline at 1.6:1 (P5)
=====================

Up to F4 the core was the 1.6:1 rectangle (153.414 by 95.850 um), and the
die around it, with the same 2.16 um inset on every side, came to 157.734 by
100.170 um, which is 1.575:1. The die is the outline that integration
receives, so it is now the die that is 1.6:1.

The frozen netlist holds 3,650.9 um2 of cells (isolation cells included) and
4,330.5 um2 of macros. The die's height is a whole number of rows (0.270 um)
plus twice the inset, and its width a whole number of sites (0.054 um). With
a height of 352 rows, 1.6 times the die's height is exactly a whole number of
sites, so the die is 1.6:1 with no rounding at all:

.. list-table::
   :header-rows: 1

   * - Rows
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Utilization
   * - 352
     - 158.976 x 99.360
     - 15,796
     - 154.656 x 95.040
     - 54.3%
   * - 353
     - 159.408 x 99.630
     - 15,882
     - 155.088 x 95.310
     - 54.0%

The row of 353 would be nearer 54% but breaks the locked die-area goal of
15,850 um2, so 352 rows were taken, at the same 54.3% as F4. The floorplan
script derives the same outline when no area is given. The floorplan check
now holds the die to 1.6:1 within half a site of width (0.027 um), the most
by which a width in whole sites can miss, and the core inset to the same
value on every side. Its bad case ``floorplan_bad_outline`` narrows the die
by 8 sites (aspect 1.596, which the old tolerance of 0.01 on the core would
have passed) and fails on both.

The top macro row still lands on the same M4 track row (y 55.08 um), so the
band keeps its 10.9 um. The 58 queue pins above the queue macros had 57
slots on the shorter east edge, so their region now starts half a micron
above the macros instead of one. The bump sources, regenerated from the
routed DEF of P5, are the same 109 feed points as before, because the straps
keep their offsets from the core and the top VSS bump row (y 91 um) still
lies whole inside the shorter die.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (slow)
     - Hold (fast)
     - Overflow
     - Router markers
   * - F4
     - +46.8 ps
     - +4.4 ps
     - 0
     - 0
   * - P5
     - +42.4 ps
     - +11.6 ps
     - 0
     - 0

The flow's figures above are from its own final timing. The sign-off
command's placement, grid, macro, clock, electrical, slack and IR checks
passed on P5 (run ``o1``): die area 15,796 um2, worst setup slack +54.4 ps at
SS and hold +11.0 ps at FF, port register skew 15.9 ps, and a static drop of
1.08% on VDD and 1.74% on VSS, against +61.9 ps, +8.1 ps, 1.09% and 1.77% on
F4 (SO4).

