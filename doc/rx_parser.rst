RX parser and event dispatch
============================

The RX parser (``rtg_rx_parser``) turns received ACK, NAK and CNP frames into
events, one per frame and at most one per cycle. The event queue
(``rtg_event_queue``) hands each event to its QP's rate bank (CNP) or tracker
bank (ACK and NAK). Both sit at the west end of the middle band, next to the
RX pin registers in ``rtg``. The frame formats are those of `Packet formats
<packets.rst>`__, section "RX packets"; the signals between the units are
those of `Units and internal interfaces <units.rst>`__.

Ports
-----

.. list-table:: ``rtg_rx_parser``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``core_clk``, synchronous reset
   * - ``configuration``
     - in
     - ``config_t``
     - Only LOCAL_MAC, LOCAL_IP and LOCAL_QPN_BASE are read, through one register stage
   * - ``rx_data_read``, ``rx_keep_read``
     - in
     - 324, 4
     - The ``tdata`` and ``tkeep`` bits of the RX beat that the parser reads, from the pin registers, in ascending bit order
   * - ``rx_valid``, ``rx_last``, ``rx_user``
     - in
     - 1, 1, 1
     - ``tvalid``, ``tlast`` and ``tuser`` of the RX beat, from the pin registers
   * - ``event_valid``, ``event_kind``, ``event_qp``, ``event_psn``
     - out
     - 1, 2, 9, 24
     - Event register
   * - ``cnp_early_valid``, ``cnp_early_qp``
     - out
     - 1, 9
     - Accepted CNP from stage 2, in the cycle before the event register holds it; low in a reset cycle
   * - ``frame_seen``, ``frame_dropped``
     - out
     - 1, 1
     - Counter pulses, registered with the event

.. list-table:: ``rtg_event_queue``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``event_*``, ``cnp_early_*``
     - in
     - as above
     - From the parser; the CNP part of the event register is not used
   * - ``cnp_valid[b]``, ``cnp_qp[b]``
     - out
     - 1, 9 - log2(``NUM_BANKS``)
     - CNP for local QP ``cnp_qp`` of rate bank ``b``, from a register
   * - ``cnp_ready[b]``
     - in
     - 1
     - The bank issues the CNP's read in this cycle
   * - ``ack_valid[t]``, ``ack_nak[t]``, ``ack_qp[t]``, ``ack_psn[t]``
     - out
     - 1, 1, 7, 24
     - ACK or NAK for local QP ``ack_qp`` of tracker bank ``t``, from a register
   * - ``ack_ready[t]``
     - in
     - 1
     - The bank takes the event in this cycle
   * - ``event_dropped``
     - out
     - 1
     - Counter pulse, one cycle after an ACK or NAK was lost

Parser stages
-------------

Cycle 0 is the cycle in which the first beat of a frame is in the RX pin
registers. Only that beat is decoded. Later beats add their ``tlast``,
``tuser`` and, for the second beat of a CNP, one ``tkeep`` bit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Pin registers (``rtg``)
     - First beat registered
   * - 0
     - Stage 1 logic
     - Field compares at tag offsets 0 and 4 in parallel, tag test, opcode and syndrome decode, two 24-bit QPN subtractions; the tag test picks one result of each
   * - 1
     - Stage 1 registers
     - Header match, kind, QPN difference, PSN, tag, ``tlast``, ``tuser``, one-beat length bit
   * - 1, or the cycle of ``tlast``
     - Stage 2 logic
     - QP range test, length test, ``tuser`` of the last beat, accept or drop
   * - 2, or one after ``tlast``
     - Event register
     - ``event_valid`` or ``frame_dropped``, and ``frame_seen``

A one-beat frame completes in cycle 1 from its stage 1 registers. A longer
frame completes in the cycle in which its ``tlast`` beat is at the pins, and
stage 2 then reads that beat directly. A 74-byte CNP with back-to-back beats
therefore has its event register valid in cycle 2, exactly as a one-beat
ACK. Frames longer than two beats, or with idle cycles between their beats,
give their event one cycle after their ``tlast`` beat. The stage 1 registers
hold their values until the frame's ``tlast``, because no other first beat can
arrive before it.

Back-to-back one-beat frames give one event per cycle. The parser never
stalls: there is no ``tready``, and every beat is taken in its cycle.

Field offsets
-------------

