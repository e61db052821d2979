================================
Melanite-BTB integration notes
================================

``melanite_btb`` is the branch target buffer and fetch target queue of one
core. It takes redirects, retire updates and direction overrides on its west
edge, sends fetch block predictions and prefetch probes from its east edge, and
has the register ring, scan and BIST on its north edge. Each of the 96 cores
has one instance. The port list, transfer rules, reset values, register map
and every collision rule are in the Melanite-BTB interface document. These
notes cover what the surrounding core and chip must provide.


Ports and edges
===============

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Interface
     - Side
     - Clock
     - Budget at the port (ns)
   * - Redirect ``redir_*``
     - west
     - ``clk``
     - 0.60 in and out
   * - Retire update ``upd_*``
     - west
     - ``clk``
     - 0.50 in and out
   * - Direction override ``ovr_*``
     - west
     - ``clk``
     - 0.55 in and out
   * - Queue entry ``fq_*``
     - east
     - ``clk``
     - 0.55 out, 0.45 in (``fq_credit``)
   * - Prefetch probe ``pf_*``
     - east
     - ``clk``
     - 0.45 in and out
   * - Ring ``ring_*``
     - north
     - ``ring_clk``
     - 4.0 in and out
   * - Scan
     - north
     - both, in ``shift``
     - 4.0 in and out
   * - BIST, clocks, resets
     - north
     - asynchronous
     - none

Every output comes straight from a register, and every link input is
registered before use. A budget is the external delay that the core may use,
counted from the mean clock arrival at the block's port registers, with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load assumed at each port. The ready
outputs take their link's budget.


Clocks and resets
=================

``clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns, asynchronous to each other.
In ``shift`` mode both clock ports carry the 10 ns scan clock. The block
contains every crossing between its two clocks, so the chip needs no
constraint between them beyond the block's own.

``rst_n`` and ``ring_rst_n`` may be asserted and released asynchronously. Each
must stay low for at least 4 cycles of its own clock with that clock running.
The block synchronizes them and uses them as synchronous resets inside. A
reset of one domain alone leaves the other running, as the interface document
describes. After the core reset the block sweeps its tables for 256 cycles,
keeps every west ready low until then, and waits for a first redirect, which
may carry any id.

Fetch must be reset together with the block's core domain, so that it holds no
entry and returns no credit after the reset. The back end and the direction
predictor must hold no entry and no request from before the reset.


Obligations of fetch
====================

* Take every entry sent with ``fq_valid``. The link has no ready signal.
* Hold at most 5 entries, and return one credit on ``fq_credit`` for every
  entry that leaves the buffer, consumed, discarded or flushed. Credits are
  returned one per cycle, from the cycle after the entry leaves.
* Watch the west ports. At every edge where a redirect or an override is
  transferred, drop every held entry younger than the named id, and drop an
  entry arriving at that edge or the next one when it is younger. Return a
  credit for each.
* On receiving an entry with id ``r``, discard every held entry whose id ``x``
  has ``(x - r) mod 64 < 32`` and return a credit for each. This applies
  whether or not an entry with id ``r`` is held. After the flush above it
  matters only for an entry sent again after a disagreeing override.
* Flush the buffer, returning the credits, when the block enters ``mbist``
  mode.

The block keeps one credit in reserve for the first entry after a redirect or
an override. Together with the flush, this puts the first entry after a
redirect on the east port 4 cycles after the redirect is accepted, also while
fetch is stalled. With credits returned in the cycle after each entry arrives,
the link carries one entry per cycle.


Obligations of the back end and the direction predictor
=======================================================

Both name queue entries by the 6-bit id that fetch passes on with each entry.
Each keeps a list of the newest 28 entries it has received and not dropped,
and names only ids in that list. An entry received with the list full pushes
out the oldest, which is never named again. The margin of 4 below the live
window of 32 covers the entries that can be in fetch or on the link. The
block drops a redirect or override that names an id which is no longer live,
without notice.

