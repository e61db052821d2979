===========================
Melanite-BTB specification
===========================

Melanite-BTB is the first-level branch target buffer and fetch target queue of
a server core. It predicts one 32-byte fetch block in every cycle of an 800 MHz
core clock and queues the predictions for fetch and for the instruction
prefetcher. The chip has 96 cores with one instance each. The block is
implemented flat in ASAP7 as ``melanite_btb``, with about 50,000 placed cells
and 11 SRAM macros, and is signed off as the single level ``melanite_btb``.

The requirements are those of the Melanite-BTB Block Implementation
Specification. The table organization follows T. Asheim, B. Grot and R. Kumar,
"BTB-X: A Storage-Effective BTB Organization", arXiv:2301.03899, sections V-A
(organization) and V-B (access). Everything seen at the ports and registers is
defined in the Melanite-BTB interface document, which this plan does not
repeat.


Function
========

The branch table has 256 sets of eight ways. Each way keeps a 12-bit partial
tag, the branch's slot within its fetch block, the branch type and a fixed
number of low target bits (0, 4, 5, 7, 9, 11, 19 and 25 for ways 0 to 7). The
rest of the target is taken from the branch's own address, so forming a target
needs a multiplexer and no adder. Way 0 keeps no target bits and holds returns,
whose targets come from a 32-entry return stack. The few branches that need
more than 25 bits are kept in a small direct-mapped full-target table in flops.

In every cycle the block compares all eight ways and the full-target table
against the fetch address, takes the first predicted-taken branch at or after
the fetch slot and forms the next fetch address. Every hit is predicted taken.
The direction predictor corrects conditional branches with overrides, and the
back end corrects mispredictions with redirects. Each prediction is one entry
of a 64-entry fetch target queue, which fetch drains over a credit-based link.
A prefetcher scans the same queue and probes the instruction cache for lines
that a 16-entry filter has not seen recently.

Retired taken branches that were not predicted with the right target update
the table through an 8-entry update queue. A branch is placed in the least
recently used way that is wide enough for its target, and each table write
costs one lookup cycle. A register ring node gives access to enables, BIST
results and event counters, and a March C- controller tests every macro.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Core clock
     - 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, hold also at FF; a 900 MHz
       grade (1.111 ns) on the same layout from release 1.3 (`Speed grades`_)
   * - Throughput
     - One prediction per cycle not taken by a table write, at least 99%
   * - Table read to next lookup index
     - One cycle
   * - Redirect to first queue entry at the east port
     - At most 6 cycles
   * - Placed cells
     - About 50,000
   * - Outline
     - Rectangle 1.6:1, long west to east, 54% starting utilization
   * - Signal layers
     - M1 to M7, with M8 and M9 for power only
   * - Static IR drop
     - At most 3% per rail at 1.25 times full-load power
   * - Idle standard-cell power
     - At most 15% of full load, no SRAM enabled
   * - Half-load standard-cell power
     - At most 60% of full load
   * - SLVT cells
     - At most 35% of cells

The port budgets are listed with the ports in the interface document. Setup
uncertainty is 30 ps and hold uncertainty 10 ps. Derates are 5% on cells and
nets and 10% on the macros, whose Liberty has a single timing view.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``melanite_btb``
     - Top. Units, root clock gates, input isolation, reset and mode
       synchronizers.
   * - ``btb_lookup``
     - Way read, tag and slot compare, first-taken select, next index and
       next address.
   * - ``btb_full_target``
     - Full-target table, ``FULL_TARGET_DEPTH`` entries.
   * - ``btb_return_stack``
     - Return stack and the restore of its pointer.
   * - ``btb_update``
     - Update queue, width classification, victim choice, table and LRU
       writes, hit recording, initialization sweep.
   * - ``btb_fetch_queue``
     - Fetch target queue, live window, credits, east link, redirect and
       override handling.
   * - ``btb_prefetch``
     - Queue scan, recent-line filter, probe link.
   * - ``btb_ring_node``
     - Ring node on ``ring_clk`` and its registers on ``clk``.
   * - ``btb_mbist``
     - March C- controller for the 11 macros.
   * - ``btb_sram_256x32``, ``btb_sram_256x64``, ``btb_regfile_64x64``
     - Macro wrappers with the BIST multiplexers, a mismatch compare and the
       macro's own clock gate.
   * - ``btb_clock_gate``
     - Wrapper of ``ICGx1_ASAP7_75t_R``.
   * - ``btb_sync``
     - Two-flop synchronizer.
   * - ``btb_input_gate``
     - Input isolation, one ``AND2x2_ASAP7_75t_R`` a bit.


Pipeline
========

Lookup loop
-----------

Stage L is a single-cycle loop. The address pins of the eight way macros are
driven combinationally by the next-index logic of the previous cycle, so the
macros' own input latches act as the index register. In each cycle the read
data of the eight ways are compared in parallel (valid, partial tag, slot at or
after the fetch slot), the first hit by slot is selected among the ways and the
full-target table, and the next set and slot drive the macro addresses before
the next edge.

The loop carries 11 bits, not 46. For way ``k`` the next set and slot are
``{pc[10:b_k], stored[b_k-1:0]}``, which needs no carry. The full 46-bit next
address is formed in the same cycle into the PC register, and the hashed tag
of that address is ready for the compare of the following cycle while the
macros read. The full-target table and the return stack are read from flops
early in the cycle. Redirect, override, sweep and update indices are prepared
and registered a cycle ahead, so that they join the loop through one
multiplexer level close to the macros.

The kit's macro model gives unknown read data in the cycle after one in which
the macro was not enabled. Every use of read data is therefore qualified by a
registered read-issued bit, AND-style, so that no unknown value reaches the
loop or a control output in four-state simulation.

Stage R and the queue
---------------------

Stage R registers the prediction, moves the return stack and writes the queue
entry. The start address (bits 45:0), end slot and taken bit (bits 49:46) go
into both register-file copies (fetch and prefetch), and the stack checkpoint
and valid bit go into flops. When the queue is empty a new entry bypasses the register-file read and
goes straight to the east output register. A redirect or an override is
registered at the west edge, and at the same edge fetch and the requesters
flush every entry younger than the named id:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Redirect
     - Override
   * - 0
     - Transferred into the west input register.
     - Transferred into the west input register.
   * - 1
     - Entries written after the named one discarded. The next-index
       multiplexer selects the target and the macros latch its set.
     - Entries written after the named one discarded. The prefetch copy
       reads the entry's start.
   * - 2
     - Compare and select. Stage R registers the first prediction.
     - The start is latched as the lookup index.
   * - 3
     - Queue write, bypassed into the east output register.
     - The ways read the start's set.
   * - 4
     - Fetch samples ``fq_valid``.
     - Compare and select with the override's direction forced. Stage R
       registers the result.
   * - 5
     -
     - A disagreeing result rewrites the entry and loads it into the east
       output register.
   * - 6
     -
     - Fetch samples it.

For the four cycles that follow an accepted redirect or override, the lookup
keeps the ways and table writes wait. The target index and the start of the
override's lookup take the ways in their own cycle, so a pending write cannot
push the first entry past this schedule. The limit is 6 cycles.

