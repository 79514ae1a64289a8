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
     - Three cuts on each of four idle QPs, bit-exact (Rc, Rt, alpha, cycles per byte, stages, count, stale bit, floor at RATE_MIN); twelve cuts on an idle QP of each rate bank with 126-byte frames down to RATE_MIN, each word bit-exact and ``next_time`` moved by the new gap less the old one wherever the fetch before the cut found it at most half a sweep period behind ``now`` (TIME_BASE read with each fetch; the last three cuts of each QP); alpha decay, fast recovery and additive increase followed fetch by fetch against the arithmetic; hyper increase after sends raised the byte stage; packet count on TX before and after a cut against the gap of the fetched cycles per byte; two rounds of CNPs to 48 QPs of bank 0 at spread offsets while they increase every visit, after which every QP must be fresh with the exact reciprocal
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
     - ``rst_n`` at its minimum of two cycles in mid-traffic inside an RX frame (twice, one cycle apart), the first AXI write after it, reset values; soft reset in mid-frame with ``tx_axis_tready`` low and a QP_RATE0 fetch issued with it (twice, one ``cfg_clk`` cycle apart), open frame finished, no new frame, counters cleared, registers kept, a TIME_BASE write during the sequence answered SLVERR and TIME_BASE counting from the reset afterwards; a hardware reset ending a soft reset stuck in its drain; clean traffic after each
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
     - Same-QP distances (DR-1): alpha decayed to 1, then four rounds of four QPs (one in each macro pair of each rate bank) sending 2-beat frames back to back while 48 CNPs reach them 12 to 22 cycles apart; each QP's Rc, Rt, alpha, cycles per byte, stale bit and stages must equal its fetched state before the round with every cut applied. Then one CNP to each of the 512 QPs in a random order, back to back, one rate bank at a time while four QPs of that bank send 2-beat frames; then, with 16 more senders in the bank and the responder acknowledging every 16th packet, 16 bursts of 16 CNPs, one burst for each offset within a group of 16 local QPs and one CNP to each group, so that every QP waits in the pending bits as the only one of its group; every word bit-exact after the two cuts; then an increase on every visit with RATE_AI at 0, after which every QP must be fresh with the exact reciprocal, Rt at the Rc of the first cut and Rc within one of it
     - see Results
     - see Results
   * - ``+test=grants``
     - Credits: 32 QPs of one tracker bank at a time send 2-beat frames at RATE_MAX, and each tracker bank must send between 4 frames in 10 cycles and 4 in 9 over 3,000 cycles (its 4 credits, each spent again two cycles after its return in cycle 7 of the send path, a cycle later behind the tracker's sweep slot). Send-pending rate bit: at 1,130 Mb/s (gap 803 cycles for 126-byte frames), WINDOW 2 and alpha held at 0, every QP is released by an ACK of its two packets in flight with a CNP 7 idle cycles behind it, in two rounds whose ACKs start two cycles apart modulo 4; each QP must send within 40 cycles of its ACK and not again within the gap less a sweep period. First requests of a group: in 32 rounds of 300 cycles every group of 32 QPs holds one set of requests in one aligned block of four QPs (all four, the upper three, the upper two or the top one), block and set rotating so that every group meets every set in every block and neighbouring groups hold different sets; every active QP must send in its round, under the PSN checks on every packet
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
     - ``+test=overload``: eight slow QPs, closest spacing at least the gap less one sweep period, span against the count. The race needs a grant inside a sweep's few-cycle read-to-write window, so a run of about 50 packets per QP meets it by chance only. ``+test=grants``: the same rule against a stale set that the bench places, a CNP whose update lands while the QP's send is pending, for every QP in two rounds; no second packet within the gap less a sweep period.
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
* The send-pending trials of ``+test=grants`` depend on the phase of each
  ACK against the tracker's sweep slot, which the bench cannot see. The two
  rounds cover every QP only as long as the CNP's offset of 7 idle cycles
  stays within the one-cycle range that the probe copy found (7 and 8); a
  change of the send path or the CNP path by two cycles would leave QPs
  untried without any check failing.

Results
-------

The bench check of ``make function SIGNOFF_JOBS=4`` on commit d0da995, in a
clone of its own, passed all twelve runs. CPU seconds are Verilator's own
figure for each run; the twelve took 15.3 s together, against the limit of
40. The bench check took 519 s with the Verilator build.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - CPU seconds
   * - ``+test=workload``
     - pass; ``FIGURE tx_beat_pct 100.00``
     - 37,589
     - 1.15
   * - ``+test=cnp``
     - pass; ``next_time`` compared on three cuts of each of QPs 24 and 25
     - 60,489
     - 2.16
   * - ``+test=reaction``
     - pass; ``FIGURE cnp_cycles 9``
     - 9,615
     - 0.45
   * - ``+test=replay``
     - pass
     - 26,651
     - 0.97
   * - ``+test=backpressure``
     - pass
     - 38,503
     - 1.48
   * - ``+test=rxframes``
     - pass
     - 873
     - 0.04
   * - ``+test=registers``
     - pass
     - 11,981
     - 0.39
   * - ``+test=resets``
     - pass
     - 18,317
     - 0.78
   * - ``+test=overload``
     - pass
     - 44,496
     - 1.43
   * - ``+test=pacing``
     - pass
     - 42,619
     - 1.52
   * - ``+test=incast``
     - pass; 512 QPs cut twice
     - 103,213
     - 3.30
   * - ``+test=grants``
     - pass; 1,286 frames in 3,000 cycles in each tracker bank; 512 QPs in each of two rounds
     - 44,117
     - 1.59

The figures below are those of earlier runs.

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

Survivors of run R12
~~~~~~~~~~~~~~~~~~~~

Run R12's mutants check, on the same RTL and draw, left the nine survivors of
the commit 566af8d run: 3, 11, 25 and 26, and 102, 103, 104, 105 and 110 in
control logic. We built the bench of commit d0da995 against R12's mutated
netlist with the command of R12's bench build, and ran all twelve runs once
for each survivor (``+signoff_mutant=N``, as in R12's run commands) and once
with no mutant on. Four survivors now fail a run. Five pass every run, and we
found no input that tells them from the RTL (next section).

.. list-table:: Survivors of run R12 against the bench of commit d0da995
   :header-rows: 1
   :widths: 12 34 12 24 18

   * - Mutant
     - What a user would see
     - Test
     - On the mutant
     - On the RTL
   * - 3, ``rtg_event_queue.sv:140``, ``group_lowest[179]`` of rate bank 0 stuck at 0
     - A CNP for QP 358 that waits in the pending bits as the only one of its group of 16 is never applied, and the bank is given CNPs for QP 352 again and again instead, so QP 352 falls to RATE_MIN and QP 358 keeps its rate.
     - ``+test=incast``, bursts by offset
     - Fails: "QP 352 after one CNP of the incast and one of the bursts: Rc 100 Rt 100 ..., expected Rc 100195 Rt 200195 ...", and QP 358 with one cut
     - Passes, every QP cut twice
   * - 26, ``rtg_rate_bank.sv:196``, ``frame_digits[3]`` of rate bank 0 stuck at 1
     - Booth digit 1 of the frame length reads 2 where it is 0, which happens for frames of 14 bytes modulo 16, such as the 126-byte frame of payload 52. After a CNP the QP's next send comes cycles per byte / 2^12 cycles later than the last send plus the new gap, 141 cycles at 579,902 (17.7 cycles per byte).
     - ``+test=cnp``, ``next_time`` across cuts
     - Fails: "cut 9 of QP 24 moved next_time from 0x000a62 to 0x000f46, expected 0x000eb9", and at cuts 10 and 11
     - Passes, three cuts of each QP compared
   * - 103, ``rtg_scheduler.sv:274``, bit 4 of the reset value of ``track_credits``
     - Tracker bank 1 starts with 6 credits instead of 4. QPs of that bank alone then fill the TX stream with 2-beat frames, where four credits allow four frames in nine cycles.
     - ``+test=grants``, credits
     - Fails: "tracker bank 1 alone sent 1500 frames in 3000 cycles, 4 credits allow 1196 to 1340"
     - Passes, 1,286 frames in each tracker bank
   * - 104, ``rtg_scheduler.sv:329``, ``~rate_pending[335]`` stuck at 1
     - QP 335 takes a rate set while its send is pending. A CNP that reaches its rate bank during a send re-arms it, and it sends again 8 cycles later instead of a gap of 803 cycles.
     - ``+test=grants``, send-pending trials
     - Fails in both rounds: "round 0: QP 335 sent two packets 8 cycles apart after a CNP during its send, gap 804"
     - Passes, no QP sends twice in a round
   * - 11, ``rtg_control.sv:162``, ``state_abort`` high through a hardware reset
     - Nothing
     - none
     - Passes every run
     - Passes
   * - 25, ``rtg_scheduler.sv:333``, QP 371's grant neither clears its window bit nor sets ``track_pending``
     - Nothing
     - none
     - Passes every run, ``+test=grants`` included
     - Passes
   * - 102, ``rtg_regs.sv:357``, a refused TIME_BASE write still loads ``time_load_value``
     - Nothing
     - ``+test=resets``, refused TIME_BASE write
     - Passes every run
     - Passes
   * - 105, ``rtg_gbn.sv:117``, ``!initializing`` dropped from ``send_taken`` in tracker bank 2
     - Nothing
     - none
     - Passes every run
     - Passes
   * - 110, ``rtg_gbn.sv:185``, tracker bank 1's send FIFO never moves entry 2 into entry 1
     - Nothing
     - none
     - Passes every run
     - Passes

The CNP of each send-pending trial must read the rate word ahead of the
released send and write back after its grant, and the send must reach the
rate bank after the tracker. A scratch copy of the bench of commit d0da995
with probes inside the design, not kept because the bench may not reach
inside ``dut``, counted
the QPs that met a set while rate-pending with the window already open: all
512 with the CNP 7 or 8 idle cycles behind its ACK, and 47 to 51, none of
them QP 335, at 5, 6 or 9. The same copy showed the incast bursts putting QP
358's CNP in the pending bits alone in its group; the first version of the
bursts, with four senders and an ACK for every packet, sent it straight to
the output register.

``make function SIGNOFF_JOBS=4`` on commit d0da995, in a clone of its own
(mutants check 1,126 s, the same draw as R12), caught 28 of 30 (93.3%) and
17 of 20 in control logic (85%): mutant 3 by ``+test=incast``, 26 by
``+test=cnp``, and 103 and 104 by ``+test=grants``. The survivors are 11 and
25, and 102, 105 and 110 in control logic. Mutants 9, 97 and 109 were proved
equivalent by the tool, as in R12.

Survivor of the scheduler's residue trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make function SIGNOFF_JOBS=4`` on commit 8ceeb72 (the scheduler's residue
trees and decoded pointer), in a clone of its own, passed the bench and
coverage (99.39% of lines, 97.58% of branches) and caught 27 of 30 mutants
and 17 of 20 in control logic. The survivors were R14's (11, 25 drawn as 26,
102, 105 and 110) and one in the new code:

