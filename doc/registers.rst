Registers
=========

``rtg_regs`` is the AXI4-Lite slave on ``cfg_clk``. It holds every RW
register, drives ``config_t`` and the QP active mask to the ``core_clk``
units, and reaches the ``core_clk`` side for the time base, the QP state
fetch, the counters and the interrupt status. The address map and the fields
are those of the Bluethroat-RTG ports and registers note, section
Registers. This note gives the behaviour behind them.

AXI4-Lite slave
---------------

* AW and W are taken in either order, or together, each into its own
  one-entry buffer. A write executes in the first cycle in which both
  buffers are full and no B response is waiting. Both buffers then empty.
* B is raised in the cycle after the write executes (later for the writes
  that wait for ``core_clk``, below) and held until ``bready``. A new write
  executes only after that handshake, so one B is outstanding at a time.
* AR is taken into a one-entry buffer. The read executes when no R response
  is waiting, and R is raised in the next cycle and held, with its data,
  until ``rready``. One read is outstanding at a time, and a QP_RATE0 read
  that waits for its fetch holds the read channel.
* ``awready``, ``wready`` and ``arready`` are registers. Each is high exactly
  while its buffer is empty and the slave is out of reset.
* Address bits 1:0 are ignored. Each write honours ``wstrb`` byte by byte,
  merged with the value the register reads back.
* The read and write channels are independent. A read executed in the cycle
  in which a write to the same register executes returns the old value.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read of a mapped address
     - OKAY
     - Data as below
   * - Read or write of an unmapped address
     - SLVERR
     - Reads return 0, writes are dropped
   * - Write to a read-only register
     - OKAY
     - Dropped
   * - PAYLOAD_LENGTH write while CTRL.enable is 1, or TX is not idle
     - SLVERR
     - No change
   * - PAYLOAD_LENGTH write of a value outside 4 to 4096 (bits 1:0 cleared)
     - SLVERR
     - No change
   * - TIME_BASE write or IRQ_STATUS write while STATUS.ready is 0
     - SLVERR
     - No change
   * - QP_RATE0 read while STATUS.ready is 0
     - SLVERR
     - Data 0, no fetch
   * - QP_RATE0 read whose fetch is cut by a soft reset
     - SLVERR
     - Data 0
   * - Any access while ``rtg_regs`` is in reset
     - none
     - Not accepted (ready low, no response)

TX is idle when the builder has no frame open and an empty skid buffer and
the scheduler has every builder credit home (STATUS.tx_idle).

Register behaviour
------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Behaviour
   * - CTRL
     - [0] enable takes effect at the ``core_clk`` units two ``core_clk``
       cycles after the write, and at the scheduler's grant one cycle
       later. Writing 1 to [1] starts the soft reset; it is
       ignored while one runs. [1] reads 1 from that write until the
       sequence ends. The next write executes no earlier than three
       ``cfg_clk`` cycles after a CTRL write, so that a PAYLOAD_LENGTH write
       sees TX busy if the last grant before the enable clear is still in
       flight.
   * - STATUS
     - [0] ready, [1] soft reset busy, [2] TX idle, all live levels.
       Ready is registered once in ``cfg_clk`` (below). Ready falls only in
       the soft reset's Stop step, so after a request software waits for
       bit 1 to clear.
   * - IRQ_STATUS
     - Sticky bits in ``core_clk``. A write passes the mask (bits 2:0 of
       byte 0, honouring ``wstrb[0]``) to ``core_clk``, where it is applied
       once; B is raised after it has been applied. An event in the cycle of
       the clear stays set. Bits set by: [0] ``qp_stopped``, [1]
       ``event_dropped``, [2] ``frame_dropped``.
   * - IRQ_ENABLE
     - Plain RW.
   * - TIME_BASE
     - Reads the live ``now``. A write loads ``now`` with the written bytes
       merged into the value read at execution. B is raised after the load;
       ``now`` counts on from the loaded value. A load leaves the QPs'
       next-eligible times as they are, so a QP whose time then lies ahead
       of ``now`` (after a step back, or forward by 2^23 or more) waits until
       ``now`` reaches it, up to 2^23 cycles.
   * - QP_SELECT
     - Plain RW. A fetch uses the value held when its QP_RATE0 read
       executes; a QP_SELECT write that executes in the same cycle applies
       to the next fetch.
   * - QP_RATE0
     - A read fetches the rate and tracker words of QP_SELECT from the
       owning banks and answers with bits 31:0 of the rate word when both
       have arrived. Its reset value is never read, since every read fetches.
   * - QP_RATE1 to QP_RATE3, QP_TRACK0, QP_TRACK1
     - The words of the last completed fetch, 0 after any reset of the
       ``core_clk`` logic.
   * - Counters
     - 32-bit ``core_clk`` counters, read as levels, wrapping. Every source
       pulse counts, including pulses in back-to-back cycles and up to four
       in one cycle from the tracker banks. Cleared by any reset of the
       ``core_clk`` logic.
   * - Other RW registers
     - Plain RW with the reset values of the register map. Values outside
       a field's stated range are stored as written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - W1C of a status bit and a new event of that bit in one ``core_clk`` cycle
     - The bit stays set.
   * - TIME_BASE load and the count in one cycle
     - The load wins; ``now`` counts from the loaded value in the next cycle.
   * - QP_RATE0 fetch and a QP_SELECT write
     - The fetch uses QP_SELECT as it was when the read executed.
   * - QP_RATE0 fetch and a soft reset
     - OKAY with data if both words arrive before the sequence's abort step,
       else SLVERR.
   * - Read and write of one register in the same cycle
     - The read returns the old value.
   * - PAYLOAD_LENGTH write and CTRL.enable set by an earlier write
     - SLVERR, since the writes are executed in order.