Every accepted override discards every entry written after the one it names,
whether it agrees or not. When the lookup agrees, the entry stands and the
lookup continues from the next address that the override's lookup gives, so
the blocks after it are predicted again, with a target that a table write has
changed since the entry's own lookup. When it disagrees, the entry is
rewritten and sent again under its id, and the lookup continues from the new
result.

Update path
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Step
     - Action
   * - U1
     - Read the LRU word of the set. The LRU macro serves no lookup, so this
       costs no lookup cycle.
   * - U2
     - Choose the victim among the ways wide enough for the branch, an
       invalid one first.
   * - U3
     - Write the victim and read the other seven ways at the same set. This is
       the one lookup cycle that the update takes.
   * - U4
     - Invalidate any other copy of the branch (a second table write, only
       when one is found) and write the LRU word back.

Full-target updates write flops and take no lookup cycle. Hits are recorded in
the LRU ages when the single port of the LRU macro is free, so recency is
approximate. The interface document gives the exact rules.

Implementation notes
--------------------

These follow from the RTL and are consistent with the interface document.

* The redirect drives the way addresses from the west input register through
  the last multiplexer level before the macros. A table write due in that
  cycle is cancelled and requested again by the update unit.
* An override discards the entries written after the one it names in the
  cycle after acceptance. Its lookup reads the ways 3 cycles after acceptance
  and the verdict follows a cycle later, as in the table above. The latencies
  to the corrected entry and to the next entry after an agreeing override are
  given in the interface document's section "Latencies and measured figures".
* The queue reads one entry ahead of the credits into a stage register. An
  entry is committed only when it is sent, which keeps the link at one entry
  per cycle after a stall.
* When a redirect names an entry that waits to be sent again after an
  override, that entry is sent first and may use the reserve credit. The
  reserve is then spent, so the redirect's first entry waits for credits as
  an ordinary entry.
* A way update copies the head of the update queue and pops it when its LRU
  read is issued, so 8 updates wait while a ninth is in progress. The
  duplicate invalidation is the next table-write cycle, two cycles after the
  victim write.
* The return stack keeps its top entry, second entry and the entry an
  override restores in registers, so the loop never passes through the
  32-entry read. An override's lookup reads the stack at its checkpoint
  pointer as it stands 2 cycles after acceptance.
* Each full-target entry compares its own tag in parallel with the index
  decode, which keeps the table's read off the end of the loop.
* The queue-full test counts lookups in flight against the 64 slots, so the
  queue can stop a cycle early.
* LOOKUP_COUNT counts every cycle in which the ways are read for a lookup,
  including one whose result a redirect discards in the same cycle, and
  HIT_COUNT counts the hits of such lookups and of override lookups.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 38

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - Ways 0 to 5
     - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42
     - One way entry per set
   * - Ways 6 and 7
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42
     - One way entry per set
   * - LRU ages
     - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42
     - Eight 3-bit ages and eight valid bits per set
   * - Queue starts, fetch copy
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28
     - 46-bit start address per queue entry
   * - Queue starts, prefetch copy
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28
     - The same, read by the prefetcher and by overrides

The macro area is 7 x 351.1 + 2 x 702.2 + 2 x 234.1 = 4,330 um2. Macro contents
are undefined at power-up. An initialization sweep writes all 256 sets of the
nine lookup macros after every core reset and on leaving ``mbist`` mode, one
set per cycle, and the queue macros are read only at entries written since.
The kit has no usable simulation model of ``fakeregfile_64x64``, so the project
keeps its own, written from the macro's LEF pins. The macro Liberty files have
a single typical view, so every figure below that includes a macro delay or
macro power is an estimate.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - Everything except the ring side of the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - Ring side of the ring node, asynchronous to ``clk``

The core clock is one eighth of the DDR5-6400 transfer rate in the chip's
clock plan. In ``shift`` mode both clock ports carry the 100 MHz scan clock,
so the constraints of that mode define ``clk`` and ``ring_clk`` at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 14 47

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 1.25 ns and 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 1.25 ns and 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - Both 10 ns

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports. Each is synchronized
by a ``btb_sync`` in its own domain in the top and used inside as a synchronous
active-high reset (``core_reset``, ``ring_reset``), because ASAP7 has no scan
flop with an asynchronous reset. ``mbist_mode`` and ``bist_start`` are
synchronized into ``clk`` the same way. A reset of one domain leaves the other
running, and a port shows not ready while the logic behind it is in reset.

The only crossings between the two clocks are inside ``btb_ring_node``. The
request, the acknowledge, the core's reset status and the ring's reset status
each pass through a ``btb_sync``. Address and data are held stable by the
handshake and captured on an enable that follows a synchronized request or
acknowledge.


Clock gating
============

Root gates are placed in the top near the clock root, one per branch. Each is a
``btb_clock_gate`` with ``test_mode`` on its test enable, so every gate is open
in ``shift`` mode. In ``mbist`` mode every root gate is enabled. Synthesis
infers further gates from register enables inside each branch.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Gate
     - Branch
     - Enabled while
   * - lookup
     - Command, valid and count bits of the lookup unit, its stage and bank
       gates, full-target table and return stack
     - A lookup, a table access or the sweep is due
   * - update
     - Update queue with its input registers and ``upd_ready``, victim logic,
       hit register, LRU macro
     - The update queue holds an update, ``upd_valid`` is high, or
       ``upd_ready`` is to change
   * - queue
     - Queue flops, both queue macros, west input registers, ready registers,
       credit counter, east output registers, the prefetcher's read-return
       flag
     - An entry is written, sent or discarded, ``redir_valid``, ``ovr_valid``
       or ``fq_credit`` is high, a taken request or credit is held, an
       override reads its entry, the prefetcher reads or its read returns, or
       a ready is to change
   * - prefetch
     - Scan pointer, recent-line filter, probe register
     - An entry waits to be scanned, a returned line is loaded or held, a
       line is held, or a probe is offered or counted
   * - mbist
     - BIST controller
     - ``mbist`` mode

Each macro wrapper has a gate of its own below its branch's gate, enabled
by the macro's enable (read or write for the fetch copy, the BIST enable in
``mbist`` mode). A macro's clock pin therefore toggles only in the cycles that
access it, and at half load its clock branch runs every other cycle. The
prefetch copy has two gates, one on its read clock enabled by a read and one
on its write clock enabled by a write, so that its read data holds from one
read to the next (``u_prefetch_copy.u_clock_gate`` and
``u_prefetch_copy.g_write_clock.u_clock_gate``).

The idle and half-load budgets rest on the way macros being enabled only for
the accesses below. A cycle makes at most one of them, and every other
cycle, a lookup with ``predict_enable`` low included, enables no way macro.
In ``mbist`` mode the BIST controller drives the enables of all 11 macros
instead.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Access
     - Ways enabled
     - Ways written
   * - Lookup with ``predict_enable`` high (stream, override or redirect
       target)
     - All eight
     - None
   * - Victim write of a way update
     - All eight
     - The victim, with a valid entry. The other seven are read for the
       duplicate compare.
   * - Invalidation write of a way update
     - The ways it clears
     - The same ways, with an invalid entry
   * - Initialization sweep
     - All eight
     - All eight, with an invalid entry

An invalidation write therefore never enables a way that it does not clear,
although the read data of such a way would reach no output.

