=========================================
Views run V1: hand-off views of layout F4
=========================================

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
