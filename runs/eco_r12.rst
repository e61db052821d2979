=====================================================
Release 1.2: ECO E1 of the prefetcher's read position
=====================================================

E1 is the functional ECO of release 1.2 on the final database of layout F6,
release 1.1's layout, built by ``make`` at commit baa0d5b. It corrects the two
faults of the prefetcher's read position that release 1.1 left open (design
review rows AC and AD). The RTL, constraints and flow of release 1.1 stay as
they are, and ``make`` still builds F6 with the same routed DEF and netlist.

Cause
=====

Both faults lie in the next state of ``u_prefetch.scan_count``. While
``prefetch_enable`` is low the position was loaded with the write count at
every open scan clock, and at an edge that accepted a rewind that was the
write count from before the rewind. The rewind then took the write count back,
and the position stood outside the window. If the enable rose in the next
cycle, the prefetcher took the oldest live entry and probed entries written
while the enable was low (AD). At a rewind with the enable high, the position
moved back whenever its offset from the oldest live entry was larger than the
rewind's. A position that had fallen behind the window wraps to a large
offset, so it moved to the first entry written after the rewind and passed
over the live entries that it had not read (AC).

Fix
===

``eco/rtl.patch`` changes two lines of ``btb_prefetch``. With the enable low a
rewind loads the rewind position, and with the enable high the position moves
back only when it lies inside the window. No register is added, and the scan
gate's enable already opens at every rewind. The patched RTL passes every run
of release 1.1's bench in both simulators (``make eco-bench`` before the test
patch, 22 of 22).

``eco/bench.patch`` adds the runs ``behind`` and ``resume`` to copies of the
testbench and model, and drops the probe check's exemptions that the two
faults needed (the entries passed over at a restart, and the entries around a
CONTROL write, now judged by the rule of "Prefetch disabled" as far as the
ports show it). Each run confirms from the design's state that its cases were
reached and fails otherwise:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Case
     - Rewind at edge
   * - ``behind``
     - redirect while behind, kept entries across the id wrap (count 64)
     - 1152
   * - ``behind``
     - disagreeing override while behind, across the id wrap
     - 1581
   * - ``behind``
     - redirect while behind, across the count wrap (128)
     - 1946
   * - ``behind``
     - disagreeing override while behind, across the count wrap
     - 2375
   * - ``resume``
     - redirect, enable rising the next cycle, no probe offered
     - 1156
   * - ``resume``
     - disagreeing override, no probe offered
     - 1668
   * - ``resume``
     - redirect, probe offered
     - 2180
   * - ``resume``
     - disagreeing override, probe offered
     - 2692

On release 1.1's RTL (``make eco-bench-release11``) both runs fail. ``behind``
reports 27, 26, 27 and 26 kept lines never probed in its four cases, the first
being::

    BENCH ERROR cycle 1161: line 000001383f of entry id 40 sent at cycle 1121: the next probe is line 0000010000 at cycle 1161, and the line is not among the 16 before it

``resume`` reports 183, 138, 240 and 155 errors, from the first entry whose
line the prefetcher skipped because it probed the lines of entries written
while the enable was low (line ``1381d``)::

    BENCH ERROR cycle 1262: line 0000010028 of entry id 34 sent at cycle 1262: the next probe is line 000001381d at cycle 1158, and the line is not among the 16 before it

The check reports every later entry until the next restart, which is why the
counts are large. With the new check, release 1.1's ``half`` run also fails
(at cycle 457, row AC) and ``mixed`` fails in 102 of 300 seed and overlap
combinations (seeds 1 to 150). On the patched RTL ``mixed`` passed seeds 1 to
100 with and without ``+overlap``, and 232 runs of the other tests at seeds 2
to 30 passed, in Verilator.

Patch and placement
===================

