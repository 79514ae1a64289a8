Go-back-N tracker
=================

The tracker allocates PSNs, takes ACKs and NAKs, and runs the retry timer of
every QP. Four banks (``rtg_gbn``) each hold the tracker word of 128 QPs in
one ``rtg_sram_128x64`` macro. QP ``q`` lives in bank ``q % 4`` at local
index ``q / 4``. The send merge (``rtg_send_merge``) takes the banks' packets
round-robin into the packet builder.

Ports
-----

The unit signals are those of `Units and internal interfaces <units.rst>`__.
A bank adds these.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``core_clk`` and the bank's synchronous reset
   * - ``scan_enable``
     - in
     - 1
     - Test enable of the bank's clock gate
   * - ``configuration``
     - in
     - ``config_t``
     - WINDOW, RETRY_TIMEOUT and RETRY_LIMIT, taken through one register stage
   * - ``ready``
     - in
     - 1
     - ACKs, NAKs and QP state reads are served only while it is high
   * - ``init_done``
     - out
     - 1
     - Every word is written
   * - ``state_valid``, ``state_qp``
     - in
     - 1, local index
     - QP state request, held until ``state_ready``
   * - ``state_ready``, ``state_track_word``
     - out
     - 1, 64
     - One-cycle answer with the forwarded word
   * - ``packet_qp``
     - out
     - 9
     - Global QP, ``{local index, bank}``
   * - ``departure_valid``, ``departure_bank``
     - in
     - 1, 2
     - A frame of bank ``departure_bank`` left on the link (from the
       packet builder, one cycle after its last handshake)

The merge takes ``bank_packet_valid``, ``bank_packet_qp``,
``bank_packet_psn`` and ``bank_packet_resend`` from the four banks and drives
``packet_valid``, ``packet_qp`` and ``packet_psn`` to the builder, with
``track_send_credit``, ``tx_packet`` and ``tx_resent`` in the same cycle.

Tracker word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
     - Init
   * - 63:40
     - ``unacked_psn``
     - Oldest unacknowledged PSN
     - 0
   * - 39:30
     - ``next_offset``
     - Next PSN minus ``unacked_psn``
     - 0
   * - 29:20
     - ``sent_offset``
     - Highest PSN sent plus one, minus ``unacked_psn``
     - 0
   * - 19:4
     - ``retry_timer``
     - Sweep visits since the timer last restarted, counted while
       ``next_offset`` is not zero and no packet of the QP waits in the block
     - 0
   * - 3:1
     - ``retry_count``
     - Timeouts since the last progress
     - 0
   * - 0
     - ``stopped``
     - QP stopped at the retry limit
     - 0

PSN arithmetic is modulo 2^24. ``next_offset <= sent_offset`` always holds.
A QP has packets outstanding when ``sent_offset`` is not zero, and has sent
since its last rewind when ``next_offset`` is not zero.

Operations
----------

In the rules below ``d = P - unacked_psn`` (24 bits) for the PSN ``P`` of
the event.

* **Send.** The packet's PSN is ``unacked_psn + next_offset``. It is a resend
  when ``next_offset < sent_offset``. ``next_offset`` steps by one and
  ``sent_offset`` becomes the larger of itself and the new ``next_offset``.
  The timer restarts when ``next_offset`` was 0, that is at the first send
  after a rewind or with nothing outstanding. The timer already holds 0
  then, because every operation that sets ``next_offset`` to 0 also clears
  the timer and the sweep does not advance it, so no test can see this
  restart on its own.
* **ACK.** In flight when ``d < sent_offset``: ``unacked_psn`` becomes
  ``P + 1``, both offsets drop by ``d + 1`` (``next_offset`` floors at 0, so
  an ACK past the next PSN moves the next PSN with it), the timer restarts
  and the retry count clears. Otherwise the ACK is stale: ``stale_ack``
  pulses and the word is kept.
