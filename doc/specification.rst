Bluethroat-RTG block specification
==================================

Bluethroat-RTG (top module ``rtg``) is the RoCEv2 traffic generator for one
400GbE port of the test appliance's traffic ASIC, which carries eight of them.
It sends RDMA WRITE packets for 512 queue pairs (QPs), paces every QP by
DCQCN, and retransmits by go-back-N. Received ACK, NAK and CNP packets drive
the rate and replay state. The block is hardened once, in ASAP7 on an M1 to
M7 stack, at 900 MHz (``core_clk``, 1.111 ns), with about 50,000 cells and
12 SRAM macros.

The block needs no packet buffer. Every payload byte is a PRBS seeded by the
QP and the PSN, so a resent packet is rebuilt bit-identical from its PSN. The
per-QP state lives in SRAM: a 128-bit rate word in the rate banks and a 64-bit
tracker word in the go-back-N tracker.

This document is the plan of the block. The ports and registers are fixed in
`Bluethroat-RTG ports and registers <interface.rst>`__, the packets in
`Packet formats <packets.rst>`__, the module boundaries and the signals between
units in `Units and internal interfaces <units.rst>`__. Those three are binding
and are not repeated here. The floorplan is in `Floorplan <floorplan.rst>`__,
with the power grid and its rules for rail ends and end straps in its section
Power grid, and the clocks in `Clocking <clocking.rst>`__. The findings of the
plan's review and their fixes are kept in
`Design review <design_review.rst>`__, the tests in the
`Verification plan <verification_plan.rst>`__ and
`Testbench <testbench.rst>`__, and what chip integration receives in
`Integration notes <integration.rst>`__.

Operation
---------

Software brings the block up in this order:

#. Release ``rst_n``. The block writes every word of its 12 memories and
   raises STATUS.ready.
#. Write the base registers (MACs, IPs, VLAN, DSCP, UDP source, QPN bases,
   R_Key, address base), PAYLOAD_LENGTH, the DCQCN parameters, WINDOW and the
   retry registers.
#. Set the QPs' bits in QP_ACTIVE0 to QP_ACTIVE15 and then CTRL.enable.

The builder reads the MACs, IPs, tag PCP and VID, DSCP, UDP source, QPN base,
R_Key and address base while it builds the first two beats of each frame, so
software changes them only while CTRL.enable is clear and STATUS.tx_idle is
set. A PAYLOAD_LENGTH write is taken only while CTRL.enable is clear and TX
is idle, and is otherwise answered with SLVERR. The builder takes the length
and the tag bit (VLAN[16]) once per frame, so a change never splits a frame.

From then on the scheduler grants one eligible QP per cycle. A QP is eligible
when it is active, its next-eligible time has passed (rate), it has fewer
than WINDOW packets in flight and is not stopped (window), and no earlier send
of it is still in its read-modify-write loops (pending). The grant goes to
the QP's rate bank, which advances the next-eligible time by the QP's gap, and
to its tracker bank, which allocates the PSN. The tracker passes (QP, PSN) to
the packet builder, which sends an RDMA WRITE Only frame on the TX stream.

On RX the parser reads the first beat of each frame and yields at most one
event per cycle. A CNP cuts the QP's current rate by a factor of
(1 - alpha/2), keeps the old rate as the target and raises alpha. Without
CNPs, alpha decays each alpha period, and the rate recovers in steps driven
by the rate timer and the byte counter: fast recovery halfway to the target,
then additive and hyper increase of the target. The arithmetic and its
rounding are those of `Rate bank <rate_bank.rst>`__. An ACK advances the oldest
unacked PSN. A NAK rewinds the next PSN to the PSN that the responder
expects, and so does a retry timeout. A QP that reaches RETRY_LIMIT timeouts
in a row is stopped and raises IRQ_STATUS[0].

