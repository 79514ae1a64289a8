Units and internal interfaces
=============================

This note fixes the module boundaries of ``rtg``. Every unit is one module in
``rtl/NAME.sv`` and uses the types of ``rtg_pkg``. Every port below is on
``core_clk`` unless marked. Every reset is synchronous and active high
(``reset``), driven by its own register of the reset tree in ``rtg_control``.
A valid with no ready below is a credit interface: the sender never sends
without a credit, and the receiver never drops.

Common rules
------------

* QP ``q`` belongs to rate bank ``q % NUM_BANKS`` at local index
  ``q / NUM_BANKS`` and to tracker bank ``q % 4`` at local index ``q / 4``.
* ``now`` is the 24-bit time base from ``rtg_timebase``, in ``core_clk``
  cycles. Times compare by the sign of their 24-bit difference.
* Configuration arrives as ``config_t`` from ``rtg_regs`` in the ``cfg_clk``
  domain. Each consumer registers the fields it uses in one ``core_clk``
  stage before use. Because the clocks are synchronous 2:1, this path is
  timed at one ``core_clk`` period and needs no synchronizer.
* ``ready`` from ``rtg_control`` is high once every memory is initialized and
  no soft reset runs. Units that own memories initialize them right after
  their reset and raise ``init_done``.
* Each memory is ``rtg_sram_128x64`` (wrapper of ``fakeregfile_128x64``).
  Read data is valid in the cycle after ``read_enable``. A read and a write
  of one address in the same cycle return the new write data.
* Clock gates are ``rtg_clock_gate`` (wrapper of ``ICGx1_ASAP7_75t_R``) with
  the test enable on ``scan_enable``.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Job
   * - ``rtg``
     - 1
     - Top: wiring only, plus pin registers
   * - ``rtg_control``
     - 1
     - Pin reset register, reset tree, soft reset sequence, ``ready``
   * - ``rtg_timebase``
     - 1
     - ``now`` counter, loadable from TIME_BASE
   * - ``rtg_rx_parser``
     - 1
     - First-beat parse, one event per cycle at tlast
   * - ``rtg_event_queue``
     - 1
     - CNP pending bits per rate bank, ACK/NAK queue of 8 per tracker bank
   * - ``rtg_rate_bank``
     - NUM_BANKS
     - Rate state, DCQCN, send updates, sweep, reciprocal
   * - ``rtg_reciprocal``
     - NUM_BANKS
     - Cycles per byte from a rate, inside each rate bank
   * - ``rtg_gbn``
     - 4
     - Go-back-N tracker bank
   * - ``rtg_send_merge``
     - 1
     - Merges the four tracker banks' sends into the builder
   * - ``rtg_scheduler``
     - 1
     - Eligible vectors, credits, one-cycle round-robin grant
   * - ``rtg_packet_builder``
     - 1
     - Headers, PRBS payload, ICRC, TX stream with skid buffer
   * - ``rtg_regs``
     - 1
     - AXI4-Lite slave and registers (``cfg_clk``)
   * - ``rtg_state_port``
     - 1
     - QP state fetch and counters on the ``core_clk`` side
   * - ``rtg_sram_128x64``
     - 12
     - Macro wrapper with same-address write forwarding
   * - ``rtg_clock_gate``
     - per bank
     - ICG wrapper

Signals between units
---------------------

RX parser to event queue

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``event_valid``
     - 1
     - One event this cycle
   * - ``event_kind``
     - 2
     - ``EVENT_ACK``, ``EVENT_NAK`` or ``EVENT_CNP``
   * - ``event_qp``
     - 9
     - Local QP
   * - ``event_psn``
     - 24
     - BTH PSN (ACK, NAK)
   * - ``cnp_early_valid``, ``cnp_early_qp``
     - 1, 9
     - Accepted CNP and its local QP from stage 2, one cycle ahead of the event register
   * - ``frame_seen``, ``frame_dropped``
     - 1 each
     - Counter pulses

Event queue to rate bank ``b`` (handshake): ``cnp_valid[b]``,
``cnp_qp[b]`` (local index), ``cnp_ready[b]``. The bank raises
``cnp_ready`` in the cycle in which it issues the CNP's read. The pending bit
is cleared in that cycle; a CNP for the same QP in that cycle sets it again.
The queue takes CNPs from ``cnp_early_*`` and ACK and NAK events from the
event register. When the bank has no pending bit and its output register is
free, a CNP loads the output register on the edge that loads the event
register (bypass), so ``cnp_valid`` is high in the cycle in which
``event_valid`` is.

