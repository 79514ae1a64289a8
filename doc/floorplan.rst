Floorplan
=========

The block is placed flat on a core of 1.4:1, long east-west, with the
register file macros in two rows along the north and south edges, the logic
in the band between them, and the process and thermal monitor's keep-out in
the south-east corner. Every figure below comes from the scripts in
``flow/``, which find the macros, pins and cells by query, so the same
scripts place any netlist of the design.

Outline
-------

The core is sized at 46% utilization, counted as standard cells plus macros
over the core less the keep-out. With core height H, width 1.4 H and a
keep-out of side H/4, the usable area is 1.4 H^2 - H^2/16 = 1.3375 H^2, so

  H = sqrt((A_cells + A_macros) / 0.46 / 1.3375)

``flow/floorplan.tcl`` computes this from the synthesized netlist, rounds H
to the 0.27 um row pitch and the width to the 0.054 um site, and prints the
derivation as its ``OUTLINE`` line. The die adds a 2.16 um margin on every
side, which holds the pins clear of the power straps (these end at the core
edge).

.. list-table:: Outline at the first full synthesis (``NUM_BANKS`` = 4)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells (synthesized, before scan, LEF area)
     - 143,801 cells, 17,862.1 um2
   * - Macros (12 x 8.36 x 33.6 um)
     - 3,370.8 um2
   * - Core
     - 260.064 x 185.760 um
   * - Die
     - 264.384 x 190.080 um
   * - Keep-out side
     - 46.440 um

The outline is fixed at RTL freeze. Until then it follows each synthesis.
The first synthesis came out at 2.9 times the planned 50,000 cells, so the
core is 1.4 times as high as the plan's 132 um (see Cell count).

Cell count
----------

Both counts come from ORFS synthesis at the slow corner (``make synth-count``,
report ``build/flow/orfs/reports/asap7/rtg/banksN/cell_count.txt``), before
the scan swap and without the placement's buffers.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Standard cells
     - Cell area
     - Flip-flops
     - Clock gates
     - SLVT share
   * - 4
     - 143,801
     - 17,793 um2
     - 17,171
     - 8
     - 26.8%
   * - 2
     - 118,450
     - 14,756 um2
     - 14,833
     - 6
     - 27.9%

At four banks the largest units are the scheduler (19,803 cells), the event
queue (12,835), each rate bank (about 12,000), the registers (10,809) and
the packet builder (9,051). Both counts are well above the planned 50,000,
and two banks comes nearer to it. The specification's ceiling of 100,000 is
exceeded at either size; the synthesized netlist may hold 1.5 times that,
buffers and ties aside, before sign-off's size check fails.

Keep-out
--------

The keep-out is a square of side H/4, rounded to whole rows, in the south-east
corner of the core, and it extends over the margin to the die edge.

* A hard placement blockage covers it, and rows stop at its west edge, so it
  holds no cell and no M1 rail.
* Routing blockages on M1 to M6 are drawn at the floorplan, and on M7 once
  the grid is drawn, so only the M7 power straps cross it. M6 straps stop at
  its west edge.
* The blockages end 54 nm below its north edge, where the rail of the first
  row above it runs.

Macro rows
----------

The 12 macros (``fakeregfile_128x64``, pins on the west edge on M4) stand in
pairs. The west macro of each pair is mirrored (MY), so both pin edges face
one 14 um channel, meant for the read capture, forwarding and write
registers of the macros' wrapper, with the multiply and increase stages of
each rate bank in the band south of their pair. No fence holds the logic
there: the timing-driven placer puts it.

Each pair follows the bump map (below): its channel is centred midway between
two neighbouring pads of the pad row over it, one ``VDD`` and one ``VSS``, so
each net lands within about 14 um of every pair and no landing covers a
channel. Pairs therefore stand 56.6 um apart, centre to centre, with about
26 um of rows between them.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Channel centres
     - Place
   * - North
     - 8 rate-bank macros, 4 pairs in bank order west to east
     - between pad columns 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - flush with the core's north edge; the 34 um left at the east end holds
       ``rtg_regs`` under the AXI4-Lite pins
   * - South
     - 4 tracker macros, 2 pairs in bank order
     - between pad columns 2 and 3, 4 and 5
     - flush with the core's south edge, west of the keep-out

