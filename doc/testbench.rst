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
added last. Cycles and seconds are those of the run listed under Results.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10

   * - Run
     - What it checks
     - Cycles
     - Seconds
   * - ``+test=workload``
     - 64 QPs (8i + i mod 8, four in each group of 32 and every residue) at RATE_MAX, payload 4096 (4170-byte frames, 66 beats), ``tx_axis_tready`` high; beats moved over cycles in a 30,000-cycle window after 5,000 cycles of start-up (``FIGURE tx_beat_pct``, goal 99.0); QP 7 keeps RATE_MAX; every QP sends, and the packet counts of the 64 QPs differ by at most 2 (round-robin share); counters
     - see Results
     - see Results
   * - ``+test=cnp``
     - Three cuts on each of four idle QPs, bit-exact (Rc, Rt, alpha, cycles per byte, stages, count, stale bit, floor at RATE_MIN); alpha decay, fast recovery and additive increase followed fetch by fetch against the arithmetic; hyper increase after sends raised the byte stage; packet count on TX before and after a cut against the gap of the fetched cycles per byte; two rounds of CNPs to 48 QPs of bank 0 at spread offsets while they increase every visit, after which every QP must be fresh with the exact reciprocal
     - see Results
     - see Results
   * - ``+test=reaction``
     - CNP reaction without contention in both rate banks: QPs 40 to 47 (four in each bank) cut four times to a gap of 36 cycles for 126-byte frames, then each sends alone and gets one CNP in its wait after a burst, the first beats falling in each phase of the cycle count modulo 4. The grant is taken as the QP's next TX frame less the send path of 12 cycles, and of the two phases of one parity the smaller is kept, since only one of them can meet the tracker's sweep slot. Prints ``FIGURE cnp_cycles`` (the worst over banks and parities) and fails above 9; counters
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
     - Tagged and untagged ACK, NAK and CNP; every drop rule (MAC, ethertype, version, IHL, MF, offset, protocol, IP, port, opcode, syndrome, QP above the range and below the base); frames cut by ``tkeep``, a one-beat CNP, a padded ACK, CNPs of three and four beats whose last beat is shorter than a two-beat CNP needs (accepted), ``tuser``, idle cycles inside a frame; IRQ_STATUS[2] and ``irq``; 128 back-to-back one-beat and two-beat events; counters, STALE_ACKS and EVENTS_DROPPED exact
     - see Results
     - see Results
   * - ``+test=registers``
     - Reset values, every RW field written with ones and then zeros in two halves by ``wstrb`` (0101 and 1010, so each byte lane is seen both written and held), RO writes answered OKAY and dropped, every ``wstrb``, unmapped addresses with SLVERR, address bits 1:0, the three AW and W orders with late ``bready`` and ``rready``, PAYLOAD_LENGTH range and refusal while enabled, TIME_BASE load and wrap, dropped-frame counter and interrupt at 8 phases, W1C against a new event, IRQ_ENABLE masking, QP state after init in each bank
     - see Results
     - see Results
   * - ``+test=resets``
     - ``rst_n`` at its minimum of two cycles in mid-traffic inside an RX frame (twice, one cycle apart), the first AXI write after it, reset values; soft reset in mid-frame with ``tx_axis_tready`` low and a QP_RATE0 fetch issued with it (twice, one ``cfg_clk`` cycle apart), open frame finished, no new frame, counters cleared, registers kept; a hardware reset ending a soft reset stuck in its drain; clean traffic after each
     - see Results
     - see Results
   * - ``+test=overload``
     - 120 back-to-back ACK and NAK events to one tracker bank (stale plus dropped equals sent, IRQ_STATUS[1], ``irq``); an ACK flood under traffic with a lost packet recovered by timeout; 64 CNPs to one rate bank under 2-beat sends with a QP state read pending (all cut, read latency printed, TX keeps moving); eight QPs of both rate banks at 1,500 Mb/s after a soft reset with RATE_MAX lowered, each with its closest spacing at least the gap less one sweep period and its span within one sweep period and one gap of the count times the gap
     - see Results
     - see Results
   * - ``+test=pacing``
     - WINDOW 1 with ACKs 3,000 cycles late: blocks of eight QPs of one tracker bank activated together, every one of the 512 QPs sends exactly one packet; then RATE_MAX 3,544 Mb/s (gap 256 cycles, 2-beat frames) with 64 QPs of one tracker bank active at a time for 4,000 cycles, every QP's count between (active cycles less one sweep period) / gap less 1 and (active cycles plus two sweep periods) / gap plus 2; STALE_ACKS and TIMEOUTS 0; counters
     - see Results
     - see Results
   * - ``+test=incast``
     - Same-QP distances (DR-1): alpha decayed to 1, then four rounds of four QPs (one in each macro pair of each rate bank) sending 2-beat frames back to back while 48 CNPs reach them 12 to 22 cycles apart; each QP's Rc, Rt, alpha, cycles per byte, stale bit and stages must equal its fetched state before the round with every cut applied. Then one CNP to each of the 512 QPs in a random order, back to back, one rate bank at a time while four QPs of that bank send 2-beat frames, every word bit-exact after one cut; then an increase on every visit with RATE_AI at 0, after which every QP must be fresh with the exact reciprocal, Rt at RATE_MAX and Rc within one of it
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
     - ``+test=incast``: 192 CNPs to 16 QPs that send back to back, in every macro pair of both banks, with the final words bit-exact. The bench has no control of slot timing and does not count the distances seen, so the pairs are drawn by chance.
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
     - ``+test=overload``: eight slow QPs, closest spacing at least the gap less one sweep period, span against the count. The race needs a grant inside a sweep's few-cycle read-to-write window, so a run of about 50 packets per QP meets it by chance only.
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
     - ``+test=reaction``: 74-byte CNPs to a QP of each rate bank at every phase, timed from the RX port to the grant (``FIGURE cnp_cycles``)

