Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below comes with the concrete case that fails, and each is
fixed in the plan; none eases a requirement. A second review found the four
cases R2-1 to R2-4. A run marked
"planned" does not exist yet. Whether each named test passes is kept in the
`Verification plan <verification_plan.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Same-QP operation 4 cycles after a send reads old data; one write-back erases the other
     - high
     - Forwarding at every distance from 1 to the loop length, same-edge write through the macro wrapper
     - tests/unit/rate_bank, tests/unit/gbn (same-QP pairs at distances 1 to 6), the Murphi pipeline model
   * - DR-2
     - Late rate-increase write-back overwrites a younger CNP cut
     - high
     - Increases write Rc, Rt and stages in the normal pipeline; the reciprocal writes only the gap, and only while the forwarded Rc matches
     - tests/unit/rate_bank (a CNP on every odd slot from a reciprocal's start to after its gap write), bench run ``+test=cnp``
   * - DR-3
     - CNP incast to one bank overflows a queue or starves behind sends; QP state reads starve
     - high
     - One pending bit per QP with a priority encoder; odd slots rotate among kinds; send buffer of 6 with grant back-pressure
     - tests/unit/rx (incast of 252 CNPs to one bank), tests/unit/rate_bank (64 CNPs pending under a full send buffer with a state read waiting), bench run ``+test=overload``
   * - DR-4
     - One-cycle ``core_clk`` pulses fall between ``cfg_clk`` edges: counts lost, no interrupt, R channel hangs
     - high
     - Counters and sticky status on ``core_clk`` read as levels; every crossing request and response held until acknowledged
     - tests/unit/regs (one-cycle pulses at both ``cfg_clk`` phases, events around a clear), bench run ``+test=registers``
   * - DR-5
     - Soft reset in mid-frame drops ``tvalid`` before the handshake, hangs an AXI read, parses payload as a header
     - high
     - Ordered soft reset (stop grants, finish the frame, SLVERR to the read, reset and init); parser discards until ``tlast`` after any reset
     - tests/unit/regs (soft reset order, SLVERR of a cut fetch), tests/unit/rx (resets in mid-frame), bench run ``+test=resets``
   * - DR-6
     - Static IR drop over 3% with one feed point per bump
     - high
     - Each bump fed as an 8 um pad at every M7 strap under it; bump array phase fixed so bump rows lie over the macro rows
     - sign-off ``ir`` check on the workload's activity (planned run)
   * - DR-7
     - Sweep read before a grant re-arms the rate bit after the grant; the QP is granted again inside its gap
     - medium
     - Send-pending bits set at grant, cleared only by that send's write-back; sets ignored while pending; clear wins
     - tests/unit/scheduler (grant at each offset from -6 to 6 around a sweep visit), bench run ``+test=overload`` (packet spacing)
   * - DR-8
     - Next-eligible time of an idle QP ages past half the 24-bit wrap and reads as far in the future
     - medium
     - Every sweep visit floors the time at ``now`` minus one sweep period
     - tests/unit/rate_bank (``now`` stepped past half the wrap; a single TIME_BASE jump of half the wrap is not covered)
   * - DR-9
     - One QP alone cannot fill the TX stream with small frames
     - medium
     - Limit stated in the specification; the workload runs many QPs
     - bench run ``+test=workload`` (QP count and frame size printed beside ``tx_beat_pct``)
   * - DR-10
     - 14 um macro channel cannot hold a bank's pipeline
     - medium
     - Only read capture, forwarding and write registers in the channel; multiply and increase stages south of each pair
     - placement density and congestion of the channels at the trial netlist (planned run)
   * - R2-1
     - After a rewind, ACKs for PSNs above the new next PSN are ignored; a QP whose packets all arrived is stopped
     - high
     - Tracker word keeps the highest PSN sent as ``sent_offset``
     - tests/unit/gbn (case ``review``: the responder answers a duplicate with its newest PSN), the Murphi message model, bench run ``+test=replay``
   * - R2-2
     - Stored per-packet gaps go stale when PAYLOAD_LENGTH changes after init
     - medium
     - Word stores cycles per byte; the gap follows the length at every send
     - tests/unit/rate_bank (length changed from 1024 to 64 after init, spacing after a CNP)
   * - R2-3
     - CNP during a reciprocal, or a busy reciprocal unit, leaves the gap inconsistent with Rc
     - high
     - ``gap_stale`` bit, cleared only by a matching gap write and resubmitted at each sweep visit
     - tests/unit/rate_bank (the case above with a CNP at alpha 1023, and the busy unit)
   * - R2-4
     - A 74-byte CNP takes two beats; parsing at ``tlast`` puts the new rate at cycle 10
     - high
     - First beat parsed as it arrives; the second adds only ``tlast`` and ``tuser``
     - tests/unit/rx (event in cycle 2 for 74-byte and 78-byte CNPs), the parser's assertion; bench run ``+test=reaction`` from the RX port (row B-6)

Findings
--------

**DR-1.** A send issued on odd slot t writes back at the end of t+4. A CNP
for the same QP issued on slot t+4 reads on that edge and sees the old word,
and by t+5 the send has left the pipeline, so nothing forwards it. The CNP's
write-back then erases the send's advance of the next-eligible time. Distance
4 is exactly two odd slots, so ordinary traffic hits it. Forwarding now
covers every distance from 1 to the loop length, and the macro wrapper
returns the write data on a same-address read in the same cycle.

**DR-2.** QP 12's increase reads at slot 100 and its reciprocal takes 12
cycles. A CNP reads at 105 and writes Rc 150, then the increase writes Rc 250,
so the CNP raised the rate. Increases now change Rc, Rt and the stage counts
in the normal pipeline, and the reciprocal's result returns as a separate
odd-slot write of the gap alone, taken only if the forwarded Rc still equals
the Rc it was computed from.

**DR-3.** 64 CNPs to bank 0 in 128 cycles overflow an 8-entry queue, and a
lost CNP is not resent for about 50 us. Four bank-0 QPs with 2-beat frames
take every odd slot under a send-first rule, so CNPs and QP state reads wait
for ever. The event queue now keeps one pending bit per QP with a priority
encoder, the odd slots rotate among the kinds that wait, and each bank has a
send buffer of 6 whose fullness stops grants to its QPs.

**DR-4.** A counter pulse launched at ``core_clk`` edge 4 is gone at edge
5. ``cfg_clk`` captures at edges 4 and 6 and never sees it, so 100 bad frames
count as 50 or fewer, a retry-limit pulse raises no interrupt, and a
one-cycle read response hangs the R channel. Counters and sticky bits now
live on ``core_clk`` and are read as levels, and every request and response
between the clocks is held until the other side acknowledges it.

**DR-5.** A soft reset at beat 20 of a 66-beat frame with ``tx_axis_tready``
low drops ``tvalid`` before the handshake and never sends ``tlast``, so the
next frame joins the open one. A pending QP state read is cleared on
``core_clk`` and the AXI read hangs. The parser restarts in mid-frame and
parses payload as a header. The soft reset now runs in order, and the parser
discards beats until a ``tlast`` after any reset.

**DR-6.** With straps at 25% of M6 and M7 tracks, 80 mA at TT and one feed
point per bump at 40 um pitch, the drop is 3.4% at the best array phase and
7.0% at the worst. Fed as 8 um pads at every strap under each pad, the same
mesh model gives 1.7% to 4.2%, and fixing the phase so that bump rows lie over
the macro rows takes the best case. The feed points are stated in
`Integration notes <integration.rst>`__.

**DR-7.** QP 8 is granted at cycle 10. A sweep read between cycles 8 and 12
still sees the old next-eligible time as passed and sets the rate bit after
the grant cleared it, so the QP is granted again 6 cycles later against a
100-cycle gap. About 2% of a busy QP's grants doubled. The send-pending bit
now blocks every set until that send's write-back, and a clear wins over a
set in the same cycle.

**DR-8.** With the 24-bit next-eligible time floored only at a send, QP 7
enabled 10 ms after init reads its time 7.8 M cycles in the future and sends
nothing until 18.6 ms. Every sweep visit now applies the floor, so an idle
QP's time never ages past half the wrap. The test reaches the case by loading
TIME_BASE.

**DR-9.** A QP is granted again only after its write-back, about 6 cycles
later, so alone it reaches half the TX stream with 3-beat frames and a third
with 2-beat frames. The limit is stated in the specification's throughput
section, and the workload runs many QPs.

**DR-10.** A 14 um channel leaves 336 um2 of rows, and four 128-bit stages
need 512 flops (187 um2) plus hold buffers before any arithmetic. Widening
the channel to 30 um makes the north row wider than the core. Only the read
capture with forwarding and the write registers sit in the channel.

**R2-1.** Window 16, 4 KB packets, a QP cut to 100 Mb/s and a 1 ms retry
timeout. PSNs 100 to 115 arrive but their ACKs are lost. The timeout rewinds
next PSN to 100 and the QP resends 100, which the responder answers with its
newest PSN, 115. A tracker holding only unacked 100 and next 101 takes 115 as
not in flight, times out again and stops a healthy QP. The tracker word now
keeps the highest PSN sent as an offset, so the ACK of 115 moves both PSNs to
116.

**R2-2.** Init writes gaps before software sets PAYLOAD_LENGTH. With a gap
per packet, a later CNP scales a gap computed for the wrong length. The word
now stores cycles per byte, and every send multiplies it by the frame length
of that moment.

**R2-3.** A QP at Rc 10 Gb/s and Rt 40 Gb/s enters fast recovery, writes Rc 25
and starts the reciprocal. A CNP with alpha 1 then writes Rc 12.5 and scales
the old gap, which now stands for 5 Gb/s. The result for 25 is discarded and
nothing restarts it, so the QP sends at 5 Gb/s while its state reads 12.5.
A busy reciprocal unit loses an increase the same way. An increase now sets
``gap_stale``, only a gap write with the matching Rc clears it, and each sweep
visit resubmits a stale QP's Rc when the unit is free.

**R2-4.** A RoCEv2 CNP is 74 bytes, so it always takes two beats. Issuing
its event two parser stages after ``tlast`` puts the new rate at cycle 10
against the budget of 9. The parser now runs stage 1 on the first beat as it
arrives and stage 2 combines the second beat's ``tlast`` and ``tuser``, so the
event is registered in cycle 2 as for a one-beat ACK.

Findings while building
-----------------------

Findings raised during implementation are added here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - The first synthesis counted 143,801 cells at four banks, 2.9 times the planned 50,000; the core grew from 185 x 132 um to 260 x 186 um
     - medium
     - ``NUM_BANKS`` = 2 (118,450 cells with the same RTL); register write merging rebuilt per register. Still 2.5 times the plan, above the specification's ceiling of 100,000
     - runs P1 and P2
   * - B-2
     - The scheduler registered the banks' rate updates, so a CNP that waits for the odd slot reached the grant in cycle 10
     - high
     - The scheduler decodes the update straight from the banks' output registers
     - tests/unit/rate_bank (CNP latency); at the ports, bench run ``+test=reaction`` (row B-6)
   * - B-3
     - Synthesis merges the reset tree's equal registers, so one flop drives every core branch
     - medium
     - Each branch register is a kept module (``rtg_reset_branch``); no state register is recoded in synthesis
     - run R7's synthesis: 14 branch registers and ``rtg_control``'s 3 state flops in the netlist; run R9: sign-off ``rtl`` passes every register, macro input and output
   * - B-4
     - Alpha decay ``alpha - (alpha >> g)`` stops at 2^g - 1 (255 at g = 8), so every later CNP cuts by at least 12%; the truncating average recovers Rc only to RATE_MAX - 1
     - low
     - Open: both follow the rate law as the rate bank's note defines it
     - tests/unit/model
   * - B-5
     - An AXI write issued in the first ``cfg_clk`` cycle after a minimum-length ``rst_n`` was taken while ``reset_regs`` was still on its way through the pin registers, then cleared by it, and never answered
     - high
     - ``rtg_regs`` holds its AW, W and AR readies low from the first edge that samples ``rst_n`` low until ``reset_regs`` takes over (commit 913ca92), and withdraws an open B or R response at that edge (commit 0b47141, after R6's gatesim resets miss from random starts)
     - bench ``+test=resets``, tests/unit/regs (open responses at a reset of each phase, and a random start)
   * - B-6
     - A CNP that waits for its rate bank's odd slot is granted on its new rate 10 cycles after its first beat is at ``rx_axis``, against 9; the CNP path table counted from the RX pin registers
     - high
     - The event queue takes a CNP from the parser's stage 2 and loads the bank's output register on the edge that loads the event register, so ``cnp_valid`` comes one cycle earlier; the specification's CNP path table counts from the RX port
     - tests/unit/rx (``cnp_valid`` 2 cycles after the first beat is in the pin registers; 3 on the earlier RTL fails), the parser's assertion ``cnp_early_matches_event``, bench run ``+test=reaction`` (``FIGURE cnp_cycles 9``); run R10: sign-off ``gatesim`` passes the reaction run on both netlists and the ``bench_cnp_cycles`` goal reads 9
   * - B-7
     - Fed at the bump pads, the static drop is 10.2% on ``VDD`` and 5.9% on ``VSS`` on R6's power (142 mW, 8 mW a macro with the 3 mW added); the north macro row draws about 91 mA and its nearest ``VDD`` pad row lies at its south edge
     - high
     - The bump map, pad landings and grid of findings L-2 to L-5 and R3-1 to R3-3 below; the macro power counted once (L-1)
     - sign-off ``ir`` fed at the pads (runs R7 to R12; R12: 10.37% on ``VDD``, 6.53% on ``VSS``); run R16: passes, 2.778% on ``VDD``, 2.808% on ``VSS``
   * - B-8
     - Each 8 um bump pad covers M7 straps of the other net as well as its own, so a bump landing on M7 would short the nets
     - high
     - Each pad lands on an M7 landing of its own net; the other net's straps stop at the wide-wire spacing, and the macro channels lie between landings (L-5)
     - the floorplan check's ``pad_landings`` and ``grid_stacks`` rules on the grid stage of commit 14515cc's successors; ``scripts/bump_sources.tcl`` stops on another net's M7 under a pad; run R16: sign-off ``lvs``, ``drc`` and ``grid`` pass, floorplan check ``supply_shorts`` passes on the final database
   * - B-9
     - The detailed route of R7 ended with 3 M3 spacing markers between signal wires and ``VSS`` via stacks from M1 rails to M7 straps, after all its iterations; routing those nets again on the routed database stopped with DRT-1231 on pins of untouched nets
     - medium
     - The detailed route stage removes the supply stack under each such marker; the rail keeps its stacks at the neighbouring straps. The router's own check of the area around each stack, before the removal and again in a fresh session, must show the marker gone and no new one
     - on R7's routed database: the 3 stacks (18 vias) removed, the 3 markers gone, none added; the check fails on the database from before the removal. Run R9 routed with no marker, so it removed nothing
   * - B-10
     - The scheduler's credit masks sit in a one-cycle loop through the 512-request grant; with one register a mask, each drove 128 requests through four buffer levels, and run R9 missed setup at SS by 6.2 ps on that loop
     - high
     - One copy of the masks per group of 32 requests (commit 566af8d); mask registers whose inputs miss get a clock buffer of their own before global routing; the ECO stage swaps the registers at both ends of each failing path to SLVT, and repeats cell and register swaps while setup fails. The loop keeps only a few picoseconds at SS
     - run R10 at sign-off: -1.855 ps before the register swaps; run R11 sign-off ``slack``; run R12: -21.8 ps routed, +6.1 ps after two ECO rounds; runs R13 and R14 miss by 15.1 and 15.4 ps after three rounds, every cell on the path at SLVT: open
   * - B-11
     - Run R10's tree left two registers on clock nets that also drive leaf buffers; one saw 114.4 ps of clock pin slew at TT against 60
     - medium
     - The clock tree stage's far sink step moves a register off any net that drives a clock buffer onto the nearest leaf of its clock root
     - run R12, a whole run: no register left off a leaf net (R10: 2); sign-off ``clocks`` passes 16 of 16, worst register clock pin 26.7 ps at TT
   * - B-12
     - Run R13's grid kept pdngen's block pins of whole straps while it cut them under the other net's pads; the later pdngen passes joined vias to the stale pin shapes, and 762 places under 26 pads shorted ``VDD`` to ``VSS``. Each net was whole in the database, so ``check_power_grid`` and the IR probe passed
     - high
     - The grid stage removes the pins before those passes and draws them again at its end (commit 64043ef); the floorplan check's ``supply_shorts`` rule finds any touching ``VDD`` and ``VSS`` shapes, vias included
     - ``supply_shorts`` fails on R13's final database (762 places) and passes on the fixed grid; run R14: sign-off ``lvs`` and ``drc`` pass
   * - B-13
     - The detailed route stage removed a supply stack under a router marker by its vias alone; in R13 the stack's M2, M5 and M6 pieces were left joined to nothing, and sign-off ``grid`` failed on ``VSS``
     - medium
     - The stage removes the stack's pieces with its vias and runs ``check_power_grid`` on both nets after the removal (commit ade103f)
     - on R13's routed database: 9 shapes removed, ``VSS`` passes; run R14: 2 stacks removed with their pieces, sign-off ``grid`` passes
   * - B-14
     - The hand-off abstract still placed its supply pins under the pads of the 40 um array, so on R14 the view stopped at a ``VDD`` pad with no strap of its net under it, and chip integration would have got pins where no bump lands
     - high
     - The abstract takes the pads from the bump map of the floorplan (``flow/bumps.tcl``), as the feed points do (commit ceb38ac)
     - on R14's final database: 26 pads a net, 274 ``VDD`` and 272 ``VSS`` strap segments
   * - B-15
     - One 80-load net in a rate-bank wrapper read 239 ps on global route wires and 321 ps routed at FF, over the 320 ps limit, in run R13
     - medium
     - The first repair on global route wires keeps slew 35% inside its limit, the second 20% behind the hold buffers (commit d67db63)
     - run R14: sign-off ``electrical`` passes 13 of 13, worst 257 ps

IR drop at the feed points
--------------------------

Findings L-1 to L-5 were read from run R12's record and the requirements. The
bump map, landing and grid written from them were then reviewed once by a
reader who had no part in them and had only the requirements and the
floorplan note; that review gave R3-1 to R3-6. The probe named below is
``scripts/ir_probe.tcl`` on a placed database with R12's per-instance power,
a working aid and not the sign-off; each attempt is recorded in *Static IR
drop: attempts after run R12*, beside the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The limits added 3 mW to each register file macro, whose Liberty already gives 4.98 mW at the workload; R12 counted 7.98 mW a macro, 95.8 of 143.0 mW
     - high
     - The limits add nothing to the macros; the macro clocks stay ungated, so each macro stays above the specification's 3 mW, and each record gives each macro's power
     - run R16: sign-off ``power`` passes (106.25 mW), ``make power-split`` gives each macro 4.98 mW
   * - L-2
     - On the 40 um array each pad row held one net; R12's worst points lay 36 um beyond the last pad row of their net, at the north and south edges
     - high
     - 8 um pads on a 28.3 um chessboard, both nets in every row and column, a pad row over each macro row (floorplan note, Bump map)
     - floorplan check ``bump_map``; probe P4; run R16: sign-off ``ir`` passes
   * - L-3
     - The chessboard alone leaves the macro bands fed by one M7 and one or two M6 straps per pad
     - high
     - Each macro pair's channel centred between a ``VDD`` and a ``VSS`` pad of its row; M6 at 3.24 um per net over the macro rows
     - floorplan check ``macro_channels``, failing on a pair moved 5 um; probes A3 and P4
   * - L-4
     - Landings left out of the strap share would add about 6.5 points of M7 unseen
     - high
     - Straps and landings counted together as the share of track length; M7 straps at twice the pitch in the middle band pay for the landings
     - floorplan check ``straps_M6`` and ``straps_M7``, failing on added straps
   * - L-5
     - A landing over a 14 um channel would leave the other net's rails there without a stack
     - medium
     - Channels placed between landings; M1 joins a landing only at the regular strap positions
     - floorplan check ``grid_stacks`` and ``macro_channels``; ``check_power_grid`` in the grid stage
   * - R3-1
     - Signal M7 fits in the 0.176 um gaps between landing strips, under the bump
     - high
     - An M7 routing obstruction over each pad square. The bump's placement tolerance on its pad is not known to us, so the 72 nm wire spacing stands as the clearance (listed as open)
     - floorplan check ``bump_map`` (finds pads by their obstructions); run R16: sign-off ``routing`` passes; the bump tolerance stays open
   * - R3-2
     - A cut strap can leave rail pieces with no stack, for example the rows west of the first rate-bank pair under a ``VSS`` landing in column 0
     - high
     - Phase with ``VDD`` in column 0 of the north row; pieces without a via are found and removed; rails must keep a stack
     - ``check_power_grid`` in the grid stage (it failed on the first phase); floorplan check ``grid_stacks``, failing on an added loose piece
   * - R3-3
     - Under a landing the other net's rails have stacks 14.4 um apart, 28.8 um in the middle band; the drop peaks in bands under each landing, worst beside the keep-out where the TX logic sits
     - high
     - Flank straps of the other net on both sides of every landing
     - probes P3 (without flanks) and P4 (with them); run R16: sign-off ``ir`` passes
   * - R3-4
     - A cut through a pad row crosses nine landings: 47% of M7 tracks there, against a 23% share over the core
     - medium
     - The share rule stays on track length, as the plan states; the worst cut is reported beside it, and global route overflow on M7 near the pad rows is watched
     - floorplan check ``straps_M7``; run R16: no global route overflow
   * - R3-5
     - Pad columns sit 11.56 um from the west die edge and 9.04 um from the east; two blocks abutted would put same-net pads 20.6 um apart
     - medium
     - Open for chip integration: blocks stepped by a multiple of 28.3 um keep the grid; the integration notes say so
     - integration notes, Bump map
   * - R3-6
     - The plan did not say whether pad places are centres, in which coordinates, or whether the pins are the landings
     - medium
     - The integration notes give each pad centre in die coordinates by net; the block's supply pins stay every M7 shape, landings included
     - integration notes, Bump map

End straps at rail ends
-----------------------

The end straps (the grid's rule that a rail end more than 3.6 um from a stack
of its net gets an M7 strap of that net, and the floorplan check's
``rail_ends``) were reviewed once by a reader who had no part in them and had
only the requirements and the specification. The review gave R4-1 to R4-15.
The rules that answer them are in *Floorplan*, section Power grid. Run R15 is
the first whole run with the end straps, and its sign-off ``grid``, ``drc``,
``lvs`` and ``routing`` pass. Figures named R15 come from its final database:
its floorplan check, a probe of the grid, and the grid fault case run on it.
The floorplan check of this revision passes there on every rule except
``end_strap_joins``, which R15's grid predates. Run R16 draws the grid of
this revision; its floorplan check passes every rule on the final database,
and its sign-off ``grid``, ``drc``, ``lvs``, ``routing`` and ``ir`` pass. A
row covered by a floorplan check rule is covered by that rule on every whole
run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The floorplan note does not say which lattice places may hold an end strap: at the east edge the nearest place lies outside the core, at the west edge two places tie, at the keep-out's west edge the strap would reach 18 nm into it, and beside a halo the nearest place lies past the rail end
     - high
     - Candidate places on the 0.72 um lattice, each wholly over the rail piece (so inside the core in x, never past the rail end and outside the keep-out's blockage), 72 nm clear of the other net's M7 shapes and end straps, clear of every pad square, the outermost first and never onto the nearest stack, so no two tie. Where none is free the grid stage draws none and ``rail_ends`` fails
     - *Floorplan*, section End straps; floorplan check ``rail_ends``, ``supply_shorts`` and ``pad_landings``, which pass on R15's final database; a probe there found every end strap 0.146 um or more from the other net's M7 and from every pad square
   * - R4-2
     - West of the first north pair, under a ``VDD`` pad, every lattice place between the flank and the rail end lies inside the pad square, so no end strap can be placed
     - high
     - None on the drawn grid: the rows west of the first north pair (x 2.160 to 8.316 um) have ``VDD`` stacks at x 2.520 and 7.560 um and ``VSS`` stacks at 3.960 and 6.840 um (a flank beside the pad, an end strap south of it), so no end there lies more than 1.8 um from a via. Where no place is free, the rail keeps its nearest stack
     - *Floorplan*, section End straps; floorplan check ``rail_ends``, which passes on R15's final database (farthest end 3.38 um from a via)
   * - R4-3
     - "Within 3.6 um of a via of its net" does not say which via, along what path or to which point: a landing's V6 array 0.49 um from a rail end with no stack down to it would pass
     - high
     - Measured along the rail piece from its end to the centre of the nearest M1 to M2 via array on that piece, at most 3.6 um; V6 arrays do not count
     - *Floorplan*, section Rail ends; floorplan check ``rail_ends``. The check does not trace the stack above an array; a probe of R15's final database found V2 to V6 arrays over each of its 15,415 M1 to M2 arrays
   * - R4-4
     - The note gives 3.6 um as the farthest point of an inner rail from a stack; in the middle band inner points lie up to 7.2 um from one, and a load at the end of a 3.6 um rail drops twice what it drops midway along a 7.2 um span
     - high
     - The limit is a geometric rule, half the 7.2 um strap pitch of the macro bands, not derived from the drop; the probe that shows it enough is named
     - *Floorplan*, section Rail ends; our probe (*Static IR drop: attempts after run R12*): 2.76% on ``VDD`` and 2.70% on ``VSS`` on R14's final database with the grid drawn again, 2.75% and 2.81% on R15's final database
   * - R4-5
     - The grid's pass list does not place the end straps, so whether the other net's pad cuts apply to them, and whether one may join a landing strip, is undecided
     - medium
     - End straps are drawn by the grid stage after the pad cuts and the flanks, before the stacks pass and the landings. The pad cuts do not apply to them, since they keep clear of every pad, and they are never merged with a landing strip
     - *Floorplan*, sections Power grid and End straps; floorplan check ``pad_landings`` and ``supply_shorts``, which pass on R15's final database
   * - R4-6
     - The end straps' stack geometry is not stated; square stack pads beside the other net's M6 strap would overlap it by 18 nm, and near the keep-out they would enter its blockage
     - medium
     - Stacks drawn by pdngen's stacks pass at 78 nm cut pitch: 4 cuts on V1 to V4, one V5 cut and one 288 x 32 nm V6 bar under an end strap, 7 cuts under a flank. The 54 nm M5 and M6 pads keep 99 nm from the other net's M6 straps, and no stack enters the keep-out's M1 to M6 blockage
     - *Floorplan*, section Stacks of end straps and flanks, from a probe of R15's final database; floorplan check ``supply_shorts`` and ``keepout_wires``, which pass there. ``keepout_wires`` judges the square of a quarter of the core height, 0.135 um short of the drawn blockages on the west and north; the probe found no stack shape in that strip either
   * - R4-7
     - About 80 ``VDD`` rails end at the keep-out's west edge 6.6 um past their stack, a case the rule's reason does not name; the keep-out table of the integration notes dates from R6
     - medium
     - The keep-out's west edge is a rail end like any other. Its end strap stands over the rails, 0.70 um west of the blockage. The keep-out table of the integration notes is written from R15's final database
     - *Floorplan*, section Rail ends; *Integration notes*, section Placement and routing over the block; floorplan check ``rail_ends`` and ``keepout_wires``. On R15's final database the 80 ``VDD`` rail ends there, 6.59 um from a regular stack, lie 0.83 um from a via
   * - R4-8
     - Columns of end-strap stacks stand 0.36 to 0.40 um inside the west and east core edges, which every RX and TX pin on M4 and M6 crosses, and in the channels beside the macros' M4 pins
     - medium
     - Free M4 and M6 tracks at the stack columns stated; the end straps stay where the rule puts them
     - *Floorplan*, section Tracks at stack columns: on R15's final database 82% to 85% of M4 tracks and 42% to 48% of M6 tracks are free at the columns, against 100% and 73% to 78% beside them; R15 has no global route overflow and no detailed route marker. Open for detours: pin access and detours at the columns are not measured
   * - R4-9
     - The M7 share after the change is not stated; by the note's geometry it is about 23.6%, and a 14 um channel with two end straps reaches 25.3% locally
     - medium
     - Shares given with what counts in them (supply shapes at least 2 um long; stack pads do not). The 25% holds for each layer, not for a channel
     - *Floorplan*, section Strap track share; floorplan check ``straps_M6`` and ``straps_M7``: 23.9% and 23.9% on R15's final database. By the same rule there, the six channels take 25.5% to 27.7% of M7 (18.6% to 20.9% without their end straps) and 27.8% of M6
   * - R4-10
     - The integration notes make every M7 shape part of the supply pin, end straps included, while the LEF's pins are the segments under each pad; an IR check fed along whole pins feeds the end straps and hides the drop they are meant to cut
     - medium
     - End straps and flanks are neither pins of the LEF abstract nor feed points; the IR check is fed at the pads only
     - *Floorplan*, section Supply pins and feed points; *Integration notes*, section Power. Sign-off ``ir`` and our probe read the sign-off configuration's feed points, the M7 shapes under each pad; release 1.1's LEF abstract, from R15, has only those shapes as supply pins. Open: in the final database and DEF the grid stage makes every M7 shape of the net part of its pin, end straps and flanks included, and the flow keeps that
   * - R4-11
     - Nothing requires an end strap to reach an M6 strap of its net; one for a single rail joins M1 only, and both ``rail_ends`` and the landing rule still pass
     - medium
     - A claim that touches an M7 strap or flank of its net on its place lengthens that strap; every end strap joins at least one M6 strap of its net over a V6 cut
     - *Floorplan*, section End straps; floorplan check ``end_strap_joins``, which fails on R15's final database on its two ``VSS`` end straps of one rail, drawn before the change, and on the grid fault case; run R16 draws the change (three ``VSS`` flanks lengthened) and passes it, 40 of 40 end straps joined
   * - R4-12
     - "Rail end" is not defined; the halo widths are not stated, and a check on a placed database that merges cell pins with the rails finds other ends than the grid stage
     - low
     - A rail end is either end of an M1 rail piece as the grid stage draws it. Rows end at the core edges, at the 2 um macro halo and at the keep-out's west edge
     - *Floorplan*, section Rail ends; floorplan check ``rail_ends``, which reads only the supply nets' M1 wires, so cell pins do not change the ends
   * - R4-13
     - No failing case shows that ``rail_ends`` fails without an end strap
     - low
     - The grid fault case removes the M1 to M2 vias under the ``VDD`` strap nearest the west edge (on R15 the end strap at x 2.520 um), and the V6 cuts where the shortest ``VDD`` end strap crosses M6 straps of its net
     - ``make floorplan-check-fault``, which requires ``rail_ends`` and ``end_strap_joins`` to fail on the grid fault case. Run on R15's final database, the case fails ``rail_ends`` (321 ends at 5.40 um) and ``end_strap_joins`` (the ``VDD`` end strap at x 177.480 um, besides R15's two)
   * - R4-14
     - "3% per rail" can be read as per M1 rail; the figures that motivated the change name no run
     - low
     - The limit is stated per supply net, ``VDD`` and ``VSS``, and the figures name their runs
     - *Bluethroat-RTG block specification*, section Figures and where they are measured; *Floorplan*, section Rail ends, with our probe's figures on R14's and R15's final databases
   * - R4-15
     - The count and places of the end straps are not given to chip integration
     - low
     - A generated table of end straps by net, as for the pads
     - *Integration notes*, section End straps: every end strap of run R16's final database with the M6 straps that it joins, written by ``scripts/end_strap_table.tcl``

Held register gates
-------------------

The RTL has none of these gates. They were written on top of release 1.2
(commits 27241e1 to 0e592c3, merged at 565911b) and taken out again before
the repair run R17, which carries release 1.2's clock gating. The rows stay
for the day the gates return; the sections that they name are in the tree
of commit 97c7c2e.

The plan of *Clocking*, section Held register gates, was reviewed once
before the RTL was written, by a reader who had no part in it and had the
requirements, the specification, the clocking, reset, scan and register
notes, the RTL and SDCs as they stood, and the measurement *Held registers
on run R15*. The review gave R5-1 to R5-12. Its timing cases are projections
from R15's gate positions and tree; no flow run has had the new gates yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The plan named groups by description, and some registers inside them load without the gate's condition: behind the configuration gate ``soft_reset_request`` would never drop and ``ctrl_settle`` would freeze, so no later write would execute; ``s_axil_rvalid`` behind the read gate would give a second R beat
     - medium
     - Each unit's note lists the registers behind each gate by RTL name and those that stay on the free clock, with the reason; those registers stay ungated
     - the unit notes; the equivalence proof of each unit (*Verification plan*, section Held register gates); copies that move each of the three registers behind its gate time out in tests/unit/regs (a probe, not committed)
   * - R5-2
     - The read gate's planned enable held ``reset_pending``, combinational from ``rst_n``, which no register of the group loads on; it put ``rst_n`` on the gate's setup check with about 3 to 95 ps left at SS on R15's timing
     - medium
     - Enable ``reset || read_execute || (read_wait && state_done == state_request)``; ``s_axil_rvalid`` stays ungated
     - the RTL of ``read_gate``; the gating items of sign-off ``slack`` at the first whole run with the gates (not yet run)
   * - R5-3
     - Nothing showed the gated RTL equal to the RTL before the change: the sign-off compares the netlist with the gated RTL, so an enable without a term passes it, and the bench decides alone; the ACK entries' enable is never true on the workload
     - medium
     - A proof per changed unit against the RTL before the change, with each gate modelled as a register enable and ``scan_en`` at 0, seen to fail on a copy with one enable term removed
     - ``make equivalence`` and ``make equivalence-fault`` (*Verification plan*, section Held register gates)
   * - R5-4
     - The scan stitch orders flops by location before the tree, so chain hops cross between gated branches: 2,279 hops on R15's order, 767 between the two skid entries, whose SI pins have under 30 ps of hold at FF
     - medium
     - Order each band's flops by clock branch before location in the stitch stage and print the cross-branch hops; the skid entries keep a gate each
     - open: the stitch stage is unchanged. Trial G1 confirms it at the tree: 1,069 SI pins within 15 ps of hold at FF before the repair against R16's 490, and 4,725 hold cells after it against 3,014 (*G1: the held register gates to global route*)
   * - R5-5
     - The flow's own shift timing cannot see a gated flop: with ``scan_en`` at 1 OpenSTA passes no clock through the kit's ICG, so the shift reports would lose 6,466 of 15,117 flops
     - low
     - Time shift with ``scan_en`` free, or fail the report when its register pin count differs from func
     - open; the sign-off times every flop in shift
   * - R5-6
     - No mode times the gates' SE pins: the func SDC holds ``scan_en`` at 0 and the shift SDC at 1
     - low
     - A capture mode with ``scan_en`` free, or a stated tester rule for ``scan_en``
     - open, as the same point of the integration notes
   * - R5-7
     - The four-state check cannot show an unknown gate enable: the kit's ICG model takes an unknown enable as a clock edge, and the gated register loads
     - low
     - Check every gate's enable for unknowns from the end of reset, with a planted fault that the check must catch
     - ``scripts/reset_x/run``: every ``ICGx1_ASAP7_75t_R`` enable known from edge 10; the planted unknown enable of tracker bank 0's ``send_fifo_gate`` is caught
   * - R5-8
     - The plan's slack text did not hold: the least estimate was 199.8 ps (now 171.0 ps), and the reset term reaches the register slave about 870 ps after its edge, not early
     - low
     - State the least estimate and the reset timing as measured; the initial gap and divide gates leave the late reset out of their enables
     - *Clocking*, section Held register gates; the gating items of sign-off ``slack`` at the first whole run with the gates (not yet run)
   * - R5-9
     - The clock tree stage anchors each macro's buffer three nets above the nearest ungated leaf; tracker macros 0 to 2 lose their anchor leaves, and the ACK output entry drives tracker 0's read address from a gated branch with 32.2 ps of hold at FF in R15
     - low
     - Anchor each macro by tree level or on the ungated tree above its input registers' gates, and print the anchor distance
     - open: sign-off ``slack`` hold at FF on macro pins at the first whole run with the gates
   * - R5-10
     - The TX skid entries go behind two 577-sink gates and the AXI4-Lite port registers behind ``cfg_clk`` gates, one of 1,008 sinks; no run has shown a gate of that size within the port window
     - low
     - Report each gate's spread about the clock's mean at each corner; split a gate whose sinks leave the port window
     - open: sign-off ``clocks`` port skew at the first whole run with the gates
   * - R5-11
     - Almost every ``cfg_clk`` flop moves behind a gate, and the 15 ps balance of the two trees is measured only in the clock tree stage (R15: 21.9 ps routed)
     - low
     - Measure the balance after routing and rebalance in the ECO stage
     - open
   * - R5-12
     - Where a gate serves several load conditions its enable is logically redundant, so a mutant that holds it at 1 changes no output and may count as a survivor
     - low
     - Bind an assertion to every gate that its enable equals the union of the table, in the bench
     - open: the bench is locked and has no such assertion; the equivalence proof does not catch a widened enable, which is safe by construction; sign-off ``mutants`` on the gated RTL decides whether one survives
