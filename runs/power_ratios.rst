=============================================
Power ratios: PW1 to PW8, X1, X2, F2, F3, F4
=============================================

Standard-cell power is that of the routed netlist at the typical corner, the
macros' own power left out, from gate-level activity of the bench's
``workload``, ``idle`` and ``half`` runs over steady windows of 3,000, 1,600
and 2,400 cycles (``make power-ratios``). The limits are 15% of full load in
idle and 60% at half load.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 10 10 10 9 9

   * - Run
     - Layout
     - Idle data inputs
     - Full (mW)
     - Idle (mW)
     - Half (mW)
     - Idle
     - Half
   * - PW1
     - F1 (commit 77074ac)
     - random
     - 3.803
     - 1.009
     - 3.347
     - 26.5%
     - 88.0%
   * - PW2
     - F1
     - held
     - 3.316
     - 0.498
     - 2.835
     - 15.0%
     - 85.5%
   * - PW3
     - F2 (commit 1ae67ce)
     - held
     - 3.336
     - 0.189
     - 2.651
     - 5.7%
     - 79.5%
   * - PW4
     - F2
     - random
     - 3.792
     - 0.668
     - 3.130
     - 17.6%
     - 82.6%
   * - PW5
     - F3 (commit 7ee12d1)
     - held
     - 3.347
     - 0.166
     - 2.655
     - 5.0%
     - 79.3%
   * - PW6
     - F3
     - random
     - 3.821
     - 0.661
     - 3.151
     - 17.3%
     - 82.5%
   * - PW7
     - F4 (commit e5b1342)
     - held
     - 3.322
     - 0.240
     - 2.642
     - 7.2%
     - 79.5%
   * - PW8
     - F4
     - random
     - 3.562
     - 0.486
     - 2.889
     - 13.6%
     - 81.1%


Idle
====

PW1 missed both ratios. Its idle window had every root gate closed and no
macro enabled, yet drew 1.01 mW. Instance power of that window put it in two
places. The free-running part of the clock tree, 53 buffers from the clock
port to the root gates, to the inferred gates of the update queue and the west
input registers, and to about 65 registers spread over the block, drew
0.39 mW. The bench's random values on data and id inputs whose valid was low
drew most of the rest (hold buffers 0.21 mW, port buffers 0.13 mW, the
registers of the update queue 0.18 mW).

Two changes followed. The power runs now hold each data and id input while
its valid is low, as a neighbour's output register does (commit 73e095b, bench
option ``+quiet_inputs``); ``POWER_INPUTS=random`` still gives the old
stimulus. With that, F1 came to 15.0% (PW2). The RTL then moved the update
unit and the queue's input, ready and credit registers onto their units'
gated clocks, whose gates also open on ``upd_valid``, ``redir_valid``,
``ovr_valid`` and ``fq_credit``, and gave each SRAM a gate of its own
(commit 1ae67ce). The free-running tree shrank to 13 buffers and 0.11 mW, and
idle fell to 5.7% (PW3).

With random idle inputs the same layout reads 17.6% (PW4), and F3 17.3%
(PW6), because the port and hold buffers and the update queue's data pins
switch. A review of the clock gating change found the same (design review row
N): the interface allows any value on an input whose valid is low.