Clearing CTRL.enable stops grants. The frame on the wire finishes with
``tlast``; the packets already granted still leave.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Document
   * - RX parser and event dispatch
     - ``rtg_rx_parser``, ``rtg_event_queue``
     - `RX parser and event dispatch <rx_parser.rst>`__
   * - Rate bank
     - ``rtg_rate_bank``, ``rtg_reciprocal``, ``rtg_sram_128x64``, ``rtg_clock_gate``
     - `Rate bank <rate_bank.rst>`__
   * - Go-back-N tracker
     - ``rtg_gbn``, ``rtg_send_merge``
     - `Go-back-N tracker <tracker.rst>`__
   * - Scheduler
     - ``rtg_scheduler``
     - `Scheduler <scheduler.rst>`__
   * - Packet builder
     - ``rtg_packet_builder`` and its parts
     - `Packet builder <packet_builder.rst>`__
   * - Registers and QP state port
     - ``rtg_regs``, ``rtg_state_port``
     - `Registers <registers.rst>`__
   * - Control, resets and time base
     - ``rtg_control``, ``rtg_timebase``
     - `Resets <resets.rst>`__

**RX parser and event dispatch.** The RX ports are registered at the pins,
``tdata`` and ``tkeep`` only in the bits that the parser reads. The parser
reads only the first beat of a frame (Ethernet, optional 802.1Q
tag, IPv4, UDP port 4791, BTH, AETH) and matches it against LOCAL_MAC,
LOCAL_IP and LOCAL_QPN_BASE. It yields ACK, NAK or CNP with the local QP and
the BTH PSN, and counts and drops everything else. A CNP is 74 bytes and
always takes two beats, so its first beat is parsed as it arrives and the
second beat only adds ``tlast`` and ``tuser``. The event queue takes a CNP
from the parser's second stage, in the cycle before the event register holds
it, and keeps one CNP pending bit per QP in each rate bank, so a CNP is never dropped, and a queue
of 8 ACK and NAK events per tracker bank, which drops and counts on overflow.

**Rate bank.** ``NUM_BANKS`` banks (4 planned, 2 if the first synthesis
calls for it) each own the QPs ``q`` with ``q % NUM_BANKS`` equal to their
index, in two macros per bank at 4 banks. Read slots alternate: even slots
sweep every QP of the bank each ``1024 / NUM_BANKS`` cycles (timers, the
next-eligible floor, the rate bit), odd slots rotate among send updates, CNPs,
QP state reads and gap writes. The loop is read, read data with forwarding,
two multiply stages and write-back. Increases run in the same pipeline and
hand the new rate to a per-bank reciprocal unit, whose gap returns as a
separate gap-only write.

**Go-back-N tracker.** Four banks, one macro each, hold the tracker word of
QP ``q`` in bank ``q % 4``. The sweep takes one slot in four (every QP each
512 cycles) and runs the retry timer. The other slots serve sends first,
then a QP state read, then ACK and NAK events. The send merge takes the four
banks' packets round-robin into the builder. The replay rules are
model-checked in Murphi (see `Go-back-N protocol checking`_).

**Scheduler.** Holds the active, rate-eligible, window-eligible, rate-pending
and track-pending vectors of 512 bits, and grants one QP per cycle by
round-robin from registered state. Banks and tracker send narrow set and
clear updates by QP index, so no 512-bit bus crosses the block. Credits bound
the sends at each rate bank (6), each tracker bank (4) and the builder (8).

**Packet builder.** A grant queue feeds a header stage (byte rotator into
the first two beats, IPv4 checksum, RETH address), the PRBS31 payload
generator (512 bits per cycle, aligned to the wire) and a 512-bit ICRC
network. A 2-beat skid buffer behind the registered ``tx_axis_tready`` keeps
the frame moving back to back.

**Registers and QP state port.** ``rtg_regs`` is the AXI4-Lite slave on
``cfg_clk``. Counters and sticky status bits live on ``core_clk`` in
``rtg_state_port`` beside their sources, and are read as stable levels. A
read of QP_RATE0 fetches the rate and tracker words of QP_SELECT through an
odd slot of the owning banks.

**Control, resets and time base.** ``rtg_control`` registers ``rst_n`` at
the west edge, fans it out through a register tree with one branch per unit,
runs the soft reset sequence and raises ``ready`` when every memory is
initialized. ``rtg_timebase`` holds the 24-bit time base ``now``.

Send path
---------

