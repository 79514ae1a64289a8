Rate bank
=========

Each of the ``NUM_BANKS`` rate banks (``rtg_rate_bank``) holds the rate word
of its ``512 / NUM_BANKS`` QPs and runs every operation on it through one
read-modify-write pipeline: the sweep, send updates, CNP cuts, QP state reads
and gap writes from the bank's own reciprocal unit (``rtg_reciprocal``). The
words sit in two ``rtg_sram_128x64`` macros per bank at ``NUM_BANKS = 4`` (one
pair, bits 127:64 in the high macro) and in two pairs at ``NUM_BANKS = 2``,
where bit 7 of the local index selects the pair.

Ports
-----

The unit signals are those of `Units and internal interfaces <units.rst>`__.
The bank adds these.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clock``, ``reset``
     - in
     - 1
     - ``core_clk`` and the bank's synchronous reset
   * - ``scan_enable``
     - in
     - 1
     - Test enable of the bank's clock gate
   * - ``now``
     - in
     - 24
     - Time base
   * - ``configuration``
     - in
     - ``config_t``
     - Registers, taken through one register stage inside the bank (``config`` is a SystemVerilog keyword)
   * - ``ready``
     - in
     - 1
     - Odd slots are served only while it is high
   * - ``init_done``
     - out
     - 1
     - Every word is written
   * - ``state_valid``, ``state_qp``
     - in
     - 1, local index
     - QP state request, held until ``state_ready``
   * - ``state_ready``, ``state_rate_word``
     - out
     - 1, 128
     - One-cycle answer with the forwarded word

Slots
-----

A slot is one read of the bank's memory. After init the slots alternate.

* Even slots belong to the sweep. Its local index steps by one on each even
  slot, so every QP is visited once each ``1024 / NUM_BANKS`` cycles (the
  sweep period, 256 cycles at ``NUM_BANKS = 4``).
* Odd slots serve four kinds: send updates (from a buffer of 6), CNPs,
  QP state reads and gap writes. When more than one kind waits, the slot goes
  to the first waiting kind after the kind served last, in the order send,
  CNP, state read, gap write. A waiting kind therefore gets one of every four
  odd slots at least, and none starves.
* ``cnp_ready`` is high in the cycle in which the CNP's read is issued, and
  ``send_credit`` one cycle after a send leaves the buffer.
* A QP state request stays blocked from its issue until one cycle after
  ``state_ready``, so a ``state_valid`` that falls a cycle late is not served
  twice.

Pipeline
--------

Every operation takes the same five cycles and never stalls.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - Issue
     - Slot choice; the read address goes to the macros in this cycle
   * - t+1
     - Read data
     - Macro data; forwarding of the operations two and three ahead, and of the M1 result of the operation one ahead into the M1 registers; scale table entry and Booth digits of the forwarded alpha; send gap product reduced to two rows
   * - t+2
     - M1
     - Forwarding of ``next_time`` and ``gap_stale`` of the operation two ahead; CNP cut (Rc, alpha, cycles per byte), final add of the send gap, sweep timers, stages and increase
   * - t+3
     - M2
     - Forwarding of the operation ahead for ``next_time`` and ``gap_stale``; CNP's new gap, ``next_time``, eligibility, reciprocal request; ``now`` as registered in t+2
   * - t+4
     - Write-back
     - Macro write, ``rate_update_*``, state word

The read address is not taken from a register. It comes from the slot
multiplexer in the issue cycle, so that a CNP that reaches the bank in an odd
cycle reads in that cycle. ``cnp_qp`` therefore has a path from the event
queue to the macro address pins within one cycle, which the floorplan must
keep short. The write inputs of the macros come from the write-back
registers; at ``NUM_BANKS = 2`` the write enable passes one pair-select gate
after its register.

CNP latency
~~~~~~~~~~~

A CNP whose ``cnp_valid`` is high in an odd cycle t has its
``rate_update_valid`` in cycle t+4. In an even cycle it waits one cycle for
the odd slot. Without contention the bank's part of the CNP path is therefore
4 or 5 cycles from ``cnp_valid`` to ``rate_update_valid``, and the write-back
carries the new ``next_time``. Each odd slot given to another kind adds 2
cycles, so with every kind waiting a CNP sees at most 11 cycles. Two
assertions in the bank hold this: ``cnp_pipeline_latency`` (the update leaves
4 cycles after the issue) and ``cnp_wait_bound`` (the wait is at most one
cycle plus two per odd slot lost to another kind).

