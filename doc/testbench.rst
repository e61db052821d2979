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
       entry that leaves, one per cycle, except in the last phase of the
       ``override`` run, where it keeps them for a few cycles at a time. It
       passes on one entry per cycle, one every other cycle, or none. It
       holds nothing after a core reset and flushes its buffer when the
       block enters ``mbist`` mode.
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
transfer of the request that began its path and after the entry 64 places
earlier on the path was sent, because up to 63 entries can be live or unsent
ahead of a lookup once discards have shrunk the live window. The table state is known when no update
to the set, or to the full-target index that the set shares, was accepted
within 128 cycles before that point and the set's contents are known. 128 cycles cover the 8-entry update queue at two table
writes each. Other entries are held to invariants only.

After an agreeing override, the next entry must start at the next address of
the override's own lookup, as the interface document states in its section on
overrides. The model looks the branch up again in its table, in which every
accepted update is already written. An update of the branch accepted within the
128 cycles before the override, or a full-target update accepted at the
override's edge or the next, may not have been written when the override's
lookup read the table, and the ports do not tell. The model then accepts the
address that the branch held before the oldest such update and the address
after each of them, and takes the return stack as unknown where the candidates
that give the start seen differ in their stack operation. With no such update
it accepts exactly one address. A scratch copy of the RTL keeps the next
address of each entry's lookup by its id and, after an agreeing override,
continues from that address instead of the override's. Its Verilator bench, run
as ``Vmelanite_btb_tb +verilator+quiet +test=mixed +seed=228 +period_ns=1.25``,
fails with ``BENCH ERROR cycle 2426: expected id 63 start 0000002d326d after
the override at cycle 2417, got id 63 start 0000002d312d``. The branch was
updated after the entry was sent and 463 cycles before the override. The copy
fails 217 of the 2000 Verilator runs of ``+test=mixed`` and ``+test=mixed
+overlap`` at seeds 1 to 1000, and the bench runs ``override`` and ``mixed
+overlap +seed=2``. It passes ``+seed=225``, whose update came 9 cycles before
the override, so a design that misses an update still in the queue is not
caught.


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
       at the next address of the override's own lookup, made with the
       restored return stack (see `Reference model`_). After a disagreeing
       override the corrected entry comes first,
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
       redirect counts as the first. Where fetch has kept its credits, that
       entry is timed from the first credit after the override when that
       comes later.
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
       or after it, unless a restart discarded that entry. The line of every
       sent entry is among the 16 probes before it or is the next probe, in
       the order of the entries, taken within its deadline (see `Probe order
       and deadline`_).
   * - Ring
     - Packets leave in order, others' packets unchanged, this node's with the
       same write bit, address and status and, for a write, the written data.
       With the core in reset this node answers with data 0 and status set.
       Each packet leaves within 8 ring cycles of ``ring_out_ready`` high.
   * - Progress
     - In the phases with fetch running, an entry at least every 200 cycles.
   * - Watchdog
     - Every run ends within 40,000 core cycles.


Probe order and deadline
------------------------

The model replays the prefetcher over the sent entries, as the interface
document states it in its section on prefetch probes. It keeps every line
offered on ``pf_*`` since the last sweep, with the edge at which the line was
first offered and the edge at which it was taken, and walks the entries
through that list with a position, the first offer that the entries judged so
far do not explain. An entry whose line is among the 16 offers before the
position is dropped. Otherwise the offer at the position must carry its line
and be taken within 2k + 3 counted cycles of the send. For k the model counts
the live entries that follow the entry of the last line offered by the send.

An accepted redirect or override that names a live id marks a restart among
the entries. There the position moves past the offers that the entries ahead
of it leave unexplained, up to the limit that the interface document gives,
because these are lines of discarded entries. An entry that reaches fetch at
the edge after the request, and a corrected entry sent ahead of a redirect,
are placed ahead of the restart, because they were written before it.

Where the ports cannot tell two histories apart, the model keeps more than one
position and drops each position from which an entry cannot be placed. This
happens for the line offered after a probe held at a restart, and for an
exempt entry whose line is also the next offer. The check fails when no
position is left.

An entry is exempt, and may be probed or not, in these cases:

* a restart discarded it,
* it left the live window within its deadline,
* a restart may have found the prefetcher behind the live window,
* it was sent while a CONTROL write that changes ``prefetch_enable`` was on
  the ring, while the enable was low, or after the enable rose and before the
  next restart (at most 64 entries).

An exempt entry with no offer is given up 200 cycles after its send. The
counted cycles leave out the cycles that the interface document names. The
cycle in which a disagreeing override rewrites its entry is not seen at the
ports, so the bench counts no cycle from the transfer of an override until
its first entry.

At the end of every run the bench prints what the check judged (``bench:
probe check``). The table gives those counts from the Verilator runs on commit
4724cc7. An entry counts as probed when its line was the next offer, and as
exempt only when it was neither probed nor among the last 16 probes. The
exempt columns count entries discarded by a restart, entries past the live
window (left it within the deadline, or passed over at a restart that found
the prefetcher behind) and entries sent around a change of
``prefetch_enable``. The margin is the smallest number of counted cycles left
before a deadline when a probe was taken.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10 8

   * - Run
     - Entries
     - Probed
     - In the last 16
     - Discarded
     - Past the window
     - Prefetch change
     - Probes passed over
     - Margin
   * - ``workload``
     - 5,198
     - 147
     - 5,051
     - 0
     - 0
     - 0
     - 0
     - 2
   * - ``idle``
     - 1,478
     - 82
     - 1,391
     - 3
     - 2
     - 0
     - 0
     - 2
   * - ``half``
     - 2,109
     - 21
     - 2,061
     - 3
     - 24
     - 0
     - 0
     - 2
   * - ``redirect``
     - 2,920
     - 122
     - 2,786
     - 1
     - 11
     - 0
     - 1
     - 2
   * - ``override``
     - 1,719
     - 71
     - 1,632
     - 16
     - 0
     - 0
     - 0
     - 2
   * - ``update``
     - 5,927
     - 614
     - 5,188
     - 23
     - 102
     - 0
     - 0
     - 2
   * - ``reset``
     - 1,588
     - 140
     - 1,244
     - 2
     - 2
     - 200
     - 0
     - 2
   * - ``mbist``
     - 1,259
     - 75
     - 1,177
     - 5
     - 2
     - 0
     - 0
     - 2
   * - ``ring``
     - 6,840
     - 129
     - 1,442
     - 0
     - 2
     - 5,267
     - 0
     - 2
   * - ``window``
     - 1,381
     - 21
     - 1,333
     - 3
     - 24
     - 0
     - 0
     - 2
   * - ``mixed`` (seed 1)
     - 2,106
     - 110
     - 1,952
     - 44
     - 0
     - 0
     - 18
     - 2
   * - ``mixed`` (overlap, seed 2)
     - 1,185
     - 61
     - 1,103
     - 21
     - 0
     - 0
     - 2
     - 2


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
       branches at slots 2 and 5: an agreeing override (the
       entries after it come again), two not-taken overrides in turn and a
       repeat that agrees, a taken override at a slot with no branch, a
       not-taken override past the entry's end, a not-taken override past a
       return, an override naming an id that a redirect has just discarded, a
       redirect naming an entry one cycle after an override of it, an
       override naming an id never sent, and a redirect and an override in one
       cycle in four pairings (older redirect, older disagreeing override,
       equal ids, older agreeing override). Two redirects and four overrides
       must be dropped. Last, 16 trials in which fetch stops at the reserve
       credit and keeps the credits it owes: an override corrects the block
       with branches at slots 2 and 5 and its copy takes the last credit, a
       second override of the same entry disagrees and its copy waits, and a
       redirect names the entry 5 to 8 cycles after the second override, with
       the credits returned 0 to 3 cycles after the redirect. Every trial
       must find the copy waiting, and the run prints the count and how many
       found its queue read begun.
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


