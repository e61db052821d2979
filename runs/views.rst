=========================================================
Views runs V1 and V2: hand-off views of layouts F4 and F5
=========================================================

V1 is ``make views views-check views-check-selftest views-figures`` on the
routed database of F4 (RTL of commit e5b1342, whole sign-off SO4). The views
took 36 s and the checks 90 s, of which the equivalence proof took 20 s. All
checks passed, and each of its bad cases failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - View (``build/route/views/``)
     - Corner or mode
     - Written from
   * - ``melanite_btb.gds``
     - none
     - The merged GDS of the final database, copied
   * - ``melanite_btb.lef``
     - none
     - The final database, abstract with the used layers blocked over the die
   * - ``melanite_btb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF
     - The final database and SPEF, with the flow SDC (all modes' pins free)
       less its driving cells, in a session with that corner alone
   * - ``melanite_btb.v``
     - none
     - The final database, without fill, decap and tap cells
   * - ``melanite_btb_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SS, TT, FF
     - The final report's extraction, the same file for each corner
   * - ``melanite_btb_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - func, mbist, shift
     - The mode's SDC read on the final database behind the built tree, then
       written out

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics and the corners differ only in their cell libraries.


Checks and results
==================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Against
     - V1 on F4
   * - LEF size, pins, supply pins
     - DEF die area, each pin's layer and shape, VDD and VSS
     - 157.734 by 100.17 um, 402 signal and 2 supply pins, all equal
   * - LEF layers
     - Each layer that carries wires in the DEF is blocked over the whole
       die, and signal pins lie on M4 or M5
     - M1 to M9 blocked, pins on M4 (west, east) and M5 (north)
   * - Netlist instances and ports
     - DEF components less fill, decap and tap cells, DEF signal pins
     - 29,385 instances and 402 port bits, all equal, 32,961 physical cells
       left out
   * - Netlist equivalence
     - The RTL, by the equivalence proof of the placed netlist run on the
       netlist view
     - Equivalent, 942 compare points
   * - Liberty, each corner
     - Setup and hold slack of all 374 link ports, routed block with SPEF
       against the model in a bare top
     - Largest difference 0.57 ps (SS), 0.47 ps (TT), 0.39 ps (FF), limit 3 ps
   * - SDC, each mode
     - Read on the final database at SS, TT and FF
     - All nine read, slack below

The Liberty comparison sets zero external delay at the ports of the redirect,
update, override, queue, probe and ring links against the clock edge at the
block's clock port, and takes the worst setup and hold slack from each input
and to each output. The model is timed as one cell with the same clocks,
uncertainty, loads and 5% cell derate. The largest differences by kind:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS / TT / FF (ps)
     - Hold, SS / TT / FF (ps)
   * - 221 inputs
     - 0.04 / 0.06 / 0.05
     - 0.01 / 0.01 / 0.00
   * - 153 outputs
     - 0.57 / 0.47 / 0.39
     - 0.39 / 0.28 / 0.21

Read back on the final database with the view's SPEF, the mode SDCs give
these worst slacks. They agree with the flow's own figures for F4 (setup
+46.8 ps, hold +4.4 ps). SO4's extraction read +61.9 ps setup in func and
mbist, and +8.1 ps hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS / TT / FF
   * - func
     - 46.8 ps
     - 254.2 ps
     - 339.9 ps
     - 27.1 / 13.1 / 4.4 ps
   * - mbist
     - 33.0 ps
     - 254.2 ps
     - 339.9 ps
     - 27.1 / 13.1 / 4.4 ps
   * - shift
     - 865.3 ps
     - 977.0 ps
     - 1038.1 ps
     - 27.1 / 13.1 / 4.4 ps

The worst setup path at SS in both func and mbist runs from
``u_lookup.lookup_pc[9]`` to way 3's ``addr_in[6]``. With ``mbist_mode`` held
at 1, one OA331 on that path takes 52.1 ps against 38.6 ps in func. SO4 gave
the same slack in both modes. The cause of the difference was not followed
further. The worst hold is the scan input of ``u_ring_node.ring_out_data[7]``.


Findings
========

The first comparison of the models failed at every output. The inputs agreed
to 0.06 ps, but the model's clock-to-output was 5% short for setup and 5% long
for hold at each corner::

    FAIL ss: fq_end_slot[0] setup slack 764.08 ps in the model, 741.6 ps in the routed block
    FAIL ss: fq_end_slot[0] hold slack 400.32 ps in the model, 380.02 ps in the routed block
    check_views: fail, 921 faults