.. list-table:: Survivor in the scheduler's new code
   :header-rows: 1
   :widths: 12 34 12 24 18

   * - Mutant
     - What a user would see
     - Test
     - On the mutant
     - On the RTL
   * - 4, ``rtg_scheduler.sv:92``, ``|value[1:0]`` inverted in the residue of QPs 184 to 187
     - When those QPs hold the first requests of group 5 and the grant enters the group from an earlier one, bit 2 of the grant's residue is wrong. With QP 186 the lowest, no bank is told of its grant, and the QP stays send-pending for good; with QP 184 or 185 the lowest and QP 186 requesting, tracker bank 2 is told of a second send, and with QP 185 rate bank 0 too.
     - ``+test=grants``, first requests of a group
     - Fails: "first requests, round 9: 1 active QPs sent nothing in 300 cycles" (QPs 186 and 187 in group 5)
     - Passes, 32 rounds

We ran the mutant as a copy of the RTL with that one change, through the
sign-off's bench in a scratch clone. Before the check, ``+test=grants``
activated one QP of each block of four, and the mutant passed all twelve
runs.

With the check, ``make function SIGNOFF_JOBS=4`` caught 28 of 30 (93.3%) and
17 of 20 in control logic (85%), mutant 4 by ``+test=grants``. The
survivors are R14's: 11 and 26, and 102, 105 and 110 in control logic.
Mutants 9, 97 and 109 were proved equivalent by the tool. The bench passed
all twelve runs in 16.9 s of Verilator CPU time; ``+test=grants`` took
58,117 cycles and 1.83 s, against 44,117 cycles before.

