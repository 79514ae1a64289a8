Verification plan
=================

We verify Bluethroat-RTG at four levels. Unit tests check each unit against
its Python reference model and its own document. Two Murphi models check the
go-back-N replay rules before the tracker RTL. The top-level testbench, written
from the specification by an engineer who does not write the RTL, acts as the
remote RoCE peer and checks every TX packet and every register. The netlists
are then held to the RTL by simulation and proof. A test that fails stays in
and is listed below as a miss; it is never replaced by one that passes.

Unit tests
----------

Each unit test is ``tests/unit/NAME/run``, run from the repository root. It
builds with Verilator in ``build/unit/NAME``, prints PASS or FAIL, exits
nonzero on failure and finishes in under 60 s. Unit tests may look inside the
design.

.. list-table::
   :header-rows: 1

   * - Test
     - Unit
     - Reference
     - Last result
   * - tests/unit/rx
     - ``rtg_rx_parser``, ``rtg_event_queue``
     - ``model/parser.py``
     - PASS, 49 s
   * - tests/unit/rate_bank
     - ``rtg_rate_bank``, ``rtg_reciprocal``
     - ``model/dcqcn.py``
     - PASS, 44 s
   * - tests/unit/sram
     - ``rtg_sram_128x64``
     - the wrapper's forwarding rule
     - PASS, 26 s
   * - tests/unit/gbn
     - ``rtg_gbn``, ``rtg_send_merge``
     - ``model/gbn.py``
     - PASS, 63 s
   * - tests/unit/builder
     - ``rtg_packet_builder`` and its parts
     - ``model/packet.py``
     - PASS, 58 s
   * - tests/unit/scheduler
     - ``rtg_scheduler``
     - the scheduler's rules
     - PASS, 52 s
   * - tests/unit/regs
     - ``rtg_regs``, ``rtg_state_port``, ``rtg_control``, ``rtg_timebase``
     - the register map and reset rules
     - PASS, 48 s

The last result is one run of each test, one after the other on one thread,
in a copy of the checkout with its own build folder, on a machine shared with
other builds. tests/unit/gbn took 63 s, over the 60 s limit, and the builder
test 58 s; both must be made faster. What each test covers, and what it
leaves out, is listed in its unit's document.

Protocol models
---------------

Two Murphi models, run by rumur through ``make model`` outside CI, check the
replay rules at the smallest size at which requests collide:

* The message model: tracker, lossy link and RoCE responder. A message that a
  state does not expect is an error. It checks that every packet is
  delivered once, in order, with its data, and that a QP whose packets all
  arrived is never stopped.
* The pipeline model: the tracker's read-modify-write loop cycle by cycle,
  with its forwarding and only the stalls that the plan states. It checks
  that no operation writes a word that it read before a younger write.

A model that runs past five minutes is cut down, and the tracker document
says what it leaves out. Each counterexample becomes a case in
tests/unit/gbn. ``model/murphi/run`` also runs four broken variants (no
``sent_offset``, and each forward path removed) and fails unless each gives a
counterexample.

.. list-table:: Last run of ``make model`` (one thread, commit c52140d)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Messages
     - 178,339
     - 6 s
     - no error
   * - Pipeline
     - 2,343,168
     - 85 s
     - no error
   * - Four broken variants
     - 2,350 to 108,461
     - 0 to 2 s
     - each fails its assertion, as required

Testbench
---------

