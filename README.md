# Melanite-BTB

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. In every cycle of an 800 MHz clock it predicts one 32-byte
fetch block from an eight-way, 256-set table whose ways keep only the low bits
of their targets, and queues the prediction in a 64-entry fetch target queue
for fetch and for the instruction prefetcher. It is one flat ASAP7 block,
`melanite_btb`, with 11 SRAM macros, taken through OpenROAD-flow-scripts with
the project's own floorplan, power grid, clock tree and repair scripts.

![layout F6: way macros W0 to W7, the LRU macro and the two queue copies (FQ, PF) labelled, standard cells in grey, port groups in yellow with the cells at the ports highlighted](runs/melanite_btb_overview.png)

This is release 1.1, a power release of the design of release 1.0.1. It
recovers half-load power at its causes in the RTL's clock gating and in the
layout, and lays the block out again as layout F6 in the same outline. The
ports behave exactly as before: the testbench, the reference model and the
power harness are those of release 1.0.1. The figures come from the content
of commit baa0d5b, whose layout `make` rebuilds bit for bit (run SO11 in a new
clone gives the same routed DEF and netlist as F6). `make signoff` in a new
clone with an empty build folder and an empty HOME (SO11) ended with SIGNOFF
PASS and every project check passing, and so did the release run of the
sign-off command on that build (SO12, `runs/signoff_so11.rst`). Release 1.0.1
is built from its own commit, 5879578.

Changes from release 1.0.1, each with its design review row:

- The lookup unit's command, valid and count bits run on the unit clock, so
  the issue and result stage gates open only when their data registers load
  (issue gate 1.000 to 0 of the half-load cycles, result gate 1.000 to
  0.500), and a resumed lookup is issued from one alternative address
  instead of copying it three times (rows O, Q and AF).
- The prefetch copy's read port has a gate of its own, so its read data
  holds between reads; the probe gate opens only for a probe, and the held
  line loads only while a probe waits. The full-target bank gate opens for a
  clear only when the clear finds its branch (rows AB and R).
- The prefetch root gate opens for a returned line only when it is loaded or
  held; the queue root no longer waits open through an override's lookup
  (rows AG to AI).
- Every clock gate now passes the clock gating monitors' work rule, which is
  on in the sign-off configuration's extra bench. New and changed gates have
  stuck-open and seldom-open gate mutants, all 53 caught (run GM3).
- The isolation cells stand at their pins with hold repair behind them, hold
  repair first uses the hold delay cells, the macro gates have drivers of
  their own, and the detailed-route stage repairs the routed block's hold on
  extracted wires (`runs/flow_power_r11.rst`, `runs/power_r11.rst`).
- A bench run now also fails on a failed assertion or a nonzero exit status
  of the simulator.

## Targets of release 1.1

Runs are named in `runs/runs.rst`. PW31 and PW32 are the power-ratio runs of
F6 with held and random idle data inputs, SO11 the whole sign-off in a new
clone, CG3 and GM3 the clock gating runs and gate mutants.

| Item | Release 1.0.1 (F5) | Target | Release 1.1 (F6) | Run |
|---|---|---|---|---|
| Half-load ratio, idle data inputs held | 59.98% | at most 58.0% | 55.22% (1.379 of 2.497 mW) | PW31 |
| Half-load ratio, random idle inputs | 63.57% | at most 60.0% | 55.97% (1.420 of 2.537 mW) | PW32 |
| Idle ratio, held and random | 5.67%, 13.77% | at most 15%, not worse by more than a point | 6.29%, 7.80% | PW31, PW32 |
| Clock gating work rule | fails on two gates | every gate, on in the sign-off extra bench | every gate within its work | CG3, SO11 |
| Setup at SS, func and mbist | +57.0 ps | at least +50 ps, no new exception | +61.1 ps (+836 ps in shift) | SO11 |
| Hold at FF, every mode | +11.4 ps | at least +10 ps | +14.0 ps | SO11 |
| Way macros' clock after the lookup loop's registers (SS) | 53 to 66 ps after all registers' mean | near F4's 9 to 34 ps | 3 to 13 ps after the loop registers' mean (52 to 62 ps after all registers' mean, because the loop sits at the end of the lookup root branch) | F6, `make clock-report` |
| Outline, utilization, IR drop, SLVT, cells, layers, DRC | as locked | unchanged limits | met (below) | SO11 |

## Specification targets

Figures that touch the SRAMs rest on their typical-only Liberty and the
specification's macro power, so they are estimates. Bench figures come from
SO11's testbench runs on the RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.25 ns, setup slack >= 0 | +61.1 ps (func, mbist) | SO11 |
| Hold, fast corner | slack >= 0 | +14.0 ps in every mode | SO11 |
| Predictions per cycle not taken by a table write | at least 99% | 100.00% | SO11 bench `workload` |
| Redirect to first queue entry at the east port | at most 6 cycles | 4 cycles | SO11 bench |
| Table read to next lookup index | 1 cycle | 1 cycle | SO11 bench |
| Static IR drop at full-load power | at most 2.4% (3% at 1.25 times) | 0.97% (VDD), 1.59% (VSS) | SO11 |
| Idle standard-cell power | at most 15% of full load | 6.29% with data inputs held while invalid, 7.80% with random values there | PW31, PW32 |
| Half-load standard-cell power | at most 60% of full load | 55.22% held, 55.97% random | PW31, PW32 |
| SLVT cells | at most 35% | 3.5% | F6, `make cell-figures` |
| Placed cells | at most 42,000 (locked) | 29,407 | F6, `make cell-figures` |
| Outline | 1.6:1, 54% starting utilization, die at most 15,850 um2 | die 158.976 x 99.360 um (15,796 um2, 1.600), core 154.656 x 95.040 um | F6 |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router and 0 DRC violations | SO11 routing, drc |
| Scan chains | full scan | 9 chains, all shift | F6, `make scan-shift` in SO11 |
| MBIST | passes in simulation on the final netlist | passes | SO11 gatesim, bench `mbist` |
| Clock at the port registers | skew within the limit | port skew 34.0 ps at SS (limit 62.5 ps) | SO11 |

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