Not covered
-----------

* The grant that follows a CNP is not visible at the ports, and the bench
  may not reach inside ``dut``. ``+test=reaction`` therefore counts back the
  send path of 12 cycles from the specification's Send path table, which has
  not been measured at the ports on its own. A send path longer by more than
  the tracker's sweep slot would make the pair check fail; one shorter by the
  same amount in every phase would lower the figure unseen. A scratch copy of
  the bench with probes inside the design, run once at RTL and not kept
  because the bench rules forbid such probes, saw the same grant cycles as
  the run and send paths of 12 and 13 cycles. That copy ran on the RTL before
  commit 4e906f5 and has not been run since.
* The CNP reaction is timed without contention only: no send, QP state read,
  gap write or other CNP waits in the bank. The bench's ``RATE_BANKS`` is set
  by hand to the ``NUM_BANKS`` of ``rtg`` as built (2), since the bench
  cannot read the design's parameters.
* PSN wrap at 2^24. No register loads a PSN, and 2^24 packets do not fit in
  the run budget. The bench sends stale ACK and NAK PSNs on both sides of the
  wrap boundary instead.
* DR-8 (next-eligible floor after a long idle or a TIME_BASE load of half the
  wrap) is not run by the bench. The same-QP distances of DR-1 are drawn by
  chance in ``+test=incast`` and not counted.
* A hardware reset during a QP state fetch: the bench's AXI master cannot
  abandon a transfer, so the fetch cases are run with the soft reset only.
* Soft reset with CTRL.enable kept at 1: the bench clears enable in the same
  write, so that its responder can restart at PSN 0 before the first new
  frame.
* Resets are placed at two offsets each, not at every cycle of a crossing.

Results
-------

Sign-off bench run on the working tree after the mutant work (``signoff run
signoff/rtg.toml --only lock,design,bench --out build/signoff/bench-mut -j
4``). CPU seconds are Verilator's own figure for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - CPU seconds
   * - ``+test=workload``
     - pass; ``FIGURE tx_beat_pct 100.00`` (64 QPs, 4,170-byte frames); 8 to 9 packets per QP
     - 37,589
     - 2.03
   * - ``+test=cnp``
     - pass
     - 57,867
     - 2.77
   * - ``+test=replay``
     - pass
     - 26,651
     - 1.15
   * - ``+test=backpressure``
     - pass
     - 38,503
     - 1.91
   * - ``+test=rxframes``
     - pass
     - 873
     - 0.04
   * - ``+test=registers``
     - pass
     - 11,981
     - 0.31
   * - ``+test=resets``
     - pass
     - 18,299
     - 0.59
   * - ``+test=overload``
     - pass; eight slow QPs sent 50 packets each, closest 430 cycles apart at a gap of 605
     - 44,498
     - 2.24
   * - ``+test=pacing``
     - pass; 15 to 18 packets per QP in 4,000 cycles at a gap of 256
     - 42,619
     - 1.85
   * - ``+test=incast``
     - pass
     - 93,893
     - 2.72

