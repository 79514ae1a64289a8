Integration notes
=================

Bluethroat-RTG is one hard block, placed eight times on the traffic ASIC, one
per 400GbE port. It is routed on M1 to M7, the whole stack of the die. Its
ports, registers and packets are given in *Bluethroat-RTG ports and
registers* and *Packet formats*.

The power, IR, clock offset, insertion delay and end strap figures in this
note come from run R18, the run from which release 1.4 is made and which is
signed off. The scan table is R15's; the rest come from runs R16, R12, R9
and R6, as each table says. The points
that matter to the chip are listed under Open points.

Clocks
------

``core_clk`` (1.111 ns, 900 MHz) clocks every unit but the register slave,
and the read and write clocks of the 12 macros. ``cfg_clk`` (2.222 ns) clocks
``rtg_regs`` alone, with the AXI4-Lite ports and ``irq``.

* The chip clock generator makes ``cfg_clk`` by dividing ``core_clk`` by two.
  The rising edges of the two must be aligned at the block's clock pins.
* Every path between the two domains is timed at one ``core_clk`` period,
  with no exception and no synchronizer. The Liberty model keeps boundary
  arcs only, so chip-level timing cannot see these paths. The block's
  uncertainty (33 ps setup, 8 ps hold) covers jitter only. Beyond it the
  block tolerates ``cfg_clk`` up to 33.8 ps after ``core_clk`` and up to
  10.2 ps before it at the pins (table below); a larger offset breaks hold
  inside the block.
* Both trees start at the west edge and are balanced to each other, so the
  two clocks reach their registers with the insertion delays below.
* In scan shift both clock pins run at 10 ns (100 MHz) with aligned rising
  edges.

.. list-table:: Worst slack of the register paths between the clocks in ``func``, and the offset of ``cfg_clk`` against ``core_clk`` at the pins that it allows (ps), run R18's final reports
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``cfg_clk``, setup
     - ``core_clk`` to ``cfg_clk``, hold
     - ``cfg_clk`` to ``core_clk``, setup
     - ``cfg_clk`` to ``core_clk``, hold
     - ``cfg_clk`` late, at most
     - ``cfg_clk`` early, at most
   * - SS
     - 461.6
     - 71.3
     - 287.3
     - 39.4
     - 71.3
     - 39.4
   * - TT
     - 612.7
     - 48.0
     - 539.2
     - 27.2
     - 48.0
     - 27.2
   * - FF
     - 683.6
     - 33.8
     - 681.4
     - 10.2
     - 33.8
     - 10.2

A late ``cfg_clk`` takes from the hold slack of the paths into ``cfg_clk`` and
from the setup slack of the paths out of it; an early one the other way
round. The ``shift`` reports give the same hold figures at each corner. Port
paths are left out: the chip times them through the Liberty model.

The insertion delay is the mean clock arrival at the block's registers
(macro clock pins excluded), from the clock edge at the block's pin, in
``func`` with parasitics extracted from the routed database. They were taken
with the SDC's ``BUFx4_ASAP7_75t_R`` driving each clock pin.

.. list-table:: Insertion delay, run R18
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean (range)
     - ``cfg_clk`` mean (range)
     - ``core_clk`` minus ``cfg_clk``
     - Port registers about their mean, ``core_clk`` / ``cfg_clk``
   * - SS
     - 331.5 ps (305.3 to 365.2)
     - 333.1 ps (322.6 to 372.4)
     - -1.6 ps
     - -21.4 to 17.5 ps / -9.8 to 13.2 ps
   * - TT
     - 247.3 ps (221.2 to 278.1)
     - 251.4 ps (242.5 to 275.5)
     - -4.1 ps
     - -17.5 to 15.9 ps / -8.2 to 12.6 ps
   * - FF
     - 201.3 ps (175.4 to 230.8)
     - 204.7 ps (196.8 to 222.3)
     - -3.4 ps
     - -16.0 to 15.5 ps / -7.1 to 12.1 ps