Closed in this release: the half-load ratio with held and random idle
inputs, with margin, and the clock gating work rule on every gate; timing in
every mode and corner, routing and DRC, IR drop, the idle ratio, the SLVT
share, the cell count and the outline under the locked limits, scan shift,
four-state reset, BIST on the final netlist, coverage and mutants (SO11:
30 of 30 and 19 of 20; bench alone at release, SO12: 29 of 30 and 19 of 20,
with mutant 10, a way macro gate's test enable stuck at 1, caught only by the
clock gating runs).

Open:

- One mutant of the sign-off draw survives in control logic (96, release
  1.0.1's 97): a redirect naming an entry whose corrected copy waits for a
  credit makes the design read that copy again and send it a cycle later.
  The interface leaves that cycle free, so a test that caught it would
  reject a design that meets the interface (`signoff/pending`).
- The free-running clock tree (0.097 mW at every load) is as in release
  1.0.1: a chain that delays the synchronizers and the ring node to the
  tree's insertion delay. The synchronizers' first stages capture ports and
  must stay within the port skew limit. The lookup and queue root branches
  run in every cycle at both loads, and every half-load lookup still loads
  the alternative address once (`runs/power_r11.rst`).
- The power budget holds each group to its F6 figure with held inputs. With
  random idle inputs, `make power-ratios POWER_INPUTS=random` meets both
  ratios but reports the logic group over that budget, which is the port
  buffers' switching.
- Two faults of the prefetcher stay in the RTL (design review rows AC and
  AD). A redirect or override accepted while the prefetcher is behind the
  live window passes over the live entries it has not read, which the
  interface states. When `prefetch_enable` rises in the cycle after a rewind
  accepted while it was low, entries written while it was low can be probed,
  against the interface. No run reaches that case.
- The probe check cannot see the prefetcher's read position and exempts the
  entries sent around a write of `prefetch_enable`. The way enable rule knows
  `predict_enable` only from the model. After an update to a branch, the
  agreeing-override check accepts the branch's old or new target for 128
  cycles. The stage work rule is judged on the RTL as written; the sign-off
  command's mutant runs use a flattened copy without units, where it is not.
- Half-load and idle figures of the hand-off depend on the bench's idle data
  inputs (held or random), and the full-load run draws the most standard-cell
  power of every bench run, but `redirect`'s busiest 1,000 cycles draw 0.5 mW
  more macro power by the estimate on F4 (`runs/power_runs.rst`, PW10).
- The scan shift simulation covers shifting only: no capture cycle, no shift
  timing and no macros.
- The isolation rule of the clock gating runs does not catch a gated net
  driven straight from the data input while the cell stays in place, and the
  monitors find the isolation cells by the RTL's cell, so a run on the routed
  netlist, whose cells are the LVT ones, would not find them.
- The DRC deck of the sign-off command ran on a sample of 36 of the die's 160
  windows.
- The band between the macro rows is 10.9 um, not the plan's 25 um, and the
  loop's worst wire is 121 um, not 80 um (specification, "Placement of the
  units").

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state reset check, the clock gating runs with the stage work
rule and the clock gate mutants, synthesis, floorplan and placement with the
flow's own stops, the floorplan and scan check, the equivalence proof of the
placed netlist with the RTL, early sign-off on the placed DEF, the seed scan
of the mixed runs in Verilator, and the bad case of each of the project's own
checks. It passed 16 of 16 in 17 minutes on a clean clone of
commit 141678d with an empty HOME (run CI2).

`make signoff` in a new clone with an empty build folder and an empty HOME
builds everything and runs the whole sign-off and the project's own layout
checks (run SO11, 46 minutes, 28 of them in the sign-off run). Other targets:

| Target | What it does |
|---|---|
| `make` | netlist, placed and routed layout, GDS, hand-off views and pictures |
| `make signoff` | all of the above, the project's own layout checks and the whole sign-off run |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make bench-clock-gating` | the idle, half, full-load and update runs with the clock gate, macro clock, way enable and isolation monitors, and each gate's open fraction |
| `make bench-gate-mutants` | each clock gate's enable held open or cut short, and bad cases of the monitors' counts and way enable rule, which the monitors or the bench must catch |
| `make bench-seeds`, `make bench-seeds-sim` | the mixed runs over seeds 1 to 1000, in Verilator and in the simulator |
| `make model` | the Murphi models of the east link (outside CI, about six minutes) |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC for each mode under `build/route/views/` |
| `make views-check`, `make views-figures` | the views compared with the routed database; pin, strap and clock figures for integration |
| `make eco` | an ECO round on the routed database after the final stage (the routed hold repair runs in the detailed-route stage itself) |
| `make power-ratios` | idle and half-load standard-cell power, by clock branch and cell kind against the budget (`POWER_INPUTS=random` for random idle inputs) |
| `make power-figures`, `make power-runs` | power of the three workloads with the macro estimate; every bench run's power against the full-load run |
| `make clock-report` | clock insertion and skew at the registers, port registers and macros |
| `make scan-shift`, `make cell-figures`, `make cells-by-unit` | the scan shift simulation through every chain; placed cells, SLVT share and outline; synthesized cells by unit |

`build/` may be a link to a cache folder. Each stage reruns when the content
of its inputs changes.

## Needed tools

The sign-off command `signoff` (its checks are the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3. The synthesis, layout,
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