The model's setup and hold arcs include the block's 5% derate, and its
clock-to-output and clock tree arcs do not. A top that derates the model's
cell delays by 5%, as it does its own cells, times the outputs exactly, so the
comparison now applies that derate and the integration notes require it.

.. list-table::
   :header-rows: 1

   * - Output, SS
     - Setup slack difference, no derate on the model
     - With the top's 5% cell derate
   * - ``redir_ready``
     - +29.36 ps
     - -0.29 ps
   * - ``upd_ready``
     - +22.42 ps
     - -0.19 ps
   * - ``ovr_ready``
     - +24.57 ps
     - -0.03 ps
   * - ``fq_valid``
     - +25.10 ps
     - -0.57 ps (worst of the link, ``fq_start[43]``)
   * - ``pf_valid``
     - +25.09 ps
     - -0.46 ps (worst of the link, ``pf_line[2]``)
   * - ``ring_out_data[8]``
     - +14.51 ps
     - -0.09 ps (worst of the link, ``ring_out_data[16]``)

``ring_rst_n`` also disagreed (9,983 ps against 1,191 ps of setup slack). It is
asynchronous and bounded by a 1.25 ns ``set_max_delay``, which the model
leaves out, as it leaves out exceptions with ``-through`` or ``-to``. It
is no link port and is no longer compared. The chip's SDC must carry that
bound.

The mode SDCs are written with all three corners loaded, and their
``set_driving_cell`` lines named the slow buffer library. At the fast corner,
where that library is not loaded, reading the SDC stopped at its first
``set_driving_cell`` line. The library is now left out of those lines, and an
SDC with it put back is the read-back's bad case.

The clock report run on the final stage (``make clock-report
CLOCK_STAGE=6_final``) gives 204.3 ps at the port registers at SS, because its
own extraction never reaches the timer. With the view's SPEF read first
(``make views-figures``) it gives 286.5 ps, close to SO4's 285 ps.