Below the lookup root gate, each pipeline stage and each register bank has a
gate of its own. An enable is the OR of every condition under which a
register behind the gate may change, so it may open in a cycle where nothing
changes but never misses one. The gates that synthesis infers for single
entries of the tables hang below the bank gates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - Registers
     - Enabled while
   * - ``u_lookup.u_issue_gate``
     - Table write operands (``write_set_q``, ``write_ways_q``,
       ``write_reads_q``, ``write_data_q``)
     - A table write is taken (``write_take``)
   * - ``u_lookup.u_lookup_gate``
     - ``lookup_pc``, ``lookup_slots``, ``lookup_read``, and the gates of the
       eight way macros
     - A lookup or table write is issued, a flush, or ``mbist`` mode
   * - ``u_lookup.u_result_gate``
     - Stage R data (``pred_start``, ``pred_end_slot``, ``pred_taken``,
       ``pred_push``, ``pred_pop``, ``pred_return``, ``pred_reprobe``),
       ``alt_pc``, ``alt_slots``
     - A lookup is in stage L, or an override lookup is taken
   * - ``u_full_target.u_write_gate``
     - Full-target table entries
     - A flush, a write, or a clear whose branch is in the table
   * - ``u_return_stack.u_write_gate``
     - Stack entries, top registers, pointer and depth
     - A flush, a push or pop applied, a restore or an override load
   * - ``u_update.u_write_gate``
     - Update queue entries
     - An update is pushed
   * - ``u_fetch_queue.u_west_gate``
     - West input registers, readies, override state, ``started``
     - A reset or flush, ``redir_valid`` or ``ovr_valid``, a request held or
       in progress, or a ready is to change
   * - ``u_fetch_queue.u_write_gate``
     - ``write_count``
     - A flush, a prediction, or a request held or in progress
   * - ``u_fetch_queue.u_checkpoint_gate``
     - Return stack checkpoints of the 64 entries
     - A prediction is written to the queue
   * - ``u_fetch_queue.u_send_gate``
     - Credits, send and live counts, ``reserve``, ``resend_pending``,
       ``fq_id``
     - A reset or flush, a credit held, a request held or in progress, or a
       word waits with a credit available
   * - ``u_fetch_queue.u_word_gate``
     - ``fq_start``, ``fq_end_slot``, ``fq_taken``
     - A flush, a read returns, or a prediction arrives with no word waiting
   * - ``u_prefetch.u_scan_gate``
     - ``scan_count``
     - Not running, a rewind, or an entry waits to be scanned
   * - ``u_prefetch.u_filter_gate``
     - Recent-line filter
     - Not running, or a probe is loaded
   * - ``u_prefetch.u_probe_gate``
     - Held line, ``pf_valid``, ``pf_line``, ``count_probe``
     - Not running, a probe loaded, offered or counted

The bits of the lookup unit that change with every lookup are clocked by the
lookup root branch itself: ``cmd_loop``, ``cmd_alt``, ``cmd_write``,
``hold``, ``alt_stream``, ``lookup_valid``, ``lookup_reprobe``,
``resume_valid``, ``pred_valid``, ``pred_hit_ways``, ``count_lookup`` and
``count_hit``. At half load each is set and cleared in alternate cycles, and a
stage gate that clocked them would open in every cycle. The three stage gates
of the unit open only when their data registers load.

The way macros take their clock from the stage L gate. The lookup loop runs
from ``lookup_pc`` and the macros' read data back to the macros' address pins
and to ``lookup_pc``, so those registers and the macro clocks are kept on one
gated net. ``lookup_pc`` loads in every cycle that its gate opens, which keeps
it off any inferred gate. Its value counts only while ``lookup_valid`` is set.

The compare, select and target logic of stage L switches only when a lookup
enters the stage. Its operands (``lookup_pc``, ``lookup_slots`` and
``lookup_read``) load only when the ways are accessed, and the way read data
holds while a macro is not clocked. ``lookup_read`` therefore stays set after
a lookup has left stage L, and every use of a hit is also qualified by
``lookup_valid``. Stage R forwards a push or pop to the return stack's output
only while a lookup is in stage L, so that the return address also holds
between lookups.

A stream that ends in stage L without a lookup following in the loop leaves
its next address in ``alt_pc``, and the resumed lookup is issued from there.
``alt_pc[10:3]`` drives the held input of the way address multiplexer, and
``lookup_pc`` loads ``alt_pc``. The same register holds the address of an
override lookup and then the address at which the stream resumes after it.
Accepting an override clears the stream state and cancels the lookups in
flight, and the override lookup is taken in the next cycle, so these uses
never overlap. An assertion in the lookup unit checks this. A resumed
address is thus loaded twice per lookup, into ``alt_pc`` at the end of stage L
and into ``lookup_pc`` at the issue. The slots of a resumed lookup are decoded
from ``alt_pc[2:0]`` at the issue, and ``alt_slots`` holds only an override's
slots. Between commands the way address pins show ``alt_pc[10:3]``, and the
set of a table write while one is issued, so they change only when a new
address is loaded.

A word that the queue reads ahead of its credit is loaded into the east
output registers while ``fq_valid`` is low and sent by raising ``fq_valid``,
so an entry that passes through the queue macro is loaded once, like one that
takes the bypass.

The prefetcher's filter compares the prefetch copy's read data, which changes
only when that copy is read, so the comparators switch only on a scan or
override read. A line that returns while a probe is offered is loaded into
the held line, because an override read may replace the read data before the
line is compared again. The held line is released in the cycle in which the
probe ahead of it is counted, so the probe gate needs no term of its own for
it. The read-return flag ``read_pending`` is clocked from the queue branch,
which is open at the read, and the queue root gate stays open for the next
edge to clear it. The prefetch root then opens only for a read, a line that is
loaded or held, a probe and a rewind, and not for a returned line that the
filter drops.

The full-target table compares a clear's set and branch against the entry a
cycle before the clear. The update unit holds both from the cycle before its
clear request, and no write or clear reaches the table in between, so the
registered result (``clear_found``) equals the compare at the clear, and the
bank gate opens only for a clear that removes an entry.

An override that waits for its lookup result changes no register of the queue
branch, so the queue root gate is enabled for the override's read of its
entry and then only when the result arrives with ``pred_valid``.

The root gates and the stage and bank gates are fixed beside the clock port
before the tree is built, since the tree builder would otherwise place each
gate among its registers and run the ungated clock to it. After the tree is
built, a buffer chain that only balances one gate's branch is moved behind
that gate, and every tree buffer that drives one to four clock pins is sized
down to a BUFx4f or BUFx6f, because the tree builder builds every stage and
every balancing chain from BUFx12f.

Only the synchronizers and the ring node's core-side registers stay on the
ungated clock. A request or credit at the ports opens its unit's gate for the
edge that takes it. In the idle case (queue full, no updates) every root gate
is closed and no macro is clocked, which is what the 15% idle budget needs.

Each data and id input bit of the redirect, override, update and ring links
passes a ``btb_input_gate`` cell, an AND with its link's valid bit, right
behind the port buffer. Values that a neighbour leaves on those inputs while
valid is low then stop at the cell and do not switch hold buffers or the data
pins of the input registers in idle. The cells are instantiated and kept
through synthesis and repair, since synthesis removes a plain AND there as
redundant under the registers' enables.