These are R18's final reports. The sign-off's ``clocks`` check of R18
passes 16 of 16 items: the port register skew at every corner in both
modes, and the clock pin slew at TT (31.3 ps at worst against 60).
``cfg_clk`` reaches its registers 1.6 to 4.1 ps after ``core_clk`` on the
mean in R18 (R17: 11.8 to 20.5 ps after, R15: 17 to 22 ps after); each
clock's port budgets count from its own mean. R18's means are 28 to 46 ps
later than R15's on ``core_clk`` and 15 to 26 ps later on ``cfg_clk``. The
flow may skew the 64 scheduler mask registers by up to two buffers
(*Clocking*, section Scheduler mask clocks); R18 needed none. Tree construction is described in *Clocking*, section Clock
trees.

Resets
------

``rst_n`` is active low and synchronous to ``core_clk``. The chip's reset
synchronizer drives it from ``core_clk``. It resets both domains, so both
clocks must run while it is low. No flop of the block has an asynchronous
reset.

* Minimum length: low at two consecutive rising edges of ``core_clk``. That
  keeps the ``cfg_clk`` reset branch high across exactly one ``cfg_clk``
  rising edge. A shorter pulse is outside the specification.
* At the minimum length the ``cfg_clk`` logic is reset at ``core_clk`` edge 3
  or 4 (counted from the first edge that samples ``rst_n`` low), the
  ``core_clk`` units at edges 4 to 8. The banks then initialize their
  memories, and STATUS.ready rises about 151 cycles later. Until then no
  grant is made and no QP state read is served.
* The AXI4-Lite readies are low at every ``cfg_clk`` edge after the first
  one that samples ``rst_n`` low, until the ``cfg_clk`` logic leaves reset.
  A transfer taken at that first edge is lost with the reset.
* The MAC and the AXI master are reset with the block. A hardware reset cuts
  a TX frame in flight (``tx_axis_tvalid`` falls without ``tlast``) and
  loses any AXI transfer in flight. After any reset the RX parser drops beats
  up to and including the next ``tlast``.
* The soft reset (CTRL bit 1) resets the ``core_clk`` logic alone and needs
  nothing from the chip. It waits for the open TX frame to drain, so while
  ``tx_axis_tready`` stays low only ``rst_n`` ends it.

The cycle of each branch and the soft reset's steps are in *Resets*,
sections Hardware reset and Soft reset.

Port budgets
------------

The budgets are the specification's. Each mode's SDC applies them, and the
sign-off holds both SDCs to them. Delays count from the mean clock arrival at
the block's registers (the insertion delay under Clocks), not from the clock
pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func``, max
   * - ``rx_axis_*``, ``tx_axis_tready``
     - in
     - ``core_clk``
     - 500 ps
   * - ``tx_axis_tdata``, ``tkeep``, ``tvalid``, ``tlast``
     - out
     - ``core_clk``
     - 445 ps
   * - ``rst_n``
     - in
     - ``core_clk``
     - 500 ps
   * - ``scan_en``, ``scan_in``
     - in
     - ``core_clk``
     - 500 ps
   * - ``scan_out``
     - out
     - ``core_clk``
     - 500 ps
   * - ``s_axil_*``
     - in and out
     - ``cfg_clk``
     - 1,000 ps
   * - ``irq``
     - out
     - ``cfg_clk``
     - 1,000 ps

* In shift every port has 3,000 ps on its clock.
* Minimum delays are 0 ps in both modes.
* The block was closed with a ``BUFx4_ASAP7_75t_R`` driving every input,
  clock pins included, and a 10 fF load on every output.
* Timing used 5% on-chip variation on cells and nets, and 10% on the macros.
* ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant 0, since the slave
  answers OKAY or SLVERR only. ``s_axil_awaddr[1:0]`` and
  ``s_axil_araddr[1:0]`` are not read.
* Of ``rx_axis_tdata`` and ``rx_axis_tkeep`` only the 324 and 4 bits that
  the parser reads have a pin register. The other 188 and 60 bits are not
  read and have no timing path (*RX parser and event dispatch*, section Pin
  registers). Since R13 the netlist and views have no register for them.

Placement and routing over the block
------------------------------------

The die of the block is 246.996 x 177.660 um, fixed at RTL freeze, with the
core inset 2.16 um on every side. Pins lie in that margin, 0.5 um deep.
Signals are routed on M2 to M7 and the grid uses M1, M5 over the macros, M6
and M7. M7 is the top layer of the die, so outside the keep-out the chip
places no cell and routes no wire over the block on any layer, and the block
has no feedthroughs. The only chip geometry over the block outside the
keep-out is the package bump pads (see Power).

