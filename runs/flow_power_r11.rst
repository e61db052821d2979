=======================================================
Layout power recovery for release 1.1: layouts L1 to L6
=======================================================

Layouts L1 to L6 take the RTL of F5 (release 1.0.1, commit 5879578) through
changed layout scripts, so that their power can be compared with PW25 and
PW26 on F5 without an RTL change. Each was judged after the tree and at
global route, then routed, and the layouts that decided something were
measured with ``make power-ratios`` (held idle inputs) and
``make power-ratios POWER_INPUTS=random`` on their routed netlist and
typical-corner SPEF. Timing between layouts is from
``signoff run signoff/melanite_btb.toml --only slack,electrical`` (quick
sign-off below), which passed on every layout it was run on.


Isolation cells at their pins
=============================

On F5 the input isolation cells (``u_*_gate.g_bit[*].u_and``) were placed
with their logic, a median 3.9 um and up to 121 um from their pins, and hold
repair had put 332 buffers between the port buffers and the cells. A
neighbour's idle data therefore switched the port buffer's long wire and
those hold buffers in every window. With random idle inputs that was about
0.25 mW at every load (PW26 against PW25), which is most of the difference
between the two stimuli.

The clock tree stage now moves each isolation cell to its pin before the
port buffers are inserted, and the cells and port buffers are legalized and
made firm. The nets from the pin to the cell are marked dont_touch, so that
hold repair buffers behind the cell, where the wire only switches while the
input is valid. At the pin the cell drives the long wire to the logic, and
``upd_valid`` reaches the update and lookup root gates' enables through
``u_update_taken_gate``. That path lost 10 ps of setup in L1 (flow
+44.3 ps), so the moved cells take the LVT cell of the same function (L2,
flow +48.3 ps). In L2, L5 and L6 every isolation cell stands within 3.1 um
of its pin and no hold buffer lies ahead of one.

Behind the cell the input returns to zero between transactions, where the
held input kept its value, and its hold delay is repaired at each register
that it feeds. At full load the hold buffers behind the update inputs
(``u_update.queue_pc``, ``queue_target``) therefore switch more than those
ahead of the cells did on F5 with held inputs. The hold buffers that end at
register inputs drew 0.059 mW at full load in L2 against 0.013 mW on F5,
while those that end at logic, the isolation cells included, fell from 0.034
to 0.021 mW. These edges carry the update transactions, which the full-load
run makes and the half-load run does not.


Macro clocks
============

In F5 each macro gate hung on the input net of the nearest register leaf, so
it came after the branch buffer that also drives the register leaves, and it
drove 23 to 56 um of wire to its macro. The eight way gates shared one
BUFx12f with five register leaves, and the ways arrived 53 to 66 ps after the
registers' mean at SS (``make clock-report``), the queue macros 64 to 73 ps.
The macro gates of a branch now get a driver of their own, of the same cell
as that branch buffer, placed halfway between the buffer at its tap and the
gates. Tapped at the net above the branch buffer (a first version of L1),
the ways came only 12 ps earlier. One buffer higher (L1 to L5) the ways
arrived 23 to 35 ps after the registers' mean, the LRU macro 18 ps and the
queue macros 30 to 38 ps. Two buffers higher (L6) the ways arrive 6 to
18 ps after the mean, against F4's 9 to 34 ps, the queue macros 15 to 21 ps
and the LRU macro with the mean, and setup stays at F5's +57.0 ps. The hold
buffers on macro pins and macro gate enables fell from 228 on F5 to 102 in
L2 and 162 in L6, and their half-load power from 36.0 to 18.4 and 22.8 uW;
most of the rest are on the way enables, which switch every other cycle at
half load.
The three drivers and their wires add 0.020 mW at full load and 0.013 mW at
half load (L2) to the lookup stage gates' group and the queue and update
root branches.


Hold margin and delay cells
===========================

L2 passed the quick sign-off with setup +61.7 ps, but its hold of +8.4 ps at
FF is under the 10 ps that release 1.1 keeps. The path is a scan path
between two lookup stage branches (``u_lookup.lookup_pc[4]`` to
``u_lookup.held_index[1]/SI``), which the flow had repaired to its 15 ps
margin at global route, and routing took the rest. F5 had ended at +11.4 ps.
With the hold margin at 20 ps the flow added 1,500 hold buffers, at 17 ps
(L3) 800, and L3 passed with +68.8 ps and +13.2 ps.

The platform bars the hold delay cells (HB1xp67 to HB4xp67) with the weak xp
cells, so hold repair built its delay from buffers. An HB4xp67 gives about
55 ps at SS, the delay of two BUFx2, for a third of one BUFx2's internal
energy. Freeing them in the don't-use list for the whole flow (L4) changed
the placement, put them on ten input ports and on rebuffered nets, and ended
at hold +8.4 ps, so it was not kept. In L5 they are freed only for a first
repair of hold alone after the tree, and barred again before the repair of
setup and hold that follows: 5,490 hold buffers (3,949 of them delay cells)
against L3's 6,093. The hold buffers of L5 draw 0.077 mW at full load and
0.034 mW at half load with held inputs, against 0.097 and 0.079 mW on F5,
and the same with random inputs, against 0.207 and 0.195 mW. The clock check
of the sign-off (``--only clocks``) also passed on L5 and L6, with a port
register skew of 32.6 ps and a clock-pin slew of 33.8 ps on L6.


Layouts
=======

