# Melanite-BTB

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. In every cycle of an 800 MHz clock it predicts one 32-byte
fetch block from an eight-way, 256-set table whose ways keep only the low bits
of their targets, and queues the prediction in a 64-entry fetch target queue
for fetch and for the instruction prefetcher. It is one flat ASAP7 block,
`melanite_btb`, with 11 SRAM macros, taken through OpenROAD-flow-scripts with
the project's own floorplan, power grid, clock tree and repair scripts.

![routed layout](runs/melanite_btb_routed.png)

The design is **not signed off**. The sign-off command's whole run SO4 on
the layout that `make` builds (F4) ended with SIGNOFF PASS. The
project's own half-load power check misses its target, and it stands in
`signoff/pending` with the placed cell count. The RTL is frozen (see the
specification, "RTL freeze").

## Targets and results

Runs are named in `runs/runs.rst`. F4 is the layout built by `make` at commit
e5b1342, SO4 the whole sign-off run on it, and PW7 and PW8 the power-ratio
runs on its routed netlist with idle data inputs held and random. The bench
figures come from SO4's testbench runs on the RTL. Power figures rest on the
macros' typical-only Liberty and the specification's macro power, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.25 ns, setup slack >= 0 | +61.9 ps (func, mbist), +871 ps (shift) | SO4 |
| Hold, fast corner | slack >= 0 | +8.1 ps in every mode | SO4 |
| Predictions per cycle not taken by a table write | at least 99% | 100.00% | SO4 bench `workload` |
| Redirect to first queue entry at the east port | at most 6 cycles | 4 cycles | SO4 bench |
| Table read to next lookup index | 1 cycle | 1 cycle | SO4 bench |
| Static IR drop at full-load power | at most 2.4% (3% at 1.25 times) | 1.09% (VDD), 1.77% (VSS) | SO4 |
| Idle standard-cell power | at most 15% of full load | 13.6% (0.486 of 3.562 mW) with random data inputs while invalid; 7.2% (0.240 of 3.322 mW) with them held | PW8, PW7, `make power-ratios` |
| Half-load standard-cell power | at most 60% of full load | 79.5% (2.642 of 3.322 mW), **missed** | PW7, `make power-ratios` |
| SLVT cells | at most 35% | 1.4% | F4, `make cell-figures` |
| Placed cells | about 50,000 | 29,374, **short of the plan** | F4, `make cell-figures` |
| Outline | 1.6:1, 54% starting utilization | die 157.734 x 100.170 um, core 153.414 x 95.850 um (1.601), fixed at freeze at 54.1% (F3); 54.3% with the isolation cells | F3, F4 floorplan |
| Signal layers | M1 to M7, M8 and M9 power only | met | SO4 routing |
| Scan chains | full scan | 9 chains, 7,062 flops, all shift | F4, `make scan-shift` |
| MBIST | passes in simulation on the final netlist | passes | SO4 gatesim, bench `mbist` |
| Clock at the macros | lookup macros with the loop's registers | lookup macros 9 to 21 ps after the registers' mean, queue macros 31 to 34 ps | F4, `make clock-report` |

The half-load figure misses because a lookup every other cycle keeps one of
the three lookup stages, and the queue's send path, busy in every cycle, so
their clock branches never stop (`runs/power_ratios.rst`).

The placed design holds far fewer cells than the plan's estimate of about
50,000, with the full-target table already at its largest accepted depth (32
entries). The ASAP7 complex gates (AO, OA) absorb more logic per cell than
the estimate assumed: synthesis gives 20,640 cells and 7,062 flops, and
placement, the clock tree and repair bring that to 29,374. The design is
not padded to reach the estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state reset check, synthesis, floorplan and placement with
the flow's own stops, the floorplan and scan check, the equivalence proof of
the placed netlist with the RTL, early sign-off on the placed DEF, and the
bad case of each of the project's own checks. It took 11 minutes on a clean
clone.

Other targets:

| Target | What it does |
|---|---|
| `make` | netlist, placed and routed layout, GDS, hand-off views and pictures |
| `make signoff` | all of the above, the project's own layout checks and the whole sign-off run |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make bench-clock-gating` | the idle and half runs with the clock gate, macro clock and isolation monitors |
| `make model` | the Murphi models of the east link (outside CI, about six minutes) |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC under `build/route/views/` |
| `make eco` | the ECO stage on the routed database |
| `make power-ratios` | idle and half-load standard-cell power of the routed netlist, by clock branch and cell kind (`POWER_INPUTS=random` for random idle inputs) |
| `make clock-report` | clock insertion and skew at the registers, port registers and macros |
| `make scan-shift`, `make cell-figures` | the scan shift simulation through every chain; cell counts, SLVT share and outline |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, testbench |
| `runs/` | table of runs, run records, layout pictures, recorded sign-off figures |
| `tests/` | the project's own test inputs and bad cases |
| `tools/` | everything that names a particular tool |

## Open items

- Half-load standard-cell power misses its limit (79.5% against 60%, run
  PW7). The lookup, queue and prefetch root branches run in every cycle at
  half load. Gating by pipeline stage would save about half of those
  branches' power by the run record's estimate and still leave about 65%.
- The placed design has 29,374 cells against the plan's estimate of about
  50,000, with the full-target table at its largest depth.
- The band between the macro rows is 10.9 um tall, not the plan's 25 um,
  because the measured cell area is below the estimate. The lookup loop's
  worst wire is 121 um against the plan's aim of 80 um; the loop still meets
  timing (+200 ps at placement, P4).
- The scan shift simulation covers shifting only: no capture cycle, no shift
  timing and no macros.
- Two mutants survive (a reads-only change in an invalidation write, and a
  one-cycle-later resend that the interface allows); the testbench document
  gives the argument for each. Mutants that leave a clock gate open or
  break an isolation cell are caught only by the clock gating runs, which the
  sign-off command counts on the RTL and not at a release.
- The isolation rule of the clock gating runs does not catch a gated net
  driven straight from the data input while the cell stays in place.
- The power-ratio check's own bad cases are missing activity and instance
  files only.
- The DRC deck of the sign-off command ran on a sample of 36 of the die's
  176 windows.