The south-east corner is kept out for the die's process and thermal monitor.
The figures are die coordinates of R15's final database.

.. list-table::
   :header-rows: 1

   * - Item
     - Extent
   * - Placement blockage (no cell, no row, no M1 rail)
     - x 201.366 to 246.996 um, y 0 to 45.630 um
   * - Routing blockage, M1 to M7
     - x 201.366 to 246.996 um, y 0 to 45.576 um
   * - Block's M7 straps across it, 0.544 um wide, up to the middle band
       (y 2.151 to 46.160 um)
     - ``VDD`` at x 201.960, 216.360 and 230.760 um, ``VSS`` at x 205.560 and
       219.960 um
   * - Block's M7 straps across it, up to the landings of pad row 2
       (y 2.151 to 73.888 um)
     - ``VSS`` at x 212.760 um, ``VDD`` at x 237.960 um
   * - Block's M7 straps across it, full core height
     - ``VDD`` at x 223.560 um, ``VSS`` at x 227.160 um
   * - Block's M7 flanks of pad row 1 reaching into it, 0.544 um wide
     - ``VDD`` at x 204.840 and 214.200 um, ``VSS`` at x 232.920 and
       243.000 um, their south ends 42 nm below the north edge (y 45.588 um)
   * - Block's M7 end strap reaching into it, 0.288 um wide
     - ``VDD`` at x 244.440 um, its south end 0.144 um below the north edge
       (y 45.486 um)

The routing blockage ends 54 nm below the placement blockage, where the rail
of the first row above it runs. The stacks of that rail stand in the 54 nm
band above the routing blockage. R15's floorplan check found no shape in the
keep-out other than these M7 shapes. The monitor and its wiring are the
chip's. They may use M1 to M6 inside the routing blockage of the keep-out,
and reach it across the south or east edge of the block, which the keep-out
touches. They must not use M7 there.

Power
-----

``VDD`` and ``VSS`` have their pins on M7 only.

* In the final database and DEF every M7 shape of the net is part of its pin:
  the regular straps (0.544 um wide, 7.2 um apart per net, 14.4 um in the
  middle band), the flank straps beside each pad, the end straps (0.288 um
  wide) near the ends of rails, and the landing strips under each pad.
* In the LEF abstract the pins are only the parts of those shapes under the
  pads of the net: the landing strips and the regular straps through a pad.
  Flanks and end straps are not pins there.
* The chip feeds the block at the pads only, as the sign-off's IR check does.
  Fed along the DEF pins, the block would be fed on its flanks and end straps
  too, which hides the drop that they are there to cut.

Bump map
~~~~~~~~

The package bumps land on M7 as 8 um pads on a square grid of 28.3 um pitch,
aligned with the core, the nets alternating as on a chessboard (*Floorplan*,
section Bump map). Each net has one pad per 1,601.8 um2 of the grid and
neighbouring pads are 28.3 um apart. Pads that would touch the keep-out are
left out, and no pad lies over it.

.. list-table:: Bump pads, centres in die coordinates (um), written by scripts/bump_table.tcl
   :header-rows: 1

   * - Row
     - y
     - VDD pads, x
     - VSS pads, x
   * - 0
     - 21.36
     - 39.86, 96.46, 153.06
     - 11.56, 68.16, 124.76, 181.36
   * - 1
     - 49.66
     - 11.56, 68.16, 124.76, 181.36, 237.96
     - 39.86, 96.46, 153.06, 209.66
   * - 2
     - 77.96
     - 39.86, 96.46, 153.06, 209.66
     - 11.56, 68.16, 124.76, 181.36, 237.96
   * - 3
     - 106.26
     - 11.56, 68.16, 124.76, 181.36, 237.96
     - 39.86, 96.46, 153.06, 209.66
   * - 4
     - 134.56
     - 39.86, 96.46, 153.06, 209.66
     - 11.56, 68.16, 124.76, 181.36, 237.96
   * - 5
     - 162.86
     - 11.56, 68.16, 124.76, 181.36, 237.96
     - 39.86, 96.46, 153.06, 209.66

26 VDD and 26 VSS pads, each 8 um square.