Cycle 0 is the cycle in which the scheduler's grant is formed from its
registered vectors. The table gives the path without contention, counted from
the stages of the RTL and of the unit documents. It has not yet been
measured end to end.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Stage
   * - 0
     - Scheduler
     - Grant; pending bits set, rate and window bits cleared, credits spent
   * - 1
     - Scheduler
     - ``send_valid`` and ``track_send_valid`` registers; tracker bank send FIFO written
   * - 2
     - Tracker bank
     - Read issued (in cycle 3 when the sweep owns the slot)
   * - 3
     - Tracker bank
     - Read data
   * - 4
     - Tracker bank
     - Forwarding; PSN is unacked PSN plus next offset
   * - 5
     - Tracker bank
     - Write-back; ``packet_valid`` to the send merge, window update to the scheduler
   * - 6
     - Send merge
     - Bank FIFO, round-robin choice
   * - 7
     - Send merge
     - ``packet_valid`` to the builder; grant queue entry written
   * - 8
     - Packet builder
     - Queue head pops into the header stage
   * - 9
     - Packet builder
     - Header stage: QPN and RETH address sums, PRBS seed; beat 0 built
   * - 10
     - Packet builder
     - Stage B: beat registered, ICRC network
   * - 11
     - Packet builder
     - Stage B1: ICRC insertion, skid buffer write
   * - 12
     - Packet builder
     - First beat on ``tx_axis_tdata`` with ``tx_axis_tvalid``

The grant queue holds 8 packets and the header stage takes the next packet
while the current frame is sent, so under load the latency is hidden and
frames leave back to back.

In the same cycles the rate bank serves the send update. The send enters the
bank's buffer of 6 in cycle 1, is read on an odd slot in cycle 2 or 3, and
writes back 4 cycles later with ``rate_update_send``, which clears the QP's
rate-pending bit in the scheduler in that cycle. The tracker's window update
passes one register in the scheduler and clears the track-pending bit at the
end of cycle 6 or 7. The QP can be granted again 7 or 8 cycles after its
grant.

CNP path
--------

Cycle 0 is the cycle in which the first beat of a 74-byte CNP is presented
at ``rx_axis``. The budget is 9 cycles without contention: the scheduler's
grant in cycle 9 uses the new rate. The unit documents count from the RX pin
registers, one cycle later. The table gives the case in which ``cnp_valid``
reaches the bank in an even cycle and waits one cycle for the odd slot.
Without the wait every stage from the read on is one cycle earlier.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Stage
   * - 0
     - RX port
     - First beat on ``rx_axis``, taken by the RX pin registers at the end of the cycle
   * - 1
     - RX parser
     - First beat in the RX pin registers; stage 1 field compares on it
   * - 2
     - RX parser, event queue
     - Stage 1 registers; second beat in the pin registers, stage 2 reads its ``tlast``, ``tuser`` and one ``tkeep`` bit; the accepted CNP loads the bank's output register (bypass, no pending bit waiting) on the edge that loads the event register
   * - 3
     - Event queue
     - ``cnp_valid`` from the bank's output register
   * - 4
     - Rate bank
     - Read issued on the odd slot (in cycle 3 when cycle 3 is odd)
   * - 5
     - Rate bank
     - Read data, forwarding from the write-back register
   * - 6
     - Rate bank
     - M1: forwarding; Rc times (1 - alpha/2), new alpha, cycles per byte scaled by the table on alpha
   * - 7
     - Rate bank
     - M2: new gap and ``next_time``, eligibility
   * - 8
     - Rate bank, scheduler
     - Write-back and ``rate_update_valid``; ``next_time`` is the last send plus the new gap; the scheduler decodes the update into its rate bit on this cycle's edge
   * - 9
     - Scheduler
     - The grant uses the new rate bit

The parser asserts its part (event register two cycles after the first beat
is in the pin registers, and every CNP that the event queue took in that
register one cycle later) and the rate bank
its part (update 4 cycles after the read issue, with at most one cycle of
wait plus two for each odd slot lost to another kind). Under load a CNP waits
in its pending bit for at most ``512 / NUM_BANKS - 1`` other CNPs of its bank
(round-robin service), and each service needs one odd-slot turn of the bank.
The rate bank's unit test measured at most 9 cycles from ``cnp_valid`` to
``rate_update_valid`` under an incast with the send buffer full and a QP
state read waiting.

State words
-----------

The layouts are fixed in ``rtg_pkg``. The rate word takes 128 bits in two
macros (bits 127:64 in the high one).

