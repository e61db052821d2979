=====================================================
Half-load power recovery of release 1.1: F6a to F6
=====================================================

Release 1.0.1 (layout F5) met the half-load limit by 0.02 points with held
idle inputs (59.98%, PW25) and missed it with random ones (63.57%, PW26). The
per-instance power of those runs, summed by clock gate branch, gave the causes
below. Each RTL change was judged with ``make bench``, ``make bench-seeds``,
``make equivalence``, placement timing and ``make bench-clock-gating``, each
layout change at the tree and global route, and each layout that decided
something with ``make power-ratios`` at held and random idle inputs. The
layout trials on the RTL of F5 (L1 to L6) are recorded in
``runs/flow_power_r11.rst``. The power harness, the windows and the power
scripts are those of release 1.0.1, unchanged, and the group names too.

Causes and fixes
================

Lookup stages (design review rows O, Q and AF). The issue and R gates opened
in every half-load cycle because the command, valid and count bits behind
them were set and cleared in turn, and every half-load lookup copied its
resumed address three times (``resume_pc``, ``alt_pc``, ``lookup_pc``). The
bits now run on the unit clock, the issue gate clocks the table write
operands alone and the R gate the result and one alternative address, from
which a resumed lookup is issued. Issue gate open 1.000 to 0, R gate 1.000 to
0.500 in the half window (CG3). The lookup stage and bank gates fell from
0.226 to 0.133 mW at full load and from 0.140 to 0.067 mW at half load. The
lookup root branch now clocks those bits and rose from 0.017 to 0.073 mW at
both loads.

Probe and full-target gates (rows AB and R). The probe gate opened for every
line read from the prefetch copy, and the held line loaded each one, only to
keep the filter's comparators still. The copy's read port now has a gate of
its own, so its read data holds between reads, and the held line loads only
while a probe waits. The full-target bank gate opens for a clear only when a
compare made a cycle ahead found the branch. Both now pass the monitors' work
rule, which is on in the sign-off configuration's extra bench. The prefetcher's
registers fell from 0.042 to 0.012 mW at full load.

Root branches (rows AG to AI). The prefetcher's read flag is clocked from the
queue branch, and the prefetch root opens for a returned line only when it
is loaded or held: prefetch root open 1.000 to 0.500 in the half window, its
branch 0.036 to 0.004 mW. The queue root stays open in every half-load cycle,
because every open edge there changes a queue register.

Input ports and hold buffers (``runs/flow_power_r11.rst``). The isolation
cells stood up to 121 um from their pins, with 332 hold buffers between port
buffer and cell, so random idle data switched long wires and those buffers.
Each cell is now placed at its pin with hold repair kept behind it, hold
repair first uses the hold delay cells, and the macro gates get drivers of
their own. With random inputs the hold buffers fell from 0.207 to 0.063 mW at
full load and from 0.195 to 0.028 mW at half load, and idle from 0.411 to
0.198 mW.

Hold at hand-off. F6b met hold at FF by +9.4 ps at sign-off (one scan
endpoint, ``u_full_target.entry_target[1249]/SI``), under the 10 ps kept for
release 1.1. A whole-design hold margin of 20 ps (F6c) cost 14 ps of setup in
the flow and was not kept. The detailed-route stage now repairs the routed
block: on extracted wires it buffers each endpoint under 12 ps at the fast
corner (``flow/route_eco.tcl``). The layout tool's own hold repair (``repair_timing -hold``) there added 958
buffers for that one endpoint and was not kept (F6d). F6 takes one buffer
and ends at +14.0 ps.

Full load fell from 2.734 to 2.497 mW (held inputs). Every edge removed at
full load did no work: the issue gate's edges there clocked only the command
bits, which now run on the root branch, and its write operands still load on
every table write (open 0.250, work 0.250 in the ``workload`` window, CG3);
the probe gate opened in 0.750 of the cycles with no probe, held line or
count to change (work 0); the full-target bank gate opened in 0.250 for
clears that found no branch (work 0); and the stage R data and the
alternative address still load on every lookup and every stream end. The
rest of the drop is mostly the layout's: hold buffers (0.097 to 0.063 mW),
logic with the isolation cells' wires (0.581 to 0.539 mW) and repair buffers
(0.271 to 0.256 mW).

Runs
====

Standard-cell power in mW from ``make power-ratios`` (held) and ``make
power-ratios POWER_INPUTS=random`` (random) on each layout's routed netlist
and typical-corner SPEF. Timing is the quick sign-off's (``signoff run
signoff/melanite_btb.toml --only slack,electrical,clocks``), in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 32 10 9 9 9 9 9

   * - Run
     - Layout (commit)
     - Inputs
     - Full
     - Half
     - Idle
     - Half/full
     - Idle/full
   * - PW25
     - F5, release 1.0.1 (5879578)
     - held
     - 2.734
     - 1.640
     - 0.155
     - 59.98%
     - 5.67%
   * - PW26
     - F5
     - random
     - 2.983
     - 1.897
     - 0.411
     - 63.57%
     - 13.77%
   * - PW27
     - F6a: RTL of release 1.1, layout scripts of F5 (a49fb4a)
     - held
     - 2.510
     - 1.405
     - 0.157
     - 55.98%
     - 6.23%
   * - PW28
     - F6a
     - random
     - 2.754
     - 1.657
     - 0.407
     - 60.16%
     - 14.79%
   * - PW29
     - F6b: F6a with the layout changes of L5 (68eccba)
     - held
     - 2.500
     - 1.376
     - 0.155
     - 55.04%
     - 6.19%
   * - PW30
     - F6b
     - random
     - 2.540
     - 1.417
     - 0.195
     - 55.79%
     - 7.69%
   * - PW31
     - F6: F6b with the macro drivers of L6 and the routed hold repair
       (baa0d5b)
     - held
     - 2.497
     - 1.379
     - 0.157
     - 55.22%
     - 6.29%
   * - PW32
     - F6
     - random
     - 2.537
     - 1.420
     - 0.198
     - 55.97%
     - 7.80%

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 16 18

   * - Layout
     - Change
     - Sign-off setup (SS)
     - Sign-off hold (FF)
     - Decision
   * - F5
     - release 1.0.1
     - +57.0
     - +11.4
     - reference
   * - F6a
     - RTL only
     - flow +54.2
     - flow +3.3
     - layout scripts of L5 needed
   * - F6b
     - with L5
     - +59.0
     - +9.4
     - hold under 10 ps
   * - F6c
     - F6b, hold margin 20 ps in the flow
     - flow +38.4
     - flow +12.5
     - not kept, setup lost
   * - F6d
     - F6b, routed hold repair
     - flow +52.7
     - flow +13.9
     - kept
   * - F6
     - F6d with L6's macro drivers
     - +61.1
     - +14.0
     - release 1.1

