# Melanite-BTB

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. In every cycle of an 800 or 900 MHz clock it predicts one 32-byte
fetch block from an eight-way, 256-set table whose ways keep only the low bits
of their targets, and queues the prediction in a 64-entry fetch target queue
for fetch and for the instruction prefetcher. It is one flat ASAP7 block,
`melanite_btb`, with 11 SRAM macros, taken through OpenROAD-flow-scripts with
the project's own floorplan, power grid, clock tree and repair scripts.

![layout F7: way macros W0 to W7, the LRU macro and the two queue copies (FQ, PF) labelled, standard cells in grey, port groups in yellow with the cells at the ports highlighted](runs/melanite_btb_overview.png)

This is release 1.3: a 900 MHz speed grade on a new layout, F7, which holds
release 1.2's correction of the prefetcher's read position in its RTL and
carries spare cells for later metal-only fixes. The chip's clock plan sets
the core clock at one eighth of the DDR transfer rate, so a DDR5-7200 part
runs the core at 900 MHz (1.111 ns). F7 is closed at 900 MHz and signed off
under two configurations: `melanite_btb` at the specification's 800 MHz
limits and `melanite_btb_900` at the locked 900 MHz limits, with the same
function, macros, outline, modes and ports. Each port budget keeps its share
of the period, rounded up to a whole picosecond, and the constraints take the
grade's figures from one table (specification, "Speed grades").

Release 1.2's layout missed 900 MHz by 77.9 ps on the lookup unit's program
counter increment. Synthesis for the 1.111 ns clock and the flow's sizing
and threshold-voltage repair closed every path group with no RTL change
(`runs/speed_r13.rst`). F7 has 36 groups of spare cells (inverters, NAND2,
NOR2, AOI21, OAI21, a scan flop and a tie cell each), 1.01% of the placed
cells, fixed before global placement and kept off the scan chains
(integration notes, "Spare cells").

![layout F7: standard cells in grey, spare groups coloured by region: spread over the core (green), beside the prefetcher (cyan), the update path (magenta) and the queue control (blue)](runs/melanite_btb_spares.png)

Figures come from the content of commit 828dd9b, whose design, flow and
checks are those of the later commits (they change records and documents).
`make signoff` in a new clone of it with an empty build folder and an empty
HOME (SO26, 61 minutes) rebuilt F7 bit for bit (routed DEF `7418766f…`,
netlist `a9a2870c…`), ended SIGNOFF PASS for `melanite_btb` and for
`melanite_btb_900` (28 passed each), passed every project check of both
grades and exited 0. SO25, the same command on commit 95c54ca, rebuilt
F7 with the same results, passed both whole sign-offs (SIGNOFF PASS, 28
passed each) and every project check but the clock report, which stopped at
the first spare flop, whose clock pin is tied low; 828dd9b leaves the listed
spares out of that report. The release runs at both grades (SO23, SO24) ended
SIGNOFF PASS with 29 checks passed each.

Release 1.2 (layout E1, an ECO of release 1.1's layout) is built from its own
commit, 63fcf31 (figures of commit 7b639d0, run SO20); `runs/eco_r12.rst`
keeps the record that the read position runs `behind` and `resume` failed on
release 1.1's RTL. Release 1.1 is built from its own commit, 808d15c (layout
F6, commit baa0d5b), and release 1.0.1 from 5879578.

## Targets of release 1.3

Runs are named in `runs/runs.rst`. SO21 and SO22 are the whole sign-off of F7
at 800 and 900 MHz with their figures recorded, SO23 and SO24 the release
runs, SO26 the whole sign-off in a new clone, and ST0 to ST2 the
trials of the speed record.

