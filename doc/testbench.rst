Testbench
=========

``tb/rtg_tb.sv`` is the sign-off testbench of ``rtg``. It is written from the
specification (ports and registers, packet formats, units, and the rate bank,
RX parser, packet builder, registers and resets notes), not from the RTL. It
instantiates the design once as ``dut`` with its default parameters, drives
only the top-level ports, uses no DPI and writes no files. Its include files
are ``tb/rtg_tb_packets.svh`` (CRC-32, PRBS31, frame builders),
``tb/rtg_tb_axil.svh`` (AXI4-Lite master and QP state fetch) and
``tb/rtg_tb_runs.svh`` (the runs).

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS``, or with
``BENCH FAIL`` after at most 30 failure lines. Every run has a watchdog in
``core_clk`` cycles. ``+period_ns`` sets the ``core_clk`` period; ``cfg_clk``
has twice the period with rising edges aligned. ``+seed`` sets the random
seed (default 1).

Build and run
-------------

We build with Verilator from the repository root::

    verilator --binary --timing -Wno-fatal --top-module rtg_tb -Itb \
      rtl/rtg_pkg.sv rtl/*.sv sim/*.sv \
      /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      tb/rtg_tb.sv
    obj_dir/Vrtg_tb +test=workload +period_ns=1.111

The bench reads ``tests/cases/prbs_vectors.txt`` and
``tests/cases/tx_frame_vectors.txt`` at the start of every run and fails when
either is missing or disagrees with its own CRC-32, PRBS31 and frame builder.
Both are written by ``tests/cases/bench_vectors.py``, which computes them with
its own code (the ICRC through ``zlib.crc32``) and asserts that they equal the
frames of ``model/packet.py``. The CRC-32 check value of "123456789"
(0xCBF43926) is checked as well.

Peer model
----------

The bench is the remote RoCE responder and the MAC on both streams.

* Every TX beat is taken at ``tx_axis_tvalid`` and ``tx_axis_tready``. A beat
  held under a low ready must not change or lose ``tvalid``. ``tkeep`` must be
  all ones before the last beat and contiguous from lane 0 on it.
* Every frame is rebuilt byte for byte from the register values, the QP in
  the UDP source port and the BTH PSN: Ethernet, tag, IPv4 with its checksum,
  UDP, BTH, RETH, the PRBS payload and the ICRC. The payload length must be
  the one PAYLOAD_LENGTH allows, and the tag must match VLAN[16].
* PSN order per QP: the first PSN after a reset is 0; a new PSN is the next
  one; a lower PSN is a resend, continuing the last one or going back only
  after a NAK reached the RX port or a retry timeout can have expired, and
  never past the PSN the responder expects. A resend must carry the same
  length and ICRC as the first send. A new PSN may not leave more than WINDOW
  packets above the newest ACK delivered.
* The responder acknowledges every in-order packet with an ACK of its PSN,
  answers a duplicate with an ACK of its newest PSN, and answers the first
  packet past a gap with one NAK of the PSN it expects. Responses reach the
  RX port 100 cycles after the packet ends. A run can make the wire lose
  packets (``peer_drop``), lose ACKs and NAKs (``peer_ack_drop``) or make the
  responder silent (``peer_silent``) per QP.
* RX frames are built from the register values, tagged or untagged, and can
  be cut, padded, flagged with ``tuser``, preceded by idle cycles or split by
  an idle cycle. The bench keeps the expected RX_FRAMES, RX_ACKS, RX_NAKS,
  RX_CNPS and RX_DROPPED, and its own TX frame and resend counts, and compares
  them with the counters at the end of each phase. After each reset it sends
  one frame that the parser must discard.
* AXI4-Lite handshakes are sampled 50 ps before a ``cfg_clk`` edge and driven
  50 ps after it. A monitor fails a run if ``bvalid``, ``bresp``, ``rvalid``,
  ``rdata`` or ``rresp`` change before the handshake.
* ``+corrupt_beat=N`` flips bit 0 of the N-th accepted TX beat inside the
  bench. It is not a sign-off run; it shows that the frame check fails.

Runs
----

The sign-off command runs each entry below once, with ``+period_ns=1.111``
added last. Cycles and seconds are from the local run listed under Results.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10

   * - Run
     - What it checks
     - Cycles
     - Seconds
   * - ``+test=workload``
     - 64 QPs at RATE_MAX, payload 4096 (4170-byte frames, 66 beats), ``tx_axis_tready`` high; beats moved over cycles in a 30,000-cycle window after 5,000 cycles of start-up (``FIGURE tx_beat_pct``, goal 99.0); QP 7 keeps RATE_MAX; every QP sends; counters
     - see Results
     - see Results
   * - ``+test=cnp``
     - Three cuts on each of four idle QPs, bit-exact (Rc, Rt, alpha, cycles per byte, stages, count, stale bit, floor at RATE_MIN); alpha decay, fast recovery and additive increase followed fetch by fetch against the arithmetic; hyper increase after sends raised the byte stage; packet count on TX before and after a cut against the gap of the fetched cycles per byte; two rounds of CNPs to 48 QPs of bank 0 at spread offsets while they increase every visit, after which every QP must be fresh with the exact reciprocal
     - see Results
     - see Results
   * - ``+test=replay``
     - Lost packets answered by NAK, three lost in a row, lost ACKs and a silent responder recovered by timeout, duplicates answered with the newest PSN, WINDOW reached exactly, retry limit with IRQ_STATUS[0], ``irq``, QPS_STOPPED and the stopped bit, healthy QPs not stopped, W1C, stale ACK and NAK PSNs at the 24-bit wrap boundary leave the tracker word unchanged
     - see Results
     - see Results
   * - ``+test=backpressure``
     - 16 QPs, payload 300, VLAN tag on TX and RX; ``tx_axis_tready`` random at 50% with stretches of 40 to 400 cycles low, then held low for 3,000 cycles; every beat checked, every packet delivered in order
     - see Results
     - see Results
   * - ``+test=rxframes``
     - Tagged and untagged ACK, NAK and CNP; every drop rule (MAC, ethertype, version, IHL, MF, offset, protocol, IP, port, opcode, syndrome, QP above the range and below the base); frames cut by ``tkeep``, a one-beat CNP, a padded ACK, ``tuser``, idle cycles inside a frame; IRQ_STATUS[2] and ``irq``; 128 back-to-back one-beat and two-beat events; counters, STALE_ACKS and EVENTS_DROPPED exact
     - see Results
     - see Results
   * - ``+test=registers``
     - Reset values, RW fields, RO writes answered OKAY and dropped, every ``wstrb``, unmapped addresses with SLVERR, address bits 1:0, the three AW and W orders with late ``bready`` and ``rready``, PAYLOAD_LENGTH range and refusal while enabled, TIME_BASE load and wrap, dropped-frame counter and interrupt at 8 phases, W1C against a new event, IRQ_ENABLE masking, QP state after init in each bank
     - see Results
     - see Results
   * - ``+test=resets``
     - ``rst_n`` at its minimum of two cycles in mid-traffic inside an RX frame (twice, one cycle apart), the first AXI write after it, reset values; soft reset in mid-frame with ``tx_axis_tready`` low and a QP_RATE0 fetch issued with it (twice, one ``cfg_clk`` cycle apart), open frame finished, no new frame, counters cleared, registers kept; a hardware reset ending a soft reset stuck in its drain; clean traffic after each
     - see Results
     - see Results
   * - ``+test=overload``
     - 120 back-to-back ACK and NAK events to one tracker bank (stale plus dropped equals sent, IRQ_STATUS[1], ``irq``); an ACK flood under traffic with a lost packet recovered by timeout; 64 CNPs to one rate bank under 2-beat sends with a QP state read pending (all cut, read latency printed, TX keeps moving); QPs at 1,500 Mb/s after a soft reset with RATE_MAX lowered, packet spacing and count against the gap
     - see Results
     - see Results

Review findings and their checks
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Finding
     - Case
     - Run and check
   * - DR-1
     - Same-QP operations 4 cycles apart
     - Not targeted at the ports. The bench has no control of slot timing; ``+test=overload`` (incast under 2-beat sends) and ``+test=workload`` mix sends, CNPs and sweeps on one QP, and the exact step checks of ``+test=cnp`` would show a lost write, but no run counts the distances seen.
   * - DR-2
     - Late increase write over a younger cut
     - ``+test=cnp``: CNPs to 48 QPs at spread offsets while every visit increases; every word must end fresh with the exact reciprocal and Rc within one of Rt
   * - DR-3
     - CNP incast starves CNPs or state reads
     - ``+test=overload``: 64 CNPs to one rate bank under 2-beat sends with a QP_RATE0 read pending; all 64 QPs cut, read answered, TX moving
   * - DR-4
     - One-cycle pulses lost at ``cfg_clk``
     - ``+test=registers``: dropped frames at 8 phases, each counted once and raising IRQ_STATUS[2] and ``irq``; ``+test=rxframes``: back-to-back events counted exactly
   * - DR-5
     - Soft reset in mid-frame breaks TX and AXI
     - ``+test=resets``: soft reset with a frame open and ``tx_axis_tready`` low, fetch issued with it; hardware reset inside an RX frame
   * - DR-6
     - Static IR drop
     - Not a bench check; ``+test=workload`` gives the activity for the sign-off ``ir`` check
   * - DR-7
     - Sweep re-arms a QP just granted
     - ``+test=overload``: slow QPs, closest spacing must be at least the gap less one sweep period, count against the gap
   * - DR-8
     - Next-eligible time wraps on an idle QP
     - Not run by the bench (see Not covered)
   * - DR-9
     - One QP cannot fill the line with small frames
     - ``+test=workload`` prints its QP count and frame size beside ``tx_beat_pct``
   * - DR-10
     - Macro channel too narrow
     - Not a bench check
   * - R2-1
     - ACKs above the next PSN after a rewind
     - ``+test=replay``: lost ACKs and timeouts, duplicates answered with the newest PSN, healthy QPs never stopped
   * - R2-2
     - Gaps stale after a PAYLOAD_LENGTH change
     - ``+test=cnp``: spacing after a cut at payload 1024 set after init
   * - R2-3
     - CNP during a reciprocal
     - ``+test=cnp``, as DR-2
   * - R2-4
     - Two-beat CNP latency
     - Not measured at the ports (see Not covered)

Not covered
-----------

* CNP latency of 9 cycles. The bench checks that the rate changes and that
  the spacing on TX follows the new gap, but it does not time the cut
  against a grant. The rate bank note states that a CNP that waits for the
  odd slot reaches the grant in cycle 10.
* PSN wrap at 2^24. No register loads a PSN, and 2^24 packets do not fit in
  the run budget. The bench sends stale ACK and NAK PSNs on both sides of the
  wrap boundary instead.
* DR-8 (next-eligible floor after a long idle or a TIME_BASE load of half the
  wrap) and the same-QP distances of DR-1 are not run by the bench.
* A hardware reset during a QP state fetch: the bench's AXI master cannot
  abandon a transfer, so the fetch cases are run with the soft reset only.
* Soft reset with CTRL.enable kept at 1: the bench clears enable in the same
  write, so that its responder can restart at PSN 0 before the first new
  frame.
* Resets are placed at two offsets each, not at every cycle of a crossing.

Results
-------

Sign-off bench run on commit 7d17883 (``signoff run signoff/rtg.toml --only
lock,design,bench``, 172 s with the Verilator build):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``+test=workload``
     - pass; ``FIGURE tx_beat_pct 100.00`` (64 QPs, 4,170-byte frames)
   * - ``+test=cnp``
     - pass
   * - ``+test=replay``
     - pass
   * - ``+test=backpressure``
     - pass
   * - ``+test=rxframes``
     - pass
   * - ``+test=registers``
     - pass
   * - ``+test=resets``
     - fail: an AXI write to 0x03C right after a two-cycle ``rst_n`` gets no write response
   * - ``+test=overload``
     - pass

Misses
------

* ``+test=resets``: the write is taken at the ``cfg_clk`` edge that resets
  ``rtg_regs``. The AW, W and AR readies are registers and are still high at
  that edge, so the transfer is lost and no B response follows. This breaks
  the rule that no port accepts a transfer while the logic behind it is in
  reset. Gating the readies with the reset would put a ``core_clk``-launched
  path onto a ``cfg_clk`` output with 1,000 ps of output delay, so the fix
  is to clear the readies one ``cfg_clk`` edge before the reset reaches
  ``rtg_regs``. It is listed in ``signoff/pending``.
* Four earlier failures were bench stimulus errors, fixed in the bench: the
  ``cnp`` spacing case ran with DCQCN_BYTES at 1, so every sweep visit
  increased the rate again (the run now holds the byte stage off and checks
  that the cut is seen); the ``cnp`` increase case expected Rc within one of
  Rt while RATE_AI kept raising Rt (RATE_AI is now 0 for the wait); the
  ``resets`` frame count did not allow the frame already started when stop
  rose, which the packet builder note allows; the ``overload`` flood began
  with a NAK of PSN 0 that acknowledges nothing and is not stale by the
  tracker's rule.
* ``+test=cnp``, hyper increase: with a rate period of 16 visits the timer
  stage reached only 1, so hyper increase is not reached.
* The fixed ``+1`` frame limit and the overload flood were not rerun as
  seen-to-fail checks after the fixes.

Self-checks seen to fail
------------------------

* A changed byte in ``tests/cases/tx_frame_vectors.txt`` and a changed byte
  in ``tests/cases/prbs_vectors.txt`` each made the run print ``BENCH FAIL``
  with the frame field or PRBS byte that differed.
* The ``cnp`` cut check failed with DCQCN_BYTES left at 1 ("QP 50 not cut by
  its CNP").
* ``+corrupt_beat`` was not run on the RTL yet.