Flow timing is the final report's (``6_timing_corners.rpt``), sign-off
timing the quick sign-off's, both in ps. Cells and hold buffers count the
routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 8 8 24

   * - Layout
     - Change (scripts at commit)
     - Flow setup, hold
     - Sign-off setup, hold
     - Cells
     - Hold buffers
     - Decision
   * - F5
     - release 1.0.1
     - +54.9, +11.5
     - +57.0, +11.4
     - 29,511
     - 5,582
     - reference (PW25, PW26)
   * - L1
     - isolation cells at their pins, macro gate drivers (1f54f00)
     - +44.3, +7.4
     - not run
     - 29,430
     - 5,379
     - setup lost through the isolation cell
   * - L2
     - L1 with LVT isolation cells (2b20c84)
     - +48.3, +8.9
     - +61.7, +8.4
     - 29,278
     - 5,294
     - power measured; hold short
   * - L3
     - L2 with a hold margin of 17 ps (25a54b1)
     - +61.0, +12.9
     - +68.8, +13.2
     - 30,053
     - 6,093
     - meets timing, 800 more hold buffers
   * - L4
     - L3 with the delay cells free for every repair (not committed)
     - +45.7, +9.0
     - +60.5, +8.4
     - 28,795
     - 5,089
     - not kept: hold short, placement changed
   * - L5
     - L3 with a first hold repair by delay cells (d0ba171; d27da2d gives
       the same routed netlist and DEF)
     - +47.9, +14.0
     - +58.6, +13.9
     - 29,538
     - 5,490
     - kept the delay cells
   * - L6
     - L5 with the macro drivers tapped a buffer higher (c2459f0)
     - +45.3, +12.5
     - +57.0, +13.1
     - 29,408
     - 5,402
     - kept

Standard-cell power in mW from ``make power-ratios`` (held) and
``make power-ratios POWER_INPUTS=random`` (random) on each layout's routed
netlist and typical-corner SPEF:

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 10 10 10

   * - Layout
     - Inputs
     - Full
     - Half
     - Idle
     - Half/full
     - Idle/full
   * - F5 (PW25)
     - held
     - 2.734
     - 1.640
     - 0.155
     - 59.98%
     - 5.7%
   * - F5 (PW26)
     - random
     - 2.983
     - 1.897
     - 0.411
     - 63.57%
     - 13.8%
   * - L2
     - held
     - 2.771
     - 1.633
     - 0.153
     - 58.92%
     - 5.5%
   * - L2
     - random
     - 2.811
     - 1.673
     - 0.193
     - 59.54%
     - 6.9%
   * - L3
     - held
     - 2.806
     - 1.660
     - 0.169
     - 59.17%
     - 6.0%
   * - L3
     - random
     - 2.846
     - 1.701
     - 0.209
     - 59.78%
     - 7.4%
   * - L5
     - held
     - 2.738
     - 1.608
     - 0.155
     - 58.74%
     - 5.7%
   * - L5
     - random
     - 2.777
     - 1.649
     - 0.196
     - 59.37%
     - 7.1%
   * - L6
     - held
     - 2.734
     - 1.603
     - 0.157
     - 58.62%
     - 5.8%
   * - L6
     - random
     - 2.774
     - 1.644
     - 0.198
     - 59.25%
     - 7.1%

By group, F5 against L6, in mW. Groups that changed by less than 0.002 mW
at every load are left out, and the port buffers (``port_buffer*``) count
under logic.

.. code-block:: text

                                                  F5 held               L6 held             F5 random             L6 random
   group                               full   half   idle    full   half   idle    full   half   idle    full   half   idle
   logic                              0.581  0.341  0.011   0.581  0.336  0.011   0.720  0.481  0.151   0.620  0.377  0.052
   repair buffers                     0.271  0.153  0.006   0.265  0.149  0.006   0.271  0.153  0.006   0.265  0.149  0.006
   clock, lookup stage and bank gates 0.226  0.140  0.000   0.233  0.142  0.000   0.226  0.140  0.000   0.233  0.142  0.000
   macro gates and their branches     0.175  0.108  0.000   0.178  0.110  0.000   0.175  0.108  0.000   0.178  0.110  0.000
   clock, update root branch          0.112  0.021  0.000   0.117  0.022  0.000   0.112  0.021  0.000   0.117  0.022  0.000
   hold buffers                       0.097  0.079  0.001   0.075  0.033  0.001   0.207  0.195  0.117   0.075  0.033  0.001
   clock, queue root branch           0.045  0.045  0.000   0.054  0.054  0.000   0.045  0.045  0.000   0.054  0.054  0.000
   standard cells                     2.734  1.640  0.155   2.735  1.603  0.157   2.984  1.897  0.411   2.774  1.644  0.198


What is open
============

The free-running tree and the queue and prefetch root branches are as in F5.
The free-running tree's 28 buffers (0.096 mW at every load) are a chain of
about 16 stages that delays the synchronizers, the ring node's registers,
its seven inferred gates and the mbist gate to the tree's insertion delay
(about 300 ps at SS). The first stages of the three synchronizers capture
ports, so they must stay near the registers' mean; every other free-running
register had over 600 ps of setup slack on the paths checked from and to it
in F5. In the queue root branch the balancing chain runs to four registers
and the two queue macro gates near the queue macros, so moving the stage
gates' chains behind them would leave it in place. Two ways to shrink the
chains were tried or weighed and not kept:

- Chain links as BUFx2 (a trial on L2 after the tree): the tree's mean
  arrival rose by 20 ps, register skew to 72 ps and setup after the tree fell
  to +10 ps.
- Delay cells in the tree, which would give fewer and slower stages: the
  power groups script follows a branch through BUF and INV cells only, so the
  groups below a delay cell would be misattributed, and the groups are kept
  as they are for the comparison with release 1.0.1.

The remaining difference between random and held idle inputs is about
0.04 mW in the 157 port buffers, which switch their short wire to the
isolation cell beside them.

Not run on L1 to L6: the whole sign-off, the equivalence proof, the
gate-level bench, the scan shift and the views check. L1 and L4 have no
power runs.