``V`` is 4 when bytes 12 and 13 of the first beat are 0x8100 and 0 otherwise.
Byte ``j`` is ``rx_axis_tdata[8j+7:8j]``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Accepted value
   * - 0-5
     - Destination MAC
     - LOCAL_MAC
   * - 12-13
     - Tag protocol identifier
     - 0x8100 selects ``V`` = 4
   * - 12+V to 13+V
     - Ethertype
     - 0x0800
   * - 14+V
     - Version and IHL
     - 0x45
   * - 20+V to 21+V
     - Flags and fragment offset
     - MF and offset 0 (mask 0x3FFF); DF and the reserved bit are ignored
   * - 23+V
     - Protocol
     - 17
   * - 30+V to 33+V
     - Destination IP
     - LOCAL_IP
   * - 36+V to 37+V
     - UDP destination port
     - 4791
   * - 42+V
     - BTH opcode
     - 0x11 or 0x81
   * - 47+V to 49+V
     - Destination QPN
     - LOCAL_QPN_BASE to LOCAL_QPN_BASE + 511 (24-bit difference)
   * - 51+V to 53+V
     - PSN
     - Any; passed on as ``event_psn``
   * - 54+V
     - AETH syndrome
     - 0b000xxxxx (ACK) or 0x60 (NAK)

Pin registers
-------------

``rtg`` registers ``rx_axis_tvalid``, ``rx_axis_tlast`` and ``rx_axis_tuser``
and, of ``rx_axis_tdata`` and ``rx_axis_tkeep``, only the bits that the
parser reads: the fields of the table above at both values of ``V``, and the
four ``tkeep`` bits of the length rules below. Every such bit has one flop on
``core_clk`` with no reset, loaded in every cycle, and the parser takes them
packed in ascending bit order. The other bits of the two ports have no
register and change nothing.

.. list-table::
   :header-rows: 1

   * - Port
     - Registered
     - Not read
   * - ``rx_axis_tdata``
     - 324 bits: bytes 0-5, 12-14, 16-18, 21, 23, 25, 27, 30-37, 40-42, 46-49 and 51-58, and bits 5:0 of bytes 20 and 24
     - 188 bits: bytes 6-11, 15, 19, 22, 26, 28, 29, 38, 39, 43-45, 50 and 59-63, and bits 7:6 of bytes 20 and 24
   * - ``rx_axis_tkeep``
     - 4 bits: 9, 13, 57 and 61
     - 60 bits

Drop rules
----------

A frame gives an event only when every rule of "RX packets" holds. Every
other frame pulses ``frame_seen`` and ``frame_dropped`` in the cycle in which
its event register would have been valid. The parser does not tell the
reasons apart.

.. list-table::
   :header-rows: 1

   * - Rule
     - Test in the RTL
   * - Header fields
     - Every row of the table above, at the offset that the tag test picks
   * - Kind
     - Opcode 0x81 (CNP), or 0x11 with an ACK or NAK syndrome; other opcodes and syndromes (RNR 0x20, NAK codes other than 0x60) drop
   * - QP range
     - Bits 23 to 9 of destination QPN minus LOCAL_QPN_BASE are zero
   * - Length of an ACK or NAK
     - One beat: ``tkeep[57+V]`` set. Two beats or more: always long enough
   * - Length of a CNP
     - One beat: always short. Two beats: ``tkeep[9+V]`` of the second beat set. Three beats or more: always long enough
   * - Frame error
     - ``tuser`` set on the ``tlast`` beat

Only the ``tkeep`` bits above are read. Beats before the last are taken as
full (``tkeep`` all ones), which is what a MAC sends. The IPv4 checksum, the
ICRC and the IPv4 and UDP lengths are not checked.

After any reset, hardware or soft, the parser discards every beat up to and
including the next ``tlast``, because the reset may have ended in mid-frame.
A reset that ends between frames therefore also loses the next whole frame.
Discarded beats are neither seen nor dropped in the counters. A frame that
starts before STATUS.ready is parsed like any other; the event queue holds its
event until the bank takes it.

Event dispatch
--------------

Events are steered by the low bits of the QP: a CNP to rate bank
``qp % NUM_BANKS`` at local index ``qp / NUM_BANKS``, an ACK or NAK to tracker
bank ``qp % 4`` at local index ``qp / 4``. Each bank has its own output
register, so ``cnp_*`` and ``ack_*`` come straight from flops.

.. list-table:: CNP path of one rate bank
   :header-rows: 1

   * - State
     - Size at ``NUM_BANKS`` = 4
   * - Output register (valid, local QP)
     - 1 + 7 bits
   * - Pending bits, one per local QP
     - 128 bits
   * - Round-robin pointer (last QP taken from the pending bits), held decoded as the groups of 16 above it, its group and the offsets above it in its group
     - 8 + 8 + 16 bits

A CNP event in cycle ``n`` is ``cnp_early_valid`` in that cycle, one cycle
before the event register holds the CNP. Rules for a CNP event to bank ``b``
in cycle ``n``:

* The output register is free in cycle ``n`` when it is empty or the bank
  raises ``cnp_ready`` in that cycle.