* **NAK** (``P`` is the PSN the responder expects). In flight when
  ``d <= sent_offset``: ``unacked_psn`` becomes ``P``, ``sent_offset`` drops by
  ``d``, ``next_offset`` becomes 0 (rewind to ``P``) and the timer restarts.
  Otherwise it is stale and counted like a stale ACK.
* **Sweep.** One slot in four, so every QP is visited each 512 cycles. A QP
  that is not stopped, has sent since its last rewind (``next_offset`` not
  zero) and has no granted packet waiting in the block advances its timer.
  Any other QP keeps its timer and count.
  When ``retry_timer + 1 >= RETRY_TIMEOUT``, ``timeout`` pulses, the timer
  clears and ``next_offset`` becomes 0. If ``retry_count + 1 >= RETRY_LIMIT``
  the QP is stopped (``qp_stopped`` pulses), otherwise the count steps.
  Because both are compares and not equalities, a lowered RETRY_TIMEOUT acts
  at the QP's next visit and a lowered RETRY_LIMIT at its next timeout.
* **QP state read.** Returns the forwarded word and writes nothing.
* **Init.** After reset the bank writes all 128 words with zero, one a cycle,
  then raises ``init_done``.

Every writing operation sends a window update with ``eligible = !stopped &&
next_offset < WINDOW``. ``window_update_send`` is set for a send, which clears
the QP's track-pending bit at the scheduler.

.. list-table:: Fields each operation may write
   :header-rows: 1

   * - Operation
     - ``unacked_psn``
     - ``next_offset``
     - ``sent_offset``
     - ``retry_timer``
     - ``retry_count``
     - ``stopped``
   * - Send
     -
     - yes
     - yes
     - yes
     -
     -
   * - ACK, NAK
     - yes
     - yes
     - yes
     - yes
     - yes
     -
   * - Sweep
     -
     - yes
     -
     - yes
     - yes
     - yes
   * - QP state read
     -
     -
     -
     -
     -
     -

Decisions
---------

* A NAK does not count toward the retry limit. It restarts the timer, and it
  clears the retry count only when it acknowledges at least one packet
  (``d > 0``). A responder that keeps answering with a NAK for the same PSN
  therefore ends in a stop only through timeouts.
* RETRY_LIMIT is the number of timeouts in a row that stop a QP, as the
  register map states. RETRY_LIMIT 0 acts as 1.
* A stopped QP keeps its word. The sweep leaves it alone, so it raises no
  further timeouts, and ACKs and NAKs still update it. Its window bit stays
  clear until reset. A send granted before the stop still leaves as a packet.
* A lower WINDOW takes effect at each QP's next window update. A QP whose
  window bit is already set may send one packet beyond the new window.
  ``next_offset`` never overflows, because a set bit means
  ``next_offset < WINDOW <= 1023``.
* A timeout counts only after a send since the last rewind. The timer
  restarts at the first send after a rewind and stands still while
  ``next_offset`` is 0, so every timeout comes a full RETRY_TIMEOUT after a
  send that went unanswered, and a QP is stopped only by RETRY_LIMIT such
  timeouts in a row. A QP that sends nothing, because CTRL.enable or its
  QP_ACTIVE bit is clear or its low rate delays the resend, times out at most
  once, for packets sent before that go unanswered, and then keeps its timer
  and count for as long as it waits.
* The timer also stands still while any granted packet of the QP waits in
  the block, from its grant until the MAC takes its last beat. Only time in
  which all of the QP's packets are on the link or answered counts, so a
  stall of ``tx_axis_tready`` of any length stops no QP whose packets
  arrive. A timeout for a lost
  packet comes later by the time that a later packet of the same QP waits;
  without a stall the window bounds that wait, since a QP with a full
  window is not granted.
* RETRY_TIMEOUT times 512 cycles must exceed the round trip from a frame's
  last beat at the TX port to its ACK at the bank. The interval between a
  QP's packets does not enter it.