``redir_ready`` and ``ovr_ready`` are high in every cycle outside reset, the
initialization sweep and ``mbist`` mode, so a request is taken in the cycle in
which it is presented and nothing is held at the port. Both requesters watch
both west ports. At every edge where a redirect or an override is
transferred, each drops every entry younger than the named id and cancels its
pending requests that name those ids. This applies to overrides that agree as
well, because the block discards the younger entries of every override it
accepts and predicts them again. The requesters cannot see whether an
override changed its entry.

When an entry arrives whose id does not follow the last one received, it is an
entry sent again after a disagreeing override. Every earlier copy of that id
and of the younger ids is then dropped, with the pending requests that name
the younger ids. A request naming the arriving id itself stays valid, because
both copies are the same fetch block.

When a redirect naming ``r`` is transferred, the direction predictor must
cancel a pending override of ``r``, and it must not override ``r`` while that
entry is live, its copy sent again included. An override that disagreed would
otherwise undo the redirect.

A redirect and an override may arrive in the same cycle. The one naming the
older id takes effect and the other is dropped, and the redirect wins a tie.
The dropped request names an entry that the winner discards.

On a core reset and on entering ``mbist`` mode, both drop every entry and
every pending request. After the sweep that follows, the block takes the first
redirect with any id, and the ids start again from it.

The back end sends, through ``upd_*``, each retired taken branch that the
block did not predict with the right target. A correctly predicted branch
needs no update. Updates with ``upd_taken`` low are accepted and ignored. For
a return, ``upd_target`` is not used.

The direction predictor overrides conditional branches only. An override
that repeats one already applied agrees, and a second branch of the same block
may be overridden after the first.


Register ring
=============

The node sits on a 100 MHz valid and ready ring. ``ring_node_id`` must be
static and may change only while ``ring_rst_n`` is low. A packet addressed to
another node passes after one ring clock. A packet for this node is answered
within 8 ring clock cycles, and while the core is in reset it is answered at
once with data 0 and the status bit set. CONTROL (address 0x000) holds the
prediction and prefetch enables, both on after reset.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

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

There are 9 chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``ring_clk``, so no chain crosses a domain. ``test_mode`` opens every clock
gate.


Memory BIST
===========

1. Raise ``mbist_mode``. The block drops its queue and holds every ready
   output, ``fq_valid`` and ``pf_valid`` low. Fetch, the back end and the
   direction predictor drop their entries and requests.
2. After at least 4 ``clk`` cycles, raise ``bist_start`` for at least 3
   cycles.
3. Wait for ``bist_done``, at most 4,000 ``clk`` cycles. ``bist_fail`` is then
   the result, and BIST_STATUS (address 0x001) on the ring gives the result
   of each macro.
4. Lower ``mbist_mode``. The block sweeps its tables and waits for a first
   redirect.

The results stay valid until the next start or core reset.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout with the macros merged
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing model of the block at the slow and the fast corner
   * - Netlist
     - Final Verilog netlist, scan stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of each mode (``func``, ``mbist``, ``shift``)
   * - Power
     - Full-load, half-load and idle figures, with the SRAM parts marked as
       estimates

The Makefile builds every view from a clean checkout. Timing and power figures
that include the SRAM macros rest on their single typical view and are
estimates.


Power
=====

In idle (queue full, no updates) every root clock gate is closed and no macro
is clocked. What remains is the short free-running clock to the root gates,
the synchronizers, the ring node and leakage. Each data and id input bit of
the redirect, override, update and ring links passes an isolation cell that
its valid bit enables, right behind its port buffer, so the neighbours need
not hold those inputs while valid is low. Values that change there still
switch the port buffers and the isolation cells' inputs, which the idle
figures with random inputs include (run PW8 in the run records).


Open items
==========

The block is not signed off: the half-load standard-cell power misses its
limit of 60% of full load (``signoff/pending``). The figures of the sign-off
run and the power runs are listed in the README and the run records.
