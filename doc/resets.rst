Resets
======

The block has two resets. ``rst_n`` is the hardware reset of both clock
domains. CTRL bit 1 starts the soft reset, which resets the ``core_clk``
logic alone and keeps the registers. There is no reset of the ``cfg_clk``
domain alone. Every flop resets synchronously, active high, from its own
branch of the reset tree in ``rtg_control``.

Reset tree
----------

``rst_n`` is registered once at the west edge on ``core_clk`` and passes
through a trunk register to one branch register per unit.

.. list-table::
   :header-rows: 1

   * - Branch
     - Clocked units
     - Driven by
   * - ``reset_regs``
     - ``rtg_regs`` (``cfg_clk``)
     - hardware reset
   * - ``reset_timebase``, ``reset_rx_parser``, ``reset_event_queue``,
       ``reset_rate_bank[b]``, ``reset_gbn[t]``, ``reset_send_merge``,
       ``reset_scheduler``, ``reset_packet_builder``,
       ``reset_state_port``
     - ``core_clk`` units
     - hardware reset, extended by 4 cycles, or the soft reset's reset step

Every branch is a ``core_clk`` register. ``reset_regs`` is sampled by the
``cfg_clk`` flops on a path timed at one ``core_clk`` period. The control
unit itself resets from the trunk.

Hardware reset
--------------

The minimum ``rst_n`` low time is two ``core_clk`` cycles (low at two
consecutive rising edges). Such a pulse keeps ``reset_regs`` high across
exactly one ``cfg_clk`` rising edge, which resets every ``cfg_clk`` flop. A
shorter pulse is outside the specification.

.. list-table:: Cycles counted from the first ``core_clk`` edge that samples ``rst_n`` low, at the minimum length
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Pin register high
   * - 2 and 3
     - ``reset_regs`` high; the ``cfg_clk`` edge among 3 and 4 resets ``rtg_regs``
   * - 3 to 7
     - ``core_clk`` branches high; their units are reset at edges 4 to 8
   * - 8 on
     - Banks initialize their memories; STATUS.ready rises when the last
       bank has finished, about 151 cycles later

The ``core_clk`` branches stay in reset for four cycles after the
``cfg_clk`` branch, so the last reset cycle of every ``core_clk`` unit sees
``rtg_regs`` already at its reset values. The toggles between the two
domains are therefore equal after the reset, and no fetch, load or clear
starts by itself.

A hardware reset cuts any TX frame in flight: ``tx_axis_tvalid`` falls
without ``tlast``. The MAC is reset with the block, so the chip sees no open
frame. Any AXI transfer in flight is lost; the AXI master is reset with the
block.

Soft reset
----------

Writing CTRL with bit 1 set starts the sequence. ``rtg_regs`` holds its
request until the control unit reports busy, and keeps every register
value, CTRL.enable included.

.. list-table::
   :header-rows: 1

   * - Step
     - Length (``core_clk`` cycles)
     - What happens
   * - Stop
     - 3
     - STATUS.ready and ``grant_enable`` fall; the builder is told to stop:
       it finishes every frame already started (beat 0 built), at most
       three 2-beat frames with the one on the wire, and starts no new one
   * - Drain
     - until the builder has reported idle for 5 cycles
     - the started frames end with ``tlast`` once the MAC takes them; the skid
       buffer empties
   * - Abort
     - 3
     - a QP state fetch still waiting is answered with SLVERR
   * - Reset
     - 5
     - every ``core_clk`` branch is high: time base, parser, event queue,
       banks, merge, scheduler, builder, state port
   * - Init
     - 4, then until every bank has finished
     - banks initialize their memories; STATUS.ready rises, and grants
       resume if CTRL.enable is set

A soft reset requested while the memories are initialized after a hardware
reset starts when the init ends; STATUS.ready stays low throughout. One
requested while a soft reset runs, its Init step included, is ignored.

The drain waits for the MAC. While ``tx_axis_tready`` stays low the sequence
stays in the drain step; only ``rst_n`` ends it. Packets in the builder's
grant queue that have not started are dropped by the reset, and their PSNs
are reinitialized with the tracker words.

The soft reset clears the counters, the sticky interrupt status (so ``irq``
falls), the QP state words of the last fetch, and ``now``.

AXI during a soft reset
~~~~~~~~~~~~~~~~~~~~~~~

``rtg_regs`` is not reset, so AXI transfers continue. The logic behind the
RW registers is ``rtg_regs`` itself, and those accesses complete normally;
new values reach the ``core_clk`` units through their register stage after
the reset. The accesses that need ``core_clk`` logic (QP_RATE0 read,
TIME_BASE write, IRQ_STATUS write) are answered SLVERR with no effect from
the CTRL write until STATUS.ready rises. AXI4-Lite cannot refuse a single
address before taking it, so this answer is how those registers refuse a
transfer while their logic is in reset. A QP_RATE0 read already waiting for
its fetch holds the read channel until the abort step.

After a reset
-------------

* The RX parser discards beats until it has seen a ``tlast``, so a reset in
  the middle of a received frame never parses payload as a header. Beats
  that arrive while the parser's branch is high (its unit is reset at edges
  4 to 8 at the minimum length) are not seen; it then discards every beat up
  to and including the next ``tlast``.
* No grant is made, no QP state fetch is served and RX events wait in the
  event queue until STATUS.ready is high. STATUS.ready follows the control
  unit's ``ready`` one ``cfg_clk`` cycle later, and the first grant comes
  two ``core_clk`` cycles after ``grant_enable`` rises.
* The first access in the first ``cfg_clk`` cycle after ``reset_regs``
  falls is taken normally.

Tests
-----

``tests/unit/regs/run`` covers the resets at the register level:

* ``rst_n`` at the minimum length of two cycles, starting at both
  ``cfg_clk`` phases, with a QP_RATE0 fetch held in flight: no R response
  survives, no fetch restarts, the first write in the first ``cfg_clk``
  cycle after ``reset_regs`` falls completes, QP_RATE0 reads SLVERR until
  ready, and the registers return to their reset values;
* a 6-cycle ``rst_n`` with AW, W and AR held valid: no ready or response
  after any ``cfg_clk`` edge that applied the reset;
* the soft reset with a frame open and a fetch held: the reset waits for
  TX idle, the steps come in order (stop, abort, reset), the fetch answers
  SLVERR, core accesses answer SLVERR during the sequence, the first fetch
  after ready succeeds, RW registers and CTRL.enable are kept and the
  counters are cleared;
* a hardware reset at the minimum length, and a soft reset, in each of 24
  ``core_clk`` cycles from the AR handshake of a QP_RATE0 fetch to past its
  answer, with the request toggle at both values: the cut read answers OKAY
  with the right word or SLVERR, no fetch starts by itself, and the next
  fetch is correct;
* a hardware reset at the minimum length while a soft reset waits in its
  drain step, and a soft reset requested in the first cycle after a
  hardware reset (it starts when the init ends);
* all of it from two random flop states before the first reset.

The branch registers of the reset tree all load the same signal, so
synthesis merges them (yosys ``opt_merge``). In the first synthesis one
flop, ``reset_gbn[0]``, drives every ``core_clk`` branch, and the placer
buffers that net across the block. Separate branches need a flop that
synthesis keeps, which the RTL alone does not give with the slang front
end. This is open.

Not covered here: resets in mid-traffic of the real units (TX frame cut,
parser discard, banks in mid-pipeline), and resets in each cycle of a time base
load or a status clear. Those
belong to the block testbench, which we have not run.
