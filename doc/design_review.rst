==========================
Melanite-BTB design review
==========================

The plan was reviewed against the Melanite-BTB Block Implementation
Specification in independent passes by reading, each working concrete cases
through the plan and keeping only the faults it could show. Rows 1 to 11 come
from that review. Rows A to F come from a second review of the plan, which
worked the east link, the override and the mode changes in more detail. Rows G
and H were found while the interface was written down. Their first fixes were
replaced when the east link protocol model showed them unsafe, and rows I to M
are the model's other counterexamples. Every fix is part of the current plan,
and the interface document states the resulting rules. Results name runs of
the run table in ``runs/runs.rst``: SO4 is the whole sign-off run on the
final RTL, whose testbench runs cover the cases, P4 a placement run and PW6
to PW8 power runs. Row N comes from a review of the clock gating change
(commits 1ae67ce and 7ee12d1). That review also worked lost clock edges at
every moved register, capture of unqualified inputs, the timing of gate
enables from the ports, the macros' edges in every mode and the skew of the
lookup loop's macros, and found no fault there.

Rows O to AB come from a review by reading of the stage and bank clock gates
added for the half-load ratio of PW7, one row for each gate. The review read
every round of each side: on the lookup side commits e54b1a9, f02146a (stage
and bank gates on the ungated clock), 55fadbb (back below the root gates),
50d4e2e and c14162b (stage L's gate for the ways alone, the return address
held between lookups), on the queue side commits 4653dcb and 4fffa4d, then
64005c4, 1d77a29 and aadf37b. It read their changes against the RTL of commit
e5b1342 and the whole of each changed module. For every register moved behind
a new gate it checked each condition under which the register changes against
the gate's enable (a lost edge), and each term of the enable against the work
it serves (an edge that brings nothing), with the half-load case worked
through for every gate. It did not read or check the timing of the enables
into the gates, the layout flow's handling of the new gates (the clock tree
and the hook that places each macro gate beside a register leaf, which for the
LRU macro is now on the update branch), the test path beyond the
``test_enable`` connections, or power, since no power run was made on this RTL
here. The rows describe the last round of each side. Results come from ``make
bench``, ``make bench-clock-gating`` and ``make bench-gate-mutants`` on a
merge of both (commits 6988ade and aadf37b) with the bench of this review.
Open and work fractions are those of the power windows in the clock gating
runs.

Rows AC to AE were found while the prefetch probe rule was written down and
checked against the RTL of layout F5, by reading and in simulation. That RTL
was frozen for release 1.0.1 and release 1.1, which left the two design
faults in it. Release 1.2 corrects both as an ECO on the routed database of
release 1.1 (specification, "Release 1.2 ECO"), with a testbench whose two
new runs were written from the interface document and fail on the RTL of
release 1.1.

Rows O and Q were reworked, and row AF added, for the lookup unit's change of
commit d06c080, from the per-instance figures of the half-load power run on
layout F5. Each was checked by reading against that commit, for every register
of the gate (a lost edge) and every term of its enable (an edge that brings
nothing). Their results are those of ``make bench``, ``make bench-seeds``,
``make bench-seeds-sim`` and ``make equivalence`` on that commit.

Rows R and AB were reworked, and rows AG to AI added, when the gates that the
per-group power tables of layout F5 showed opening without work were taken up
again: the probe and full-target bank gates, and the queue and prefetch root
gates. Each enable was read against every register behind its gate, and each
term was checked in simulation for a lost edge (``make bench``, ``make
bench-seeds``) and for an edge without work (``make bench-clock-gating`` for
the stage and bank gates, and for the root gates a count of open edges that
change no register below the gate, made with a monitor bound to the units'
states outside the repository). Cases that take one term out of a changed
enable were run with the gate mutant script and are not yet in the case list.
Slacks are those at the gate's enable pin after placement with ideal clocks.

Rows 12 to 16 were found in the plan of the 900 MHz grade and its spare
cells (specification, "Speed grades"), before layout F7 was built. Their
results name runs of the speed record (``runs/speed_r13.rst``) and the whole
sign-off runs of F7 at both grades, SO21 (800 MHz) and SO22 (900 MHz).

