==============================================
Route runs R1 and R2: macro clocks and routing
==============================================

R1 (placement of the RTL of commit 64c6fab) took the SRAM clock pins off the
tree before clock tree synthesis and connected each afterwards to the
nearest leaf net of its own gate's branch. The tree itself was good (7,005
sinks, 816 buffers, latency 277 to 303 ps, skew 26 ps), but several leaf
nets near the ways fed only inferred clock gates, which are balanced early,
so the ways arrived at two times 125 ps apart::

    g_narrow_way[1].u_way.u_macro/clk  193.8  (-87.4 from the register mean)
    g_narrow_way[0].u_way.u_macro/clk  319.6  (+38.3)

Counting only leaves that clock registers directly put the ways within 16 ps
of each other. A quick sign-off of R1 then failed two checks::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: ovr_id[0], ovr_id[1]
    FAIL  clocks       fail slew/func/TT: 99.5 ps (at most 60), u_lookup.held_index[6]$_DFFE_PP_/CLK; 24 of 7062 pins over

Timing repair after the tree had folded the input inverters of ``ovr_id[0]``
and ``ovr_id[1]`` into an AO22, so the port cells are now held before the
tree. The slew came from four macros and up to 32 um of wire hung on one
register leaf. In R2 each macro gets a buffer of its own, driven from the
input net of the nearest register leaf of its branch.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, routed)
     - R1, macros on leaf nets
     - R2, macros on own buffers
   * - Port register skew
     - 58.2 ps
     - 26.9 ps
   * - All register skew
     - 70.2 ps
     - 30.6 ps
   * - Ways against the register mean
     - +48 to +50 ps
     - +20 to +21 ps

Global routing overflowed only in the band between the macro rows, on
horizontal layers where the macros' M4 pins open into it. Each setting was
judged at global route:

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Overflow (edges)
     - Setup
     - Hold
   * - 0.25 on M2 to M7 (stock)
     - 22
     - 67.5 ps
     - 15.0 ps
   * - M4 and M6 at 0.15
     - 2
     - 82.3 ps
     - 14.9 ps
   * - M2 0.2, M4 and M6 0.15
     - 1
     - 49.6 ps
     - 15.0 ps

The third row was kept; detailed routing closed from 2,769 markers to none
in five passes.

The whole sign-off on R2 (41 minutes) passed every layout and timing check
(setup slack +91.2 ps, hold slack +11.1 ps) and failed four::

    fail drop/VDD: 12.176 % (at most 2.4), 85.2 mV at u_fetch_copy.u_macro (151.33, 65.76)
    fail drop/VSS: 8.6014 % (at most 2.4), 60.2 mV at u_fetch_copy.u_macro (151.33, 65.76)
    fail unlisted/func: 114 crossings with no [[crossing]] entry
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The crossings and the scan port budgets were entries missing from the
sign-off configuration, and were added. The drop led to run G1.

The ECO stage found nothing to repair on R2 and wrote no database. Run once
on a copy with a forced hold target of 20 ps, it inserted 4,121 hold buffers,
raised hold at the fast corner from 11.4 to 26.3 ps, kept setup at 75.2 ps
and ended with no router marker. That layout was not kept.


Clock tree runs C0 to C4: unit gates at the clock port (not kept)
=================================================================

In F4 the five unit gates (``u_lookup_gate`` and the rest) were ordinary
placed cells, and the tree builder treats a movable clock gate like a buffer
of its own tree. C0 repeats trial X1 of the power record inside the clock
tree stage: the gates were put beside the clock port and left movable, and
the built tree was the same as P5's. Read right after the tree was built,
before any later step, the lookup gate stood at (74.5, 51.0) um, 0.2 um from
where placement had put it, and was still movable. The gates had not drifted
back through legalization or clustering; the builder had placed them again.
With the gates in the middle of the die, the free-running part of the tree
in P5 is the trunk from the port down to the root buffer near the
centre (83.7, 51.8) and the chains that delay the short branches: the mbist
gate, the seven inferred gates of the ring node and the 16 registers on the
clock itself (synchronizers and ring node) all need the 270 ps that the
deepest gated branch takes.