Seed scan
---------

The sign-off set runs ``mixed`` at seed 1 and ``mixed +overlap`` at seed 2.
``make bench-seeds`` runs both over seeds 1 to 1000 in Verilator
(``SEED_FIRST``, ``SEED_LAST``), and ``make bench-seeds-sim`` in the
simulator, whose random sequence differs, so the same seed is another test.
The scan fails unless every run ends with ``BENCH PASS``. CI runs the
Verilator scan, which takes about 30 s.

With the testbench and model of release 1.0 (run S1), 48 of the 2,000
Verilator runs fail. Each failure of the scans made while the model was being
fixed, in both simulators, was traced at the ports to the reference model,
none to the RTL or to a requester breaking its obligations, and eight faults
were fixed in the model (commits cf07243, 82c4db0, beb282f and the one after
the seed scan targets). The interface document was settled where it was
ambiguous, on the next address after an agreeing override. After the fixes
(run S3) all 2,000 runs pass in Verilator and all 2,000 in the simulator.

Power runs
==========

``make power-ratios`` takes gate-level activity from the ``workload``,
``idle`` and ``half`` runs of this bench, each over a window that opens a
fixed number of cycles after the run's own phase change. The harness is
``tests/power/melanite_btb_power.sv``. The clock gating build counts the same
windows on the RTL (``make bench-clock-gating``, table in
``build/tb/logs/gating-table.txt``), and its windows fall on exactly the bench
cycles of the gate-level runs PW7 and PW8.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Run
     - Window opens
     - Cycles
     - Bench cycles
   * - ``workload``
     - 800 cycles after the steady updates begin
     - 3,000
     - 2,566 to 5,566
   * - ``idle``
     - 400 cycles after fetch stalls
     - 1,600
     - 1,156 to 2,756
   * - ``half``
     - 400 cycles after fetch goes to one entry every other cycle
     - 2,400
     - 856 to 3,256

Work per cycle in each window, on the RTL of commit e5b1342 (the layout F4
of PW7 and PW8). Lookups are counted as ``LOOKUP_COUNT`` counts them, table
writes as ``TABLE_WRITE_COUNT``, probes as transfers on the probe link and
fetch credits as cycles with ``fq_credit`` high, one for each entry that fetch
takes at the east port. The counts are the same with ``+quiet_inputs``, and
the same on the merges of the stage gates' later rounds (lookup side at
commits f02146a, 55fadbb and 6988ade, queue side at commit aadf37b) and on
the RTL of release 1.1 (run CG3), whose changes leave the runs as they were.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Work per cycle
     - ``workload``
     - ``half``
     - ``idle``
   * - Lookups
     - 0.750
     - 0.500
     - 0
   * - Table writes
     - 0.250
     - 0
     - 0
   * - Prefetch probes
     - 0
     - 0
     - 0
   * - Fetch credits
     - 0.750
     - 0.500
     - 0

Macro enables per cycle in the same windows, with the read and write shares
(a register file can read and write in one cycle):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macro
     - ``workload``
     - ``half``
     - ``idle``
   * - Ways 0 to 6 (``g_narrow_way``, ``g_wide_way[6]``)
     - 1.000 (read 1.000)
     - 0.500 (read 0.500)
     - 0
   * - Way 7 (``g_wide_way[7]``)
     - 1.000 (read 0.750, write 0.250)
     - 0.500 (read 0.500)
     - 0
   * - LRU ages (``u_lru``)
     - 0.627 (read 0.314, write 0.314)
     - 0.093 (read 0.047, write 0.047)
     - 0
   * - Fetch copy (``u_fetch_copy``)
     - 0.750 (write 0.750)
     - 0.500 (read 0.500, write 0.500)
     - 0
   * - Prefetch copy (``u_prefetch_copy``)
     - 1.000 (read 0.750, write 0.750)
     - 1.000 (read 0.500, write 0.500)
     - 0

The specification defines full load as the bench's heaviest run, with a
lookup in every cycle that no table write takes, every way valid, an update
every fourth cycle and prefetch on. In the ``workload`` window lookups and
table writes add up to one per cycle, every update is a write into way 7 (its
targets need 22 bits), and the loop's sets have all eight ways valid. Prefetch
is on in all three runs, but no probe falls in any window, because the loop
program's blocks lie on few enough lines to stay in the 16-line filter once
probed. The prefetcher's work there is the scan read of each entry written.
Half load is a lookup every other cycle with the SRAM enables in proportion.
The ``half`` window has no updates, so the ways are read at exactly half the
full-load rate and the LRU macro only records hits. The queue copies follow
the entries rather than the lookups: at full load the queue is empty and
every entry bypasses the fetch copy, while at half load it is full and every
entry is read from it. Idle is the queue full with no updates and no macro
enabled, which the ``idle`` window meets.

These three runs, their windows and the harness stay unchanged while clock
gates are added for the half-load ratio (PW7, 79.5%), so that the power
figures of every attempt compare with PW7 and with each other. A design change
that moved the work counts above would show in the table of ``make
bench-clock-gating``.


Clock gating
============

A clock gate that opens too often changes power and nothing at the ports, so
the gates are watched from inside the design.
``tests/clock_gating/clock_monitors.sv`` binds a monitor to every clock gate
cell (``ICGx1_ASAP7_75t_R``, its output and its enable), to every clock pin of
the macros and to the output of every input isolation cell
(``AND2x2_ASAP7_75t_R``, a cell type that the RTL uses for nothing else).
Every gate is the same cell, so a gate monitor finds its gate's role from its
own instance name. A further monitor on each way macro takes its enable,
write and written valid bit at the macro's clock edge. Further monitors are
bound to the units (``btb_lookup``,
``btb_full_target``, ``btb_return_stack``, ``btb_update``,
``btb_fetch_queue``, ``btb_prefetch``) and count each stage's work, and one is
bound to the bench and opens the three power windows. The monitors leave their
faults in the package ``btb_clock_watch_pkg``, and the bench prints each as a
``BENCH ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Check
   * - Idle
     - In the ``idle`` run, over the 2,000 cycles between the two
       ``LOOKUP_COUNT`` reads (queue full, no updates), no gate output and no
       macro clock pin rises, and no gate's enable (``ENA`` or ``SE``) is high
       at a core clock edge. A stage gate below a closed root gate gives no
       edge whatever its enable, so only the enable shows it.
   * - Isolation
     - In the same window of the ``idle`` run, no isolation cell output
       changes. Every valid is low there while the bench drives random data
       and ids, so a cell whose valid term is broken toggles.
   * - Macro enable
     - From the end of the first sweep on, a macro clock pin rises only while
       the macro is enabled (``ce_in``, or ``ren_in`` or ``wen_in`` on a
       register file).
   * - Way enables
     - From the end of the first sweep on, outside ``mbist`` mode and the
       eight cycles after it, every cycle that enables a way macro is one of
       the accesses of the specification's way macro table ("Clock gating"):
       all eight ways enabled and none written, all eight enabled and one
       written with its valid bit (``wd_in[0]``) set, or only ways written
       with the valid bit clear. All eight read with none written is a fault
       while the model has ``predict_enable`` low. The model keeps it high
       from the sending of a control write to its acknowledgement, so a low
       value is certain. Each invalidation write is printed (``monitors:
       invalidation write``).
   * - Stage work
     - With ``+gating_work``, in the ``half`` and ``workload`` power windows,
       a stage gate opens in at most as many cycles as its stage has work in
       the same window, a bank gate in at most as many as the bank is written,
       and a macro gate in at most as many as the macro is enabled.
   * - Gate list
     - At the first clock edge, every gate is a root gate, a macro gate or a
       stage or bank gate of the table below. A gate of the table that the
       design does not have is printed as absent (``GATING ABSENT``) at the
       end of a power window.
   * - Census
     - At the first clock edge, the gates, macro clock pins, way macros and
       isolation cells found match the monitors' own figures.