.. list-table:: Rate word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 127:109
     - ``current_rate`` (Rc)
     - Mb/s
   * - 108:90
     - ``target_rate`` (Rt)
     - Mb/s
   * - 89:80
     - ``alpha``
     - 0.10 fixed point, 1023 stands for 1
   * - 79:56
     - ``next_time``
     - ``core_clk`` cycles, compared by the sign of the 24-bit difference to ``now``
   * - 55:34
     - ``cycles_per_byte``
     - 7.15 fixed point, 7200 / Rc
   * - 33:23
     - ``packet_count``
     - Sends toward the byte stage
   * - 22
     - ``gap_stale``
     - ``cycles_per_byte`` does not yet follow Rc
   * - 21:14
     - ``rate_timer``
     - Sweep visits
   * - 13:6
     - ``alpha_timer``
     - Sweep visits
   * - 5:3
     - ``timer_stage``
     - Count
   * - 2:0
     - ``byte_stage``
     - Count

The word stores cycles per byte and not cycles per packet. Each send adds
(74 + V + PAYLOAD_LENGTH) times ``cycles_per_byte`` to ``next_time``, rounded
to whole cycles, so the gap follows a change of PAYLOAD_LENGTH at the next
send. The largest ``cycles_per_byte`` sets the lowest rate, hence RATE_MIN of
57 Mb/s at least.

.. list-table:: Tracker word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - ``unacked_psn``
     - Oldest unacknowledged PSN
   * - 39:30
     - ``next_offset``
     - Next PSN minus unacked PSN
   * - 29:20
     - ``sent_offset``
     - Highest PSN sent plus one, minus unacked PSN
   * - 19:4
     - ``retry_timer``
     - Tracker sweep visits since the timer last restarted, counted while the
       QP has sent since its last rewind
   * - 3:1
     - ``retry_count``
     - Timeouts in a row
   * - 0
     - ``stopped``
     - QP stopped at the retry limit

PSNs are 24-bit and compare by modular difference. Because the word keeps the
highest PSN sent as ``sent_offset``, an ACK stays valid after a rewind for
every PSN that was ever sent, not only for those below the new next PSN.

Throughput
----------

* The TX stream moves one 512-bit beat per cycle, 460.8 Gb/s, above the
  400GbE line rate. The MAC paces the block with ``tx_axis_tready``.
* The builder sends frames back to back, with no idle beat between them
  while its grant queue holds packets and ``tx_axis_tready`` is high.
* The scheduler grants at most one QP per cycle. A rate bank serves at most
  one send every two cycles (odd slots), a tracker bank at most three in
  four cycles. The QPs of one tracker bank together reach 3 sends in 7
  cycles, about 86% of the stream with 2-beat frames.
* A frame has ``ceil((74 + V + L) / 64)`` beats for a payload of ``L`` bytes:
  2 beats at the smallest payload of 4 bytes, 66 beats at 4096.
* A QP is granted again only after both its send updates have written
  back, 7 or 8 cycles after its grant (see `Send path`_). A single QP alone
  therefore fills the TX stream only with frames of 8 beats or more (an
  untagged payload of 376 bytes or more). With 3-beat frames it reaches
  about 40% of the stream, with 2-beat frames about a quarter.
* At RATE_MAX (400,000 Mb/s) the gap of a 4170-byte frame (payload 4096)
  is 75 cycles for 66 beats, so one QP alone fills 88% of the stream.

The sustained workload therefore runs many QPs. Its QP count and frame size
are printed beside its ``tx_beat_pct`` figure, whose goal is 99.0% or more.

Resets and init
---------------

* ``rst_n`` (active low, synchronous to ``core_clk``) resets both clock
  domains through the reset tree. Its minimum length and the cycle of each
  branch are given in `Resets <resets.rst>`__. A hardware reset in
  mid-packet cuts the TX frame, since the MAC is reset with the block, and
  loses any AXI transfer in flight.
* CTRL bit 1 starts the soft reset, which resets the ``core_clk`` logic alone
  in order: grants stop, the builder finishes every frame already started and
  drains its skid buffer, a waiting QP state fetch is answered with SLVERR,
  then the ``core_clk`` units are reset and the memories initialized again.
  The RW registers keep their values; the counters, the interrupt status,
  the last fetched QP state words and ``now`` are cleared. The drain waits
  for the MAC, so while ``tx_axis_tready`` stays low only ``rst_n`` ends the
  sequence.