Crossing to ``core_clk``
------------------------

The clocks are synchronous 2:1, so every crossing is a plain register path
timed at one ``core_clk`` period. A one-cycle ``core_clk`` pulse can fall
between two ``cfg_clk`` edges, so no pulse crosses. Each request is a toggle
held, with its data, until the other side returns the same toggle.

.. list-table::
   :header-rows: 1

   * - Request
     - From ``rtg_regs``
     - Answer from ``core_clk``
   * - Time base load
     - ``time_load_request`` toggle, ``time_load_value``
     - ``time_load_done`` toggle (``rtg_timebase``)
   * - Status clear
     - ``irq_clear_request`` toggle, ``irq_clear_mask``
     - ``irq_clear_done`` toggle (``rtg_state_port``)
   * - QP state fetch
     - ``state_request`` toggle, ``state_qp``
     - ``state_done`` toggle, ``state_error``, ``rate_word``, ``track_word``
   * - Soft reset
     - ``soft_reset_request`` level
     - ``soft_reset_busy`` level; the request drops when busy is seen

On any reset of its logic, each ``core_clk`` side copies the request toggle
into its answer toggle, so a request held across the reset is answered and
never acted on late. ``rtg_regs`` issues no toggle while STATUS.ready is 0 or
its own soft reset request is pending.

Counters, sticky bits, ``now``, ``ready``, ``soft_reset_busy`` and the TX
idle level are ``core_clk`` registers read as levels.

``ready`` is registered once in ``cfg_clk`` before use, because it gates the
execution of every write and comes from the control unit across the block.
STATUS.ready and the SLVERR rule for core accesses use that one register,
so they agree, and both follow the control unit's ``ready`` one ``cfg_clk``
cycle later. The falling edge needs no care: a soft reset blocks core
accesses through its own request from the CTRL write onwards, and the
request is held until ``soft_reset_busy``, which rises after ``ready`` has
fallen.

Write path
----------

Each register merges the written bytes into its own value, so the write
path has no read mux. The read mux is used by the read channel alone, and
the write side takes only its mapped bit.

.. list-table:: ``yosys`` ``synth -flatten; abc; stat`` of ``rtg_regs`` alone (generic cells)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 8,499
     - 6,223
   * - Flops
     - 1,159
     - 1,160

With ``ready`` passed straight through in place of its register, the new
``rtg_regs`` is equivalent to the one before (yosys ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, 1,205 equivalence cells,
all proven). The same check fails on a copy whose VLAN[16] write takes
``wstrb[1]``. The check is not part of any test script.

``irq`` is a ``cfg_clk`` register of ``|(IRQ_STATUS & IRQ_ENABLE)``.

Tests
-----

``tests/unit/regs/run`` builds ``rtg_regs`` with ``rtg_control``,
``rtg_state_port`` and ``rtg_timebase``, and stubs for the banks' fetch
answers, their init and the TX idle levels. It checks:

* every reset value, and zero counters after reset;
* ``wstrb`` merges, reserved bits, PAYLOAD_LENGTH bits 1:0;
* PAYLOAD_LENGTH writes with bits 31:13 set: 1024 and 4096 are taken with
  OKAY and read back without those bits, and 0 is refused with SLVERR;
* AW from 4 cycles before to 4 cycles after W, and B and R held for late
  ready;
* each SLVERR case of the table above;
* every counter against a known number of one-cycle and back-to-back
  pulses at both ``cfg_clk`` phases;
* ``irq`` and W1C, with an event in each of 10 ``core_clk`` cycles around
  the clear;
* QP_RATE0 fetches of six QPs with fetch answers 2 to 9 cycles late, a
  fetch held for 40 ``cfg_clk`` cycles, and a QP_SELECT write beside the
  read;
* TIME_BASE load, wrap and byte write;
* the soft reset and the hardware reset cases of the Resets note;
* every cycle, that the banks are asked for QP state only while a QP_RATE0
  read waits.

The simulation runs twice, with the flops at two random start states
(Verilator seeds 1 and 2) before the first reset.

Two copies of ``rtg_state_port`` with one rule broken were run against it.
With a clear winning over a new event, the W1C check fails at offset 4.
With the fetch answer toggle reset to 0 instead of copied from the request,
the fetch check fails after a soft reset.
