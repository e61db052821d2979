=======================================
Testbench runs of release 1.0.1 on F5
=======================================

Release 1.0.1 changes the testbench, the reference model, the clock gating
monitors and the documents. The RTL, the constraints and the flow are those
of release 1.0, so layout F5 and its timing, routing, DRC and IR figures are
unchanged. The changes close three gaps of the testbench and take every
figure of the clock gating structure out of it.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Commit
   * - GM0
     - ``make bench-gate-mutants``
     - 8af953c (release 1.0)
   * - S1
     - ``make bench-seeds`` on the testbench and model of release 1.0
     - 8af953c
   * - T1, GM1, CG1
     - ``make signoff-function``, ``make bench-gate-mutants``, ``make
       bench-clock-gating``
     - b1fcc5f
   * - PW25
     - ``make power-ratios``, held idle inputs
     - b1fcc5f
   * - PW26
     - ``make power-ratios POWER_INPUTS=random``, ``make power-figures``
     - fc278cd
   * - SO8
     - ``make signoff`` in a new clone, empty build folder and HOME
     - fc278cd
   * - T2, GM2
     - ``make signoff-function``, ``make bench-gate-mutants``
     - 0e65019
   * - S3
     - ``make bench-seeds``, ``make bench-seeds-sim``
     - 678dcd9
   * - SO9
     - ``make signoff`` in a new clone, empty build folder and HOME
     - 5879578
   * - SO10
     - ``signoff run --release`` on SO9's build
     - 5879578

The power runs and SO8 use the routed netlist of F5 and this release's
testbench before the model's seed-scan fixes, which change no stimulus of the
``workload``, ``idle`` and ``half`` runs.

Prefetch probes
===============

No run checked that a new line is probed, so the gate case
``gate_seldom_prefetch_scan``, whose scan gate opens only with prefetch
stopped or at a rewind, passed every run with 111 probes against 147 in
``workload``. The interface document now fixes the order of the probes (the
order in which their entries were written) and a deadline of 2k + 3 counted
cycles after an entry is sent, k being the entries still to be read, at most
32. The reference model replays the filter from the probes it sees and
checks each sent entry in order. Every run prints what it judged:

::

    workload: probe check judged 5198 sent entries: 147 probed in time, 5051 among the last 16 probes,
              exempt 0 discarded, 0 past the live window, 0 around a prefetch change; 0 missed; least margin 2 cycles
    half:     probe check judged 2109 sent entries: 21 probed in time, 2061 among the last 16 probes,
              exempt 3 discarded, 24 past the live window, 0 around a prefetch change; 0 missed; least margin 2 cycles

The gate case now fails every run:

::

    BENCH ERROR cycle 345: line 0000010001 of entry id 8 sent at cycle 326: not probed within 19 counted cycles

Writing the rule down against the RTL found two faults of the design, design
review rows AC and AD. A rewind accepted while the prefetcher is behind the
live window passes over the live entries that it has not read. The interface
states that behaviour. When ``prefetch_enable`` rises in the cycle after a
rewind accepted while it was low, entries written while it was low can be
probed, which the interface rules out. That case stays open, and no run
reaches it. The check also found a fault of the testbench (row AE): the
instruction-cache agent's random ``pf_ready`` was overwritten at the next
falling edge, so no probe was ever held back. It is now driven at the
falling edge.

Corrected copy waiting at a redirect
====================================

Control mutant 97 acts only when a redirect names an entry whose corrected
copy waits for a credit. A fetch unit that returns its credits as the
interface requires never lets the copy wait, so the last phase of the
``override`` run keeps fetch's credits to reach the case:

::

    bench: 16 redirects named a corrected entry waiting to be sent (12 with its read begun)

The design sends the copy 3 or 4 cycles after the redirect, depending on how
far its queue read has gone, which the ports do not show. The interface
leaves that cycle free within the redirect latency limit, counted from the
later of the redirect and the first credit after the override. The mutant
sends the copy one cycle later in 6 of the 16 trials, which meets that rule,
so it survives and stays listed.

Way macro enables and the monitors' counts
==========================================

The specification's "Clock gating" section now lists the accesses for which a
way macro may be enabled, and the clock gating monitors check it in every
cycle. Control mutant 91, which enables all eight ways in a duplicate
invalidation write, fails the ``update`` run with the monitors, which the
sign-off configuration now runs as an extra bench:

::

    BENCH ERROR cycle 548: way macros enabled 11111111, written 00000010, cleared 00000010,
                           which is no lookup, victim write, invalidation or sweep

The expected counts of gates (30), macro clock pins (13), way macros (8) and
isolation cells (207) moved from the testbench into the monitors, which check
them at the first clock edge. The testbench only requires that the census ran.
A count raised by one fails:

::

    BENCH ERROR cycle 1: clock monitors at 30 gates and 13 macro clock pins, expected 31 and 13

