=======================
Melanite-BTB interface
=======================

Melanite-BTB predicts one 32-byte fetch block in every core clock cycle and
places each prediction in a 64-entry fetch target queue. Fetch reads the queue
over the east link, the prefetcher scans it and sends line probes to the
instruction cache, and the back end and the direction predictor correct it
from the west. Retired branches update the tables from the west. A node on the
register ring gives access to the control and status registers, and a memory
BIST controller tests the eleven SRAM macros.

This document states what is seen at the ports and registers of
``melanite_btb``. Where a rule is not seen at the ports but decides what the
ports show (the table layouts, the victim choice, the return stack), it is
given exactly as well, because the reference model follows it.


Ports
=====

Every output is driven by a register. Every input of the west and east links
is registered before use. The budget is the external delay at the port, in ns,
counted from the mean clock arrival at the port registers. Each port is
constrained with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 6 9 9 47

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - (clock)
     -
     - Core clock, 1.25 ns. 10 ns in ``shift`` mode.
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     -
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     - north
     - (clock)
     -
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     -
     - Ring reset, active low.
   * - ``redir_valid``
     - in
     - 1
     - west
     - clk
     - 0.60
     - Redirect request.
   * - ``redir_ready``
     - out
     - 1
     - west
     - clk
     - 0.60
     - The block accepts a redirect in this cycle.
   * - ``redir_target``
     - in
     - 46
     - west
     - clk
     - 0.60
     - Address at which prediction restarts.
   * - ``redir_id``
     - in
     - 6
     - west
     - clk
     - 0.60
     - Id of the queue entry whose block was mispredicted.
   * - ``upd_valid``
     - in
     - 1
     - west
     - clk
     - 0.50
     - Retire update request.
   * - ``upd_ready``
     - out
     - 1
     - west
     - clk
     - 0.50
     - The block accepts an update in this cycle.
   * - ``upd_pc``
     - in
     - 46
     - west
     - clk
     - 0.50
     - Address of the retired branch.
   * - ``upd_target``
     - in
     - 46
     - west
     - clk
     - 0.50
     - Its target. Ignored for a return.
   * - ``upd_type``
     - in
     - 2
     - west
     - clk
     - 0.50
     - Branch type (see `Branch types`_).
   * - ``upd_taken``
     - in
     - 1
     - west
     - clk
     - 0.50
     - The branch was taken. An update with this bit low is accepted and
       dropped.
   * - ``ovr_valid``
     - in
     - 1
     - west
     - clk
     - 0.55
     - Direction override request.
   * - ``ovr_ready``
     - out
     - 1
     - west
     - clk
     - 0.55
     - The block accepts an override in this cycle.
   * - ``ovr_id``
     - in
     - 6
     - west
     - clk
     - 0.55
     - Id of the queue entry to correct.
   * - ``ovr_slot``
     - in
     - 3
     - west
     - clk
     - 0.55
     - Slot of the conditional branch whose direction is given.
   * - ``ovr_taken``
     - in
     - 1
     - west
     - clk
     - 0.55
     - Predicted direction of that branch.
   * - ``fq_valid``
     - out
     - 1
     - east
     - clk
     - 0.55
     - A queue entry is transferred in this cycle.
   * - ``fq_start``
     - out
     - 46
     - east
     - clk
     - 0.55
     - Address of the first instruction of the fetch block.
   * - ``fq_end_slot``
     - out
     - 3
     - east
     - clk
     - 0.55
     - Slot of the last instruction to fetch in the block.
   * - ``fq_taken``
     - out
     - 1
     - east
     - clk
     - 0.55
     - The instruction at ``fq_end_slot`` is a predicted-taken branch.
   * - ``fq_id``
     - out
     - 6
     - east
     - clk
     - 0.55
     - Id of the entry.
   * - ``fq_credit``
     - in
     - 1
     - east
     - clk
     - 0.45
     - Fetch returns one credit in each cycle in which this is high.
   * - ``pf_valid``
     - out
     - 1
     - east
     - clk
     - 0.45
     - A probe is offered.
   * - ``pf_ready``
     - in
     - 1
     - east
     - clk
     - 0.45
     - The instruction cache takes the probe.
   * - ``pf_line``
     - out
     - 40
     - east
     - clk
     - 0.45
     - Line address of the probe.
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring_clk
     - 4.0
     - A packet is offered to the node.
   * - ``ring_in_ready``
     - out
     - 1
     - north
     - ring_clk
     - 4.0
     - The node takes the packet.
   * - ``ring_in_write``
     - in
     - 1
     - north
     - ring_clk
     - 4.0
     - Packet is a write.
   * - ``ring_in_status``
     - in
     - 1
     - north
     - ring_clk
     - 4.0
     - Status bit of the packet.
   * - ``ring_in_addr``
     - in
     - 16
     - north
     - ring_clk
     - 4.0
     - Node (bits 15:9) and word address (bits 8:0).
   * - ``ring_in_data``
     - in
     - 32
     - north
     - ring_clk
     - 4.0
     - Write data, or the data field of a read.
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ring_clk
     - 4.0
     - A packet is offered to the next node.
   * - ``ring_out_ready``
     - in
     - 1
     - north
     - ring_clk
     - 4.0
     - The next node takes the packet.
   * - ``ring_out_write``
     - out
     - 1
     - north
     - ring_clk
     - 4.0
     - As ``ring_in_write``.
   * - ``ring_out_status``
     - out
     - 1
     - north
     - ring_clk
     - 4.0
     - As ``ring_in_status``.
   * - ``ring_out_addr``
     - out
     - 16
     - north
     - ring_clk
     - 4.0
     - As ``ring_in_addr``.
   * - ``ring_out_data``
     - out
     - 32
     - north
     - ring_clk
     - 4.0
     - As ``ring_in_data``.
   * - ``ring_node_id``
     - in
     - 7
     - north
     - ring_clk
     - 4.0
     - Number of this node on the ring. It may change only while the ring
       domain is in reset.
   * - ``scan_en``
     - in
     - 1
     - north
     - both
     - 4.0
     - Scan shift enable. Low in ``func`` and ``mbist``.
   * - ``test_mode``
     - in
     - 1
     - north
     - both
     - 4.0
     - Enables every clock gate. Low in ``func`` and ``mbist``.
   * - ``scan_in``
     - in
     - 9
     - north
     - both
     - 4.0
     - Scan chain inputs. Chains 0 to 7 are clocked by ``clk``, chain 8 by
       ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     - north
     - both
     - 4.0
     - Scan chain outputs.
   * - ``mbist_mode``
     - in
     - 1
     - north
     - async
     -
     - Selects ``mbist`` mode.
   * - ``bist_start``
     - in
     - 1
     - north
     - async
     -
     - Starts a BIST run on its rising edge in ``mbist`` mode.
   * - ``bist_done``
     - out
     - 1
     - north
     - clk
     -
     - The last BIST run has finished.
   * - ``bist_fail``
     - out
     - 1
     - north
     - clk
     -
     - The last BIST run found a fault.

