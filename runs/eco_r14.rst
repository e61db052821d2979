=================================================
Release 1.4: ECO E2, the way disable on layout F7
=================================================

E2 is the metal-only ECO of release 1.4 on the final database of layout F7,
release 1.3's layout, which ``make`` rebuilds bit for bit (routed DEF
``7418766f…``, netlist ``a9a2870c…``, the digests in ``eco/base.sha256``). It
adds ``way_disable[7:0]`` to CONTROL bits 9:2 (interface document, "Way
disable") with F7's spare cells: 181 of the 288 spare logic cells and flops
are wired in M2 to M7 and V1 to V6, and no cell is added, removed, moved or
resized. ``make eco-gds`` runs the plan (``scripts/eco_plan.py``) and the stage
(``eco/way_disable.tcl``) after F7 is built; the stage takes 8 seconds.

Mask points
===========

The plan finds each point on F7's netlist by simulating the logic cones on
8,192 random patterns against the function that the point must have, and
stops if one is missing. The CONTROL load term (write of address 0 or core
reset) is ``_19993_``, an AO21x1; the address 0 decode of the read multiplexer
is ``_13089_``, an AND4x1; the core reset is ``net236``. ``lookup_read`` enters
each way's hit term on its own, so the hit masks go on those inputs:

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 25 25

   * - Way
     - Hit term, pin
     - Polarity
     - Setup at SS, 900 MHz (ps)
     - Setup at SS, 800 MHz (ps)
   * - 0
     - ``_22708_/E`` (AND5)
     - true
     - 223.4
     - 362.4
   * - 1
     - ``_22622_/D`` (AND5)
     - true
     - 187.8
     - 326.8
   * - 2
     - ``_22665_/C`` (OR4)
     - complement
     - 239.0
     - 378.0
   * - 3
     - ``_22601_/D`` (AND4)
     - true
     - 235.4
     - 374.4
   * - 4
     - ``_22526_/B`` (AND5)
     - true
     - 209.1
     - 348.1
   * - 5
     - ``_22672_/C`` (AND5)
     - true
     - 200.6
     - 339.6
   * - 6
     - ``_22558_/D`` (AND4)
     - true
     - 188.4
     - 327.4
   * - 7
     - ``_22578_/C`` (AND5)
     - true
     - 218.1
     - 357.1

The slacks are those of the worst path through each pin on F7 (``make
eco-points``, the flow's extraction, each gate input taken alone). Every such
path runs from ``lookup_read`` to a way macro's address pins, so a mask may
add up to about 188 ps there at 900 MHz before it limits the loop. The other
points on F7, at SS and 900 MHz: ``class_eligible`` inputs +284.7 to
+520.4 ps, ``class_full`` +317.7 ps (its input equals the zero detect of the
eligible vector on every pattern), the read multiplexer's bits 9:2 +571.8 to
+578.8 ps (each 0 at address 0), and the CONTROL enable bits +646.1 ps. Hold
at FF through them is +32.2 ps or more.

The change
==========

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Use
     - Spares
     - Kinds
   * - Register, load, hold and core reset (eight home groups near the ring
       node)
     - 48
     - 8 flops, OAI21, two inverters, NOR2, AOI21 as a NOR each
   * - Copy beside the lookup and update units
     - 8
     - flops
   * - Read-back into the read multiplexer's bits 9:2
     - 16
     - AOI21 and inverter a bit
   * - Hit masks
     - 9
     - NOR2 or AOI21 as a NOR, and an inverter for way 2
   * - Victim masks and the copies' complements
     - 24
     - NAND2 or OAI21 as a NAND, and inverters
   * - Zero detect into ``class_full``
     - 8
     - NAND2, NOR2, inverter
   * - Way from each register to its copy
     - 12
     - inverters, or gates with their inputs joined
   * - Trees of the load term and the address decode
     - 12
     - the same
   * - Pairs on long scan links
     - 6
     - the same
   * - Hold delay on scan connections
     - 38
     - 19 pairs, the same
   * - All
     - 181
     - 50 INV, 44 NAND2, 22 NOR2, 26 AOI21, 23 OAI21, 16 flops

``eco/spares_used.tsv`` names each spare with its use. The plan put about 100
spares, and the difference is wire: every spare is x1, and the ring node, the
hit terms and the class registers lie 80 to 130 um apart with few spare
groups between them, so long nets take inverters on the way and 19 scan
connections took hold delay.

Clock leaves and scan stitches
==============================

Each new flop is clocked from its nearest leaf of the ungated ``clk`` tree
that has room; a copy takes a stub of at most 40 um and a leaf at most five
copies. Slew is the largest at any sink of the leaf, arrival the new flop's
clock arrival against the leaf's range (``make eco-clock-leaves``, 900 MHz,
``func``):

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - Leaf
     - Sinks
     - Slew SS, FF (ps)
     - New flops
     - Stub (um)
   * - ``clknet_leaf_4_clk``
     - 7
     - 52.1, 31.7
     - ``way_disable[1,2,3,5,6]``
     - 16.0 to 47.4
   * - ``clknet_leaf_5_clk``
     - 3
     - 24.3, 13.8
     - ``way_disable[4]``
     - 30.5
   * - ``clknet_leaf_8_clk``
     - 3
     - 31.2, 16.2
     - ``way_disable_copy[5,6]``
     - 15.9, 36.5
   * - ``clknet_leaf_9_clk``
     - 6
     - 76.1, 47.8
     - ``way_disable_copy[0..4]``
     - 10.3 to 34.0
   * - ``clknet_leaf_11_clk``
     - 10
     - 30.7, 22.9
     - ``way_disable[0,7]``, ``way_disable_copy[7]``
     - 1.2 to 50.9

Two new flops go into each ``clk`` chain at their nearest links, with that
chain's scan enable, so the chains hold 865 or 866 flops. One link is long
(``way_disable_copy[1]``, 83.5 um more wire in chain 2) and goes through
inverter pairs both ways. After routing, 16 scan connections (as low as
-23.4 ps) and three of them again in a second round were under 15 ps of hold
at FF in the stage's own timing and took an inverter pair beside the capture
pin; every one of them then had at least 16.1 ps. The scan shift simulation runs all nine chains at their new
lengths (``make eco-scan-shift``).

Trials
======

Four layouts of the plan were diagnosed (the stage's own timing, setup at SS
in ``func``, and sign-off where it ran):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Trial
     - 800 MHz
     - 900 MHz
     - Cause
   * - Masks from the CONTROL flops alone, hauled over x1 spares to the hit
       terms and class registers
     - -414 to +67 ps
     - -546 to -72 ps
     - the hit masks arrive 300 to 700 ps after ``lookup_read``; 2 ns slew on
       the netlist's INVxp33 complement of the load term
   * - Copies beside the lookup and update units, seven on one leaf (run S1,
       whole sign-off of both grades)
     - +145.4 ps
     - +20.5 ps
     - the ``clocks`` check failed: 65.8 ps slew at TT on seven clock pins of
       ``clknet_leaf_9_clk``, over 60 ps
   * - Copies with at most five on a leaf and stubs of at most 40 um (E2,
       the release; SO27 to SO30 pass)
     - +144.3 ps (sign-off +142.7)
     - +8.5 ps (sign-off +9.0)
     - six hit masks sit in the update unit's spare groups, 21 to 52 um west
       of the hit terms, beside or halfway to their copies, so the complement
       of ``lookup_read`` runs from its driver at x 88 um past the hit terms
       to x 8 um (twelve loads, 39.8 fF, 219 ps slew) and way 1's NOR2 takes
       204 ps
   * - The five ways with the least slack on F7 masked beside the hit terms
       (E3, the plan of commit 27af7d8; SO32 and SO33)
     - +143.8 ps (sign-off +146.1)
     - +43.2 ps (sign-off +43.5)
     - ``electrical`` failed at both grades: max slew at SS over 320 ps on
       nine pins of four nets, up to 338 ps, because the only spare group
       between the macro rows went to hit masks (see below)

E3 put the hit masks of ways 1 and 6 (a NOR2 and an AOI21 as a NOR) and of
ways 4 and 5 (a NAND2 of ``lookup_read`` and the copy's complement, and an
inverter) in the spare group at x 54 to 56 um, 9 um from the hit terms, and
way 7's beside its copy and the complement's driver. The worst hit path at
900 MHz rose from +9.0 to +43.5 ps in sign-off (SO33), and hold stayed at
+13.9 ps. Its slew misses were the output of way 0's copy (its hit mask
20 um away, its complement an AOI21 with its three inputs joined, and a
scan link), two
register-to-copy hauls that crossed 78 and 93 um with one x1 driver each, and
a scan net of F7 loaded with a hold delay. The project checks that ran on E3
before it was set aside passed: equivalence with the patched RTL (63.5 s),
the floorplan and scan check with its bad cases, the mask change list (12
metal and via layers), scan shift, and power at both grades within the
targets (half load 56.13% held, 56.84% random at 800 MHz). The views check
was not reached.