Clock gates near the root add insertion delay on the macro clocks of the
lookup loop. Launch and capture in that loop are on the same branch through
one macro gate each, so the common part of the path cancels and only the skew
between the eight macro clock pins costs loop time.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Interface
     - Side
     - Pins
     - Ports
   * - Redirect
     - west
     - 54
     - ``redir_*``
   * - Retire update
     - west
     - 97
     - ``upd_*``
   * - Direction override
     - west
     - 12
     - ``ovr_*``
   * - Queue entry and credit
     - east
     - 58
     - ``fq_*``
   * - Prefetch probe
     - east
     - 42
     - ``pf_*``
   * - Ring
     - north
     - 111
     - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
   * - Scan
     - north
     - 20
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - BIST
     - north
     - 4
     - ``mbist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``
   * - Clocks and resets
     - north
     - 4
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``

The 402 pins come to 163 on the west edge, 100 on the east and 139 on the
north. The busiest edge, the west, then has one pin per 0.67 um, which is
about 14 tracks of M4. Pins are placed on M4 on the west and east edges and on
M5 on the north edge. The detailed port list, transfer
rules, reset values and register map are in the interface document.


Floorplan
=========

Core size
---------

The outline is sized for 54% utilization at the floorplan, counting the
standard-cell area after synthesis plus the macro area over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells (estimate, about 47,500 cells)
     - 6,000 um2
   * - Macros
     - 4,330 um2
   * - Sum over 0.54
     - 19,130 um2
   * - Width, ``sqrt(19,130 x 1.6)``
     - 175 um
   * - Height, width over 1.6
     - 109 um

These figures come from the estimate. The outline is fixed at RTL freeze from
the area that synthesis measures. As built, the frozen netlist's cells
(3,651 um2) and the macros (4,330 um2) fill 54.3% of a core of 352 rows, and
the die adds 2.16 um on every side and is 1.6 times as wide as it is tall.
The next row would have given 54.0% but a die over the locked 15,850 um2.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outline
     - Estimate
     - As built
     - Area as built
   * - Die
     - 175 x 109 um
     - 158.976 x 99.360 um
     - 15,796 um2
   * - Core
     - (not estimated)
     - 154.656 x 95.040 um
     - 14,699 um2

Placement of the units
----------------------

Data flow runs west to east. The west input registers and the update queue
sit along the west edge. The nine lookup macros form the lookup core west of
the centre, in two rows of upright macros. A single row of nine would be 92 um
wide (7 x 8.36 + 2 x 16.72), and three rows of 42 um would not fit in 109 um.
Two rows of 42 um leave a band of 25 um between them, so the lookup macros
stand against the north and south core edges.

All fakeram pins lie on the west edge of the macro on M4. The macros are
therefore mirrored in pairs, so that every pin edge faces a channel that opens
into the band. The north row holds ways 0 to 3 and way 6, and the south row
ways 4, 5 and 7 with the LRU macro at its west end, near the update queue that
is its only user. With their channels the rows must stay within 87 um, the
band length at which the band's area was checked.

The band holds only the compare, select and next-index logic and the PC
register, about 2,200 um2 of cells, which must not grow. The full-target table
and the return stack sit directly east of the macro cluster on the axis of the
band. They are read from flops early in the cycle, so their wire is off the
critical edge, but it counts in the loop budget. No loop wire from a way's read
pins through the select logic back to any way's address pins may be longer
than about 80 um.

As built, the smaller core leaves a band of 10.9 um between the macro rows,
not 25 um, and the loop's worst wire is 121 um, not 80 um (placement record,
layout P4). The loop meets timing with the longer wire: its worst
setup slack is the block's, +61.1 ps at the slow corner on layout F6 (SO11), in
the path from ``lookup_pc[7]`` to ``lookup_pc[42]``.

The two queue macros, the queue logic, the east output registers and the
prefetcher sit at the east edge, with the queue macros upright and their pins
facing west. The ring node sits under the north pins east of the lookup core,
clear of the macros. Macros lie on the placement grid, with halos that leave
tap rows beside them.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - Rails along the standard-cell rows
   * - M5, M6
     - Straps over the whole core
   * - M5
     - Straps over the macros, reaching their M4 supply pins
   * - M7
     - Sparse straps
   * - M8, M9
     - Mesh fed by the bumps, no signals

Each rail has bumps on a 50 um pitch in x and y, and the VSS array is offset by
25 um in both directions from the VDD array. A bump is modelled as the M9
strap points under a 16 um pad.

The limit is a static drop of 3% per rail at 1.25 times full-load power. Drop
scales with current, so sign-off, which simulates full-load power, checks
3% / 1.25 = 2.4%. The block is one flat level, so the whole limit is its own.
For the analysis each 256x32 macro draws 4 mW and each 256x64 and 64x64 macro
6 mW when enabled every cycle, which is 52 mW for the 11 macros at full load,
and 0.3 mW each when disabled. These figures are estimates.


Loop timing budget
==================

The loop runs from the way macros' clock pins through read data, compare,
select and the next-index multiplexer back to the same macros' address pins.
At the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Left (ns)
   * - Period
     - 1.250
     - 1.250
   * - Macro clock to read data, 0.218 with 10% derate
     - 0.240
     - 1.010
   * - Macro address setup, 0.050 with 10% derate
     - 0.055
     - 0.955
   * - Setup uncertainty
     - 0.030
     - 0.925
   * - 5% derate on the remaining cells and nets
     - 0.044
     - 0.881

About 0.9 ns is left for the logic and wire of the loop. After placement the
loop must come within 5% of the period at the slow corner, so that repair can
close it. The macro figures
come from the typical-only macro model and are estimates.


Test
====

The design has full scan in 9 chains. Chains 0 to 7 are on ``clk`` and are
balanced by flop count. Chain 8 is on ``ring_clk`` and holds the ring-side
flops of the ring node, so no chain crosses a clock domain and no lockup latch
is needed. The chains are stitched by location after the first global
placement, and no chain ends on the first stage of a synchronizer. With about
7,000 flops, each core chain holds about 850. ``scan_out`` is tied low in the
RTL until the chains are stitched. The scan shift simulation runs every
chain.

The macros are tested by ``btb_mbist`` at the core clock, all 11 in parallel,
with March C- on a solid background. The 64-word register files are enabled
only for addresses below 64. One run takes 10 operations per address over 256
addresses, 2,560 cycles or 3.2 us. BIST must pass in simulation on the final
netlist.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Workload
     - Activity
     - Standard-cell power
   * - Full load
     - A lookup in every cycle not taken by a table write, every way valid,
       an update every fourth cycle, prefetch on
     - Reference
   * - Half load
     - A lookup every other cycle, SRAM enables in proportion
     - At most 60% of full load
   * - Idle
     - Queue full, no updates, no SRAM enabled
     - At most 15% of full load

The ratios are measured on the routed netlist with the testbench's activity of
each run. SLVT cells may make up at most 35% of all cells. Figures that include
macro power rest on the figures above and are estimates.

Budget
------

The half-load limit is met only if each clock branch and cell group draws
power in proportion to its work. The full-load run looks up in 75% of cycles
and writes the table in 25%, and the half run looks up in 50% and makes no
updates, so a group that follows the lookups draws two thirds of its
full-load power at half load. Table writes and the update unit are absent at
half load, and the macro gates follow the macro enables, which come to 54% of
their full-load sum (testbench document, "Power runs"). The free-running
clock, the root branches, the synchronizers and the port buffers run at both
loads.

