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
     - PASS, 28 s
   * - tests/unit/builder
     - ``rtg_packet_builder`` and its parts
     - ``model/packet.py``
     - PASS, 27 s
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
other builds. The tracker and builder rows are from such runs on commit
09cc70d, each from an empty build folder; the others are older. What each
test covers, and what it leaves out, is listed in its unit's document.

Protocol models
---------------

Two Murphi models, run by rumur through ``make model`` outside CI, check the
replay rules at the smallest size at which requests collide:

* The message model: tracker, packets waiting in the block behind a MAC that
  may stall, lossy link and RoCE responder. A message that a
  state does not expect is an error. It checks that every packet is
  delivered once, in order, with its data, and that a QP whose packets all
  arrived is never stopped.
* The pipeline model: the tracker's read-modify-write loop cycle by cycle,
  with its forwarding and only the stalls that the plan states. It checks
  that no operation writes a word that it read before a younger write.

A model that runs past five minutes is cut down, and the tracker document
says what it leaves out. Each counterexample becomes a case in
tests/unit/gbn. ``model/murphi/run`` also runs six broken variants (no
``sent_offset``, a timeout with nothing sent since the last rewind, a timeout
while a packet waits in the block, and each forward path removed) and fails
unless each gives a counterexample.

.. list-table:: Last run of ``model/murphi/run`` (one thread, commit 283ffdf)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Messages
     - 153,007
     - 4 s
     - no error
   * - Pipeline
     - 4,832,360
     - 143 s
     - no error
   * - Five broken variants
     - 249 to 112,070
     - 0 to 1 s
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

Planted faults
--------------

Each ``[[fault]]`` of the sign-off configuration is a one-line RTL change
kept as a patch under ``tests/cases``. The sign-off ``faults`` check applies
it to a copy of the project and passes only if the named test, which passes
on the clean copy, fails there with the named message. The check runs in
``make signoff`` and ``make release``; CI runs the unit tests themselves.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Caught by
   * - tests/cases/regs/payload_range_bit13.patch
     - The PAYLOAD_LENGTH upper bound reads bits 13:2 of the written word,
       so a legal length written with bit 13 set is refused with SLVERR
     - tests/unit/regs: "PAYLOAD_LENGTH 1024 with bit 13 set answered 2"

With that patch applied, the block testbench passes 16 of 16 (``signoff run
--only lock,design,bench`` at 4 threads on commit 1cf1b11, 104 s): no bench
write sets a PAYLOAD_LENGTH bit above the field.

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
  AXI4-Lite ready and valid outputs, ``irq``, ``scan_out``) may be unknown.
  It replays two planted faults (the builder's and the registers' reset
  branch held low) and fails unless both are caught. An unknown condition
  merges both branches of an ``if`` in the elaborated netlist, which is more
  pessimistic than RTL simulation; a ``case`` takes its default, which can be
  as optimistic. Soft reset and traffic are not covered.
* GDS layers: ``scripts/check_gds_layers.py`` counts the shapes of the
  flattened GDS by layer and fails on any shape on V7, M8, V8 or M9, and on
  an unreadable file. ``tests/cases/gds/make_m8_case.py`` writes the failing
  case, which CI runs.

Each check that the project writes is shown once to fail on a bad input, and
that input is kept as a test of the check.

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
   * - Control outputs known after reset
     - four-state reset simulation
   * - Netlist against RTL
     - ``equiv``, ``rtl``

Misses and open items
---------------------

* The block testbench, which is locked, writes no PAYLOAD_LENGTH bit above
  the field. Only the register unit test catches a range check that reads
  bit 13.
* The CNP reaction is at its bound of 9 cycles on the RTL of commit
  4e906f5, with no margin; a register added to the CNP path breaks it. R9
  ran the RTL before it and measured 10.
* Gate level, ``equiv``, ``rtl`` and the scan checks have not run on the RTL
  of commit 4e906f5.
* ``rtl`` passes 48 compare points of the ICRC state on 20,000 random cycles
  only.
* At ``NUM_BANKS = 2`` the rate bank test only elaborates the bank; the
  parser, event queue and scheduler tests simulate both sizes.
* A TIME_BASE write that moves ``now`` by half the wrap or more at once is
  not covered. A QP's next-eligible time then reads as far in the future
  until it wraps.
* The RTL synthesizes to 122,089 cells (commit 4e906f5), 2.4 times the
  planned count (see the specification's area section).