The patched RTL is synthesized with the block's script (``make eco-synth``),
and ``scripts/eco_patch.py`` compares that netlist with F6's routed netlist on
8,192 random values of their registers, ports and macro outputs. Only the D
inputs of the seven ``scan_count`` registers differ. Each is rebuilt from the
new netlist's cells down to nets that F6 already carries, and the F6 cells
that then drive nothing are removed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Cells
   * - 45 added
     - 17 INVx1, 2 INVx2, 6 AO332x1, 6 AO32x1, 3 AO222x2, 2 AO221x1, 2 AO21x1,
       AND2x2, AND2x4, AND3x1, AND3x2, OA21x2, NOR2x1, OR2x2, all SLVT
   * - 27 removed
     - 12 AO32x1, 6 AO332x1, 2 MAJx2, AND2x2, AND3x1, AO21x1, AO22x1, AO331x1,
       INVx2, OR3x2: the old next-state logic
   * - 7 rewired
     - D of ``u_prefetch.scan_count[6:0]``
   * - 0 moved
     - no cell of F6 moves

The synthesized netlist's cells are taken at the SLVT threshold, and one size
stronger where they drive four loads or more. The first ECO, with the
synthesized sizes and thresholds, routed clean but left 33.3 ps of setup at SS
on the touched paths (flow extraction), to ``scan_count[3]``: the path from
``u_fetch_queue.send_count[0]`` through the window compare ends in six added
cells, and an INVx1 drove the seven select inputs with a 59 ps slew. With the
cells taken faster, the touched paths have 59.3 ps. The ECO script stops if a
touched path falls under 50 ps of setup at SS or under the routed hold margin
of 12 ps at FF (``make eco-layout-selftest`` asks for 80 ps and sees it stop).

``eco/eco.tcl`` reads F6's final database, checks every cell and net that the
patch names, adds and rewires the cells and removes the 27. Each added cell
goes to the nearest run of fill cells in which it fits, near the mean position
of the cells it connects to (0.61 um from that point on average, 2.26 um at
most), and only the fill under it is removed. The cells lie between 127.4 and
132.8 um in x and 46.2 and 56.4 um in y, beside the ``scan_count`` registers.
The 111 nets whose pins changed lose their wires and are routed again by the
incremental global and detailed router, which ended with 0 violations. The
run takes about 7 seconds at four threads and repeats the same DEF and
netlist.

.. image:: melanite_btb_eco_cells.png
   :width: 600

