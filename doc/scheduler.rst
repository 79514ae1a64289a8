Scheduler
=========

``rtg_scheduler`` picks one QP per cycle, round-robin over the 512 QPs, from
registered state only. It keeps one bit per QP in four vectors and a credit
counter per downstream queue, and hands each grant to the QP's rate bank and
tracker bank one cycle later. Its ports are those of the Units and internal
interfaces note, section Signals between units, plus ``idle`` to the control
unit.

Vectors
-------

.. list-table::
   :header-rows: 1

   * - Vector
     - Set by
     - Cleared by
     - Reset
   * - ``active``
     - QP_ACTIVE0 to QP_ACTIVE15, one register stage
     - the same
     - 0
   * - ``rate_eligible``
     - rate update with eligible set
     - grant; rate update with eligible clear
     - 0
   * - ``window_eligible``
     - window update with eligible set
     - grant; window update with eligible clear
     - 1
   * - ``rate_pending``
     - grant
     - rate update with ``rate_update_send``
     - 0
   * - ``track_pending``
     - grant
     - window update with ``window_update_send``
     - 0

The window vector resets to ones because an initialized tracker word has
nothing in flight, and every tracker sweep visit writes the bit again within
512 cycles. The rate vector resets to zero, and the first rate sweep visit
after init sets it.

Rules
-----

A QP requests when it is active, rate-eligible and window-eligible, and its
rate bank, its tracker bank and the builder each hold a credit.

* A grant sets both pending bits and clears the rate and window bits.
* While a pending bit is set, a set of the matching eligible bit is ignored.
  A clear always acts.
* A clear wins over a set in the same cycle. The grant is the only clear
  that can meet a set, so the grant wins.
* A send write-back (``rate_update_send`` or ``window_update_send``) writes
  its eligible bit, set or clear, and clears its pending bit in the same
  cycle.

From these rules an eligible bit is never set while its pending bit is, so
the request needs no pending term. The unit test checks this every cycle.

DR-7 (a sweep that read the QP before its grant re-arms the rate bit after
it) is closed by the second rule: the stale set arrives while the QP is
rate-pending and is dropped, and the send's own write-back then decides the
bit.

Grant
-----

The grant is a two-level tree, 16 groups of 32 QPs.

* The pointer holds the last granted QP as a group and an offset. Decoded
  from it, ``above_pointer`` marks the QPs after the pointer.
* In each group, in parallel: the lowest request, an any-bit, and an
  any-bit of the requests above the pointer. Each lowest-one search is a
  log-depth prefix OR (5 levels and an AND).
* The pointer's own group is selected by a 16:1 mux and searched once more
  for its lowest request above the pointer. Every request of a later group
  is above the pointer, so no other group needs that second search.
* Across groups: if any group has a request above the pointer, the lowest
  such group wins, with the pointer-group search if it is the pointer's
  group and its lowest request otherwise. If none has, the lowest group
  with any request wins with its lowest request.
* The grant is one-hot. The pointer, the send outputs and the credits load
  from it on the same edge, so the next cycle's grant already sees the
  cleared bits and the spent credits.

``send_valid[b]``, ``send_qp[b]``, ``track_send_valid[t]`` and
``track_send_qp[t]`` are registers loaded with the grant. At ``NUM_BANKS``
= 4 the rate bank and the tracker bank of a QP are the same two low bits; at
2 the rate bank is bit 0 alone.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Queue
     - Credits
     - Spent at
     - Returned by
   * - Rate bank send buffer
     - 6 per bank
     - grant
     - ``send_credit[b]``
   * - Tracker bank
     - 4 per bank
     - grant
     - ``track_send_credit[t]`` from the send merge
   * - Builder grant queue
     - 8
     - grant
     - ``packet_credit``

Credit returns are registered on arrival, so a credit is spent again at the
earliest two cycles after its return pulse. The next count and the
"credit available" flag of each counter are prepared from the return before
the grant settles, and the grant selects between them.

The request of QP ``q`` takes one mask bit, ``residue_open[q / 32][q % 4]``.
Each of the four masks is a register loaded with ``grant_enable`` and the
next "credit available" flags of its rate bank, its tracker bank and the
builder. The requests therefore see neither the control unit's register
across the block nor an AND of three flags.

Each group of 32 requests reads its own copy of the four masks, 64 equal
registers in all. With one register a mask, each drove 128 requests through
four buffer levels, 169 ps of the worst setup path in run R9.

Enable
------

