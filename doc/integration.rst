==============================
Melanite-BTB integration notes
==============================

``melanite_btb`` is the branch target buffer and fetch target queue of one
core, and each of the chip's 96 cores has one instance. It is a hard block
with 11 SRAM macros, clocked by the core clock ``clk`` and the ring clock
``ring_clk``. The block takes redirects, retire updates and direction
overrides on its west edge, sends queue entries and prefetch probes from its
east edge, and has the register ring, scan, BIST, clocks and resets on its
north edge. The south edge has no pins. Ports, transfer rules, reset values,
the register map and the rules of each link are defined in the Melanite-BTB
interface document. These notes give what the chip must provide around the
block.

Release 1.4.1 is layout E4, a second metal-only ECO, made on release 1.4's
layout E2, that clears every core-domain output and the registers behind it
at the same edge of a core reset and counts every probe transfer in
PROBE_COUNT (`Release 1.4.1: core reset edge`_). Release 1.4 is layout E2, a
metal-only ECO of layout F7 that adds a way disable to CONTROL (`Release 1.4:
way disable`_). Release 1.3 is layout F7, built by ``make`` from this
commit's RTL, which holds release 1.2's correction of the prefetcher's read
position; ``make`` builds E2 from F7 and E4 from E2. F7 is closed at the
900 MHz grade and signed off at both grades (`Speed grades`_), and it carries
spare cells for later metal-only fixes (`Spare cells`_). Release 1.2
(layout E1, an ECO of release 1.1's layout F6) is built from its own commit,
63fcf31. F7 keeps F6's floorplan, outline, pins, power grid, clock gates,
clock tree scripts, bump pads (grid run G1) and hold repair on the routed
block. Figures below name the run that gave them; those that name a run of F6
(V3, SO11, PW31, PW32) were not measured again on F7. ``make views-figures``
regenerates the pin, strap and clock figures, and ``make views-check`` the
view comparisons, on whatever layout ``make`` builds.


Speed grades
============

The block runs at either grade of the chip's clock plan: 800 MHz (1.25 ns) or
900 MHz (1.111 ns), the DDR5-6400 and DDR5-7200 parts' core clocks. Function,
latency in cycles, ports and modes are the same. Each port budget keeps its
share of the period, rounded up to a whole picosecond:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Budget (ps)
     - 800 MHz
     - 900 MHz
   * - ``clk`` period
     - 1,250
     - 1,111
   * - ``redir_*`` in and out
     - 600
     - 534
   * - ``upd_*`` in and out
     - 500
     - 445
   * - ``ovr_*`` in and out
     - 550
     - 489
   * - ``fq_*`` out
     - 550
     - 489
   * - ``fq_credit``, ``pf_ready`` in
     - 450
     - 400
   * - ``pf_*`` out
     - 450
     - 400
   * - Crossings and asynchronous inputs, maximum delay
     - 1,250
     - 1,111

The ring clock (10 ns), the scan shift clock (10 ns) and the ring and shift
budgets are the same at both grades. The block's constraints take the grade
from ``SPEED_GRADE`` (800 or 900), and the views give the SDC and the timing
models of each grade (`Views`_).


Spare cells
===========


The base layout carries spare cells, so that a later functional fix can be
made in the metal and via layers alone. They are placed in groups of nine
cells that abut in one row, 3.672 um wide: one tie-low cell, two inverters,
two NAND2, one NOR2, one AOI21, one OAI21 and one scan flop of the type that
the chains use (``SDFHx1_ASAP7_75t_R``). Every cell is RVT. The tie cell holds
every input of its group low, including the flop's clock, data, scan input and
scan enable, and every output is left unconnected. A spare therefore has no
function, its flop is never clocked, and no spare is on a scan chain.

The groups are placed and fixed before global placement, so placement, repair,
the clock tree, routing and fill leave them where they are. They are present
in the final DEF, netlist and GDS. Eighteen groups are spread over the whole
standard-cell area. Six more go to each of three regions, found from the
macros: west of the LRU macro below the top macro row for the update path,
and within 30 um of the pin edge of each queue copy for the queue control
(fetch copy) and the prefetcher (prefetch copy). The cells are named
``spare_<region>_<kind>_<n>``, and the spare list ``flow/spares.tsv`` gives
each name with its cell, region and group.

The figures below are those of F7 (``make cell-figures``).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Kind
     - Spread
     - Prefetcher
     - Update path
     - Queue control
     - Total
     - Area (um2)
   * - Inverter ``INVx1``
     - 36
     - 12
     - 12
     - 12
     - 72
     - 3.1
   * - ``NAND2x1``
     - 36
     - 12
     - 12
     - 12
     - 72
     - 6.3
   * - ``NOR2x1``
     - 18
     - 6
     - 6
     - 6
     - 36
     - 3.1
   * - ``AOI21x1``
     - 18
     - 6
     - 6
     - 6
     - 36
     - 4.2
   * - ``OAI21x1``
     - 18
     - 6
     - 6
     - 6
     - 36
     - 4.2
   * - Scan flop ``SDFHx1``
     - 18
     - 6
     - 6
     - 6
     - 36
     - 13.1
   * - Tie-low ``TIELOx1``
     - 18
     - 6
     - 6
     - 6
     - 36
     - 1.6
   * - All
     - 162
     - 54
     - 54
     - 54
     - 324
     - 35.7

The 288 spares other than the tie cells are 1.01% of the 28,498 placed
cells that serve the function, and all 324 take 35.7 um2, 0.73% of those
cells' area. The cell
figures (``make cell-figures``) count them apart from the cells that serve
the function. Every row site lies within 27.3 um (Manhattan) of a spare of
each kind. On the placed database, half the cells of the prefetcher, the update
path and the queue control lie within 5.9, 6.4 and 6.3 um of a group, against
9.4 um for the rest of the logic (``make check-floorplan``). The floorplan and
scan check holds the list, the count, the form and this spread, and it exempts
the listed spare flops from the scan chains.

What a metal fix can do
-----------------------

A fix takes a spare off its tie by cutting the wire to the tie cell, and
connects its inputs and output to the nets that the fix needs. The spare gates
are enough for small functions: any logic of a few terms from the NAND2 and
NOR2 (each is functionally complete), an inverted AND-OR or OR-AND term from
the AOI21 and OAI21, and an inversion or a pair of inverters as a buffer. A
spare inverter whose input stays on the tie gives a constant high.

A spare flop can add one register bit. Its clock pin must be wired to a leaf
net of the ``clk`` tree near it, which adds one clock pin of load to that
leaf. Its scan input and scan enable can stay on the tie, and the flop is then
an unscanned functional register that the fix must document together with the
loss of scan coverage of the logic that it captures; or the flop can be
stitched by metal into a chain at a link, as release 1.4 does, which changes
that chain's length and so the scan patterns. The fix records every spare that
it uses, because the floorplan and scan check holds each listed spare that is
not on the fix's own list to the unused form. The flop has no reset, so a
register that needs one takes it through a spare gate in front of its data
input.

What a metal fix cannot do
--------------------------

A metal fix cannot add, remove, move or resize a cell, or change a cell's
threshold voltage, since those change the base layers. It can only use the
spares at their places, at their drive strength (x1), and no more of them
than the groups near the fault hold. A spare flop stitched into a chain
changes the chain's length and the scan patterns. No spare clock gate or
buffer is provided, so a long wire takes spare inverters on the way. A fix whose wires or loads break timing on a path near its limit at
900 MHz cannot be repaired by resizing, so its timing must be checked on the
fixed layout before the fix is accepted.


Clocks and latency
==================

``clk`` runs at 1.25 ns or 1.111 ns, by speed grade, and ``ring_clk`` at 10 ns, asynchronous to each other.
In ``shift`` mode both clock ports carry the 10 ns scan clock. All crossings
between the two clocks are inside the block, so the chip needs no constraint
between them.

The budgets count from the mean arrival at the port registers, which lies
behind the clock pin by the block's own tree. The chip's tree must therefore
reach the block's clock pin earlier than its neighbours' registers by that
latency, so that the port registers and the neighbours' registers see the same
edge. The chip's tree builder must treat the block's clock pin as a sink with
this insertion delay. The Liberty models also give the block's tree as clock
tree arcs on each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Latency at the port registers (ps), mean (skew)
     - SS
     - TT
     - FF
   * - ``clk``, 931 port registers
     - 308.3 (42.5)
     - 218.7 (33.0)
     - 169.1 (26.5)
   * - ``ring_clk``, 54 port registers
     - 91.4 (3.3)
     - 65.5 (5.5)
     - 51.3 (6.2)

These figures are from V3 on F6, with the routed parasitics and a
``BUFx4_ASAP7_75t_R`` driving the clock port. The skew is the spread from the
earliest to the latest port register. SO11 measured a mean of 307.8 ps at SS
and a worst port skew, from the mean to the latest register, of 34.0 ps
against a limit of 62.5 ps. On F7, SO21 and SO22 measured a mean of
302.0 ps at SS and a worst port skew of 31.5 ps, against limits of 62.5 ps at
800 MHz and 55.6 ps at 900 MHz.

The lookup loop's 55 registers sit at the end of the lookup root branch, and
the way macros are clocked just after them. At the slow corner after the tree
is built (``make clock-report``), the eight ways arrive 52 to 62 ps after the
mean of all registers and 3 to 13 ps after the loop registers' mean, the LRU
macro 7 ps after the registers' mean and the queue macros 13 to 37 ps. With
the routed parasitics V3 gives 55 to 62 ps for the ways (1 to 9 ps after the
loop registers), 2 ps for the LRU macro and 11 to 29 ps for the queue macros.
The worst clock pin slew is 102.2 ps at ``u_fetch_copy.u_macro/rclk`` after the
tree is built and 77.2 ps after routing, with 2 of 6,980 clock pins over 60 ps
in both (V3). SO11's slew check on the 6,967 register clock pins passed at
34.2 ps at TT. These arrivals lie inside the block and do not move
the port budgets.


Resets
======

Each domain has its own active-low reset, synchronized inside and used as a
synchronous reset. Each must be held low for at least 4 cycles of its own
clock with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Alone it does
     - Meanwhile the other domain
   * - ``rst_n``
     - Returns every west and east output, the credits (5) and the
       registers to their reset values. After its release the block sweeps
       its tables, with the west ready outputs low, for at most 264 ``clk``
       cycles, and then waits for a first redirect, which may carry any id.
     - The ring runs on. Packets for this node leave at once with data 0 and
       the status bit set, and a write is dropped.
   * - ``ring_rst_n``
     - Lowers ``ring_in_ready`` and ``ring_out_valid`` and loses a packet
       held in the node. ``ring_in_ready`` rises within 4 ring clock cycles of
       the release.
     - Prediction, updates and probes go on, and the registers keep their
       values.

At power-up both resets are asserted with both clocks running, and they may
be released in either order. Fetch is reset together with the core domain,
so that it holds no entry and returns no credit afterwards, and the back end
and the direction predictor drop all entries and requests from before the
reset. A ring access that arrives within 3 ring clock cycles of a change of
``rst_n`` may get either answer, so the ring's master waits that long after
releasing ``rst_n`` before it counts on a normal answer.


Neighbours
==========

Fetch, the back end and the direction predictor must keep the rules of the
interface document's sections "Obligations of fetch" and "Obligations of the
back end and the direction predictor". In short, fetch takes every entry sent
with ``fq_valid`` (the queue link has no ready signal), holds at most 5
entries and returns a credit for each entry that leaves its buffer, and both
requesters name only the 28 newest entries that they have received and not
dropped. All three drop their entries and requests on a core reset and on
entry into ``mbist`` mode.


Register ring
=============

The node sits on a 100 MHz valid and ready ring. Its input link
(``ring_in_*``) has the ready output ``ring_in_ready``, and its output link
(``ring_out_*``) takes the ready input ``ring_out_ready``. A transfer happens
at a ``ring_clk`` edge at which valid and ready are both high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Behaviour
     - Rule
   * - Packet for another node
     - Leaves on ``ring_out_*`` one ring clock after it was taken, when the
       output register is free, in arrival order.
   * - Packet for this node (``addr[15:9]`` equals ``ring_node_id``)
     - Answered within 8 ring clock cycles while ``ring_out_ready`` is high.
   * - ``ring_in_ready`` low
     - During the ring reset, while an access is in its handshake with the
       core domain, and while the output register holds a packet that
       ``ring_out_ready`` has not taken.
   * - ``ring_node_id``
     - A strap. It may change only while ``ring_rst_n`` is low.

CONTROL (address 0x000) holds the prediction and prefetch enables, both on
after reset. The ring node works in all modes except ``shift``.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1.25 or 1.111 ns, ``ring_clk`` 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 1.25 or 1.111 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - Both 10 ns

Each flop is on one of 9 chains, and no chain crosses a clock domain, so
none needs a lockup latch. ``test_mode`` opens all clock gates. Each scan
flop passes on the complement of its data, so a chain of odd length returns
the complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 14 14 16

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - Output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 863
     - inverted
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 864
     - true
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 863
     - inverted
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 864
     - true
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 863
     - inverted
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 864
     - true
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 863
     - inverted
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - 864
     - true
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 59
     - inverted

The lengths are those of F6 (6,967 flops). They follow the netlist, and the
chain report of each layout gives them. The scan shift simulation (``make
scan-shift``) has shifted all nine chains of F6 from end to end (V3). No
capture cycle and no test pattern has been run.


Memory BIST
===========

1. Raise ``mbist_mode``. The block drops its queue and holds the west ready
   outputs, ``fq_valid`` and ``pf_valid`` low. Fetch, the back end and the
   direction predictor drop their entries and requests.
2. After at least 4 ``clk`` cycles, raise ``bist_start`` for at least 3
   cycles, then lower it for at least 3.
3. Wait for ``bist_done``, at most 4,000 ``clk`` cycles (5 us). ``bist_fail``
   is then the result.
4. Lower ``mbist_mode``. The block sweeps its tables and waits for a first
   redirect.

All 11 macros run March C- in parallel at the core clock. ``bist_done``,
``bist_fail`` and the result of each macro hold until the next start or core
reset, and leaving ``mbist`` mode during a run stops it with ``bist_done`` at
0. The ring also reads the result in ``mbist`` and ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - BIST_STATUS (ring address 0x001) bits
     - Meaning
   * - 0
     - Done
   * - 1
     - Fail, the OR of bits 12 to 2
   * - 2 to 9
     - Fail of way 0 to way 7
   * - 10
     - Fail of the LRU macro
   * - 11, 12
     - Fail of the queue's fetch copy and prefetch copy

BIST passed in the sign-off command's simulation of the final netlist of F6
(SO11, the ``mbist`` run from three random starts and from all ones).


Supplies and bumps
==================

M1 to M7 carry the block's signals and its lower grid. M8 and M9 carry only
power: M8 as 0.48 um straps on a 1.056 um pitch, and M9 as north-south straps
that are the block's supply pins. The chip lands its VDD and VSS bumps on
those M9 straps and adds no wire of its own on M8 or M9 over the block.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - VDD
     - VSS
   * - M9 straps (pins), width, pitch (F6)
     - 30, 1.6 um, 5.2 um, x 1.86 to 152.66 um
     - 30, 1.6 um, 5.2 um, x 4.46 to 155.26 um
   * - Bump pads, 16 um, on a 50 um pitch (G1)
     - centres at x 49.5, 99.5, 149.5 um and y 16, 66 um
     - centres at x 24.5, 74.5, 124.5 um and y 41, 91 um
   * - Static drop at full-load power (SO11)
     - 0.97% (6.8 mV)
     - 1.59% (11.1 mV)
   * - The same at 1.25 times full load
     - 1.22%
     - 1.98%
   * - Share of the 3% limit, left for the chip
     - 41%, 1.78% of the supply
     - 66%, 1.02% of the supply

Strap positions are from F6 (V3) and pad positions from G1, relative to the
die's lower left corner. The drop is the block's own, from the M9 points under
each pad to the cells, in SO11's analysis of the workload run on F6 (80.5 mW,
of which 78.2 mW is the macros' estimate). The worst drop of both supplies is
at the prefetch copy's macro. The
chip's drop in the bumps, the package and its own grid adds to the block's and
must stay within what is left of the 3% limit. The drop figures rest on the
estimated macro power.


Keep-outs
=========

The LEF blocks M1 to M9 over the whole die, so the chip places no cell and
routes no wire over the block. The only connections made inside the outline
are the bumps on the M9 supply straps. The signal pins are reached from
outside the west, east and north edges, on the pins' own layers.


Power
=====

The figures below are those of ``make power-figures`` on the routed netlist
of F6 at the typical corner (TT, 0.70 V, 25 C), over each workload's window of
gate-level activity. The workloads are those of the specification's section
"Power". In PW31 the data and id inputs of a link are held while its valid is
low, and in PW32 they take random values.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 14 14 10

   * - Workload
     - Idle inputs
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Standard cells (mW)
     - Against full load
     - Run
   * - Full load
     - held
     - 1.334
     - 1.136
     - 0.028
     - 2.497
     - 100%
     - PW31
   * - Half load
     - held
     - 0.720
     - 0.631
     - 0.028
     - 1.379
     - 55.2%
     - PW31
   * - Idle
     - held
     - 0.083
     - 0.045
     - 0.030
     - 0.157
     - 6.3%
     - PW31
   * - Full load
     - random
     - 1.365
     - 1.144
     - 0.028
     - 2.537
     - 100%
     - PW32
   * - Half load
     - random
     - 0.752
     - 0.640
     - 0.028
     - 1.420
     - 56.0%
     - PW32
   * - Idle
     - random
     - 0.115
     - 0.053
     - 0.030
     - 0.198
     - 7.8%
     - PW32

Each macro is taken to draw 0.3 mW when disabled and the specification's
figure when enabled in every cycle (4 mW for ``fakeram7_256x32``, 6 mW for
``fakeram_256x64`` and ``fakeregfile_64x64``), scaled between the two by the
share of the window's ``clk`` edges at which its enable was high. Every figure
below that contains macro power is therefore an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Workload
     - Macros, estimate (mW)
     - Total, held inputs, estimate (mW)
     - Total, random inputs, estimate (mW)
     - Runs
   * - Full load
     - 49.20
     - 51.69
     - 51.73
     - PW31, PW32
   * - Half load
     - 29.00
     - 30.37
     - 30.42
     - PW31, PW32
   * - Idle
     - 3.30
     - 3.46
     - 3.50
     - PW31, PW32

The layout writes no typical extraction, so the slow corner's SPEF stands in.
The kit has one set of extraction rules, so the parasitics are the same.
SO11's power check on F6 gives 80.5 mW for the workload run at TT, of which
78.2 mW is its own macro estimate, and the drop figures under "Supplies and
bumps" rest on that total.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - View
     - File (``build/route/views/``)
     - Grade
     - Corner or mode
   * - Layout
     - ``melanite_btb.gds``
     - both
     - none
   * - Abstract
     - ``melanite_btb.lef``
     - both
     - none
   * - Netlist
     - ``melanite_btb.v``
     - both
     - none
   * - Parasitics
     - ``melanite_btb_ss.spef``, ``melanite_btb_tt.spef``, ``melanite_btb_ff.spef``
     - both
     - SS, TT, FF
   * - Timing model
     - ``melanite_btb_800_ss.lib``, ``melanite_btb_800_tt.lib``, ``melanite_btb_800_ff.lib``
     - 800 MHz
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - Timing model
     - ``melanite_btb_900_ss.lib``, ``melanite_btb_900_tt.lib``, ``melanite_btb_900_ff.lib``
     - 900 MHz
     - SS, TT, FF
   * - Constraints
     - ``melanite_btb_800_func.sdc``, ``melanite_btb_800_mbist.sdc``, ``melanite_btb_800_shift.sdc``
     - 800 MHz
     - ``func``, ``mbist``, ``shift``
   * - Constraints
     - ``melanite_btb_900_func.sdc``, ``melanite_btb_900_mbist.sdc``, ``melanite_btb_900_shift.sdc``
     - 900 MHz
     - ``func``, ``mbist``, ``shift``

``make views`` writes every file of the table, and ``make views-check``
compares them with the routed database. On F7 the LEF, the netlist (28,833
instances, proved equivalent to the RTL) and the models of both grades at
every corner matched, the models to within 0.66 ps of the routed block's slack
at all 374 link ports, and every SDC carries its grade's period, crossing bound
and 281 port budgets (V5).

For each grade the flow's SDC is read on the final database at that grade
with the clock tree built and the SPEF loaded, and written without its driving
cells. Each corner's model of the grade is written from it in a session that
loads that corner alone, since with several corners loaded the fast model
takes the slow delays. No clock period or port budget enters a model's arcs,
so the two grades' models of a corner are the same model under two library
names (``melanite_btb_800_ss`` and ``melanite_btb_900_ss``). A model gives
the minimum period of ``clk``: 1,047.8 ps at SS, 839.8 ps at TT and 732.4 ps
at FF on F7, inside both grades' periods. Each mode's SDC is the mode's own
constraint file read the same way, with its driving cell named without a
library.

The models hold the ports' setup, hold and clock-to-output arcs on ``clk``
and ``ring_clk``, and the clock tree's least and greatest delay. They are
written with ``scan_en``, ``test_mode`` and ``mbist_mode`` free, so each arc
is the worst over the three modes, and without a driving cell on any port.
Their setup and hold arcs include the block's 5% on-chip variation, and their
clock-to-output arcs do not. The chip must therefore derate the model's cell
delays by 5% early and late, as it derates its own cells, and must not derate
its timing checks. They leave out the asynchronous inputs' bounds, which the
chip's SDC carries.

The SPEF is extracted from the final DEF with the platform's rules, as the
sign-off command extracts it, and the models are timed with each gate input
taken alone, as its timer takes them. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics. The port budgets of
each mode's SDC count from a register clock pin inside the block, so it serves
with the netlist and SPEF, not with the models. The netlist has no fill,
decap or tap cells and no supply connections, and it is proved equivalent to
the RTL with ``scan_en`` and ``test_mode`` at 0. The scan path and the
macros' insides are outside that proof.


Release 1.2
===========

Probes
------

Two cases of the prefetcher's probes change, as the interface document now
states them ("Falling behind" and "Prefetch disabled"). A redirect or
override accepted while the prefetcher is behind the live window no longer
makes it pass over the live entries it has not read, so their lines are
still offered, in order, after the prefetcher moves to the oldest live entry.
When ``prefetch_enable`` rises in the cycle after a rewind accepted while it
was low, the prefetcher starts from the first entry written after the rewind,
so no line of an entry written while the enable was low is offered. Every
other port behaves as in release 1.1. The instruction cache sees at most the
lines that release 1.1 skipped, within the same deadline.

Cells
-----

The ECO adds 45 cells and removes 27, all standard cells of the prefetcher's
read-position logic, between 127 and 133 um in x and 46 and 57 um in y. No
other cell moves, and ports, pins, outline, power grid, scan chains and the
clock tree are those of F6. The 111 nets whose pins changed were routed
again. Because the layout has no spare cells, the ECO changes the base
layers as well as metal (``runs/eco_r12.rst``).


Release 1.4: way disable
========================

Field
-----

CONTROL (ring address 0x000) bits 9:2 are ``way_disable[7:0]``, bit ``2+k``
for way ``k``, read and write, 0 after the core reset. A disabled way never
hits and is never a victim. A branch with no enabled way wide enough for its
target, and every branch when all ways are disabled, goes to the 32-entry
full-target table, so the block keeps predicting with fewer entries. The way's
macro is still read and written as before, so its power and the supply
analysis do not change. A write acts on lookups from the second cycle after
the core domain performs it, which is before the ring packet leaves the node.
The interface document (section "Way disable") gives each case.

After a BIST fail
-----------------

1. Run BIST as in `Memory BIST`_ and read BIST_STATUS.
2. If bit 1 is set and only bits 9:2 among the fail bits are set, the failed
   ways can be taken out of service. A fail in bits 12:10 (LRU macro or a
   queue copy) cannot be, and the block must not be used.
3. Write CONTROL with BIST_STATUS masked with ``0x3FC``, OR-ed with the wanted
   ``predict_enable`` and ``prefetch_enable`` (``0x3`` for both). The field
   lies where BIST_STATUS holds the way fail bits, so no shifting is needed.
4. Keep that value in software. A core reset clears CONTROL and BIST_STATUS
   together, so after every core reset the mask must be written again before
   the failed way can mislead predictions; until then the failed way can hit
   and cost mispredictions that the back end redirects, never a wrong result.
   A ring reset keeps the mask.
5. To empty a re-enabled way, enter and leave ``mbist`` mode, which runs the
   initialization sweep.

Layout E2
---------

E2 is F7 with 181 of its 288 spare logic cells and flops wired in the metal
and via layers (M2 to M7, V1 to V6); no cell is added, removed, moved or
resized, and no fill changes. The mask change list (``make mask-changes``)
names the GDS layers that differ from F7's and their changed areas. Ports,
pins, outline, power grid and the clock tree's cells are F7's. Sixteen spare
flops hold the mask and its copy beside the lookup and update units; each is
clocked from a leaf of the ungated ``clk`` tree and stitched into a ``clk``
chain, two per chain, so the chains now hold 865 or 866 flops and the scan
patterns of release 1.3 do not apply. The spares used are listed in
``eco/spares_used.tsv``.

Spares left
-----------

After E4 (`Release 1.4.1: core reset edge`_), from ``eco/spares_used.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10

   * - Region
     - INV
     - NAND2
     - NOR2
     - AOI21
     - OAI21
     - flop
     - logic and flops
   * - Spread
     - 8
     - 10
     - 5
     - 3
     - 4
     - 7
     - 37
   * - Prefetcher
     - 10
     - 12
     - 6
     - 5
     - 6
     - 6
     - 45
   * - Update path
     - 4
     - 4
     - 2
     - 2
     - 2
     - 3
     - 17
   * - Queue control
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 4
   * - All
     - 22
     - 26
     - 13
     - 10
     - 12
     - 20
     - 103

The prefetcher's groups are untouched; the groups near the ring node, the
update path and the queue control are nearly used up, and the queue control
has no logic spare left, so a later fix there must reach farther, at x1
drive. The tie cells of the sixteen groups whose other cells are all used
drive nothing.


Release 1.4.1: core reset edge
==============================

What changes at the ports
-------------------------

* In a core reset, every core-domain output shows its reset value from the
  third ``clk`` edge at which ``rst_n`` is low: ``upd_ready``, ``fq_*`` and
  ``pf_valid`` now clear at the same edge as ``redir_ready`` and
  ``ovr_ready``, so with a reset of the minimum 4 cycles no update, entry or
  probe is transferred at the fourth edge. The chip's reset sequence does not
  change.
* In ``mbist`` entry, the outputs stop at the edge that the interface gives
  ("Modes"), and a probe transferred at that edge is counted in PROBE_COUNT.

Nothing else changes at the ports, in the register map or in the timing
views' port budgets. The interface document gives both edges ("Reset values
of the outputs", "Modes").

Layout E4
---------

E4 is E2 with four more spare cells wired in the metal and via layers. The
queue control's last logic spares make the gate: its NOR2, with its inputs
joined, inverts the core reset taken from the synchronizer's output, and its
OAI21, with A1 and A2 joined, is the NAND of the running state and that
complement, which drives the running state's tree in place of the inverter
that drove it; that INVx4 keeps its input and drives nothing. Two NAND2 of a
spread group are a hold delay pair on one scan connection of E2. The probe
count's AND3 has one pin moved and needs no spare. No cell is added,
removed, moved or resized, and no fill changes; ports, pins, outline, power
grid, clock tree and scan chains are E2's. ``make mask-changes`` lists the
GDS layers that differ from F7's and from E2's. The
spares used by both ECOs are listed in ``eco/spares_used.tsv``.


Not signed off
==============

F6 passed the whole sign-off from a new clone (SO11, SIGNOFF PASS) with setup
+61.1 ps at SS in ``func`` and ``mbist`` and hold +14.0 ps at FF, and the
release run on that build (SO12). The half-load target that stayed open on F5 is met on
F6, at 55.2% of full load with held idle inputs (PW31) and 56.0% with random
ones (PW32). The project's own check measures it, and the sign-off command
does not judge it. In addition:

* Release 1.4.1, layout E4, is not signed off. It passes the sign-off command
  at both grades (SO49, SO50, and the release runs SO51, SO52), but the
  project's own equivalence proof of E4 against the patched RTL, and the
  proof in E4's views check, give no answer (ECO record of release 1.4.1),
  so ``make signoff`` does not pass. Setup at 900 MHz is +9.0 ps, E2's
  figure, under release 1.4's +20 ps target.

* Timing and power through the macros rest on their typical-only Liberty and
  on estimated macro power, in all views and figures.
* The DRC deck ran on the sign-off command's sample of 36 of the die's 160
  windows (SO11).
* Scan has only been shifted in simulation, on F6 (V3). No capture and no
  test pattern has been run.
* The block has not been timed within a chip, and its hold margin at FF is
  14.0 ps (SO11).