Macros sit on a 0.432 um grid in x (sites and M5 tracks) and on the M4 track
grid in y, so their pins are on track; the snap moves a channel centre by at
most 0.43 um.

Pins
----

Pins lie in the die margin, 0.5 um deep, on the tracks of their layer, and
alternate between the two layers of their edge. A stream keeps each byte
lane's eight data bits and its keep bit together, lanes in order along the
edge, with the stream's control pins in the middle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span
   * - West
     - RX lanes 0 to 31, ``rx_axis_tvalid``, ``tlast``, ``tuser``, ``core_clk``,
       ``cfg_clk``, ``rst_n``, RX lanes 32 to 63 (south to north)
     - M4, M6
     - middle 80% of the core height
   * - East
     - TX lanes 0 to 31, ``tx_axis_tvalid``, ``tlast``, ``tready``, TX lanes 32
       to 63 (south to north)
     - M4, M6
     - from 2 um above the keep-out to 2 um below the north edge
   * - North
     - ``s_axil_*`` by channel (aw, w, b, ar, r), then ``irq`` (west to east)
     - M5, M7
     - over the register gap
   * - South
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 15
     - M5, M7
     - 10 um in from the west edge to 10 um short of the keep-out

Bump map
--------

The package bumps land on M7. They are 8 um pads on a square grid of
28.3 um pitch, aligned with the core, with the nets alternating as on a
chessboard, so that every pad row and every pad column holds both nets.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - Pad
     - 8 um square
     - package bump
   * - Pitch
     - 28.3 um in x and y
     - neighbouring pads 28.3 um apart, as on the earlier 40 um array of
       each net with the nets offset by 20 um in x and y
   * - Density
     - one pad of each net per 2 x 28.3\ :sup:`2` = 1,601.8 um2
     - the earlier array's one pad per 1,600 um2 of each net, so the package
       rules are unchanged
   * - Nets
     - ``VSS`` where column plus row is even, ``VDD`` where it is odd
     - both nets in every row and column; five ``VDD`` pads in the north row
   * - Phase
     - pad (0, 0) at (9.4, 19.2) um from the core's south-west corner
     - row 0 over the tracker macro row, row 5 over the rate-bank macro row,
       row 1 just clear of the keep-out; column 0 leaves the rows west of the
       first rate-bank pair 8.4 um wide, with a strap of each net
   * - Extent
     - 9 columns, 6 rows; a pad that would touch the keep-out is left out
     - 52 pads, 26 of each net
   * - Landing
     - the pad's own net only (design review B-8)
     - a bump on the other net's metal would short the nets

``flow/bumps.tcl`` holds the map; the floorplan, the grid and the feed point
list read it, and the integration notes give each pad's place by net.

Pad landing
~~~~~~~~~~~

M7 may be no wider than 0.64 um, so a landing is a set of 0.544 um strips on
the 0.72 um strap lattice, every strip within the 8 um square, each as high as
the pad. The bump joins them; below, they join each M6 strap of their net by
via arrays and each M7 strap of their net that passes through.

* The other net's M7 straps that come within the 72 nm wide-wire spacing of
  the square stop at that spacing, below and above the pad, with their via
  stacks.
* A flank strap of the other net stands on the first free lattice place
  beyond that spacing on each side of the pad, as high as the cut, with
  stacks to the rails under it. Without flanks, the other net's rails under a
  pad had their nearest stacks 14.4 um apart, or 28.8 um in the middle band,
  and a placed probe showed the drop peaking in bands under every landing.
* M1 joins a landing only through the stacks of the regular straps: the
  strips are drawn after the stacks.
* An M7 routing obstruction covers each pad square, so no signal runs
  between the strips under a bump.
* Channels lie between landings, so no rail segment in a 14 um channel loses
  a stack. Every M1 rail piece keeps a via to its net, and every M7 piece a
  via to M6 or below; a strap piece over the keep-out cut off by a landing
  reaches neither and is removed.
* We have no package placement tolerance for the bump on its pad. The
  72 nm spacing is the wire rule; a bump off its pad by more than that would
  reach the other net's straps at the square's edge.

Power grid
----------