The testbench ``tb/rtg_tb.sv`` instantiates ``rtg`` once and is built by
Verilator (``--binary --timing``). It checks every header field, the PRBS
payload, the ICRC, ``tkeep`` and the PSN order of every TX packet, resends
included, against its own CRC-32 and PRBS31. It answers with ACK, NAK and CNP
frames on RX and reads the QP state through the registers. Each run prints
``BENCH PASS`` as its last line or fails; all runs together take under 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - Sustained line-rate workload, many QPs at RATE_MAX, payload 4096; prints ``FIGURE tx_beat_pct``; gives the activity for power
   * - ``+test=cnp``
     - Every DCQCN step through QP_RATE reads, spacing after a cut, a CNP at each offset around an increase
   * - ``+test=reaction``
     - CNP at the RX port to the grant on its new rate, without contention, in both rate banks and at every phase of the first beat; prints ``FIGURE cnp_cycles`` and fails above 9
   * - ``+test=replay``
     - NAK and timeout replay, bit-identical resends, duplicates answered with the newest PSN, PSN wrap, window, retry limit and interrupt
   * - ``+test=backpressure``
     - ``tx_axis_tready`` random and held low; no beat lost or repeated; VLAN on
   * - ``+test=rxframes``
     - Tagged and untagged ACK, NAK and CNP, malformed and truncated frames, ``tuser``, wrong addresses, one event per cycle
   * - ``+test=registers``
     - Reset values, access types, ``wstrb``, W1C, SLVERR, PAYLOAD_LENGTH while enabled, aw and w order, both ``cfg_clk`` phases
   * - ``+test=resets``
     - Each reset alone and both together in mid-traffic at minimum length, from a random start, in each cycle of a transfer between the clocks, an access in the first cycle after each reset
   * - ``+test=overload``
     - Full ACK and NAK queues, CNP incast to one bank under 2-beat sends with a QP state read pending, spacing around a sweep visit

CI runs ``signoff run signoff/rtg.toml --only lock,design,bench,coverage,mutants``
on every landing (``make function``). The runs' final list, their cycles and times, and the map from each
design review finding to a check are in `Testbench <testbench.rst>`__.

Mutants and coverage
--------------------

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 more
in control logic; the runs must catch 26 and 14 of them. Both checks run in
CI. A survivor gets a better test; the design is never changed to remove
one. The ``coverage`` check needs 90% of lines and branches over all runs;
there is no exclusion. The last results, on commit d0da995 in a clone of its own (``make
function``, twelve runs): 28 of 30 and 17 of 20 mutants caught, 99.37% of
lines and 97.56% of branches. The survivors, and the reasons why no input
tells five of them from the RTL, are discussed in
`Testbench <testbench.rst>`__. Run R9's whole sign-off ran on the RTL before
commit 4e906f5, whose reaction run failed, so its coverage and mutants checks
did not run.

Netlists
--------

* Gate-level simulation: the sign-off ``gatesim`` check runs every bench run
  on the synthesized and on the final netlist, from three random start states
  and from all ones, with ``scan_en`` held at 0.
* Equivalence: the sign-off ``equiv`` check proves the final netlist equal to
  the synthesized one, and ``rtl`` proves it against the RTL. Scan is added
  after synthesis and is compared in functional mode. An undecided point in
  ``equiv`` is a failure.
* Scan chain check: ``scripts/check_scan.tcl`` traces each chain in the
  database from ``scan_out`` back to ``scan_in`` through buffers and
  inverters and holds it to the rules of `Scan <scan.rst>`__: at most 16
  chains, lengths within 10%, every scan flop in one chain, a ``DLLx1``
  lockup wherever a chain changes clock, every ``SE`` on ``scan_en``. It
  fails on ``tests/cases/scan/broken_chain.tcl``'s database, which skips one
  flop.
* Scan shift simulation: ``scripts/scan_shift/run`` shifts a pattern through
  all 16 chains of a gate-level netlist in Icarus, with cell models that
  yosys writes from the kit's Liberty, at aligned clocks and with each clock
  1 ns late, and compares every ``scan_out`` bit. It fails on the
  broken-chain netlist. Verilator gave wrong results on the same netlist
  (15 of 16 chains), so the script uses Icarus.