* There is no reset of the ``cfg_clk`` domain alone.
* No port accepts a transfer while the logic behind it is in reset. While
  ``rtg_regs`` is in reset the AXI4-Lite ready outputs stay low. During a
  soft reset the accesses that need ``core_clk`` logic (QP_RATE0 read,
  TIME_BASE write, IRQ_STATUS write) are answered SLVERR with no effect until
  STATUS.ready rises.
* After any reset the parser discards every beat up to and including the
  next ``tlast``, so the first frame after a reset is lost even when the
  reset ended between frames.
* After any reset each bank writes every word of its memories, one word a
  cycle. A rate bank first starts its reciprocal unit on RATE_MAX and ends
  151 cycles after its reset, at either ``NUM_BANKS``. STATUS.ready rises
  when the last bank has finished. Until then no grant is made, no QP state
  read is served, and RX events wait in the event queue.

Rate word init: Rc and Rt at RATE_MAX, alpha 1023, ``next_time`` 0,
``cycles_per_byte`` of RATE_MAX, counts and timers 0, ``gap_stale`` clear.
Tracker word init: every field 0.

Go-back-N protocol checking
---------------------------

The replay rules are checked in Murphi (rumur) by two models at the smallest
size at which requests collide. ``make model`` runs them outside CI. Their
sizes, run times and what they leave out are in
`Go-back-N tracker <tracker.rst>`__.

* The message model holds the tracker, the packets waiting in the block
  behind a MAC that may stall for any time, a link that may drop and
  duplicate, and a RoCE responder that answers a duplicate with its newest
  PSN. It checks that every packet is delivered once, in order, with its own
  data, and that a QP whose packets all arrive is never stopped. Its timeout
  fires only when the QP has sent since its last rewind and none of its
  packets waits in the block, as the RTL's does, and only on empty links.
* The pipeline model runs one tracker bank cycle by cycle with its slots,
  send FIFO, forwarding, state reads, the sweep's held bit and the
  scheduler's window bits and credits. It compares every write-back with the same operations applied in
  issue order.

What they found, and what had to be decided:

* A tracker that keeps only the unacked and the next PSN stops a healthy QP
  after a rewind (design review R2-1). The stored ``sent_offset`` fixes it.
* A timeout that fires with no send since the last rewind stops a QP after a
  single loss. A timeout therefore counts only after such a send. The retry
  timer restarts at the first send after a rewind and stands still while the
  QP has sent nothing since, so a QP is stopped only by RETRY_LIMIT timeouts
  in a row, each a full RETRY_TIMEOUT after a send that went unanswered.
* A timer that runs while a granted packet waits behind ``tx_axis_tready``
  stops a QP whose packets all arrive, in a stall of RETRY_LIMIT timeout
  periods. The timer therefore stands still while any packet of the QP waits
  in the block, from its grant until the MAC takes its last beat.
* A NAK does not count toward the retry limit.
* The forwarding as designed passed. With any one forward path removed the
  pipeline model fails within 12 cycles.

Each counterexample is a case of tests/unit/gbn.