.. list-table::
   :header-rows: 1

   * - Clock latency at the port registers (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean (skew)
     - 286.5 (27.1)
     - 206.3 (13.4)
     - 162.1 (10.5)
   * - ``ring_clk``, mean (skew)
     - 92.7 (2.5)
     - 67.4 (5.2)
     - 53.6 (6.4)


Equivalence of the netlist view
===============================

The proof takes the netlist view with ``scan_out`` removed, holds ``scan_en``
and ``test_mode`` at 0, compares the 11 macros at their pins and lets
registers be matched freely. It proved the netlist equivalent to the RTL in
that mode. The check also holds that the proved netlist has exactly the
instances of the view. Not proved: the scan path and ``test_mode`` (the scan
shift simulation covers shifting), glitches on clocks and resets and the
crossings (``control_rule: off``), the macros' insides, and the supplies and
physical cells, which the netlist does not contain.


Bad cases
=========

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - LEF width 100 um, first M4 pin moved to M6
     - ``LEF size 100.0 by 100.17 um, DEF die 157.734 by 100.170 um``,
       ``1 pins differ in layer or shape``, ``signal pin fq_credit lies on ['M6']``
   * - Netlist with one ``SDFHx1`` made ``SDFHx2``
     - ``1 instances with another cell than in the DEF``, ``the netlist proved
       equivalent is not the netlist view``
   * - FF model against SS timing
     - 726 slack faults, ``fq_valid`` setup 939 ps in the model against 688 ps
   * - func SDC naming the slow library, read at FF
     - The read stops at the first ``set_driving_cell`` line and the run
       fails


Not checked
===========

The GDS is the merged file that SO4 checked (DRC and LVS) and is only copied.
The SPEF files are the flow's extraction and were not compared with the
sign-off command's own, which gave 15 ps more setup slack at SS. The models
were compared with the routed block in one timer family only. Timing through
the macros rests on their typical-only Liberty and is an estimate in all
views. No view was checked on the final layout, whose die is to become 1.6:1.


V2: the views of layout F5
==========================

V2 repeats V1's views, checks and figures on the routed database of F5, built
by ``make`` at commit e8ca7d0 with the layout inputs of commit 42b2407 (whole
sign-off SO5). F5 has the clock gates by pipeline stage and register bank, the
1.6:1 die, and a tree in which those gates are fixed at the clock port and
the lightly loaded clock buffers are sized down. The views are the same
files as in V1, written from F5. Every check passed::

    netlist: 29511 instances and 402 port bits against 29511 components and 402 signal pins in the DEF, whose 32432 fill, decap and tap cells are left out; equivalence with the RTL: EQUIVALENT
    check_views: pass, 0 faults

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - V1 on F4
     - V2 on F5
   * - LEF size, pins, supply pins
     - 157.734 by 100.17 um, 402 signal and 2 supply pins, all equal
     - 158.976 by 99.36 um, 402 signal and 2 supply pins, all equal
   * - LEF layers
     - M1 to M9 blocked, pins on M4 (west, east) and M5 (north)
     - M1 to M9 wired in the DEF and blocked (obstructions on 15 layers),
       pins on M4 (west, east) and M5 (north)
   * - Netlist instances and ports
     - 29,385 instances and 402 port bits, all equal, 32,961 physical cells
       left out
     - 29,511 instances and 402 port bits, all equal, 32,432 physical cells
       left out
   * - Netlist equivalence
     - Equivalent, 942 compare points
     - Equivalent (the check's summary gives no count of compare points)
   * - Liberty, each corner, 374 link ports
     - Largest difference 0.57 ps (SS), 0.47 ps (TT), 0.39 ps (FF)
     - Largest difference 0.55 ps (SS), 0.48 ps (TT), 0.32 ps (FF)
   * - SDC, each mode
     - All nine read
     - All nine read

The limit of the Liberty comparison is 3 ps. The largest differences of V2 by
kind:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS / TT / FF (ps)
     - Hold, SS / TT / FF (ps)
   * - 221 inputs
     - 0.04 / 0.03 / 0.02
     - 0.01 / 0.01 / 0.01
   * - 153 outputs
     - 0.55 / 0.48 / 0.32
     - 0.55 / 0.27 / 0.24

The outputs' worst cases are the ready outputs (``redir_ready`` for setup at
SS, ``ovr_ready`` for hold at SS and setup at FF, ``upd_ready`` for setup at
TT) and ``pf_line[7]`` for hold at TT. The inputs' worst cases lie on the ring
link at SS and TT.

Read back on the final database with the view's SPEF, the mode SDCs give
these worst slacks. The flow's own figures for F5 are setup +54.9 ps at SS and
hold +11.5 ps at FF, and SO5's extraction read +57.0 ps setup in func and
mbist, and +11.4 ps hold. The read-back gives 1.2 ps less setup slack at SS
than the flow, and the cause was not followed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS / TT / FF
   * - func
     - 53.7 ps
     - 248.9 ps
     - 346.4 ps
     - 29.7 / 20.3 / 11.5 ps
   * - mbist
     - 52.2 ps
     - 248.9 ps
     - 346.4 ps
     - 29.7 / 20.3 / 11.5 ps
   * - shift
     - 834.0 ps
     - 958.9 ps
     - 1028.6 ps
     - 29.7 / 20.3 / 11.5 ps

In func the worst setup endpoint at SS and TT is the enable of
``u_lookup_gate.u_icg``, and at FF that of ``u_queue_gate.u_icg``. In mbist at
SS it is ``u_lookup.alt_pc[40]``, 1.5 ps below func, while SO5 gave the same
slack in both modes. The worst hold is the scan input of
``u_full_target.entry_target[1080]`` at SS and TT and of
``u_full_target.entry_target[192]`` at FF. In shift the worst setup is the
first stage of the ``bist_start`` synchronizer.

The clock at the port registers, with the view's SPEF and a
``BUFx4_ASAP7_75t_R`` on the clock port (``make views-figures``), arrives
later and spreads wider than in V1. SO5's port skew check, from the mean to the
latest register, passed at 34.3 ps against 62.5 ps.

.. list-table::
   :header-rows: 1

   * - Clock latency at the port registers (ps), mean (skew)
     - V1 on F4, SS
     - V2 on F5, SS
     - V2 on F5, TT
     - V2 on F5, FF
   * - ``clk``, 931 registers
     - 286.5 (27.1)
     - 316.1 (49.9)
     - 225.3 (38.2)
     - 175.2 (31.6)
   * - ``ring_clk``, 54 registers
     - 92.7 (2.5)
     - 92.4 (4.1)
     - 66.1 (5.9)
     - 51.6 (6.4)

The macro clock pins arrive 49 to 62 ps (lookup macros) and 58 to 60 ps
(queue macros) after the registers' mean at SS in the same report. The worst
clock pin slew is 77.3 ps at ``u_fetch_copy.u_macro/rclk``, with 4 of 7,025
clock pins over 60 ps.


Not checked in V2
=================

No result of the bad cases is kept with V2's output, so they are not counted
as run for F5. The GDS is the merged file that SO5 checked (DRC on its sample
of 36 of 160 windows, and LVS) and is only copied. The SPEF files were not
compared with the sign-off command's own extraction, which gave 3.3 ps more
setup slack at SS. Timing through the macros rests on their typical-only
Liberty and is an estimate in all views.


V3: the views of layout F6
==========================

V3 repeats V2's views, checks and figures on the routed database of F6, the
layout of release 1.1, built by ``make`` at commit baa0d5b (whole sign-off
SO11). F6 has the release's clock gate enables, the isolation cells at their
pins, drivers of their own for the macro gates and hold repair on the routed
block. V3 is ``make views-check views-figures``, followed on the same database
by ``make views-check-selftest``, ``make clock-report``, ``make scan-shift``
and ``make cell-figures``. Each call named the synthesis netlist and the stage
databases as old files (``make -o``), so that no step of the layout could run
again, and their stamps matched their inputs in any case. The routed
database, DEF and netlist kept the contents that SO11 read in a new clone. The
views and their checks took 89 s, of which the equivalence proof took 22 s.
Every check passed::

    netlist: 29418 instances and 402 port bits against 29418 components and 402 signal pins in the DEF, whose 33939 fill, decap and tap cells are left out; equivalence with the RTL: EQUIVALENT
    check_views: pass, 0 faults

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - V2 on F5
     - V3 on F6
   * - LEF size, pins, supply pins
     - 158.976 by 99.36 um, 402 signal and 2 supply pins, all equal
     - 158.976 by 99.36 um, 402 signal and 2 supply pins, all equal
   * - LEF layers
     - M1 to M9 wired in the DEF and blocked (obstructions on 15 layers),
       pins on M4 (west, east) and M5 (north)
     - The same
   * - Netlist instances and ports
     - 29,511 instances and 402 port bits, all equal, 32,432 physical cells
       left out
     - 29,418 instances and 402 port bits, all equal, 33,939 physical cells
       left out
   * - Netlist equivalence
     - Equivalent
     - Equivalent, 987 compare points
   * - Liberty, each corner, 374 link ports
     - Largest difference 0.55 ps (SS), 0.48 ps (TT), 0.32 ps (FF)
     - Largest difference 0.61 ps (SS), 0.51 ps (TT), 0.31 ps (FF)
   * - SDC, each mode
     - All nine read
     - All nine read

The limit of the Liberty comparison is 3 ps. The largest differences of V3 by
kind:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS / TT / FF (ps)
     - Hold, SS / TT / FF (ps)
   * - 221 inputs
     - 0.05 / 0.03 / 0.03
     - 0.00 / 0.00 / 0.00
   * - 153 outputs
     - 0.61 / 0.51 / 0.21
     - 0.47 / 0.31 / 0.31

The outputs' worst cases are on the queue link (``fq_id[3]`` for setup at SS,
``fq_id[1]`` at TT and for hold at SS) and ``redir_ready`` for hold at FF.