* Four-state reset simulation: ``scripts/reset_x/run`` elaborates the RTL
  with the yosys slang front end and ``proc`` (Icarus 13 rejects four RTL
  constructs) and simulates it in Icarus from an all-X state with both
  clocks and ``rst_n`` low for two ``core_clk`` edges. From edge 10 to edge
  400 no control output (``tx_axis_tvalid``, ``tx_axis_tlast``, the
  AXI4-Lite ready and valid outputs, ``irq``, ``scan_out``) and no enable
  pin of a clock gate may be unknown. The script lists every
  ``ICGx1_ASAP7_75t_R`` of the elaborated netlist for the bench, because
  the kit's model takes the rise of an unknown gated clock as an edge and
  the registers behind it then look known. It replays three planted faults
  (the builder's and the registers' reset branch held low, and the enable
  of tracker bank 0's ``send_fifo_gate`` held unknown) and fails unless all
  three are caught, the last by the gate enable check. An unknown condition
  merges both branches of an ``if`` in the elaborated netlist, which is more
  pessimistic than RTL simulation; a ``case`` takes its default, which can be
  as optimistic. Soft reset and traffic are not covered.
* GDS layers: ``scripts/check_gds_layers.py`` counts the shapes of the
  flattened GDS by layer and fails on any shape on V7, M8, V8 or M9, and on
  an unreadable file. ``tests/cases/gds/make_m8_case.py`` writes the failing
  case, which CI runs.

Each check that the project writes is shown once to fail on a bad input, and
that input is kept as a test of the check.

Held register gates
-------------------

The held register gates of *Clocking* (section Held register gates) change
the RTL of eleven units. ``tests/equivalence/run`` proves each changed unit,
and the whole block, equal cycle by cycle to the RTL of commit d934bdc (the
frozen RTL), with ``scan_en`` held at 0. ``make equivalence`` runs every
proof and ``make equivalence-fault`` the failing case. Neither target is in
CI or in the sign-off run yet.

Method:

* Both sides are written under ``build/equivalence`` at run time. The frozen
  RTL comes from ``git show d934bdc:FILE``, and the run fails when git cannot
  give a file. The gated RTL is the checkout's own files, or with
  ``--tree CHECKOUT --revision COMMIT`` the files of one commit of another
  checkout. ``rtl/rtg_clock_gate.sv`` must equal the frozen wrapper.
* Yosys elaborates each side with ``read_slang`` at the unit's instance
  parameters, with assertions left out and implicit memories off, then
  ``proc`` and ``flatten``. ``rtg_clock_gate`` and ``fakeregfile_128x64`` stay
  black boxes.
* ``tests/equivalence/cut.py``, a Python step over the yosys JSON, gives the
  gate its proof model. Every register clocked by a gate's output moves to the
  gate's input clock with ``enable | scan_enable`` as its load enable, and
  ``scan_enable`` is then tied to 0. This is what the latch passes at a rising
  edge once the gating checks are met; those checks belong to the timing
  sign-off. The frozen RTL's eight gates get the same model.
* The same step cuts every register into an input of its present value and
  an output of its next value, named after the register, and each macro into
  outputs (its inputs, compared on both sides) and inputs (its outputs,
  shared by both sides). Both sides must then have the same ports, the same
  registers by name, width and clock, and the same macros by instance and
  clock.
* ``equiv_make`` pairs the ports and the wires of one name, ``opt_merge
  -share_all`` shares cells of one type and inputs between the sides,
  ``equiv_simple`` proves each pair from its cone and ``equiv_status
  -assert`` fails on any point left unproven. ``check -assert`` first shows
  that the cut design has no loop.

Equal outputs and next values for every common present value and input make
an induction over cycles: from any common start state both sides stay equal
in every cycle, whatever the inputs, resets among them. The proof has no
depth bound. A proof that does not end within 1,200 s fails.

The step fails, rather than guess, on anything outside this model: a gate
whose clock is not an input of the unit or whose ``scan_enable`` is not the
unit's own (``scan_en`` in the block), a gated clock read as data or on a
port, a latch, a memory, a falling edge, a module that is neither gate nor
macro, and a register whose cell has no variable name or two cells.

Such a proof can pass falsely or fail to close in the following ways.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Handling
   * - Wrapper left as a black box or a plain buffer, so that a gated
       register reads as loading in every cycle
     - Every register on a gate's output gets the gate's enable; a gated clock
       left anywhere else fails the step
   * - Latch kept through ``clk2fflogic`` without the depth for its low phase
     - No latch state and no clock phases; one step per rising edge
   * - Unreset registers starting from different values (the skid entries
       behind ``tx_axis_tdata``)
     - Registers are paired by name and start from any common value, so an
       unreset register compares equal until one side loads it alone
   * - Macros inlined, or black boxes whose outputs differ between the sides
     - Macros cut out, with their inputs compared and their outputs shared
   * - The builder's 64-bit ``header_address`` sum on Yices
     - The proof runs neither SBY nor EQY, so no SMT solver is involved.
       ``equiv_simple`` uses the SAT solver built into yosys on the bit-level
       cone, and ``opt_merge`` shares the sum where both sides compute it
       alike

The proof leaves out:

* scan shift and the gates' SE pins, since ``scan_en`` is held at 0 (the
  scan shift simulation covers shift);