* Free, no pending bit set: the event is loaded into the output register
  (bypass), so ``cnp_valid`` is high in cycle ``n+1``.
* Free, pending bits set: the first set bit above the pointer, or failing
  that the lowest set bit, moves to the output register and becomes the
  pointer. The event sets its QP's pending bit, unless it is the QP that
  moves, in which case the two are one cut.
* Not free: the event sets its QP's pending bit, unless that QP is the one
  held in the output register, in which case the two are one cut.
* A CNP for the QP that the bank takes in cycle ``n`` sets its pending bit
  again (or bypasses), because the bank's read has already been issued.
* A CNP is never dropped.

Round-robin service is starvation free. Once a QP's pending bit is set, the
pointer passes every other QP at most once before it reaches this one, and a
QP that was taken cannot be taken again until the pointer has wrapped past
the waiting QP. A CNP therefore waits for at most ``512 / NUM_BANKS - 1``
other CNPs of its bank, each of which needs one odd-slot turn of the rate
bank. A fixed priority is not used because a low QP re-armed after each of
its services would hold off a high QP forever: CNPs can arrive at one every
two cycles, faster than one bank takes them.

.. list-table:: ACK and NAK path of one tracker bank
   :header-rows: 1

   * - State
     - Size
   * - Output register (valid, NAK, local QP, PSN)
     - 1 + 1 + 7 + 24 bits
   * - Queue behind it
     - 7 entries of 32 bits

Rules for an ACK or NAK event to bank ``t`` in cycle ``n``:

* The output register and the queue hold 8 events in all, in arrival order.
* Free output register (empty, or ``ack_ready`` high in cycle ``n``) and an
  empty queue: the event is loaded into the output register (bypass) and
  ``ack_valid`` is high in cycle ``n+1``.
* Otherwise the event is appended to the queue. When 8 events are held and
  the bank does not take one in cycle ``n``, the event is lost and
  ``event_dropped`` pulses in cycle ``n+1``. When the bank takes one in cycle
  ``n``, the event enters and nothing is lost.

A reset clears the pending bits, the queues and the output registers, so
every output is low in the first cycle after it. No ready is sampled while
``reset`` is high.

CNP latency
-----------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Signal
   * - 0
     - First beat of the CNP in the pin registers
   * - 1
     - Stage 1 registers; second beat in the pin registers
   * - 2
     - ``event_valid`` with ``event_kind`` = CNP
   * - 2
     - ``cnp_valid`` of the QP's bank (bypass, no pending bit set)

The parser and the event queue take cycles 0 to 2 after the first beat is in
the pin registers, which are cycles 1 to 3 of the 9-cycle budget of the
specification counted from the RX port. The parser carries two assertions:
the event register of a one-beat frame, and of a two-beat frame with
back-to-back beats, is valid in cycle 2, and every ``cnp_early_valid`` is
followed by that CNP in the event register. Under load, a CNP waits in its
pending bit as bounded above.

Timing
------

Stage 1 of the parser is a 24-bit subtraction behind the tag test, beside
the 48-bit MAC compare. Stage 2 has a 15-bit zero test, a 2:1 ``tkeep`` mux
and the accept AND. An accepted CNP then goes on in the same cycle to the
event queue's bank select, bypass and pending-bit set logic, so the queue's
CNP registers are timed from the RX pin registers and the stage 1
registers.

The event queue's longest path runs from the pending bits through the
round-robin search to the pending bits, the pointer and the output register.
The search works in groups of 16. Each group finds its lowest pending bit and
whether it holds one above the pointer's offset; the group choice is made
above the pointer and overall in parallel, and the index is encoded from the
group choice and 16 bits instead of 128. The pointer is kept decoded, so no
decode sits at the start of the path. ``cnp_ready`` and ``ack_ready`` steer
only the final register loads, and are allowed to arrive up to 400 ps into
the cycle.

A trial mapping checked both modules alone before the flow existed: yosys
with ``abc -D 1111`` on the LVT SS libraries, then OpenROAD ``repair_design``
and ``repair_timing`` with no placement and no wire load, 33 ps uncertainty,
60 ps input delay on the parser's beat and the event inputs, 400 ps on the
readies. The scripts are not kept; the figures are estimates that the block's
own synthesis and placement replace.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area
     - Worst setup slack
     - Path
   * - ``rtg_rx_parser``
     - 956
     - 131 um2
     - 169 ps
     - ``rx_data`` bytes 12 and 13, tag test, QPN subtraction
   * - ``rtg_event_queue``
     - 9,715
     - 1,229 um2
     - 32 ps register to register, -1 ps from ``ack_ready``
     - Pending bits, search, ``take_pending`` unbuffered onto 128 pending bits