Figures and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured by
     - Result so far
   * - Beats moved over cycles, sustained workload
     - 99.0% or more
     - bench run ``+test=workload`` (``FIGURE tx_beat_pct``)
     - 100.00 printed by a run that then failed, not accepted (see the `Verification plan <verification_plan.rst>`__)
   * - CNP at the RX port to new rate at the scheduler
     - 9 cycles or fewer without contention
     - tests/unit/rx (pin registers to ``cnp_valid``), tests/unit/rate_bank (``cnp_valid`` to ``rate_update_valid``), the assertions in parser and bank, bench run ``+test=reaction`` (end to end from the RX port, ``FIGURE cnp_cycles``)
     - 2 cycles from the pin registers to ``cnp_valid`` (tests/unit/rx); 4 or 5 cycles in the bank (tests/unit/rate_bank); 9 cycles from the RX port with the odd-slot wait and 8 without, printed by the bench run ``+test=reaction`` of ``make function`` on the change that takes CNPs from the parser's stage 2 (``FIGURE cnp_cycles 9``); the sign-off rows of the earlier miss are still in ``signoff/pending``
   * - Grant
     - one per cycle, from registered state
     - tests/unit/scheduler; tests/unit/scheduler/timing (unplaced); setup slack of the grant paths in the placement timing report
     - 1,024 grants in 1,024 cycles (tests/unit/scheduler); worst register path 578.3 ps, +486.4 ps setup slack at SS with ideal wires and clock (tests/unit/scheduler/timing on commit 8ceeb72); at global route, -21.8 ps on the credit loop in run R14 and +47.3 ps on the scheduler in trial S1 (commit 8ceeb72); routed: -15.4 ps in run R14, before that commit
   * - Init
     - STATUS.ready after every word is written
     - tests/unit/rate_bank, tests/unit/gbn, bench run ``+test=resets``
     - 151 cycles after reset in the rate bank (tests/unit/rate_bank)
   * - Cells
     - about 50,000
     - the synthesized netlist (sign-off ``size`` check)
     - 143,801 at ``NUM_BANKS = 4`` (`Area at the first full synthesis`_)
   * - Setup and hold, both modes
     - no negative slack
     - sign-off ``slack`` check, SS and FF, extracted parasitics
     - not yet run
   * - Static IR drop
     - 3% or less on each supply rail, that is on each net (``VDD`` and
       ``VSS``), at its worst point, not on each M1 rail
     - sign-off ``ir`` check on the workload's activity, fed at the bump pads;
       our IR probe until the sign-off gives a figure
     - R15: no sign-off figure, since ``ir`` does not run on the locked
       limits; our probe on R15's final database 2.75% on ``VDD`` and 2.81% on
       ``VSS``
   * - SLVT cells
     - 32% or less
     - project script on the final netlist
     - not yet run
   * - Power straps
     - 25% or less of M6 and of M7 tracks, over the core less the keep-out
     - floorplan check ``straps_M6`` and ``straps_M7`` on the final database
       (*Floorplan*, section Strap track share)
     - R15: 23.9% of M6 and 23.9% of M7
   * - Layers above M7
     - no geometry on V7, M8, V8 or M9
     - project script on the GDS
     - not yet run

Area at the first full synthesis
--------------------------------

The first synthesis of the whole design at ``NUM_BANKS = 4`` (flow synthesis
with ``SYNTH_ARGS = -noabc``, before scan) gives 143,801 standard cells,
17,171 of them flops, in 17,793 um2, plus 3,371 um2 of macros. That is 2.9
times the planned 50,000 cells and 2.4 times the planned 7,400 um2, beyond
the 2x that the estimate allowed. ABC maps the logic with or without
``-noabc``, which only skips Yosys's generic ABC pass ahead of the mapping to
cells. On the RTL of run R7 (``NUM_BANKS = 2``), synthesis without it gave
119,043 cells in 18,305 um2 against 121,376 in 18,526 um2, with 143 ps of worst
``core_clk`` slack at synthesis against 200 ps, so the setting stays and
explains under 2% of the count. The units take:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Area (um2)
   * - Rate banks, with reciprocal units and macro wrapper logic
     - 4
     - 6,527
   * - Packet builder (queue, header, PRBS, ICRC, skid buffer)
     - 1
     - 3,547
   * - Scheduler
     - 1
     - 2,358
   * - Event queue
     - 1
     - 1,521
   * - Go-back-N tracker banks, with macro wrapper logic
     - 4
     - 1,324
   * - Registers
     - 1
     - 1,198
   * - QP state port and counters
     - 1
     - 501
   * - Send merge
     - 1
     - 428
   * - Pin registers, parser, control, time base
     - 1 each
     - 385

At 46% utilization this netlist needs a core of about 260 x 185 um, against
the 185 x 132 um of the plan. ``NUM_BANKS`` = 2 brought it to the outline
below, which is fixed at RTL freeze (commit 913ca92, run P4) from that
netlist: 15,110.1 um2 of standard cells and 3,370.8 um2 of macros at 46%,
1.4:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 242.676 x 173.340 um
   * - Die
     - 246.996 x 177.660 um
   * - Keep-out, a square in the south-east corner out to the die edge
     - side 43.470 um

Which of these have been run, and with what result, is kept in the runs
table and in the `Verification plan <verification_plan.rst>`__.
