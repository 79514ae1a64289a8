Packet builder
==============

The packet builder (``rtg_packet_builder``) turns each (QP, PSN) from the send
merge into one RDMA WRITE Only frame on the 512-bit TX stream. It keeps no
packet buffer: the header comes from the configuration and the packet's own
fields, the payload from a PRBS31 seeded by the QP and the PSN, and the ICRC
from a 512-bit CRC-32 network that runs beside the stream. The formats are
those of `Packet formats <packets.rst>`__.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Job
   * - ``rtg_packet_builder``
     - Configuration and frame constant registers, header stage, beat
       generator, stages B and B1, ICRC insertion, idle
   * - ``rtg_grant_queue``
     - Queue of 8 granted packets
   * - ``rtg_header``
     - Header bytes 0 to 73 with the tag rotator
   * - ``rtg_prbs``
     - 512 sequence bits of one beat and the state one beat later
   * - ``rtg_icrc``
     - CRC state over the covered bytes and the last-beat correction
   * - ``rtg_skid_buffer``
     - Two-beat skid buffer and the TX output multiplexer

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``core_clk`` and the builder's branch of the reset tree
   * - ``scan_enable``
     - in
     - 1
     - Test enable of the clock gates, from ``scan_en``
   * - ``configuration``
     - in
     - ``config_t``
     - Registers, registered once inside
   * - ``packet_valid``, ``packet_qp``, ``packet_psn``
     - in
     - 1, 9, 24
     - Packet from ``rtg_send_merge``; credit interface of 8
   * - ``packet_credit``
     - out
     - 1
     - One-cycle pulse, the cycle after a packet leaves the grant queue
   * - ``stop``
     - in
     - 1
     - Start no new frame; frames already started finish with ``tlast``
   * - ``tx_idle``
     - out
     - 1
     - Registered: no frame open, stages and skid buffer empty, and either
       ``stop`` is high or no packet waits
   * - ``tx_axis_tdata``, ``tx_axis_tkeep``, ``tx_axis_tvalid``, ``tx_axis_tlast``
     - out
     - 512, 64, 1, 1
     - TX stream, from the skid buffer's output multiplexer
   * - ``tx_axis_tready_registered``
     - in
     - 1
     - ``tx_axis_tready`` registered at the pin by ``rtg``
   * - ``departure_valid``, ``departure_bank``
     - out
     - 1, 2
     - A frame has left: the MAC took its last beat in the previous cycle;
       its QP's tracker bank

The TX outputs come from the skid entries through one 2:1 multiplexer whose
select is a function of registers only. ``rtg`` must wire them to the pins
without a further register, because the handshake at the pins is decided in
the same cycle as the beat is shown.

Pipeline
--------

Cycle 0 is the cycle in which ``packet_valid`` is high. The table is for an
idle builder with ``tx_axis_tready`` high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Grant queue
     - Entry written
   * - 1
     - Grant queue head
     - Pop into the header stage when it is free; ``packet_credit`` the
       cycle after
   * - 2
     - Header stage (H)
     - Destination QPN and RETH address sums, PRBS seed, frame constants;
       beat 0 is built from H and the configuration
   * - 3
     - Stage B
     - Beat registered; ICRC network and state update
   * - 4
     - Stage B1
     - ICRC correction and insertion; beat written to the skid buffer
   * - 5
     - Skid buffer
     - Beat on ``tx_axis_tdata`` with ``tx_axis_tvalid``

Every stage from the beat generator to the skid write moves on one enable,
``advance``, which is high when the skid buffer has room. The header stage
holds the next frame's fields from its pop until beat 1 of that frame is
built, so the following packet is popped while the current frame is still
being sent and frame n + 1 starts in the cycle after the last beat of frame
n. Frames have two beats at least, so the header stage is always free in
time.

Departures
----------

Each frame's tracker bank, the QP's low two bits, moves with its beats
through the beat stages and the skid buffer. The last beat shown and its
bank are registered, and ``departure_valid`` is that register ANDed with
``tx_axis_tready_registered``, so it is high in the cycle after the
handshake of a last beat. The trackers hold a QP's retry timer while its
packets wait here (`Go-back-N tracker <tracker.rst>`__, section Waiting
packets).

Frame constants
---------------

PAYLOAD_LENGTH and VLAN[16] may change while packets flow, and a change must
never split a frame. The builder therefore moves the length, the tag bit,
the IPv4 header checksum, the beat count ``ceil((74 + V + L) / 64)`` and the
ICRC lane group ``j`` through one five-stage pipeline, and a frame takes all
of them together at its pop. The checksum covers only configuration fields
and the length, so it is a frame constant, and the five stages keep each
adder at 19 bits or less. The other header fields (MACs, IPs, tag PCP and
VID, DSCP, UDP source, QPN base, R_Key, address base) are read when beats 0
and 1 are built, so software changes them only while STATUS.tx_idle is set
and CTRL.enable is clear. The two low bits of PAYLOAD_LENGTH are dropped at
the configuration register.