The scan ports have their budget in ``shift`` mode, where both clock ports carry
the 10 ns shift clock. ``mbist_mode``, ``bist_start`` and both resets are
synchronized by two flops in their own domain before use. ``bist_done`` and
``bist_fail`` are read by the tester after a run and do not change until the
next start, so they have no output budget.


Reset values of the outputs
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Output
     - Value
     - Held until
   * - ``redir_ready``, ``upd_ready``, ``ovr_ready``
     - 0
     - The initialization sweep after the core reset has ended.
   * - ``fq_valid``, ``fq_end_slot``, ``fq_taken``, ``fq_id``
     - 0
     - The first entry after the first redirect.
   * - ``fq_start``
     - not reset
     - The first entry. Meaningful only while ``fq_valid`` is high.
   * - ``pf_valid``
     - 0
     - The first probe.
   * - ``pf_line``
     - not reset
     - Meaningful only while ``pf_valid`` is high.
   * - ``bist_done``, ``bist_fail``
     - 0
     - The end of the first BIST run.
   * - ``ring_in_ready``, ``ring_out_valid``
     - 0
     - The ring reset has ended (``ring_in_ready``) or a packet leaves
       (``ring_out_valid``).
   * - ``ring_out_write``, ``ring_out_status``, ``ring_out_addr``,
       ``ring_out_data``
     - not reset
     - Meaningful only while ``ring_out_valid`` is high.
   * - ``scan_out``
     - 0
     - Tied low in the RTL. After the chains are stitched it is the last flop
       of each chain and is meaningful in ``shift`` mode only.

The core-domain outputs show these values from the third ``clk`` edge at which
``rst_n`` is low (two edges for the synchronizer, one for the output
registers). The ring-domain outputs show theirs from the third ``ring_clk``
edge at which ``ring_rst_n`` is low.


Transfer rules
==============

On the redirect, update, override, probe and both ring links, a transfer
happens at a rising clock edge at which valid and ready are both high. Once
the block raises ``pf_valid`` or ``ring_out_valid``, it keeps the valid bit and
the payload unchanged until the transfer. The only exception is entry into
``mbist`` mode, which withdraws an offered probe. The block does not require
the other side to hold an offered request, and no input is looked at while its
valid bit is low.

The data and id inputs of every input link are forced low inside the block
while their valid bit is low, so values there do not reach its registers.

The east queue link has no ready signal. Each cycle with ``fq_valid`` high
transfers one entry, and fetch must take it. Flow control is by credits, as
described in `Credits`_.

``redir_ready``, ``upd_ready`` and ``ovr_ready`` are low while the core domain
is in reset, during the initialization sweep and in ``mbist`` mode, and
``ring_in_ready`` follows the rules below. Apart from those times:

* ``redir_ready`` and ``ovr_ready`` are always high, so a redirect or an
  override is taken in the cycle in which it is presented.
* ``upd_ready`` is low only while the 8-entry update queue is full.
* ``ring_in_ready`` is low while the ring domain is in reset, while an access
  to this node is in its handshake with the core domain, and while the
  output register holds a packet that ``ring_out_ready`` has not taken. The
  handshake ends, and ``ring_in_ready`` rises again, at most 6 ring clock
  cycles after the packet is taken, while ``ring_out_ready`` is high.


Addresses and tables
====================

Address fields
--------------

