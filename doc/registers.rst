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
       Ready is registered once in ``cfg_clk`` (below).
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
       ``now`` counts on from the loaded value.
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

Clock gates
-----------

Most registers of the slave hold between AXI4-Lite transfers. Five
``rtg_clock_gate`` instances on ``cfg_clk`` clock them, and two on
``core_clk`` clock the QP state words of ``rtg_state_port``. The groups and
enables are those of *Clocking*, section Held register gates.

* Every gated register keeps its own load condition in the RTL, so a gate
  that opens without a load changes nothing. Each enable is the union of
  the loads behind it, or wider.
* Where a register resets with priority over its load, the reset is in the
  enable, so the reset passes the gate.
* The test enable is ``scan_enable``, an input of both modules that ``rtg``
  connects to ``scan_en``.

.. list-table:: Gates of ``rtg_regs`` (``cfg_clk``)
   :header-rows: 1
   :widths: 16 34 40 10

   * - Instance
     - Enable
     - Registers
     - Bits
   * - ``configuration_gate``
     - ``reset | (write_execute & ~write_error)``
     - ``enable``, ``irq_enable``, ``local_mac_low``, ``local_mac_high``,
       ``peer_mac_low``, ``peer_mac_high``, ``local_ip``, ``peer_ip``,
       ``vlan_insert``, ``vlan_tag``, ``dscp``, ``udp_source_high``,
       ``local_qpn_base``, ``remote_qpn_base``, ``rkey``, ``address_base``,
       ``payload_length``, ``dcqcn_g``, ``dcqcn_periods``, ``dcqcn_bytes``,
       ``dcqcn_f``, ``rate_ai``, ``rate_hai``, ``rate_min``, ``rate_max``,
       ``window``, ``retry_timeout``, ``retry_limit``, ``qp_active_words``,
       ``qp_select``
     - 1,010
   * - ``read_gate``
     - ``reset | read_execute | (read_wait & (state_done == state_request))``
     - ``s_axil_rdata``, ``s_axil_rresp``, ``read_wait``, ``state_request``,
       ``state_qp``
     - 45
   * - ``write_data_gate``
     - ``~reset & s_axil_wvalid & s_axil_wready``
     - ``w_data``, ``w_strobe``
     - 36
   * - ``address_gate``
     - ``~reset & ((s_axil_awvalid & s_axil_awready) | (s_axil_arvalid &
       s_axil_arready))``
     - ``aw_address``, ``ar_address``
     - 32
   * - ``time_load_gate``
     - ``write_execute & ~write_error & ((aw_address == TIME_BASE) |
       (aw_address == IRQ_STATUS))``
     - ``time_load_value``, ``irq_clear_mask``
     - 27

Bits 1:0 of ``payload_length``, ``aw_address`` and ``ar_address`` and bit 0
of ``s_axil_rresp`` are constant, so synthesis keeps 7 fewer flops than the
bits above. The enables of ``configuration_gate`` and ``time_load_gate`` are
wider than their loads: the first opens on every successful write, and the
second has no ``~reset`` term, so it can open in a reset cycle, in which
neither register loads.

The read gate's enable leaves out ``reset_pending``. No register behind it
loads under that term, which comes combinationally from the ``rst_n`` pin
and would put the pin's input delay on the gate's setup check.

.. list-table:: Registers of ``rtg_regs`` on the ungated ``cfg_clk``
   :header-rows: 1

   * - Registers
     - Reason
   * - ``soft_reset_request``
     - Cleared by ``soft_reset_busy`` without a write
   * - ``ctrl_settle``
     - Counts down in the cycles after a CTRL write
   * - ``write_wait``
     - Cleared when the ``core_clk`` side answers
   * - ``s_axil_bvalid``
     - Falls on the B handshake and on ``reset_pending``, rises when
       ``write_wait`` ends
   * - ``s_axil_bresp``
     - Loads on every executed write, failed ones too
   * - ``s_axil_rvalid``
     - Falls on the R handshake and on ``reset_pending``
   * - ``aw_full``, ``w_full``, ``ar_full``, ``s_axil_awready``,
       ``s_axil_wready``, ``s_axil_arready``
     - Load on the handshakes, on execution and on ``reset_pending``; the
       readies load in every cycle
   * - ``time_load_request``, ``irq_clear_request``
     - Request toggles; with the channel flags a group under 16 flops, which
       *Clocking* leaves without a gate
   * - ``ready_level``, ``irq``
     - Load in every cycle