* the gating setup and hold checks, which the model assumes met;
* an enable wider than the loads of its registers, or held at 1. Each
  register keeps its own load condition, so such a gate changes no cycle and
  passes. The proof shows that no gate is narrower than its registers'
  loads, and only that;
* four-state behaviour. The SAT model reads an ``x`` constant as 0 on both
  sides; an unknown enable is the four-state reset simulation's case;
* the block at ``NUM_BANKS`` = 4. The units with that parameter are proved
  at 2 and at 4.

Each unit was proved on the branch commit that gates it. Every other unit
and the block were proved on each of the three commits as well, and all of
them passed. Each run took one thread, and the three ran side by side on a
machine shared with a sign-off run, so the times are wall-clock times of
that machine. The table gives each unit's proof on the commit that gates
it.

.. list-table:: Runs of ``tests/equivalence/run`` on the branch commits
   :header-rows: 1

   * - Unit (proof)
     - Commit
     - Gates, frozen and gated
     - Gated register bits
     - Points
     - Result
     - Time
   * - Event queue (``event_queue``, ``event_queue_4``)
     - gates-send dbf88d0
     - 0 and 10; 0 and 12 at 4 banks
     - 1,120; 1,152
     - 6,691; 6,843
     - closes
     - 11 s; 10 s
   * - Send merge (``send_merge``)
     - gates-send dbf88d0
     - 0 and 2
     - 579
     - 1,416
     - closes
     - 2 s
   * - Skid buffer (``skid_buffer``)
     - gates-send dbf88d0
     - 0 and 2
     - 1,154
     - 2,902
     - closes
     - 9 s
   * - Grant queue (``grant_queue``)
     - gates-send dbf88d0
     - 0 and 1
     - 264
     - 537
     - closes
     - 1 s
   * - Packet builder with its skid buffer and grant queue
       (``packet_builder``)
     - gates-send dbf88d0
     - 2 and 5
     - 238 and 1,656
     - 10,472
     - closes
     - 30 s
   * - Register slave (``regs``)
     - gates-config 04c7bd5
     - 0 and 5
     - 1,150
     - 2,415
     - closes
     - 108 s
   * - QP state port (``state_port``, ``state_port_4``)
     - gates-config 04c7bd5
     - 0 and 2
     - 192
     - 1,217; 1,219
     - closes
     - 2 s; 3 s
   * - RX parser (``rx_parser``)
     - gates-config 04c7bd5
     - 0 and 2
     - 90
     - 800
     - closes
     - 1 s
   * - Rate bank with its reciprocal unit (``rate_bank``, ``rate_bank_4``)
     - gates-banks 0e592c3
     - 1 and 5
     - 21 and 187; 21 and 180
     - 5,069; 4,379
     - closes
     - 22 s; 20 s
   * - Reciprocal unit (``reciprocal``, ``reciprocal_4``)
     - gates-banks 0e592c3
     - 0 and 1
     - 47
     - 256; 254
     - closes
     - 2 s; 1 s
   * - Tracker bank with its macro wrapper (``gbn``)
     - gates-banks 0e592c3
     - 1 and 3
     - 237 and 330
     - 1,343
     - closes
     - 3 s
   * - Macro wrapper alone (``sram``), ``GATE_FORWARDING`` at 0
     - gates-banks 0e592c3
     - 0 and 0
     - 0
     - 402
     - closes
     - 1 s
   * - Block (``block``)
     - gates-send dbf88d0; gates-config 04c7bd5; gates-banks 0e592c3
     - 8 and 23; 8 and 17; 8 and 24
     - 1,228 and 4,345; 1,228 and 2,660; 1,228 and 1,932
     - 48,995; 48,995; 48,911
     - closes
     - 402 s; 556 s; 410 s

We also ran every proof on a local merge of the three commits, kept under
``build`` only. Their RTL merges without conflict. Every proof passed there,
the block with 48 gates against the frozen 8, 6,481 gated register bits
against 1,228 and 48,911 points in 545 s, and the fault mode passed as well.