``rtg_scheduler`` decodes ``rate_update_*`` straight from the bank's output
registers into the rate bit, so a CNP that waits for the odd slot is seen by
the grant in cycle 9 of the CNP path table of the specification, counted from
the RX port. Without the wait it is seen in cycle 8.

State word
----------

.. list-table::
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
     - Unsigned 0.10, 1023 stands for 1
   * - 79:56
     - ``next_time``
     - Cycles, compared by the sign of the 24-bit difference
   * - 55:34
     - ``cycles_per_byte``
     - Unsigned 7.15, 7200 / Rc
   * - 33:23
     - ``packet_count``
     - Sends since the last byte stage step, saturating at 2047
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
     - Count, saturating at 7
   * - 2:0
     - ``byte_stage``
     - Count, saturating at 7

Because the word keeps cycles per byte and not cycles per packet, the gap of
each send is formed from the payload length of that moment. A change of
PAYLOAD_LENGTH needs no recomputation of any stored word.

Arithmetic
----------

All values are unsigned integers. ``>>`` truncates. ``now`` below is the time
base as the bank registered it at the end of M1, so M2 works on a value one
cycle old and takes no path from the time base. ``F`` is the frame length
in bytes, 74 + V + PAYLOAD_LENGTH with V = 4 when a VLAN tag is inserted. It
is registered from the bank's configuration register, so a length change
reaches the arithmetic two cycles after the configuration changes.

Times:

* ``passed(x)`` holds when bit 23 of ``now - x`` (mod 2^24) is 0.
* ``floor(x)`` is ``now - P`` when bit 23 of ``x - (now - P)`` is 1, else
  ``x``, with P the sweep period.
* ``gap(c) = (F * c + 2^14) >> 15``, the gap in whole cycles for cycles per
  byte ``c``, rounded half up.

Reciprocal:

* ``cycles_per_byte(R) = min(floor(7200 * 2^15 / R), 2^22 - 1)``. Rates below
  57 Mb/s give the saturated value at once.

Send update:

* ``next_time = floor(next_time) + gap(cycles_per_byte)``.
* ``packet_count = min(packet_count + 1, 2047)``.
* Rate update with ``rate_update_send`` set and eligibility
  ``passed(next_time)``.

CNP:

* ``Rc = max((Rc * (2048 - alpha)) >> 11, RATE_MIN)``, and ``Rt`` = old Rc.
* ``alpha = min(alpha - (alpha >> g) + (1024 >> g), 1023)``, with g the value
  of DCQCN_G.
* ``cycles_per_byte = min((cycles_per_byte * S[alpha >> 3] + 2^11) >> 12,
  2^22 - 1)``, where ``S[i] = round(2^12 * 2048 / (2048 - (8i + 4)))`` is
  1 / (1 - alpha/2) at the middle of each of the 128 alpha buckets, unsigned
  1.12. The old alpha selects the entry, as it sets the cut.
* ``next_time = next_time - gap(old cycles_per_byte) + gap(new
  cycles_per_byte)``, so the time becomes the last send plus the new gap.
  ``next_time`` is not floored here.
* Timers, stages and ``packet_count`` are cleared.
* Rate update with eligibility ``passed(next_time)``.

Sweep visit:

* The rate timer expires when ``rate_timer + 1 >= rate_period``; it then
  restarts at 0 and ``timer_stage`` steps by one. The alpha timer works the
  same way on ``alpha_period``, and on expiry ``alpha = alpha - (alpha >>
  g)``. A CNP clears both timers, so an expiry means no CNP in that period.
* When ``packet_count >= DCQCN_BYTES``, ``packet_count`` is cleared and
  ``byte_stage`` steps by one.
* Either expiry makes one increase, decided on the stepped stage counts:
  fast recovery when both are below DCQCN_F (``Rt = min(Rt, RATE_MAX)``),
  hyper increase when both are at or above it (``Rt = min(Rt + RATE_HAI,
  RATE_MAX)``), additive increase otherwise (``Rt = min(Rt + RATE_AI,
  RATE_MAX)``). Then ``Rc = min((Rc + Rt) >> 1, RATE_MAX)``.
* ``next_time = floor(next_time)``, and a rate update with eligibility
  ``passed(next_time)`` (a set or a clear) on every visit.

Gap write (QP, R, c): when the forwarded Rc equals R, ``cycles_per_byte = c``
and ``gap_stale`` is cleared. Otherwise the word is written back unchanged.

The CNP scales the gap by a table entry, not by the exact ratio of the new
to the old rate. The entry is within 0.4% of 1 / (1 - alpha/2) for every alpha
in its bucket, and the truncation of Rc adds at most 1 / Rc. This error builds
up over CNPs that follow one another with no increase between them, and the
next increase replaces it with an exact reciprocal.