* Each pad lands on M7 strips of its own net only, under an M7 routing
  obstruction of the pad's square. The other net's metal stops 72 nm outside
  the square.
* Blocks placed side by side keep the 28.3 um grid only at a step of a whole
  number of pitches: the pad columns sit 11.56 um from the west die edge and
  9.04 um from the east one, so two abutted blocks would put pads of one net
  20.6 um apart. A step of 254.7 um (9 pitches) in x keeps it.
* We have no placement tolerance for the bump on its pad; the clearance to
  the other net is the 72 nm wire spacing.

End straps
~~~~~~~~~~

A rail that ends more than 3.6 um from a via stack of its net gets an M7 end
strap of that net near the end (*Floorplan*, section End straps). End straps
are part of the supply pin in the DEF, not in the LEF abstract, and no bump
lands on them. They carry current between the rails and the M6 straps of
their net, and the chip feeds the block only at the pads.

.. list-table:: End straps, die coordinates (um), run R16's final database, written by scripts/end_strap_table.tcl; the final databases of R17 and R18 give the same table
   :header-rows: 1

   * - Net
     - x
     - y from
     - y to
     - M6 straps joined
   * - VDD
     - 2.520
     - 2.286
     - 175.374
     - 45
   * - VDD
     - 118.440
     - 158.886
     - 167.274
     - 3
   * - VDD
     - 121.320
     - 167.526
     - 175.374
     - 2
   * - VDD
     - 121.320
     - 139.986
     - 158.634
     - 5
   * - VDD
     - 121.320
     - 25.506
     - 37.674
     - 4
   * - VDD
     - 121.320
     - 2.286
     - 17.154
     - 5
   * - VDD
     - 143.640
     - 139.986
     - 175.374
     - 10
   * - VDD
     - 143.640
     - 2.286
     - 37.674
     - 11
   * - VDD
     - 176.040
     - 158.886
     - 167.274
     - 3
   * - VDD
     - 177.480
     - 167.526
     - 175.374
     - 2
   * - VDD
     - 177.480
     - 139.986
     - 158.634
     - 5
   * - VDD
     - 191.880
     - 139.986
     - 175.374
     - 10
   * - VDD
     - 199.800
     - 139.986
     - 175.374
     - 10
   * - VDD
     - 200.520
     - 2.286
     - 45.234
     - 13
   * - VDD
     - 244.440
     - 138.906
     - 175.374
     - 11
   * - VDD
     - 244.440
     - 82.206
     - 130.554
     - 11
   * - VDD
     - 244.440
     - 45.486
     - 73.854
     - 6
   * - VSS
     - 3.240
     - 46.296
     - 131.364
     - 20
   * - VSS
     - 6.840
     - 167.256
     - 175.527
     - 3
   * - VSS
     - 21.240
     - 140.256
     - 175.527
     - 11
   * - VSS
     - 30.600
     - 140.256
     - 175.527
     - 11
   * - VSS
     - 44.280
     - 167.256
     - 175.527
     - 3
   * - VSS
     - 44.280
     - 140.256
     - 158.364
     - 5
   * - VSS
     - 45.000
     - 158.616
     - 167.004
     - 3
   * - VSS
     - 78.120
     - 140.256
     - 175.527
     - 11
   * - VSS
     - 78.120
     - 2.133
     - 37.404
     - 10
   * - VSS
     - 86.040
     - 140.256
     - 175.527
     - 11
   * - VSS
     - 86.040
     - 2.133
     - 37.404
     - 10
   * - VSS
     - 100.440
     - 167.256
     - 175.527
     - 3
   * - VSS
     - 100.440
     - 140.256
     - 158.364
     - 5
   * - VSS
     - 100.440
     - 25.776
     - 37.404
     - 3
   * - VSS
     - 100.440
     - 2.133
     - 16.884
     - 4
   * - VSS
     - 101.880
     - 158.616
     - 167.004
     - 3
   * - VSS
     - 134.280
     - 140.256
     - 175.527
     - 11
   * - VSS
     - 134.280
     - 2.133
     - 37.404
     - 10
   * - VSS
     - 156.600
     - 167.256
     - 175.527
     - 3
   * - VSS
     - 156.600
     - 140.256
     - 158.364
     - 5
   * - VSS
     - 156.600
     - 25.776
     - 37.404
     - 3
   * - VSS
     - 156.600
     - 2.133
     - 16.884
     - 4
   * - VSS
     - 159.480
     - 158.616
     - 167.004
     - 3