The picture (``make eco-route-picture``) shows the added cells and the seven
registers they feed highlighted, with the routing hidden.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - F6 (SO11)
     - E1
     - Run
   * - Setup at SS, func and mbist
     - +61.1 ps
     - +61.1 ps
     - SO13
   * - Hold at FF, every mode
     - +14.0 ps
     - +14.0 ps
     - SO13
   * - Placed cells
     - 29,407
     - 29,425
     - SO13
   * - Nets rerouted (sign-off's count)
     - n/a
     - 149
     - SO13
   * - Cells added, removed, resized, moved
     - n/a
     - 45, 27, 0, 0
     - SO13
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - SO13
   * - IR drop
     - 1.59%
     - 1.59%
     - SO13
   * - Power at full load (sign-off)
     - 80.5 mW
     - 80.5 mW
     - SO13
   * - Half load, held idle inputs
     - 55.22% (PW31)
     - 55.41%
     - PW33
   * - Idle, held idle inputs
     - 6.29% (PW31)
     - 6.32%
     - PW33
   * - Half load, random idle inputs
     - 55.97% (PW32)
     - 56.16%
     - PW34
   * - Idle, random idle inputs
     - 7.80% (PW32)
     - 7.84%
     - PW34

SO13 is ``signoff run signoff/melanite_btb_eco.toml --only
logic,timing,layout,decks`` on E1: 22 passed, antenna not applicable. PW33 is
``make eco-power-ratios`` with held inputs on E1's netlist and its views' SPEF,
whose extraction reads about 11% less wire capacitance than the flow's, which
PW31 and PW32 used, and PW34 the same with random idle inputs (in SO15). Full
load came to 2.470 mW against 2.497 mW with held inputs. With the same
extraction F6 gives 2.465 mW, 55.28% half load and 6.32% idle (SO15's layout
checks), so the ECO's own share is 5 uW at full load and 0.13 points at half
load. The project's
equivalence proof of E1's routed netlist against the patched RTL
(``make eco-equivalence``) ended EQUIVALENT in 21 s, and the scan shift through
all nine chains passed on E1's netlist (``make eco-scan-shift``).

Sign-off
========

SO15 is ``make signoff`` in a new clone of commit 767c8e5 with an empty build
folder and an empty HOME. It took 101 minutes, with CI5 and the next runs
beside it. It rebuilt F6 with the same routed DEF and netlist as release 1.1
(MD5 ``eaa9d117...`` and ``20d4b281...``), and E1 with the same DEF and
netlist as the working build (``29f2c015...`` and ``00fef41c...``).
``melanite_btb`` ended SIGNOFF PASS with 28 checks passed. ``melanite_btb_eco``
passed 28 checks and failed one, the record, because ``runs/signoff.csv`` had
no row for the new configuration yet::

    PASS  design       14 of 14 items passed, 123 s
    PASS  frozen       7 of 7 items passed, 127 s
            note: placement: frozen.except allows 27 changes
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  slack        54 of 54 items passed, 819 s
    PASS  bench        16 of 16 items passed, 1117 s
    PASS  coverage     3 of 3 items passed, 1178 s
            note: lines: 99.7% by the design's own bench alone, which is what binds at a release
            note: branches: 99.1% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  mutants      2 of 2 items passed, 1579 s
            note: survivor 96 (control): build/eco/src/rtl/btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0, in the logic of u_fetch_queue.stage_valid
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_removed = 27, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 149, with no bound
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for melanite_btb_eco: run once with --record, and commit it
    SIGNOFF FAIL melanite_btb_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The gate simulation ran ``window`` and ``ring``, which make ``behind`` and
``resume``, on the resynthesized and the routed netlist from every start
state. Of the project's checks, all passed on F6 and on E1 but one: the
random-input power run of E1, which the ECO's checks then held. Its ratios
met their limits (half load 56.16%, idle 7.84%, PW34), and its logic group
exceeded the held-input budget, as on F6 with random inputs. That run is now
``make eco-power-ratios-random``, outside the checks, as it was for release
1.1. The held-input run passed (PW33 repeated, 55.41%), and F6's own run,
with the views' new extraction, gave 55.28% half load and 6.32% idle. The ECO
margin self-test stopped at 80 ps as it must, E1's netlist was proved
equivalent to the patched RTL, every chain shifted, the views check passed,
and on the patched RTL the clock gating runs passed and the gate mutants gave
53 caught, 0 missed and 0 absent. ``make signoff`` therefore exited 2.

SO16 is ``signoff run signoff/melanite_btb_eco.toml --release`` on the working
build, whose E1 is the same: 29 passed, and it failed the record for the same
reason. At the release bars the bench alone catches 29 of 30 and 19 of 20
mutants; the survivors are 10 (a way gate's test enable stuck at 1, caught
only by the clock gating runs) and 96, as in release 1.1. SO17 is the same
configuration with ``--record``: SIGNOFF PASS, 29 passed, and its figures are
the record of ``melanite_btb_eco`` in ``runs/signoff.csv``. SO18 repeats the
release run with that row committed, in 22 minutes::

    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): ...btb_clock_gate.sv:8: g_narrow_way[0].u_way.u_clock_gate.test_enable stuck at 1 at pin SE of g_narrow_way[2].u_way.u_clock_gate.u_icg
            note: survivor 96 (control): ...btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0, in the logic of u_fetch_queue.stage_valid
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS melanite_btb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

SO20 repeats ``make signoff`` in a new clone of commit 7b639d0, which has the
record row and runs the random-input power run outside the checks, with an
empty build folder and an empty HOME. It took 87 minutes and exited 0. F6 and
E1 came out with the same DEFs and netlists as in SO15, both configurations
ended SIGNOFF PASS, and every project check of both passed::

    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS melanite_btb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Base layers
===========

F6 has no spare cells, so E1 changes the base layers: 45 cells are placed in
the fill and 27 removed. A metal-only ECO would have needed spare gates
placed with release 1.1 near the prefetcher, at least the 45 cells above by
kind or a set of configurable cells that implements the same functions, with
their inputs tied and their outputs free, so that only the wiring changed.

Not checked
===========

The enable rising right after the edge at which a disagreeing override
rewrites its corrected entry is not reached, and the ports could not tell
release 1.1 from release 1.2 there. ``resume`` catches release 1.1 only at
the first entry that must be probed, so it depends on the traffic after the
CONTROL write's answer. The ECO timed its touched paths with the flow's
extraction. Sign-off's own extraction timed the whole block.
