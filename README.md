# Melanite-BTB

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. In every cycle of an 800 or 900 MHz clock it predicts one 32-byte
fetch block from an eight-way, 256-set table whose ways keep only the low bits
of their targets, and queues the prediction in a 64-entry fetch target queue
for fetch and for the instruction prefetcher. It is one flat ASAP7 block,
`melanite_btb`, with 11 SRAM macros, taken through OpenROAD-flow-scripts with
the project's own floorplan, power grid, clock tree and repair scripts.

![layout F7: way macros W0 to W7, the LRU macro and the two queue copies (FQ, PF) labelled, standard cells in grey, port groups in yellow with the cells at the ports highlighted](runs/melanite_btb_overview.png)

This is release 1.4.1: release 1.4 with a repair of the core reset edge and
of PROBE_COUNT, made as a second metal-only ECO on release 1.4's layout E2.
In a core reset every core-domain output now shows its reset value from the
third `clk` edge at which `rst_n` is low, `upd_ready`, `fq_*` and `pf_valid`
at the same edge as `redir_ready` and `ovr_ready`, so no transfer is taken at
the fourth edge of a minimum reset; and PROBE_COUNT counts the probe
transferred at the edge at which `mbist` entry withdraws the offer (interface,
"Reset values of the outputs", "Modes"). The change, layout E4, wires four
more of F7's spare cells in the metal and via layers: a NAND of the units'
running state and the complement of the core reset takes the place of the
inverter at the root of the running state's tree, a spare inverter gives that
complement from the synchronizer's own output, two NAND2 delay one scan
connection for hold, and the probe count's AND3 has one pin moved
(specification, "Release 1.4.1 ECO: core reset edge"; ECO record
`runs/eco_r141.rst`).

