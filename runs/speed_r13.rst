=======================================
Speed record: the 900 MHz grade (F7)
=======================================

Release 1.3 closes one layout, F7, at the 900 MHz grade (1.111 ns) and signs it
off at 800 and 900 MHz. The budgets of each grade are in the specification
("Speed grades"). This record gives each trial's cause, fix and figures.

Path groups
===========

The tables below group setup slack at SS in ``func`` by where a path starts
and ends, one line per endpoint with its worst path, from the sign-off
command's timing table (``scripts/slack_groups.py`` on
``timing/func/SS/sta.tsv`` of the named run). The ``mbist`` tables are the
same in every run below. A macro-to-macro path counts in the loop group only
where it is the endpoint's worst path, so the group's count is small. The
placement and clock tree figures come from ``make place-timing`` and ``make
cts-timing`` (``flow/report_timing.tcl``), with estimated wires.

ST0: release 1.2's layout at 900 MHz
====================================

F6, the base of release 1.2's layout, timed by the sign-off command's slack
check under the 900 MHz configuration (``--only slack``). Setup fails by
77.9 ps and 201 endpoints fail. Hold, which does not depend on the period, is
+14.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Group
     - Worst (ps)
     - Failing
     - Under +20 ps
     - Endpoints
   * - Loop, macro to macro
     - +191.4
     - 0
     - 0
     - 11
   * - Macro to register
     - -71.7
     - 25
     - 33
     - 829
   * - Register to macro
     - -61.8
     - 64
     - 64
     - 587
   * - Register to register
     - -74.1
     - 83
     - 131
     - 12,201
   * - Lookup PC increment
     - -77.9
     - 23
     - 27
     - 44
   * - Input ports
     - +3.3
     - 0
     - 4
     - 912
   * - Output ports
     - +83.2
     - 0
     - 0
     - 164
   * - Clock gate enables
     - -71.6
     - 6
     - 7
     - 224

The worst path is ``u_lookup.lookup_pc[7]`` to ``u_lookup.lookup_pc[42]``,
the program counter increment, as the plan found. The loop between the way
macros keeps 191 ps: the paths that fail are the increment, the way address
from the program counter (``lookup_pc`` to ``addr_in``), the return stack
update from the queue's send count, and the enables of the prefetch and
lookup gates.

ST1: the same netlist laid out again at 900 MHz
===============================================

F6's netlist, synthesized for 1.25 ns, placed and repaired by the flow under
the 900 MHz constraints. Placement met all but one endpoint (-4.4 ps, ideal
clocks). After the clock tree and the flow's repair with sizing and threshold
voltage, setup was -48.8 ps on ``upd_valid`` to the enable of
``u_lookup_gate`` (-71.9 ps total), an input-port path that repair could not
shorten further. Laying out a netlist synthesized for 800 MHz again is not
enough.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Group, worst (ps)
     - ST1 placed
     - ST1 tree
     - ST2 placed
     - ST2 tree
   * - Loop, macro to macro
     - +74.7
     - +47.6
     - +116.6
     - +31.4
   * - Macro to register
     - +48.5
     - +65.7
     - +53.9
     - +48.7
   * - Register to macro
     - +19.9
     - +24.4
     - +52.6
     - +26.9
   * - Register to register
     - -4.4
     - +55.0
     - +50.5
     - +29.6
   * - Lookup PC increment
     - +31.1
     - +79.7
     - +50.5
     - +54.7
   * - Input ports
     - +198.6
     - -48.8
     - +159.4
     - +32.5
   * - Output ports
     - +235.0
     - +161.6
     - +252.4
     - +171.7
   * - Clock gate enables
     - +119.4
     - -48.8
     - +173.5
     - +24.3

ST2: synthesis for the grade's clock
====================================

