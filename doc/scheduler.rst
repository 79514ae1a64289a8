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
ideal, and the rate update inputs get 300 ps of input delay for the path
from the bank's register. The script is ``tests/unit/scheduler/timing``.

.. list-table:: Run ``tests/unit/scheduler/timing`` on the RTL of the unit test run below
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, register to register
     - +188.6 ps (arrival 872.9 ps, required 1,061.6 ps)
   * - Cells on that path, flop to flop
     - 23, of which 5 buffers
   * - Worst setup slack from ``rate_update_*`` (300 ps input delay)
     - +492.9 ps
   * - Cells after mapping
     - 18,010, of which 2,667 flops
   * - Area of the cells other than flops
     - 453.1 um2

The worst path runs from the pointer offset register through the
above-pointer decode, the group searches and the group choice, into a
tracker credit register. Before the pointer-group search replaced the 16
per-group searches above the pointer, the same run gave +177.5 ps, 18,226
cells and 518.5 um2.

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
  eligible bit set with its pending bit.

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
* The scheduler is a large share of the 50,000-cell plan (see the table
  above).