Release 1.4, layout E2, added the way disable as a metal-only ECO on release
1.3's layout F7. CONTROL bits 9:2 are `way_disable[7:0]`; a disabled way
never hits and is never a victim, and a branch with no enabled way wide
enough for its target goes to the full-target table, so a way macro that fails
BIST can be taken out of service (integration notes, "Release 1.4: way
disable"). E2 wires 181 of F7's spare cells; because the spare flops near the
ring node lie 80 to 130 um from the hit terms, the lookup and update units
take the mask from a copy one cycle behind, on spare flops beside them
(specification, "Release 1.4 ECO: way disable"; ECO record
`runs/eco_r14.rst`). In E4, as in E2, no cell of F7 is added, removed, moved
or resized. E4 passes the sign-off command at both grades under
`melanite_btb_eco` and `melanite_btb_eco_900`, with the block's limits of
each grade and a frozen table that holds ports, base layers, placement, pins,
pin order and outline to F7's.

**Release 1.4.1 is not signed off.** The project's own proof of E4 against
the patched RTL (`make eco-equivalence`) and the proof in E4's views check
(`make eco-views-check`) give no answer, so no run of `make signoff` can end
with exit 0; both stand in `signoff/pending` with their figures and cause.
The sign-off command's `equiv` and `rtl` checks prove E4 (SO49, SO50). Setup
at 900 MHz stays under release 1.4's +20 ps target at E2's figure, +9.0 ps
(`signoff/pending`).

![layout E4: the routes of the nets rewired by both ECOs in yellow, over the macros; the spares used are marked by role (register, copy, logic, repeater, hold delay)](runs/melanite_btb_eco.png)

The north-east quarter of E2 at four times the scale, with the way disable's register homes, is `runs/melanite_btb_eco_ne.png`.

Release 1.3 is layout F7, which `make` builds from this commit's RTL, flow
and constraints bit for bit (routed DEF `7418766f…`, netlist `a9a2870c…`,
the digests that the way disable ECO checks before it starts), closed at 900 MHz and
signed off at 800 and 900 MHz (`runs/speed_r13.rst`, SO21 to SO26). F7 has 36
groups of spare cells (inverters, NAND2, NOR2, AOI21, OAI21, a scan flop and a
tie cell each), 1.01% of the placed cells. `make` builds release 1.4's E2 on
the way to E4, bit for bit (routed DEF `fe53ccb8…`, netlist `5a975001…`, the
digests that the core reset ECO checks before it starts). Release 1.2 (layout
E1) is built from its own commit, 63fcf31; release 1.1 from 808d15c (layout
F6, commit baa0d5b), and release 1.0.1 from 5879578.

## Targets of release 1.4.1

Runs are named in `runs/runs.rst`. E4 is the core reset ECO's own run, E4a
to E4g its trials, and the first E4 the layout of commit 1c7be26 (routed DEF
`af5ab498…`, SIGNOFF PASS in SO44 to SO47) that kept 64 fs less setup slack
than E2 at 900 MHz (`runs/eco_r141.rst`). SO49 and SO50 are the whole
sign-off of E4 at 800 and 900 MHz with their figures recorded, on layout E4
as `make` builds it from commit 941f3ad (routed DEF `95f22118…`, netlist
`7f2657a5…`), and SO51 and SO52 its release runs (`runs/signoff_r141.rst`).
SO53 is `make signoff` in a new clone of commit 28e3539 with an empty build
folder and an empty HOME: it rebuilt F7, E2 and E4 bit for bit (the digests
above), all four configurations ended SIGNOFF PASS (F7 28, E4 29 passed at
each grade), and F7's own checks passed. Of E4's own checks, two failed, as
listed in `signoff/pending`: the equivalence proof (no answer, exit 2 after
1,245 s, run Q14) and the views check, whose proof gave no answer (exit 2
after 1,241 s), so its self-test was not run. Every other check of E4 passed,
the setup margin check, the proof's bad case, the reset edge runs' release
1.4 check and the bench on E4's netlist among them. It ended with exit 2
after 2 hours 17 minutes (`runs/signoff_r141.rst`).

| Item | Target | 800 MHz (`melanite_btb_eco`) | 900 MHz (`melanite_btb_eco_900`) | Run |
|---|---|---|---|---|
| Sign-off of release 1.4.1 | one `make signoff` with SIGNOFF PASS at every level and every project check passing, exit 0 | **not met**: the sign-off command passes (29 passed); the project's own proofs of E4 give no answer (`signoff/pending`) | the same | SO49, SO50, SO53 |
| Release runs of E4, with the recorded rows | PASS | PASS, 30 passed | PASS, 30 passed | SO51, SO52 |
| Core reset edge and PROBE_COUNT | every core-domain output at its reset value from the third edge of a 4-cycle reset, no transfer at the fourth; a probe taken at the fourth edge of `mbist` entry counted | `reset_edge` and `mbist_probe` pass on the patched RTL in both simulators, on E4's routed netlist and in sign-off's bench and gate simulation; both fail on release 1.4's RTL | the same | `make eco-bench`, `make eco-bench-release14`, `make eco-bench-netlist`, SO49, SO50 |
| Frozen goals | cells added, removed, resized and moved all 0 | 0, 0, 0, 0 (419 nets routed again against F7) | the same | SO49, SO50 |
| Setup at SS, `func` and `mbist` | at least +50 ps (800), +20 ps (900) | +142.4 ps | +9.0 ps (0.008971 ns), **missed**, E2's figure (`signoff/pending`) | SO49, SO50 |
| Setup at 900 MHz against E2 | at least E2's slack | flow's timing +8.479 ps against E2's +8.478 ps; sign-off's goal at E2's 0.008971 ns passes | | `make eco-setup-margin`, SO50 |
| Hold at FF, every mode | at least +10 ps | +14.5 ps | +14.5 ps | SO49, SO50 |
| Equivalence with the patched RTL | proved by the project's proof and the sign-off command | the sign-off command's `equiv` and `rtl` checks prove E4; the project's own proof and the views' proof give **no answer** (`signoff/pending`) | the same | SO49, SO50; Q9 to Q14, SO53 |
| Timing exceptions | no new one | 23, as in release 1.3 | 23 | SO49, SO50 |
| Half-load ratio, held and random idle inputs, mask at 0 | at most 58.0% and 60% | 56.10%, 56.81% | 56.00%, 56.71% | PW47 to PW50 |
| Idle ratio, held and random | at most 15% | 8.71%, 10.12% | 8.52%, 9.94% | PW47 to PW50 |
| Static IR drop | at most 2.4% | 1.59% | 1.78% | SO49, SO50 |
| Max slew at SS | at most 320 ps | 318.2 ps at `spare_update_sdfh_2/D`, as on E2 | the same | SO49, SO50 |
| Port skew | within the limit | 47.2 ps (F7: 31.5 ps) | the same | SO49, SO50 |
| Scan shift, BIST on the final netlist, four-state reset | pass | 9 chains at E2's lengths (865, 866, 59), all 9 shift; gate simulation with `mbist` and the new runs; reset | the same | `make eco-scan-shift`, SO49 and SO50 gatesim, `make eco-xcheck` |
| Mutants of the patched RTL | survivors get better tests | 30 of 30; 19 of 20 in control (96, as in release 1.3) | | SO49 |
| Hand-off | views of E4 for both grades, mask change lists against F7 and E2, integration notes | `make eco-views`; against F7 and against E2, 12 metal and via layers differ (M2 to M7, V1 to V6), no base layer | the same | `make eco-views`, `make mask-changes` |
| CI | also lock and design of both ECO configurations, about 20 minutes | 18 of 18 in 16 min 11 s | | CI11 |

Release 1.4's figures on E2 (SO27 to SO37, PW39 to PW42) are in
`runs/eco_r14.rst` and `runs/signoff_r14.rst`; E4 keeps them where this table
does not give its own.

## Specification targets

Figures are those of F7, and of E4 where the ECOs change them (above).
Figures that touch the SRAMs rest on their
typical-only Liberty and the specification's macro power, so they are
estimates. Bench figures come from SO21's testbench runs (800 MHz) and SO22's
(900 MHz).

| Target | Specification | 800 MHz | 900 MHz | Run |
|---|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | setup slack >= 0 | +146.8 ps at 1.25 ns | +63.3 ps at 1.111 ns | SO21, SO22 |
| Hold, fast corner | slack >= 0 | +14.2 ps in every mode | +14.2 ps | SO21, SO22 |
| Predictions per cycle not taken by a table write | at least 99% | 100.00% | 99.97% | bench `workload` |
| Redirect to first queue entry at the east port | at most 6 cycles | 4 cycles | 4 cycles | bench |
| Table read to next lookup index | 1 cycle | 1 cycle | 1 cycle | bench |
| Static IR drop at full-load power | at most 2.4% (3% at 1.25 times) | 1.59% | 1.78% | SO21, SO22 |
| Idle and half-load standard-cell power | at most 15% and 60% of full load | 7.40%, 8.86%; 55.62%, 56.35% | 7.21%, 8.68%; 55.52%, 56.25% | PW35 to PW38 |
| SLVT cells | at most 35% | 4.79% | 4.79% | `make cell-figures` |
| Placed cells | at most 42,000 (locked) | 28,822 with the spares | the same | SO21 |
| Outline | 1.6:1, 54% starting utilization, die at most 15,850 um2 | die 158.976 x 99.360 um (15,796 um2, 1.600), core 154.656 x 95.040 um | the same | SO21 |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router and 0 DRC violations | the same | SO21 routing, drc |
| Scan chains | full scan | 9 chains, all shift; the 36 spare flops are off the chains | the same | `make scan-shift` |
| MBIST | passes in simulation on the final netlist | passes | passes | gatesim, bench `mbist` |
| Clock at the port registers | skew within the limit | 31.5 ps | 31.5 ps | SO21, SO22 |

The design places about 28,800 cells against the specification's estimate of
about 50,000, with the sizing parameter (`FULL_TARGET_DEPTH`, the depth of
the full-target table) at its largest accepted value of 32, and nothing is
added to reach the estimate (specification, "Size").

## Power

Standard-cell power of F7's routed netlist at the typical corner, from the
gate-level activity of each run at the grade's core clock (`make power-figures
POWER_GRADE=800` and `900`, runs PW35 to PW38). Macro power is the
specification's figure for each macro enabled in every cycle (4 mW for a
256x32, 6 mW for a 256x64 or 64x64 at 800 MHz; 4.5 and 6.75 mW at 900 MHz;
0.3 mW disabled), scaled by its enable rate in the same run, so every figure
that contains it is an estimate.

| Grade | Workload | Idle data inputs | Internal (mW) | Switching (mW) | Leakage (mW) | Standard cells (mW) | Macros (mW, estimate) | Total (mW, estimate) |
|---|---|---|---|---|---|---|---|---|
| 800 MHz | Full load | held | 1.377 | 1.129 | 0.032 | 2.537 | 49.20 | 51.73 |
| 800 MHz | Half load | held | 0.753 | 0.626 | 0.032 | 1.411 | 29.00 | 30.41 |
| 800 MHz | Idle | held | 0.106 | 0.047 | 0.035 | 0.188 | 3.30 | 3.49 |
| 800 MHz | Full load | random | 1.407 | 1.137 | 0.032 | 2.576 | 49.20 | 51.77 |
| 800 MHz | Half load | random | 0.785 | 0.634 | 0.032 | 1.452 | 29.00 | 30.45 |
| 800 MHz | Idle | random | 0.138 | 0.056 | 0.035 | 0.228 | 3.30 | 3.53 |
| 900 MHz | Full load | held | 1.548 | 1.269 | 0.032 | 2.850 | 55.32 | 58.17 |
| 900 MHz | Half load | held | 0.846 | 0.704 | 0.032 | 1.582 | 32.42 | 34.00 |
| 900 MHz | Idle | held | 0.118 | 0.053 | 0.035 | 0.205 | 3.30 | 3.51 |
| 900 MHz | Full load | random | 1.583 | 1.279 | 0.032 | 2.893 | 55.32 | 58.22 |
| 900 MHz | Half load | random | 0.882 | 0.714 | 0.032 | 1.628 | 32.42 | 34.04 |
| 900 MHz | Idle | random | 0.154 | 0.062 | 0.035 | 0.251 | 3.30 | 3.55 |

The sign-off command's own power check, on its workload at the signed-off
period, gave 80.6 mW at 800 MHz (SO21) and 90.4 mW at 900 MHz (SO22), SRAMs
estimated.

## Closed and open

Closed in this release: the core reset edge (every core-domain output and the
registers behind it cleared at the edge of `redir_ready`) and PROBE_COUNT at
`mbist` entry, tested from the interface document (two runs, each failing on
release 1.4's RTL), made on E2 in the metal layers alone with four spares;
the base check against release 1.4's digests; mask change lists against F7
and E2; E4's setup at 900 MHz back to E2's figure, with a check of its own
(`make eco-setup-margin`); both ECO configurations passed by the sign-off
command. Release 1.4.1 is not signed off while the project's proofs of E4
stay open (below). Release 1.4 closed the way disable on F7
(`runs/eco_r14.rst`).

Open:

- Setup at 900 MHz on E4 is +9.0 ps (0.008971 ns, SO50), E2's figure (SO28),
  under the +20 ps target. The worst path is the way disable's: the hit
  masks sit on the lookup loop's side inputs, and the only spare group within
  12 um of the hit terms has seven logic cells for eight ways, so most masks
  lie 21 to 52 um away and share one complement of `lookup_read` over 143 um.
  Trial E3 put five masks in that group and reached +43.5 ps (SO33), but the
  nets that cross the macro rows then lost their stepping stones and max slew
  at SS failed on nine pins, up to 338 ps against 320 ps (SO32, SO33); five
  variants moved the misses without clearing them. A spare group at the hit
  terms would give the margin; it needs a base-layer change
  (`runs/eco_r14.rst`, `signoff/pending`).
- The project's own equivalence proof of E4 with the patched RTL (`make
  eco-equivalence`) gives no answer: the equivalence tool finds no relation
  between the registers for the running state's gate, in every form of the
  gate, with a budget of 7,200 s, with the register named as in the netlist,
  in its reset mode and against the patched RTL's synthesis, while it proves
  the probe count's change and E2 in under a minute (runs Q1 to Q14,
  `runs/eco_r141.rst`). The proof in E4's views check gives no answer for the
  same reason, so `make eco-views-check` fails (SO53). Both stand in
  `signoff/pending`, and no run of `make signoff` can end with exit 0 while
  they do. The sign-off command's `equiv` and `rtl` checks prove E4 (SO49,
  SO50), and the proof's bad case is found different (SO53).
- In `mbist` entry the macros take the BIST controller's inputs one edge
  before the units stop, so a lookup issued at the third edge after
  `mbist_mode` rises reads no way and is still counted in LOOKUP_COUNT (probe
  P1); table writes and hit records in that cycle would be counted in the
  same way. The ports do not show the cycle of a lookup; the repair would
  gate three count pulses with the synchronized mode (design review row 30).
- The running state's worst path keeps +55.0 ps at 900 MHz in the flow's
  timing, against +110.5 ps on E2; the queue control has no logic spare left.
- The sign-off command has no scan check: trial E4e passed it at both grades
  (SO40 to SO43) with scan chain 1 broken through the gate, which the
  project's scan shift simulation and floorplan and scan check found.
- Slew at SS on E4 is within its limit by 1.8 ps (318.2 ps at a copy's
  input, fed over 92 um by one x1 gate, SO49, as on E2); the ECO plans have
  no model of slew, and a routing change near that net gave 323.5 ps in trial
  E4a (SO38, SO39).
- The copy moves the mask one cycle later than the plan, within the window
  that the interface leaves free. E2 uses 181 spares against the plan's 100,
  mostly as inverters on long wires and as hold delay, and leaves few near the
  ring node, the update path and the queue control (integration notes).
- The bench's prediction rate counts lookups (`LOOKUP_COUNT`) against the
  cycles of its window less the table write cycles (`TABLE_WRITE_COUNT`) and
  reads 100% with a way out, and 100.11% at 900 MHz; the hit rate is the
  measure of what a lost way costs. `way_bist` needs the fault hook, which the
  sign-off command's macro models lack, so it runs in the project's bench
  only.
- The clock report leaves out every listed spare flop, the sixteen used ones
  too; `make eco-clock-leaves` reports their clocks. Two new flops take clock
  stubs over 40 um.
- One mutant of the sign-off draw survives in control logic (96, release
  1.0.1's 97), in every configuration: a redirect naming an entry whose
  corrected copy waits for a credit makes the design read that copy again and
  send it a cycle later. The interface leaves that cycle free, so a test that
  caught it would reject a design that meets the interface
  (`signoff/pending`).
- The two grades' timing models of a corner are the same model under two
  library names, since no period or budget enters a model's arcs.
- The bench of release 1.2 does not reach the enable rising right after the
  edge at which a disagreeing override rewrites its corrected entry, where the
  ports could not tell the releases apart, and `resume` catches release 1.1
  only at the first entry that must be probed after the enable rises
  (`doc/testbench.rst`).
- The free-running clock tree is as in release 1.0.1: a chain that delays
  the synchronizers and the ring node to the tree's insertion delay. The
  lookup and queue root branches run in every cycle at both loads, and every
  half-load lookup still loads the alternative address once
  (`runs/power_r11.rst`).
- The power budget by group is F7's own (PW35): F6's budget from release 1.1 was exceeded by seven groups, by 1 to 28 uW, with the total under it (`runs/power_r13.rst`). It holds held-input runs only; with random idle inputs the ratios are checked and the groups are figures. `make power-runs` was not run on F7.
- The probe check takes k from the last line offered, not the read position.
  The way enable rule knows `predict_enable` only from the model. After an
  update to a branch, the agreeing-override check accepts the branch's old or
  new target for 128 cycles. The stage work rule is judged on the RTL as
  written; the sign-off command's mutant runs use a flattened copy without
  units, where it is not.
- The scan shift simulation covers shifting only: no capture cycle, no shift
  timing and no macros.
- The isolation rule of the clock gating runs does not catch a gated net
  driven straight from the data input while the cell stays in place, and the
  monitors find the isolation cells by the RTL's cell.
- The DRC deck of the sign-off command ran on its sample of the die's
  windows, as for F6.
- The band between the macro rows is 10.9 um, not the plan's 25 um
  (specification, "Placement of the units"); it cannot grow within the
  outline (design review row 13).
- Figures of the integration notes that name F6's runs (the latency and
  clock tables of V3, PW31 and PW32) were not measured again on F7.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at 800 MHz and its lock and design checks at 900 MHz and for both
ECO configurations on the patched sources, the four-state
reset check, the clock gating runs with the stage work rule and the clock
gate mutants, synthesis, floorplan and placement with the flow's own stops,
the floorplan and scan check with the spare cells, the equivalence proof of
the placed netlist with the RTL, early sign-off of the placed DEF at both
grades, the seed scan of the mixed runs in Verilator, and the bad case of
each of the project's own checks. It passed 18 of 18 in 16 minutes 26 seconds on a clean clone of commit 1c7be26 with an empty HOME and no other environment than the search path, beside the sign-off work of E4 (run CI10); its steps are those of the final commit.

`make signoff` in a new clone with an empty build folder and an empty HOME
builds everything, F7, the ECO E2 on it and the ECO E4 on E2, runs the whole
sign-off of F7 at both grades side by side, then that of E4 beside F7's own
checks, and then E4's own checks. Other targets:

| Target | What it does |
|---|---|
| `make` | the netlist, layout, GDS, views and pictures |
| `make signoff` | all of the above, the whole sign-off of both configurations and the project's own checks |
| `make signoff-release` | the sign-off command's release runs at both grades |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make bench-clock-gating` | the idle, half, full-load and update runs with the clock gate, macro clock, way enable and isolation monitors, and each gate's open fraction |
| `make bench-gate-mutants` | each clock gate's enable held open or cut short, and bad cases of the monitors' counts and way enable rule, which the monitors or the bench must catch |
| `make bench-seeds`, `make bench-seeds-sim` | the mixed runs over seeds 1 to 1000, in Verilator and in the simulator |
| `make model` | the Murphi models of the east link (outside CI, about six minutes) |
| `make views` | GDS, LEF, netlist and SPEF, and for each grade Liberty at SS, TT and FF and SDC for each mode, under `build/route/views/` |
| `make views-check`, `make views-figures` | the views compared with the routed database; pin, strap and clock figures for integration |
| `make eco` | a timing ECO round on the routed database after the final stage (the routed hold repair runs in the detailed-route stage itself) |
| `make power-ratios`, `make power-ratios-grades` | idle and half-load standard-cell power, by clock branch and cell kind against the budget (`POWER_GRADE=800` or `900`, `POWER_INPUTS=random` for random idle inputs); both grades with both stimuli |
| `make power-figures`, `make power-runs` | power of the three workloads with the macro estimate; every bench run's power against the full-load run |
| `make clock-report` | clock insertion and skew at the registers, port registers and macros |
| `make place-timing`, `make cts-timing`, `make final-timing` | path groups after placement and after the tree; the flow's final timing of both grades in every mode and corner |
| `make scan-shift`, `make cell-figures`, `make cells-by-unit` | the scan shift simulation through every chain; placed cells, SLVT share and outline; synthesized cells by unit |
| `make eco-gds`, `make eco-views` | the way disable ECO E2 on F7's routed database and the core reset ECO E4 on E2's (each stage's plan, the stage, final report, GDS, DEF and netlist), and E4's views |
| `make signoff-eco`, `make signoff-eco-record`, `make signoff-eco-release` | the whole sign-off of E4 at both grades; the same with the figures recorded; its release runs, which compare with the record |
| `make eco-layout-checks` | every project check of E4: the spares used, both base checks' bad cases, the floorplan and scan check with its bad cases, the mask change lists and their self-test, the proof against the patched RTL, the clock leaves, clock report, cell figures, scan shift, power, views, path reports at the points of both ECOs, and the bench runs on the patched RTL, on release 1.3's and 1.4's RTL and on E4's netlist |

`build/` may be a link to a cache folder. Each stage reruns when the content
of its inputs changes.

## Needed tools

The sign-off command `signoff` (its checks are the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 and GNU patch. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are
listed in `tools/README.rst`; every file that names them is in `tools/`. The
Murphi models need Rumur (Debian package `rumur`), which `make model`
installs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, macros, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the register-file macro, the clock gate and the isolation cell, and a fault hook for BIST tests |
| `model/` | the reference model and the Murphi protocol models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC by mode, and the speed grades' period and budgets |
| `flow/` | flow configuration and the floorplan, spare cell, power grid, scan, clock tree, routing and ECO scripts |
| `eco/` | the way disable and core reset ECOs: the RTL and bench patches, the stage and its reports, release 1.3's and 1.4's digests, the spares used, and the ECO configurations' design files |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations of both grades for F7 (their design files are `design.json` and `design_900.json`) and for E4, locked limits, power budgets and open items |
| `doc/` | specification, interface, integration notes, design review, testbench |
| `runs/` | table of runs, run records, layout pictures, recorded sign-off figures |
| `tests/` | the project's own test inputs and bad cases |
| `tools/` | everything that names a particular tool |