The ten runs took 15.6 CPU seconds together (the bench check's
``rtl_simulation_s``), against the limit of 40. The bench step took 204 s
with the Verilator build. The mutant and coverage runs below used the same
bench with one more declaration, unused, in ``run_pacing``; it was removed
before this bench run.

``+test=reaction`` was added after that run. In the bench run on the working
tree with it (``signoff run signoff/rtg.toml --only lock,design,bench -j
4``, 213 s with the build), the other ten runs passed with the cycle counts
above, and ``+test=reaction`` failed on its limit after 9,615 cycles (0.40
CPU seconds; ``rtl_simulation_s`` 13.5 for the eleven runs). It printed
``FIGURE cnp_cycles 10``. The bench check takes no figure from a run that
fails, so ``bench_cnp_cycles`` stayed unset. The probe copy named under Not
covered showed the CNPs of phases 0 and 2 waiting one cycle for the odd
slot. Built by hand against R6's final netlist as the gatesim check flattens
it, the bench compiled and ``+test=reaction`` gave the same values from a
random start (seed 2) and from all ones, failing the same way.

Run R9, the whole sign-off run on commit e15a26b, still had that RTL. Its
``+test=reaction`` printed ``FIGURE cnp_cycles 10`` with the same values and
failed, so its bench check failed on that run alone and its coverage and
mutants checks stopped on it. Its gatesim check passed 20 of 22 items and
failed only ``+test=reaction``, on the synthesized and on the final netlist
from every start (seeds 1 to 3 and all ones), with 10 cycles.

Commit 4e906f5 takes a CNP into the event queue from the parser's stage 2,
so ``cnp_valid`` reaches the rate bank one cycle earlier. On that RTL, ``make
bench SIGNOFF_JOBS=4`` in a clean clone passed all eleven runs (bench check
184 s, ``rtl_simulation_s`` 17.7) with ``bench_cnp_cycles`` 9 and
``bench_tx_beat_pct`` 100. The cycle counts equal those of the table above
except ``+test=overload`` (44,496) and ``+test=incast`` (93,883), and
``+test=reaction`` took 9,615 cycles. The bench check, and in ``make
function`` (below) the coverage and mutants checks as well, each failed on
one item alone: its ``signoff/pending`` row from the reaction miss, which no
longer failed and had to be removed. Commit fb342dd removed those rows
after these runs.

The values of ``+test=reaction`` in the working tree run (the same in R9) and
in that ``make bench`` run, in cycles from the first beat on ``rx_axis``:

.. list-table::
   :header-rows: 1

   * - Rate bank
     - Phases
     - QPs
     - Before commit 4e906f5
     - Commit 4e906f5
   * - 0
     - 0 and 2
     - 40 and 44
     - 11 and 10, kept 10
     - 8 and 9, kept 8
   * - 0
     - 1 and 3
     - 42 and 46
     - 10 and 9, kept 9
     - 10 and 9, kept 9
   * - 1
     - 0 and 2
     - 41 and 45
     - 11 and 10, kept 10
     - 8 and 9, kept 8
   * - 1
     - 1 and 3
     - 43 and 47
     - 10 and 9, kept 9
     - 10 and 9, kept 9

The worst case is now 9, and 8 without the odd-slot wait.

Misses
------

* ``+test=reaction`` failed on the RTL before commit 4e906f5, in the working
  tree run and in R9 (Results). A CNP that waited for the rate bank's odd
  slot was granted 10 cycles after its first beat was presented on
  ``rx_axis``, one over the limit of 9, and 9 without the wait. The
  specification's CNP path table then started its cycle 0 with the beat
  already in the RX pin registers, one cycle after the port. Since commit
  4e906f5 the run passes with ``FIGURE cnp_cycles 9`` (``make bench``,
  Results), and since commit 68840c5 that table counts from the port.
* The CNP reaction has no margin. Its worst case is exactly the limit of 9,
  so one more cycle anywhere from the RX port to the grant fails the run.
* Gate-level simulation of the RTL of commit 4e906f5 has not run, because it
  needs a new layout run. R9's netlists carry the previous RTL and fail
  ``+test=reaction`` with 10 cycles.
* ``+test=resets`` failed on commit 7d17883: an AXI write taken at the
  ``cfg_clk`` edge that resets ``rtg_regs`` got no B response. The readies
  are now held low from the first edge that samples ``rst_n`` low (commit
  913ca92), and the run passes.