Five variants of E3 were then run through the stage and the flow's timing:
the hit masks placed in order of F7 slack, an AOI21 taken as a NOR at half
the penalty, the copies' complements beside the copies, a haul cost weighted
by each driver's strength, and the spares between the rows kept for ways
under 205 ps. Each moved the slew misses to other nets (up to 501 ps), and
three also lost the setup gain; none was clean, and the work was stopped
there. The cause is the supply: the seven logic spares of that one group are
needed both as hit masks and as stepping stones for the nets that cross the
73 um between the spare groups on either side of the macro rows, every spare
is x1, and the plan has no model of slew at SS. E2 keeps its slew within
the limit by 2 ps (318 ps at ``spare_update_sdfh_2/D``, SO27).

The 900 MHz target of +20 ps is missed on E2 (``signoff/pending``). The path
runs from ``lookup_read`` through its complement's INVx3 to a hit mask NOR2
30 um west of its hit term. The smallest base-layer change that would serve
is one more spare group of the same nine cells, or four NOR2x1 and four
INVx1, at the hit terms: E3 shows that masks there give +43 ps, and the
group between the rows would then stay free for the crossing nets.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - F7
     - E2
   * - Setup at SS, 800 MHz, flow's timing
     - +147.2 ps
     - +144.3 ps
   * - Setup at SS, 900 MHz, flow's timing
     - +63.2 ps
     - +8.5 ps
   * - Hold at FF, every mode, flow's timing
     - +14.2 ps
     - +13.8 ps
   * - Cells, and spares used
     - 28,822 with 324 spares
     - the same cells, 181 spares used
   * - Scan chains on ``clk``
     - 863 or 864 flops
     - 865 or 866 flops
   * - GDS layers that differ from F7
     - 
     - 12, all metal and via (M2 to M7, V1 to V6), no base layer