A first trial (X2) forced each data and id input low behind its port buffer
while its valid was low, written as a plain AND in the RTL. Synthesis removed
the gates as redundant under the enables of the input registers (the netlist
had 161 cells fewer than F3's), and idle with random inputs stayed at 0.684 of
3.802 mW (18.0%), with the update queue's registers at 0.15 mW as before.
F4 (commit e5b1342) instantiates one AND2x2 cell a bit (207 cells), which
synthesis and the layout's repair keep. With random inputs idle is then
13.6% (PW8), and with held inputs 7.2% (PW7). The rest of the
difference still switches ahead of the isolation cells: the cells' own inputs
(0.16 mW of logic in idle, against 0.01 mW with held inputs) and the hold
buffers that repair put between port and cell (0.09 mW). F4's free-running clock drew 0.19 mW (27 buffers) against F3's 0.12 mW
(14 buffers). The registers on that clock did not change, so the difference
lies in the tree that the layout built to the root gates.


Half load
=========

The half run has the fetch side taking one entry every other cycle, so the
queue is full and a lookup runs every other cycle. The SRAM enables follow
(the macros' own power at half load is 59% of full load in PW3 and PW5,
against 100% in PW1, where every macro clock pin toggled in every cycle). The standard
cells do not follow. PW5 by clock branch and cell kind (mW, the sum of
instance power from ``scripts/power_groups.py``, first rows):

.. code-block:: text

   group                                     cells  workload      half      idle   half/full
   logic                                     12987    0.5501    0.4603    0.0061       84%
   clock, lookup root branch                    62    0.5219    0.5219    0.0008      100%
   clock, queue root branch                     39    0.3239    0.3239    0.0006      100%
   clock, update root branch                    36    0.2441    0.0460    0.0006       19%
   repair buffers                             1633    0.2253    0.1565    0.0009       69%
   registers, u_lookup                         341    0.2159    0.1754    0.0003       81%
   macro gates and their branches               11    0.1606    0.1031    0.0001       64%
   inferred gates, lookup branch               592    0.1493    0.1261    0.0041       84%
   registers, u_update                         929    0.1186    0.0123    0.0003       10%
   clock, free-running                          14    0.1165    0.1165    0.1165      100%
   registers, u_fetch_queue                    933    0.1154    0.1496    0.0005      130%
   clock, prefetch root branch                  15    0.1081    0.1081    0.0004      100%
   registers, u_prefetch                       751    0.0884    0.1018    0.0002      115%

Three causes stand out. The lookup, queue and prefetch root branches run in
every cycle at half load, because a lookup every other cycle keeps one of the
three lookup stages busy in every cycle and a credit every other cycle does
the same to the queue's send path. Those branches alone are 0.95 mW, 36% of
the half-load figure. The queue and the prefetcher do more work at half load
than at full load, since a full queue sends every entry through the queue
macros while an empty one passes it straight on. And the full-load run spends
a quarter of its cycles on table writes, so it makes only 1.5 times as many
lookups as the half run.

Gating by stage would stop the stage registers' branches in their idle
cycles. The lookup unit would need one root gate each for its issue, L and R
stages and the queue one for its read and send stages. By the table above
this could save about half of those 0.95 mW at half load, which would still
leave about 65%. F4 gives the same picture (PW7, 79.5%), with the three root
branches at 0.85 mW, 32% of the half-load figure. The attempts that followed
(stage and bank gates, held operands, and the clock tree) are recorded in
``power_closure.rst`` and brought the ratio to 60.03% (PW23).


Clock gates placed at the root (X1, not adopted)
================================================

To make the gated branches start at the root, a hook before detailed
placement put the five root gates and the 229 gates that they feed in a block
of rows beside the clock pin. The tree builder moved them back next to their
registers, and the lookup root branch kept 38 buffers and 0.38 mW. Half load
came to 81.2% and idle to 5.8% of full load (measured outside ``make`` with
the same windows, scripts and held inputs, on a layout of the RTL of commit
1ae67ce). The hook was dropped.


Macro clock pins behind their gates (F2, F3)
============================================

In F2 each macro gate was left where placement put it and drove its macro
directly. The macros were then clocked 154 to 173 ps after the registers'
mean at the slow corner, the queue macros 345 ps, and the two queue-macro
gates broke the slew and capacitance limits (0.77 ns against 0.32 ns at SS,
51 fF against 46 fF), which failed the electrical check of the whole sign-off
run on F2 (SO2). F3 takes each macro gate off the tree with the macro's pin,
and after the tree is built drives it from the input net of the register leaf
nearest the macro, moves it halfway from that leaf to the pin and sizes it
like a leaf. The lookup macros then arrive 20 to 25 ps after the registers'
mean, the queue macros 38 to 42 ps, and the worst macro clock slew is 85 ps at
the typical corner (``make clock-report`` on F3). The lookup root branch now
reaches the macro gates in every cycle that it runs, and draws 0.52 mW
against 0.38 mW in F2, while the macro branches below the gates stop with
their enables. Full load and the ratios moved little (PW5 against PW3).