* Four earlier failures were bench stimulus errors, fixed in the bench: the
  ``cnp`` spacing case ran with DCQCN_BYTES at 1, so every sweep visit
  increased the rate again (the run now holds the byte stage off and checks
  that the cut is seen); the ``cnp`` increase case expected Rc within one of
  Rt while RATE_AI kept raising Rt (RATE_AI is now 0 for the wait); the
  ``resets`` frame count did not allow the frame already started when stop
  rose, which the packet builder note allows; the ``overload`` flood began
  with a NAK of PSN 0 that acknowledges nothing and is not stale by the
  tracker's rule.
* Two later failures of ``+test=registers`` were stimulus errors of the
  strobe pass: it leaves RATE_MAX and the DCQCN periods at other values for
  some sweep visits, which moved alpha of QP 325 before the init check and
  slowed QPs 40 to 43 in the PAYLOAD_LENGTH case. The init check now runs
  before the strobe pass, and a soft reset restores the rate words before
  the PAYLOAD_LENGTH case.
* ``+test=cnp``, hyper increase: with a rate period of 16 visits the timer
  stage reached only 1, so hyper increase is not reached.
* The fixed ``+1`` frame limit and the overload flood were not rerun as
  seen-to-fail checks after the fixes.

Mutants
-------

The sign-off mutant check draws 30 mutants over the RTL and 20 more in
control logic, and a run must fail or hang on each. The earlier bench of
eight runs caught 18 of 30 and 9 of 20 (bars 26 and 14). The QP sets, CNP
orders and strobe patterns of the runs above were added for its survivors,
each from a rule of the specification rather than from the mutated line.

The last run (``signoff run signoff/rtg.toml --only mutants --out
build/signoff/mutants-mut -j 4``, 890 s, same draw) caught 26 of 30 (86.7%)
and 15 of 20 in control logic (75%), with mutants 9, 96 and 108 proved
equivalent by the tool. The verdicts below are that run's. The reasons
given for the survivors come from reading the RTL and the runs, and none is
a proof.