End straps: 17 of VDD, 17 of them joined to M6; 23 of VSS, 23 of them joined to M6.

* The last column counts the M6 straps of the net that each end strap crosses
  with V6 cuts between them.
* Every end strap joins an M6 strap of its net. Where an end strap would
  stand on a strap or flank of its net, the grid stage lengthens that strap
  instead (*Floorplan*, section End straps); R16 lengthens three ``VSS``
  flanks, which R15 had drawn with an end strap of one rail beside them.

The specification's static IR limit is 3% on each supply net (``VDD`` and
``VSS``) on the sustained workload.
The chip's drop from the package to the pads adds to the block's, so the
limit is shared between the levels.

.. list-table:: Static IR drop at TT, 0.7 V, runs R6, R9, R10, R12, R15, R16, R17 and R18
   :header-rows: 1

   * - Net
     - Fed at
     - Worst drop
     - Where (um)
   * - ``VDD``
     - its 33 M7 pins, whole length
     - 17.8 mV, 2.55%
     - ``macro_clock_buffer_7`` (186.6, 173.6)
   * - ``VSS``
     - its 34 M7 pins, whole length
     - 20.3 mV, 2.91%
     - ``macro_clock_buffer_10`` (113.3, 34.0)
   * - ``VDD``
     - its 24 pad footprints
     - 71.2 mV, 10.2%
     - north edge (146.2, 173.6)
   * - ``VSS``
     - its 24 pad footprints
     - 41.5 mV, 5.9%
     - tracker bank 1 macro (97.9, 18.7)
   * - ``VDD``, R9
     - 336 M7 strap points under its 24 pads
     - 73.2 mV, 10.45%
     - ``macro_clock_buffer_4`` (146.6, 173.6)
   * - ``VSS``, R9
     - 336 M7 strap points under its 24 pads
     - 45.5 mV, 6.49%
     - tracker bank 1 macro (97.9, 18.7)
   * - ``VDD``, R10
     - 336 M7 strap points under its 24 pads
     - 72.6 mV, 10.37%
     - ``macro_clock_buffer_4`` (146.6, 173.6)
   * - ``VSS``, R10
     - 336 M7 strap points under its 24 pads
     - 45.9 mV, 6.55%
     - ``clkload343`` (113.8, 5.4)
   * - ``VDD``, R12
     - 336 M7 strap points under its 24 pads
     - 72.6 mV, 10.37%
     - ``macro_clock_buffer_4`` (146.6, 173.6)
   * - ``VSS``, R12
     - 336 M7 strap points under its 24 pads
     - 45.7 mV, 6.53%
     - ``place18960`` (113.1, 5.4)
   * - ``VDD``, R15
     - the M7 strips under its 26 pads
     - 19.3 mV, 2.75%
     - ``clkbuf_0_packet_builder/beat_clock`` (174.9, 85.0)
   * - ``VSS``, R15
     - the M7 strips under its 26 pads
     - 19.6 mV, 2.81%
     - ``FILLER_308_3212`` (175.7, 85.3)
   * - ``VDD``, R16
     - the 3,820 points of the M7 strips under its 26 pads
     - 19.4 mV, 2.778%
     - ``clkbuf_0_packet_builder/beat_clock`` (174.852, 85.05)
   * - ``VSS``, R16
     - the 3,806 points of the M7 strips under its 26 pads
     - 19.7 mV, 2.808%
     - ``packet_builder/_11364_`` (175.338, 85.32)
   * - ``VDD``, R17
     - the 3,820 points of the M7 strips under its 26 pads
     - 20.9 mV, 2.984%
     - ``packet_builder/skid_buffer/_7119_`` (238.14, 75.33)
   * - ``VSS``, R17
     - the 3,806 points of the M7 strips under its 26 pads
     - 19.8 mV, 2.822%
     - ``packet_builder/skid_buffer/place12854`` (235.008, 65.34)
   * - ``VDD``, R18
     - the 3,820 points of the M7 strips under its 26 pads
     - 19.7 mV, 2.815%
     - ``clkbuf_7_79__f_core_clk_regs`` (173.718, 83.97)
   * - ``VSS``, R18
     - the 3,806 points of the M7 strips under its 26 pads
     - 20.7 mV, 2.961%
     - ``packet_builder/skid_buffer/place13268`` (235.656, 58.32)

