# Melanite-BTB

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. In every cycle of an 800 MHz clock it predicts one 32-byte
fetch block from an eight-way, 256-set table whose ways keep only the low bits
of their targets, and queues the prediction in a 64-entry fetch target queue
for fetch and for the instruction prefetcher. It is one flat ASAP7 block,
`melanite_btb`, with 11 SRAM macros, taken through OpenROAD-flow-scripts with
the project's own floorplan, power grid, clock tree and repair scripts.

![routed layout](runs/melanite_btb_routed.png)

This is release 1.0.1. It changes the testbench, the reference model, the
clock gating monitors and the documents of release 1.0 (commit e8ca7d0). The
RTL, constraints and flow are unchanged, so `make` builds the same layout F5.
The figures come from the content of commit 5879578. The whole sign-off run
of `make signoff` in a new clone with an empty build folder and an empty HOME
(run SO9) and the release run of the sign-off command on that build (SO10)
both ended with SIGNOFF PASS. The half-load target of the specification is
held open: half-load standard-cell power is 59.98% of full load against at
most 60% with idle data inputs held, within the limit by 0.02 points only
because the testbench's corrected stimulus no longer toggles one input twice
in a cycle, and 63.57% with random idle inputs. Seven groups exceed their
half-load budget, so `make power-ratios`, which `make signoff` runs, fails.
The sign-off command does not judge the ratio, and it stands in
`signoff/pending`.

Changes from release 1.0:

- The interface document fixes the order of the prefetch probes and a
  deadline for each line of a sent entry, and the testbench checks both in
  every run with prefetch on. The clock gate case
  `gate_seldom_prefetch_scan`, which probed fewer lines and passed every run,
  now fails every run.
- A phase of the `override` run reaches a redirect that names an entry whose
  corrected copy waits for a credit (16 trials). The interface leaves that
  copy's send cycle free within the redirect latency limit.
- The specification states when a way macro may be enabled, and the clock
  gating monitors check it in every cycle, also in the `update` run, which the
  sign-off configuration now runs with them. They hold the expected gate,
  macro clock pin and isolation cell counts, so a change of the gating
  structure needs no testbench change.
- A seed scan (`make bench-seeds`, `make bench-seeds-sim`) runs the mixed
  runs over seeds 1 to 1000. It found eight faults of the reference model,
  now fixed. The interface now states that an agreeing override continues
  from its own lookup's next address.
- The instruction-cache agent now holds probes back as it was meant to.
- Design review rows AC and AD record two faults of the prefetcher found
  while the probe rule was written down (see below).

## Targets and results

Runs are named in `runs/runs.rst`. F5 is the layout that `make` builds, SO5,
SO6 and SO9 whole sign-off runs on it (SO9 with this release's testbench), and
PW25 and PW26 its power-ratio runs with this release's testbench, with idle
data inputs held and random. Bench figures come from SO9's testbench runs on
the RTL. Figures that touch the SRAMs rest on their typical-only Liberty
and the specification's macro power, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.25 ns, setup slack >= 0 | +57.0 ps (func, mbist), +837 ps (shift) | SO9 |
| Hold, fast corner | slack >= 0 | +11.4 ps in every mode | SO9 |
| Predictions per cycle not taken by a table write | at least 99% | 100.00% | SO9 bench `workload` |
| Redirect to first queue entry at the east port | at most 6 cycles | 4 cycles | SO9 bench |
| Table read to next lookup index | 1 cycle | 1 cycle | SO9 bench |
| Static IR drop at full-load power | at most 2.4% (3% at 1.25 times) | 1.07% (VDD), 1.72% (VSS) | SO9 |
| Idle standard-cell power | at most 15% of full load | 5.7% (0.155 of 2.734 mW) with data inputs held while invalid; 13.8% (0.411 of 2.983 mW) with random values there | PW25, PW26 |
| Half-load standard-cell power | at most 60% of full load | 59.98% (1.640 of 2.734 mW) with held idle inputs, within the limit by 0.02 points; **63.57% with random idle inputs, missed**; held open | PW25, PW26 |
| SLVT cells | at most 35% | 2.8% | F5, `make cell-figures` |
| Placed cells | at most 42,000 (locked) | 29,500 | F5, SO9 |
| Outline | 1.6:1, 54% starting utilization, die at most 15,850 um2 | die 158.976 x 99.360 um (15,796 um2, 1.600), core 154.656 x 95.040 um at 54.3% | F5 |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router and 0 DRC violations | SO9 routing, drc |
| Scan chains | full scan | 9 chains, 7,012 flops, all shift | F5, `make scan-shift` in SO9's build |
| MBIST | passes in simulation on the final netlist | passes | SO9 gatesim, bench `mbist` |
| Clock at the port registers | skew within the limit | latency 310 ps at SS, port skew 34.3 ps (limit 62.5 ps) | SO5 |
| Clock at the macros | lookup macros with the loop's registers | lookup macros 53 to 66 ps after the registers' mean, queue macros 64 to 73 ps (F4: 9 to 21 and 31 to 34 ps); the loop meets timing | F5, `make clock-report` |

The half-load ratio came down from 79.5% (F4, PW7) in three attempts: clock
gates by pipeline stage and register bank (72.6%), held operands and a single
load per queue entry (63.1%), and a clock tree with its gates at the clock
port and its lightly loaded buffers sized down (60.03%). The record is
`runs/power_closure.rst`. With this release's testbench the same layout
measures 59.98% (PW25), because the instruction-cache agent no longer toggles
`pf_ready` twice in a cycle, which saves 1.3 uW in the half-load window. What is left is mostly structural: the full-load
run makes only 1.5 times the half run's lookups, so every group that follows
the lookups can fall only to 67% of its full-load figure, and the lookup issue
and result stages, the queue and prefetch root branches and the free-running
tree run in every cycle at half load.

The design places about 29,500 cells against the specification's estimate of
about 50,000, with the sizing parameter (`FULL_TARGET_DEPTH`, the depth of
the full-target table) at its largest accepted value of 32, and nothing is
added to reach the estimate. The ASAP7 complex gates
hold more logic per cell than the estimate assumed. Synthesis gives 20,428
cells and 7,012 flops, and the tree, repair and hold buffers bring that to
29,500 (specification, "Size").

## Power

Standard-cell power of the routed netlist of F5 at the typical corner, from
the gate-level activity of each bench run (`make power-figures`, runs PW25 and
PW26, with the testbench of this release). Macro power is the specification's figure for each macro (4 mW for a
256x32, 6 mW for a 256x64 or 64x64 enabled in every cycle, 0.3 mW disabled),
scaled by its enable rate in the same run, so every figure that contains it
is an estimate.

