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
script of E2's stage) on E2; the stage takes 6 seconds.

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
  ``net2326``, the chain's ungated net of the same polarity behind the
  register's buffer, 5 um away (37.6 ps of hold at the fast corner).
* After the routing, one scan connection of E2,
  ``u_ring_node.event_count[135]$_DFFE_PP_/SI``, had 14.9 ps of hold at the
  fast corner, under the stage's 15 ps; a pair of NAND2 of a spread group
  (``spare_core_nand2_14``, ``spare_core_nand2_15``) delays it to 94.9 ps.

Ten nets were routed again in the stage and four more in its hold round.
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
     - +59.9
     - +198.9
     - ``u_lookup_gate.u_icg/ENA``
   * - Complement of the core reset
     - +87.3
     - +226.3
     - ``u_lookup_gate.u_icg/ENA``
   * - Probe count term
     - +776.7
     - +915.7
     - ``u_prefetch.count_probe``

Hold through the points at the fast corner is at least +78.9 ps. The running
state's worst path had +110.5 ps at 900 MHz on E2; it ends at the root clock
gate of the lookup unit, whose enable is checked at a clock 22.6 ps from the
clock port.

Trials
======

Five earlier plans of this stage were built and timed in the flow, and the
last of them signed off; the path reports and the project's checks gave the
cause of each miss, and each next plan answered it.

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
   * - E4
     - E4e with that scan input on the ungated net
     - +8.4 ps (the lookup loop's path); the running state's worst path
       +59.9 ps
     - met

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
     - ``make eco-equivalence`` on E4 in SO48
     - no answer (exit 2) at 1,252 s

So the tool proves the probe count's change and not the running state's
gate, whatever the gate's form. In C1, a simulation outside the repository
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
     - +146.0 ps
   * - Setup at SS, 900 MHz, flow's timing
     - +63.2 ps
     - +8.5 ps
     - +8.4 ps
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
     - 12, metal and via only; 7.5 um2 on M6 the largest

Checks
======

* The bench on E4e's routed netlist (``make eco-bench-netlist``, Verilator):
  the five way disable runs, ``reset_edge`` and ``mbist_probe`` pass; SO48
  repeats it on E4.
* The core reset ECO's plan stops on E2's DEF with one spare moved by a site
  (``make eco-reset-base-selftest``).
* On E4 in the working build: the mask change lists against F7 and E2 (12
  metal and via layers each, no base layer) and their self-test, the
  floorplan and scan check and its bad cases, the scan shift simulation (9 of
  9 chains, and the swapped netlist fails with 7), and the spares list (185).
* Power at both grades with held and random idle inputs, mask at 0 (PW43 to
  PW46): idle 8.71% and 10.12%, half load 56.10% and 56.80% at 800 MHz;
  8.52% and 9.94%, 56.00% and 56.71% at 900 MHz. The total standard-cell
  power at full load, 2.591 mW, was 1 uW over E2's budget; the total is
  re-based in ``signoff/power_budget_eco.txt``, and every group is within its
  row.
* SO44 and SO45: SIGNOFF PASS, 29 passed each; SO46 and SO47 (release): PASS,
  30 passed each (``runs/signoff_r141.rst``).

Failed or unchecked
===================

* The project's equivalence proof gives no answer on E4 (Q9), nor does the
  proof of E4's views (SO48); the sign-off
  command's proofs stand for it.
* Setup at 900 MHz is +8.9 ps in sign-off (SO45), as on E2 (+9.0 ps), under
  release 1.4's +20 ps target.
* Slew at SS stays within its limit by 1.8 ps on ``spare_update_sdfh_2/D``
  (318.2 ps, SO44 and SO45), as on E2; a routing change near that net moved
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
