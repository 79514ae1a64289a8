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

* The pointer names the last granted QP. It is held decoded in three
  registers: ``group_at`` (its group, one-hot), ``group_above`` (the groups
  after it) and ``offset_above`` (the offsets after it in its group). They
  load the decode of the grant's group and offset, so every search reads
  the pointer straight from registers.
* In each group, in parallel: the lowest request, an any-bit, and the
  residue (QP % 4) of the lowest request. Each lowest-one search is a
  log-depth prefix OR (5 levels and an AND).
* The pointer's own group is selected by a 16:1 mux, masked with
  ``offset_above`` and searched once more. Every request of a later group
  is above the pointer, so no other group needs that second search.
* The grant goes to the first of three candidates: the pointer's group
  above its offset, the first later group with a request, the first group
  with a request. Any-bits choose the candidate. They settle before the
  searches end, so the candidates meet in one AND-OR at the end.
* The grant is one-hot. The pointer, the send outputs and the credits load
  from it on the same edge, so the next cycle's grant already sees the
  cleared bits and the spent credits.

The credit masks need only the residue of the grant, not the grant itself.
A nibble of four QPs starts at a multiple of four, so the lowest set bit of
its requests is the residue. A tree of 2:1 selects over the 8 nibbles of a
group, and one over the 16 groups, takes the lower half wherever that half
has a request. The mask path therefore never waits for the one-hot grant.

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

Each next mask is prepared for the four cases of the grant: its own
residue, another residue of its rate bank (at ``NUM_BANKS`` = 2 residues
``k`` and ``k`` + 2 share one), another bank, and no grant. The grant
residue selects among them last.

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

We map the scheduler alone as the flow does, and time it with sta
(``tests/unit/scheduler/timing``):

* synthesis: the flow's steps with the block's canonicalize hook, ABC's
  speed script at 1,111 ps, the LVT, RVT and SLVT Liberty at SS and
  ``NUM_BANKS`` = 2;
* timing: 1,111 ps with 33 ps setup uncertainty, ideal clock, no wires, and
  300 ps of input delay on ``rate_update_*`` and ``grant_enable`` for the
  path from a register in another unit;
* the worst register path of each class of the credit loop, once as mapped
  and once with every logic cell moved to SLVT, as on the loop after run
  R14's ECO.

With a revision as its argument, the script times that revision's
scheduler, so two versions are compared the same way.

.. list-table:: ``tests/unit/scheduler/timing`` on the scheduler of run R14 and on commit 8ceeb72
   :header-rows: 1

   * - Figure
     - R14 (6564ec6)
     - 8ceeb72
   * - Worst loop path, as mapped
     - 748.1 ps, 21 levels, ``pointer_offset[0]`` to ``residue_open[11]``
     - 578.3 ps, 17 levels, ``group_at[0]`` to ``residue_open[11]``
   * - Worst loop path, every logic cell SLVT
     - 741.5 ps, 20 levels, ``pointer_offset[2]`` to ``residue_open[11]``
     - 571.9 ps, 20 levels, ``residue_open[38]`` to ``residue_open[11]``
   * - Worst path from a mask register, as mapped
     - 740.7 ps
     - 567.5 ps
   * - Worst path into the pointer, as mapped
     - 726.7 ps
     - 573.1 ps
   * - Cells after mapping
     - 17,042
     - 16,576
   * - Area after mapping
     - 2,161.0 um2
     - 2,139.2 um2

The worst SLVT path of R14's scheduler is the one that missed setup in
R14's sign-off. Two changes make up the gain, each measured alone:

* the residue trees, the three candidates and the masks selected last
  (commit 55ff657): 748.1 ps to 596.9 ps, with 16,074 cells;
* the pointer held decoded (commit 8ceeb72): 596.9 ps to 578.3 ps, with
  502 cells more.

Two more were measured the same way and not kept. A search above the offset
in every group, in place of the 16:1 select, gave 581.5 ps with 19,305
cells, against 593.8 ps and 17,601 cells for the same RTL with the select.
Forming the decoded pointer from the searches' prefix ORs, rather than from
the encoded grant, gave those 593.8 ps.

ABC's mapping moves by some tens of picoseconds between small changes of
the RTL, so we read differences of that size as no change.

Trial S1 took commit 8ceeb72 to global route (*S1: the shallower credit
loop to global route*). There the worst path into the masks has +51.5 ps
over 14 cells, against -21.9 ps over 23 cells in R14, and the scheduler's
worst endpoint +47.3 ps. The loop's data path is 970.2 ps placed, against
1,032.4 ps in R14: of the 170 ps that the logic gains unplaced, about 60 ps
reach the placed path.

An earlier version of the script mapped to LVT alone at ``NUM_BANKS`` = 4.
It gave these figures for the mask registers:

.. list-table:: The earlier LVT-only script before and after the mask registers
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
because each mask bit then ANDed three flags after the grant selected them.

The first placement at the slow corner (four banks) failed on 979 scheduler
endpoints. Its worst path started at ``grant_enable`` in the control unit,
crossed the block through two buffers, met the credit flags in an AND3
whose output fans out to 128 requests through three more buffers, and
reached the grant tree at 446 ps, 25 cells before ``track_send_qp``
(slack -134.2 ps). The builder, rate and tracker credit flags started paths
of -86 ps to -41 ps through the same AND3 and buffers. We made the mask
bits registers, as above.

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

``tests/unit/scheduler/equiv REVISION`` proves the scheduler equal to that
revision's, cycle for cycle, at ``NUM_BANKS`` = 2 and 4. Yosys matches
registers and wires by name (``equiv_make``), proves each match from its
cone (``equiv_simple``) and the rest by induction over one cycle
(``equiv_induct``); ``group_at``, ``group_above`` and ``offset_above`` match
the decode wires of the same names in a scheduler with a binary pointer.
An unproven or undecided point fails the proof. The script also runs the
proof against a copy with group 5 granting its highest request
(``tests/cases/scheduler/highest_first.patch``), which must leave points
unproven. On commit 8ceeb72 against run R14's scheduler (6564ec6) every
point is proven (5,471 at two banks, 5,501 at four), and the fault case
leaves 32 unproven.

Three copies of the scheduler with one rule broken were run against it.
With rate sets acting while pending, the pending checks, the invariant and
DR-7 (two grants against one sweep visit) fail. With the pointer group's
search above the pointer replaced by its plain lowest request, the order
check fails. With the pending terms dropped from the request and the rules
intact, nothing fails, because the invariant makes the terms redundant; we
removed them from the RTL.

Open points
-----------

* The figures of ``tests/unit/scheduler/timing`` have no placement, wires
  or clock tree. The loop's registers and logic spread over 170 um of the
  core in run R14, and the logic change does not shorten those wires.
* No routed figure exists yet for commit 8ceeb72: trial S1 stopped at
  global route.
* The scheduler is a large share of the 50,000-cell plan (see the table
  above).