Forwarding
----------

An operation issued at cycle t must see every operation issued before it.
Every field but ``next_time`` and ``gap_stale`` is final at the end of M1,
and those two are final at the end of M2.

.. list-table::
   :header-rows: 1

   * - Older operation issued at
     - Fields
     - Taken from
   * - t-1
     - all but ``next_time``, ``gap_stale``, with the scale table and alpha digits
     - Its M1 result, into the M1 registers at the end of the read data stage
   * - t-1
     - ``next_time``, ``gap_stale``
     - Its write-back register, at the start of M2
   * - t-2
     - all but ``next_time``, ``gap_stale``
     - Its M2 register, in the read data stage
   * - t-2
     - ``next_time``, ``gap_stale``
     - Its write-back register, at the start of M1
   * - t-3
     - all
     - Its write-back register, in the read data stage
   * - t-4
     - all
     - The macro wrapper, whose read meets the write on one edge
   * - t-5 and earlier
     - all
     - The memory

The newest matching operation wins. M1 starts from its registers with no
multiplexer in front of the arithmetic: the operation one ahead is compared
in the read data stage, where both QPs are register outputs, and its M1
result is selected into the M1 registers at the end of that cycle. The
``next_time`` and ``gap_stale`` selects of M1 and M2 are compared one stage
ahead and registered. Sends and CNPs use ``next_time`` only in M2, and sweeps
read nothing in M1 that an older odd operation finishes in M2.

The read data stage also looks up the scale table entry (``S[alpha >> 3]``
below) and the negated Booth digits of alpha on the forwarded alpha, so no
lookup or encoder sits in front of the CNP's products. The send gap product
starts in the read data stage on the read data word and is reduced there to
two rows, which M1 adds. This rests on the slot order: the operation one
ahead of an odd-slot operation is always a sweep, and a sweep never changes
``cycles_per_byte``. Assertion ``odd_slot_cycles_per_byte`` checks it in
simulation. The frame length digits of that stage are taken one cycle earlier
from the configuration port, so every stage sees the same length as before.
At ``NUM_BANKS = 4`` distances 1, 3 and 5 always pair a sweep with an odd-slot
operation, and distances 2, 4 and 6 pair two odd-slot operations.

Reciprocal and gap_stale
------------------------

``rtg_reciprocal`` divides 7200 * 2^15 by a rate by restoring division, one
quotient bit per cycle, and returns 23 cycles after its start. Its result
waits in the bank as a pending gap write until an odd slot takes it. The
unit counts as busy from its start until that write is issued, and takes
no new request while busy.

* A sweep visit whose increase changes Rc sets ``gap_stale``.
* Only a gap write whose rate equals the forwarded Rc clears it.
* A sweep visit that finds ``gap_stale`` set after its own update sends
  (QP, Rc) to the reciprocal when the unit is free. When it is busy, the QP
  stays stale and the next visit tries again.
* A CNP keeps ``gap_stale`` as it is. On a stale QP the scaled gap belongs to
  an older rate, so the QP must stay stale until a visit resubmits its new
  Rc. On a fresh QP the scaled gap follows the new Rc within the table error
  above, so the QP stays fresh.
* A CNP whose cut is floored at RATE_MIN sets ``gap_stale``, because the
  scaled gap then belongs to a rate below RATE_MIN.

The unit returns one result every 24 cycles at best, plus the wait for the
QP's visit and for an odd slot. When every QP of a bank increases in each
rate period, it keeps up only if the rate period is at least about 15 sweep
visits at ``NUM_BANKS = 4`` (30 cycles per QP, 128 QPs, 256 cycles a visit).
The default of 193 visits leaves a wide margin. With shorter periods QPs stay
stale for longer and send at their last exact rate, which is lower than Rc.

Init
----

After reset the bank starts the reciprocal on RATE_MAX, then writes the init
word of `Units and internal interfaces <units.rst>`__ to local addresses 0 to
127 on consecutive cycles (both pairs at once at ``NUM_BANKS = 2``) and raises
``init_done``. The sweep starts in the next cycle and odd slots are served
once ``ready`` is high. Init takes 151 cycles after reset at
``NUM_BANKS = 4`` (measured by the unit test). The sequence is the same at
``NUM_BANKS = 2``.

Clock gate
----------

One ``rtg_clock_gate`` per bank clocks the M2 registers of the send gap and
the CNP floor flag. Its enable is high when M1 holds a send or a CNP, so the
registers stop while the bank only sweeps.

Unit test
---------

