Clocking
========

The block has two clock ports, both on the west edge. ``core_clk`` runs every
unit but the register slave, and the 12 macros' read and write clocks.
``cfg_clk`` runs ``rtg_regs`` alone: the AXI4-Lite slave and ``irq``. The
chip clock generator divides ``core_clk`` by two to make ``cfg_clk``, with the
rising edges aligned, so the two are synchronous and there is no
asynchronous clock in the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - chip clock generator
     - every flop outside ``rtg_regs``, macro ``rclk`` and ``wclk``, clock gates
   * - ``cfg_clk``
     - 2.222 ns (450 MHz)
     - ``core_clk`` divided by 2 at the chip clock generator, rising edges aligned
     - ``rtg_regs``

Functional mode
---------------

Both clocks are created on their own ports, ``cfg_clk`` with twice the period
and the same rising edge at time 0. They are timed together, with no clock
group and no exception between them. The timer takes the nearest capture
edge after each launch, so every path between the two domains gets one
``core_clk`` period:

* ``cfg_clk`` to ``core_clk``: launch at 0, capture at 1.111 ns.
* ``core_clk`` to ``cfg_clk``: the worst launch is at 1.111 ns, capture at
  2.222 ns.

No path between the domains has a multicycle or false path, and none needs a
synchronizer. Configuration reaches each ``core_clk`` consumer through one
register stage beside it. In the other direction, counters, sticky status
bits and the QP state words are read as levels that hold for many cycles, and
every request and response is a level held until the other side
acknowledges it. Those protocol rules are functional and are tested (see the
`Verification plan <verification_plan.rst>`__); the timing of these paths
rests on nothing but the one-period check.

For the sign-off crossing check the two clocks are listed as related clocks
of fixed phase. ``rst_n`` is a synchronous input on ``core_clk``.

Clock trees
-----------

* Both trees start at the west edge and use LVT buffers (``BUFx4``,
  ``BUFx8`` and ``BUFx12f``), built by the flow's tree builder with clock
  wires estimated on M5.
* The ``cfg_clk`` tree is balanced to the ``core_clk`` tree: after both are
  built, ``BUFx4_ASAP7_75t_L`` buffers go in at the root of the earlier tree
  until the mean arrivals at the slow corner lie within 15 ps. The skew
  between the domains is then of the same size as the skew inside
  ``core_clk``, which the one-period timing of the crossing paths relies on.
* Port budgets count from the mean insertion delay of each clock. Registers
  on port paths (the RX and ``tx_axis_tready`` pin registers, the TX output
  registers, the AXI4-Lite registers) are held near that mean by the
  sign-off ``clocks`` check. The tree builder gives them no special
  treatment; their spread about the mean is reported for each corner by
  ``flow/report_final.tcl``.
* Clock pin slew is at most 60 ps at the typical corner (the sign-off
  ``clocks`` check for ASAP7).

Run R12's trees, from its final reports in ``func`` with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` register pins, mean (range)
     - ``cfg_clk`` register pins, mean (range)
     - Worst register clock pin slew
   * - SS
     - 304.6 ps (276.6 to 342.3)
     - 302.0 ps (292.6 to 342.8)
     - 33.0 ps
   * - TT
     - 228.9 ps (203.9 to 261.8)
     - 227.0 ps (218.5 to 255.4)
     - 26.7 ps
   * - FF
     - 187.9 ps (165.0 to 218.4)
     - 184.0 ps (175.8 to 206.9)
     - 25.7 ps

In run R10 one register sat on a net that drove nine leaf buffers and saw
114.4 ps at TT. The clock tree stage now moves such registers to a leaf net
(*Design review*, B-11), and R12 left none there.

Scheduler mask clocks
---------------------

The scheduler's 64 credit mask registers (``residue_open``) sit in a loop:
a grant sets the next masks, and the masks gate the next grant. Once the
tree is built, the masks of one residue pair tend to miss at their inputs
while their outputs have slack, and the other pair the other way round.
Before global routing, each mask register whose input misses and whose
output has over 20 ps more slack than its input gets a ``BUFx2_ASAP7_75t_L``
of its own on its clock pin, a second one where the first moved too little
(``flow/scheduler_mask_clocks.tcl``). The buffers hang on the register's
leaf net, so each register stays on its own tree and gated state; only
these registers are skewed on purpose.

Clock gates
-----------