Grant queue
-----------

Eight entries of {QP, PSN}, head in entry 0, shifted on a pop, so the header
stage reads the head straight from flops. The send merge holds 8 credits, so
a push always finds room. The queue asserts that it never overflows and is
never popped empty. A pop needs ``advance``, a free header stage and ``stop``
low.

Header assembly
---------------

``rtg_header`` builds the untagged bytes 12 to 69 (Ethertype, IPv4, UDP, BTH,
RETH) once, and a rotator places them at byte 12, or at byte 16 behind the
802.1Q tag. With a 4-byte shift and the tag bit constant per frame, the
rotator is one 2:1 multiplexer per byte. Beat 0 is bytes 0 to 63. Beat 1
takes bytes 64 to 69 + V in its low lanes and the sequence in the others.

The per-packet fields are computed in the header stage:

* UDP source port ``{UDP_SOURCE[15:9], QP}``;
* destination QPN, REMOTE_QPN_BASE + QP (24 bits);
* virtual address, ADDRESS_BASE + (QP x 2^20 + (PSN mod 256) x 2^12), a
  52-bit sum above the 12 low bits, which pass through;
* PRBS seed ``{1, QP, PSN[20:0]}``.

PRBS generation
---------------

``rtg_prbs`` holds no state. Its input is the 31-bit window ``b[512m]`` to
``b[512m + 30]``, and it returns the 512 bits of beat ``m`` and the window of
beat ``m + 1``. A constant function runs the recurrence
``b[n] = b[n - 3] ^ b[n - 31]`` over masks of the window to build the
543-row tap table at elaboration, so each output bit is the XOR of at most
22 window bits (5 levels of XOR2). The builder's window register takes
``A^512`` of the seed at beat 0 (beat 0 is all header) and moves on by one
beat for every later beat. Because the sequence is indexed from frame byte
0, the header length never shifts the payload.

ICRC
----

F below is one zero bit through the reflected CRC-32 register, and P its
polynomial 0xEDB88320. The ICRC covers frame bytes 14 + V to 69 + V + L after
8 bytes of 0xFF, and ends in lane ``e = (70 + V + L) % 64``. Because L is a
multiple of 4, ``e = 2 + 4j`` with ``j`` from 0 to 15.

* **Covered bytes.** In beat 0, lanes below 14 + V count as zeros and the
  TOS, TTL, IPv4 checksum, UDP checksum and BTH byte 46 + V lanes as 0xFF. In
  the last data beat, lanes from ``e`` on count as zeros. Two constant lane
  masks per tag value and a 16-step lane compare do this.
* **State form.** ``rtg_icrc`` keeps ``S' = F^-496 S``, where S is the
  plain register. One beat is ``S' <- F^512 S' ^ D'`` with
  ``D' = F^-496 M d``, and the plain register after the ``e`` covered bytes
  of the last data beat is ``F^(32j) S'``. A frame of any length therefore
  needs one 512-bit network and the 16 corrections ``F^(32j)``, never 64
  byte-count variants.
* **Start constant.** Beat 0 starts from ``F^(-96 - 8V)`` applied to the
  register after 0xFFFFFFFF and the eight 0xFF bytes. Its lanes before byte
  14 + V are zeros, and leading zeros only advance the state, so this constant
  absorbs both the prefix and the start inside the beat.
* **Matrices.** Constant functions build every matrix from the forward step
  and its inverse (a 1 in bit 31 means the bit shifted out was 1), so no
  table is typed in.
* **Last beat.** In stage B1 the state holds ``S'`` after the last data beat.
  ``F^(32j)`` is applied as ``F^(32 j[1:0])`` then ``F^(128 j[3:2])``, each a
  4:1 choice of three matrices and the identity, and the inverted result goes
  into lanes ``e`` to ``e + 3`` least significant byte first. Lane ``l`` can
  only carry ICRC byte ``(l + 2) % 4``, so insertion is one 2:1 multiplexer
  per lane.
* **Spill.** For ``j = 15`` the ICRC starts in lane 62, bytes 2 and 3 go to
  lanes 0 and 1 of one more beat with ``tkeep`` 0x3. That beat does not touch
  the state, so the state still holds the frame's value when it reaches B1.