The last two rows are R18's sign-off ``ir`` check, at 107.12 mW on the
workload, fed at the pads (``signoff/rtg.bumps.toml``); both pass, ``VSS``
by 0.039 points. The two before them are R17's, at 106.20 mW, and the two
before those R16's, at 106.25 mW. The two
rows before those are our probe (``scripts/ir_probe.tcl``) on R15's final
database with R15's per-instance power (106.3 mW). The sign-off's own
``ir`` on R15's build, run later, gave the same worst drops (2.751% and
2.806%). The six rows before them are
the sign-off ``ir`` checks of R9 (142.8 mW), R10 (143.0 mW) and R12
(143.0 mW) on the 40 um array, fed at the pads as that floorplan placed
them; each misses the limit on both nets. The
first four rows are R6's. The first two are its sign-off ``ir`` check, which passed. The
sign-off configuration names no feed points, so the check fed each net along
the whole length of every strap, not at the pads. The last two rows are a
probe on R6's final database with the same power, layer resistances and
solver, fed only where each pad covers a strap of its own net. Fed at the
whole pins, the same probe gives the sign-off's 2.55% and 2.91%. At the
specification's feed points R6 missed the IR limit on both nets.

The power behind these figures is 142.4 mW per block at TT (about 203 mA),
from the bench run ``+test=workload`` on R6's final netlist:

* 64 QPs at RATE_MAX with a 4,096-byte payload (66-beat frames) and
  ``tx_axis_tready`` held high. The TX stream carried a beat in 100% of the
  cycles of the measured window.
* 37,589 ``core_clk`` cycles at 1.111 ns, ``cfg_clk`` at 2.222 ns, ``func``
  mode. The activity covers 100% of 458,354 pins.
* Macros 95.8 mW (7.98 mW each: the Liberty's 4.98 mW plus 3 mW that the
  limits then added), logic 46.6 mW (clock 16.5 mW, sequential 17.4 mW,
  combinational 12.6 mW).

Scan
----

Every flop is a rising-edge scan flop (``SDFH``). After placement the flops
are stitched into 16 chains by location, ``cfg_clk`` flops first. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``, and the scan ports sit on the
south edge west of the keep-out.

.. list-table:: Chains, run R15
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks
   * - 0
     - 944
     - ``cfg_clk``
   * - 1
     - 945
     - 216 ``cfg_clk`` flops, lockup latch ``scan_lockup_1``, 729
       ``core_clk`` flops
   * - 5 and 10
     - 944
     - ``core_clk``
   * - 2 to 4, 6 to 9, 11 to 15
     - 945
     - ``core_clk``

* 15,117 flops in all. The lockup latch is a ``DLLx1_ASAP7_75t_R`` on
  ``cfg_clk``, open while ``cfg_clk`` is low. It adds no shift cycle.
* ``SDFH`` has only ``QN``, so every flop inverts the shifted bit. A chain
  of odd length delivers the inverted bit at ``scan_out``, one of even
  length the bit itself.
* In shift ``scan_en`` is 1. It is also the test enable of every clock
  gate, so every gated clock runs in shift.
* In functional use the chip must hold ``scan_en`` at 0. The ``func`` SDC
  holds it there by case analysis.
* On R15's final database the chain check passes (16 chains, 15,117 of
  15,117 flops, one correct lockup, 15,125 ``SE`` pins on ``scan_en``), and
  the shift simulation of the final netlist passes every chain with the
  clocks aligned and with each clock 1 ns late.