Both event queue paths end in one gate that drives more than 100 loads
unbuffered (about 400 ps), which the placement's buffering removes. The event
queue holds about 1,730 flops: 512 pending bits, 128 pointer bits, 896 bits of
ACK and NAK queue entries, and the output registers and queue pointers. This
is about a sixth of the block's planned cell area and is set by the
specification's pending bit per QP and queue of 8 per tracker bank.

Verification
------------

``tests/unit/rx/run`` builds one parser feeding two event queues, one at
``NUM_BANKS`` = 4 and one at 2, drives them from a cycle-by-cycle stimulus
and compares every output of both in every cycle with a Python model of the
rules in this note. Frames are built and judged by ``model/parser.py``. While
``tvalid`` is low, the other RX inputs carry random values. The stimulus
covers:

* every event kind with and without a tag, and QPs 0, 37 and 511;
* each drop rule, with and without a tag: MAC, ethertype, tag protocol,
  inner ethertype, version, IHL, MF, fragment offset, protocol, IP, port,
  opcode, syndrome, QP above the range and below the base;
* short frames cut at one byte short, in the IPv4 header and in the BTH, a
  one-beat CNP, and frames of three beats;
* ``tuser`` on one-beat, two-beat and three-beat frames;
* idle cycles between the beats of a frame;
* 32 back-to-back one-beat frames;
* CNP latency, from the first beat of a 74-byte and a 78-byte (tagged) CNP
  to every bank;
* resets in mid-frame, in the cycle after a one-beat and a two-beat frame,
  between frames, and with events held in every queue;
* CNP coalescing in the output register and in the pending bits, a CNP for
  the QP that moves from its pending bit to the output register in that
  cycle, and a CNP in the cycle of its QP's service;
* an incast of 252 CNPs to one bank that takes one CNP every sixth cycle,
  with two QPs re-armed after every service;
* a stopped tracker bank that receives 11 events, and a full queue with a
  pop in some arrival cycles;
* 300 random frames with random readies, cuts, padding, gaps and resets.

The checker fails when the model never meets one of the queue's corner cases
(a CNP for the QP taken, held or served in that cycle, a CNP for a pending
QP, a lost event, a full queue with a pop and an arrival). It also measures on
the trace that every CNP is served, how many services a CNP waited for, the
cycle of the CNP event and of ``cnp_valid`` after the first beat, and the
events of the back-to-back run. It is run once more on a trace with one PSN
changed and must fail.

Results of ``tests/unit/rx/run``, the same at both bank counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - CNP event register, cycles after the first beat
     - 2
     - 2
   * - ``cnp_valid``, cycles after the first beat
     - 2
     - 2
   * - Events from 32 back-to-back one-beat frames
     - 32 in 32 cycles
     - one per cycle
   * - Worst CNP wait in the incast, services of other QPs
     - 68
     - 127 (255 at ``NUM_BANKS`` = 2)
   * - Events lost in the stopped-bank case
     - 3 of 11
     - 3

The latency assertion was seen to fail once: with ``frame_seen`` cut for
frames of more than one beat, the simulation stops at the first two-beat
frame with "Assertion failed in rx_tb.parser".

The testbench drives whole beats and hands the parser the bits that the pin
registers keep, packed as ``rtg`` packs them. A bit left out of the
registered set reads as zero in the parser, which the unit test sees. We
tried it once each on commit 3f70fb6, without keeping the change: with MF
(bit 5 of bytes 20 and 24) left out, the checker reports 4 mismatches, the
first an ACK event among the drop-rule frames where none is due, and with
``tkeep`` bit 9 left out, 1,346 mismatches, the first a CNP dropped.

We also ran 28 hand-made mutants of the two RTL files through the same
stimulus and checker, one Verilator build each, outside the unit test. 26
fail, one of them on the latency assertion. Two pass and are equivalent to
the design:

* ``bypass`` written as ``out_free & arrive & ~take_pending``, which is the
  same function because ``take_pending`` is ``out_free & pending_any``;
* the NAK bit of a queue entry taken from ``event_kind[0]``, which differs
  only for a CNP, and a CNP never enters the ACK and NAK queues.

An earlier set had two further survivors, an ``rx_last`` taken without
``rx_valid`` and a CNP for the QP that leaves its pending bit in the same
cycle. The stimulus now drives random values while ``tvalid`` is low and has
that case, and both mutants fail.

Known limits
------------

* The first frame after a reset is lost even when the reset ended between
  frames (see the drop rules).
* ``tkeep`` is read only on the last beat and on the bits above; a MAC that
  sends a partial beat before ``tlast`` is not detected.
* The timing figures come from a trial mapping without placement.
* The unit test drives the readies from a fixed pattern, not from a rate
  bank's odd slots, so ``cnp_ready`` is sometimes high with ``cnp_valid`` low.