Addresses are 46-bit instruction addresses ``A[45:0]``, which are bits 47:2 of
the byte address. A fetch block is 8 aligned instructions.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Field
     - Bits
     - Use
   * - slot
     - ``A[2:0]``
     - Instruction within the fetch block.
   * - set
     - ``A[10:3]``
     - One of 256 sets of the ways.
   * - partial tag
     - ``A[22:11] ^ A[34:23] ^ {1'b0, A[45:35]}``
     - 12-bit tag held in every way entry.
   * - probe line
     - ``A[45:6]``
     - 40-bit instruction cache line address (256-byte lines).

A branch's own address is ``{start[45:3], slot}``. For a branch found in a
lookup, ``start`` is the start of the fetch block being looked up.

Branch types
------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Type
     - Effect of a hit
   * - 0
     - conditional
     - Predicted taken to the stored target.
   * - 1
     - jump
     - Predicted taken to the stored target.
   * - 2
     - call
     - Predicted taken to the stored target. Pushes a return address.
   * - 3
     - return
     - Predicted taken to the top of the return stack. Pops it.

The same code is used on ``upd_type`` and in the table entries. Every hit is
predicted taken. The direction predictor corrects conditional branches with
overrides.

Offset widths
-------------

Way ``k`` holds ``b_k`` low target bits, with

.. list-table::
   :header-rows: 1

   * - Way
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``b_k``
     - 0
     - 4
     - 5
     - 7
     - 9
     - 11
     - 19
     - 25

The width ``n`` of a branch at address ``pc`` with target ``target`` is the
smallest value from 0 to 46 for which ``target[45:n] == pc[45:n]``. It is 0
when the target equals the branch address, and ``h + 1`` when ``h`` is the
highest bit in which they differ. A hit in way ``k`` gives the target
``{pc[45:b_k], stored[b_k-1:0]}``, with ``pc`` the branch's own address.

A return needs no target bits and may be placed in any way. Every other branch
may be placed in way ``k`` only when ``k`` is 1 or more and ``b_k >= n``, so
way 0 holds returns only. A branch other than a return with ``n > 25`` goes to
the full-target table.

Way entry layout
----------------

Ways 0 to 5 are 256x32 macros and ways 6 and 7 are 256x64 macros. Each word
holds one entry, placed from bit 0. Bits above the entry are written 0 and
ignored on read.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Bits
     - Field
     - Notes
   * - 0
     - valid
     -
   * - 12:1
     - partial tag
     -
   * - 15:13
     - slot
     - Slot of the branch in its fetch block.
   * - 17:16
     - type
     - Branch type code.
   * - ``17+b_k``:18
     - offset
     - ``target[b_k-1:0]``. Absent in way 0. Written 0 for a return.

The widest entries are 29 bits in way 5 and 43 bits in way 7. An invalidated
entry is written as an all-zero word.

LRU word layout
---------------

The LRU macro (256x32) holds one word per set.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``3k+2``:``3k``
     - Age of way ``k`` (0 is the most recently used, 7 the least).
   * - ``24+k``
     - Way ``k`` holds a valid entry.

The ages of a set are always a permutation of 0 to 7. Making way ``w``
youngest adds one to every age below the age of ``w`` and sets the age of
``w`` to 0. The initialization sweep writes age ``k`` to way ``k`` and clears
every valid bit.

Full-target table
-----------------

The full-target table holds ``FULL_TARGET_DEPTH`` entries in flops, direct
mapped. ``FULL_TARGET_DEPTH`` is a power of two, 32 or 16. With
``d = log2(FULL_TARGET_DEPTH)`` the index is ``set[d-1:0]``, and each entry
holds the valid bit, a tag made of the partial tag and ``set[7:d]``, the slot,
the type and the full 46-bit target. A hit gives the stored target.

Lookup
======

Each lookup reads the eight ways at the set of the lookup address ``pc`` and
the full-target entry at its index. A way entry hits when it is valid, its
partial tag equals that of ``pc`` and its slot is at or after ``pc[2:0]``. The
full-target entry hits under the same conditions with its longer tag. Among the
hits, the one with the lowest slot is chosen. At equal slots the full-target
table wins, then the lower way.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Result
     - ``end_slot``
     - ``taken``
     - Next lookup address
   * - No hit
     - 7
     - 0
     - ``{pc[45:3] + 1, 3'b000}``
   * - Hit
     - slot of the hit
     - 1
     - target of the hit

The next lookup address wraps modulo 2\ :sup:`46`. Each lookup of the
prediction stream writes one queue entry with ``start = pc``. While
``predict_enable`` is low no lookup is made. Every block is then written as a
no-hit entry, the macros are not enabled for it and the return stack does not
move.

Return stack
------------

The return stack has 32 entries of 46 bits, a top pointer (5 bits) and a
depth (0 to 32). Both are 0 after the sweep.

* A predicted call pushes its own address plus one instruction,
  ``{start[45:3], end_slot} + 1``. The pointer moves up by one and the entry at
  the new pointer is written. The depth moves up by one unless it is 32, and
  the oldest entry is then overwritten.
* A predicted return takes the entry at the pointer as its target, then the
  pointer moves down by one and the depth down by one. With a depth of 0 the
  return is still predicted taken, its target is the next sequential block
  ``{start[45:3] + 1, 3'b000}`` and the stack does not change.

The push or pop takes effect at the end of the lookup cycle that predicts it,
so the next lookup sees the new top. Every queue entry records the pointer and
depth as they were at the start of its own lookup. A redirect or an override
that takes effect restores the pointer and depth recorded with the entry it
names. The entries themselves are not restored.


Fetch target queue and east link
================================

Ids and the live window
-----------------------

Queue entries are written in order, and an entry's id is its position in the
64-entry queue, so ids count up modulo 64. An entry is first unsent and
becomes sent when it is transferred on ``fq_*``. Entries are sent in the order
of their ids. Ids are compared by age within the live window. Id ``x`` is
younger than id ``r`` when ``(x - r) mod 64`` is between 1 and 31.

The live window holds the newest sent entries that have not been discarded, at
most 32 of them. When an entry is sent while the window holds 32, the oldest
entry leaves it. An entry that has left the window never returns to it, even
when newer entries are discarded later, and a discarded entry leaves it at
once. An entry that has never been sent is not live. An entry rewritten by a
disagreeing override stays live while it waits to be sent again, and once sent
it is the newest entry of the window.

An entry that fetch samples at the edge after the transfer of a redirect or an
override was sent before that request. It enters the live window, pushing the
oldest entry out of a full window, and it is then discarded when it is
younger than the named id.

A new entry is written only while fewer than 64 entries are live or unsent, so
no id that can still be named is reused. The queue is full when 64 entries are
live or unsent.

Credits
-------

The block holds 5 credits after the core reset. It spends one for each entry
it sends and gains one for each cycle in which ``fq_credit`` is high. The
credit count is not changed by the sweep or by ``mbist`` mode.

An entry is sent only while the block holds 2 or more credits. The exception
is the first entry sent after a rewind, that is after an accepted redirect or
override that names a live id, which may use the last credit. This reserve credit lets the block restart
while fetch is stalled with a full buffer. When no credit at all is held at
that point, that entry waits for the next credit. The entries after it follow
the ordinary rule, with no further wait.

Four credits in use cover the credit round trip. When fetch returns each
credit in the cycle after it receives the entry, the link carries one entry
per cycle.

Flush on accept
---------------

Fetch, the back end and the direction predictor watch the west ports. At every
clock edge at which a redirect naming ``r`` or an override naming ``o`` is
transferred, each of them drops every entry it holds that is younger than the
named id and cancels every pending request that names one of those ids. The
named entry itself is kept. The flush does not depend on the outcome of the
request, which the requesters cannot see.

Fetch returns a credit for every entry it drops. It also drops an entry that
arrives on ``fq_*`` at that edge or at the next one when its id is younger
than the named id, and returns its credit too. Those entries left the block
before it saw the request, and from the second edge on the block sends only
entries of the new path.

Naming window
-------------

A requester may name an entry only while it is among the newest 28 entries
that the requester has received through fetch and not dropped. Each requester
keeps this list of 28 itself. An entry received while the list is full pushes
out the oldest one, and an id pushed out is never named again, even after a
flush has shortened the list. The copy of an entry sent again after a
disagreeing override replaces the old copy and becomes the newest in the list.

The 28 are the live window less the entries that can be between the block and
the requesters. An ordinary entry is sent only with 2 credits held, so at most
4 of them are in fetch or on the link. The reserve credit is spent only on the
first entry after a redirect or an override, and the flush has dropped every
younger entry ahead of it. An entry among the newest 28 received therefore has
at most 31 newer entries in the live window and is still live.

Obligations of fetch
--------------------

* Fetch holds at most 5 entries and takes every entry offered with
  ``fq_valid``.
* It returns exactly one credit for every entry that leaves its buffer,
  consumed, discarded or dropped by a flush, and at most one credit per
  cycle. Credits owed are returned one per cycle, starting in the cycle after
  the entry leaves the buffer.
* It flushes on accept as described in `Flush on accept`_.
* On receiving an entry with id ``r``, it discards every entry it holds whose
  id ``x`` satisfies ``(x - r) mod 64 < 32``. These are the entry with id
  ``r`` itself and every younger one, and the rule applies whether or not it
  holds id ``r``. After a flush this removes only the old copy of an entry
  sent again after a disagreeing override.
* It is reset with the block's core domain. It returns no credit while
  ``rst_n`` is low and holds nothing after the reset.
* It flushes its buffer, returning a credit for each entry, when the block
  enters ``mbist`` mode.

Obligations of the back end and the direction predictor
-------------------------------------------------------

* Name only ids in the naming window (see `Naming window`_).
* Flush on accept as described in `Flush on accept`_.
* When an entry arrives through fetch whose id does not follow the last id
  received, drop every copy received earlier with that id or a younger one,
  and cancel every pending request that names a younger id. A request naming
  the arriving id itself stays valid (see `Entry sent again`_).
* When a redirect naming ``r`` is transferred, the direction predictor cancels
  a pending override naming ``r``. It sends no override naming ``r`` for as
  long as entry ``r`` is live, a copy of it sent again after an earlier
  override included. Without this an override that disagrees could undo the
  redirect.
* On a core reset and on entering ``mbist`` mode, drop every entry held and
  every pending request.

The block drops any redirect or override that names an id which is not live.
Such a request is accepted (its ready is high) and then has no effect.


Redirects
=========

A redirect ``(redir_target, redir_id)`` that is accepted and names a live id
takes effect as follows.

* Every entry written after entry ``redir_id``, sent or unsent, is discarded.
* The return stack pointer and depth are restored from entry ``redir_id``.
* Lookup restarts at ``redir_target``, and the next entry written gets id
  ``redir_id + 1``.
* The first entry is sent with the reserve credit if needed.

Entry ``redir_id`` itself stays live. The latency of the first entry given in
`Latencies and measured figures`_ holds whatever credit count the block has
when the redirect is accepted, also with fetch stalled. The entries in fetch
and on the link were sent after the named entry, apart from a corrected copy
of it, so fetch flushes them and their credits return in time.

First redirect after the sweep
------------------------------

After the sweep no id is live, and the block waits for a redirect without
writing any entry. The first redirect is accepted whatever its id. It restarts
lookup at ``redir_target`` with an empty return stack, and the next entry gets
``redir_id + 1``. Overrides in this state are accepted and dropped, and
updates are accepted and written.


Overrides
=========

An override ``(ovr_id, ovr_slot, ovr_taken)`` that is accepted and names a live
id discards every entry written after entry ``ovr_id``, sent or unsent. The
block then reads the entry's start from the prefetch copy of the queue and
looks the block up again from that start, with the return-stack state recorded
for the entry. In this lookup, the hits at slots below ``ovr_slot`` are
ignored when ``ovr_taken`` is high, and the hits at slots up to and including
``ovr_slot`` are ignored when ``ovr_taken`` is low. The ordinary rule that slots before
``start[2:0]`` do not hit still applies. An override cannot make taken a slot
at which the table holds no branch. The lookup then gives the first hit after
that slot, or no hit.

The override agrees with the entry when this lookup gives the entry's own
``end_slot`` and ``taken``. Entry ``ovr_id`` is then not sent again. Lookup
continues from the next address that the override's lookup gives, with the
stack operation of that lookup, and the entries from ``ovr_id + 1`` are
predicted and sent again. The next address and the stack operation are the
entry's own unless a table write to its branch landed between the entry's
lookup and the override's lookup. The branch's new target and type are then
used, and the entries after it can differ from their first copies.

The override's lookup reads the ways at the third edge after the edge that
transfers the override, and compares them with the full-target table in the
cycle that follows. It sees every table write made up to that third edge and
none made later. No way write is made at the second or third edge
(`Way updates`_), but a full-target write can be (`Full-target updates`_). A
full-target update is written two edges after its transfer at the earliest,
so an update transferred at the override's edge or at the next edge can
already change the lookup's result, and one transferred later cannot.

An override that disagrees changes the entry.

* Entry ``ovr_id`` is rewritten with the new ``end_slot`` and ``taken`` and
  the stack operation of the new result. It is sent again under the same id
  as the first entry after the override.
* Lookup continues from the new result's next address, with ids from
  ``ovr_id + 1``.

Fetch and the back end discard their old copy of ``ovr_id`` when the
corrected entry arrives. A further override of the same entry is judged
against its corrected contents, so an override that repeats one already
applied agrees. An override of a second branch of the same block is handled
like the first.

An override's lookup takes one lookup cycle, agreeing or not, and its read of
the prefetch copy takes that cycle from the prefetcher.

Entry sent again
----------------

An entry sent again after a disagreeing override keeps its id and its start,
so both copies are the same fetch block. A redirect or an override that names
it applies to it whichever copy the requester holds, and also while the
corrected copy waits to be sent. After such a redirect the corrected copy is
still sent, and the entries from ``redir_target`` follow it. An override
naming it is judged against the corrected contents. A redirect or an override
cancels the queue read in flight only when the entry being read was written
after the named one, so a corrected entry whose read has begun is always sent.

While fetch returns its credits as `Obligations of fetch`_ requires, the
block holds at least one credit when an override's lookup disagrees, and the
corrected copy is sent at once. Fetch then holds no entry older than the named
one, because the requesters name only entries that fetch has passed on. The
flush returns the credit of every entry it holds other than an old copy of the
named entry, and the block sends nothing between the override and the end of
its lookup. The copy waits for a credit only when fetch keeps credits that it
owes.

A redirect that names the entry while its copy waits for a credit keeps the
order above. The copy is sent first, with the reserve credit, and the entries
from ``redir_target`` follow it. The cycle in which fetch samples the copy is
free, because it depends on how far the copy's queue read has gone, which the
ports do not show. It must fall within the redirect latency limit, counted from
the redirect's transfer or, if later, from the first edge after the override
at which ``fq_credit`` is high.

Redirect and override together
------------------------------

``redir_ready`` and ``ovr_ready`` stay high while a restart or an override's
lookup is in progress, so requests can overlap.

* In one cycle, the request naming the older id takes effect and the other is
  dropped. A redirect wins a tie. The dropped request names an entry that the
  winner discards, or in a tie the same entry, so no request is held.
* A redirect or override transferred at the first to fourth edge after an
  override's own transfer meets that override's lookup in progress. It takes
  effect when it names ``ovr_id`` or an older id, and the override is then
  abandoned. One naming a younger id names a discarded entry and is dropped.
  From the fifth edge on, the override's result stands. After a disagreeing
  override, a request naming ``ovr_id`` keeps the corrected entry, which is
  sent ahead of the request's own entries (`Entry sent again`_), and one
  naming an older id discards it with the other entries written after the
  named one.


Updates
=======

Updates are queued in order in an 8-entry update queue and applied one at a
time. An update with ``upd_taken`` low is accepted and dropped. For every other
update the width ``n`` decides its place. A return, and any branch with ``n``
of 25 or less, goes to a way. Any other branch goes to the full-target
table.

Way updates
-----------

1. The LRU word of the set is read. This costs no lookup cycle.
2. The victim is chosen among the eligible ways (all eight for a return,
   otherwise the ways 1 to 7 with ``b_k >= n``, in either case less the ways
   that ``way_disable`` takes out of service). The lowest-numbered eligible
   way whose valid bit is clear is taken. If every eligible way is valid, the
   eligible way with the highest age is taken.
3. In one table write cycle, the victim is written and the other seven ways
   are read at the same set. A full-target entry with the same tag and slot is
   cleared in the same cycle.
4. Every other way whose entry is valid with the same partial tag and slot is
   invalidated in the next table write cycle.
5. The LRU word is written back with the victim's valid bit set, the
   invalidated ways' valid bits cleared, and the victim made youngest.

Each table write takes the ways for one cycle in which no lookup is made, so
an update costs one lookup cycle, or two when a copy is invalidated. In the
four cycles that follow an accepted redirect or override, lookup has the ways
and table writes wait. The redirect's target index and the start of an
override's lookup take the ways in their own cycle, ahead of a table write
that was due in it. The path sustains one update every fourth cycle.

Full-target updates
-------------------

A full-target update writes the entry at its index, replacing whatever the
entry held, and steals no lookup cycle. It does not touch the ways. A way copy
of the same branch loses every tie to it and ages out.

Recording hits
--------------

The LRU macro has one port and no write mask, so recency is approximate. The
chosen hit of a lookup is held in one register (set and way) and written to the
LRU word of its set by a read and a write when the port is free, or merged
into the write-back of an update to the same set. The hit is then made
youngest, before the update's own victim. A newer hit replaces one that has
not been written. Only a lookup whose chosen hit is in a way is recorded, so
hits in the full-target table are not.

Because the time at which a hit is recorded depends on traffic, the reference
model can predict a victim exactly only when no hit was recorded in that set
since the last update to it, for example with ``predict_enable`` low.


Prefetch probes
===============

The prefetcher reads the prefetch copy of the queue in id order, at most one
entry per cycle, from the oldest entry it has not read up to the newest entry
written. It reads sent entries as well as unsent ones, usually well before
fetch receives them. For each entry it forms the line ``start[45:6]`` and
compares it with the 16-entry recent-line filter. A line found in the filter
is dropped. Any other line is loaded into the probe output register and
offered on ``pf_*``, and it enters the filter at that moment, replacing the
oldest line. The filter therefore holds the last 16 lines offered, and each
entry is compared after every line loaded ahead of it. ``pf_valid`` is low for
at least one cycle between two offers. The filter is empty after the sweep.

Order and deadline
------------------

The order of the probes is fixed. Lines are offered in the order in which
their entries were written, and every entry is considered once, so the line
of a sent entry is either offered or is among the 16 lines offered last
before it.

The deadline is counted in cycles in which the prefetcher can move. A cycle
is not counted when ``pf_valid`` is high and ``pf_ready`` low, when
``prefetch_enable`` is low, during reset, the sweep and ``mbist`` mode, in the
cycle after the edge that transfers a redirect or override naming a live id,
and in the cycle in which a disagreeing override rewrites its entry.

The line of a sent entry that is not among the 16 lines offered before it
must be offered, unless one of the cases below excuses it. It is taken on the
probe link no later than 2k + 3 counted cycles after the edge at which the
entry is sent, counting the cycle that ends at that edge. Here k is the number of entries that the prefetcher
still has to consider up to and including the sent one. The prefetcher reads
nothing older than the oldest live entry, so k is at most 32 and the deadline
at most 67 counted cycles. The read position is not seen at the ports. A check
can take for k the live entries that follow the entry of the last line
offered up to the send, which is never less.

The figures follow from the pipeline. A read returns its line for the compare
in the next cycle. No read is made while a line waits behind an offer, nor in
a cycle in which a read returns while a probe is offered. An offer therefore
holds back at most two reads, and two entries read in a row share that wait,
so each entry costs at most two counted cycles. The last line then takes one
cycle from the read to the compare, one to load the probe register and one to
be taken.

Restarts
--------

A redirect or override that discards entries the prefetcher has already read
moves its read position back to the first entry written after the rewind.
That is the corrected entry after a disagreeing override, and otherwise the
entry after the named one. The second read of a corrected entry is normally
dropped, because its start and so its line are unchanged. Entries discarded
before the prefetcher reads them are not probed.

Lines read before the rewind are still offered, ahead of every line of the
new entries. For a request transferred at edge d, they are the lines offered
up to edge d + 3. When a probe is still offered at edge d + 2, the line
offered two edges after that probe is taken may also be one of them.

Entering ``mbist`` mode discards every entry and withdraws an offered probe,
and the sweep on leaving it or after a reset empties the filter.

Falling behind
--------------

The prefetcher is behind when the entry at its read position has left the
live window before it was read. It then moves on to the oldest live entry, or
to the oldest unsent one when none is live. The lines of the entries it passed
over are not probed. A line already read when its entry leaves the live window
is still offered, in order, unless the filter drops it. This can happen only
to an entry that leaves the window within its deadline.

A redirect or override accepted while the prefetcher is behind leaves the read
position where it is, since the prefetcher has read none of the entries that
the request keeps. In the next cycle the prefetcher moves to the oldest live
entry as above, so every live entry that it has not read is still considered,
and the entries written after the rewind follow in order.

Prefetch disabled
-----------------

While ``prefetch_enable`` is low no entry is read. At every edge at which the
enable is low, the read position is set to the id of the first entry that the
queue writes at or after that edge: the entry written at that edge, or else the
next entry to be written. At an edge that accepts a redirect or an override,
that is the entry after the one named. At the edge at which a disagreeing
override rewrites its entry, it is the corrected entry (`Restarts`_). When the
enable rises, the prefetcher starts from the read position.

So an entry written while the enable is low is never probed, except one
written at the last edge at which the enable was low. Entries waiting when the
enable falls are never probed either, but a line read just before the fall
may still be offered.


Register ring
=============

Packets
-------

A packet is ``{write, status, addr[15:0], data[31:0]}``. A packet whose
``addr[15:9]`` equals ``ring_node_id`` is for this node. Every other packet
passes to ``ring_out`` unchanged, one ring clock after it was taken, when the
output register is free. Packets leave in the order in which they arrived.

A packet for this node reaches the core-domain registers through a request and
acknowledge handshake with two-flop synchronizers. A write sets the register
at word address ``addr[8:0]``. A read replaces ``data`` with the register's
value. The packet then leaves with the same ``write``, ``status`` and
``addr``, within 8 ring clock cycles of being taken while ``ring_out_ready`` is
high. A write leaves with the data that was written.

While the core domain is in reset, a packet for this node leaves at once with
``data`` 0 and ``status`` set, and a write is dropped.

Register map
------------

All registers are 32 bits, are in the core domain and are reset by the core
reset only. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - R/W
     - 0x00000003
     - Bit 0 ``predict_enable``, bit 1 ``prefetch_enable``, bits 9:2
       ``way_disable[7:0]`` from release 1.4 (`Way disable`_). Other bits
       read 0.
   * - 0x001
     - BIST_STATUS
     - R
     - 0
     - Bit 0 done, bit 1 fail, bits 12:2 fail of each macro in the order
       way 0 to way 7, LRU, queue fetch copy, queue prefetch copy.
   * - 0x002
     - LOOKUP_COUNT
     - R/W
     - 0
     - Lookups made (every cycle in which the ways are read for a lookup,
       override lookups included).
   * - 0x003
     - HIT_COUNT
     - R/W
     - 0
     - Lookups that hit in a way or the full-target table.
   * - 0x004
     - TABLE_WRITE_COUNT
     - R/W
     - 0
     - Table write cycles (victim writes and invalidations, not the sweep).
   * - 0x005
     - PROBE_COUNT
     - R/W
     - 0
     - Probes transferred on ``pf_*``.
   * - 0x006
     - HIT_RECORD_COUNT
     - R/W
     - 0
     - Hits written into the LRU ages, alone or merged into an update's
       write-back.

The counters wrap at 2\ :sup:`32`. A write to a counter loads the written
value, and an event in the cycle in which the write takes effect is not
counted.

A write is performed at one ``clk`` edge between the packet being taken on
``ring_in_*`` and its leaving on ``ring_out_*``. ``predict_enable`` and
``prefetch_enable`` act on the lookups and prefetch reads made after that
edge, and ``way_disable`` acts as `Way disable`_ states. A write to CONTROL
does not change entries already written.

Way disable
-----------

From release 1.4, CONTROL bits 9:2 are ``way_disable[7:0]``, bit ``2+k`` for
way ``k`` (R/W, reset 0 by the core reset). They lie where BIST_STATUS holds the
fail bits of ways 0 to 7, so a BIST_STATUS value masked with ``0x3FC`` and
OR-ed with the two enable bits can be written to CONTROL as it stands. With
``way_disable`` at 0 the block behaves as release 1.3 at every port, cycle for
cycle; only a read of CONTROL returns the mask in bits 9:2.

A disabled way never hits and is never chosen as a victim. Its macro is still
read and written as before: lookups enable it, the initialization sweep writes
it, and the duplicate check of a way update reads it and invalidates a copy in
it. A way update chooses its victim among the eligible ways that are enabled
(`Way updates`_). A branch with no enabled eligible way is written to the
full-target table (`Full-target updates`_), as a branch with ``n > 25`` is, and
a return too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The first lookup that sees a new mask
     - The mask acts at the tag compare, the cycle after the ways are read,
       from a copy of CONTROL bits 9:2 that follows the register one cycle
       later. A lookup compared in the second cycle after the edge at which
       the write is performed (`Register map`_) or later uses the new mask,
       one compared earlier the old. Which lookups of that window see which
       mask is not visible at the ports and is free; from the cycle after the
       packet leaves, every lookup uses the new mask.
   * - An update classified before the write takes effect and written after
       it
     - An update's head is classified a cycle after it reaches the head of
       the update queue, and the enabled eligible ways are registered with
       the class. A head classified before the write keeps the ways it was
       classified with, so its victim can be a way that the write disables.
       The entry is then written into that way, with the duplicate check and
       LRU write-back as usual, and it does not hit while the way stays
       disabled. Which updates in flight at the write use which mask is free.
       A head classified from the second cycle after the write uses the new
       mask, which the copy holds then.
   * - Way 7 disabled
     - Way 7 alone takes branches with ``20 <= n <= 25``, so they are all
       written to the full-target table, as are branches with ``12 <= n <= 25``
       when ways 6 and 7 are both disabled. Its entries stay in the macro and
       do not hit.
   * - Way 0 disabled
     - Way 0 takes returns only, so returns are allocated in ways 1 to 7
       among their enabled ways. Other branches are not affected.
   * - Every way disabled
     - No lookup hits in a way. Every update, returns included, is written to
       the full-target table, and a way update never starts. A return that
       hits in the full-target table is predicted taken to the target stored
       with it, which is the return address of the instance that was updated
       last, and the return stack is not popped for it. Calls still push, so
       the stack wraps as in `Return stack`_.
   * - Re-enabling a way
     - The entries kept in the way hit again from the first lookup that sees
       the mask. While the way was disabled, a branch that had an entry in it
       mispredicted and was updated into another way, and that update's
       duplicate check invalidated the copy in the disabled way, so no branch
       hits in two ways. Software that wants the way empty runs the
       initialization sweep by entering and leaving ``mbist`` mode.
   * - Core reset alone, with a mask set
     - ``way_disable`` is cleared with the rest of CONTROL and with
       BIST_STATUS, so the disabled ways are back in service after the
       reset, and a read of BIST_STATUS gives nothing to restore the mask
       from. Software keeps its own copy of the mask and writes it again
       after every core reset. Until then a way that failed BIST can be
       allocated and can hit, which costs mispredictions that the back end
       redirects, never a wrong result. An access in the first ring cycle
       after the reset ends follows `Reset of one domain alone`_: it is
       answered with data 0 and status set, or performed, and either is
       correct within 3 ring clock cycles of the change of ``rst_n``.
   * - Ring reset alone, with a mask set
     - The mask is kept, as every register is. An access offered when
       ``ring_in_ready`` rises again after the reset is performed.


Memory BIST
===========

BIST runs in ``mbist`` mode. A rising edge of ``bist_start`` (after its
synchronizer) starts a March C- test of all eleven macros in parallel at the
core clock, on a solid background:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
The 256-word macros are tested over 256 addresses, and the 64-word queue
macros only at addresses below 64. A run takes 2,560 operations and ends
within 4,000 ``clk`` cycles of the start.

A start clears ``bist_done``, ``bist_fail`` and the per-macro fail bits. A
macro's fail bit is set when any of its reads differs from the expected
background, and ``bist_fail`` is the OR of the eleven. ``bist_done`` is set at
the end of the run. All of them then hold until the next start or core reset.
Leaving ``mbist`` mode during a run stops it, and ``bist_done`` then stays 0.

``bist_start`` must stay high and low for at least 3 ``clk`` cycles each, and
a run must be started no earlier than 4 ``clk`` cycles after ``mbist_mode``
rises. ``bist_start`` is ignored outside ``mbist`` mode.


Start-up, resets and modes
==========================

Initialization sweep
--------------------

After the core reset ends, and on leaving ``mbist`` mode, the block writes all
256 sets of the nine lookup macros, one set per cycle (ways invalid, LRU ages
0 to 7 and valid bits 0). At the start of the sweep the full-target table, the
update queue, the hit register, the return stack and the recent-line filter
are emptied. The ring registers, the credit count and the BIST results are
kept. During the sweep the three west ready outputs, ``fq_valid`` and
``pf_valid`` are low. The ready outputs rise together at most 264 ``clk``
cycles after the first ``clk`` edge at which ``rst_n`` is high, and a request
offered in that first cycle is accepted.

Reset of one domain alone
-------------------------

Each reset must be held low for at least 4 cycles of its own clock, with that
clock running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - In its own domain
     - Seen by the other domain
   * - Core (``rst_n``)
     - Every west and east output goes to its reset value, the credits return
       to 5, the registers to their reset values. The sweep follows, then the
       wait for the first redirect.
     - The ring keeps running. Packets for this node leave at once with data
       0 and status set. An access that the core domain has not yet served
       when its reset starts leaves the same way, and a write is not
       performed. The core domain serves an access within one ring clock
       cycle of the packet being taken. Other packets pass as usual.
   * - Ring (``ring_rst_n``)
     - ``ring_in_ready`` and ``ring_out_valid`` go low and a packet held in
       the node is lost. ``ring_in_ready`` rises again within 4 ring clock
       cycles of the end of the reset.
     - Prediction, updates and probes go on. The registers keep their values,
       so ``predict_enable`` and ``prefetch_enable`` do not change. A write in
       its handshake takes effect once or not at all.

Neither reset causes a transfer on the other domain's links. For a ring access
that arrives within 3 ring clock cycles of a change of ``rst_n``, either
answer (the zero with status, or a normal access) is correct.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1.25 ns, ``ring_clk`` 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 1.25 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - both 10 ns

On entering ``mbist`` mode the block discards every queue entry, sent and
unsent, every pending update and any lookup or override in progress, and it
withdraws an offered probe. The three west ready outputs, ``fq_valid`` and
``pf_valid`` go low at the fourth ``clk`` edge after ``mbist_mode`` rises and
stay low. A transfer at that edge is still made: its request or entry is then
discarded with the rest, and a probe taken there counts in PROBE_COUNT. The
credit count is kept and ``fq_credit`` is still counted. The ring node works
in every mode except ``shift``. On leaving ``mbist`` mode the block runs the
sweep and then waits for a first redirect as after a reset.


Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Lookup and table write
     - The write takes the ways for its cycle and no lookup is made. Lookups
       after the write see the new entry. Entries already in the queue are
       never changed by an update.
   * - Table write in the four cycles after a redirect or override
     - The write waits until those cycles have passed, as in `Way updates`_.
   * - Full-target write and lookup in one cycle
     - The lookup sees the old entry, the next lookup the new one.
   * - Update and redirect or override
     - Independent. Which lookups after the redirect see the update's write
       is free, within the rule above.
   * - Two updates of the same branch
     - Applied in order. The second finds the first's copy and invalidates it
       unless it chose the same way.
   * - Redirect and override in one cycle
     - The older id takes effect and the other request is dropped. A redirect
       wins a tie.
   * - Redirect or override during an override's lookup
     - Takes effect when it names ``ovr_id`` or an older id, and the override
       is abandoned. Dropped when it names a younger id. The edges at which
       the lookup is in progress are given in `Redirect and override
       together`_.
   * - Redirect or override naming a non-live id
     - Accepted and dropped.
   * - Override that agrees
     - The entries written after it are discarded and predicted again. The
       entry is not sent again.
   * - Override repeated for one block
     - Judged against the corrected entry. A repeat agrees.
   * - Redirect naming an entry waiting to be sent again
     - The corrected entry is sent, then the entries from ``redir_target``.
   * - Redirect while fetch holds only the reserve credit
     - The first entry uses the reserve credit. Latency as in the table below.
   * - Ordinary entry with 1 credit
     - Waits for a second credit.
   * - Queue full (64 live or unsent)
     - No lookup is made and no macro is enabled until an entry leaves the
       live window or entries are discarded.
   * - Override and prefetcher on the prefetch copy
     - The override reads, the prefetcher waits a cycle.
   * - Hit recording and update write-back to one set
     - Merged. The hit is made youngest first, then the victim.
   * - Two unrecorded hits
     - The newer one replaces the older.
   * - Ring write to a counter and an event in the same cycle
     - The written value is loaded and the event is lost.
   * - Ring access while the core is in reset
     - Answered at once with data 0 and status set. Writes are dropped.
   * - Redirect during the sweep or in ``mbist`` mode
     - Not accepted (``redir_ready`` low).


Latencies and measured figures
==============================

A latency is counted in ``clk`` edges, from the edge at which a request is
transferred to the edge at which fetch samples the resulting entry with
``fq_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Measure
     - Design
     - Limit
     - Condition
   * - Redirect accepted to its first entry
     - 4
     - 6
     - Any credit count, fetch stalled or not, fetch returning credits as
       `Obligations of fetch`_ requires. When the redirect names an entry
       waiting to be sent again, that entry counts as the first, and where
       fetch has kept credits that it owes, its count starts as
       `Entry sent again`_ states.
   * - Disagreeing override accepted to its corrected entry
     - 6
     - 6
     - Fetch returning credits as `Obligations of fetch`_ requires.
   * - Agreeing override accepted to its next entry
     - 9
     - 9
     - Fetch returning credits as `Obligations of fetch`_ requires.
   * - Lookups per cycle
     - 1
     - 1
     - Table read to next lookup index in one cycle.
   * - Lookup cycles taken per table write
     - 1
     - 1
     -
   * - ``prediction_rate_pct``
     -
     - at least 99
     - Full-load run.
   * - Initialization sweep
     - 256
     - 264
     - Cycles from ``rst_n`` high to ready.
   * - BIST run
     - 2,560
     - 4,000
     - Cycles from start to ``bist_done``.
   * - Ring access to this node
     -
     - 8
     - Ring clock cycles, ``ring_out_ready`` high.

The full-load run of the testbench prints ``FIGURE prediction_rate_pct X``, in
which ``X`` is 100 times the number of lookups (``LOOKUP_COUNT``) divided by
the number of cycles in the measured window less the table write cycles
(``TABLE_WRITE_COUNT``). Full load is a lookup in every cycle that no table
write takes, every way valid, an update every fourth cycle and prefetch on.
The same run reports the share of hits recorded, ``HIT_RECORD_COUNT`` over
``HIT_COUNT``.


Choices made in this document
=============================

The architecture left these rules open. The RTL and the reference model must
both follow them. Rules 10 to 19 were settled by the east link protocol model,
which also assumes rule 9.

1. Way-entry layout from bit 0: valid, partial tag (12), slot (3), type (2),
   offset. Unused bits are 0, and an invalidated entry is all zero.
2. Type codes 0 conditional, 1 jump, 2 call, 3 return.
3. LRU word: way ``k`` age at bits ``3k+2:3k`` (0 youngest), valid bit at
   ``24+k``. The sweep writes age ``k`` to way ``k``.
4. Victim: the lowest-numbered invalid eligible way, else the oldest eligible
   way. Returns are eligible for every way, other branches for ways 1 to 7
   with ``b_k >= n``.
5. ``FULL_TARGET_DEPTH`` is 32 or 16, indexed by the low set bits.
6. A full-target update replaces its entry outright and does not touch the
   ways.
7. Return stack: circular, with a pointer and a depth. A return with an empty
   stack goes to the next sequential block and does not pop.
8. Each queue entry records the stack pointer and depth from the start of its
   lookup. A redirect and an override both restore that state.
9. The live window holds the newest 32 sent entries that have not been
   discarded, and an entry that has left it does not return
   (`Ids and the live window`_).
10. Fetch, the back end and the direction predictor flush younger entries at
    the edge that transfers a redirect or an override (`Flush on accept`_).
11. Every accepted override discards the entries written after the one it
    names. Only a disagreeing override sends its entry again (`Overrides`_).
12. Of a redirect and an override in one cycle, the older id wins, the
    redirect wins a tie and the other is dropped. No request is held
    (`Redirect and override together`_).
13. ``redir_ready`` and ``ovr_ready`` are high outside reset, the sweep and
    ``mbist`` mode (`Transfer rules`_).
14. The reserve credit serves the first entry after a redirect or an
    override, and no wait for the other credits follows it (`Credits`_).
15. Requesters name only the newest 28 entries they have received
    (`Naming window`_).
16. A redirect naming ``r`` cancels a pending override of ``r``, and the
    predictor sends none for ``r`` while it is live
    (`Obligations of the back end and the direction predictor`_).
17. An entry sent again after an override is the same fetch block as its
    first copy (`Entry sent again`_).
18. A rewind cancels the queue read in flight only for an entry written after
    the named one (`Entry sent again`_).
19. The redirect's index and the start of an override's lookup take the ways
    ahead of a table write, and the first entry after a redirect meets the
    latency whatever the credit count (`Way updates`_, `Redirects`_).
20. An override lookup takes one lookup cycle whether it agrees or not, and
    the four cycles after it belong to lookup.
21. The sweep also empties the full-target table, the update queue, the hit
    register, the return stack and the recent-line filter. It keeps the ring
    registers, credits and BIST results.
22. Entering ``mbist`` mode discards pending updates and withdraws an offered
    probe.
23. The prefetcher reads sent and unsent entries in order and offers their
    lines in that order. A line enters the filter when it is loaded into the
    probe register. A line that must be offered is taken within 2k + 3
    counted cycles of its entry's send, for the k entries still to be
    considered. The prefetcher skips entries that have left the window, goes
    on from the oldest live entry when a restart finds it behind the window,
    and does not look back at entries written while ``prefetch_enable`` was
    low, but for one written at the last edge at which it was low
    (`Prefetch probes`_).
24. Counters: ``LOOKUP_COUNT`` counts override lookups, ``TABLE_WRITE_COUNT``
    counts invalidations but not the sweep, full-target hits are not recorded
    in the LRU ages. A write to a counter wins over an event in its cycle.
25. Ring: a packet for this node keeps its status bit unless the core is in
    reset. The node answers within 8 ring clock cycles.
26. BIST: a start clears the results, leaving ``mbist`` mode stops a run with
    ``bist_done`` 0, a run ends within 4,000 cycles.
27. The ready outputs rise at most 264 cycles after ``rst_n`` is high.
28. Fetch flushes its buffer, returning the credits, when the block enters
    ``mbist`` mode.