| Item | Target | 800 MHz (`melanite_btb`) | 900 MHz (`melanite_btb_900`) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, every project check, exit 0 | PASS, 28 passed | PASS, 28 passed | SO21, SO22, SO26 |
| Release run, with the recorded rows | PASS at both grades | PASS, 29 passed | PASS, 29 passed | SO23, SO24 |
| Setup at SS, `func` and `mbist` | at least +50 ps (800), +20 ps (900) | +146.8 ps | +63.3 ps | SO21, SO22 |
| Hold at FF, every mode | at least +10 ps | +14.2 ps | +14.2 ps | SO21, SO22 |
| Timing exceptions | none new, each with its reason | 23, as in release 1.2 | 23, the same | SO21, SO22 |
| Flow's own final setup against sign-off's | within a few ps (release 1.2: 9.7 ps below) | +147.2 against +146.8 ps | +63.2 against +63.3 ps | `make final-timing`, SO21, SO22 |
| Half-load ratio, held and random idle inputs | at most 58.0% and 60% | 55.62%, 56.35% | 55.52%, 56.25% | PW35 to PW38 |
| Idle ratio, held and random | at most 15% | 7.40%, 8.86% | 7.21%, 8.68% | PW35 to PW38 |
| Full-load power (standard cells, with SRAMs estimated) | reported | 2.537 mW (51.73 mW) | 2.850 mW (58.17 mW) | PW35 to PW38 |
| Static IR drop at full-load power | at most 2.4% | 1.59% | 1.78% | SO21, SO22 |
| SLVT share | at most 35% | 4.79% | 4.79% | `make cell-figures` |
| Placed cells | at most 42,000 | 28,498 and 324 spares (28,822 counted by sign-off) | the same | `make cell-figures`, SO21 |
| Outline, layers | die at most 15,850 um2, 1.6:1; M1 to M7 | 15,796 um2, 1.600; 0 DRC | the same | SO21, SO22 |
| Port skew | within the limit | 31.5 ps | 31.5 ps | SO21, SO22 |
| Scan shift, BIST on the final netlist, four-state reset | pass | 9 chains shift; gate simulation of every run, `mbist` too, passes on both netlists; reset passes | the same, at 1.111 ns | SO26 (`make scan-shift`, `make xcheck`), SO21 and SO22 gatesim |
| Clock gating runs with the work rule, gate mutants | pass | pass, 53 caught, 0 missed | RTL checks, grade-free | SO26 (`make bench-clock-gating`, `make bench-gate-mutants`) |
| Spare cells | about 1%, spread, denser near the prefetcher, update path and queue control; held by the floorplan and scan check, which fails on a spare dropped from the list | 288 spares and 36 tie cells, 1.01%; every row site within 27.3 um of each kind | the same layout | `make check-floorplan`, `make check-floorplan-selftest` |
| Hand-off views | Liberty and SDC for each grade and mode | GDS, LEF, netlist and SPEF shared; Liberty at SS, TT, FF and SDC for `func`, `mbist`, `shift` per grade; models within 0.66 ps of the routed block | GDS, LEF, netlist and SPEF shared; Liberty at SS, TT, FF and SDC for `func`, `mbist`, `shift` per grade; models within 0.66 ps of the routed block | V5 |
| CI | also lock and design at 900 MHz, `--early` on both, about 20 minutes | 17 of 17 in 23 min 45 s, with a whole sign-off running beside it | | CI7 |

## Specification targets

Figures are those of F7. Figures that touch the SRAMs rest on their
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

Closed in this release: the read position fix of release 1.2 is in the RTL
and its runs in the testbench; the 900 MHz grade on F7, with no RTL change,
signed off with the 800 MHz grade on the same layout; constraints set per
grade from one table; spare cells for metal-only fixes, held by the
floorplan and scan check; the flow's own final timing now agrees with
sign-off's (0.4 ps at 800 MHz, 0.1 ps at 900 MHz), where release 1.2's read
9.7 ps low; views and power at both grades.

Open:

- One mutant of the sign-off draw survives in control logic (96, release
  1.0.1's 97), in both configurations: a redirect naming an entry whose
  corrected copy waits for a credit makes the design read that copy again and
  send it a cycle later. The interface leaves that cycle free, so a test that
  caught it would reject a design that meets the interface
  (`signoff/pending`). At the release bars the bench alone also leaves mutant
  10, a way gate's test enable stuck at 1, which only the clock gating runs
  catch (SO23, SO24).
- The spare flops have their clock tied low, so a fix that uses one must wire
  its clock pin to a leaf of the `clk` tree, which adds load and skew and has
  not been tried. The spare list has no column for used spares, so the first
  metal fix must extend the list and the floorplan check. One spread group
  lies in the band between the macro rows. The check finds the prefetcher,
  update and queue cells by their instance names.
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
checks at 800 MHz and its lock and design checks at 900 MHz, the four-state
reset check, the clock gating runs with the stage work rule and the clock
gate mutants, synthesis, floorplan and placement with the flow's own stops,
the floorplan and scan check with the spare cells, the equivalence proof of
the placed netlist with the RTL, early sign-off of the placed DEF at both
grades, the seed scan of the mixed runs in Verilator, and the bad case of
each of the project's own checks. It passed 17 of 17 in 23 minutes 45 seconds on a clean clone of commit 95c54ca with an empty HOME, while the whole sign-off SO25 ran beside it (run CI7); its steps are those of the final commit.

`make signoff` in a new clone with an empty build folder and an empty HOME
builds everything, runs the whole sign-off at both grades side by side, and
then the project's own checks. Other targets:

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
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations of both grades (their design files are `design.json` and `design_900.json`), locked limits, power budget and open items |
| `doc/` | specification, interface, integration notes, design review, testbench |
| `runs/` | table of runs, run records, layout pictures, recorded sign-off figures |
| `tests/` | the project's own test inputs and bad cases |
| `tools/` | everything that names a particular tool |
