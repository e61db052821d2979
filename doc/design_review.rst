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
     - Every accepted override discards the entries younger than its id,
       whether it agrees or not. The dropped redirect then names a discarded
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
     - A rewind cancels the queue read in flight only when that entry is
       younger than the named id.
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
