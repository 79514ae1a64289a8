Integration notes
=================

Bluethroat-RTG is handed to chip integration as one hard block, placed eight
times on the traffic ASIC, one per 400GbE port. The block is routed on M1 to
M7, the whole stack of the die, so the chip cannot route over it and the
block has no feedthroughs. Its ports, registers and packets are as the
`Bluethroat-RTG ports and registers <interface.rst>`__ and
`Packet formats <packets.rst>`__ documents give them.

Views
-----

The views are built into ``build/`` from a clean checkout and none is
committed. The flow reaches detailed placement so far; no make target builds
the views below yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - Routed block, M1 to M7; no geometry on V7, M8, V8 or M9
     - not yet built
   * - LEF abstract
     - Outline, pins with their layers, obstructions on M1 to M7, the keep-out
     - not yet built
   * - Liberty timing model
     - Functional mode at SS, FF and TT, from the routed block with extracted parasitics
     - not yet built
   * - Netlist
     - Scan-inserted Verilog of the final layout, macros as ``fakeregfile_128x64`` instances
     - not yet built
   * - SPEF
     - Parasitics of the final layout
     - not yet built
   * - SDC
     - One file per mode, ``func`` and ``shift``
     - written (``flow/rtg_func.sdc``, ``flow/rtg_shift.sdc``), not yet signed off
   * - Pin order
     - Edge, layer and order of every port
     - not yet built

As of this version no synthesis, placement or routing of the full design has
finished, so none of the physical views exists. The timing model's arcs
through the macros rest on their typical-only view, derated by 10%, and are
estimates.

Clocks and reset at the boundary
--------------------------------

* ``core_clk`` is 900 MHz. ``cfg_clk`` must be ``core_clk`` divided by two
  at the chip clock generator, with its rising edges aligned to rising edges
  of ``core_clk`` at the block's pins. The block times every path between the
  two at one ``core_clk`` period. Its uncertainty (33 ps setup, 8 ps hold)
  covers jitter only, so any offset between the two pins must be carried in
  chip-level timing with the timing model.
* ``rst_n`` is active low and synchronous to ``core_clk``: the chip's reset
  synchronizer drives it from ``core_clk``, and its budget is 500 ps after
  the mean clock arrival. It resets both domains, so both clocks must run
  while it is low. Its minimum length is given in `Resets <resets.rst>`__.
* The MAC is reset with the block. A hardware reset in mid-packet cuts the TX
  frame.
* The RX stream has no ``tready``: the block takes a beat in every cycle
  that the MAC offers one. The TX stream honours ``tx_axis_tready``.
* In scan shift both clock ports run at 10 ns with aligned edges and
  ``scan_en`` is 1. There are 16 chains between ``scan_in`` and
  ``scan_out``.

Clocking detail is in `Clocking <clocking.rst>`__.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``rx_axis_*``, ``core_clk``, ``cfg_clk``, ``rst_n`` (M4 and M6)
   * - East, north of the keep-out
     - ``tx_axis_*`` (M4 and M6)
   * - North
     - ``s_axil_*``, ``irq`` (M5 and M7)
   * - South, west of the keep-out
     - ``scan_en``, ``scan_in``, ``scan_out`` (M5 and M7)

The order along each edge is the project's own and follows the data flow:
the RX pins face the MAC's receive side, the TX pins its transmit side. The
pin order view gives every position.

Power
-----

* Nets ``VDD`` and ``VSS``. The grid is M1 rails with M6 horizontal and M7
  vertical straps, each at most 25% of its layer's tracks.
* The package bumps land on M7: 8 um pads on a square array of 40 um pitch
  for each net, with ``VSS`` offset from ``VDD`` by 20 um in x and in y. The
  array's phase is fixed to the core origin at RTL freeze so that bump rows
  lie over the macro rows. `Floorplan <floorplan.rst>`__ gives the phase.
* The block's static IR drop of at most 3% per rail is measured from those
  pads, fed at every M7 strap point under each pad, on the sustained
  workload with 3 mW per macro. The drop from the package to the pads is the
  chip's share and adds to the block's.
* The design review's estimate of the block's current is 80 mA at TT (12
  macros at 3 mW and about 20 mW of logic). The first full synthesis has 2.4
  times the planned logic area, so the logic's share will be higher. The
  block's measured power is not yet available.

Keep-out
--------

The south-east corner of the block is kept out for the die's process and
thermal monitor: a square whose side is one quarter of the block height. The
block places no cells and no rows there and routes no signal on M1 to M7;
only its M7 power straps cross the square. The monitor and its wiring are the
chip's, and reach it from outside the block's outline.

Not yet delivered
-----------------

* Every view in the table above but the SDC.
* The measured power, IR drop and timing figures, which come from the first
  full sign-off run.
* The bump array phase, which is fixed at RTL freeze.