Every clock gate is ``rtg_clock_gate``, a wrapper of the kit's integrated
clock gate ``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en``, so every
gated clock runs in scan shift. The plan puts a gate in every rate bank and
every tracker bank, on the registers that are idle most of the time, and one
on the packet builder's idle pipeline. Each rate bank gates the M2 registers
of its send gap and CNP floor flag, enabled while M1 holds a send or a CNP.
The builder's gate is not yet in the RTL. Each unit's document gives the
registers behind its gate and the enable.

The gated clocks belong to ``core_clk`` and are balanced with its ungated
sinks. The enable of each gate meets the gate's clock-gating setup check at
the rising edge like any ``core_clk`` path.

Macro clock pins
----------------

The macros' timing view is typical only: clock to read data 218 ps, setup and
hold 50 ps, derated by 10%, so that both checks require 55 ps. Every macro input is driven by a register in the
14 um channel beside it over a short wire. At the fast corner the hold of the
960 driven macro inputs (80 a macro, with the write mask tied high) would
fail if the macro clock arrived with the registers' clock. The clock tree
stage (``flow/cts.tcl``) therefore takes the macro clock pins off the tree
before it is built, and then gives each macro a ``BUFx8_ASAP7_75t_L`` of its
own at its clock pins, driven from the ``core_clk`` tree three nets above the
nearest ungated leaf buffer. The macros are clocked about two buffer stages
before the registers, so the hold at their inputs is met by the clock offset
and not by hold buffers, and no register's leaf net carries a macro pin.

The offset costs setup time on the short paths into the macros and gives
the same amount to the read data paths, which start 218 ps late.

Uncertainty, derates and corners
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Applies to
   * - Setup uncertainty
     - 33 ps
     - both clocks, both modes
   * - Hold uncertainty
     - 8 ps
     - both clocks, both modes
   * - On-chip variation
     - 5% early and late
     - cells and nets
   * - Macro derate
     - 10% early and late on delays; setup and hold checks 10% larger
     - the 12 macros, whose view is typical only. The timer derates a hold
       check by the early factor, so the SDCs set it to 1.10 for checks
   * - Setup corner
     - SS, 0.63 V, 100 C
     -
   * - Hold corners
     - SS and FF
     -
   * - Power corner
     - TT
     -

Every slack that passes through a macro rests on its typical-only view and is
an estimate.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Minimum
delays are 0 ps. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF. The last column is what is left inside the block at
setup, before the register's own setup or clock to output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside
     - Left inside
   * - ``rx_axis_*`` (in)
     - ``core_clk``
     - 500 ps
     - 578 ps
   * - ``tx_axis_tready`` (in)
     - ``core_clk``
     - 500 ps
     - 578 ps
   * - ``tx_axis_tdata``, ``tkeep``, ``tvalid``, ``tlast`` (out)
     - ``core_clk``
     - 445 ps
     - 633 ps
   * - ``rst_n`` (in)
     - ``core_clk``
     - 500 ps
     - 578 ps
   * - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - ``core_clk``
     - 500 ps
     - 578 ps
   * - ``s_axil_*`` (in and out)
     - ``cfg_clk``
     - 1,000 ps
     - 1,189 ps
   * - ``irq`` (out)
     - ``cfg_clk``
     - 1,000 ps
     - 1,189 ps

The RX inputs and ``tx_axis_tready`` go straight into pin registers. The TX
outputs come from the two skid buffer entries through one 2:1 multiplexer
whose select is a register, because the handshake at the pins is decided in
the cycle in which the beat is shown. The skid buffer must therefore be
placed against the east edge, north of the keep-out.

Scan shift mode
---------------

In shift mode both clock ports run at 10 ns with aligned edges, and
``scan_en`` is held at 1 by case analysis. Every flop but the lockup latches
is a scan flop (``SDFH``), stitched after placement into 16 chains whose
lengths are within 10% of each other. A ``DLLx1`` lockup latch sits wherever
a chain passes from one clock to the other. Every port has a 3 ns budget in
this mode.

The trees are built for functional mode, so shift hold, not setup, is the
risk: the chain hops between neighbouring flops are short. Shift hold is
checked at the fast corner with the same 8 ps uncertainty.

Only shift is a mode of its own. In functional mode ``scan_en`` is left free
as a ``core_clk`` input, so the at-speed capture paths and the hold of the
shift paths are also timed at 1.111 ns.