.. list-table:: Gates of ``rtg_state_port`` (``core_clk``)
   :header-rows: 1
   :widths: 16 44 30 10

   * - Instance
     - Enable
     - Registers
     - Bits
   * - ``rate_word_gate``
     - ``reset | (~state_abort & fetching & (|(state_valid & state_ready)))``
     - ``rate_word``
     - 128
   * - ``track_word_gate``
     - ``reset | (~state_abort & fetching &
       (|(state_track_valid & state_track_ready)))``
     - ``track_word``
     - 64

The reset in both enables is ``reset_state_port``, so a soft reset also
clears the words of the last fetch through the open gates. The other
registers of ``rtg_state_port`` stay on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - ``state_done``, ``state_error``, ``fetching``, ``rate_pending``,
       ``track_pending``, ``state_valid``, ``state_track_valid``
     - Load under the abort and in every step of a fetch; under 16 flops
   * - ``state_rate_qp``, ``state_track_qp``
     - Load when a fetch starts; 15 flops, under 16
   * - ``increment``, ``counters``, ``irq_status``, ``irq_clear_done``
     - Load in every cycle

Tests
-----

``tests/unit/regs/run`` builds ``rtg_regs`` with ``rtg_control``,
``rtg_state_port`` and ``rtg_timebase``, and stubs for the banks' fetch
answers, their init and the TX idle levels. It checks:

* every reset value, and zero counters after reset;
* ``wstrb`` merges, reserved bits, PAYLOAD_LENGTH bits 1:0;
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
(Verilator seeds 1 and 2) before the first reset. The clock gates are
simulated with the kit's ICG model, and the testbench holds
``scan_enable`` at 0.

Two copies of ``rtg_state_port`` with one rule broken were run against it.
With a clear winning over a new event, the W1C check fails at offset 4.
With the fetch answer toggle reset to 0 instead of copied from the request,
the fetch check fails after a soft reset.

We ran the unit test once on each of seven copies of the RTL of commit
8d124e0 with one gate's enable narrowed, without keeping the change. Each
run failed:

.. list-table::
   :header-rows: 1

   * - Enable changed
     - First failure
   * - ``configuration_gate`` without ``reset``
     - IRQ_ENABLE reads 0x4 after reset, expected 0
   * - ``read_gate`` without the fetch answer term
     - QP_RATE0 answers with the previous read's data (0x5), expected
       0xc0de0000, and later reads time out
   * - ``write_data_gate`` held at 0
     - LOCAL_IP reads 0x0a8f0001 after a write, expected 0x0abb00dd
   * - ``address_gate`` without the read handshake
     - CTRL and IRQ_STATUS reads answer SLVERR
   * - ``time_load_gate`` without the TIME_BASE term
     - TIME_BASE reads the wrong value after a load
   * - ``rate_word_gate`` with ``reset`` alone
     - QP_RATE0 reads 0, expected 0xc0de0000
   * - ``track_word_gate`` with ``reset`` alone
     - QP_TRACK0 reads 0, expected 0x7ac00000

The same test catches the registers that must stay on the free clock. On
three more copies, with ``soft_reset_request`` or ``ctrl_settle`` moved
behind ``configuration_gate``, or ``s_axil_rvalid`` behind ``read_gate``,
each with its own conditions, both seeds time out.

We also checked both modules against their RTL before the gates (commit
86897fd) with a scratch yosys script that is not kept: each gate became a
register enable on the free clock with ``scan_enable`` at 0, then
``equiv_make``, ``equiv_simple -seq 4``, ``equiv_induct -seq 4`` and
``equiv_status -assert``. All 2,246 equivalence cells of ``rtg_regs`` and
all 611 of ``rtg_state_port`` (610 at ``NUM_BANKS`` = 2) were proven. The
same script failed with the fetch answer term removed from ``read_gate``
(35 cells unproven), with the TIME_BASE term removed from
``time_load_gate`` (24), and with ``reset`` removed from ``rate_word_gate``
(128). With ``reset`` removed from ``configuration_gate`` it ran into its
20-minute limit undecided. The unit proof that *Clocking* asks for in its
rules for held register gates replaces this script.
