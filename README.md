# Melanite-BTB

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. In every cycle of an 800 MHz clock it predicts one 32-byte
fetch block from an eight-way, 256-set table whose ways keep only the low bits
of their targets, and queues the prediction in a 64-entry fetch target queue
for fetch and for the instruction prefetcher. It is one flat ASAP7 block,
`melanite_btb`, with 11 SRAM macros, taken through OpenROAD-flow-scripts with
the project's own floorplan, power grid, clock tree and repair scripts.

![layout F6: way macros W0 to W7, the LRU macro and the two queue copies (FQ, PF) labelled, standard cells in grey, port groups in yellow with the cells at the ports highlighted](runs/melanite_btb_overview.png)

This is the main line after release 1.2. Release 1.2 corrected the two
faults of the prefetcher's read position that release 1.1 left open (design
review rows AC and AD) as a functional ECO on release 1.1's routed database:
a redirect or override accepted while the prefetcher is behind the live
window no longer passes over the live entries it has not read, and when
`prefetch_enable` rises in the cycle after a rewind accepted while it was
low, no entry written while it was low is probed.

That correction is now in the RTL (`btb_prefetch`), and its two runs,
`behind` and `resume`, are runs of the testbench; `runs/eco_r12.rst` keeps
the record that both failed on release 1.1's RTL. The ECO configuration is
retired from the main line. Release 1.2 (layout E1) is built from its own
commit, 63fcf31, whose figures come from the content of commit 7b639d0 (run
SO20: SIGNOFF PASS for F6 and for E1 in a new clone). Release 1.1 is built
from its own commit, 808d15c (layout F6, commit baa0d5b), and release 1.0.1
from 5879578. The tables below are release 1.2's, on E1; a layout built by
`make` from this commit has not been signed off.

## Targets of release 1.2

Runs are named in `runs/runs.rst`. E1 is the ECO, SO13 the sign-off of its
layout and timing, PW33 and PW34 the power-ratio runs of E1 with held and
random idle data inputs, SO20 the whole sign-off in a new clone, SO17 the
record run and SO18 the release run.

| Item | Release 1.1 (F6) | Target | Release 1.2 (E1) | Run |
|---|---|---|---|---|
| Read position after a rewind, behind the window and with the enable low | departs from the interface (rows AC, AD) | as the interface states | `behind` and `resume` pass; both fail on release 1.1's RTL | `make eco-bench`, `make eco-bench-release11` |
| Sign-off | SIGNOFF PASS (SO11) | PASS for `melanite_btb` and `melanite_btb_eco`, release run PASS on the ECO | both PASS, every project check passes, exit 0; release run PASS (30 passed) | SO20, SO18 |
| Cells moved, added, removed | n/a | 0 moved, at most 90 added | 0, 45, 27 | SO13 |
| Setup at SS (func, mbist), hold at FF | +61.1 ps, +14.0 ps | at least +50 ps and +10 ps, no new exception | +61.1 ps, +14.0 ps | SO13 |
| Half-load ratio, held and random idle inputs | 55.22%, 55.97% | at most 58.0% and 60.0%, within 0.5 points of F6 | 55.41%, 56.16% | PW33, PW34 |
| Idle ratio, held and random | 6.29%, 7.80% | at most 15%, within 0.5 points | 6.32%, 7.84% | PW33, PW34 |
| Clock gating runs with the work rule, gate mutants | pass, 53 caught | pass on the patched RTL | pass, 53 caught, 0 missed | `make eco-bench-clock-gating`, `make eco-bench-gate-mutants` |
| Scan shift, BIST on the final netlist, four-state reset | pass | pass on E1 (reset on the patched RTL) | 9 chains shift; gate simulation of every run, `mbist` too, passes on both netlists; reset passes | `make eco-scan-shift`, SO20 gatesim, `make eco-xcheck` |
| IR, DRC, LVS, layers, outline, cells, SLVT | as locked | the locked limits | met: IR 1.59%, 0 DRC, 29,425 cells | SO13 |
| Views' read-back against sign-off's setup at SS | 9.7 ps below | find the cause, close it or state it | 0.1 ps below (+61.0 against +61.1 ps) | V4 |
| CI | 16 checks, 17 minutes | also lock, design and bench of the ECO configuration, about 20 minutes | 18 of 18 in 21 min 39 s | CI5 |

## Specification targets