XOR depth per stage, from the matrix row weights:

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Largest row
     - XOR2 levels
   * - B
     - ``M'`` over the masked beat, XORed with ``F^512 S'``
     - 270 + 21 inputs
     - 9, after one AND-OR level of lane masking and before the beat-0 start
       multiplexer
   * - B1
     - ``F^(32 j[1:0])`` then ``F^(128 j[3:2])``
     - 20, then 21 inputs
     - 5 + 5, with two 4:1 multiplexers, the inversion, the lane
       multiplexer and the skid write multiplexer
   * - Beat generator
     - PRBS tap table
     - 22 inputs
     - 5, after the seed multiplexer and before the header lane multiplexer

Skid buffer
-----------

``rtg`` registers ``tx_axis_tready`` at the pin, so the builder learns one
cycle late whether the beat it showed was taken. ``rtg_skid_buffer`` holds
two entries. The pins show the entry at ``read_pointer ^ taken``, where
``taken`` is the registered ready ANDed with last cycle's ``tvalid``, so a
beat stays on the pins, unchanged and valid, until the cycle after it was
taken. ``advance`` is high while fewer than two entries remain after
``taken``. With ``tx_axis_tready`` held high the buffer holds the beat being
shown and the next one, one beat leaves and one enters every cycle, and no
bubble appears. The pin ready reaches no enable in its own cycle; the
registered copy drives the output select, a 2-bit counter and ``advance``.
The skid buffer asserts that it is never written when full.

Clock gates
-----------

Two ``rtg_clock_gate`` instances clock the registers that move only while a
frame is built. Each enable is the load enable that those registers had
before, and every assignment to them sat under it, so the gated registers
hold exactly the values that the enabled ones did.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Flops
   * - ``header_gate``
     - ``pop``
     - Header stage (QP, PSN, destination QPN, address, seed, tag bit,
       length, checksum, beat count, lane group)
     - 194
   * - ``beat_gate``
     - ``advance`` and a beat generated
     - Beats left, lane group and tag of the open frame, PRBS window
     - 44

With no frame being built, neither gate opens. Stages B and B1 and the skid
buffer stay on the free clock: the stages load on ``advance``, which is high
whenever the skid buffer has room, and the skid buffer must hold its beat.

Stop and idle
-------------

* A frame starts when beat 0 is built. ``stop`` blocks that and blocks pops;
  beats of a frame that has started keep coming until ``tlast``.
* ``tx_idle`` is registered and set when no frame is open, stages B and B1
  are empty, the skid buffer has nothing left to show, and ``stop`` is high
  or the grant queue and header stage are empty. Under ``stop`` a packet can
  wait in the queue or the header stage while ``tx_idle`` is set; the soft
  reset clears it.
* ``tx_idle`` is set during reset.

Unit test
---------

``tests/unit/builder/run`` checks the model (``python3 -m model.packet``),
writes a command file (``stimulus.py``), runs ``builder_tb`` in Verilator with
assertions on, and compares every handshaken beat with ``model/packet.py``
frame by frame (``check.py``): byte count, ``tkeep`` and ``tlast`` of every
beat, and every kept byte. The testbench models the pin register of
``tx_axis_tready`` and the control unit's register of ``stop``, and returns
credits after 6 cycles, as the scheduler, tracker and merge would. The clock
gates are simulated with the kit's ICG model.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - Lengths
     - Payload 4, 8, 60, 64, 1020, 1024, 4096, one length per ICRC lane group
       (``j`` 0 to 15, spill included) and four random lengths, each with and
       without the tag and a random configuration; corner QPs and PSNs
   * - Back to back
     - 40 frames of 66 beats untagged and 40 tagged, 200 frames of 2 beats,
       ``tx_axis_tready`` high; beat utilization printed
   * - Mixed workload
     - PAYLOAD_LENGTH (2 to 66 beats) and the tag changed every 1 to 3
       packets while frames flow; each frame must match the model for the
       length and tag that it carries, which must be one that was set
   * - Ready toggling
     - ``tx_axis_tready`` high at random in 30%, 50%, 60%, 70% and 90% of cycles
   * - Ready held low
     - Low for 400 and 300 cycles with packets queued
   * - Stop
     - ``stop`` raised in mid-frame for 600 cycles with ready high and at
       50%: no frame starts, the open frames end with ``tlast``, ``tx_idle``
       rises, no beat follows it, the queued packets leave after ``stop``
       falls
   * - Handshake
     - Every cycle: ``tvalid`` never drops and the beat never changes before
       its handshake; no unknown ``tvalid``, ``tx_idle`` or ``packet_credit``
       after reset
   * - Checker
     - One flipped header bit in the beat log must make ``check.py`` fail
   * - Clock gate
     - The run repeated with ``header_gate``'s enable forced low must make
       ``check.py`` fail
   * - Departures
     - Every cycle: ``departure_valid`` high exactly in the cycle after each
       last beat's handshake, with the bank of that frame's QP. The run
       repeated with the two bank bits crossed must fail this check