Event queue to tracker bank ``t`` (handshake): ``ack_valid[t]``,
``ack_nak[t]``, ``ack_qp[t]`` (local index), ``ack_psn[t]``,
``ack_ready[t]``. ``event_dropped`` pulses for a lost ACK or NAK.

Scheduler to rate bank ``b`` (credit, 6 per bank): ``send_valid[b]``,
``send_qp[b]`` (local index). The bank returns ``send_credit[b]`` for one
cycle when the send leaves its buffer for the read slot.

Rate bank ``b`` to scheduler: ``rate_update_valid[b]``,
``rate_update_qp[b]`` (local index), ``rate_update_eligible[b]`` (set or
clear the rate bit), ``rate_update_send[b]`` (this is a send's write-back,
which clears the QP's rate-pending bit).

Scheduler to tracker bank ``t`` (credit, 4 per bank): ``track_send_valid[t]``,
``track_send_qp[t]`` (local index). The credit comes back from
``rtg_send_merge`` as ``track_send_credit[t]`` when that bank's packet moves
on to the builder.

Tracker bank ``t`` to scheduler: ``window_update_valid[t]``,
``window_update_qp[t]``, ``window_update_eligible[t]``,
``window_update_send[t]`` (clears the QP's track-pending bit).

Tracker bank ``t`` to send merge: ``packet_valid[t]``, ``packet_qp[t]``
(global, 9 bits), ``packet_psn[t]``, ``packet_resend[t]``. A FIFO of 4 per
bank in the merge always has room, because the bank holds at most 4 credits.

Send merge to builder (credit, 8): ``packet_valid``, ``packet_qp``,
``packet_psn``. The builder returns ``packet_credit`` to the scheduler for
one cycle when it takes a packet from its grant queue.

Builder to tracker banks: ``departure_valid``, ``departure_bank`` (the QP's
low two bits), one cycle after the MAC takes a frame's last beat. Each bank
takes the departures of its own frames.

Tracker banks to counters: ``stale_ack``, ``timeout``, ``qp_stopped``
pulses; builder: ``tx_packet``, ``tx_resent`` pulses (from the merge).

Scheduler: ``grant_enable`` from ``rtg_control`` (high when ``ready``,
CTRL.enable and no soft reset) and ``qp_active[511:0]`` from the registers
(one register stage). It grants ``active & rate & window & ~rate_pending &
~track_pending`` with credits at the QP's rate bank, its tracker bank and the
builder. A grant sets both pending bits and clears the rate and window bits.
While a pending bit is set, sets of the matching bit are ignored; a clear
always acts. A send write-back updates its bit and clears its pending bit in
the same cycle.

QP state port: ``rtg_regs`` holds ``state_request`` (toggle) and
``state_qp``; ``rtg_state_port`` passes ``state_valid`` (level, until
``state_ready[b]`` or ``state_track_ready[t]``) to the owning banks, collects
``state_rate_word`` (128) and ``state_track_word`` (64), and answers with a
toggle ``state_done`` and ``state_error`` (set when a soft reset ended the
fetch). Counters live in ``rtg_state_port`` as ``core_clk`` registers and are
read by ``rtg_regs`` as stable levels.

Builder: ``tx_idle`` (no frame open, skid buffer empty) to ``rtg_control``.

Memories and init
-----------------

Each rate bank holds ``512 / NUM_BANKS`` words of 128 bits in
``2 * 4 / NUM_BANKS`` macros (high and low halves). Each tracker bank holds
128 words of 64 bits in one macro. After its reset each bank writes every
word in 128 cycles (256 at ``NUM_BANKS = 2``) with the init values below and
then raises ``init_done``.

.. list-table::
   :header-rows: 1

   * - Word
     - Init value
   * - Rate
     - current and target rate RATE_MAX, alpha 1023, next time 0, cycles per byte of RATE_MAX, counts and timers 0, gap not stale
   * - Tracker
     - unacked PSN 0, offsets 0, timer 0, retry count 0, not stopped