Figures of release 1.2 are those of E1. Figures that touch the SRAMs rest on
their typical-only Liberty and the specification's macro power, so they are
estimates. Bench figures come from SO20's testbench runs on the patched RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.25 ns, setup slack >= 0 | +61.1 ps (func, mbist) | SO20 |
| Hold, fast corner | slack >= 0 | +14.0 ps in every mode | SO20 |
| Predictions per cycle not taken by a table write | at least 99% | 100.00% | SO20 bench `workload` |
| Redirect to first queue entry at the east port | at most 6 cycles | 4 cycles | SO20 bench |
| Table read to next lookup index | 1 cycle | 1 cycle | SO20 bench |
| Static IR drop at full-load power | at most 2.4% (3% at 1.25 times) | 1.59% on the worse rail | SO20 |
| Idle standard-cell power | at most 15% of full load | 6.32% with data inputs held while invalid, 7.84% with random values there | PW33, PW34 |
| Half-load standard-cell power | at most 60% of full load | 55.41% held, 56.16% random | PW33, PW34 |
| SLVT cells | at most 35% | 3.7% | E1, `make eco-cell-figures` |
| Placed cells | at most 42,000 (locked) | 29,425 | SO20, `make eco-cell-figures` |
| Outline | 1.6:1, 54% starting utilization, die at most 15,850 um2 | die 158.976 x 99.360 um (15,796 um2, 1.600), core 154.656 x 95.040 um | SO20 |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router and 0 DRC violations | SO20 routing, drc |
| Scan chains | full scan | 9 chains, all shift | `make eco-scan-shift` in SO20 |
| MBIST | passes in simulation on the final netlist | passes | SO20 gatesim, bench `mbist` |
| Clock at the port registers | skew within the limit | port skew 34.0 ps at SS (limit 62.5 ps) | SO20 |

The design places about 29,400 cells against the specification's estimate of
about 50,000, with the sizing parameter (`FULL_TARGET_DEPTH`, the depth of
the full-target table) at its largest accepted value of 32, and nothing is
added to reach the estimate (specification, "Size").

## Power

Standard-cell power of the routed netlist of F6 at the typical corner, from
the gate-level activity of each bench run (`make power-figures`, runs PW31 and
PW32). Macro power is the specification's figure for each macro (4 mW for a
256x32, 6 mW for a 256x64 or 64x64 enabled in every cycle, 0.3 mW disabled),
scaled by its enable rate in the same run, so every figure that contains it
is an estimate.

| Workload | Idle data inputs | Internal (mW) | Switching (mW) | Leakage (mW) | Standard cells (mW) | Macros (mW, estimate) | Total (mW, estimate) |
|---|---|---|---|---|---|---|---|
| Full load | held | 1.334 | 1.136 | 0.028 | 2.497 | 49.20 | 51.69 |
| Half load | held | 0.720 | 0.631 | 0.028 | 1.379 | 29.00 | 30.37 |
| Idle | held | 0.083 | 0.045 | 0.030 | 0.157 | 3.30 | 3.46 |
| Full load | random | 1.365 | 1.144 | 0.028 | 2.537 | 49.20 | 51.73 |
| Half load | random | 0.752 | 0.640 | 0.028 | 1.420 | 29.00 | 30.42 |
| Idle | random | 0.115 | 0.053 | 0.030 | 0.198 | 3.30 | 3.50 |

## Closed and open

Closed in this release: the prefetcher's read position after a rewind with
the enable low and after falling behind (rows AC and AD), with the probe
check's exemptions for them removed, and the views' read-back against the
sign-off command's timing. Release 1.1's closures hold on E1: timing in every
mode and corner, routing and DRC, IR drop, the half-load and idle ratios, the
SLVT share, the cell count and the outline under the locked limits, scan
shift, four-state reset, the clock gating work rule and the gate mutants.

Open:

- One mutant of release 1.1's sign-off draw survives in control logic (96,
  release 1.0.1's 97): a redirect naming an entry whose corrected copy waits
  for a credit makes the design read that copy again and send it a cycle
  later. The interface leaves that cycle free, so a test that caught it would
  reject a design that meets the interface (`signoff/pending`). The ECO
  configuration's draw gives the same survivors, and at its release bars the
  bench alone also leaves mutant 10, a way gate's test enable stuck at 1,
  which only the clock gating runs catch (SO16).