Results of ``tests/unit/builder/run``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Frames compared with the model
     - 738, 112 length and tag settings, no difference
     -
   * - Beat utilization, 66-beat frames
     - 100.00% (2640 beats in 2640 cycles), untagged and tagged
     - 100%
   * - Beat utilization, 2-beat frames
     - 100.00% (400 beats in 400 cycles)
     -
   * - Beat utilization, mixed 2 to 66 beats
     - 100.00% (2600 beats in 2600 cycles)
     - 99% or more

Timing and size
---------------

``tests/unit/builder/timing`` maps the builder alone to ASAP7 LVT cells at the
slow corner with yosys (ORFS speed script for ABC) and reports the register
paths with sta: 1111 ps clock, 33 ps uncertainty, ideal clock, no wire load,
445 ps output delay on the TX stream and 100 ps input delay on
``tx_axis_tready_registered``. It is not part of ``run``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Worst register path
     - 707 ps, slack 356 ps
   * - Worst TX output path (registered ready to ``tx_axis_tkeep``)
     - 323 ps, slack 310 ps
   * - Cells
     - 22,763 (3,426 um2), of which 3,147 flops and 7,172 XOR2 or XNOR2

The cell count is close to half of the block's estimate of about 50,000
cells. The flops are the two 512-bit stages, the two skid entries and the
registered configuration; the XOR gates are the PRBS tap table and the CRC
network in about equal parts. These figures carry no placement and no scan
flops, and were taken before ``tx_axis_tlast`` was ANDed with
``tx_axis_tvalid``.

Reference model
---------------

``model/packet.py`` is standard-library Python, imported as
``model.packet``. ``python3 -m model.packet`` runs its own checks: CRC-32
check value, table CRC against the bitwise CRC and zlib, the PRBS recurrence
and seed, the 512-step state advance, and for 40 random frames the ICRC
against the bitwise CRC, the IPv4 checksum and the beat split.

.. list-table::
   :header-rows: 1

   * - Name
     - Returns
   * - ``Config``
     - Builder fields of ``config_t``, defaults at the register reset values
   * - ``config_from_registers(registers)``
     - ``Config`` from register values keyed by register name
   * - ``build_frame(config, qp, psn)``
     - Frame bytes, ICRC included
   * - ``frame_beats(frame)``, ``frame_from_beats(beats)``
     - (tdata, tkeep, tlast) per beat, and back
   * - ``header_bytes``, ``virtual_address``, ``ipv4_checksum``
     - Header bytes 0 to 69 + V, RETH address, checksum
   * - ``prbs_seed``, ``prbs31_bits``, ``prbs31_bytes``, ``prbs_beat``, ``prbs_state_advance``
     - Sequence seed, bits, bytes in frame numbering, the bits of one beat,
       the 31-bit window moved on
   * - ``crc32``, ``crc32_register``, ``crc32_bitwise``
     - Ethernet CRC-32, its register without inversion (table and bitwise)
   * - ``icrc_masked_bytes``, ``icrc``
     - Covered bytes with the invariant fields set to 0xFF, and the ICRC bytes

In a one-off comparison the model gave every byte of the frame and PRBS
vectors in ``tests/cases``, which were generated separately from the packet
formats. One frame vector has a payload of 122 bytes, which PAYLOAD_LENGTH
cannot hold (its two low bits are dropped, so ``config_from_registers``
gives 120); the model matches it only when ``Config`` is given 122 directly.
This comparison is not part of any test.

Open points
-----------

* Bytes above ``tkeep`` in the last beat carry sequence bits, not zeros.
* With ``stop`` driven by the testbench process itself instead of a
  register, Verilator missed the beat gate's first edge after ``stop`` fell:
  two frames of 738 came out with 257 beats. With ``stop`` from a register,
  as in the block, every frame matches. We did not find the cause in the
  ICG model's latch or in Verilator's scheduling, and have not run the test
  on another simulator.
* The timing and cell figures above predate the clock gates.
* Configuration fields other than PAYLOAD_LENGTH and the tag are not
  snapshot per frame (see `Frame constants`_).
* ``run`` took 56 s to 59 s here with the gate-off run, about 50 s of it in
  the Verilator C++ build, at the edge of the 60 s limit.
* Only the unit test above has run on this RTL; no mutation run, Icarus
  simulation, equivalence check or placement has.