``tests/unit/rate_bank/run`` builds the bank at ``NUM_BANKS = 4`` with the
kit's ICG model, runs the testbench and replays every operation of the run
through ``model/dcqcn.py``, comparing each written word, rate update,
reciprocal request and returned state word, and the whole memory at the end.
The replay is seen to fail on a log with one flipped result bit, which the
script checks on every run.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - Init
     - Cycles from reset to ``init_done``, at most 256
   * - CNP latency
     - 16 CNPs without contention at both slot parities, ``cnp_valid`` to ``rate_update_valid`` at most 5 cycles
   * - DCQCN steps
     - Cut, floor at RATE_MIN, alpha decay, timer and byte stage steps, fast recovery, additive and hyper increase, all bit-exact
   * - Same-QP distances (DR-1)
     - Random sends, CNPs and state reads on the QPs around the sweep index; pairs seen at every distance 1 to 6 in each order that can occur
   * - CNP against a reciprocal (DR-2)
     - A CNP on every odd slot from the reciprocal's start to 6 cycles after its gap write
   * - Incast (DR-3)
     - 64 CNPs pending at once under a send buffer kept full, with a QP state read waiting; all served, latency printed
   * - Stale gap
     - Rc 10 Gb/s, Rt 40 Gb/s, fast recovery to 25 Gb/s, CNP with alpha 1023 to 12.512 Gb/s; the gap write for 25 Gb/s is dropped, the next visit resubmits and the gap follows 12.512 Gb/s
   * - Busy reciprocal
     - Two QPs increase in consecutive visits; the second stays stale, is resubmitted later and ends consistent
   * - Payload length
     - Init at 1024 bytes, length set to 64, CNP, then the spacing of 8 sends equals the gap for 138-byte frames
   * - Idle floor (DR-8)
     - ``now`` advanced by more than half its wrap; after every sweep visit ``next_time`` is within one sweep period of ``now``, and the next send is eligible at once
   * - End of run
     - No QP stale, cycles per byte within 0.6% of 7200 / Rc for every QP

The idle case steps ``now`` by 97 each cycle for 100,000 cycles, which stands
for a long run and for a TIME_BASE load of up to about ``97 * 256`` cycles
at a time. A TIME_BASE load that moves ``now`` by half the wrap or more at
once is not covered: a QP's time then reads as far in the future until it
wraps. The testbench uses short DCQCN periods (rate period 20 visits, alpha
period 2, byte threshold 4 packets, DCQCN_F 2, g = 1/16) so that every step
occurs within the run.

The run also elaborates the bank at ``NUM_BANKS = 2`` with Verilator. A
watchdog ends the simulation as a failure at cycle 400,000, and the script
limits the simulation to 120 s.

``tests/unit/sram/run`` checks the wrapper against a reference array over
20,000 random cycles with some 3,000 same-cycle read and write pairs on one
address, and checks the bare macro model's old-data read and write mask.

Mutants
~~~~~~~

Each of these changes to the design, made one at a time in a scratch copy,
was run once through the unit test. The same holds for the SRAM test with the
wrapper's forwarding removed, which it failed.

The first 13 rows were run on the datapath before the Booth trees and before
the forwarding of the operation two ahead in the read data stage, and have
not been rerun since. The last three were run on the RTL as it stands here.
One of them survives (see Not covered).

.. list-table::
   :header-rows: 1

   * - Change
     - Failed by
   * - No forwarding from the operation one ahead (M1)
     - model replay
   * - No forwarding from the operation two ahead (M1)
     - model replay
   * - No forwarding of ``next_time`` and ``gap_stale`` at M2
     - model replay
   * - No forwarding from the write stage in the read data stage
     - model replay
   * - No same-edge forwarding in the wrapper
     - model replay
   * - Gap write taken whatever the forwarded Rc
     - model replay
   * - CNP clears ``gap_stale``
     - model replay
   * - Clock gate enable tied low
     - model replay
   * - No ``next_time`` floor
     - model replay
   * - Sweep resubmits only on an increase
     - testbench watchdog (a stale QP is never resubmitted)
   * - Fixed odd-slot priority, sends first
     - testbench watchdog (a request starved)
   * - CNPs served on every other odd slot only
     - assertion ``cnp_wait_bound``
   * - No rate update on a CNP write-back
     - assertion ``cnp_pipeline_latency``
   * - A sweep with an increase changes ``cycles_per_byte`` (bad input to the send gap rows)
     - assertion ``odd_slot_cycles_per_byte``
   * - No forwarding of the M1 result into the M1 registers
     - assertion ``odd_slot_cycles_per_byte`` (the sweep one ahead misses the result of the operation two ahead)
   * - Send gap rows on the frame length digits of M1 instead of one cycle earlier
     - survives