The table gives the groups of layout F6 with held idle inputs (run PW31). The
budget in ``signoff/power_budget.txt`` holds each group to these figures,
rounded up to the next 5 uW, so that a change that raises a group shows. It
totals 2.595 mW at full load and 1.480 mW at half load (57.0%).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Group
     - Full load (mW)
     - Half load (mW)
     - Share of full
     - Share of work
   * - Logic and repair buffers
     - 0.795
     - 0.392
     - 49%
     - 67% or less
   * - Lookup registers, stage and bank gates, inferred gates
     - 0.422
     - 0.277
     - 66%
     - 67%
   * - Macro gates and their branches
     - 0.173
     - 0.101
     - 58%
     - 54%
   * - Queue and prefetcher registers, stage and bank gates, inferred gates
     - 0.301
     - 0.209
     - 69%
     - 67%
   * - Update unit, full-target table
     - 0.366
     - 0.036
     - 10%
     - 7%
   * - Return stack and ring node registers, hold buffers
     - 0.148
     - 0.085
     - 57%
     - 67% or less
   * - Root branches, free-running clock and its inferred gates,
       synchronizers, port buffers
     - 0.292
     - 0.279
     - 96%
     - 100%
   * - Standard cells
     - 2.498
     - 1.379
     - 55.2%
     -

The lookup's inferred gates draw 94% of their full-load figure at half load,
above their work, because every half-load lookup resumes a stream that ended
for lack of queue space, and the resumed address loads ``alt_pc`` once for
each. At full load most lookups continue their stream and do not load it. The
lookup root branch runs at both loads, since the unit's command and valid
bits are clocked from it (design review rows O and Q).


Size
====

The plan estimated about 47,500 placed cells. The design places 29,407, with
the sizing parameter ``FULL_TARGET_DEPTH`` of ``btb_full_target`` at 32, its
largest accepted value, and nothing added to reach the estimate. The ASAP7
complex gates (AO and OA cells of up to eight inputs) hold more logic per cell
than the estimate assumed. Each full-target entry holds 67 bits, and a depth
of 16 would have saved about half of the table's cells.

The measured cells by unit come from a synthesis run that keeps the units
apart (``make cells-by-unit``), so its total is a little above the flat
netlist's 20,424 cells without the macros. Both are of the RTL of release
1.1. The placed count is that of layout F6 (``make cell-figures``). The
return stack's count rose from 4,224 in release 1.0.1 to 4,702 with its RTL
unchanged; the cause was not followed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Estimate
     - Synthesized
     - Registers
   * - Lookup and select
     - 7,000
     - 1,683
     - 295
   * - Full-target table (32 entries)
     - 8,000
     - 4,373
     - 2,145
   * - Return stack
     - 4,500
     - 4,702
     - 1,621
   * - Update path
     - 4,500
     - 2,704
     - 929
   * - Fetch target queue
     - 3,500
     - 2,755
     - 883
   * - Prefetcher and filter
     - 3,500
     - 2,180
     - 751
   * - Ring node
     - 2,500
     - 1,157
     - 301
   * - MBIST and macro wrappers
     - 4,000
     - 1,534
     - 34
   * - Top level (root gates, isolation cells, synchronizers)
     - (none)
     - 268
     - 8
   * - Sum of the units
     - 37,500
     - 21,356
     - 6,967
   * - Buffers, clock tree and repair
     - 10,000
     - 8,983 (placed less synthesized)
     -
   * - Total as placed
     - About 47,500
     - 29,407 (F6)
     -

Every register is scanned. The locked cell limit is 42,000, twice the
synthesized count.


East link protocol model
========================

The credits, ids and rewinds of the east link form an ordering and replay
protocol, which is model-checked in Murphi with the Rumur verifier. The
repository holds two models. ``model/murphi/east_link.m`` describes the
messages between the block, fetch, the back end and the direction predictor.
Every step of an agent is one rule, so the agents interleave freely, and fetch
may stop passing entries on for good as it does on a long miss.
``model/murphi/queue_pipeline.m`` describes the fetch target queue cycle by
cycle, from the west input registers through the prefetch-copy read, the PC
register, stages L and R, the queue and its read in flight to the ``fq``
register, the credit counter and the ``fq_credit`` register. At each edge the
environment chooses the requests, whether an override agrees, whether fetch
passes an entry on and whether a table write asks for the ways.

``make model`` checks both models and fails on an error or on a run without a
result within 300 s. It is not part of CI. ``make model-counterexamples`` sets
a model back to each rejected rule and passes only when the verifier reports
the expected error.

Checks
------

Both models check that the credits held, in flight, held by fetch and returning
add up to the buffer size, that fetch never receives an entry with its buffer
full, that the stream fetch passes on has no gap, and that correct-path entries
arrive in id order, each once, with the start and successor that the block
holds. Ghost bits on every entry tell a stale copy from a live one, so the
models also report an id reused while a stale copy can be named, a request for
a correct-path entry that is dropped, and an override that undoes an accepted
redirect. As liveness properties, the message model checks that the first
entry after every rewind reaches fetch, also with fetch stalled, and the
pipeline model that entries keep reaching fetch. The pipeline model also
checks that the first entry after a redirect is on ``fq`` within the limit of
6 cycles.

Scaling
-------

The models keep the ratios of the queue and shrink its sizes. At this size the
ids still wrap, because 4 live entries and 3 in transit occupy 7 of the 8 ids.
An ordinary entry needs 2 of the 3 credits, so the reserve credit is
exercised, and stale copies of discarded entries are still held while their
ids are reused.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Design
     - Models
   * - Queue ids and entries
     - 64
     - 8
   * - Live window
     - 32
     - 4
   * - Fetch buffer (credits)
     - 5
     - 3
   * - Reserve credit
     - 1
     - 1
   * - Naming window
     - 28
     - 2
   * - Start address
     - 46 bits
     - 1 bit

``make model`` lets each requester name only the newest entry it holds, which
corresponds to a naming window of 27 and keeps each run within five minutes.
The full naming window of 2 was checked once, without error, in 14,172,034
states and 633 s. A naming window of 3 fails.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
   * - ``east_link.m``
     - 6,360,310
     - 28,054,005
     - 170 s
   * - ``queue_pipeline.m``
     - 1,090,245
     - 16,105,716
     - 189 s

Neither model finds an error under the rules of the interface document. In
every reachable state the first entry after a redirect is on ``fq`` in cycle
4, whatever the credit count at the redirect and with fetch stalled, because
the entries that fetch flushes return their credits before the entry is sent.
A limit of 3 cycles fails. Holding the ways for 3 cycles after a rewind
instead of 4 would still meet the limit of 6. Both models also pass without
the reserve credit, because a redirect names an entry that the back end
already holds and every entry in fetch or on the link is flushed. The reserve
is kept, since the 4 credits left still cover the credit round trip.

The message model leaves out the unsent part of the queue (the block always
has an entry ready), the queue capacity, the table, the return stack, the
prefetcher, resets and MBIST. Whether an override agrees is a free choice, and
a redirect always names a successor other than the predicted one. The
pipeline model leaves out the prefetcher's share of the prefetch-copy port,
the update path beyond the lookup cycle it takes, the return stack, resets and
MBIST. These parts are left to the testbench.