| Workload | Idle data inputs | Internal (mW) | Switching (mW) | Leakage (mW) | Standard cells (mW) | Macros (mW, estimate) | Total (mW, estimate) |
|---|---|---|---|---|---|---|---|
| Full load | held | 1.472 | 1.237 | 0.025 | 2.734 | 49.20 | 51.93 |
| Half load | held | 0.853 | 0.761 | 0.026 | 1.640 | 29.00 | 30.64 |
| Idle | held | 0.088 | 0.039 | 0.028 | 0.155 | 3.30 | 3.46 |
| Full load | random | 1.590 | 1.368 | 0.025 | 2.983 | 49.20 | 52.18 |
| Half load | random | 0.977 | 0.894 | 0.026 | 1.897 | 29.00 | 30.89 |
| Idle | random | 0.212 | 0.172 | 0.028 | 0.411 | 3.30 | 3.71 |

## Closed and open

Closed in this release: timing in every mode and corner, routing and DRC, IR
drop, the idle power ratio, the SLVT share, the cell count and the outline
under the locked limits, scan shift, four-state reset, BIST on the final
netlist, coverage and mutants, and the hand-off views with their checks
(`doc/integration.rst`, run V2). The checks of this release's testbench are
recorded in `runs/testbench_r101.rst`.

Open:

- Half-load standard-cell power is 59.98% of full load with held idle inputs
  (PW25), within the limit by 0.02 points, and 63.57% with random idle inputs
  (PW26). Seven groups draw more than their half-load budget (specification,
  "Budget").
- The clock gating monitors' work rule fails on two gates (`make
  bench-clock-gating`): the prefetcher's probe gate opens on every read,
  because its held line is loaded from each read to keep the filter's compare
  input still, and the full-target bank gate opens on every clear request at
  full load. Design review rows AB and R. The sign-off command's extra bench
  runs the monitors without that rule.
- One mutant of the sign-off draw survives in control logic (97): a redirect
  naming an entry whose corrected copy waits for a credit makes the design
  read that copy again and send it one cycle later. The `override` run
  reaches the case, and the interface leaves that cycle free, so a test that
  caught it would reject a design that meets the interface.
- Two faults of the prefetcher, found while the probe rule was written down,
  stay in the RTL of this release (design review rows AC and AD). A redirect
  or override accepted while the prefetcher is behind the live window passes
  over the live entries it has not read, which the interface now states.
  When `prefetch_enable` rises in the cycle after a rewind accepted while it
  was low, entries written while it was low can be probed, against the
  interface. No run reaches that case.
- The probe check cannot see the prefetcher's read position and exempts the
  entries sent around a write of `prefetch_enable`. The way enable rule knows
  `predict_enable` only from the model. After an update to a branch, the
  agreeing-override check accepts the branch's old or new target for 128
  cycles.
- The macros are clocked 53 to 73 ps after the registers' mean, against 9 to
  34 ps on F4, because the stage L and queue nets now hold few register
  leaves for the macro gates to hang beside. The loop meets timing with it.
- Half-load and idle figures of the hand-off depend on the bench's idle data
  inputs (held or random), and the full-load run draws the most standard-cell
  power of every bench run, but `redirect`'s busiest 1,000 cycles draw 0.5 mW
  more macro power by the estimate (`runs/power_runs.rst`, PW10).
- The scan shift simulation covers shifting only: no capture cycle, no shift
  timing and no macros.
- The isolation rule of the clock gating runs does not catch a gated net
  driven straight from the data input while the cell stays in place.
- The DRC deck of the sign-off command ran on a sample of 36 of the die's 160
  windows.
- The band between the macro rows is 10.9 um, not the plan's 25 um, and the
  loop's worst wire is 121 um, not 80 um (specification, "Placement of the
  units").

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state reset check, synthesis, floorplan and placement with
the flow's own stops, the floorplan and scan check, the equivalence proof of
the placed netlist with the RTL, early sign-off on the placed DEF, the seed
scan of the mixed runs in Verilator, and the bad case of each of the
project's own checks. It passed 13 of 13 in 14 minutes on a clean clone of
commit 898d23c with an empty HOME.

`make signoff` in a new clone with an empty build folder and an empty HOME
builds everything and runs the whole sign-off and the project's own layout
checks (run SO9, 40 minutes, 23 of them in the sign-off run). Other targets:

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
| `make eco` | the ECO stage on the routed database |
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