.. list-table:: Survivors of the earlier mutant run
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Verdict
   * - 3
     - ``rtg_event_queue.sv:135``, rate bank 0 loses QP 358 as the lowest pending CNP of its group
     - Survives. It shows only when QP 358 is the lowest pending bit of its group of 16 at the moment the search enters that group from a lower one. The random incast of ``+test=incast`` queues CNPs under sends but did not make that case; an order that takes one offset of every group at a time, with ACKs held back, did not either (tried, not kept, and it lost mutant 21). No run makes a chosen QP the lowest pending bit of its group on demand.
   * - 4
     - ``rtg_scheduler.sv:322``, a send write-back never sets QP 171's rate bit
     - Caught by ``+test=pacing``: QP 171 sent 0 packets in its WINDOW 1 block
   * - 11
     - ``rtg_control.sv:162``, ``state_abort`` high through a hardware reset
     - Survives; not observable at the ports. The abort reaches the state port one cycle ahead of that branch's reset, but ``rtg_regs`` has entered its own reset by then and holds the AXI readies low, so no response can carry it.
   * - 17
     - ``rtg_reciprocal.sv:37``, rate bank 1 returns gaps with local QP bit 3 clear
     - Caught by ``+test=incast``: QP 17 still stale after recovery
   * - 18
     - ``rtg_sram_128x64.sv:33``, no same-edge forwarding in the low macro of rate bank 0, pair 1
     - Caught by ``+test=incast``: QP 262 lost a cut while sending (cycles per byte 589, expected 603)
   * - 21
     - ``rtg_event_queue.sv:57``, one bit of the wrap-around group search of rate bank 1
     - Caught by ``+test=incast``: QP 1 cut twice by one CNP
   * - 22
     - ``rtg_scheduler.sv:305``, QP 224 takes the rate updates of every other QP of its bank
     - Caught by ``+test=pacing``: QP 224 sent 76 packets in 4,062 cycles at a gap of 256
   * - 24
     - ``rtg_scheduler.sv:329``, a grant of QP 371 neither clears its window bit nor sets ``track_pending``
     - Survives. The WINDOW 1 blocks of ``+test=pacing`` saw exactly one packet from QP 371, which suggests that the tracker's send update always reaches the window bit before the rate bank re-arms the rate bit. We found no stimulus that lets the QP request inside that gap.
   * - 25
     - ``rtg_rate_bank.sv:196``, one Booth digit of the frame length in rate bank 0, used by the CNP's new gap
     - Survives. For frame lengths with that digit at zero, each cut moves ``next_time`` by a few percent of the new gap. The pacing checks allow a sweep period of jitter. ``+test=reaction`` times the first packet after a cut to the cycle, but only where the cut leaves the next-eligible time passed by about 100 cycles or more, so a few percent of the new gap does not move that packet.
   * - 28
     - ``rtg_scheduler.sv:203``, QP 116 is marked granted with every grant of its group
     - Caught by ``+test=pacing``: QP 116 sent 0 packets in its WINDOW 1 block
   * - 29
     - ``rtg_scheduler.sv:233``, the pointer loses bit 3 of its group
     - Caught by ``+test=workload``: QP 265 sent nothing
   * - 30
     - ``rtg_scheduler.sv:200``, QP 223's grant reaches no bank
     - Caught by ``+test=pacing``: STATUS.tx_idle never set after enable was cleared
   * - 91
     - ``rtg_event_queue.sv:262``, ACK queue of tracker bank 2 always writes entry 0
     - Caught by ``+test=pacing``: STALE_ACKS 1,078, expected 0
   * - 95
     - ``rtg_rx_parser.sv:147``, an idle cycle inside a frame sets ``awaiting_second``
     - Caught by ``+test=rxframes``: RX_CNPS 6, expected 10 (three-beat CNPs with an idle cycle ahead of the last beat)
   * - 100
     - ``rtg_regs.sv:109``, RATE_AI byte 2 written with ``wstrb[2]`` clear
     - Caught by ``+test=registers``: RATE_AI 0x0000_00FF, expected 0x0007_00FF after zeros with wstrb 1010
   * - 101
     - ``rtg_regs.sv:357``, TIME_BASE load value taken on a refused write
     - Survives; not observable. The value is used only with the load request, which a refused write does not toggle, and the next accepted TIME_BASE write loads it again before toggling.
   * - 102
     - ``rtg_scheduler.sv:272``, tracker bank 1 starts with 6 credits instead of 4
     - Survives. We found no run in which the two extra credits fill a queue; they only let a fifth and sixth grant to that bank go out earlier, and no port rule fixes that cycle.
   * - 103
     - ``rtg_scheduler.sv:325``, QP 335 takes rate-bit sets while send-pending (the DR-7 rule)
     - Survives. The stale set needs a grant of QP 335 inside the few cycles between a sweep's read of that QP and its write-back; the bench does not steer grants against sweep slots, and the spacing check of ``+test=overload`` watches eight other QPs.
   * - 104
     - ``rtg_gbn.sv:117``, ``!initializing`` dropped from ``send_taken`` in tracker bank 2
     - Survives; equivalent by reasoning. The slot counter is held at 0 through init, and slot 0 never takes a send.
   * - 107
     - ``rtg_scheduler.sv:325``, QP 430 ignores every rate-bit set but a send's
     - Caught by ``+test=pacing``: QP 430 sent 0 packets in its WINDOW 1 block
   * - 109
     - ``rtg_gbn.sv:185``, tracker bank 1's send FIFO never moves entry 2 to entry 1
     - Survives; not reachable by reasoning. With four credits per tracker bank and a send taken in three cycles of four, at most two sends wait when one is taken, so entry 2 never holds a send at a take.
   * - 110
     - ``rtg_rate_bank.sv:416``, bit 1 of rate bank 1's sweep index inverted at the register
     - Caught by ``+test=pacing``: QPs 1 and 3 sent 0 packets in their WINDOW 1 block
   * - 111
     - ``rtg_rate_bank.sv:492``, rate bank 1 loses forwarding from M2 to the read data stage
     - Caught by ``+test=incast``: QP 7 lost cuts while sending

Every run must pass with no mutant on, so while ``+test=reaction`` failed on
the RTL before commit 4e906f5 the mutants check stopped with an error, and
so did the coverage check (``signoff run signoff/rtg.toml --only
design,bench,coverage,mutants -j 4`` on the working tree with the run, and
in R9). A scratch copy with the run's limit at 10, not kept, caught 26 of 30
and 15 of 20, with the nine survivors above at the same lines (numbered one
higher from 24 on); ``+test=reaction`` was the first run to fail on two of
the caught mutants.