* A resend reads the same ``(QP, PSN)`` as the first send, so the builder's
  payload is identical and no buffer is needed.

Pipeline
--------

Each bank issues at most one operation a cycle. The slot counter runs from
the cycle after init.

.. list-table:: Slots
   :header-rows: 1

   * - Slot
     - Served
   * - 0
     - Sweep of the next local index
   * - 1, 2, 3
     - The oldest waiting send, else a waiting QP state read, else the
       offered ACK or NAK (``ack_ready`` high)

Sends wait in a FIFO of 4, the bank's credit count, so a send is taken no
earlier than the cycle after ``track_send_valid``. The builder takes at most
one packet every two cycles (2-beat frames), so sends use at most half of a
bank's three slots in four and events are not starved.

.. list-table:: Stages
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - Slot choice, macro read
   * - 1
     - Read capture
     - Read data, forward from write-back (distance 2)
   * - 2
     - Update
     - Forward from write-back (distance 1), operation rules, eligibility
   * - 3
     - Write-back
     - Macro write, window update, packet, counter pulses, state answer

Forwarding covers every distance at which a younger operation on the same QP
can read before an older one has written.

.. list-table::
   :header-rows: 1

   * - Distance
     - Source
   * - 1
     - Write-back register into the update stage
   * - 2
     - Write-back register into the read capture
   * - 3
     - Macro wrapper (write in the read's own cycle)
   * - 4 or more
     - Macro

Both forward selects are computed one cycle early from registered QP
indices. The update stage applies the operation to the captured word and to
the write-back word side by side, and the distance-1 select picks one of the
two results, so the select's fanout stays off the head of the 24-bit
subtract. The pipeline registers sit behind one ``rtg_clock_gate`` enabled
while any stage loads. The valid bits, slot counter, send FIFO and
configuration registers are on the free clock.

Waiting packets
---------------

Each bank keeps the local index of every granted packet in a list of 16,
oldest first, from ``track_send_valid`` until the packet's departure. The
bank registers ``departure_valid`` when ``departure_bank`` is its own and
then removes the oldest entry, since a bank's frames leave in grant order
through the send FIFO, the merge and the builder. The sweep compares its
index with the list at issue and carries the result through read capture
into the update. A grant in the sweep's own issue cycle is not yet in the
list; the packet's send is issued later, so the sweep reads the word before
that send.

The builder's 8 credits bound the packets ahead of its pop. After the pop
at most five frames remain before the bank's register takes the departure:
the header stage, the frame being generated, two whose last beats are in
the beat stages or the skid buffer, and one in the departure's two
registers. One bank therefore holds at most 13. Assertions check that the
list neither overflows nor takes a departure when empty. The entries move
only on a grant or a departure, so their clock is a ``rtg_clock_gate``
enabled by those two.

Send merge
----------

Each bank has a FIFO of 4 in the merge, which never fills because the bank
holds 4 credits. A round-robin pointer picks one non-empty FIFO a cycle,
starting after the last bank served, and registers the packet for the
builder. ``track_send_credit[t]``, ``tx_packet`` and ``tx_resent`` are
registered with it. A packet leaves 2 cycles after the bank's write-back at
the earliest and 17 at the latest.

Protocol models
---------------

Both models are in ``model/murphi`` and run by ``model/murphi/run`` (``make
model``), which compiles rumur's C with ``-O2 -mcx16`` on one thread, fails on
any error or missing summary, and then runs six variants that must each
give a counterexample.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time in ``model/murphi/run`` (two runs on the models of commit 054e850,
       beside a layout run)
   * - Messages
     - 1 QP, 12 packets, PSN modulo 8, window 3, 4 packets waiting in the
       block, 3 messages each way, 3 drops, 2 duplicates, retry limit 4
     - 505,711
     - 19 and 20 s
   * - Pipeline
     - 2 QPs, PSN modulo 2, window 2, retry timeout 1, retry limit 1, 2
       credits
     - 7,085,720
     - 234 and 240 s, against the script's 300 s time-out

**Messages.** The tracker follows the rules above. A send enters a queue of
packets waiting in the block, which the MAC moves onto the link one at a
time, oldest first, after any delay, so a stall of any length is among the
runs. The link keeps order and may drop or duplicate any message within the
budgets. The responder accepts
the expected PSN and ACKs it, answers a duplicate with an ACK of its newest
PSN, and answers a gap with one NAK carrying the expected PSN until that PSN
arrives. Each packet carries its number, so the responder checks that it
delivers every packet once, in order and with its own data. An ACK or NAK
of a PSN never sent, an in-flight ACK or NAK taken for another packet, and
an ACK or NAK of an unacknowledged PSN that the tracker ignores are errors.
Further checks: the QP is never stopped (drops stay below the retry limit),
and from every state all packets can still be delivered and acknowledged.

It leaves out several QPs (they share nothing in the protocol), reorder
(RoCE links keep order), PSN wrap beyond 1.5 turns of the modulo-8 space,
and the timer's count. A timeout may fire whenever both links are empty, no
packet waits in the block and ``next_offset`` is not zero, which takes
RETRY_TIMEOUT to exceed the round trip. The model therefore never times out while a packet sent late in the
timer's period, or its answer, is still on a link. The bank can, because its
timer runs from the first send after a rewind and not from the last send,
and resumes once a later packet has left. A packet leaves the model's queue
in the step that the MAC takes it, where the bank keeps its entry about two
cycles longer, which only delays a timeout.

**Pipeline.** One rule is one ``core_clk`` cycle of the bank at the
stages above, with the slot rule, send FIFO, QP state reads, and the
scheduler's window and track-pending bits and credits. Any ACK or NAK may be
offered in a cycle that can take it. A sweep takes a held bit at issue,
the QP's track-pending bit, and carries it through read capture into the
update, as the bank carries its list's answer. The update's result is
compared with the same operation applied whole, in issue order, to a
reference copy of the memory, and the model also checks field ownership, that no send finds
``next_offset >= WINDOW``, that a state read returns the current word, and
credit conservation.

It leaves out: a MAC stall (the held bit ends at the send's write-back, not
at the departure), and with it any check of the held bit's value, since the
reference applies the same carried bit; retry counts above one, the timer's
count, PSN values beyond
modulo 2 (the unit test covers 24-bit arithmetic and wrap), init, more
than 2 QPs, and contention at the merge (each packet moves on in the next
cycle). A first version with retry limit 2, PSN modulo 3 and a free merge
did not finish in 5 minutes (more than 3.2 million states) and was cut to
this size. Versions with a free held bit, which would take in a stall, ran
330 to 506 s (7.1 to 8.9 million states) and were not kept.

Findings
--------

* The message model with the tracker that keeps only ``unacked_psn`` and the
  next PSN (``USE_SENT_OFFSET`` false) fails in 13 steps: two packets
  arrive, both ACKs are lost, the timeout resends the first, and the
  responder's ACK of its newest PSN is ignored. This is the second-review
  case, and ``sent_offset`` fixes it. Test: case ``review``.
* With a timeout allowed whenever packets are outstanding
  (``TIMEOUT_AFTER_SEND`` false), the message model stops the QP after a
  single loss in 7 steps: a send, its drop and four timeouts with no resend
  between them. The model times out only while ``next_offset`` is not zero,
  as the bank does, and with that rule the QP is never stopped. Tests:
  case ``rewind`` (no timeout and no count step without a resend, full
  period after a late resend) and case ``retry`` (stop at the third timeout,
  each after a resend).
* With a timeout allowed while a packet waits in the block
  (``HELD_STOPS_TIMER`` false), the message model stops the QP with nothing
  lost in 8 steps: four times a send and a timeout, with the MAC stalled and
  four copies of the first packet waiting. Test: case ``stall``.
* The pipeline model found no fault in the forwarding as designed. With the
  distance-1, distance-2 or wrapper forward removed it fails after 6, 5 and
  7 cycles. Test: case ``distance`` and the random case, which reach every
  same-QP distance from 1 to 6.

Unit tests
----------

``tests/unit/gbn/run`` builds one bank with the kit's ICG model and the
macro's behavioural model, runs the command scripts in ``tests/cases/gbn``
and replays each log against ``model/gbn.py``: every write, window update,
packet, pulse and state answer must match in value and cycle. It also checks
the slot rule, send and event order, init, that no ACK, NAK or state read is
served before ``ready`` (a NAK is offered from reset on, and ``ready`` rises
20 cycles after ``init_done``), that same-QP distances 1 to 6 occur, and,
apart from the model, that every timeout finds a word the bank wrote with
``next_offset`` not zero and no packet of the QP waiting. The replay keeps
the list of waiting packets from the log's grants and departures. The
testbench lets each packet leave 8 cycles after the bank sends it unless a
MAC stall is on, lets at most 13 packets wait, and drives other banks'
departures in between during random runs. The replay must reject a log with
one flipped bit.
The merge has its own self-checking testbench with 200,000 cycles at loads
of 95%, 30% and 60% per bank, checking order per bank, credits,
``tx_packet`` and ``tx_resent``, that a packet leaves whenever one waits,
and the 17-cycle wait bound.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - ``basic``
     - Window full, ACK, stale ACKs behind and ahead, NAK, resend, stale NAK
   * - ``wrap``
     - Unacked PSN 0xFFFFFD, sends across 2^24, ACK and NAK across the wrap
   * - ``retry``
     - Retry limit 3 reached by three timeouts, each after a resend, and
       stop; the count cleared by an ACK and by a NAK that acknowledges a
       PSN, kept by a NAK of the unacked PSN; on the stopped QP a send
       granted before the stop, no timeout from the sweep, and an ACK and a
       NAK that update the word
   * - ``rewind``
     - A resend 1,600 cycles after a timeout, whose next timeout comes 1,500
       to 2,100 cycles after it; ten timeout periods with no resend after a
       NAK and after a timeout, with no timeout and the count kept
   * - ``stall``
     - RETRY_TIMEOUT 4 visits and retry limit 3, the QP granted whenever its
       window allows. Window 1: a stall of five timeout periods holds QP 40's
       packet with no timeout, while QP 41, whose packet left before the
       stall, times out once; released and acknowledged, QP 40 sends on.
       Window 2: both packets of QP 44 wait through the same stall, leave, are
       acknowledged, and the QP sends on. Then QP 40's packets leave
       unanswered and it is stopped at the third timeout
   * - ``review``
     - Window 16, PSNs 100 to 115 with every ACK lost, timeout, resend of 100,
       ACK of 115 from a responder that answers with its newest PSN
   * - ``distance``
     - Send followed by an ACK or NAK at 0 to 5 cycles
   * - ``random``
     - 70,000 cycles of sends, ACKs, NAKs and state reads on 2 to 8 QPs with
       windows of 2 to 8 and short timeouts, with MAC stalls of about 600
       cycles on and off at random. Its 8 timeouts all come at retry
       timeout 1 and retry limit 1, so each is a stop. In 264 sweeps a
       running timer is held by a waiting packet, 8 of them at the sweep
       that would have timed the QP out (counted on the replay of commit
       57c8fed)

On the bank of commit 77f0203^ (timer advancing whenever ``sent_offset`` is not zero), run in a scratch copy, case ``rewind`` fails first with ``ERROR totals: timeouts 2 stops 0 stale 0, expected 1 0 0`` and ``retry`` passes.

With the waiting test taken out of the sweep's condition in a scratch copy of commit 57c8fed, case ``stall`` fails first with ``ERROR totals: timeouts 4 stops 1 stale 0, expected 1 0 0``: QP 40 is stopped during the stall.