The scan order file lists every chain's cells from ``scan_in`` to
``scan_out``, with the lockup latch and each chain's inversion count. Rules
and checks are in *Scan*.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the final
database and runs each view's own check; ``make handoff-faults`` runs each
check once on a bad input, which it must fail. ``make signoff`` runs both.
Release 1.4's views were built from R18's final database; each view's check
passed and failed on its bad input. The LEF abstracts of releases 1.0 to 1.2
obstructed M1 to M7 over the whole die, the keep-out included; release 1.3's
leaves M1 to M6 open in the keep-out. The figures in this
section are R6's unless they name R12 or R15.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Checked by
   * - GDS
     - ``rtg.gds``
     - the final GDS: KLayout streams the final DEF with the M1 to M7
       technology LEF and the cells' GDS; the register file macros stay
       empty cells
     - no shape on V7, M8, V8 or M9; the sign-off's ``drc`` and ``lvs``
   * - LEF abstract
     - ``rtg.lef``
     - OpenROAD's ``write_abstract_lef`` on the final database, then the
       supply pins replaced by the M7 strap segments under each bump pad, and
       the obstructions by two rectangles on each of M1 to M6 covering the
       die less the keep-out's routing blockage, one rectangle over the whole
       die on M7, and the same two rectangles on layer ``OVERLAP`` as the
       block's outline; the size stays the whole die
     - read back beside the M1 to M7 technology LEF with its ``OVERLAP``
       layer: one block of the die's size, every signal port with its
       direction, side and layer, supply shapes on M7 straps of their own
       net, every obstruction shape of the file read back, M1 to M6
       obstructed over the die less the keep-out's routing blockage with no
       shape of M1 to M6 or the cuts between them inside it, M7 obstructed
       over the whole die, and an ``OVERLAP`` outline that covers the die
       less that blockage and leaves the blockage out
   * - Netlists
     - ``rtg.v``, ``rtg_physical.v``
     - ``write_verilog`` of the final database, without and with the
       physical-only cells (LEF classes CORE SPACER and CORE WELLTAP:
       fillers and taps); the second adds the supply pins
     - ports equal to the RTL's; the two netlists differ by exactly the
       physical-only cells
   * - Scan chain order
     - ``rtg_scan_chains.txt``
     - the chain check's trace of the final database: for each chain its
       scan in and out, length, inversions, each cell in shift order and the
       lockup latch
     - every chain ends on its own ports and names only cells of ``rtg.v``
   * - Pin order
     - ``rtg_pins.txt``
     - one line per signal pin (name, edge, layer, position along the
       edge), edges west, east, north, south, each in order along it
     - equal to the database's pins, and to the pin table of *Bluethroat-RTG
       ports and registers*, which is generated from it
   * - SPEF
     - ``rtg_ss.spef``, ``rtg_tt.spef``, ``rtg_ff.spef``
     - extracted from the final database in one session a corner
     - read back: every driver with a wire annotated, each driver left out
       listed with its reason (clock tree dummy loads, cells and ports with
       no load)
   * - SDC
     - ``rtg_func.sdc``, ``rtg_shift.sdc``
     - the project's SDC of each mode read on the final database at SS and
       written back by ``write_sdc``: every port delay names the register
       clock pin that the project's budget counts from as its reference pin
     - the same setup and hold slack at every port (within 0.01 ps) as the
       project's SDC; no ``source`` and no reference outside the hand-off
   * - Liberty timing model
     - ``rtg_<corner>.lib``, ``rtg_<corner>_min.lib``
     - ``write_timing_model`` in ``func``, one session a corner, from the SPEF
       and the hand-off SDC without drivers, loads or derates; the second
       file holds the earliest clock-to-output, since the tool writes only
       the latest; leakage from ``report_power``
     - timed in OpenSTA at SS against the flat block for every input and
       output group, with the same delays and loads: within 2 ps without
       port drivers, and within 2 ps plus the clock driver's offset plus
       0.4 times the input ramp with them

Notes on the LEF abstract:

* M1 to M6 are open over the keep-out's routing blockage, not over its
  placement blockage, whose north 54 nm hold the block's rail and stacks
  (see Placement and routing over the block).
* The outline is an ``OBS`` on layer ``OVERLAP``, LEF's shape of a block
  that is not a rectangle. odb reads it as two obstruction boxes on that
  layer; the block's size and placement boundary stay the whole die.
  OpenROAD's detailed placer takes the ``OVERLAP`` boxes of a fixed block as
  its footprint, so it can place cells in the keep-out.