On the RTL of commit 4e906f5, ``make function SIGNOFF_JOBS=4`` in a clean
clone (mutants check 1,109 s) caught 26 of 30 (86.7%) and 16 of 20 in
control logic (80%). The survivors are mutants 3, 11, 25 and 26, and 102,
103, 104 and 110 in control logic, on the lines of the table's 3, 11, 24 and
25, and 101, 102, 103 and 109. Mutant 3's line is now
``rtg_event_queue.sv:140``, moved by the change. No mutant was drawn in the
changed code. The table's mutant 104 (``rtg_gbn.sv:117``) was drawn as 105
and set aside by the tool's rule, without proof, and redrawn, which gives 16
of 20 against 15. Mutants 9, 97 and 109 were proved equivalent by the tool.

On the RTL of commit 566af8d (one copy of the scheduler's credit masks per
request group), ``make function SIGNOFF_JOBS=4`` in a clean clone (mutants
check 1,202 s) caught 26 of 30 (86.7%) and 15 of 20 in control logic (75%).
The survivors are mutants 3, 11, 25 and 26, and 102, 103, 104, 105 and 110
in control logic, on the lines of the table's 3, 11, 24 and 25, and 101, 102,
103, 104 and 109. This time the table's mutant 104 (``rtg_gbn.sv:117``) was
drawn as 105 and kept, and survived as before. Mutants 9, 97 and 109 were
proved equivalent by the tool.

Coverage
--------

``signoff run signoff/rtg.toml --only coverage --out
build/signoff/coverage-mut -j 4`` (230 s) over the ten runs: lines 99.3%
(1,720 of 1,732) and branches 97.4% (594 of 610), against bars of 90%. No
``[[coverage.exclude]]`` entry is used. The points not reached are listed in
``coverage/uncovered.txt`` of that run; among them are the ICRC corrections
for some last-beat lengths, the builder's spill of the ICRC into an extra
beat, a QP state read answered with SLVERR by a soft reset, and the gap write
refused because Rc moved. The scratch copy named under Mutants, with the
eleven runs, reached 99.3% of lines (1,715 of 1,727) and 97.4% of branches
(598 of 614). On the RTL before commit 4e906f5 the coverage check itself
stopped on the failing ``+test=reaction`` (Mutants).

On the RTL of commit 4e906f5, ``make function SIGNOFF_JOBS=4`` in a clean
clone (coverage check 431 s) over the eleven runs reached 99.31% of lines
(1,722 of 1,734) and 97.40% of branches (600 of 616). Its points not reached
are at the same 16 statements as those of the run above.

On the RTL of commit 566af8d, ``make function SIGNOFF_JOBS=4`` in a clean
clone (coverage check 513 s) reached 99.31% of lines (1,723 of 1,735) and
97.40% of branches (600 of 616), with the same statements not reached.

Self-checks seen to fail
------------------------

* A changed byte in ``tests/cases/tx_frame_vectors.txt`` and a changed byte
  in ``tests/cases/prbs_vectors.txt`` each made the run print ``BENCH FAIL``
  with the frame field or PRBS byte that differed.
* The ``cnp`` cut check failed with DCQCN_BYTES left at 1 ("QP 50 not cut by
  its CNP").
* The mutant run shows these new checks failing, with the messages in the
  table above: the WINDOW 1 count per QP (too few packets), the upper bound
  of the pacing count, STALE_ACKS after pacing, the bit-exact words of
  ``+test=incast`` (after the same-QP rounds, after the incast and after
  recovery), the three-beat CNPs of ``+test=rxframes`` and the strobe pass
  of ``+test=registers``.
* The limit of ``+test=reaction`` failed on the RTL before commit 4e906f5,
  with 10 cycles (Results). In a scratch copy of the bench, the run passed
  with the limit at 10, and with the pair check allowing no difference it
  failed on all four pairs. With the CNP 120 to 180 cycles after the burst's
  first frame instead of 300, the copy failed with "still sending ahead of
  its CNP", "sent no frame within 64 cycles of its CNP" (the cut left the
  next-eligible time ahead of now, so no grant followed) and "CNP presented
  in cycle -1" (the CNP queued behind an ACK). The check for a burst not
  found has not been seen to fail.
* No failing case has been seen yet for the round-robin share of
  ``+test=workload``, the lower bound of the pacing count, the WINDOW 1
  count against an extra packet, TIMEOUTS after pacing, and the spacing and
  span bounds of the eight slow QPs in ``+test=overload``.
* ``+corrupt_beat`` was not run on the RTL yet.