The grid is drawn in passes of ``flow/pdn.tcl``: rails and M7 straps with
their stacks by pdngen, then the cuts and landings, then the M6 straps, the
macro grids and the M6 to M7 vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Joins
   * - M1
     - horizontal
     - 0.018 um rails
     - 0.54 um (every row edge)
     - M7 by via stacks at each crossing of its own net
   * - M5
     - vertical, over macros only
     - 0.12 um
     - 1.92 um
     - macro M4 stripes below, M6 above
   * - M6
     - horizontal
     - 0.288 um
     - 3.24 um over the macro rows, 4.32 um elsewhere
     - M7 at each crossing of its own net
   * - M7
     - vertical
     - 0.544 um
     - 7.2 um; 14.4 um in the middle band, 44 um in from the north and south
       core edges
     - pad landings; block pins of ``VDD`` and ``VSS``
   * - M7 end straps
     - vertical
     - 0.288 um
     - at rail ends
     - M1 by via stacks, M6 at each crossing of its own net

* pdngen cannot stack M1 to M7 through an M6 strap, and removes M6 straps
  added in a later pass of its own. The M6 straps are therefore drawn by the
  script, each centred on a rail of its own net (``VDD`` on odd rails, ``VSS``
  on even ones, counted from the core's south edge), which leaves the via
  stacks of the neighbouring rails 108 nm clear. A ``VDD`` and a ``VSS`` strap
  make a pair, and pairs step by whole multiples of two rails.
* The macro rows carry over half of the workload's current, so M6 is denser
  over them. The middle band carries the least, so every second strap pair of
  M7 leaves it; that pays for the landings' M7 tracks.
* A rail that stops at a macro halo or at the core edge is fed from one
  side, and the strongest loads sit at such ends: the macro clock buffers at
  the clock pins in the channels, and the port buffers at the east and west
  edges. A rail end more than 3.6 um from a stack of its net, the farthest
  that a point of an inner rail lies from one, gets an end strap of that net
  on the free lattice place nearest the end, as high as the rails that need
  it. End straps are 0.288 um wide and so take about two thirds of the
  tracks of a regular strap.
* Cuts between M6 and M7 are spaced 78 nm, because the kit's V6 rule needs
  45 nm between cuts and pdngen's default arrays leave 34 nm.

Strap track share
~~~~~~~~~~~~~~~~~

Straps and landings together take at most 25% of M6 and of M7 tracks,
counted as the share of track length over the core less the keep-out, since
signals lose a landing's tracks as they lose a strap's. A track is taken
where its centre line lies within a supply shape or within the 72 nm
wide-wire spacing of it. ``scripts/check_floorplan.tcl`` measures the share
and reports the worst single cut across each layer beside it; a cut through
a pad row crosses nine landings and is not held to 25%.

Flow stages
-----------

The flow after synthesis runs these stages, each from the previous stage's
database under ``build/flow/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Floorplan: outline, keep-out, macros, pins, taps
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - Power grid
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - Scan flop swap, clock gate check
     - ``flow/scan.tcl``
     - ``4_scan.odb``
   * - Global placement, electrical repair
     - ``flow/global_place.tcl``
     - ``5_1_global_place.odb``
   * - Setup repair, legalization
     - ``flow/detail_place.tcl``
     - ``5_2_detail_place.odb``
   * - Scan stitch by location, lockup latch, chain-end buffering
     - ``flow/scan_stitch.tcl``
     - ``5_3_scan_stitch.odb``
   * - Clock trees, macro clock pins, tree balance
     - ``flow/cts.tcl``
     - ``6_1_clock_tree.odb``
   * - Setup and hold repair at SS and FF
     - ``flow/cts_repair.tcl``
     - ``6_2_cts_repair.odb``
   * - Global route, repair on its parasitics
     - ``flow/global_route.tcl``
     - ``7_1_global_route.odb``
   * - Detailed route
     - ``flow/detail_route.tcl``
     - ``7_2_detail_route.odb``
   * - Fillers, DEF and netlist
     - ``flow/final.tcl``
     - ``6_final.odb``

The GDS is streamed by KLayout from ``6_final.def`` with the M1 to M7
technology LEF and the cells' GDS (``make gds``). The register file macros
have no GDS and stay empty cells in it. ``flow/report_final.tcl`` times the
final database in one session for each mode and corner (``make
reports-final``).

Placed results
--------------

The first full run (``NUM_BANKS`` = 4, ``make place timing-place``, reports in
``build/flow/reports/``) gave the figures below. Timing is the functional mode
at SS with scan flops, clock gates, 5% OCV, 10% on the macros and 33 ps of
uncertainty, on placement parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Standard cells, without taps
     - 154,297
     - 154,523
   * - Utilization (check_floorplan)
     - 51.1%
     - 51.2%
   * - SLVT share
     - 19.2%
     - 21.4%
   * - Setup WNS
     - -620.9 ps
     - -528.8 ps
   * - Setup TNS
     - -230.9 ns
     - -204.4 ns
   * - Failing endpoints
     - 1,482
     - 1,491
   * - Run time (7 threads)
     - 1,232 s
     - 1,378 s

The target of -55 ps at placement is missed by 474 ps. The misses are in the
RTL's depth, not in the placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack
     - Stages
     - Worst path
   * - Each rate bank
     - 126 to 132
     - -519 to -529 ps
     - 45 to 49
     - ``m1_qp`` to ``m2_word`` (forwarding compare and select), and
       ``m2_word`` or ``timebase/now`` to ``rate_update_eligible``
   * - Scheduler
     - 979
     - -134.2 ps
     - 25
     - ``control/grant_enable`` to ``track_send_qp``

The scheduler's 25-cell path misses by 134 ps, so a 1.111 ns stage holds
about 22 cells at SS in this flow, and the rate
bank's paths need another register stage or a shorter compare. Setup repair
(``repair_timing``) recovered 92 ps in 21 minutes and cannot close the rest.

In that run repair_design left the ``scan_en`` net unbuffered (87 ns of slew
at the port and 153 ns at the farthest SE pin), because functional mode holds
it by case analysis. ``flow/global_place.tcl`` now releases it before
repair_design. A second run of global placement with that change inserted
752 buffers on 7 nets; legalized without setup repair it gave 155,036 cells,
a WNS of -626.6 ps and no slew, capacitance or fanout miss but four
``config_q`` inputs of rate banks 0 and 1, over the 320 ps slew limit by up
to 172 ps. The committed detailed placement stage, with setup repair, has not
yet run on that database.

Final figures
-------------

Run R12 (``NUM_BANKS`` = 2) is the last run laid out from synthesis; the
figures come from its stage logs and from the floorplan check on its final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
   * - Die, the outline frozen at RTL freeze
     - 246.996 x 177.660 um (43,881.3 um2)
   * - Core
     - 242.676 x 173.340 um, aspect 1.400
   * - Standard cells at synthesis
     - 121,145 cells, 18,510.5 um2, 15,312 flops
   * - Utilization at the final database (floorplan check)
     - 53.3% of the 40,188 um2 free core area (at most 62%)
   * - SLVT share at the final database
     - 20.6% (27,210 of 131,901 cells)
   * - Straps, M6 and M7 tracks
     - 21.7% and 19.9%
   * - Keep-out
     - no cell, row or wire but M7 straps inside

Since R12 the RX pin registers hold only the bits that the parser reads
(*RX parser and event dispatch*, section Pin registers). The synthesis of
commit 3f70fb6, which has not been laid out, gives the figures below.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - R12
     - Commit 3f70fb6
   * - Standard cells
     - 121,145
     - 122,174
   * - Flip-flops
     - 15,312
     - 15,064
   * - Cell area
     - 18,510.5 um2
     - 18,620.3 um2
   * - Top level ``rtg``
     - 1,177 cells, 580 flops
     - 681 cells, 332 flops

The top level lost the 248 unread flops and the 248 inverters on their
outputs. The parser grew by 47 cells, and the units whose RTL did not change
by 1,478. Their canonical netlists hold the same cells as R12's in another
order, and ABC maps them differently, so the total is not a measure of the
change. The 248 flops were clock sinks in every cycle; what their removal
gives in power and static IR drop has not been measured.

Checks
------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed
database. It holds the layout to this note: outline aspect, keep-out
(blockages on every layer, no cell, no row, no wire but M7 straps),
utilization, macro rows and facing pairs, each pin's edge and layer, scan flop
share and scan enables, a stack that ends at M7, signal routing on M2 to M7,
every rail end within 3.6 um of a via of its net, and the strap track
shares. ``make floorplan-check-fault`` moves one rate-bank
macro 20 um south (``tests/cases/floorplan/moved_macro.tcl``) and passes only
if the check then fails on the macro rows and pairs.

Wires in the keep-out are judged by each signal net's bounding box, which can
only report a wire that is not there, never miss one.