* The chip's technology LEF must define a layer of type ``OVERLAP``. The
  kit's technology LEF has it commented out; ``make handoff`` reads the
  abstract beside a copy of the M1 to M7 technology LEF with it restored
  (``build/tech/asap7/lef/asap7_tech_m7_overlap.lef``). Without that layer
  odb warns (ODB-0176) and drops the outline, and with it every ``OBS``
  shape that follows, so the outline comes last.

Notes on the timing model:

* Write a top's timing with ``rtg_<corner>.lib`` for setup and
  ``rtg_<corner>_min.lib`` for hold. On R15 the earliest clock-to-output was
  up to 396.9, 306.2 and 257.4 ps before the latest at SS, TT and FF (R12:
  396.7, 303.7 and 272.7 ps), mostly on the TX skid buffer's bypass.
* The model leaves the block's 5% on-chip variation out: its setup and hold
  arcs at the inputs need a ``-cell_check`` derate or a margin at the top.
  On R6 the flat setup slack of the RX inputs at SS is 217.7 ps with the
  derates against 260.6 ps without.
* It is written in ``func`` only. ``scan_en`` has no arc and must be held low
  in functional use.
* The kit has one set of extraction rules, so the three SPEF files carry the
  same parasitics.

Estimates
---------

* The macro ``fakeregfile_128x64`` has a typical-only timing view (clock to
  read data 218 ps, setup and hold 50 ps). It is read at every corner, its
  delays derated by 10% early and late and its setup and hold checks grown
  by 10% to 55 ps. Every slack and timing arc through a macro
  is an estimate.
* For power and IR each macro counts its Liberty power on the workload,
  4.98 mW in R12, R15 and R16 (1.345 pJ on each edge of each of its two clocks), above the
  specification's 3 mW a macro, so nothing is added. Runs up to R12 added
  the 3 mW on top (7.98 mW a macro, 95.8 of R12's 143.0 mW). The figure holds
  while both macro clocks run every cycle, so the macro clocks are not
  gated. Power and IR drop are estimates.
* The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.
* One set of RC rules serves SS, TT and FF. R6's wire capacitance is
  144.6 pF at every corner, and its three SPEF files are the same apart from
  the date in their header.

Open points
-----------

* Release 1.4 is signed off (run R18). *README*, section Status, lists
  what stays open. Those that matter to the chip:

  * Power is 107.12 mW a block at TT on the workload, 59.80 mW of it in the
    12 macros. The static drop fed at the bump pads is 2.815% on ``VDD`` and
    2.961% on ``VSS``, under the 3% limit that the chip's own drop shares;
    ``VSS`` leaves the chip 0.039 points.
  * Setup at SS has 21.0 ps to spare (R18), in rate bank 1
    (``frame_digits[7]`` to ``rate_update_eligible``).
  * ``cfg_clk`` may arrive at most 33.8 ps after and 10.2 ps before
    ``core_clk`` at the pins (section Clocks). R17 allowed 15.7 ps and
    16.4 ps. In R18 the mean arrival of ``cfg_clk`` at its registers is
    1.6 to 4.1 ps after that of ``core_clk``, in R17 it was 11.8 to
    20.5 ps after.
  * Hold at FF has 4.2 ps inside the block (R18), at the low end of the 4
    to 6 ps that flat timing at a top has been seen to lose against a block
    timed alone. The timing model holds no on-chip variation, so hold at the
    block's ports is best checked flat at the chip level too.
  * The abstract's outline is an ``OVERLAP`` obstruction, which the chip's
    technology LEF must define; without it the outline reads as the whole
    rectangle.
* The LEF abstract of release 1.0 placed the supply pins under the pads of
  the 40 um array. From release 1.1 on they lie under the pads of the bump
  map, on the M7 strips of each pad's own net.
* Each pad now lands on M7 strips of its own net only, with the other net
  72 nm outside its square. The bump's placement tolerance on its pad is
  not known to us.
* The ``func`` SDC holds ``scan_en`` at 0, so no path from ``scan_en`` is
  timed at 1.111 ns and an at-speed capture that switches ``scan_en`` is not
  covered. *Clocking*, section Scan shift mode, says the opposite, and the
  two must be made to agree.
* R18's final reports count 1,844 drivers without parasitics, none with a
  wire or a load. The insertion delays above agree with the means in the
  sign-off's ``clocks`` check of R18 within 0.1 ps; the sign-off annotates
  every loaded net.