Counterexamples
---------------

The models found seven counterexamples. Ids are those of the models, and the
rule numbers are those of the interface document's list of choices. Each case
is to become a testbench case. ``make model-counterexamples`` replays cases 1
to 4 and the latency limit. Cases 5 to 7 have no switch in the models and are
not replayed.

.. list-table::
   :header-rows: 1
   :widths: 5 55 28 12

   * - No.
     - Failing case
     - Fix
     - Review row
   * - 1
     - Fetch passes entry 0 on, the back end redirects on it and the target
       path starts at 1. The predictor, still holding 0, then overrides it.
       The lookup disagrees, so the block drops the target path and sends 0
       again in the predictor's direction.
     - A redirect cancels a pending override of the same id, and the
       predictor sends none for that id while it is live (rule 16).
     - I
   * - 2
     - Fetch passes 0 and 1 on. In one cycle the predictor overrides 0 and
       the back end redirects on 1. The older override wins and agrees, and
       under the earlier rule it discarded nothing, so a correct redirect was
       lost.
     - Every accepted override discards the entries written after the one
       it names, so the losing request names a discarded entry (rules 11
       and 12).
     - G
   * - 3
     - Fetch holds 0 and 1 and passes 0 on, and the back end redirects on 0.
       The block discards 1 and sends the target's entry as a new 1. Fetch
       passes the old 1 on first, the back end redirects on it, and the block
       applies that redirect to the new 1. Draining all credits after a
       restart does not help, because the new 1 is itself the first entry,
       and neither does holding a younger redirect.
     - Fetch and the requesters flush younger entries at the accepting edge,
       and fetch also drops the entries arriving at that edge and the next
       (rule 10).
     - H
   * - 4
     - Requesters name any of their newest 3 entries. The block sends 0 to 4
       while the back end holds 0 to 2 and the link carries 3 and 4. Entry 0
       has left the window of 4, and a redirect on it is dropped.
     - Requesters name only the newest 28 entries received (rule 15).
     - J
   * - 5
     - A request is held while the block goes on sending, and its entry
       leaves the live window before the request is taken.
     - ``redir_ready`` and ``ovr_ready`` stay high outside reset, the sweep
       and ``mbist`` mode (rule 13).
     - K
   * - 6
     - The predictor overrides 0 and the lookup disagrees. Before the
       corrected 0 reaches the back end, the back end redirects on its old
       copy. The model first reported a reused id.
     - Both copies are the same fetch block, and a request naming either
       applies to it (rule 17).
     - L
   * - 7
     - The corrected entry 3 is being read from the queue when a redirect on
       3 arrives. Cancelling the read leaves a gap before the target's entry.
     - A rewind cancels the read in flight only for an entry written after
       the named one (rule 18).
     - M


Test plan
=========

The self-checking testbench is written from the interface document by an
engineer other than the author of the RTL, with a reference model as its
scoreboard. Each run below is named with ``+test=NAME``. The last column gives
the rows of the design review that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - Run
     - Contents
     - Measured or checked
     - Review rows
   * - ``workload``
     - Full load over a steady window of a few thousand cycles
     - ``prediction_rate_pct`` (at least 99), share of hits recorded,
       activity for power
     - 9
   * - ``idle``
     - Queue full, no updates, fetch stalled, then resumed
     - No ordinary entry with fewer than 2 credits, none lost or repeated,
       ``LOOKUP_COUNT`` stopped, activity for power
     -
   * - ``half``
     - Fetch returns credits at half rate
     - Entry stream against the model, activity for power
     -
   * - ``redirect``
     - Redirects with fetch holding only the reserve credit, and during
       update writes and duplicate invalidations
     - Latency at most 6 cycles
     - 4, 5
   * - ``window``
     - Fetch stalled with the queue full, then a redirect naming the oldest
       live id, and fetch holding younger entries when the first entry
       arrives
     - Ids, discards and credits
     - 3, A, H, J, K
   * - ``override``
     - Agreeing, disagreeing and repeated overrides, two not-taken branches in
       one block, a non-live id, redirect and override in one cycle in both
       orders of age
     - Entry stream against the model
     - 11, B, C, D, G, H, I, L, M
   * - ``update``
     - Allocation, victim choice with invalid ways first, a target moving from
       7 to 28 bits and back, duplicate invalidation then allocation,
       full-target table, a call followed at once by a return, two returns in
       a row
     - Predicted targets after each update
     - 1, 2, 7
   * - ``reset``
     - Core reset alone and ring reset alone in mid-traffic with prefetch on,
       core reset during a ring read, an access in the first cycle after each
       reset ends
     - Ready and valid outputs, register values, ring answers
     - 6, 8, E
   * - ``mbist``
     - A passing run, a run with one stuck bit in a queue macro, leaving
       ``mbist`` mode without reset
     - ``bist_done``, ``bist_fail``, per-macro result, sweep and first
       redirect afterwards
     - 6, E
   * - ``ring``
     - Reads and writes of every register, packets for other nodes,
       back-pressure on ``ring_out_ready``, core held in reset
     - Packet contents and order
     - 8, F

The project's own scripts also run a four-state simulation from power-up, in
which no control output is unknown after reset (row 6), and a scan shift
simulation through every chain. The placement run and the floor plan check
cover row 10. The east link protocol model covers rows 3, 4, A, G and H and
I to M.


RTL freeze
==========

The RTL was frozen at the content of commit 1ae67ce. Every later RTL change
needs a reason from a report, a review or a failing test, and its commit
message gives that reason. The testbench, coverage and mutants run on every
change in ``make ci``. Later changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Commits
     - Change and reason
   * - e5b1342
     - Input isolation cells, for design review row N
   * - e54b1a9, f02146a, 55fadbb, 4653dcb, 4fffa4d
     - Clock gates by pipeline stage and register bank, for the half-load
       power of run PW7
   * - 50d4e2e, c14162b, 64005c4, 1d77a29, aadf37b
     - Operands of idle stages held, the queue's east word loaded once, for
       the half-load power of runs PW7 and PW13
   * - d06c080, 4ab23e7, 7a95401, 251fe12, 16d1031
     - Lookup issue and result gates, probe gate, full-target bank gate and
       queue and prefetch root gates enabled by their work, the prefetch
       copy's read and write clocks gated apart, and an assertion on the
       full-target compare, for the half-load power of runs PW25 and PW26 and
       the clock monitors' work rule (design review rows O, Q, R, AB and AF
       to AI)

The outline follows from 54% utilization of the frozen netlist's area at
floorplan and a die of 1.6 to 1, under the locked die area of 15,850 um2
(layout P5, "Core size"). It is fixed in the flow configuration, and the
netlist with the isolation cells fills 54.3% of the core:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 158.976
     - 99.360
     - 15,796
   * - Core
     - 154.656
     - 95.040
     - 14,699

After the changes above the half-load power ratio on layout F6 is 55.2% of
full load with held idle inputs (run PW31) and 56.0% with random ones (run
PW32), against at most 60% (release 1.1 power record).


Release 1.2 ECO
===============

