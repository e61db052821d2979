======================
Melanite-BTB testbench
======================

The testbench ``melanite_btb_tb`` drives ``melanite_btb`` at its ports only,
as the back end, the direction predictor, fetch, the instruction cache and the
register ring would. Every queue entry and every probe is judged by a
reference model of the block, the package ``btb_ref_pkg``, which is written
from the interface document and not from the RTL. A run is selected with
``+test=NAME`` and passes when its last line is ``BENCH PASS``. Any fault is
printed as ``BENCH ERROR`` with the cycle, and the run then ends with
``BENCH FAIL`` and a non-zero exit.

The bench runs in Verilator and in the four-state simulator named in
``tools/README.rst``. ``make bench`` runs every run in both, ``make
bench-NAME`` one run, and ``make xcheck`` the four-state reset check. The
command lines are in ``tools/sim.mk``.


Bench structure
===============

The core clock takes its period from ``+period_ns`` (1.25 ns). The ring clock
runs at 10 ns with a phase of 3.217 ns, so that its edges never fall on those
of the core clock. Outputs are sampled at the rising edge, so a transfer is
seen at the same edge as by the design. Inputs are decided at that edge and
applied at the following falling edge. Flops behind the design's clock gates
see a gated edge slightly after the clock port's edge, and an input changed
at the rising edge itself would race them (Verilator then lets them take the
new value). ``+trace`` prints every entry, credit, request, probe and ring
packet with its cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Agent
     - Behaviour
   * - Back end
     - Offers redirects and retire updates from queues and holds each until it
       is taken. Updates can be spaced (one every fourth cycle in the full-load
       runs). Redirects name only the newest 28 entries received through fetch
       and not dropped, except where a run tests the drop of another id.
   * - Direction predictor
     - Offers overrides from a queue, naming ids as the back end does. A
       redirect and an override can be offered in the same cycle.
   * - Fetch
     - Holds up to 5 entries. On each entry with id ``r`` it discards every
       held entry ``x`` with ``(x - r) mod 64 < 32``. At the edge that
       transfers a redirect or an override, and at the next one, it drops
       every entry younger than the named id. It returns a credit for each
       entry that leaves, one per cycle. It passes on one entry per cycle, one
       every other cycle, or none. It holds nothing after a core reset and
       flushes its buffer when the block enters ``mbist`` mode.
   * - Instruction cache
     - Takes probes always, or on random cycles in the ``half``,
       ``redirect``, ``ring``, ``window`` and ``mixed`` runs and in the
       four-state check.
   * - Ring master
     - Sends packets on ``ring_in_*`` and takes them back from ``ring_out_*``
       with ``ring_out_ready`` high, low or random. It checks every packet that
       leaves against the one that was sent.

In a cycle where a link's valid is low, the agents drive its data and id
inputs (every ``redir_*``, ``ovr_*``, ``upd_*`` and ``ring_in_*`` input other
than the valid) with new random values, so a design that uses data without its
valid is caught. With ``+quiet_inputs`` these inputs keep their previous value
instead. The random values are still drawn, so the rest of the run is the same
as without the option. The power runs (``make power-ratios``) use
``+quiet_inputs`` because a neighbour's output registers hold their value
while valid is low. Random data there toggles the block's input buffers and
input register pins, which measures the neighbour rather than the block.
``make power-ratios POWER_INPUTS=random`` gives the figures with random idle
inputs. The activity files and logs of the two settings are kept apart in
``build/power/gl/quiet`` and ``build/power/gl/random``.