``make power-figures`` on the activity files of PW31 and PW32 gives the same
standard-cell totals, split into internal, switching and leakage power, and
the macro estimates (49.20, 29.00 and 3.30 mW, as on F5) that the integration
notes quote.

By group, F5 against F6, in mW (full, half and idle load). Groups that moved
by less than 0.002 mW in every column are left out; the port buffers inserted
by the flow (``port_buffer*``) count under logic.

.. code-block:: text

   group                                               F5 held              F6 held            F5 random            F6 random
                                              full  half  idle     full  half  idle     full  half  idle     full  half  idle
   logic                                        .581 .341 .011       .539 .279 .012       .720 .481 .151       .579 .319 .053
   repair buffers                               .271 .153 .006       .256 .113 .006       .271 .153 .006       .256 .113 .006
   registers, u_lookup                          .230 .173 .000       .215 .141 .001       .230 .173 .000       .215 .141 .001
   clock, lookup stage and bank gates           .226 .140 .000       .133 .067 .000       .226 .140 .000       .133 .067 .000
   macro gates and their branches               .175 .108 .000       .173 .101 .000       .175 .108 .000       .173 .101 .000
   clock, queue stage and bank gates            .149 .098 .000       .155 .102 .000       .149 .098 .000       .155 .102 .000
   clock, update root branch                    .112 .021 .000       .103 .020 .000       .112 .021 .000       .103 .020 .000
   hold buffers                                 .097 .079 .001       .063 .028 .001       .207 .195 .117       .063 .028 .001
   inferred gates, lookup branch                .084 .072 .004       .074 .069 .005       .084 .072 .004       .074 .069 .005
   registers, u_full_target                     .065 .001 .001       .058 .002 .001       .065 .001 .001       .058 .002 .001
   clock, queue root branch                     .045 .045 .000       .067 .067 .000       .045 .045 .000       .067 .067 .000
   inferred gates, update branch                .051 .002 .001       .048 .002 .001       .051 .002 .001       .048 .002 .001
   clock, lookup root branch                    .017 .017 .000       .073 .073 .000       .017 .017 .000       .073 .073 .000
   clock, prefetch stage and bank gates         .037 .026 .000       .020 .013 .000       .037 .026 .000       .020 .013 .000
   registers, u_prefetch                        .042 .029 .000       .012 .010 .000       .042 .029 .000       .012 .010 .000
   inferred gates, free-running clock           .024 .013 .002       .025 .015 .002       .024 .013 .002       .025 .015 .002
   clock, prefetch root branch                  .036 .036 .000       .005 .004 .000       .036 .036 .000       .005 .004 .000
   inferred gates, prefetch branch              .016 .011 .001       .000 .000 .000       .016 .011 .001       .000 .000 .000
   standard cells                               2.73 1.64 .155       2.50 1.38 .157       2.98 1.90 .411       2.54 1.42 .198

What is left and what was not done
==================================

- The free-running tree (0.097 mW at every load) is as on F5: a chain of
  about 16 stages that delays the synchronizers, the ring node's registers,
  its inferred gates and the mbist gate to the tree's insertion delay. The
  synchronizers' first stages capture ports and must stay within the port
  skew limit, so the chain cannot simply go. Chain links of BUFx2 and delay
  cells in the tree were weighed (``runs/flow_power_r11.rst``) and not kept.
- The lookup and queue root branches run in every cycle at both loads (0.073
  and 0.067 mW): the lookup's command and valid bits and the queue's send and
  write stages change in every half-load cycle.
- Every half-load lookup still loads ``alt_pc`` once (its inferred gates at
  94% of their full-load figure). Issuing a resumed lookup from stage L's held
  operands would save it; that changes the loop's command logic and was not
  tried in this release.
- The budget in ``signoff/power_budget.txt`` now holds each group to its F6
  figure with held inputs. With random inputs ``make power-ratios`` meets the
  ratios but reports the logic group over that budget (0.319 against 0.280 mW
  at half load), which is the port buffers' switching.
- The way macros are clocked 52 to 62 ps after the registers' mean at SS, but
  3 to 13 ps after the lookup loop's own registers (``make clock-report``),
  because stage L and its macro gates sit at the end of the lookup root
  branch's chain. L6, on the RTL of F5, had 6 to 18 ps after the mean.
