==================================================================
Release 1.4.1: ECO E4, the core reset edge and PROBE_COUNT on E2
==================================================================

E4 is the second metal-only ECO, made on the final database of release 1.4's
layout E2, which ``make`` rebuilds bit for bit (routed DEF ``fe53ccb8…``,
netlist ``5a975001…``, the digests in ``eco/base_e2.sha256``). It repairs two
defects of release 1.3's and 1.4's RTL with one cause: the units' running
state is a register of the synchronized core reset and mode, so the registers
that clear on it acted one ``clk`` edge after the state that they belong to.

* In a core reset, ``redir_ready`` and ``ovr_ready`` cleared on the core reset
  itself, at the third edge at which ``rst_n`` is low, but ``upd_ready``, the
  update queue, the east output registers and the probe register cleared on
  the running state, one edge later. With a reset of the minimum four cycles,
  an update offered at the fourth edge was taken and lost, and an entry and a
  probe could still be transferred there.
* In ``mbist`` entry, the probe count's event register was cleared with the
  running state at the edge that withdraws the probe offer, so a probe
  transferred at that edge was not counted in PROBE_COUNT.

The RTL change (``eco/rtl_reset.patch``, applied after the way disable's
patch) makes ``running`` the AND of the register and the complement of the
core reset, so every register that clears while the units are not running
acts at the same edge as ``redir_ready``, and counts every transfer on
``pf_*``. The bench runs ``reset_edge`` and ``mbist_probe``
(``eco/bench_reset.patch``) check both at the ports; each fails on release
1.4's RTL in both simulators (``make eco-bench-release14``).