Every proof closes, so no unit rests on the bench alone. The macro wrapper
is gated only at ``GATE_FORWARDING`` = 1, inside the tracker bank. The rate
banks build it at 0.

Failing case
~~~~~~~~~~~~

``tests/equivalence/run --fault`` copies the gated RTL under
``build/equivalence/fault``, and ``tests/cases/equivalence/push_only.py``
replaces the enable of the grant queue's one gate by ``push``. A pop without
a push then leaves the entries in place. The fault mode passes only if the
proof of that copy ends with unproven points on ``next:entries``. On
gates-send dbf88d0 it left 231 of 537 points unproven (``entries[0]`` to
``entries[6]``, 33 bits each) in 1 s. The script fails when the grant queue
has no gate, so ``make equivalence-fault`` fails on a checkout without the
grant queue gate (main at 86897fd, gates-config and gates-banks alone).

We also ran ``tests/equivalence/prove`` once by hand on copies of the three
commits' RTL with one gate's enable changed. The copies are not kept. Each
enable that misses a load was rejected on the registers behind its gate:

.. list-table::
   :header-rows: 1

   * - Copy
     - Unproven points
   * - ACK entry gate as ``arrive & ~bypass & ~queue_full`` (the ninth ACK
       written into the entry being read out)
     - 896, ``entries`` of all four tracker banks
   * - Send merge packet gate without ``reset``
     - 2, ``turn``
   * - Skid buffer entry gates on the other write pointer
     - 1,154, both entries
   * - CNP search pointer gate without ``reset`` (4 banks)
     - 128, the pointer registers
   * - Rate bank gap gate with ``init_state == INIT_FINISHED`` added
     - 49, ``gap_qp``, ``gap_rate``, ``gap_cycles_per_byte``
   * - Reciprocal divide gate without ``start``
     - 47, ``remainder``, ``quotient``, ``bit_index``
   * - Tracker send FIFO gate without ``send_taken``
     - 21, ``send_fifo``
   * - Tracker forwarding gate on the write enable
     - 65, ``forward_hit``, ``forward_data``
   * - Configuration gate without ``reset``
     - 1,010, the configuration words
   * - Read gate without the fetch answer term
     - 35, ``read_wait``, ``s_axil_rdata``, ``s_axil_rresp``
   * - RX parser event gate with ``rx_valid`` added
     - 35, event kind, QP and PSN
   * - State port rate word gate without ``reset``
     - 128, ``rate_word``

A copy of the grant queue whose gate takes ``1'b0`` as its scan enable
stopped in the cut step, as it must. The state port's rate word gate without
``~state_abort``, which only widens the enable, passed.

State of the checks
-------------------

Run R12 is the last whole sign-off: a clean clone through make at 10
threads, RTL of commit 566af8d, the ECO stage and what follows it on commit
f77b517. Its own checks ran in the same make, on its final database.

.. list-table::
   :header-rows: 1

   * - Check
     - R12
   * - Unit tests
     - all 8 pass in CI on each landing (not part of the sign-off run)
   * - Bench (sign-off ``bench``)
     - 15 of 15 runs, ``FIGURE cnp_cycles 9``
   * - Coverage
     - 99.31% of lines, 97.40% of branches
   * - Mutants
     - 26 of 30, 15 of 20 in control logic
   * - Gate-level simulation
     - 22 of 22 on both netlists, ``+test=reaction`` among them
   * - ``equiv``
     - passes
   * - ``rtl``
     - every item passes; 48 of 47,588 compare points (the ICRC state) rest on 20,000 random cycles, not on a proof
   * - Scan chain check, scan shift simulation
     - pass
   * - Four-state reset simulation
     - passes
   * - GDS layers
     - passes
   * - Protocol models (``make model``)
     - pass (commit f77b517; not part of the sign-off run)

Features against tests
----------------------