Release 1.2 corrects the prefetcher's read position (design review rows AC and
AD, interface "Falling behind" and "Prefetch disabled") as an ECO on the routed
database of release 1.1 (layout F6, commit baa0d5b). In release 1.2 the RTL,
testbench and model of release 1.1 stayed as they were, so that ``make`` still
built F6, and the changes were patches applied to copies. Release 1.2 is built
from its own commit, 63fcf31. From release 1.3 on, the correction is in the RTL,
the read position runs are in the testbench, and the ECO configuration is
retired; this section keeps the ECO's plan as it was carried out.

Logic that changes
------------------

Only the next state of ``u_prefetch.scan_count`` changes. At an edge at which
``prefetch_enable`` is low and a rewind is accepted, the position is loaded
with the rewind position in place of the write count. At an edge that accepts a
rewind while the enable is high, the position moves back only when it lies
inside the window, so a position that has fallen behind stays and the scan goes
on from the oldest live entry. The read enable, the read address and every
other register are unchanged.

No register is added, and the scan chains and clocks stay as they are. The
seven bits of ``scan_count`` remain on ``u_prefetch.u_scan_gate``, whose enable
already opens at every rewind, so the new loads need no new clock edge.

Cells
-----

The patched RTL is synthesized with the block's script, and the inputs of the
registers whose next state differs are rebuilt from that netlist's cells, down
to nets that the routed netlist already carries (release 1.2's patch script). The
plan is the patch that this gives:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cells
     - Kind
   * - 45 added
     - 19 inverters, 6 AO332, 6 AO32, 3 AO222, 2 AO221, 2 AO21, 4 AND, 1 OA21,
       1 NOR2 and 1 OR2, all SLVT, with the next drive strength where a cell
       drives four loads or more
   * - 27 removed
     - the old next-state logic of ``scan_count``, which drives nothing once
       the seven D inputs are rewired
   * - 7 rewired
     - the D inputs of ``u_prefetch.scan_count[6:0]``

Each added cell goes to the nearest run of fill cells in which it fits, near the
mean position of the cells that it connects to. They lie beside the
``scan_count`` registers, between 127 and 133 um in x and 46 and 57 um in y. Only
the fill under them is removed, so no cell of release 1.1 moves, and the nets
whose pins change are routed again. The limits of the ECO configuration are the
block's own, with at most 90 cells added (twice the plan) and none moved.

The layout has no spare cells, so the ECO changes the base layers. A metal-only
version would have needed spare gates placed with the release at the site of the
prefetcher: at least the 45 cells above by kind, or a smaller set of
configurable cells that implements the same functions.


Speed grades
============

The chip's clock plan sets the core clock at one eighth of the DDR transfer
rate, so a DDR5-7200 part runs the core at 900 MHz. From release 1.3 one layout
is closed at 900 MHz and signed off at both grades, with the same function,
macros, outline, modes, clocks and port names. Everything that the specification
counts in cycles (redirect latency, the one-cycle loop) is the same at both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget (ps)
     - 800 MHz
     - 900 MHz
     - Ports
   * - Core clock period
     - 1,250
     - 1,111
     - ``clk``
   * - Crossings and asynchronous inputs, maximum delay
     - 1,250
     - 1,111
     - ``rst_n``, ``ring_rst_n``, ``bist_*``, ``mbist_mode``, ring node
   * - Redirect, input and output
     - 600
     - 534
     - ``redir_*``
   * - Update, input and output
     - 500
     - 445
     - ``upd_*``
   * - Override, input and output
     - 550
     - 489
     - ``ovr_*``
   * - Queue entry, output
     - 550
     - 489
     - ``fq_*`` outputs
   * - Credit and probe ready, input
     - 450
     - 400
     - ``fq_credit``, ``pf_ready``
   * - Probe, output
     - 450
     - 400
     - ``pf_valid``, ``pf_line``
   * - Scan ports in the functional modes
     - 500
     - 445
     - ``scan_*``, ``test_mode``

The back end and fetch run on the core clock, so each port budget keeps its
share of the period, rounded up to a whole picosecond. The ring clock, the scan
shift clock, the uncertainties, the derates and every other limit are the same
at both grades. The constraints keep one file per mode and take the grade's
figures from one table (``constraints/grades.sdc``), chosen by
``SPEED_GRADE``. The layout is built at 900 MHz, and each sign-off
configuration sets the grade in its modes.

At 900 MHz the loop keeps 1,111 - 30 - 240 - 50 = 791 ps for derated logic
and wire between the way macros (753 ps before the 5% derate), 139 ps less than
at 800 MHz. Moving the macro clocks does not help the loop, since launch and
capture move together, and on register paths it trades slack between
directions and takes from the 50 ps of hold that the macro inputs need. The
band between the macro rows cannot grow, because the two macro rows and the
10.9 um band fill 94.9 um of the 95.04 um core height. Paths are therefore
closed with threshold voltage and cell size first. Only where a path report
shows logic depth that sizing does not cover is the RTL changed. Only the set
index (``A[10:3]``) and the slot must close in one cycle; the upper address
bits are first used by the next lookup's tag compare.

Release 1.3 needed no RTL change for the grade. Release 1.2's layout missed
900 MHz by 77.9 ps on the lookup unit's program counter increment, but the
netlist synthesized for the 1.111 ns clock and repaired by the flow met it at
every stage (speed record, ``runs/speed_r13.rst``).

Spare cells
-----------

A base layout from release 1.3 on carries spare cells, so that a later
functional fix can be made in the metal layers alone. They are small groups of
inverters, NAND2, NOR2, AOI21, OAI21 and scan flops with their inputs tied and
their outputs free, about 1% of the placed cells, placed before global
placement and spread over the standard-cell area, denser near the prefetcher,
the update path and the queue control. They stay outside the scan chains and
are listed by name in ``flow/spares.tsv``. A later fix that uses a spare flop
stitches it into a scan chain by metal (release 1.4 does), or documents it as
unscanned. The integration notes give their regions and what a metal-only fix
can do with them.


Release 1.4 ECO: way disable
============================

A way macro that fails BIST made the whole block unusable in release 1.3:
BIST_STATUS reports a fail bit for each macro, but nothing could take a way out
of service. Release 1.4 adds ``way_disable[7:0]`` to CONTROL (bits 9:2, R/W,
reset 0 by the core reset). A disabled way never hits and is never chosen as a
victim, and a branch whose every wide-enough way is disabled goes to the
full-target table. The interface's section "Way disable" gives the outcome of
each case: the first lookup that sees a new mask, an update classified before
the write, way 7, way 0 and every way disabled, re-enabling a way, and each
reset alone with a mask set. A core reset clears the mask together with the fail
bits, so software keeps its own copy of the mask and writes it again after
every core reset.

The change is made on release 1.3's layout F7 in the metal layers alone, with
F7's spare cells: no cell is added, removed, moved or resized, and no fill
changes. The RTL, constraints, flow and testbench of release 1.3 stay as they
are, so ``make`` still builds F7 bit for bit; the RTL change is a patch that make
applies to a copy, and the testbench and model changes are patches to copies.

Logic that changes
------------------

* The register. Eight flops hold the mask and load CONTROL bits 9:2 from the
  held ring write data at the edge that loads the two enable bits; the core
  reset clears them. Like the other CONTROL flops they hold by their load
  multiplexer, so any clock branch that runs whenever CONTROL can be written
  serves them.
* The copy. The lookup and update units take the mask from a second register,
  ``way_disable_copy``, that loads the first at every edge of the ungated core
  clock. The spare flops near the ring node lie 80 to 130 um from the hit
  terms and the class registers, farther than a path of x1 spare gates can
  reach in one 900 MHz cycle beside the lookup loop, so the copy sits beside
  those units and the distance is covered by the register-to-register path
  into it, which has the whole cycle. A mask therefore acts one cycle later
  than in the plan, which the interface leaves free ("Way disable").
* The read-back. CONTROL's read value takes the mask in bits 9:2, an OR into
  the read multiplexer's bits 9:2 with the CONTROL address decode.
* The hit mask. Each way's hit term is an AND with the registered
  ``lookup_read``, which arrives from a flop early in the lookup cycle. The mask
  goes on that input, ``lookup_read & ~way_disable_copy[k]`` for each way, one
  NOR2 of the complement of ``lookup_read`` and the copy, so no gate is added
  between the way macros' read data and the first-taken select. Synthesis
  applied ``lookup_read`` to each way's hit term on its own (eight inputs, one
  of them through an OR4 as the complement), so the fallback onto the valid
  bits was not needed.