Survivors that no input tells from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reasons below come from reading the RTL. None is a proof by a tool, and
the sign-off keeps these mutants as survivors.

* 11. With the mutant, ``state_abort`` follows ``core_hardware_reset`` by
  one cycle and ``reset_state_port`` follows it by two, so the abort acts
  alone at one edge only, edge 3 of the Hardware reset table of the Resets
  note. There it answers a waiting fetch
  (``state_done`` toggled, ``state_error`` set) and clears ``state_valid``,
  which the banks would sample at edge 4, where their own reset acts. At
  edge 4 the state port's reset copies the request toggle and clears
  ``state_error`` in both designs. ``rtg_regs``, the only reader of both, is
  reset at the ``cfg_clk`` edge among 3 and 4, so it never samples the
  abort's values: at edge 3 it sees those of edge 2, and edge 4 is a reset
  edge. Its next edge, 5 or 6, sees the state port's reset values in both
  designs. A longer ``rst_n`` lengthens both resets alike. An ``rst_n`` of one
  cycle, outside the specification, could let ``rtg_regs`` see the abort.
* 25. The mutant's window bit differs from the RTL's only from QP 371's grant
  until the tracker's send update reaches the vector. The QP cannot request
  in that time, because the same grant clears its rate bit, which only the
  rate bank's send update can set again (sets are ignored while
  rate-pending, a rule the mutant keeps), and that update never reaches the
  vector before the tracker's. A send issued in cycle t updates the vector
  at the end of t+4 in both banks (the rate update is decoded from the
  bank's output register, the window update passes one register), and the
  tracker bank issues each send no later than the rate bank. The tracker
  takes its FIFO head in every slot but slot 0. The rate bank takes sends
  only in odd cycles, which are always tracker slots 1 and 3, because both
  counters start from the same reset after inits whose lengths differ by an
  even number of cycles (the init's reciprocal takes 22 cycles, or 1 below
  57 Mb/s, which keeps the parity). Every send of a tracker bank goes to one
  rate bank, which another tracker bank shares, so the rate bank is never
  the earlier of the two. The scratch probe copy, run with all twelve runs
  of commit d0da995, found no cycle with a tracker's slot 0 in an odd cycle
  of its rate bank and no cycle with a QP rate-eligible and track-pending.
* 102. The time base reads ``time_load_value`` only while
  ``time_load_request`` differs from ``time_load_done``. Every toggle of the
  request comes from an accepted TIME_BASE write, which loads the value on
  the same edge, and ``rtg_regs`` executes no further write until the time
  base has answered. A refused write does not toggle the request, and the
  next accepted write loads its own value before it toggles. A reset of the
  time base copies the toggle. ``+test=resets`` now checks that a TIME_BASE
  write during a soft reset is answered SLVERR and loads nothing, and it
  passes on the mutant as on the RTL.
* 105. ``initializing`` is set only by the bank's reset, which also clears
  ``slot``, and ``slot`` counts only while ``initializing`` is low. So
  ``slot`` is 0 whenever ``initializing`` is high, and ``slot != 0`` already
  blocks ``send_taken``.
* 110. The missing shift matters only when a send is taken with three sends
  in the FIFO. The FIFO takes one send in every cycle but slot 0, so it grows
  only in a slot-0 cycle with an arrival and shrinks in any other cycle
  without one. Three at a take needs two such slot-0 cycles in one busy
  stretch, with arrivals in at least three quarters of its cycles: six sends
  in six consecutive cycles at the least. The bank's four credits, each
  spent again nine cycles after its grant at the earliest (cycles 7 and 9
  of the send path), allow four grants in any nine cycles. The scratch probe
  copy saw at most two sends in a tracker FIFO at a take over all twelve
  runs of commit d0da995, ``+test=grants`` driving each bank at its credit
  limit among them.

Survivors in the tracker's waiting list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make function SIGNOFF_JOBS=4`` on the RTL of commit 57c8fed (the retry
timer held while a packet of the QP waits in the block) passed the bench
(16 of 16), reached 99.40% of lines and 97.62% of branches, and caught 28 of
30 mutants (93.3%) and 16 of 20 in control logic (80%), in 850 s. The draw
changed with the RTL. The survivors are 11 and 26 as before, 104 and 108 on
the lines of R17's 102 and 105, and two in the new code. The bench is
locked, so the better test for those two is the tracker's unit test: we
made each mutant by hand in a scratch clone and ran ``tests/unit/gbn/run``.