Picture
=======

``make eco-picture`` draws E2 from its routed DEF: the rewired nets in yellow
and the spares used by role, over the macros.

.. image:: melanite_btb_eco.png

The north-east quarter at four times the scale, with the register homes near
the ring node and the start of the hauls toward the copies:

.. image:: melanite_btb_eco_ne.png

Checks
======

* Mask change list (``make mask-changes``): 12 layers differ, all metal, with
  81.9 um2 on M6 the largest; no base layer. Its self-test fails a copy of
  F7 with one spare moved by a site on 14 base layers.
* The ECO plan stops on F7's DEF with one spare moved by a site (``make
  eco-base-selftest``).
* Equivalence of E2's routed netlist with synthesis of the patched RTL: proved
  in 53 s (``make eco-equivalence``), and the same proof fails on the netlist
  with one inverter turned into a buffer. With the synthesis hints, whose
  register names the spare flops lack, the proof gave no answer after 30
  minutes; it runs without them and with the resets named.
* The floorplan and scan check passes on E2 with the list of spares used, and
  fails on a used spare left tied and on a listed spare missing.
* The way disable runs pass on the patched RTL in both simulators and on E2's
  routed netlist, and fail on release 1.3's RTL (``make eco-bench-release13``).

Failed or unchecked
===================

* Setup at 900 MHz is +8.5 ps in the flow's timing and +9.0 ps in sign-off
  (SO28), under the +20 ps target. The trial that met it, E3, failed max slew
  (above).
* Slew at SS stays within its limit by 2 ps on ``spare_update_sdfh_2/D``
  (318 ps against 320 ps, SO27), the input of a copy fed over 92 um by one x1
  gate. The plan has no model of slew; the flow's timing reports it.
* The clock report leaves out every spare flop of the frozen list, the sixteen
  used ones too, since it reads that list; the new flops' clocks are reported
  by ``make eco-clock-leaves`` instead.
* Two of the new flops' clock stubs are over 40 um (``way_disable[6]`` 47.4 um,
  ``way_disable[7]`` 50.9 um), on leaves whose slew stays within the limit.
* The tie cells of the groups whose inputs are all used drive no load; a
  metal-only change cannot remove them.
* The old input of ``class_full``, ``_20363_``, drives no load after the ECO.
* No capture or test pattern was run on the new chains, only the shift.