Every clock gate that the RTL instantiates for a unit, a stage or a register
bank (instance name ``u_*_gate.u_icg``, the macro gates aside) was put on
free sites beside the clock port and marked firm before the tree was built
(C1). The gates stayed there::

   clock gate u_lookup_gate.u_icg fixed at (84.02, 96.93), 3.5 um from the clock port
   clock gate u_mbist_gate.u_icg fixed at (84.02, 95.58), 4.8 um from the clock port
   clock gates at the clock port: 5

The builder then balanced the short branches by chains in front of their
gates, which still run in every cycle: the mbist gate sat behind eight
free-running buffers, and the free-running tree grew to 42 buffers, with a
skew of 39 ps in the builder's own report. After the tree was built, a chain
that fed one gate alone was moved behind that gate (C2)::

   clock gate u_queue_gate.u_icg: 1 buffers moved behind it
   clock gate u_mbist_gate.u_icg: 5 buffers moved behind it
   buffers moved behind the gates at the top of the tree: 17

In C2 the chain stayed beside the gate, so the weak gate no longer drove the
long wire to its branch, and the mbist registers arrived 24 ps early (235 ps
against 259 ps at SS), which put the port registers 37 ps from their mean.
C4 moved the chain to the far end of the gate's wire, and the registers
arrived at 260 ps again. The same step applied to gates fixed at the port
below another such gate, which the stage gates of the lookup and queue work
are. No buffer other than the builder's own sits on a clock net of the
routed netlist of C4, and the enables of the gates at the port, which
started at -132 ps before repair after the tree, end with positive slack.

.. list-table:: Standard-cell power at the typical corner in mW, clock branches at full load (cells in brackets)
   :header-rows: 1

   * - Group
     - F4, PW7 (held)
     - P5, held
     - C4, held
     - F4, PW8 (random)
     - P5, random
     - C4, random
   * - Free-running clock
     - 0.187 (27)
     - 0.155 (21)
     - 0.161 (25)
     - 0.187 (27)
     - 0.155 (21)
     - 0.161 (25)
   * - Lookup root branch
     - 0.464 (51)
     - 0.498 (59)
     - 0.504 (60)
     - 0.464 (51)
     - 0.498 (59)
     - 0.504 (60)
   * - Queue root branch
     - 0.273 (31)
     - 0.275 (31)
     - 0.294 (33)
     - 0.273 (31)
     - 0.275 (31)
     - 0.294 (33)
   * - Prefetch root branch
     - 0.113 (16)
     - 0.161 (24)
     - 0.174 (25)
     - 0.113 (16)
     - 0.161 (24)
     - 0.174 (25)
   * - Update root branch
     - 0.129 (16)
     - 0.185 (26)
     - 0.199 (27)
     - 0.129 (16)
     - 0.185 (26)
     - 0.199 (27)
   * - Full load
     - 3.322
     - 3.437
     - 3.516
     - 3.562
     - 3.630
     - 3.758
   * - Idle
     - 0.240 (7.2%)
     - 0.206 (6.0%)
     - 0.213 (6.1%)
     - 0.486 (13.6%)
     - 0.403 (11.1%)
     - 0.461 (12.3%)
   * - Half load
     - 2.642 (79.5%)
     - 2.702 (78.6%)
     - 2.761 (78.5%)
     - 2.889 (81.1%)
     - 2.900 (79.9%)
     - 3.010 (80.1%)

P5 is the 1.6:1 outline with the F4 tree scripts. On the RTL of the freeze
the change does not pay, with held or with random idle inputs. The gated branches in C4 each run their own trunk
from the port, and the free-running tree keeps what the ring node and the
synchronizers need (a chain of about 20 buffers to the north edge), so full
load rose by 0.08 mW and half load by 0.06 mW over P5, and both ratios stayed
where they were. The lookup, queue and prefetch root branches still run in
every cycle at half load, as they did in F4.