``grant_enable`` is registered once in the scheduler, inside the mask bits.
A grant is made in the second cycle after ``grant_enable`` rises, and the
cycle after it falls can still make one grant. The extra cycle is harmless:
the soft reset's stop step and the CTRL settle time of the Registers note
both cover it, and a grant in that cycle is drained like any other.

Updates
-------

Rate updates are decoded straight from the rate banks' output registers into
the vectors, so a CNP's write-back in cycle 8 has set or cleared the rate
bit for the grant in cycle 9. Window updates and all credit returns pass one
register stage first. Each decode compares the bank's local QP index with
the fixed index of every QP of that bank.

``idle`` is high when no grant was made in the last cycle, no send output is
valid and every builder credit is home. The control unit uses it, with the
builder's ``tx_idle``, for STATUS.tx_idle and the PAYLOAD_LENGTH rule.

Depth and size
--------------

We map the scheduler alone to ASAP7 with yosys and ABC's speed script (the
flow's own ``abc_speed.script``), LVT cells at the slow corner, and time it
with sta at 1,111 ps with 33 ps setup uncertainty. Clock and wires are
ideal. The rate update inputs and ``grant_enable`` get 300 ps of input delay
for the path from a register in another unit. The script is
``tests/unit/scheduler/timing``.

The first placement at the slow corner (four banks) failed on 979 scheduler
endpoints. Its worst path started at ``grant_enable`` in the control unit,
crossed the block through two buffers, met the credit flags in an AND3
whose output fans out to 128 requests through three more buffers, and
reached the grant tree at 446 ps, 25 cells before ``track_send_qp``
(slack -134.2 ps). The builder, rate and tracker credit flags started paths
of -86 ps to -41 ps through the same AND3 and buffers. We made the mask
bits registers, as above.

.. list-table:: Runs of ``tests/unit/scheduler/timing`` before and after the mask registers
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack, register to register
     - +188.6 ps
     - +163.2 ps
   * - Worst setup slack from ``grant_enable`` (300 ps input delay)
     - -22.3 ps (into ``track_send_qp``)
     - +644.1 ps (into a mask register)
   * - Worst setup slack from ``rate_update_*`` (300 ps input delay)
     - +492.9 ps
     - +500.6 ps
   * - Cells after mapping
     - 18,010
     - 17,240
   * - Area of the cells other than flops
     - 453.1 um2
     - 408.5 um2

The register-to-register figure of the second run ends in a credit flag,
because each mask bit now ANDs three flags after the grant selects them.
ABC's mapping moves by some tens of picoseconds between such runs, so we
read the change as no loss. The placed figure is open until the next
placement.

Tests
-----

``tests/unit/scheduler/run`` builds the scheduler twice, at ``NUM_BANKS`` =
4 and 2, in one simulation with behavioural banks, send merge and builder,
and checks:

* 1,024 grants in 1,024 cycles with every QP active, each QP once per 512
  grants in index order;
* round-robin order over six scattered QPs, across group boundaries;
* at most 6 outstanding sends per rate bank, 4 per tracker bank and 8 at
  the builder when their credits are withheld, grants resuming on return,
  and ``idle``;
* every vector rule on one QP, by the bits themselves;
* DR-7: the QP's grant in each cycle from 6 before to 6 after a sweep
  visit's rate update, a write-back leaving it not eligible, and exactly one
  grant until the next sweep visit;
* every cycle, a one-hot grant, matching rate and tracker sends, and no
  eligible bit set with its pending bit;
* the enable latency: the first send two cycles after ``grant_enable``
  rises, and exactly one send after it falls.

The scheduler of the first placement, with ``grant_enable`` used directly,
fails the enable latency check (first send one cycle early, no send after
the fall). With the grant one cycle earlier it also fails DR-7 at offset -6,
which then lies outside the window that the test sweeps.

Three copies of the scheduler with one rule broken were run against it.
With rate sets acting while pending, the pending checks, the invariant and
DR-7 (two grants against one sweep visit) fail. With the pointer group's
search above the pointer replaced by its plain lowest request, the order
check fails. With the pending terms dropped from the request and the rules
intact, nothing fails, because the invariant makes the terms redundant; we
removed them from the RTL.

Open points
-----------

* The timing figure has no placement, wires or clock tree. The group
  any-bits and the pointer decode cross the whole vector, and the vector
  itself spans the middle band, so the placed figure will be lower.
* Each mask bit still drives 128 requests. Copies of one register per group
  would cut that, but synthesis merges flops with the same input (yosys
  ``opt_merge``), and the slang front end does not pass a keep attribute to
  the flop, so we made no copies. The same merge turns the control unit's
  reset branches into one flop (see the Resets note).
* The scheduler is a large share of the 50,000-cell plan (see the table
  above).