The RTL of release 1.3 (release 1.2's fix included) synthesized for 1.111 ns,
with the same flow and settings. Synthesis chose about twice the LVT cells
(2,451 against 1,272 for 1.25 ns) and about the same SLVT count (1,152
against 1,136), at the same area (7,843 um2 against 7,847 um2), and estimated
the clock missed by 7 ps. The flow's sizing and threshold-voltage repair after
the tree then closed every group, and the layout has 3.74% SLVT cells, against
3.67% on F6.

The sign-off command's timing checks of ST2 under the 900 MHz configuration
(``--only timing``) all passed: setup +60.4 ps in ``func`` and ``mbist``, hold
+13.7 ps, with 23 exceptions, each with its reason, as at 800 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Group
     - Worst (ps)
     - Failing
     - Under +20 ps
     - Endpoints
   * - Loop, macro to macro
     - +190.9
     - 0
     - 0
     - 24
   * - Macro to register
     - +64.2
     - 0
     - 0
     - 867
   * - Register to macro
     - +60.6
     - 0
     - 0
     - 574
   * - Register to register
     - +60.4
     - 0
     - 0
     - 12,167
   * - Lookup PC increment
     - +62.3
     - 0
     - 0
     - 40
   * - Input ports
     - +69.0
     - 0
     - 0
     - 913
   * - Output ports
     - +234.6
     - 0
     - 0
     - 164
   * - Clock gate enables
     - +74.7
     - 0
     - 0
     - 223

Decision: no RTL change. Every group closed with sizing and threshold voltage
after synthesis at the grade's clock, so the RTL change that the plan held in
reserve for logic depth was not needed (design review row 13). The margin at
SS is 40 ps above the target of +20 ps.

F7: the release layout, with spare cells
=========================================

F7 is ST2's netlist with the 36 spare groups placed before global placement
(integration notes, "Spare cells"), built by ``make`` with the same flow. The
spares moved placement a little: the same netlist without them gave +60.3 ps
and +13.7 ps in the flow's final timing, and with them +61.1 ps and +14.2 ps.

The flow's final timing now extracts the final DEF with openroad's extractor
and the platform's rules, as the sign-off command does, and times each grade,
mode and corner in a session of its own with each gate input taken alone
(``make final-timing``). The parasitics are read ahead of the constraints,
because the port budgets count from the registers' mean clock arrival, which
the constraints compute as they are read; read the other way round, the
800 MHz setup came out 12.7 ps low (+134.1 ps). On F7 it reads +63.2 ps of
setup at SS at 900 MHz and +14.2 ps of hold at FF, against the sign-off
command's +63.3 ps and +14.2 ps (SO22). Release 1.2's final report read
9.7 ps below sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - F7, flow's final timing (ps)
     - Setup at SS
     - Hold at FF
     - Sign-off
   * - 800 MHz, ``func`` and ``mbist``
     - +147.2
     - +14.2
     - +146.8, +14.2 (SO21)
   * - 900 MHz, ``func`` and ``mbist``
     - +63.2
     - +14.2
     - +63.3, +14.2 (SO22)
   * - ``shift`` at both grades
     - +845.8, +706.8
     - +14.2
     - +845.5, +706.5 (SO21, SO22)

The whole sign-off passed at both grades: SO21 (``melanite_btb``, 800 MHz)
and SO22 (``melanite_btb_900``), each SIGNOFF PASS with 28 checks passed and
its figures recorded in ``runs/signoff.csv``. The path groups of SO22:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Group
     - Worst (ps)
     - Failing
     - Under +20 ps
     - Endpoints
   * - Loop, macro to macro
     - +72.3
     - 0
     - 0
     - 62
   * - Macro to register
     - +69.7
     - 0
     - 0
     - 982
   * - Register to macro
     - +79.5
     - 0
     - 0
     - 536
   * - Register to register
     - +63.3
     - 0
     - 0
     - 12,076
   * - Lookup PC increment
     - +98.5
     - 0
     - 0
     - 16
   * - Input ports
     - +73.8
     - 0
     - 0
     - 913
   * - Output ports
     - +229.8
     - 0
     - 0
     - 164
   * - Clock gate enables
     - +82.5
     - 0
     - 0
     - 223

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - F6 (release 1.1, SO11 and SO20)
     - F7 at 800 MHz (SO21)
     - F7 at 900 MHz (SO22)
   * - Setup at SS, ``func`` and ``mbist`` (ps)
     - +61.1
     - +146.8
     - +63.3
   * - Hold at FF, every mode (ps)
     - +14.0
     - +14.2
     - +14.2
   * - Port skew (ps)
     - 34.0
     - 31.5
     - 31.5
   * - Static IR drop, worse rail
     - 1.59%
     - 1.59%
     - 1.78%
   * - Power, sign-off workload (mW, SRAMs estimated)
     - 81.9 (the row of ``runs/signoff.csv`` before this release)
     - 80.6
     - 90.4
   * - Placed cells, sign-off's count
     - 29,407
     - 28,822
     - 28,822
   * - SLVT share (``make cell-figures``)
     - 3.7%
     - 4.79%
     - 4.79%

The loop between the way macros keeps +72.3 ps at 900 MHz, inside the 791 ps
derated budget, and the program counter increment that failed on ST0 keeps
+98.5 ps. Nothing failed or was waived in SO21 and SO22; antenna is not
applicable (the kit has no antenna rules), and the DRC deck ran on its sample
of the die's windows, as for F6.