* The victim mask. The update's eligible vector is masked ahead of its class
  registers: ``class_eligible`` takes the masked vector and ``class_full`` a
  zero detect of it. For every branch but a return ``class_full`` already
  equals "no eligible way", and for a return both are 0, so the zero detect of
  the masked vector serves every branch, returns included. The eligible bits
  arrive late in their cycle, so the first gate of each bit and the zero detect
  (five levels of two-input gates) sit together beside ``class_full``.

Each point is confirmed from F7's netlist, by simulating the logic cones on
random patterns against the function that the point must have, and from F7's
path reports, before a spare is wired. The ECO record lists them with their
path reports.

Spares, clocks and scan
-----------------------

The change is mapped onto the spare cells of ``flow/spares.tsv`` only: the scan
flops for the two registers, and inverters, NAND2, NOR2, AOI21 and OAI21 for
the logic. A used spare's inputs move off its tie net. Any two-input gate or
AOI21 or OAI21 with its inputs joined serves as an inverter, and a NAND2 or NOR2
may be made from an OAI21 or AOI21 with A1 and A2 joined. Every spare is x1, so
a wire that one of them cannot drive takes inverters on the way: the shared
load term and address decode each feed their loads through a small tree of
inverters rooted beside their drivers, each bit reaches its copy through an
odd number of inverters on the cheapest path of free spares, and a scan
connection longer than 60 um goes through a pair. The spares used are listed
by name in ``eco/spares_used.tsv``, beside the frozen list, and the floorplan
and scan check reads both.

Each bit's register and its load, hold and reset logic sit in one spare group
near the ring node, its home (the flop, the OAI21, two inverters, the NOR2 and
the AOI21), so that the weak outputs of the complex gates stay inside the
group. The spare flops' clock pins are tied low on F7. Each new flop takes its
clock by a short stub from its nearest leaf of the core clock's ungated tree,
which runs whenever CONTROL can be written; a copy takes a stub of at most 40 um
and a leaf at most five copies, so that the leaf's slew stays within the
block's limit. The two new flops of each bit, sixteen in all, are stitched by
metal into the eight ``clk`` chains, two into each at its nearest links, with
that chain's scan enable, so the block stays fully scanned and the chains stay
within one flop of each other (865 or 866 flops). A scan connection, new or of
F7, that the fast corner finds under 15 ps of hold after the routing gets a
pair of spare inverters beside its capture pin as delay, in up to three rounds.

Base check and sign-off
-----------------------

The ECO's metal is valid only on release 1.3's base layers, so the digests of
F7's routed DEF and netlist from release 1.3 are committed in ``eco/``, and the
ECO stage stops on a base that differs from them. Two configurations sign the
ECO off, ``melanite_btb_eco`` at 800 MHz and ``melanite_btb_eco_900`` at
900 MHz, with the block's limits of each grade unchanged and a frozen table
that starts from F7's routed database and keeps the ports, base layers,
placement, pins, pin order and outline; their goals hold cells added, removed,
resized and moved at 0. Equivalence proves the ECO's routed netlist equal to
synthesis of the patched RTL. The hand-off adds a mask change list: the GDS
layers whose shapes differ between F7's GDS and the ECO's, with the changed area
of each.



Release 1.4.1 ECO: core reset edge
==================================

The units run while ``running`` is high. ``running`` is a register, loaded at
every edge with "not in core reset, not in ``mbist`` mode and not sweeping",
AND-ed with the complement of the core reset itself. In a core reset,
``running`` therefore falls in the same cycle as the core reset rises, and
every register that clears while the units are not running (``upd_ready``
and the update queue, the east output registers, the probe register and the
other units' state) clears at the same edge as ``redir_ready`` and
``ovr_ready``: the third ``clk`` edge at which ``rst_n`` is low. In ``mbist``
entry the register alone falls, and the outputs stop at the edge that the
interface gives ("Modes"). The probe count's event register takes every transfer on ``pf_*``, the one at the edge
at which ``mbist`` entry withdraws the offer included, so PROBE_COUNT counts
every probe transferred (interface, "Reset values of the outputs", "Modes"
and "Register map").

The change is made on release 1.4's layout E2 in the metal layers alone, with
its remaining spare cells, as a second stage after the way disable. The RTL
change is a second patch that make applies after the way disable's, and the
testbench's new runs a second bench patch.

Logic that changes
------------------

* The running state's gate. The register's output reaches every unit through
  one chain of a buffer and two inverters before its tree branches. The last
  inverter is replaced by a NAND of its input, which carries the state, and
  the complement of the core reset: the NAND, placed beside the tree's first
  branches 24 um east of that inverter, drives the inverter's loads, and the
  inverter keeps its input and drives nothing. The complement of the core reset comes from the
  synchronizer's own output through a spare inverter beside the NAND, not
  from the buffered reset net, whose 25 loads give it a slew that the paths
  into the clock gates near the root of the clock tree cannot carry at
  900 MHz. Every load of the tree then sees ``running`` as above.
* The probe count term. The count register's input is an AND3 of ``pf_valid``,
  ``pf_ready`` and the running state. Its running-state pin moves to the
  ``pf_valid`` net, which makes the term ``pf_valid & pf_ready``; no spare is
  needed.
* Hold. A scan connection, of E2 or new, that the fast corner finds under
  15 ps of hold after the routing gets a pair of spare inverters beside its
  capture pin as delay, as in the way disable.

Each point is found in E2's netlist from the register or port it starts at,
and confirmed by simulating its cone on random patterns against its function
(the chain's nets as the state and its complement, the AND3 as
``pf_valid & pf_ready & running``) before a spare is wired. No free spare lies
near the chain itself, whose inverters sit 46 um and 76 um east of the
register; the gate's two spares, the queue control's last logic spares, lie
within 8 um of the tree's first branches. The stage and its
base check are those of the way disable, with the digests of E2's routed DEF
and netlist from release 1.4 committed in ``eco/``. Both ECO configurations
sign the result off with their limits, frozen table and goals unchanged, so
every cell is still F7's, in F7's place. The hand-off's mask change lists
compare the result with F7's GDS and with E2's.