- The ECO changes the base layers, because release 1.1's layout has no spare
  cells (`runs/eco_r12.rst`).
- The bench of release 1.2 does not reach the enable rising right after the
  edge at which a disagreeing override rewrites its corrected entry, where the
  ports could not tell the releases apart, and `resume` catches release 1.1
  only at the first entry that must be probed after the enable rises
  (`doc/testbench.rst`).
- The free-running clock tree (0.097 mW at every load) is as in release
  1.0.1: a chain that delays the synchronizers and the ring node to the
  tree's insertion delay. The lookup and queue root branches run in every
  cycle at both loads, and every half-load lookup still loads the alternative
  address once (`runs/power_r11.rst`).
- The power budget holds each group to its F6 figure with held inputs. With
  random idle inputs, `make power-ratios POWER_INPUTS=random` meets both
  ratios but reports the logic group over that budget, which is the port
  buffers' switching.
- The probe check takes k from the last line offered, not the read position.
  The way enable rule knows `predict_enable` only from the model. After an
  update to a branch, the agreeing-override check accepts the branch's old or
  new target for 128 cycles. The stage work rule is judged on the RTL as
  written; the sign-off command's mutant runs use a flattened copy without
  units, where it is not.
- Half-load and idle figures of the hand-off depend on the bench's idle data
  inputs (held or random), and `redirect`'s busiest 1,000 cycles draw 0.5 mW
  more macro power by the estimate than the full-load run on F4
  (`runs/power_runs.rst`, PW10).
- The scan shift simulation covers shifting only: no capture cycle, no shift
  timing and no macros.
- The isolation rule of the clock gating runs does not catch a gated net
  driven straight from the data input while the cell stays in place, and the
  monitors find the isolation cells by the RTL's cell.
- The DRC deck of the sign-off command ran on a sample of 36 of the die's 160
  windows.
- The flow's own final report still times with the flow's extraction, 9.7 ps
  below sign-off's setup at SS. The views no longer do.
- The band between the macro rows is 10.9 um, not the plan's 25 um, and the
  loop's worst wire is 121 um, not 80 um (specification, "Placement of the
  units").

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state reset check,
the clock gating runs with the stage work rule and the clock gate mutants,
synthesis, floorplan and placement with the flow's own stops, the floorplan
and scan check, the equivalence proof of the placed netlist with the RTL,
early sign-off on the placed DEF, the seed scan of the mixed runs in
Verilator, and the bad case of each of the project's own checks. It passed 18 of 18 in 21 minutes 39 seconds on a clean clone of commit
767c8e5 with an empty HOME (run CI5).

`make signoff` in a new clone with an empty build folder and an empty HOME
builds everything, runs the whole sign-off and the project's own checks.
Other targets:

| Target | What it does |
|---|---|
| `make` | the netlist, layout, GDS, views and pictures |
| `make signoff` | all of the above, the whole sign-off and the project's own checks |
| `make signoff-release` | the sign-off command's release run |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make bench-clock-gating` | the idle, half, full-load and update runs with the clock gate, macro clock, way enable and isolation monitors, and each gate's open fraction |
| `make bench-gate-mutants` | each clock gate's enable held open or cut short, and bad cases of the monitors' counts and way enable rule, which the monitors or the bench must catch |
| `make bench-seeds`, `make bench-seeds-sim` | the mixed runs over seeds 1 to 1000, in Verilator and in the simulator |
| `make model` | the Murphi models of the east link (outside CI, about six minutes) |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC for each mode under `build/route/views/` |
| `make views-check`, `make views-figures` | the views compared with the routed database; pin, strap and clock figures for integration |
| `make eco` | a timing ECO round on the routed database after the final stage (the routed hold repair runs in the detailed-route stage itself) |
| `make power-ratios` | idle and half-load standard-cell power, by clock branch and cell kind against the budget (`POWER_INPUTS=random` for random idle inputs) |
| `make power-figures`, `make power-runs` | power of the three workloads with the macro estimate; every bench run's power against the full-load run |
| `make clock-report` | clock insertion and skew at the registers, port registers and macros |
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
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and the floorplan, power grid, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, power budget and open items |
| `doc/` | specification, interface, integration notes, design review, testbench |
| `runs/` | table of runs, run records, layout pictures, recorded sign-off figures |
| `tests/` | the project's own test inputs and bad cases |
| `tools/` | everything that names a particular tool |