Rows 17 to 20 were found in one independent pass by reading over the plan of
the way disable as a metal-only ECO on F7 (specification, "Release 1.4 ECO:
way disable"), across ordinary operation, mode changes and budgets. Rows 21 to
27 were found while the ECO was built and signed off, from its path reports,
its sign-off runs and its checks (ECO record E2). Their results name the ECO
layout run E2 and its sign-off runs SO27 and SO28, and trial E3 with its
sign-off runs SO32 and SO33.

Rows 28 to 30 were found while the core reset ECO on E2 (specification,
"Release 1.4.1 ECO: core reset edge") was built and signed off, from the
flow's path reports of its trials, its proofs and a probe simulation (ECO
record E4). Their results name layout E4 and its sign-off runs SO44 and SO45.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 13 11

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - The return stack moved one cycle after the lookup that predicted the
       call or return. A call whose target block returns at once, or two
       returns in a row, read the stale top and went to the caller's caller.
     - high
     - The push or pop takes effect at the end of the predicting lookup cycle,
       so the next lookup sees the new top.
     - ``update``
     - passes, SO4
   * - 2
     - A branch whose target grew past 25 bits went to the full-target table,
       but its old way copy stayed, won the tie at the same slot, was made
       most recently used on every hit and mispredicted for ever.
     - high
     - The full-target table wins a tie. A way write clears a full-target
       entry with the same tag and slot.
     - ``update``
     - passes, SO4
   * - 3
     - A full queue reused ids that the back end could still name. A redirect
       for an old id then kept 62 wrong-path entries ahead of the target and
       restored the wrong stack pointer, and an override read the wrong start.
     - high
     - The live window holds the newest 32 sent entries that have not been
       discarded, the unsent entries are capped so that no live id is reused,
       and a redirect discards every unsent entry.
     - ``window``, east link model
     - passes, SO4 and make model
   * - 4
     - A redirect with no credit left waited until fetch consumed a
       wrong-path entry, which could take as long as a cache miss. Discarded
       entries also lost their credits.
     - high
     - Fetch has a buffer of 5 and one credit is kept for the first entry
       after a redirect or override. Fetch returns a credit for every entry
       it discards.
     - ``redirect``, east link model
     - passes, SO4 and make model
   * - 5
     - An update write and its duplicate invalidation in the cycles after a
       redirect delayed the first entry to 7 cycles.
     - medium
     - The lookup keeps the ways for the four cycles after a redirect or
       override, and table writes wait.
     - ``redirect``
     - passes, SO4
   * - 6
     - No logic initialized the macros. After reset the first lookup read
       unknown valid bits, which reached the macro addresses through the loop
       and then the east outputs in four-state simulation. In silicon about
       half the words would look valid, and after BIST the test patterns did.
     - high
     - An initialization sweep writes all 256 sets of the nine lookup macros
       after every core reset and on leaving ``mbist`` mode. The ready
       outputs, ``fq_valid`` and ``pf_valid`` stay low meanwhile.
     - ``reset``, ``mbist``, four-state reset simulation
     - passes, SO4 and the four-state check
   * - 7
     - The victim choice saw only the ages and evicted a valid branch while an
       eligible way was invalid.
     - medium
     - The LRU word also holds the eight valid bits, and an invalid eligible
       way is chosen first.
     - ``update``
     - passes, SO4
   * - 8
     - A reset of the ring domain alone reset the prediction and prefetch
       enables in the core, and a ring read waited for ever on a core held
       in reset.
     - medium
     - The registers are core-domain flops reset by the core reset. While the
       core is in reset the node answers at once with zero and the status
       bit, and either reset returns the handshake to idle.
     - ``reset``, ``ring``
     - passes, SO4
   * - 9
     - The single-port LRU macro cannot record a hit in every cycle. At full
       load that would need 8 port cycles in every 4.
     - medium
     - None to the structure, because a second port or a write mask would
       cost a larger macro. Recency is specified as approximate: a table
       write makes its way youngest, and a hit is recorded when the port is
       free or merged into an update's write-back.
     - ``workload`` (share of hits recorded)
     - passes, SO4; 61.1% of hits recorded
   * - 10
     - The band between the two macro rows (about 25 by 87 um) could not hold
       the select logic, the full-target table and the return stack, which
       need about 2,460 um2 against 2,175 um2.
     - medium
     - Only the compare, select and next-index logic and the PC register go
       in the band. The full-target table and the return stack sit directly
       east of the macro cluster.
     - placement run, floor plan check
     - P4: loop +200 ps at placement; SO4 setup +61.9 ps; floor plan check passes
   * - 11
     - An override for an entry that a redirect had just discarded ran the
       lookup again on a dead or reused entry.
     - medium
     - An override that names an entry which is not live is dropped. Of a
       redirect and an override in one cycle, the one naming the older id
       goes first, and the redirect wins a tie.
     - ``override``
     - passes, SO4
   * - A
     - After a redirect naming ``r``, fetch had already passed on ``r+1`` and
       held only younger wrong-path entries. Discarding only on receipt of an
       id that fetch holds discarded nothing, so stale entries stayed ahead
       of the new ones and their credits never came back.
     - high
     - On receiving an id, fetch discards every entry it holds with that id
       or a younger one, in modulo-64 order within the live window of 32,
       and returns a credit for each.
     - ``window``, east link model
     - passes, SO4 and make model
   * - B
     - A disagreeing override produced a corrected entry under the same id,
       so fetch and the back end could hold two different entries with one
       id.
     - high
     - The corrected entry is sent again under ``ovr_id``. Fetch and the back
       end discard their old copy and everything younger when it arrives.
     - ``override``
     - passes, SO4
   * - C
     - After a redirect or a disagreeing override, the requesters could still
       send redirects and overrides that named discarded ids, and later ones
       could meet a reused id.
     - medium
     - The requesters cancel every pending request that names a discarded id.
       The block drops a request naming an id that is not live. Of a redirect
       and an override in one cycle, the older id goes first and the
       redirect wins a tie.
     - ``override``
     - passes, SO4
   * - D
     - "The override's slot forced to its direction" left open which hits the
       new lookup may use. With two conditional branches in one block, an
       override saying that the first is not taken could stop at it again or
       skip the second.
     - medium
     - The new lookup starts from the entry's own start and ignores hits below
       ``ovr_slot`` when ``ovr_taken`` is high, and up to and including
       ``ovr_slot`` when it is low. The override agrees when the result has
       the entry's end slot and taken bit, and then nothing changes.
     - ``override``
     - passes, SO4
   * - E
     - Entering ``mbist`` mode left queue entries and a lookup pointing at
       macros that BIST then overwrote. After a reset or BIST no id was live,
       so the first redirect would have been dropped and prediction would
       never restart.
     - high
     - Entering ``mbist`` mode discards every queue entry and any lookup in
       progress, and keeps the credit count and the BIST results. Leaving it
       runs the sweep. After the sweep, from reset or from ``mbist``, the
       first redirect is accepted with any id and leaves the return stack
       empty.
     - ``mbist``, ``reset``
     - passes, SO4
   * - F
     - The ring links had no back-pressure, so a packet that arrived while the
       node was in its handshake with the core, or while the next node was
       busy, was lost.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready`` are added, with a status bit
       on each link. A transfer happens where valid and ready are both high.
     - ``ring``
     - passes, SO4
   * - G
     - An override naming an older id than a redirect in the same cycle wins
       and the redirect is dropped. When the override agrees it discards
       nothing, so the back end keeps no pending redirect to send again and
       the misprediction is never corrected.
     - high
     - Every accepted override discards the entries written after the one it
       names, whether it agrees or not. The dropped redirect then names a discarded
       entry, and the back end redirects again when the block arrives anew.
       The first fix held the redirect behind the override with
       ``redir_ready`` low. It is withdrawn, because a request that waits can
       see its entry leave the live window (row K).
     - ``override``, protocol model
     - passes, SO4 and make model
   * - H
     - After a disagreeing override the block sent the corrected entry and
       then new entries with the ids that followed it at once. The back end
       could not see that the override had disagreed, still held the old
       copies of those ids, and could name one of them after its new copy was
       live, so the block applied the request to the wrong entry. After a
       redirect, fetch could likewise pass on a stale entry ahead of the new
       entry with its id.
     - high
     - Fetch, the back end and the direction predictor watch the west ports.
       At the edge where a redirect or an override is accepted, each drops
       every entry younger than the named id and cancels the requests that
       name them, and fetch also drops such entries arriving at that edge and
       the next. The first fix, a wait for all 5 credits after the first
       entry of a restart, failed in the model because that entry itself
       reuses an id, and is withdrawn.
     - ``override``, ``window``, protocol model
     - passes, SO4 and make model
   * - I
     - The back end redirected on an entry, and the predictor then sent an
       override for the same entry. The override disagreed, so the block
       dropped the redirect's path and sent the entry again in the
       predictor's direction.
     - high
     - Accepting a redirect cancels a pending override of the same id, and
       the predictor sends none for that id while the entry is live, its
       copy sent again included.
     - ``override``, protocol model
     - passes, SO4 and make model
   * - J
     - Requesters named any entry they still held. With 4 entries between the
       block and the back end, the oldest held entry had already left the
       live window, and a redirect on it was dropped.
     - high
     - A requester names only the newest 28 entries it has received and not
       dropped, the live window of 32 less the 4 ordinary entries that can be
       in transit.
     - ``window``, protocol model
     - passes, SO4 and make model
   * - K
     - A request that waited for its ready while the block went on sending
       could name an entry that had left the live window by the time it was
       taken, and it was dropped.
     - high
     - ``redir_ready`` and ``ovr_ready`` are high outside reset, the sweep
       and ``mbist`` mode, so a request is taken in the cycle it is
       presented.
     - ``window``, protocol model
     - passes, SO4 and make model
   * - L
     - A redirect named the old copy of an entry whose corrected copy, after
       a disagreeing override, had not yet reached the back end. Whether the
       request applied to the corrected entry was not stated, and the model
       first reported it as a reused id.
     - low
     - An entry sent again keeps its id and start and is the same fetch
       block. A request naming either copy applies to it, also while the
       corrected copy waits to be sent.
     - ``override``, protocol model
     - passes, SO4 and make model
   * - M
     - A redirect named a corrected entry that was being read from the queue.
       The rewind cancelled the read, which left a gap in the stream before
       the target's entry.
     - high
     - A rewind cancels the queue read in flight only when that entry was
       written after the named one.
     - ``override``, protocol model
     - passes, SO4 and make model
   * - N
     - Idle with the queue full and no updates, while the neighbours change
       data and id inputs whose valid is low, as the transfer rules allow:
       the port and hold buffers and the update queue's data pins switch, and
       idle reaches 17.3% of full load (PW6).
     - medium
     - Every data and id input bit passes an isolation cell enabled by its
       valid bit, right behind the port buffer. The cells are instantiated,
       because synthesis removed a plain AND there as redundant under the
       registers' enables (trial X2).
     - power runs with random inputs; isolation rule of the clock gating runs
     - PW8 13.6% with random inputs, PW7 7.2% with held inputs
   * - O
     - ``u_lookup.u_issue_gate`` at half load, a lookup every other cycle:
       ``cmd_loop`` and ``cmd_alt`` were set and cleared in turn behind the
       gate, and every resumed lookup copied its address into ``alt_pc``,
       ``alt_slots`` and ``held_index`` (row AF), so the gate opened in every
       cycle, although a lookup is issued in every other one.
     - medium
     - The command and hold bits (``cmd_loop``, ``cmd_alt``, ``cmd_write``,
       ``hold``, ``alt_stream``) run on the unit clock, and the alternative
       address moved to the R gate. The gate clocks only the table write
       operands, which all load on every edge, and its enable is a write
       taken (``cmd_write_next``). It opens without work only for a write
       that a redirect cancels in its issue cycle and that is taken again
       later. No operand changes outside a write taken.
     - ``make bench``, ``make bench-seeds``; stage work rule (work: a write
       taken); ``gate_open_lookup_issue``, ``gate_seldom_lookup_issue``
       (GM3)
     - passes; open 0 in the half window and 0.250 in ``workload``, both
       within the work (CG3)
   * - P
     - ``u_lookup.u_lookup_gate`` clocked stage L's valid bits as well as its
       operands and the way macros' gates, so at half load ``lookup_valid``
       was set and cleared in alternate cycles and the gate opened in every
       cycle (1.000, commits e54b1a9 and 55fadbb, and the root gate in
       f02146a). Since commit 50d4e2e it opens only when the ways are read or
       written, the valid bits and resume state are on the R gate, and
       ``lookup_read`` keeps its value between lookups, so every use of a hit
       is qualified by ``lookup_valid``, ``count_hit`` included. Outside a
       lookup ``lookup_pc`` takes ``alt_pc``, a value that counts only with
       ``lookup_valid``. Since commit d06c080 the valid bits and the resume
       state run on the unit clock (row Q).
     - medium
     - Fixed in commit 50d4e2e.
     - stage work rule; ``gate_open_lookup_l``, ``gate_seldom_lookup_l``
     - open 0.500, work 0.500 in the half window; ``make bench`` passes
   * - Q
     - ``u_lookup.u_result_gate`` at half load: ``lookup_valid``,
       ``pred_valid``, ``count_lookup`` and ``pred_hit_ways`` were set and
       cleared in alternate cycles behind the gate, so it opened in every
       cycle, although stage L holds a lookup in every other one.
     - medium
     - These bits, with ``lookup_reprobe``, ``resume_valid`` and
       ``count_hit``, run on the unit clock. The gate clocks the stage R data
       (``pred_start`` to ``pred_reprobe``), ``alt_pc`` and ``alt_slots``,
       and its enable is a lookup in stage L or an override lookup taken
       (``lookup_valid | alt_from_reprobe``). The stage R data loads in every
       cycle with ``lookup_valid``, and ``alt_pc`` when a stream ends, an
       override lookup is in stage L or one is taken, all inside the enable.
       A lookup in stage L that a redirect, an override or the end of an
       override cancels still opens the gate and loads stage R data that
       ``pred_valid`` leaves unused.
     - ``make bench``, ``make bench-seeds``; stage work rule (work: a lookup
       in stage L or an override lookup taken); ``gate_open_lookup_r``,
       ``gate_seldom_lookup_r``, ``gate_seldom_lookup_r_lookup`` (GM3)
     - passes; open 0.500 in the half window and 0.750 in ``workload``,
       both within the work (CG3)
   * - R
     - ``u_full_target.u_write_gate`` opened on every clear request, which
       every way write of an update makes, although the table changes only
       when the clear finds the branch. At full load that was 0.250 of the
       cycles with no entry written. At half load there are no updates and
       the gate stays closed.
     - low
     - The enable is a flush, a write, or a clear whose branch is in the
       table. The hit comes from a compare made in the cycle before the
       clear (``clear_found``), which gives the same result, because the
       update unit holds the clear's set and branch from that cycle and no
       write or clear reaches the table in between. The enable keeps the
       registered timing of the clear request (494.1 ps of slack at the gate
       at placement, against 489.4 ps before), and the entry read-out stays
       off it.
     - stage work rule in the ``workload`` window; ``gate_open_full_target``,
       ``gate_seldom_full_target``, ``gate_seldom_full_target_clear`` (fails
       the ``update`` and ``mixed`` runs) (GM3); an assertion in
       ``btb_full_target`` that the registered compare equals the compare at
       the clear, in every run of both simulators
     - passes, open 0 against work 0 in the ``workload`` window (CG3)
   * - S
     - ``u_return_stack.u_write_gate``: every register of the stack changes
       only on a flush, a restore, a push or pop applied or an override load,
       which is exactly the enable. The loop program's call and return open
       it and nothing else does.
     - none
     - No fault found.
     - stage work rule; ``gate_open_return_stack``,
       ``gate_seldom_return_stack``
     - open 0.023, work 0.023 in the half window
   * - T
     - ``u_update.u_write_gate`` opens on a push alone, from the port's
       ``upd_valid``. The LRU macro moved to the update root branch. A hit
       recorded with no update queued keeps that root open through
       ``hit_held`` and ``hit_reading``, and BIST and the sweep through
       ``force_clocks``, so no LRU access loses its edge.
     - none
     - No fault found.
     - stage work rule; ``gate_open_update_queue``,
       ``gate_seldom_update_queue``
     - open 0, work 0 in the half window; ``mbist`` run passes
   * - U
     - ``u_fetch_queue.u_west_gate``: a redirect or override at the port, a
       held request, an override in progress and a ready output that is to
       change each open it, which covers every change of the west registers,
       ``started`` and the override state.
     - none
     - No fault found.
     - stage work rule; ``gate_open_queue_west``, ``gate_seldom_queue_west``
     - open 0, work 0 in the half window
   * - V
     - ``u_fetch_queue.u_write_gate``: ``write_count`` changes on an entry
       written, a restart or a corrected entry, all within ``pred_valid`` or
       a held request.
     - none
     - No fault found.
     - stage work rule; ``gate_open_queue_write``, ``gate_seldom_queue_write``
     - open 0.500, work 0.500 in the half window
   * - W
     - ``u_fetch_queue.u_checkpoint_gate`` opens on a prediction in stage R
       that a restart in the same cycle discards, since its enable has no
       ``~restart`` term: one edge for each restart, none in the power
       windows.
     - low
     - None: the enable stays on registered state so that it sets up ahead of
       the gate.
     - stage work rule; ``gate_open_queue_checkpoint``,
       ``gate_seldom_queue_checkpoint``
     - open 0.500, writes 0.500 in the half window; 1,572 against 1,571 over
       the ``half`` run
   * - X
     - ``u_fetch_queue.u_word_gate`` (second round) loads the east word
       registers, which also hold a word read ahead of its credit, and is
       their only load enable. The first round's read gate opened in every
       cycle at half load (``read_pending`` set and cleared in turn); the word
       gate opens for a word read back, a bypass, a corrected entry or a
       prediction while no word waits. A waiting word is held because no such
       term is set while ``stage_valid`` is, and a word is staged only in a
       cycle that sends nothing, so the word beside a high ``fq_valid`` is
       always the entry sent.
     - none
     - No fault found.
     - stage work rule; ``gate_open_queue_word``, ``gate_seldom_queue_word``
     - open 0.500, work 0.500 in the half window
   * - Y
     - ``u_fetch_queue.u_send_gate``: credits, send count, live window and
       ``fq_id`` change on a credit, a send or a restart, all in the enable.
     - none
     - No fault found.
     - stage work rule; ``gate_open_queue_send``, ``gate_seldom_queue_send``
     - open 0.500, work 0.500 in the half window
   * - Z
     - ``u_prefetch.u_scan_gate`` (second round, ``read_pending`` on the unit
       clock) opens while the scan is behind the write count. It also opens
       while a candidate waits behind a probe and the scan cannot read,
       although ``scan_count`` differs from ``write_count``.
     - low
     - None: the extra edges fall outside the power windows (47 over the
       ``half`` run, 171 over the ``workload`` run).
     - stage work rule; ``gate_open_prefetch_scan``;
       ``gate_seldom_prefetch_scan``, caught by the probe deadline check
     - open 0.500, work 0.500 in the half window
   * - AA
     - ``u_prefetch.u_filter_gate`` opens on a probe loaded or with prefetch
       stopped, which are the only changes of the filter.
     - none
     - No fault found.
     - stage work rule; ``gate_open_prefetch_filter``,
       ``gate_seldom_prefetch_filter``
     - open 0, work 0 in the half window
   * - AB
     - ``u_prefetch.u_probe_gate`` opened for every candidate read from the
       prefetch copy (``candidate_valid``), and ``held_line`` loaded it, even
       when no probe was pending and the filter dropped the line. Only a
       candidate that waits behind a pending probe needs ``held_line``. At
       half load every entry is such a candidate and no probe is sent, so the
       gate opened in 0.500 of the cycles with no work, and 0.750 at full
       load. The held line was loaded from every read only to keep the
       filter's comparators still, because the prefetch copy's read data did
       not hold between reads: its read and write clocks came from one gate
       that every queue write opens, and the macro model gives unknown read
       data after a clock edge without a read.
     - medium
     - The prefetch copy's read clock has a gate of its own, enabled by a
       read, and its write clock another, enabled by a write, so that the
       read data holds from one read to the next. The filter compares the read
       data directly unless a line is held. ``held_line`` loads only when a
       line returns while a probe is offered, because an override read may
       replace the read data while it waits. The probe gate opens when not
       running, for a probe loaded, offered or counted. A held line is
       released in the cycle that counts the probe ahead of it, so it needs
       no term of its own (a case without ``held_valid`` in the enable was
       tried first and no run failed). The probe gate's enable now passes the
       filter compare, like the filter gate's (334.5 ps of slack at placement,
       761.0 ps before), and the prefetch copy's read gate has 186.2 ps
       (196.0 ps before).
     - stage work rule; ``make bench``; ``gate_open_prefetch_probe``,
       ``gate_seldom_prefetch_probe`` (without ``load_probe``) and
       ``gate_seldom_prefetch_probe_offer`` (without ``pf_valid``), each
       failing every run; the two prefetch copy gates by their reads and
       writes, ``gate_open_prefetch_copy_read``,
       ``gate_seldom_prefetch_copy_read``, ``gate_open_prefetch_copy_write``,
       ``gate_seldom_prefetch_copy_write`` (GM3)
     - passes, open 0 against work 0 in the half and ``workload`` windows;
       the copy's read and write gates each 0.500 at half load, within the
       reads and writes (CG3)
   * - AC
     - A redirect or override accepted while the prefetcher is behind the
       live window compares the raw scan position with the rewind position.
       The offset wraps, the compare succeeds, and the prefetcher moves to
       the first entry written after the rewind, passing over the kept live
       entries that it has not read. Their lines are never probed. Seen in
       the ``half`` run (cycle 457) and in ``mixed +overlap`` with seed 29.
     - low
     - Release 1.2 (ECO), in the RTL from release 1.3: the rewind moves the position back only when it
       lies inside the window, so a position that has fallen behind stays,
       and the prefetcher goes on from the oldest live entry. The probe check
       no longer excuses entries passed over at a restart.
     - ``behind`` (a redirect and a disagreeing override while behind, at
       the id wrap and at the count wrap), ``half``, ``mixed``
     - passes on the patched RTL and the ECO's netlist (release 1.2) and on
       the RTL from release 1.3 on, where ``behind`` is a run of the bench;
       ``behind`` fails on release 1.1's RTL (27 kept lines never probed)
   * - AD
     - ``prefetch_enable`` rising in the cycle after a rewind accepted while
       it was low finds the scan position at the write count from before the
       rewind, outside the window. The prefetcher starts from the oldest live
       entry and may probe entries written while the enable was low, which
       the interface rules out.
     - low
     - Release 1.2 (ECO), in the RTL from release 1.3: at an edge at which the enable is low, a rewind
       loads the rewind position, the first entry written after it. The
       probe check replaces the exemption around a CONTROL write by the rule
       of "Prefetch disabled", as far as the ports show it.
     - ``resume`` (a redirect and a disagreeing override in the cycle before
       the enable rises, with and without a probe offered)
     - passes on the patched RTL and the ECO's netlist (release 1.2) and on
       the RTL from release 1.3 on, where ``resume`` is a run of the bench;
       ``resume`` fails on release 1.1's RTL (lines of entries written while the enable was low
       are probed)
   * - AE
     - The instruction-cache agent of the testbench set its random
       ``pf_ready`` at the rising edge, and the next falling edge overwrote
       it, so no probe was ever held back in the runs that draw it.
     - medium (testbench)
     - ``pf_ready`` is driven at the falling edge like every other input,
       from the same random draws.
     - the runs with a random ``pf_ready``: ``half``, ``redirect``,
       ``ring``, ``window``, ``mixed`` and the four-state reset run
     - passes
   * - AF
     - At half load every lookup resumes a stream that ended in stage L for
       lack of queue space. Its next address was loaded into ``resume_pc``,
       copied into ``alt_pc``, ``alt_slots`` and ``held_index`` when the
       resumed lookup was chosen, and into ``lookup_pc`` at the issue, so the
       inferred gates of ``resume_pc`` and of ``alt_pc`` opened for every
       lookup. ``resume_pc`` also loaded when the stream resumed in the same
       cycle and the copy in it was never used.
     - medium
     - ``resume_pc`` and ``alt_pc`` are one register, ``alt_pc``, and the
       resumed lookup is issued from it. ``alt_pc[10:3]`` drives the held
       input of the way address and-or, which keeps the loop from
       ``lookup_pc`` and the read data to the way address and ``lookup_pc``
       at one multiplexer level. The slots of a resumed lookup are decoded
       from ``alt_pc[2:0]`` at the issue. Accepting an override clears the
       stream state and cancels the lookups in flight, and the override
       lookup is taken in the next cycle, so a stream's address and an
       override's never meet in ``alt_pc``. An assertion in ``btb_lookup``
       checks it. The inferred gate of ``alt_pc`` opens without work for the
       next address of an override lookup that is cancelled in stage L.
     - ``make bench``, ``make bench-seeds``, ``make bench-seeds-sim``,
       ``make equivalence``. The bench verdict now also fails a run with a
       failed assertion or a nonzero exit status of the simulator.
     - passes, no failure of the assertion
   * - AG
     - The prefetch root gate opened in every cycle at half load.
       ``read_pending`` sat on the unit clock and fell at the edge after each
       read, and the unit's busy term kept the root open for every returned
       line, also for one that the filter drops. In the half window every
       other open edge changed only ``read_pending`` and, before row AB's
       fix, ``held_line``.
     - medium
     - ``read_pending`` is clocked from the queue branch, which is open at the
       read through ``scan_read_enable``, and the queue root enable holds the
       branch open for the edge that clears it (``scan_read_pending``). The
       busy term takes a returned line only when it is loaded or held.
       Enable slack at placement 303.1 ps (323.0 ps before), since the
       filter compare now reaches the root gate.
     - ``make bench``; ``gate_seldom_root_prefetch_return`` (without the
       returned-line term) fails the ``update`` and ``reset`` runs.
       ``gate_seldom_root_queue_read_return`` (without
       ``scan_read_pending`` in the queue root enable) fails no bench run,
       since the stale flag repeats the last line and the filter drops it,
       so the clock monitors check that the read flag equals the read
       enable of the cycle before at every edge, which fails the ``idle``
       run (GM3)
     - prefetch root open 0.500 at half load and 0.750 in ``workload``
       (1.000 and 1.000 before) (CG3)
   * - AH
     - The queue root gate stayed open through an override's wait for its
       lookup result (``override_active`` in the queue's busy term), although
       no register of the queue branch changes until the result arrives. The
       ``override`` run had 86 such edges and ``mixed`` 21.
     - low
     - The busy term takes the override's read of its entry
       (``OVERRIDE_READ``). The result arrives with ``pred_valid``, which the
       term already has, and a redirect or flush ends the wait through their
       own terms.
     - ``make bench``; a case without the new term fails the ``override`` run
     - no open edge without a change of the queue branch in any run
   * - AI
     - The queue root gate opens in every cycle at half load (1.000).
     - none
     - None. Every open edge of the half and ``workload`` windows changes a
       register of the queue branch. The queue sends each entry two cycles
       after it is written, so a write, a fetch read and a credit capture
       fall at one edge and the east valid, the read return and the
       prefetcher's read at the next. Fewer open edges would move the east
       link's timing.
     - count of open edges without a change, per run
     - 0 of 2,400 in the half window and 0 of 3,000 in ``workload``
   * - 12
     - The plan listed moving the macro clocks among the setup fixes. Release
       1.2's worst path at 900 MHz (``lookup_pc[7]`` to ``lookup_pc[42]``,
       -77.9 ps) runs from register to register. On paths between macros,
       launch and capture move together, and on paths between registers and
       macros a move only trades slack between the two directions and cuts
       the 50 ps of hold that the macro inputs need.
     - medium
     - The gain needed is stated: at least 80 ps plus margin on every path
       with less than about 160 ps of setup at 800 MHz. Macro clock moves are
       dropped as a setup fix.
     - path groups before and after, ST0 to ST2
     - every group closed by synthesis for the grade's clock and the flow's
       sizing and threshold-voltage repair, no clock moved; +61.1 ps at SS,
       SO22
   * - 13
     - The plan listed more room for the select logic in the band between
       the macro rows. The two macro rows and the 10.9 um band fill 94.9 um
       of the 95.04 um core, and one more site row gives a die of 15,882 um2,
       over the locked 15,850 um2.
     - medium
     - The band step is dropped. After one trial with threshold voltage and
       sizing, an RTL change with its path report and its own review is the
       next step.
     - outline goal of both configurations; the speed record's decision
     - outline unchanged (die 15,796 um2); the trial met every group, so no
       RTL change was made, SO21, SO22
   * - 14
     - The loop budget of 813 ps left out the macros' 10% derate. A loop
       judged at 790 ps without derates fails sign-off by about 38 ps.
     - low
     - Derated budgets are stated: 791 ps at 900 MHz (753 ps before the 5%
       derate) and 930 ps at 800 MHz (specification, "Speed grades").
     - sign-off slack at 900 MHz
     - the loop's worst endpoint keeps +72.3 ps at SS at 900 MHz, SO22
   * - 15
     - Only the period was set per grade. The flow and shift constraints
       bounded crossings by a fixed 1,250 ps, which fails the 900 MHz bound
       of 1.111 ns in every mode, and port delays computed as exact shares of
       1.111 ns fall under the rounded-up locked budgets (533.28 against
       534 ps).
     - low
     - The period, the crossing bounds and every west and east port budget
       are set per grade in one table, in whole picoseconds rounded up
       (``constraints/grades.sdc``).
     - ``sdc`` and ``constrained`` checks of both configurations
     - pass at both grades, SO21, SO22
   * - 16
     - Spare scan flops outside the chains leave an unscanned functional flop
       once a metal fix uses one, and the scan check would flag the spares.
     - low
     - Spares are listed by name (``flow/spares.tsv``), and the scan check
       exempts the listed ones. A fix that uses a spare flop documents it as
       unscanned (integration notes, "Spare cells").
     - ``make check-floorplan-selftest``, with a case that drops a spare flop
       from the list
     - the check passes on F7 and fails on the case (``spare_queue_sdfh_1``
       on no chain and not listed)
   * - 17
     - With way 7 disabled, a jump whose target needs 22 bits has no eligible
       way: the masked eligible vector is 0, which release 1.3's victim logic
       never saw, so it may write no way, pick way 0 or take a lookup cycle for
       nothing.
     - high
     - Such a branch goes to the full-target table, as one of more than 25 bits
       does: ``class_full`` takes a zero detect of the masked vector, which
       equals release 1.3's input for every branch when the mask is 0. The
       interface states how a return is predicted when every way is out.
     - bench runs ``way_each`` (way 7 among the ways) and ``way_all`` against
       the model; both fail on release 1.3's RTL (``make
       eco-bench-release13``)
     - pass on the patched RTL and on E2's routed netlist; with way 7 out no
       way is written in ``way_each``
   * - 18
     - All eight new flops on the CONTROL flops' clock leaf: the nearest spare
       flops span over 2,000 um2, so about 100 um of stubs on a leaf whose
       driver cannot be resized delays the far flops, and hold in ``shift`` on
       their bare scan inputs fails at the fast corner.
     - high
     - Each flop is clocked by a short stub from its nearest leaf of the
       ungated tree; the flops are stitched into the ``clk`` chains at their
       nearest links; spare inverter pairs delay every scan connection that
       the fast corner finds under 15 ps.
     - hold at FF in every mode in both ECO configurations; the clock leaf
       report; scan shift of every chain on E2's netlist
     - hold +13.8 ps at FF in E2's own timing, SO27, SO28; 19 inverter pairs
       of hold delay
   * - 19
     - The frozen comparison and the GDS XOR both start from the F7 that make
       rebuilt. If a tool change moves one cell in the rebuild, both report a
       metal-only change, and the ECO's masks then fit base layers that
       release 1.3's wafers do not have.
     - medium
     - The digests of release 1.3's routed DEF and netlist are committed
       (``eco/base.sha256``), and the ECO plan stops on a base that differs
       from them.
     - ``make eco-base-selftest``, on F7's DEF with one spare moved by a site
     - the plan stops with "differs from release 1.3's layout F7"
   * - 20
     - A core reset alone clears CONTROL and BIST_STATUS together, so after it
       the failed way is allocated and hits again, and a read of BIST_STATUS
       gives nothing to restore the mask from.
     - medium
     - The interface and the integration notes state that a core reset clears
       the mask and that software keeps its own copy and writes it again after
       every core reset; a failed way in service costs only mispredictions.
     - bench run ``way_reset``: core reset alone with a mask set, the mask
       written again, predictions against the model
     - pass; the failed way gave checked hits between the reset and the
       rewrite
   * - 21
     - The spare flops that a clock leaf serves near the ring node lie 80 to
       130 um from the hit terms. A hit mask driven from the CONTROL flops
       over x1 spares arrived too late for the lookup loop at 900 MHz (about
       -550 ps in the first layout of the plan).
     - high
     - A copy of the mask, one cycle behind, on spare flops beside the lookup
       and update units takes the hit and victim masks; the mask acts one
       cycle later, which the interface leaves free.
     - setup at SS at 900 MHz; the way disable runs on the patched RTL
     - setup +8.5 ps at 900 MHz in E2's own timing, under the +20 ps target
       (``signoff/pending``), SO28
   * - 22
     - Every spare is x1. The shared load term (an AO21x1) and the CONTROL
       address decode (an AND4x1) cannot reach sixteen and eight spare inputs
       over 100 um, and the netlist's complement of the load term is an
       INVxp33, whose slew reached 2 ns in the first layout.
     - high
     - The load term feeds a NOR2 in each bit's home group, so its
       complement is not needed; the load term and the decode feed their
       loads through inverter trees rooted beside their drivers; each bit
       reaches its copy through inverters on the cheapest path of free
       spares.
     - slew and capacitance checks in both ECO configurations
     - pass, SO27, SO28
   * - 23
     - Seven copies on one leaf of the ungated tree raised its clock pin slew
       at TT to 65.8 ps, over the block's 60 ps.
     - medium
     - A copy takes a stub of at most 40 um, and a leaf at most five copies.
     - the ``clocks`` check of both ECO configurations
     - pass, SO27, SO28 (the failing layout is E2's first trial, run S1)
   * - 24
     - The project's own proof of E2's netlist against the patched RTL ended
       with no answer: the synthesis hints name the patched RTL's registers,
       which the spare flops do not carry.
     - low
     - The ECO's proof runs without the hints and with the resets named.
     - ``make eco-equivalence`` and ``eco-equivalence-selftest``; the
       sign-off command's ``equiv`` check
     - equivalent, E2; ``equiv`` passes, SO27, SO28
   * - 25
     - The floorplan and scan check followed a chain through buffers and
       inverters only, so a spare gate made an inverter by joining its inputs
       broke every chain that a hold delay passed.
     - low
     - The check follows any gate whose inputs are all on the chain's net,
       and counts each next flop once.
     - ``make check-floorplan-eco`` and its bad cases
     - the chains trace at 865 and 866 flops
   * - 26
     - The sign-off command takes at most twelve bench runs, and the block's
       design file already lists twelve, so the five way disable runs could
       not be added as runs of their own.
     - low
     - Four of them run after an existing run, behind a core reset
       (``+also=``); ``way_bist`` needs the fault hook, which the command's
       own macro models lack, and runs in the project's bench only.
     - the ``bench`` check of both ECO configurations; ``make eco-bench``
     - pass, SO27, SO28
   * - 27
     - With the copies, the hit masks still lay 21 to 52 um west of the hit
       terms (setup +9.0 ps at 900 MHz, SO28). Putting five of them in the
       one spare group between the macro rows (trial E3) gave +43.5 ps, but
       the nets that cross the 73 um between the spare groups on either side
       of the rows lost their stepping stones, and x1 drivers over 78 to
       93 um broke max slew at SS.
     - high
     - Layout E2 stays the release; the 900 MHz target stays open in
       ``signoff/pending``, and a spare group at the hit terms is the
       base-layer change that would serve. The plan has no slew model, so
       slew is read in the flow's timing and in sign-off.
     - setup and max slew at SS in both ECO configurations
     - E3 failed ``electrical`` (up to 338 ps against 320 ps), SO32, SO33;
       E2 passes at 318 ps, SO27
   * - 28
     - A gate of the running state and the core reset at the root of the
       running state's tree puts the reset's buffered net, 25 loads with
       204 ps of slew at SS, and an x1 output on every path of the tree,
       the paths into the clock gates near the clock's root among them:
       setup at 900 MHz fell to -54.8 ps in the flow's timing (trial E4a).
     - high
     - The gate is a NAND beside the tree's first branches, in place of the
       chain's last inverter, and takes the reset's complement from the
       synchronizer's own output through a spare inverter beside it.
     - setup at SS in both ECO configurations
     - +55.0 ps on the running state's worst path at 900 MHz (flow); the
       block's worst path stays the lookup loop's, +9.0 ps, E2's figure, SO50
   * - 29
     - The equivalence tool gives no answer for the running state's gate
       against the RTL: it finds no relation between the registers, in
       every form of the gate tried, while it proves the probe count's
       change and release 1.4's E2 in under a minute.
     - medium
     - None found: a larger budget, the register's name, the tool's reset
       mode and a proof against the patched RTL's synthesis give no answer
       either. The sign-off command's ``equiv`` and ``rtl`` checks prove E4
       against synthesis and the RTL; a random simulation of the gate against
       the RTL change found no difference at the ports. The project's proofs
       stand in ``signoff/pending``, and release 1.4.1 is not signed off.
     - ``make eco-equivalence``, ``make eco-views-check``; the sign-off
       command's ``equiv`` and ``rtl``
     - no answer (runs Q1, Q2, Q5 to Q14); ``equiv`` and ``rtl`` pass, SO49,
       SO50
   * - 30
     - In ``mbist`` entry the macros take the BIST controller's inputs at the
       second edge after ``mbist_mode`` rises, one edge before the units
       stop, so a lookup issued at the third edge reads no way and is still
       counted in LOOKUP_COUNT; a table write or a hit record there would be
       counted in TABLE_WRITE_COUNT or HIT_RECORD_COUNT in the same way.
     - low
     - None within this ECO: the ports do not show the cycle of a lookup,
       and the repair would gate three count pulses with the synchronized
       mode. Left open.
     - probe P1 (a simulation outside the repository)
     - one lookup counted at the third edge in P1