Read back on the final database with the view's SPEF, the mode SDCs give
these worst slacks, the same as the flow's final report for F6 (setup
+51.4 ps at SS, hold +14.6 ps at FF). The sign-off command's extraction
(SO11) read +61.1 ps setup in func and mbist and +14.0 ps hold, so the flow's extraction
gives 9.7 ps less setup slack at SS on F6, against 3.3 ps on F5. The cause was
not followed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS / TT / FF
   * - func
     - 51.4 ps
     - 238.2 ps
     - 324.0 ps
     - 39.4 / 24.2 / 14.6 ps
   * - mbist
     - 50.9 ps
     - 238.2 ps
     - 324.0 ps
     - 39.4 / 24.2 / 14.6 ps
   * - shift
     - 833.6 ps
     - 959.2 ps
     - 1028.2 ps
     - 39.4 / 24.2 / 14.6 ps

In func the worst setup endpoint at SS is ``u_lookup.lookup_pc[42]``, and at
TT and FF a bit of ``u_fetch_queue.redirect_held_target`` behind
``redir_valid``. In mbist at SS it is ``u_return_stack.second[8]``, 0.5 ps
below func. The worst hold is the scan input of
``u_fetch_queue.reprobe_depth[4]`` at SS and TT and of
``u_return_stack.stack[824]`` at FF.