``make eco-gds`` builds E2 from F7 (``build/eco/route_e2``), then runs the plan
(``scripts/eco_plan_reset.py``) and the stage (``eco/apply_plan.tcl``, the
script of E2's stage) on E2; the stage takes 6 seconds. E4 as ``make`` builds
it from commit 941f3ad has the routed DEF ``95f22118…`` and the netlist
``7f2657a5…`` (SHA-256); E2 is rebuilt on the way with its digests of
``eco/base_e2.sha256``. The first layout of E4, from commit 1c7be26 (DEF
``af5ab498…``, netlist ``db77e994…``), kept 64 fs less setup slack than E2 at
900 MHz and is replaced (`Trials`_).

The change
==========

The plan finds each point on E2's netlist from the register or port it starts
at and confirms it by simulating its cone on random patterns.

* The running state ``u_update.running`` reaches every unit through one chain,
  ``_04950_`` (the register's output, the complement of the state), a BUFx3,
  ``net2326``, an INVx4 (``_20851_``), ``_07855_`` (the state), an INVx4
  (``rebuffer267``) and ``net258``, whose four loads begin the tree beside
  (123, 54) um. The gate takes the place of ``rebuffer267``: the queue
  control's OAI21 ``spare_queue_oai21_0``, with A1 and A2 on ``_07855_``, is
  the NAND of the state and the complement of the core reset and drives the
  four loads; ``rebuffer267`` keeps its input and drives nothing.
* The complement of the core reset comes from the synchronizer's own output,
  ``_04976_`` of ``u_core_reset_sync.second_stage``, through the queue
  control's NOR2 ``spare_queue_nor2_0`` with its inputs joined, 0.7 um from
  the gate.
* The probe count's input is an AND3 (``_32805_``) of ``pf_valid``,
  ``pf_ready`` and the running state behind two hold buffers. Its pin C moves
  from the running state's ``net260`` to ``pf_valid``'s ``net165``, the net of
  its pin A; no spare is needed.
* The tree also fed one scan input, ``u_update.sweep_set[7]$_DFFE_PP_/SI``,
  from ``net261``. Through the gate the chain would see the core reset, whose
  synchronizer takes shifted data in shift mode, so that scan input moves to
  the nearest ungated net of the same polarity: ``_04950_``, the register's
  own output, 7 um away (27.4 ps of hold at the fast corner). The chain's
  order is E2's, since ``net261`` carried the same register's output.
* After the routing, one scan connection of E2,
  ``u_ring_node.event_count[135]$_DFFE_PP_/SI``, had 14.9 ps of hold at the
  fast corner, under the stage's 15 ps; a pair of NAND2 of a spread group
  (``spare_core_nand2_14``, ``spare_core_nand2_15``) delays it to 94.9 ps.

The nets that only lose pins, ``net260``, ``net261`` and the queue
control's tie net, keep E2's routes less the branches to the pins that they
lose (1, 4 and 9 wires and vias); the stage stops unless the wire that stays
is one piece and reaches every pin that the wire before reached. Seven nets
were routed again in the stage and four in its hold round; 14 nets differ
from E2 in all, and none lies within 1.5 um of a net of the worst path at
900 MHz.
The spares used by both ECOs, 185 in all, are listed in
``eco/spares_used.tsv``.

Slack through the points
========================

Worst path through each point in the flow's final timing of E4 (``make
eco-points-final``, ``build/eco/points_eco.rpt``), setup at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - 900 MHz (ps)
     - 800 MHz (ps)
     - Endpoint
   * - Gate output (running state's paths)
     - +55.0
     - +194.0
     - ``u_lookup_gate.u_icg/ENA``
   * - Complement of the core reset
     - +88.3
     - +227.3
     - ``u_lookup_gate.u_icg/ENA``
   * - Probe count term
     - +775.8
     - +914.8
     - ``u_prefetch.count_probe``

Hold through the points at the fast corner is at least +78.7 ps. The running
state's worst path had +110.5 ps at 900 MHz on E2 and +59.9 ps on the first
E4; it ends at the root clock gate of the lookup unit, whose enable is
checked at a clock 22.6 ps from the clock port. On E4 the register's own
output also drives the moved scan input, 7 um of wire and a pin more, which
costs that path 4.9 ps.

Trials
======

Earlier plans of this stage were built and timed in the flow, and some of
them in sign-off; the path reports, the project's checks and the routes that
changed against E2 gave the cause of each miss, and each next plan answered
it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 32

   * - Trial
     - Plan
     - Setup at 900 MHz, flow
     - Cause
   * - E4a
     - a NOR2 of the prefetcher's groups at (126, 42) um, of ``net2326`` and
       the buffered core reset ``net236``, driving ``rebuffer267``
     - -54.8 ps, 71 endpoints (SO39: -54.6 ps)
     - ``net236`` drives 25 loads with 204 ps of slew, and the x1 NOR2 took
       161 ps on paths into the root clock gates; max slew at SS also rose to
       323.5 ps on ``spare_update_sdfh_2/D`` (SO38, SO39)
   * - E4b
     - an OAI21 as a NAND of ``_07855_`` and the reset's complement
       ``net237``, driving ``net258``'s loads
     - -67.1 ps
     - ``net237``'s INVx2 takes 138 ps from ``net236``'s slew
   * - E4c
     - E4a's NOR2 moved to the queue control's group, with the reset from the
       register's own output ``_04976_``
     - -2.3 ps
     - the reset's paths met; the running state's path now carried the NOR2's
       132 ps into ``rebuffer267`` 27 um away
   * - E4d
     - E4c with the queue control's OAI21 as an inverter driving ``net258``'s
       loads
     - +5.0 ps
     - the long ``net2326`` (BUFx3, 26.8 fF, 105 ps of slew) into the x1 NOR2
   * - E4e
     - the NAND of ``_07855_``, which the INVx4 ``_20851_`` drives, and the
       reset's complement through a spare inverter from ``_04976_``
     - +8.5 ps (the lookup loop's path, as on E2); the running state's
       worst path +75.0 ps
     - SIGNOFF PASS at both grades (SO40 to SO43), but the scan shift
       simulation passed 8 of 9 chains and the floorplan and scan check
       traced chain 1 to 520 flops: a scan input fed from the tree saw the
       gate
   * - first E4 (commit 1c7be26)
     - E4e with that scan input on ``net2326``, every touched net routed
       again whole
     - +8.4 ps (the lookup loop's path; sign-off +8.907 ps, SO45, against
       E2's +8.971 ps)
     - signed off (SO44 to SO47), but 64 fs under E2 at 900 MHz: ``net261``,
       routed again whole after losing its scan input, ran on the M4 track
       96 nm beside the hit mask net ``way_read_1``, and the scan input's new
       branch rerouted all of ``net2326`` (45 um) and five nets along it, two
       of them 192 and 384 nm from the macro address net ``net7940``
   * - E4f
     - the nets that only lose pins keep E2's routes less the branches to the
       lost pins; scan input on ``net2326``
     - sign-off +8.970 ps (TM2)
     - ``way_read_1``'s load back to E2's 7.3567 fF; ``net2326`` and its
       neighbours beside ``net7940`` and the capture clock as before
   * - E4g
     - E4f with the wires of ``net2326`` and ``_07855_``, which gain pins,
       kept for the router
     - the same routes as E4f (flow)
     - the router routes a net that gains pins again whole; not adopted
   * - E4
     - E4f with the scan input on the register's own output ``_04950_``
     - +8.479 ps, E2 +8.478 ps (``make eco-setup-margin``); sign-off
       +8.971 ps (TM3, SO50)
     - met: 14 nets differ from E2, none within 1.5 um of the worst path's
       nets

Equivalence
===========

The sign-off command's ``equiv`` and ``rtl`` checks prove E4's routed netlist
equal to synthesis of the patched RTL and to the RTL (SO44, SO45: outputs,
every register's next state, clock and reset, and every macro input). The
project's own proof with the equivalence tool (``make eco-equivalence``)
gives no answer on this change:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Proof
     - Result
   * - Q1
     - ``make eco-equivalence``: E4a against the patched RTL
     - no answer (exit 2) at 1,262 s: no relation found between the registers
   * - Q2
     - E4a against a form of the RTL patch that keeps the register's name
       ``running``
     - no answer (exit 2) at 1,326 s
   * - Q3
     - E2 against release 1.4's RTL, as a control
     - equivalent in 53.5 s
   * - Q4
     - E2 with the AND3's pin moved, against release 1.4's RTL with the probe
       count change alone
     - equivalent in 55.1 s
   * - Q5
     - E2 with E4a's NOR2 alone, against release 1.4's RTL with the running
       state change alone; then the same with the reset held 8 cycles, and
       in the tool's ``reset`` mode
     - no answer: stopped after 660 s, and the two variants after about 4 and
       6 minutes
   * - Q6
     - E4a against the synthesized netlist of the patched RTL
     - no answer, stopped after about 2 minutes
   * - Q7
     - Q1 with a budget of 7,200 s
     - no answer, stopped at 1,620 s when E4a was replaced
   * - Q8
     - ``make eco-equivalence``: trial E4e, whose gate is E4's, against the
       patched RTL
     - no answer (exit 2) at 1,249 s
   * - Q9
     - ``make eco-equivalence`` on the first E4 in SO48
     - no answer (exit 2) at 1,252 s
   * - Q10
     - Q9's job on the first E4 with 8 threads and a budget of 7,200 s
     - no answer (exit 2) at 1,569 s, within the budget: no relation between
       the registers; golden registers of the way disable without a partner
   * - Q11
     - Q9's job against the patched RTL with the running state register
       named ``running``, as in the netlist, and the gated state under
       another name
     - no answer (exit 2) at 2,060 s: every register paired by name, 7,538
       points differ under that pairing (the LRU macro's clock among them)
   * - Q12
     - Q9's job in the tool's ``reset`` mode (both designs compared after the
       reset)
     - no answer (exit 2) at 2,262 s: the running state register without a
       partner, as in Q9
   * - Q13
     - the first E4 against the synthesized netlist of the patched RTL,
       netlist against netlist
     - no answer (exit 2) at 528 s: 217 points differ under the pairing, the
       way disable's hit masks and macro addresses
   * - Q14
     - ``make eco-equivalence`` on E4 in SO53
     - no answer (exit 2) at 1,245 s; the bad case of
       ``make eco-equivalence-selftest`` found different in 45 s

So the tool proves the probe count's change and not the running state's
gate, whatever the gate's form, the job's mode, its budget or the names. Q10
to Q13 ran on the first E4, whose logic is E4's (the two netlists differ in
one scan input's source, which the proof holds at ``scan_en`` = 0). In C1, a simulation outside the repository
drove E2's netlist with E4a's NOR2 and release 1.4's RTL with the running
state change from the same random inputs (Verilator, 200,000 cycles each from
three seeds, with core resets of 1 to 6 cycles about every 600 cycles, random
``mbist_mode`` changes and ring packets) and compared every output, the data
outputs while their valid is high: no difference after start-up (seed 3
showed 7 on ``ring_out_valid`` in cycles 15 to 19, before the ring reset had
settled, in both designs' first cycles). The same netlist against release
1.4's RTL differed in 161 and 216 cycles (``upd_ready``, ``fq_valid`` and
``fq_*`` at core resets), so the comparison sees the change.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - F7
     - E2
     - E4
   * - Setup at SS, 800 MHz, flow's timing
     - +147.2 ps
     - +144.3 ps
     - +144.5 ps
   * - Setup at SS, 900 MHz, flow's timing (``make eco-setup-margin``)
     - +63.2 ps
     - +8.478 ps
     - +8.479 ps
   * - Setup at SS, 800 and 900 MHz, sign-off
     - +146.8, +63.3 ps (SO21, SO22)
     - +142.7, +9.0 ps (0.008971 ns, SO28)
     - +142.4, +9.0 ps (0.008971 ns, SO49, SO50)
   * - Hold at FF, every mode, flow's timing
     - +14.2 ps
     - +13.8 ps
     - +14.5 ps
   * - Spares used
     - none
     - 181
     - 185
   * - GDS layers that differ from F7
     -
     - 12, metal and via only
     - 12, metal and via only (M2 to M7, V1 to V6)
   * - GDS layers that differ from E2
     -
     -
     - 12, metal and via only; 5.6 um2 on M6 the largest

Setup margin
============

``make eco-setup-margin`` reads E2's and E4's worst setup path at 900 MHz,
slow corner, in ``func`` and ``mbist``, each on its layout's final
extraction with the flow's timer, to 0.001 ps (``make eco-setup-timing``,
``build/eco/setup_e2.rpt`` and ``setup_e4.rpt``), and fails when E4's slack
is under E2's. In B1, the first E4 was rebuilt in the working build from
commit 7409bf3's plan script and stage script (routed DEF ``af5ab498…``, as
in SO44): the check failed on it, +8.413 ps against E2's +8.478 ps. On E4 it
passes with +8.479 ps, and its self-test fails a table 0.001 ps under E2 and
stops on a line cut short. The sign-off configuration at 900 MHz holds
sign-off's own figure to at least E2's 0.008971 ns from release 1.4's
sign-off (SO28) as a goal; E4 meets it with 0.008971 ns (SO50).

Sign-off's timing alone (``signoff run signoff/melanite_btb_eco_900.toml
--only timing``) read each layout at 900 MHz: TM1 on E2 (``-D
route=build/eco/route_e2``), 0.008971 ns; TM2 on trial E4f, 0.008970 ns; TM3
on E4, 0.008971 ns.

At 800 MHz sign-off reads +142.4 ps on E4 (SO49), against +142.7 ps on E2
and the first E4. The worst path there is from ``redir_valid`` to the queue
unit's root clock gate, whose cells and loads are E2's; its input budget
counts from the register whose clock arrival lies nearest the mean of all
registers', which on E4 is ``u_full_target.entry_type[34]`` (SO49, and TM2
on trial E4f), 0.5 ps later than E2's ``u_full_target.entry_target[837]``
(TM1). TQ1, a report of that path on E2 and E4 with the flow's timer on
their final extractions, run by hand outside ``make``, gave +144.28 ps on E2
and +144.45 ps on E4, and +146.02 ps on the first E4 (B1), whose reference
register lay 1.6 ps earlier.

Checks
======

* The bench on E4's routed netlist (``make eco-bench-netlist``, Verilator):
  the five way disable runs, ``reset_edge`` and ``mbist_probe`` pass.
* The core reset ECO's plan stops on E2's DEF with one spare moved by a site
  (``make eco-reset-base-selftest``), as the way disable's does on F7's.
* On E4 in the working build: the mask change lists against F7 and E2 (12
  metal and via layers each, no base layer) and their self-test, the
  floorplan and scan check and its bad cases, the scan shift simulation (9 of
  9 chains, at E2's lengths of 865, 866 and 59, and the swapped netlist fails
  with 7), the spares list (185), the clock leaves report of the spare flops, the
  cell figures and their bad cases, and the setup margin check with its
  self-test; in the same ``make -k`` run the four-state reset check, the
  clock gating and gate mutant benches, the bench of the patched RTL and its
  release 1.3 and 1.4 checks, all passed. The two proofs were left to SO53.
* Power at both grades with held and random idle inputs, mask at 0 (PW47 to
  PW50): idle 8.71% and 10.12%, half load 56.10% and 56.81% at 800 MHz;
  8.52% and 9.94%, 56.00% and 56.71% at 900 MHz; the total standard-cell
  power at full load is 2.590 mW, and every group is within its row of the
  ECO's budget.
* SO49 and SO50: SIGNOFF PASS, 29 passed each, figures recorded; SO51 and
  SO52 (release): PASS, 30 passed each (``runs/signoff_r141.rst``).

Failed or unchecked
===================

* The project's equivalence proof gives no answer on E4 (Q9 to Q14), nor
  does the proof of E4's views (SO53); the sign-off command's ``equiv`` and
  ``rtl`` checks prove E4. Both proofs stand in ``signoff/pending``, and
  release 1.4.1 is not signed off while they do.
* Setup at 900 MHz is +9.0 ps in sign-off (0.008971 ns, SO50), E2's figure,
  under release 1.4's +20 ps target.
* Slew at SS stays within its limit by 1.8 ps on ``spare_update_sdfh_2/D``
  (318.2 ps, SO49 and SO50), as on E2; a routing change near that net moved
  it to 323.5 ps in trial E4a.
* The sign-off command has no scan check; it passed E4e, whose chain 1 the
  gate had broken.
* One INVx4 of E2, ``rebuffer267``, which the gate replaces, keeps its input
  and drives nothing.
* In ``mbist`` entry the way and LRU macros take the BIST controller's inputs
  from the second edge after ``mbist_mode`` rises, one edge before the units
  stop. A lookup issued at the third edge reads no way but is counted in
  LOOKUP_COUNT: probe P1, a simulation of the patched RTL outside the
  repository, saw one at the third edge. By the same reading, a table write
  or a hit record in that cycle would be counted in TABLE_WRITE_COUNT or
  HIT_RECORD_COUNT without reaching the macro; P1 did not show those. The
  ports do not show which cycle a lookup is made in, and this ECO leaves it
  as it is; a repair would gate the three count pulses with the synchronized
  mode.
* The queue control's groups have no logic spare left.