A cycle of work is one in which the stage takes something, or in which one of
its valid or state bits changes. Data registers count only through the event
that loads them. Each count is made at the unit's own clock, one edge late,
because a state change shows only at the next edge. The bound is always the
count of the same window, never a fixed number. The half window is the one
that the half-load limit is about. The ``workload`` window is judged as well
because the queue is empty there, so a queue gate held open shows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate
     - Work counted
   * - ``u_lookup.u_issue_gate``
     - A table write taken (``write_take``), which loads the write operands
   * - ``u_lookup.u_lookup_gate``
     - A lookup issued (``redirect``, ``cmd_loop`` or ``cmd_alt``), a table
       write in the ways (``cmd_write``), a flush
   * - ``u_lookup.u_result_gate``
     - A lookup in stage L (``lookup_valid``), whose result loads stage R,
       or an override lookup taken (``alt_from_reprobe``), which loads the
       alternative address
   * - ``u_full_target.u_write_gate``
     - A flush, a write, or a clear that hits an entry
   * - ``u_return_stack.u_write_gate``
     - A flush, a restore, a push or pop applied, an override load
   * - ``u_update.u_write_gate``
     - An update pushed
   * - ``u_fetch_queue.u_west_gate``
     - A flush, a redirect or override at the port, a change of the held
       requests, the override phase, ``started`` or the ready outputs
   * - ``u_fetch_queue.u_write_gate``
     - A flush, a restart, a corrected entry, an entry written
   * - ``u_fetch_queue.u_checkpoint_gate``
     - An entry written
   * - ``u_fetch_queue.u_word_gate``
     - A flush, a corrected entry, a word read back from the fetch copy
       (``read_pending``), an entry passed by the bypass
   * - ``u_fetch_queue.u_send_gate``
     - A flush, a restart, a corrected entry, a credit taken, an entry sent
   * - ``u_prefetch.u_scan_gate``
     - Prefetch stopped, a rewind, a scan read, a change of ``scan_count``
   * - ``u_prefetch.u_filter_gate``
     - Prefetch stopped, a probe loaded
   * - ``u_prefetch.u_probe_gate``
     - Prefetch stopped, a probe loaded, a change of ``pf_valid``,
       ``held_valid`` or ``count_probe``
   * - ``u_prefetch_copy.u_clock_gate``
     - A read of the prefetch copy (its write port has a gate of its own)
   * - ``u_prefetch_copy.g_write_clock.u_clock_gate``
     - A write of the prefetch copy

The command, valid and count bits of the lookup unit run on its unit clock
and are no stage's work. A register file's reads are counted at edges of its
read clock and its writes at edges of its write clock. The root gates keep the
idle rule alone. Beside the gate rules, the monitors check that the
prefetcher's read flag, which is clocked from the queue branch, equals its
read enable of the cycle before at every edge of the core clock, so that a
queue root closed at the edge after a read shows.

At the end of each window the monitors print the window's work (``GATING
WORK``), each macro's enables (``GATING MACRO``), one line per gate with its
open fraction and bound (``GATING GATE``) and, for the stage and bank gates,
the open and work cycles from the end of the first sweep to the window's end
(``GATING SINCE``). The last figures are printed and not judged, because the
enables are built from registered state and may open in a cycle that brings
nothing, for example at a restart.

``make bench-clock-gating`` builds the monitors with the bench's own files
and runs ``idle``, ``half`` and ``workload`` with ``+clock_gating
+gating_work``. It collects the three windows into
``build/tb/logs/gating-table.txt``, one line per gate with its open fraction in
each window, and fails if a run fails or a window report is missing. It also
runs ``update`` with the same options, which has no power window but makes
two duplicate invalidation writes for the way enable rule.
``+gating_work`` judges the stage work rule and fails a stage gate whose
unit's work is not counted. The RTL as written is told from the flattened
copy by the ``btb_clock_gate`` instances that only it has (a monitor bound
to them marks it), and a unit monitor bound in a design without that mark
fails the census.