.. list-table::
   :header-rows: 1

   * - Clock latency at the port registers (ps), mean (skew)
     - V2 on F5, SS
     - V3 on F6, SS
     - V3 on F6, TT
     - V3 on F6, FF
   * - ``clk``, 931 registers
     - 316.1 (49.9)
     - 308.3 (42.5)
     - 218.7 (33.0)
     - 169.1 (26.5)
   * - ``ring_clk``, 54 registers
     - 92.4 (4.1)
     - 91.4 (3.3)
     - 65.5 (5.5)
     - 51.3 (6.2)

The macro clock pins arrive after the registers' mean at SS as below, after the
tree is built (``make clock-report``) and with the routed parasitics (``make
views-figures``). The 55 registers of the lookup loop sit at the end of the
lookup root branch and arrive 53 ps after the registers' mean on the routed
block, and the way macros follow them by 1 to 9 ps.

.. list-table::
   :header-rows: 1

   * - Macro clock pins, SS (ps)
     - After the tree, F6
     - Routed, F5 (V2)
     - Routed, F6 (V3)
     - Routed, F6, after the loop registers
   * - Ways 0 to 7
     - 52.0 to 62.4
     - 49 to 62
     - 54.7 to 61.9
     - 1.3 to 8.5
   * - LRU macro
     - 6.5
     - 49 to 62 (with the ways)
     - 1.7
     - not in the loop
   * - Fetch and prefetch copies
     - 13.4 to 36.9
     - 58 to 60
     - 10.9 to 28.5
     - not in the loop

The worst clock pin slew is 102.2 ps at ``u_fetch_copy.u_macro/rclk`` after
the tree is built and 77.2 ps after routing, with 2 of 6,980 clock pins over
60 ps in both. SO11's slew check on the register clock pins
passed at 34.2 ps at TT, and its port skew check, from the mean to the latest
register, at 34.0 ps against 62.5 ps.

The pins are placed with the cells, so their spans moved from F5. The
override pins now lie within 65.7 to 68.8 um on the west edge, the ring pins
within 88.7 to 120.7 um, the scan pins within 7.2 to 25.9 um, the BIST pins
within 26.2 to 75.5 um and the clocks and resets within 83.0 to 121.0 um on
the north edge. The M9 straps are unchanged.

``make scan-shift`` shifted all nine chains of F6 from end to end, each
through its length: 863 flops in chains 0, 2, 4 and 6, 864 in chains 1, 3, 5
and 7, and 59 in chain 8, which are the 6,967 registers of the netlist.
``make cell-figures`` gives 29,407 placed cells (58.8% of the plan's
estimate), of which 3.52% are SLVT, with 4,932.5 um2 of cell area.

Each bad case of V1 failed on the views of F6 as it must: the changed LEF
(``LEF size 100.0 by 99.36 um``, ``signal pin fq_credit lies on ['M6']``), the
netlist with one flop swapped (``1 instances with another cell than in the
DEF``, ``the netlist proved equivalent is not the netlist view``), the FF model
against SS timing (741 faults, ``fq_valid`` setup 897 ps in the model against
593 ps) and the func SDC naming the slow library at FF.


Not checked in V3
=================

The GDS is the flow's merged file and is only copied. On F6 the whole
sign-off SO11 checks it (DRC on its sample of windows, and LVS). The SPEF
files were not compared with the sign-off command's own extraction, which gave
9.7 ps more setup slack at SS. Timing through the macros rests on their
typical-only Liberty and is an estimate in all views.


V4: the views of ECO E1 (release 1.2)
=====================================

V4 writes the views from the final database of E1, release 1.2's ECO of F6
(``make eco-views``, ``make eco-views-check``, into
``build/eco/route/views/``), with two changes to the step. The SPEF is
extracted from the final DEF with the platform's rules and via resistances,
as the sign-off command extracts it, in place of the flow's own extraction.
The timing sessions take each input of a gate alone, as the sign-off
command's timer does.

Cause of V3's difference
------------------------