The flow's final timing of C4 gave setup +50.8 ps at SS and hold +12.7 ps at
FF, with no overflow at global route and no router marker. The sign-off
command's slack, clock and electrical checks passed on it (run ``c4``):
setup +63.9 ps, hold +11.5 ps, port register skew 19.4 ps, clock slew
32.9 ps (P5, run ``o1``: +54.4 ps, +11.0 ps, 15.9 ps and 34.4 ps). The
lookup macros arrive 24 to 32 ps after the registers' mean at SS
(``make clock-report`` after the tree), against 19 to 31 ps in P5 and 9 to
21 ps in F4; the ways 2, 5, 6 and 7 are beyond the aim of about 25 ps in
both 1.6:1 layouts.

The same scripts were run once on a scratch merge of the stage and bank
gates of the lookup and queue work (their first versions, not part of this
repository), with the tree scripts of P5 (M0) and of C4 (M). The name
pattern picked up all 19 gates of that RTL, and 12 buffers were moved behind
five of them. Power is from ``make power-ratios`` with held inputs:

.. list-table:: Merged RTL, standard-cell power in mW
   :header-rows: 1

   * - Figure
     - M0, tree of P5
     - M, tree of C4
   * - Free-running clock
     - 0.213 (30 cells)
     - 0.146 (22 cells)
   * - Full load
     - 3.008
     - 3.116
   * - Idle
     - 0.267 (8.9%)
     - 0.198 (6.4%)
   * - Half load
     - 2.269 (75.4%)
     - 2.327 (74.7%)
   * - Setup, hold (flow, SS and FF)
     - +48.8 ps, +5.8 ps
     - +66.5 ps, +10.9 ps
   * - Overflow at global route
     - 4
     - 2

With stage gates the trade is plain. Idle falls by 0.07 mW, because every
branch stops at the port, but each stage gate at the port drives its own
trunk out to its registers, where in M0 the stages shared the trunk of their
unit, so full load rises by 0.11 mW and half load by 0.06 mW. The half-load
ratio moves by less than a point in either RTL, and only because full load
rises with it. The tree alone does not close the half-load target.

The scripts of C4 (commits fe24b20 and 3ab4607) were taken out of the flow
again, which builds the tree of P5. On the RTL of the freeze they raise
power at every load, by 0.08 mW at full load and 0.06 mW at half load with
held inputs, and idle with random inputs from 11.1% to 12.3% of full load.
With stage gates they trade 0.07 mW of idle for 0.06 mW at half load, while
idle already meets its limit and half load does not.

A third merge layout (M1) fixed only the five unit gates at the port and left
the stage and bank gates to the builder. It routed with setup +48.2 ps and
hold +6.0 ps, 22 free-running buffers and an overflow of 5 at global route.
Its power run stopped while the timer read the activity of the full-load run
(``Error: stoll``, twice), so M1 has no power figures. The cause was not
looked into.

Trials that were not kept:

- Adding ``BUFx4f`` to the tree's buffer list (C3), so that the delay chains
  would use smaller cells, gave 1,141 clock buffers instead of 1,021, with 76
  buffers on the lookup root branch and 57 on the queue root branch, and an
  overflow of 4 at global route.
- The router's own tree repair after the chains were moved (on C2) judged
  its rounds by setup slack before timing repair and left the mbist
  registers 24 ps early.
- Hanging the macro gates at the macro pin instead of halfway from the leaf
  moved the lookup macros to 20 to 31 ps after the registers' mean, too
  little to keep.

Not run on C4 or M: the whole sign-off, the equivalence proof and the
testbench on the routed netlist. The merged RTL was not checked beyond the
flow's own timing and the power runs.

The gates at the clock port came back in F5 (commit 42b2407), on the RTL with
the stage and bank gates and the held operands. There, with random idle
inputs, the older tree left idle at 17.3% of full load (PW16), over its limit,
and the gates at the port took it to 13.7% (PW18). The same commit sizes
every tree buffer of one to four clock pins down to a BUFx4f or BUFx6f after
the tree is built, which does what trial C3 meant to do without changing the
tree builder's buffer list. The power closure record gives the runs (A3 to
A6, PW17 to PW24).