Addresses are built as ``{23'd0, tag, set, slot}``, whose partial tag is the
12-bit ``tag``, or with chosen upper bits and the low bits set so that the
partial tag still comes out as chosen. Runnable code uses tag 0x5a6, code that
only fills the table uses tags from 0x300, and prediction is parked at tag
0x800, where nothing is ever installed, while a run changes the table.


Reference model
===============

``btb_ref_pkg`` holds three classes.

``btb_table`` keeps the eight ways of all 256 sets, the full-target table and
the LRU ages. An update follows the interface document exactly: the width
``n`` of the branch, the full-target table for ``n`` above 25, the victim
(lowest invalid eligible way, else the oldest eligible way), the duplicate
invalidation and the clearing of a full-target copy. A lookup gives the first
hit at or after the fetch slot, with the full-target table winning a tie and
then the lower way. Because hits are recorded in the LRU ages at times that
depend on traffic, a set's ages are marked unknown once a hit may have been
recorded there. A victim chosen by age in such a set makes the set's contents
unknown.

``btb_return_stack`` keeps the 32 entries, the pointer and the depth, with a
known bit for each entry. Lookups that the block makes ahead of fetch and that
a restart later discards may overwrite entries, so at each restart the model
follows the predicted path for a queue's length from the last entry seen and
marks every entry such a path may have pushed as unknown.

``btb_scoreboard`` follows the stream of entries. It keeps the sent entries of
the current path, each with the stack pointer and depth at the start of its
lookup, its next address and its branch type where known, and the live window
(the newest 32 sent and not discarded, where an entry that has left the
window stays out). Redirects and overrides are applied at the edge that
transfers them, with the liveness, the order of requests in one cycle and the
agreement of overrides as the interface document states. An override's
outcome is decided there when the model knows the table, otherwise by the
entry that follows it.

The model's full-target table has 32 entries. A run with
``+full_target_depth=16`` models the smaller accepted size. The runs use only
full-target branches whose indices differ at either size while they are live.

An entry is compared with the model exactly when the model knows the table
state that its lookup saw. The lookup of an entry is known to come after the
transfer of the request that began its path and after the entry 32 places
earlier on the path was sent. The table state is known when no update
to the set, or to the full-target index that the set shares, was accepted
within 128 cycles before that point and the set's contents are known. 128 cycles cover the 8-entry update queue at two table
writes each. Other entries are held to invariants only.


Checks
======

Checks made in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Continuity
     - Each entry has the id after the previous one and starts where the
       previous one leads: the next block after a not-taken entry, the
       branch's target after a taken one, the stack top after a return.
   * - Restart
     - After a redirect, the first entry has id ``redir_id + 1`` and starts at
       the target. After an agreeing override it has ``ovr_id + 1`` and starts
       at the entry's own next address, found again with the restored return
       stack. After a disagreeing override the corrected entry comes first,
       with ``ovr_id`` and the entry's own start. A corrected entry may go out
       ahead of a redirect that names it. An entry of the old path is accepted
       only at the edge after the request, since it left the block before the
       block saw the request.
   * - Prediction
     - End slot and taken bit equal the model's wherever the model knows the
       table. Elsewhere, a taken entry must end at a branch that the bench
       installed, the next start must be one of that branch's installed
       targets, and a not-taken entry must end at slot 7.
   * - Ids
     - No entry reuses a live id. A corrected entry replaces its own id.
   * - Credits
     - No entry while the block holds no credit, and no ordinary entry while
       it holds one. Fetch never holds more than 5 entries.
   * - Redirect latency
     - At most 6 cycles from the transfer of the redirect to its first entry,
       whatever the credit count. A corrected entry sent ahead of the
       redirect counts as the first.
   * - Ready outputs
     - Ready outputs, ``fq_valid`` and ``pf_valid`` low from 4 cycles after
       ``rst_n`` falls or ``mbist_mode`` rises until the sweep has ended. The
       three ready outputs rise together at most 264 cycles after reset.
       ``redir_ready`` and ``ovr_ready`` high at every other time.
       ``ring_in_ready`` and ``ring_out_valid`` low in ring reset, and
       ``ring_in_ready`` high again within 4 ring cycles of its end.
   * - Probes
     - No probe repeats a line among the last 16 probes, none while prefetch
       is disabled, and each probe's line is the line of an entry sent before
       or after it, unless a restart discarded that entry.
   * - Ring
     - Packets leave in order, others' packets unchanged, this node's with the
       same write bit, address and status and, for a write, the written data.
       With the core in reset this node answers with data 0 and status set.
       Each packet leaves within 8 ring cycles of ``ring_out_ready`` high.
   * - Progress
     - In the phases with fetch running, an entry at least every 200 cycles.
   * - Watchdog
     - Every run ends within 40,000 core cycles.


Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - ``workload``
     - Full load. The loop program (40 blocks with a call, a return, a short
       forward branch, a jump through the full-target table and the loop-back
       jump) runs with every way of its sets valid, fetch taking an entry per
       cycle, prefetch on and an update every fourth cycle into other sets. Over
       a 4,000-cycle window it prints ``FIGURE prediction_rate_pct`` (lookups
       over window cycles less table writes, from ``LOOKUP_COUNT`` and
       ``TABLE_WRITE_COUNT``, goal at least 99) and ``FIGURE
       hit_record_share_pct`` (``HIT_RECORD_COUNT`` over ``HIT_COUNT``). Its
       window gives the full-load activity for power.
   * - ``idle``
     - The queue fills with fetch stalled and no updates. For 2,000 cycles no
       entry and no probe may appear, ``LOOKUP_COUNT`` must not move, and the
       block must hold exactly the reserve credit. Fetch then resumes and 200
       entries must follow without a lost or repeated id. Then 100 entries
       with prediction off and 50 with it on again, each after a restart, are
       checked against the model. The stalled window gives the idle activity
       for power.
   * - ``half``
     - Fetch takes an entry every other cycle. Over 3,000 cycles the block must
       send between 0.45 and 0.55 entries per cycle. Gives the half-load
       activity.
   * - ``redirect``
     - A chain of 48 taken jumps gives an entry in every cycle (``FIGURE
       loop_latency_cycles``, which must be 1). Eight redirects with fetch
       stalled at the reserve credit, naming different received ids. Eight
       redirects 0 to 7 cycles after an update whose write finds a duplicate.
       Redirects naming the block of a call and the first block of the called
       function, so that the return after them uses the stack depth recorded
       before and after the push. Prints ``FIGURE redirect_latency_cycles``.
   * - ``override``
     - First an agreeing override of the called function's block in the loop
       program, while the stack pointer is low, after which the return must
       come back to the block after the call. Then a block with branches at
       the even slots, overridden at each of the eight slots both taken and
       not taken, every outcome checked against the model. Then a block with
       branches at slots 2 and 5: an agreeing override (its
       younger entries come again), two not-taken overrides in turn and a
       repeat that agrees, a taken override at a slot with no branch, a
       not-taken override past the entry's end, a not-taken override past a
       return, an override naming an id that a redirect has just discarded, a
       redirect naming an entry one cycle after an override of it, an
       override naming an id never sent, and a redirect and an override in one
       cycle in four pairings (older redirect, older disagreeing override,
       equal ids, older agreeing override). Two redirects and four overrides
       must be dropped.
   * - ``update``
     - Allocation into the narrowest way and invalid ways first, a duplicate
       then an allocation into the invalidated way, ``TABLE_WRITE_COUNT``
       against the model, a target moving from 7 to 28 bits and back, two
       full-target branches on one index, a call whose target returns at once
       and two returns in a row, a call through the full-target table, a
       second return in one set, a return stack pushed past 32 entries and
       popped until empty, an update with ``upd_taken`` low, exact
       least-recently-used victims with prediction disabled (two eligible
       ways, then seven ways with a rewrite in between), four branches in one
       block with the lower slots in the higher ways, sets filled so that
       each of ways 2 to 6 is the lowest invalid eligible way of one branch,
       full-target and way hits in one block in both slot orders, calls and
       returns at
       addresses with alternating bit patterns, a nested call from an address
       with bit 39 set whose outer return comes two blocks after the inner
       one, and four chains of 16 full-target jumps that use every index with
       both values of every stored tag, set and slot bit.
   * - ``reset``
     - Ring reset alone in mid-traffic with prefetch on (prediction and probes
       go on, a packet offered during the reset is answered after it, CONTROL
       keeps a written value, and a write caught by the reset takes effect
       once or not at all). Core reset alone in mid-traffic with ring
       accesses during it (answered with zero and status), register reset
       values after it, a redirect and an update taken in the first ready
       cycle, and a core reset during a ring read.
   * - ``mbist``
     - Entry into ``mbist`` mode in mid-traffic, a clean BIST run
       (``BIST_STATUS`` 0x1), a run with one register-file bit stuck at 0
       through ``btb_macro_fault_pkg`` (both queue copies fail,
       ``BIST_STATUS`` 0x1803), a clean run again, then exit to ``func``
       without a reset: sweep, first redirect with any id, predictions from an
       empty table, BIST results kept.
   * - ``ring``
     - Reset values read during the sweep, every register written and read
       (CONTROL upper bits, BIST_STATUS read only, counters, unused addresses
       read 0), packets for other nodes under random back-pressure, a mixed
       burst, counters loaded just below a carry into bit 16 (or, for
       ``LOOKUP_COUNT``, below the wrap) and then counted with ``PROBE_COUNT``
       and ``TABLE_WRITE_COUNT`` exact, and accesses while the core is in
       reset.
   * - ``window``
     - Fetch stalled with 32 live entries (28 received and 4 in fetch) and
       the queue full: lookups stop, then a redirect names the oldest
       nameable id, which is the oldest live one. Redirects naming received
       entries while fetch holds younger ones, which the flush drops. A
       redirect naming an entry that left the window before a disagreeing
       override discarded the newer entries is dropped. An override naming
       the oldest nameable entry with fetch at full rate takes effect.
       Afterwards at least 190 entries in 200 cycles, so no credit was
       lost.
   * - ``mixed``
     - A random program (the loop program, 40 random jumps of every width,
       far jumps through the full-target table, calls to four functions) with
       400 random steps: fetch switched between stalled, half and full rate,
       redirects and overrides naming random ids among the newest 20 received
       (one in ten an id not yet sent), and new or changed branches. Requests
       are issued one at a time, each after the restart of the one before.
       With ``+overlap`` they follow each other after 1 to 4 cycles, and no
       override names an entry that a redirect has named. Listed twice, as
       ``+seed=1`` and as ``+overlap +seed=2``.

``+test=xcheck`` is not one of the bench runs. It is the four-state reset
check: from power-up, with no value forced, no control output (every
``*_valid`` and ``*_ready``, ``bist_done``, ``bist_fail``, ``fq_id``,
``fq_taken``, ``fq_end_slot``) may be unknown from the end of the first sweep
through about 1,500 cycles of traffic with updates, probes under
back-pressure and a ring access. The same monitor runs in every run in the
four-state simulator. ``make xcheck-selftest`` adds
``tests/cases/xcheck_unknown.f``, which puts a never-driven bench signal among
the checked outputs, and passes only when that run fails.


Clock gating
============

A clock gate that opens too often changes power and nothing at the ports, so
the gates are watched from inside the design.
``tests/clock_gating/clock_monitors.sv`` binds a monitor to the output of
every clock gate cell (``ICGx1_ASAP7_75t_R``) and to every clock pin of the
macros, and a third kind to the output of every input isolation cell
(``AND2x2_ASAP7_75t_R``, a cell type that the RTL uses for nothing else). The
monitors leave their faults in the package ``btb_clock_watch_pkg``, and the
bench prints each as a ``BENCH ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Check
   * - Idle
     - In the ``idle`` run, over the 2,000 cycles between the two
       ``LOOKUP_COUNT`` reads (queue full, no updates), no gate output and no
       macro clock pin rises.
   * - Isolation
     - In the same window of the ``idle`` run, no isolation cell output
       changes. Every valid is low there while the bench drives random data
       and ids, so a cell whose valid term is broken toggles.
   * - Macro enable
     - From the end of the first sweep on, a macro clock pin rises only while
       the macro is enabled (``ce_in``, or ``ren_in`` or ``wen_in`` on a
       register file).

The monitors are compiled with the bench's own files, on the RTL only, and
run in the ``idle`` and ``half`` runs with ``+clock_gating``. That option also
fails the run unless monitors were found at 16 gates (five root gates and one
in each macro wrapper), 13 macro clock pins (two on each register file) and
207 isolation cells (one on each data and id bit of ``redir_*``, ``ovr_*``,
``upd_*`` and ``ring_in_*``). They are bound by cell and macro type rather
than by instance name, so they also attach to the flattened RTL that the
sign-off command's mutant check simulates. The bench itself never reaches
inside the design, because the
sign-off command does not allow it and runs the same bench on the synthesized
and routed netlists. There the monitors are absent, the package stays empty
and the runs check the ports alone. ``make bench`` does not build the
monitors; ``make bench-clock-gating`` builds them and runs ``idle`` and
``half`` with ``+clock_gating`` in Verilator.


Coverage of the design review
=============================

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Finding
     - Case
     - Run
   * - 1
     - Call whose target block returns at once, two returns in a row
     - ``update``, ``workload``
   * - 2
     - Target moving from 7 to 28 bits and back
     - ``update``
   * - 3
     - Queue full with fetch stalled, redirect naming the oldest live id
     - ``window``
   * - 4
     - Redirect latency at the reserve credit, credits returned for discarded
       entries
     - ``redirect``, ``window``
   * - 5
     - Redirect in the cycles after an update that invalidates a duplicate
     - ``redirect``
   * - 6
     - No unknown output after reset, first-cycle access after each reset,
       return from ``mbist``
     - ``xcheck``, ``reset``, ``mbist``
   * - 7
     - Duplicate invalidated, then allocation into that way
     - ``update``
   * - 8
     - Ring reset alone with prefetch on, core reset during ring accesses
     - ``reset``, ``ring``
   * - 9
     - Share of hits recorded, exact victim with no hits recorded
     - ``workload``, ``update``
   * - 10
     - Loop timing in the logic band
     - not a testbench case (placement run)
   * - 11
     - Override naming a discarded id, redirect and override in one cycle
     - ``override``
   * - 7a
     - Fetch holding younger entries when a redirect is taken, and the
       redirect's next id arriving after the flush
     - ``window``, ``redirect``
   * - 7b
     - Corrected entry sent again under ``ovr_id``
     - ``override``
   * - 7c
     - Non-live ids dropped, older id wins in one cycle, redirect wins a tie
     - ``override``, ``window``, ``mixed``
   * - 7d
     - Two not-taken branches in one block, taken override at an empty slot,
       every override slot on a block with branches at the even slots
     - ``override``
   * - 7e
     - Entry into and exit from ``mbist`` mode, first redirect with any id
       after reset
     - ``mbist``, ``reset``
   * - 7f
     - Back-pressure on the ring links, ready low in ring reset
     - ``ring``, ``reset``


Limits of the checks
====================

The model cannot know the LRU ages of a set once a hit may have been recorded
in it, so a victim chosen by age there is not predicted. The update run gets
its exact case by disabling prediction. Entries whose lookup may have seen a
table write in progress are held to the invariants only. Return targets are
checked only while the model knows the stack entry. The 256-word macros have
no fault hook, so the BIST failure case covers the register files alone.
Requests name only entries within the naming window, apart from ids never
sent and the dropped cases of the ``override`` and ``window`` runs. The live
window's own edge (entries 29 to 32 back) is therefore reached only through
the oldest nameable entry with fetch stalled. A redirect that names an entry
just after an override of it may find the override's lookup done or not, so
the model accepts the corrected copy ahead of the redirect's entries or no
corrected copy at all.

The cycle at which a corrected entry is sent is not checked when a redirect
or an override names it while its queue read is in flight or waits in the
stage register. The interface allows that entry one cycle more than the design
takes, within the redirect latency limit.

Whether an invalidation write also enables the ways that it does not clear
cannot be seen at the ports, because their read data in the next cycle reaches
no output.


Mutants
=======

The sign-off command's mutant check (``make signoff-function``) draws 30
mutants over all modules and 20 more in control logic. The sign-off
configuration lists the clock gating runs as an extra bench
(``[[extra_bench]]`` with the bench's files,
``tests/clock_gating/clock_monitors.sv`` and the runs ``+test=idle
+clock_gating`` and ``+test=half +clock_gating``), which counts for coverage
and mutants on the RTL. With it the check caught 30 of 30 over all modules and
18 of 20 in control logic in the ``make signoff-function`` run on commit
363054d, the RTL with the stage and bank clock gates. The bench alone catches
28 of 30 and 18 of 20, and the command counts only the bench at a release,
where it must still catch 26 of 30 and 14 of 20. Before the three additions
listed below, the same draw left 27 of 30 and 18 of 20 (26 of 30 by the bench
alone).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Outcome
   * - 1 (all)
     - Bit 0 of the slot stored in full-target entry 24 stuck at 0
     - Caught in the ``update`` run. The last two passes of the full-target
       chains store the complement slot, so every index holds both values of
       each slot bit.
   * - 8 (all)
     - ``force_clocks | queue_busy | scan_read_enable`` stuck at 1 in
       ``queue_clock_enable``, so the queue's root gate is always open
     - Caught by the idle rule of the clock gating runs
   * - 11 (all)
     - Test enable of way 2's macro clock gate stuck at 1
     - Caught by the macro enable rule in the ``idle`` run with
       ``+clock_gating``. With prediction off the stage L gate opens for
       every lookup while the way macros stay disabled, so the way sees a
       clock edge while disabled.
   * - 12 (all)
     - Bit 39 of the return stack's top register stuck at 0 where the lookup
       takes the top with no push or pop pending
     - Caught in the ``update`` run by the nested call from an address with
       bit 39 set. Its outer return is predicted from the top register as the
       inner return's pop left it.
   * - 91 (control)
     - ``cmd_alt_next`` stuck at 1 as the condition of ``held_index <=
       alt_pc[10:3]``, in the logic of ``write_reads_q`` (``btb_lookup``)
     - Survives, and no test at the ports can catch it. The register is then
       never loaded, and it has no reset. The mutant runs start every
       register at ones, and the loaded value differs from all ones only for
       a duplicate invalidation write. There the mutant also enables the ways
       that are not cleared, and their read data reaches no output (see the
       limits above).
   * - 97 (control)
     - ``stage_valid | read_pending`` stuck at 0 at a restart, in the logic of
       ``stage_valid`` (``btb_fetch_queue``)
     - Survives. It acts only when a redirect names an entry whose corrected
       copy waits to be sent again after an override (``keeps_resend``).
       From the RTL, the copy is then read again and sent one cycle later,
       which the interface allows (see the limits above), so a test that
       fails it would reject a design that meets the interface. No run
       reaches that case yet: with a temporary monitor on the queue, no
       restart in the ``override``, ``window`` and ``mixed`` runs found a
       corrected copy waiting. In the ``override`` run every disagreeing
       verdict found the block holding at least one credit, so the copy was
       sent at once. This case is open.