The power budget's self-test, whose example budget held the groups of layout
F4 and failed on F5, now writes its example from the measured groups.

Seeds outside the sign-off set
==============================

The sign-off set runs ``mixed`` at seeds 1 and 2 only. A scan of seeds 1 to
1000 of ``mixed`` and ``mixed +overlap`` (``make bench-seeds`` in Verilator,
``make bench-seeds-sim`` in the simulator) found failures that those seeds
miss: 48 of the 2,000 Verilator runs with the testbench and model of release
1.0 (S1). Each failure met while the model was fixed was traced at the ports
to the reference model, none to the RTL or to a requester breaking its
obligations. Eight faults of the model were fixed, among them an entry that
fetch drops at the edge after a repeated agreeing override taken as the
restart's first (commit cf07243), the next address after an agreeing
override, which the model took from the entry's first lookup where the
design, as the interface now states, takes it from the override's own lookup
(commit 82c4db0), five more in commit beb282f, and a table write still
queued to another branch of the set (commit 678dcd9). With them all 2,000
runs pass in Verilator and all 2,000 in the simulator (S3, commit 678dcd9).
CI now runs the Verilator scan.

Sign-off
========

SO9 is ``make signoff`` in a new clone of commit 5879578 with an empty build
folder and an empty HOME, 40 minutes, so the bench runs on the RTL and the
gate-level runs on the synthesized and final netlists, BIST among them, use
this release's testbench. The sign-off run ended with SIGNOFF PASS, with the
timing, routing, DRC, IR and power figures of SO6, and the record check
compared all 20 recorded figures with ``signoff.csv`` and passed:

::

    PASS  slack        54 of 54 items passed, 631 s
    PASS  coverage     3 of 3 items passed, 979 s
    PASS  bench        16 of 16 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1404 s
            note: survivor 97 (control): rtl/btb_fetch_queue.sv:435: 'stage_valid | read_pending' stuck at 0,
                  in the logic of u_fetch_queue.stage_valid
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS melanite_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Of the project's own layout checks, every one passed but ``make
power-ratios``, which measured the PW25 figures again (half load 59.98%,
idle 5.67%) and failed on the budget, seven of 34 groups over. The power
budget's self-test passed with its measured example. SO8, the same on commit
fc278cd before the model's seed-scan fixes, gave the same verdicts.

SO10 is ``signoff run signoff/melanite_btb.toml --release -j 4 --out
build/signoff/release`` on SO9's build, 26 minutes. It ended with SIGNOFF
PASS, 28 checks passed and the same six not applicable, with SO9's figures.
At a release the command counts the bench alone: 99.7% of lines, 99.1% of
branches, 28 of 30 mutants over all modules (mutant 19, the prefetch scan
gate's enable stuck at 1, proved equivalent and replaced) and 18 of 20 in
control logic (survivors 91 and 97), against bars of 26 and 14. The one row
of ``signoff/pending``, the half-load ratio, is the project's own and does not
stop the release run.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.0
     - Release 1.0.1
   * - Mutants, all modules and control
     - 30 of 30, 18 of 20 (SO6); survivors 91, 97
     - 30 of 30, 19 of 20 (T1, T2, SO9); survivor 97
   * - Mutants by the bench alone
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage by the bench alone, lines and branches
     - 99.7%, 98.0% (SO6)
     - 99.7%, 99.1% (SO9)
   * - ``make bench-gate-mutants``
     - 37 caught, 1 missed, 3 absent (GM0)
     - 42 caught, 0 missed, 3 absent (GM1, GM2)
   * - Mixed runs of seeds 1 to 1000, Verilator and simulator
     - 48 of 2,000 fail in Verilator (S1)
     - 0 of 2,000 and 0 of 2,000 fail (S3)
   * - Half-load ratio, held and random idle inputs
     - 60.03%, 63.6% (PW23, PW24)
     - 59.98%, 63.57% (PW25, PW26)

The half-load ratio moved because the corrected ``pf_ready`` stimulus no
longer toggles that input twice in a cycle: port buffers draw 0.9 uW less and
logic 0.4 uW less in the half window, and the full-load and idle figures are
unchanged. The design's power is the same, and the ratio is within the limit
by 0.02 points with held idle inputs only.

What failed or went unchecked
=============================

``make bench-clock-gating`` fails, as in release 1.0, on the work rule of two
gates (``u_prefetch.u_probe_gate`` and ``u_full_target.u_write_gate``,
design review rows AB and R). Mutant 97 survives. The probe check cannot see
the read position and exempts the entries around a write of
``prefetch_enable``. The way enable rule knows ``predict_enable`` only from
the model. The agreeing-override check accepts either target for 128 cycles
after an update to the branch, and the model offers no state between several
queued writes to other branches of one set. The seed scan in the simulator is
not part of CI (about 4 minutes on four processes).