The census figures are set in ``tests/clock_gating/clock_monitors.sv``, not
in the bench: 31 gates (five root gates, one in each of the 11 macro wrappers,
a second for the prefetch copy's write port, and 14 stage and bank gates), 13
macro clock pins (two on each register
file), 8 way macros, and 207 isolation cells (one on each data and id bit of
``redir_*``, ``ovr_*``, ``upd_*`` and ``ring_in_*``). The isolation count
follows the ports, but it is kept there with the others because the same
monitors find the cells. A change of the gating structure is therefore made
in the monitors alone. A monitor that
binds to nothing leaves its count short and fails the census, and the bench
fails any run with ``+clock_gating`` in which the census did not run, for
example one built without the monitors.

The sign-off configuration lists ``idle``, ``half`` and ``update`` with
``+clock_gating +gating_work`` as an extra bench, which its coverage check
runs on the RTL and its mutant check on the flattened RTL. On the RTL every
rule is judged, the stage work rule included. The gate,
macro and isolation monitors are bound by cell and macro type, so they also
attach to the flattened RTL, where the way macros keep their instance names
(``g_narrow_way[K].u_way.u_macro``, ``g_wide_way[K].u_way.u_macro``). The
units are gone there, and the stage and bank gates are printed as not judged
"in the flattened RTL" for want of a work count, so the mutant runs keep
every rule but the stage work rule.
The bench itself never reaches inside the design, because the sign-off
command does not allow it and runs the same bench on the synthesized and
routed netlists. There the monitors are absent, the package stays empty and
the runs check the ports alone. ``make bench`` does not build the monitors.


Clock gate mutants
------------------

``make bench-gate-mutants`` applies each case ``tests/cases/gate_*.sed`` to a
copy of the RTL in ``build/tb/gate_mutants`` and runs it in the four-state
simulator. A case names its gate and the RTL file of the gate's unit, and
expects one of two failures. An ``open`` case holds the gate's enable at 1,
and a monitor rule must then fail for that gate in at least one of the clock
gating runs with a fault that the unchanged RTL does not give. A ``seldom``
case takes one term out of the enable, and a run of the bench (all eleven
runs, without the monitors) must then fail. The unchanged RTL runs first, and
the bench must pass on it. A case whose gate is not in the RTL is listed as
absent, a case that changes nothing in a present gate fails the target, and
so does a case that survives. The summary is in
``build/tb/gate_mutants/summary.txt``.

The removed term is the one that carries the stage's own work: a request,
entry, command, read or credit term. An enable that is a single product (the
queue checkpoint bank) or a single signal (the update queue bank) is replaced
by 0, and the lookup issue gate's single term is narrowed to half of the
table writes. Where an enable has several terms of work, each has a case of
its own. The table gives each gate's first faults from run GM3 (commit
4cea0d1, the gates of release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Gate
     - Enable at 1
     - Term taken out, and the first fault
   * - ``u_lookup.u_issue_gate``
     - idle (enable), half, workload
     - ``cmd_write_next`` narrowed: every run, unknown ``fq_taken``
       (four-state check)
   * - ``u_lookup.u_lookup_gate``
     - idle (enable), half
     - ``lookup_issue``: every run, the first entry after a redirect starts
       at a stale address
   * - ``u_lookup.u_result_gate``
     - idle (enable), half, workload
     - ``lookup_valid``: every run, unknown ``fq_valid``;
       ``alt_from_reprobe``: ``override``, ``window``, ``mixed``, the entry
       after an override starts at a wrong address
   * - ``u_full_target.u_write_gate``
     - idle, half, workload
     - ``write_valid``: every run, a full-target jump mispredicted; the
       clear term: ``update``, ``mixed``, an entry starts where a cleared
       branch no longer leads
   * - ``u_return_stack.u_write_gate``
     - idle, half, workload
     - ``moved``: every run, a return to the wrong address
   * - ``u_update.u_write_gate``
     - idle, half, workload
     - enable 0: every run, table contents wrong
   * - ``u_fetch_queue.u_west_gate``
     - idle, half, workload
     - ``redir_valid``: every run, redirects lost
   * - ``u_fetch_queue.u_write_gate``
     - idle, half, workload
     - ``pred_valid``: every run, unknown ``fq_taken`` (four-state check)
   * - ``u_fetch_queue.u_checkpoint_gate``
     - idle, half, workload
     - enable 0: every run, unknown ``fq_taken`` (four-state check)
   * - ``u_fetch_queue.u_word_gate``
     - idle, half, workload
     - ``read_pending``: ``idle``, ``half``, ``mixed``, an entry with a
       wrong start
   * - ``u_fetch_queue.u_send_gate``
     - idle, half
     - ``credit_held``: every run, credits lost
   * - ``u_prefetch.u_scan_gate``
     - idle, half, workload
     - ``scan_count != write_count``: every run, a new line not probed
       within its deadline
   * - ``u_prefetch.u_filter_gate``
     - idle, half, workload
     - ``load_probe``: every run, a probe repeated
   * - ``u_prefetch.u_probe_gate``
     - idle, half, workload
     - ``load_probe``: every run, a new line not probed within its
       deadline; ``pf_valid``: every run, a probe repeated
   * - ``u_prefetch_copy.u_clock_gate`` (read port)
     - half, workload (also open for writes)
     - ``macro_read_enable``: every run, a probe of a line that was never
       read
   * - ``u_prefetch_copy.g_write_clock.u_clock_gate``
     - idle (enable), half
     - writes of odd addresses: every run, a line probed out of order
   * - root gates (five)
     - idle (output)
     - ``update_busy`` (lookup): ``mixed``; ``upd_valid``: every run;
       ``fq_credit``: ``idle``, ``override``, ``mixed``; ``prefetch_busy``:
       every run; the returned-line term of the prefetcher's busy:
       ``update``, ``reset``; ``bist_mode``: ``mbist``
   * - queue root, ``scan_read_pending``
     - not applicable
     - ``idle``: the read flag monitor, "prefetch read flag 1 after a cycle
       with read enable 0". No run of the bench fails: the stale flag
       repeats the last line, which the filter drops.

With the command, valid and count bits of the lookup unit on its unit clock,
the issue and R gates open only for their data registers, so their open
cases now fail the stage work rule in the half and ``workload`` windows as
well as the idle rule.

In ``gate_seldom_prefetch_scan`` the scan gate opens only with prefetch
stopped or at a rewind, so the scan position moves only then, and the
prefetcher sends fewer probes (111 against 147 in the ``workload`` run, 35
against 72 in ``mixed``). Every probe it sends is still correct, so the case
survived every run until the probe order and deadline check was added. The
first round's scan gate (commit 4653dcb), which also held ``read_pending``,
failed the ``reset`` run here.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Run of ``make bench-gate-mutants``
     - Caught
     - Missed
     - Absent
     - Miss
   * - GM0, release 1.0 (commit 8af953c)
     - 37
     - 1
     - 3
     - ``gate_seldom_prefetch_scan``
   * - GM1 (commit b1fcc5f)
     - 42
     - 0
     - 3
     -
   * - GM3, release 1.1 (commit 4cea0d1)
     - 53
     - 0
     - 0
     -

GM1 added four cases (two for the monitors' counts, two for the way enable
rule). GM3 adds the cases of the release 1.1 gates and two census cases (a
unit's work monitor not bound, and the mark of the RTL as written taken out),
and drops the three cases that named lines of an earlier round of the lookup
gates, which no RTL since has had and which GM0 and GM1 listed as absent. It
catches 53 cases, 28 through the monitors and 25 through the bench.

The queue write and checkpoint cases fail the four-state runs first through
unknown values. Built in the two-state simulator as well, they still fail:
the write case every run (an entry's start does not follow), the checkpoint
case the ``redirect``, ``override`` and ``update`` runs (a return after a
restart goes to the wrong address).

A case that checks a monitor rule other than a gate's names the text of the
faults it must give (``# fault``) and the line it changes (``# when``)
instead of a gate. It may change a copy of the monitors instead of the RTL,
and it may name its own clock gating runs (``# runs``), each of which must
then pass on the unchanged RTL. Six such cases stand beside the gate
cases, and each fails as it must in run GM3:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Change
     - First fault
   * - ``gate_way_invalidation_reads``
     - Every table write reads all eight ways (``write_reads_q`` loaded
       with ones), as control mutant 91 leaves it
     - ``update``: way macros enabled 11111111, written 00000010, cleared
       00000010, which is no lookup, victim write, invalidation or sweep
   * - ``gate_way_lookup_predict_off``
     - ``predict_enable`` taken out of the lookup's way enable
     - ``idle`` and ``update``: way macros read with predict_enable low
   * - ``gate_census_gate_count``
     - The expected gate count one higher
     - ``idle``: clock monitors at 31 gates and 13 macro clock pins,
       expected 32 and 13
   * - ``gate_census_unbound_pin``
     - The register files' write clock monitor not bound
     - ``idle``: clock monitors at 31 gates and 11 macro clock pins,
       expected 31 and 13
   * - ``gate_census_unit_unbound``
     - The prefetcher's work monitor not registered
     - ``half``: the work of unit u_prefetch is not counted
   * - ``gate_census_hierarchy_flag``
     - The monitor that marks the RTL as written not bound
     - ``idle``: 6 units bound, but no btb_clock_gate marks the RTL as
       written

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

The probe check cannot see the prefetcher's read position, so it takes k from
the last line offered, which may be more than the design has left. Whether
the prefetcher was behind the window at a restart is judged from the entry of
the last line loaded before it. That entry is the first one with that line,
while the line may have come from a later entry, so a restart can excuse more
entries than the design passes over. The entries sent around a CONTROL write
that changes ``prefetch_enable`` are exempt, and the bench does not check that
the entries written while the enable is low stay unprobed.

A corrected entry waits for a credit only while fetch keeps credits that it
owes. With a temporary monitor on the queue, every disagreeing override in the
twelve runs found the block holding a credit at the end of its lookup, except
in the last phase of the ``override`` run, which keeps fetch's credits to
reach the case. The interface leaves free the cycle in which a redirect's
waiting copy is sent, so that phase holds the copy to the order of entries and
to the redirect latency limit counted from the later of the redirect and the
first credit after the override. Whether the copy's queue read had begun is
inferred from the redirect's distance to the override, as the specification's
schedule gives it, and the same monitor confirmed the three states in the 16
trials: not read at 5 cycles, read in flight at 6, and the word in the stage
register at 7 and 8. A trial counts only when the copy arrives, so a design
whose lookup took longer would fail the count rather than skip the case.

The phase was seen to fail on two copies of the RTL changed in the build
folder. With ``keeps_resend`` held at 0 the redirect drops the waiting copy,
and the count falls to 0 of 16. The model alone accepts that, as it accepts
no copy for an override whose lookup the redirect abandoned. With the copy
held back 7 cycles after the redirect, every trial fails the latency limit
(8 to 11 cycles).

Whether an invalidation write also enables the ways that it does not clear
cannot be seen at the ports, because their read data in the next cycle reaches
no output. Only the way enable rule of the clock gating runs sees it, in
the two duplicate invalidation writes of the ``update`` run. The rule knows
``predict_enable`` only from the model, so in the cycles between the sending
of a control write that clears it and its acknowledgement a lookup may read
the ways unjudged.


Mutants
=======

The sign-off command's mutant check (``make signoff-function``) draws 30
mutants over all modules and 20 more in control logic. The sign-off
configuration lists the clock gating runs as an extra bench
(``[[extra_bench]]`` with the bench's files,
``tests/clock_gating/clock_monitors.sv`` and the runs ``idle``, ``half`` and
``update`` with ``+clock_gating``, and from release 1.1 ``+gating_work``),
which counts for coverage and mutants. At a release the command counts the
bench alone, which must catch 26 of 30 and 14 of 20. The draw follows the
RTL: SO6 to SO9 draw from the RTL of layout F5, SF1 and SO11 from that of
release 1.1 (layout F6), whose mutants are numbered afresh. Runs T1 and SO9
are recorded in ``runs/testbench_r101.rst``, SF1 and SO11 in
``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 22 20

   * - Run
     - All modules
     - Control logic
     - Bench alone
     - Survivors
   * - SO6, release 1.0 (commit e8ca7d0)
     - 30 of 30
     - 18 of 20
     - 27 of 30, 18 of 20
     - 91, 97
   * - T1, ``make signoff-function`` (commit b1fcc5f)
     - 30 of 30
     - 19 of 20
     - 27 of 30, 18 of 20
     - 97
   * - SO9, ``make signoff`` in a new clone (commit 5879578)
     - 30 of 30
     - 19 of 20
     - 27 of 30, 18 of 20
     - 97
   * - SF1, ``make signoff-function``, release 1.1 (commit f7d8c07)
     - 30 of 30
     - 19 of 20
     - 28 of 30, 19 of 20
     - 96
   * - SO11, ``make signoff`` in a new clone (commit baa0d5b), and the
       release run SO12
     - 30 of 30
     - 19 of 20
     - 29 of 30 in SO12 (one more proved equivalent), 19 of 20
     - 96; 10 in SO12

In T1, mutants 8, 11 and 19 (a root gate enable, a macro gate's test enable
and the prefetch scan gate's enable, each stuck at 1) change no output and
are caught only by the idle and macro enable rules of the clock gating runs,
and mutant 91 only by their way enable rule. The prefetcher's other mutants
of the draw, 2 and 96, are caught by the bench. No mutant of the prefetcher
survives with the probe order and deadline check.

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
     - Caught in T1 by the way enable rule in the ``update``
       run with ``+clock_gating``, at both of its duplicate invalidation
       writes (way macros enabled 11111111, written 00000010). The register
       is never loaded and has no reset, and the mutant runs start every
       register at ones, so every invalidation write also enables the ways
       that it does not clear. Their read data reaches no output, so no test
       at the ports can catch it (see the limits above), and the bench alone
       still leaves it.
   * - 97 (control)
     - ``stage_valid | read_pending`` stuck at 0 at a restart, in the logic of
       ``stage_valid`` (``btb_fetch_queue``)
     - Survives, because the interface leaves its effect free (see the
       limits above). It acts only when a redirect names an entry whose
       corrected copy waits to be sent again (``keeps_resend``). The last
       phase of the ``override`` run reaches that case in all 16 trials, 12
       of them with the copy's read begun. The design sends the copy 3
       cycles after the redirect when the read has begun and 4 when it has
       not, or 2 cycles after the first credit when that is later. The
       mutant drops the word and reads it again, so in the 6 trials with the
       read begun and the credit back 0 or 1 cycle after the redirect it
       sends the copy 4 cycles after the redirect. Both meet the interface,
       so a test that caught the mutant would reject a design that meets it.
       It is the one survivor of T1. The release 1.1 draw has the same
       mutant as 96, with the same outcome (``signoff/pending``).

In the release 1.1 draw (SF1), mutants 10 (the test enable of way 2's macro
gate stuck at 1) and 18 (the prefetch scan gate's enable stuck at 1) change
no output and are caught only by the clock gating runs, in ``idle``. The
release run SO12 counts the bench alone, so 10 survives there, and 18 was
proved equivalent and replaced. Every
other caught mutant fails a run of the bench itself.


Read position runs
==================

Release 1.2 added two runs to the bench, which the ``window`` and ``ring``
runs also make after their own phases, behind a core reset, because the
sign-off bench has at most twelve runs, and narrowed the probe check. In
release 1.2 they were a patch of copies of the testbench and model, run on
the patched RTL and on the ECO's netlists; from release 1.3 on they are part
of the testbench and model themselves, and ``behind`` and ``resume`` are runs
of ``make bench``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it reaches
   * - ``behind`` (and ``window``)
     - A chain of jumps gives every entry a line of its own, and the probe
       link is held until the prefetcher has fallen behind the live window.
       A redirect, and then a disagreeing override, names the entry two
       counts past count 64 (the id wrap) and past count 128 (the count
       wrap), and fetch then stops so that the kept entries stay live. Every
       kept line must be probed.
   * - ``resume`` (and ``ring``)
     - Prefetch is switched off and entries are written. A redirect, and then
       a disagreeing override, lands in the cycle before the enable rises,
       once with no probe offered and once with one. No line of an entry
       written while the enable was low may be offered.

The runs time their requests from the ports alone: the queue's count from the
entries on the east port and the bench's own restarts, and the enable's rise
from the core cycle at which the ring port takes the CONTROL write, plus one,
since the ring clock is eight core clocks with a fixed phase. The sign-off
bench reaches no design state, so the probes that confirm the cases are a
file of their own, ``tb/read_position_probes.sv``, given to the project's RTL
runs (``make bench``) and to the sign-off configuration's extra bench.
Bound to the prefetcher, the queue and the ring node, they read the
prefetcher's ``running``, ``prefetch_enable``, ``rewind``, ``rewind_count``,
``oldest_count``, ``scan_offset``, ``window`` and ``pf_valid``, the queue's
``redirect``, ``override_accept`` and ``send_count``, and the ring node's
request synchronizer. With them, a run fails when the ports' count or the
enable's timing disagrees with the design's, and when a case was not reached.
Without them, as in the sign-off bench and on the flat netlists of its gate
simulation, a run prints ``bench: read position probes not bound; the cases
follow from the stimulus, which the RTL run confirmed`` and makes the same
requests at the same cycles. Moving each request by one cycle, or the
enable's offset to two cycles, in a scratch copy left the cases unreached and
failed the runs with the probes bound.

The probe check no longer excuses the entries that a restart may pass over
when the prefetcher is behind the live window. An entry that left the window
within its deadline is still exempt. Around a CONTROL write that changes
``prefetch_enable``, an entry sent while a write that clears the enable is on
the ring may or may not be probed. Once its answer is back, every waiting
entry and every entry sent while the enable is low must never be probed,
except the lines read just before the fall. For a write that sets the enable,
the entries sent from the write until 64 entries after its answer, or until a
restart after the answer, are split at one point: those before it are never
probed and those after it must be. The ``bench: probe check`` line also
counts the entries not considered with the enable low.

On release 1.1's RTL both runs failed (release 1.2's ``make
eco-bench-release11``, first lines in the ECO record of release 1.2,
``runs/eco_r12.rst``), and with the narrowed check ``half`` fails at cycle
457 (design review row AC) and ``mixed`` fails in 102 of 300 seed and overlap
combinations. On the corrected RTL every run passed in both simulators, with
the cases confirmed, and the clock gating runs with the work rule and the 53
gate mutant cases give the same results as on release 1.1. On the
resynthesized and routed netlists of the sign-off command's gate simulation,
``behind`` and ``resume`` passed from every start state, with the same trial
lines as on the RTL.

Limits: the enable rising right after the edge at which a disagreeing
override rewrites its corrected entry is not reached, and the ports could not
tell the two releases apart there. ``resume`` catches release 1.1 only at the
first entry that must be probed, so it depends on 64 entries flowing after
the answer with no restart. After one miss the check reports every later
entry up to the next restart.


Way disable runs
================

Release 1.4 adds ``way_disable[7:0]`` to CONTROL bits 9:2 (the interface
document, section "Way disable"). The testbench, the model and the simulation
models of release 1.3 stay as they are, and ``eco/bench.patch`` makes the
copies that ``make eco-bench`` runs on the patched RTL in both simulators,
with five more runs. In those copies a CONTROL write keeps the mask as the
model holds it, and the ``ring`` run expects bits 9:2 to read back (``0x3fc``
after a write of ``0xfffffffc``) before it clears them.

Model
-----

The model keeps every mask written since the core reset, with the cycle at
which the bench sent the packet and the cycle at which its answer came back.

* A disabled way never hits and is never a victim. An update with no enabled
  eligible way, a return included, goes to the full-target table. A return
  found there is predicted to its stored target without a pop, as a jump.
* A lookup may have used either mask when the span from its lower bound (see
  `Reference model`_) to its send overlaps a write's span from send to
  answer. The entry must then match one of the two. Once an entry has shown
  the new mask, no later lookup may show the old one.
* An update taken between a write's send and its answer can be classified
  under either mask. Where the two give it different places, the
  model keeps one table history for each. The update queue classifies in
  order, so a history that has taken the new mask keeps it for every later
  update. Every checked entry drops the histories that cannot give it.
* An update taken before a write was sent, whose place the new mask could
  change, makes its set unknown, and so do more than 64 histories at once.
  The runs avoid both, and ``way_inflight`` fails on either.

Way runs
--------

Each run confirms its cases from the ports and the model and fails when one
was not reached.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - ``way_each``
     - For each way in turn, behind a core reset, the loop program runs with a
       call at set 25 into a chain of seven jumps, each exactly as wide as one
       of the ways 1 to 7, closed by a return in way 0, so that every way holds
       a branch on the loop. The way is disabled in mid-traffic, and at least
       one checked entry must show a branch of that way no longer hitting. The
       branches that it held are updated again, as the back end would after
       their mispredictions, and go to other ways, the 25-bit jump of way 7 to
       the full-target table. A new branch of the way's width in an empty set,
       whose victim the way would be, must hit from another place. A probe
       branch that the way held is updated with a new target while it is
       disabled and must hit with that target, also after the way is enabled
       again, which fails if its update left the old copy valid. A window of
       1,000 cycles at full load (an update every fourth cycle, into sets whose
       full-target indices the program does not use) prints ``FIGURE
       way_disable_K_prediction_rate_pct`` and ``FIGURE
       way_disable_K_hit_rate_pct`` (``HIT_COUNT`` over ``LOOKUP_COUNT``).
   * - ``way_all``
     - Every way is disabled in mid-traffic: no way hits. The loop's branches
       are updated again and all go to the full-target table, the return with
       its target, and the function is also called from set 15. The return
       after that call must go to the stored target (after set 9), not to the
       stack's top, at least 10 times, and the calls must push more than 32
       times, so that the stack wraps. ``TABLE_WRITE_COUNT`` and
       ``HIT_RECORD_COUNT`` must not move while ``HIT_COUNT`` does.
   * - ``way_inflight``
     - Two blocks alternate at one entry a cycle. The first ends at slot 3
       with way 2 enabled and at slot 5 with it disabled, which shows when the
       mask reaches the lookups, and every table write shows as a cycle with
       no entry. Twelve 22-bit branches are queued right behind a write that
       disables ways 2 and 7: under the old mask each is written into way 7,
       under the new one into the full-target table. Twelve more, in other
       sets, follow a write that clears the mask. Each set is then looked up
       from slots 0 and 5, which leaves one table history. The run fails
       unless the first entry with the new mask lies between the write's send
       and answer, no later entry shows the old mask, each burst has updates
       under both masks, the table writes equal the updates written into way
       7, and in the first burst one such write comes after the first entry
       with the new mask, so that its victim was picked before the write took
       effect. Branches kept in way 7 while it was disabled must hit again.
   * - ``way_bist``
     - The valid bit of one way macro is held at 1 through the fault hook,
       so that every word of it reads as a branch at slot 0 of tag 0, and a
       BIST run must report that macro alone (``BIST_STATUS`` ``0x23`` for
       way 3). ``BIST_STATUS`` masked with ``0x3fc`` and OR-ed with ``0x3``
       is written to CONTROL and read back. After the sweep the loop runs at
       full load with a detour through a block of tag 0 entered at slot 0.
       Every entry is checked against the model, at least 10 of them in that
       block, where the faulty way would hit. Made once for way 3
       (``fakeram7_256x32``) and once for way 6 (``fakeram_256x64``), each
       printing ``FIGURE way_bist_K_prediction_rate_pct`` and ``FIGURE
       way_bist_K_hit_rate_pct``.
   * - ``way_reset``
     - Way 2, which holds the loop's conditional branch, is disabled with
       updates running. A ring reset alone keeps the mask: a CONTROL read
       offered during it is taken when ``ring_in_ready`` rises and returns
       it, and entries go on without the way. A core reset alone in
       mid-traffic, with a ring read answered with status during it, is
       followed by a CONTROL write of the mask in the first ring cycle after
       it. Either answer is accepted, a write answered with status is made
       again, and the loop's branches then avoid way 2 and hit in way 3. A
       second core reset is followed by a CONTROL read in the first ring
       cycle. CONTROL and ``BIST_STATUS`` read their reset values, the
       conditional branch goes back to way 2 and must hit from it until the
       mask is written again, and not after.

Stuck-at fault in a way macro
-----------------------------

The way macros run on copies of the kit's models, so their fault hook is a
module bound to them: ``btb_narrow_way_fault`` for ``fakeram7_256x32`` and
``btb_wide_way_fault`` for ``fakeram_256x64``, in the patched copy of
``sim/fakeregfile_64x64.sv``, with their settings in ``btb_macro_fault_pkg``.
A hook finds its way from the generate block in its instance path
(``g_narrow_way[3]``), which the RTL and the flattened netlists both keep,
and writes the held bit into every word of its macro at each falling clock
edge, as a stuck column would read. The LRU macro's hook finds no way and
never acts. ``way_bist`` fails unless all eight hooks are bound. With the
hooks off, the runs of release 1.3 on the patched RTL print the same lines as
release 1.3's bench on its own RTL, but for ``ring``, whose two more packets
(the mask cleared and read back) move its later events by 112 cycles.

``make eco-bench-netlist`` runs the five runs, and the two of `Reset edge
runs`_, in Verilator on a routed netlist (``ECO_NETLIST``, the ECO's
``build/eco/route/final.v`` unless told otherwise), with the kit's cells as
the power runs read them, and the hooks bind there as on the RTL. On the
ECO's routed netlist all five pass and print the same lines as on the RTL,
the cycles of the ``way_inflight`` bursts included. On release 1.3's F7 every run fails, as on its RTL, and
``way_bist`` shows the planted fault found (``BIST_STATUS`` ``0x23``) before
the mask is ignored.

Sign-off bench
--------------

The sign-off bench has at most twelve runs, and the ECO's design files list
twelve. Five of them therefore make runs of release 1.4 after their own
phases, each behind a core reset, named by ``+also`` in a list separated by
commas:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Entry of the ECO design files
     - Runs made after it
   * - ``+test=redirect +also=way_all``
     - ``way_all``
   * - ``+test=override +also=way_each``
     - ``way_each``
   * - ``+test=reset +also=way_reset,reset_edge``
     - ``way_reset``, then ``reset_edge`` (`Reset edge runs`_)
   * - ``+test=mbist +also=mbist_probe``
     - ``mbist_probe`` (`Reset edge runs`_)
   * - ``+test=mixed +seed=1 +also=way_inflight``
     - ``way_inflight``

``way_bist`` cannot run there. The sign-off command simulates the way macros
with its own copies of the kit's models and takes only the bench's own files,
and the bench may not reach inside the design, so no hook is bound and the run
would fail at its first check. It runs in ``make eco-bench`` and ``make
eco-bench-netlist``.

Release 1.3
-----------

``make eco-bench-release13`` runs the five runs on release 1.3's RTL with the
patched bench in both simulators, and passes only when each of them fails
with an entry that differs from the model's. Every one fails at a hit from a
disabled way, the same in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - First entry that differs
   * - ``way_each``
     - cycle 754, start ``2d3328``: end slot 2 taken, model not taken (the
       loop's return in disabled way 0)
   * - ``way_all``
     - cycle 728, start ``2d3048``: end slot 5 taken, model not taken (the
       loop's call at set 9)
   * - ``way_inflight``
     - cycle 749, start ``2d3240``: end slot 3 taken, model slot 5 (way 3),
       the branch in disabled way 2 still hitting
   * - ``way_bist``
     - cycle 3799, start ``3c0``: end slot 0 taken, model slot 4 (way 7),
       the faulty way 3 hitting in the block of tag 0
   * - ``way_reset``
     - cycle 777, start ``2d30a0``: end slot 3 taken, model not taken (the
       conditional branch in disabled way 2)

Three copies of the patched RTL, each with one part of the change undone,
were run through the five runs in Verilator. With the victim mask taken out
(``class_eligible`` unmasked) ``way_each``, ``way_bist`` and ``way_reset``
fail, at a new branch written into the disabled way. With the zero detect
taken out (``class_full`` as in release 1.3) ``way_each``, ``way_all`` and
``way_inflight`` fail, at a branch with no enabled eligible way, which then
does not reach the full-target table. With the core reset leaving the mask
``way_reset`` fails at CONTROL after the reset.

Mutant check
------------

The sign-off mutant check on the ECO configuration at 800 MHz, with the four
``+also`` runs, caught 30 of 30 mutants over all modules (28 by the bench
alone) and 19 of 20 in control logic (19 by the bench alone). Mutants 10 and
18 change only a clock gate's enable and are caught by the clock gating runs,
and mutant 96, ``stage_valid | read_pending`` stuck at 0 in
``btb_fetch_queue``, survives as in release 1.1 (`Mutants`_), because the
interface leaves its effect free. The draw holds no mutant in the lines of the
way disable, which the three copies above cover.

Figures
-------

From the Verilator runs, the same in the four-state simulator. The prediction
rate is lookups over the window's cycles less its table writes, as in
``workload``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Way out of service
     - ``prediction_rate_pct``
     - ``hit_rate_pct``
   * - 0 to 6 (``way_each``)
     - 100.00
     - 28.2 to 28.4
   * - 7 (``way_each``)
     - 100.00
     - 28.6
   * - 3 after BIST (``way_bist``)
     - 100.00
     - 18.2
   * - 6 after BIST (``way_bist``)
     - 100.00
     - 18.3

With way 7 out, every update of the window goes to the full-target table, so
no table write takes a lookup cycle (1,160 lookups in 1,160 cycles, against
870 lookups and 290 table writes with another way out). The loop meets every
branch again once it has moved, so the hit rate hardly changes.

Design review rows 17 to 20
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Finding
     - Case
     - Run
   * - 17
     - Way 7 disabled and every way disabled against the model, the prediction
       rate with way 7 out
     - ``way_each``, ``way_all``
   * - 18
     - Clock stubs and hold of the new flops: not a testbench case (sign-off
       timing in both ECO configurations, scan shift simulation)
     -
   * - 19
     - Base of the ECO: not a testbench case (the ECO stage's base check)
     -
   * - 20
     - Core reset alone in mid-traffic with a mask set, the mask written again
       in the first ring cycle, predictions against the model, the way in
       service until the mask is written again
     - ``way_reset``

Limits
------

The model cannot see which update of a burst was the last under the old
mask, only the split that the later lookups leave. An update taken before a
write was sent is placed under the old mask and its set made unknown where
the new one could move it, so the runs send a write only with no such update
queued, except ``way_reset``, whose queued updates can go to way 7 alone. A write answered with status after a core reset was
seen, and a write performed in that first cycle was not. For ways 0 and 7
``way_each`` checks the disabled way's own branch only once or twice, because
the loop then leaves the program until the branch is updated again. The
prediction rate is 100% with any way out, since the runs' programs fit the
remaining ways and the full-target table, so it shows no cost of a lost way.
In the sign-off bench the ``+also`` runs check the ports only, like the
others, and ``way_bist`` is left out.


Reset edge runs
===============

From the third ``clk`` edge at which ``rst_n`` is low, every core-domain
output shows its reset value, so no transfer is made at the fourth (the
interface document, sections "Reset values of the outputs" and "Transfer
rules"). ``PROBE_COUNT`` counts every probe transferred on ``pf_*``, also the
one taken at the fourth edge after ``mbist_mode`` rises, where the offer is
withdrawn (section "Register map"). Release 1.4's RTL misses both, and
``eco/rtl_reset.patch`` repairs it. ``eco/bench_reset.patch`` adds two runs to
the patched bench, which ``make eco-bench`` runs with the others in both
simulators.

Edge 0 is the last rising edge of ``clk`` before ``rst_n`` falls or
``mbist_mode`` rises. The bench samples the ports at every edge, so the sample
at edge 4 shows what the output registers took at edge 3, and a transfer at
edge 4 is a sample with valid and ready both high. The bench counts the probe
transfers at the ports in every mode and reads no state of the design.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - ``reset_edge``
     - A BIST run with a stuck bit in both queue register files sets
       ``bist_done`` and ``bist_fail``. Then two core resets with ``rst_n``
       low at exactly edges 1 to 4, in mid-traffic, with updates every fourth
       cycle. Fetch stalls until the block holds the reserve credit alone, and
       a redirect to a chain of 128 taken jumps, each block on a line of its
       own, is taken at edge -3. Fetch's flush returns four credits, so the
       chain's entries reach ``fq_*`` from edge 1 with no further credit. A
       redirect, an override and an update are offered at edge 4, with
       ``pf_ready`` high. In the first reset the instruction cache takes
       probes as they are offered. In the second it holds ``pf_ready`` low
       until a probe is offered and raises it for edge 4 alone. At edge 4 the
       three ready outputs, ``fq_valid``, ``fq_end_slot``, ``fq_taken``,
       ``fq_id``, ``pf_valid``, ``bist_done`` and ``bist_fail`` must show
       their reset values, and no update, redirect, override, entry or probe
       may be transferred. The ready outputs keep their values until they
       rise after the sweep, and the others also at that edge. After each
       reset an update and the first redirect, offered during the sweep, must
       be taken in the first ready cycle, and the loop program then runs with
       at least 100 entries checked against the model. After the first reset
       ``BIST_STATUS`` and ``CONTROL`` must read their reset values.
   * - ``mbist_probe``
     - Made twice. The parked stream runs with updates every fourth cycle and
       probes taken as offered. ``pf_ready`` is held low while ``PROBE_COUNT``
       is written (``0x7ffffff0``, then ``0x00012340``), so that no probe
       meets the write, and the bench counts every probe transferred after the
       answer. After 150 cycles ``pf_ready`` falls until a probe is offered,
       and ``mbist_mode`` rises with ``pf_ready`` low at edges 1 to 3. The
       first time ``pf_ready`` is high at edge 4, and the probe must be
       offered at edges 3 and 4, so that it is transferred at edge 4. The
       second time ``pf_ready`` stays low and the probe is withdrawn.
       ``PROBE_COUNT``, read over the ring in ``mbist`` mode, must equal the
       written value plus the transfers counted, at least 8 of them. The block
       then leaves ``mbist`` mode, and predictions go on after the sweep.

Each run fails when its case was not reached: ``rst_n`` low at other edges
than 1 to 4, ``fq_valid``, ``upd_ready`` or ``redir_ready`` low at edge 3,
the probe not held at edge 3, or a request not offered at edge 4 in
``reset_edge``, and in ``mbist_probe`` the probe not offered at edges 3 and
4 or ``pf_ready`` other than planned. Both runs are also in the list of ``make
eco-bench-netlist``. Layout E2 carries release 1.4's function without the
repair, so they are expected to fail there. They have not been run on a
netlist.

In ``make eco-bench`` both simulators print the same lines. On the repaired
RTL both runs pass:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Ports seen
   * - ``reset_edge``, probes taken as offered
     - At edge 3 ``fq_valid``, ``upd_ready``, ``pf_valid`` and ``pf_ready``
       high. At edge 4 every output at its reset value. Ready rose at edge
       265.
   * - ``reset_edge``, a probe held until edge 4
     - At edge 3 ``pf_valid`` high and ``pf_ready`` low. At edge 4 every
       output at its reset value.
   * - ``mbist_probe``, probe taken at edge 4
     - ``PROBE_COUNT`` ``0x80000000`` after 16 probes from ``0x7ffffff0``.
   * - ``mbist_probe``, probe withdrawn at edge 4
     - ``PROBE_COUNT`` ``0x0001234f`` after 15 probes from ``0x00012340``.

``make eco-bench-release14`` runs the two runs on release 1.4's RTL (``rtl/``
with ``eco/rtl.patch`` alone) with the patched bench in both simulators, and
passes only when each fails with its own error: an update transferred at the
fourth edge with ``rst_n`` low in ``reset_edge``, and ``PROBE_COUNT`` short
of the probes transferred in ``mbist_probe``. There both fail as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Errors
   * - ``reset_edge``, probes taken as offered
     - At edge 4 ``upd_ready``, ``fq_valid`` and ``fq_taken`` 1,
       ``fq_end_slot`` 7 and ``fq_id`` 40. The update and entry 40 are
       transferred at edge 4.
   * - ``reset_edge``, a probe held until edge 4
     - At edge 4 ``upd_ready``, ``fq_valid``, ``fq_taken`` and ``pf_valid``
       1, ``fq_end_slot`` 7 and ``fq_id`` 59. The update, entry 59 and the
       probe are transferred at edge 4.
   * - ``mbist_probe``, probe taken at edge 4
     - ``PROBE_COUNT`` reads ``0x7fffffff``, expected ``0x80000000``. With
       the probe withdrawn, the second time, the count is right.

``redir_ready``, ``ovr_ready``, ``bist_done`` and ``bist_fail`` are at their
reset values at edge 4 on both RTLs.

Limits: the first reset's ``pf_valid`` at edge 4 depends on the probe
traffic, so the held probe of the second reset is what shows a late
``pf_valid``. The entries at edges 3 and 4 rely on the redirect's first entry
coming within the interface's limit of 6 cycles, which the case check
confirms. Only the ports are judged, so a register behind them that clears at
edge 4 is seen only through the outputs it drives.