Timing estimate
---------------

We mapped the bank alone with Yosys (``synth -flatten``, register names kept
with ``splitnets`` and ``rename -wire``, then ABC with the flow's speed script
at 1,111 ps) onto the SS LVT libraries, ran OpenROAD's ``repair_design`` and
timed it with OpenSTA: ideal clocks, no wires, inputs at 300 ps (``cnp_valid``
and ``cnp_qp`` at 450 ps), outputs at 300 ps, 33 ps uncertainty. This is a
trial mapping. Its scripts are not in the repository, and the macro's timing
view is typical only, so the read data stage rests on it. Each run maps a
snapshot of the RTL with ``yosys -q -l synth.log synth.ys`` and then
``openroad -no_init -exit sta.tcl``. The stage slack is the worst slack into
the registers that the stage loads.

In the first run below, on the RTL of the Booth carry-save products, the worst
M1 path started at the registered select of the M1 forwarding (``m1_hit_m2``)
and ran through the scale digit multiplexer, the CNP's scaling product of
``cycles_per_byte``, its 35-bit final add and the saturation on its top bit
into ``m2_word.cycles_per_byte``: 31 cells, -299 ps. The select drove about
125 multiplexer inputs, and its output settled at 269 ps. The CNP cut of Rc
(-295 ps), the scale lookup after the new alpha (-249 ps) and the sweep's new
target rate (-253 ps) came within 50 ps of it.

The products are written as radix-4 Booth partial products reduced by a
carry-save tree to one carry-propagate adder each, and the CNP's new time in
M2 sums the gap product, ``next_time`` and the old gap in one tree whose two
output rows also feed the eligibility sum. We then moved the forwarding of
the operation one ahead into the M1 registers (Forwarding above), started the
send gap product in the read data stage, and formed alpha's Booth digits
there.

.. list-table::
   :header-rows: 1

   * - Stage (registers loaded)
     - Booth products
     - M1 forwarding into registers, gap rows early
     - Alpha digits early (RTL here)
   * - Issue (``d_*``, slot and send registers)
     - +293 ps
     - +135 ps
     - +220 ps
   * - Wrapper forwarding registers
     - +213 ps
     - +36 ps
     - +137 ps
   * - Macro read address
     - +262 ps
     - +118 ps
     - +193 ps
   * - M1 registers (read data word, forwarded M1 result)
     - +437 ps
     - +92 ps
     - +65 ps
   * - M1 (``m2_*``)
     - -299 ps
     - +101 ps
     - +76 ps
   * - M2 (``w_*``, ``rate_update_*``)
     - -72 ps
     - +92 ps
     - +14 ps
   * - Reciprocal step
     - +125 ps
     - +157 ps
     - +127 ps
   * - Cells (area, buffers included)
     - 13,943 (1,484 um2)
     - 14,398 (1,512 um2)
     - 14,375 (1,514 um2)

Each run was made once. The issue, wrapper and M2 logic did not change
between the runs, yet their slack moved by up to 180 ps, so a difference
below about 100 ps between two runs is within the mapping's noise. The
same RTL mapped without kept names gave M1 -174 ps and M2 +41 ps, against
-299 ps and -72 ps here.

In the last run the worst M1 path is the sweep's increase of Rc into
``m2_word.current_rate`` (26 cells), and the worst path into the M1 registers
is the same logic ending at the forwarding multiplexer. The worst M2 path
starts at the registered ``next_time`` select (``m2_hit_w``) and runs through
the send's floor compare and gap add into ``w_word.next_time``.

M1 and M2 remain open. The +100 ps that we keep in this mapping for wires,
scan and the derate is not shown on any stage but the issue stage and the
wrapper, and M2 had +14 ps in the last run. We have not split a product
across M1 and M2 in carry-save form.

Results of the last run
-----------------------

From ``tests/unit/rate_bank/run``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Init
     - 151 cycles after reset
   * - CNP, ``cnp_valid`` to ``rate_update_valid``, without contention
     - 4 to 5 cycles
   * - CNP under incast and send load with a state read pending
     - 9 cycles at most
   * - QP state read under the same load
     - 9 cycles at most
   * - Operations replayed bit-exact against the model
     - 83,435

Not covered
-----------

* ``NUM_BANKS = 2`` is elaborated by the test script but not simulated.
* The unit test never changes PAYLOAD_LENGTH while a send is between the
  read data stage and M2, so a send gap product that takes the frame length
  one cycle late is not detected (surviving mutant above).
* A reset of the bank in mid-traffic and the first access after it are left
  to the bench run ``+test=resets``.