V3's read-back gave 9.7 ps less setup at SS than SO11. Timed by one timer on
one netlist and SDC, with only the SPEF swapped, F6's worst path
(``u_lookup.lookup_pc[7]`` to ``lookup_pc[42]``) lost 10.2 ps in cell delay
from loads 1 to 6% higher on every net, while its wire delay and clock
latency moved by less than 0.5 ps. The flow's SPEF holds 38.92 pF against the
sign-off extraction's 35.17 pF (10.6% more, a median of 14.5% per net), with
20% more capacitance per micron on M2 and 6 to 9% more on M3 to M5, for equal
wire resistance. The remaining 1.0 ps at SS in ``func`` (1.9 ps in
``mbist``) came from the flow's timer taking the inputs of a gate that carry
one signal as switching together, on one AO33x2 of the path. On F6 the SPEF
change alone gave +60.1 ps, and both changes +61.0 ps, against SO11's
+61.1 ps. The flow's own final report still uses its own extraction and reads
+51.4 ps on F6.

Results
-------

Every check of ``make eco-views-check`` passed on E1, and its bad cases
failed as they must::

    netlist: 29436 instances and 402 port bits against 29436 components and 402 signal pins in the DEF, whose 33979 fill, decap and tap cells are left out; equivalence with the RTL: EQUIVALENT
    check_views: pass, 0 faults

The netlist view is proved against the patched RTL. The models differ from
the routed block by at most 0.66 ps at SS (``fq_id[3]`` setup), 0.50 ps at TT
and 0.24 ps at FF. Read back on E1 with the new SPEF, the mode SDCs give:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS / TT / FF
   * - func
     - 61.0 ps
     - 239.2 ps
     - 322.0 ps
     - 38.1 / 23.3 / 14.0 ps
   * - mbist
     - 61.0 ps
     - 239.2 ps
     - 322.0 ps
     - 38.1 / 23.3 / 14.0 ps
   * - shift
     - 835.8 ps
     - 960.4 ps
     - 1028.9 ps
     - 38.1 / 23.3 / 14.0 ps

The sign-off command read +61.1 ps of setup at SS and +14.0 ps of hold at FF
on E1 (SO13). The worst setup endpoint at SS is ``u_lookup.lookup_pc[42]``, as
on F6, so the ECO's paths are not the block's worst. Written with both changes
from F6, the models' outputs gained a median 3.9 ps of setup at SS against
V3's (up to 17.4 ps on ``redir_ready``) and lost a median 3.6 ps of hold (up
to 13.2 ps), and the inputs' setup moved by -6 to +21 ps. Pins, outline and supply straps are
those of F6.

Not checked in V4
=================

The GDS is the flow's merged file and is only copied. The SPEF matched the
sign-off command's after its header on F6 and was not compared again on E1.
Timing through the macros rests on their typical-only Liberty and is an
estimate in all views.


V5: the views of F7 at both grades (release 1.3)
=================================================

V5 writes the views from F7's final database (``make views``) and compares
them with it (``make views-check``), in the working build of commit 95c54ca's
layout. The layout, abstract, netlist and parasitics are shared by both
grades; each grade has its own SDC per mode and its own timing model per
corner, each model written in a session that loads its corner alone.

* LEF: 158.976 by 99.36 um, 402 signal and 2 supply pins, all equal to the
  DEF, obstructions on 15 layers.
* Netlist: 28,833 instances and 402 port bits, equal to the DEF's
  components less its 33,034 fill, decap and tap cells, and proved equivalent
  to the RTL.
* Models: at all 374 link ports, at both grades and every corner, the model's
  setup and hold slack is within 0.66 ps of the routed block's.
* SDC of each grade: all eight (three modes and the flow's SDC, at each
  grade) carry the grade's period (10 ns in ``shift``), its crossing bound on
  each of their four maximum delays and its budgets on the 281 budgeted ports.
* The two grades' models of a corner agree to 0 ps, since no period or
  budget enters a model's arcs. Each gives the minimum period of ``clk``:
  1,047.8 ps at SS, 839.8 ps at TT and 732.4 ps at FF.

The views' bad cases, among them the 800 MHz ``func`` SDC and SS model under
the 900 MHz names, must fail (``make views-check-selftest``). On a trial
layout of the same netlist before F7 (not kept), the model of ``ovr_valid``
read 3.04 ps of setup more than the routed block at FF, over the check's
3 ps; on F7 that port is within the 0.66 ps above.