.. list-table::
   :header-rows: 1

   * - Feature
     - Covered by
   * - ACK, NAK and CNP parsing, tagged and untagged
     - tests/unit/rx, ``+test=rxframes``
   * - Drop rules, counters
     - tests/unit/rx, ``+test=rxframes``
   * - One event per cycle on back-to-back one-beat frames
     - tests/unit/rx, ``+test=rxframes``
   * - Parser discards until ``tlast`` after a reset
     - tests/unit/rx, ``+test=resets``
   * - CNP pending bits, coalescing, fair service
     - tests/unit/rx, ``+test=overload``
   * - ACK and NAK queue overflow, count and interrupt
     - tests/unit/rx, ``+test=overload``
   * - DCQCN cut, alpha decay, fast recovery, additive and hyper increase
     - tests/unit/rate_bank, ``+test=cnp``
   * - Same-QP forwarding at distances 1 to 6
     - tests/unit/rate_bank, tests/unit/gbn, pipeline model
   * - Gap-only write, ``gap_stale`` and busy reciprocal
     - tests/unit/rate_bank, ``+test=cnp``
   * - Cycles per byte after a PAYLOAD_LENGTH change
     - tests/unit/rate_bank
   * - Next-eligible floor on an idle QP
     - tests/unit/rate_bank
   * - Odd-slot rotation and send buffer back-pressure
     - tests/unit/rate_bank, ``+test=overload``
   * - CNP latency of 9 cycles
     - tests/unit/rx, tests/unit/rate_bank, their assertions, ``+test=reaction`` (end to end from the RX port)
   * - ACK, stale ACK, NAK, timeout, PSN wrap, window, retry limit
     - tests/unit/gbn, ``+test=replay``, message model
   * - ACK above the next PSN after a rewind
     - tests/unit/gbn, ``+test=replay``, message model
   * - Send merge order and credits
     - tests/unit/gbn
   * - One-cycle round-robin grant, credits, pending rules
     - tests/unit/scheduler, ``+test=overload``
   * - Headers, PRBS payload and ICRC
     - tests/unit/builder, every bench run that sends
   * - Back-to-back frames and the skid buffer
     - tests/unit/builder, ``+test=workload``, ``+test=backpressure``
   * - Stop and TX idle
     - tests/unit/builder, ``+test=resets``
   * - Sustained throughput of 99.0% of beats or more
     - ``+test=workload``
   * - Registers, ``wstrb``, W1C, SLVERR, aw and w order
     - tests/unit/regs, ``+test=registers``
   * - Crossing requests and responses held until acknowledged
     - tests/unit/regs, ``+test=registers``
   * - QP state read
     - tests/unit/regs, ``+test=cnp``, ``+test=overload``
   * - Hardware reset, soft reset, minimum length, first access after reset
     - ``+test=resets``
   * - Init of all 12 memories
     - tests/unit/rate_bank, tests/unit/gbn, ``+test=resets``
   * - Clock gates
     - gate-level simulation, ``equiv`` (gates proved as enables), scan shift simulation (test pin)
   * - Scan chains
     - scan shift simulation
   * - Control outputs and clock gate enables known after reset
     - four-state reset simulation
   * - Netlist against RTL
     - ``equiv``, ``rtl``

Misses and open items
---------------------

* The CNP reaction is at its bound of 9 cycles on the RTL of commit
  4e906f5, with no margin; a register added to the CNP path breaks it. R9
  ran the RTL before it and measured 10.
* Gate level, ``equiv``, ``rtl`` and the scan checks have not run on the RTL
  of commit 4e906f5.
* ``rtl`` passes 48 compare points of the ICRC state on 20,000 random cycles
  only.
* tests/unit/gbn took 63 s in its last run, over the 60 s limit.
* At ``NUM_BANKS = 2`` the rate bank test only elaborates the bank; the
  parser, event queue and scheduler tests simulate both sizes.
* A TIME_BASE write that moves ``now`` by half the wrap or more at once is
  not covered. A QP's next-eligible time then reads as far in the future
  until it wraps.
* The RTL synthesizes to 122,089 cells (commit 4e906f5), 2.4 times the
  planned count (see the specification's area section).
* The held register gate proofs cannot see an enable that is wider than its
  registers' loads or held at 1, because every register keeps its own load
  condition.
* ``make equivalence-fault`` needs a gated grant queue, so it fails on every
  checkout that lacks the grant queue gate.
* The block proof runs at ``NUM_BANKS`` = 2 only.