.. list-table:: Survivors in the new code
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - What a user would see
     - tests/unit/gbn on the mutant
   * - 98, ``rtg_gbn.sv:243``, ``held_qp[i] == sweep_qp`` inverted in tracker bank 3
     - A QP's timer stands still whenever another QP of its bank has a packet
       waiting, so under load a lost packet's timeout comes late or never;
       with one QP waiting alone, that QP times out in a stall
     - Fails in case ``stall``: ``ERROR totals: timeouts 3 stops 1 stale 0,
       expected 1 0 0``
   * - 106, ``rtg_gbn.sv:243``, ``i < held_count`` stuck at 1 in tracker bank 0
     - Entries above the count, left from earlier packets, hold the timer of
       their QPs until they are overwritten, so those QPs time out late
     - Fails in the model replay, first in case ``random`` (3,061 writes
       differ, the timer left standing)

Coverage
--------

The coverage check of ``make function SIGNOFF_JOBS=4`` on commit d0da995
(531 s) over the twelve runs reached 99.37% of lines (1,724 of 1,735) and
97.56% of branches (601 of 616). Against R12's coverage check, the
saturation of a cut's cycles per byte (``rtg_rate_bank.sv:614``) is now
reached, and the other 15 points of R12's ``uncovered.txt`` are not.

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
* Run R12's survivors 3, 26, 103 and 104 fail the new checks with the
  messages in the table of Survivors of run R12: the bit-exact words after
  the incast bursts, ``next_time`` across cuts, the upper bound of a tracker
  bank's frames, and the spacing after a CNP during a send. In the
  development of ``+test=grants`` on the RTL, "sent ... cycles after its ACK,
  not released by it" failed twice on bench stimulus errors: with the CNP
  cutting alpha at 1023 it made the QP ineligible ahead of its grant, and
  with the QPs left active their next sends competed with later trials. The
  incast's two-cut check failed on the RTL with bursts that started 200
  cycles after the random incast, while its CNPs still waited, since a CNP
  for a waiting QP merges with it.
* No failing case has been seen yet for the lower bound of a tracker bank's
  frames, the count of ``next_time`` comparisons, the check that every QP
  has two packets in flight before a round of ``+test=grants``, and the
  refused TIME_BASE write of ``+test=resets``.
* The first requests check of ``+test=grants`` failed on mutant 4 of the
  scheduler's residue trees (Survivor of the scheduler's residue trees).
* ``+corrupt_beat`` was not run on the RTL yet.
