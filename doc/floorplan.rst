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
side, which holds the pins clear of the power straps (these end within 27 nm
of the core edge).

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

The grid stage (``flow/pdn.tcl``) draws the grid in the order below. pdngen
draws the rails, the regular M7 straps and every M1 to M7 stack; the script
draws the other shapes between its passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Drawn by
     - Shapes
   * - Rails and M7 straps
     - pdngen, first pass
     - M1 rails along the rows, the regular M7 straps, and an M1 to M7 stack
       at each crossing of a rail and a strap of its net
   * - Middle band
     - script
     - every second M7 strap pair removed between the macro rows, with its
       stacks
   * - Pad cuts
     - script
     - the other net's M7 straps cut back at each pad, with their stacks
   * - Flanks
     - script
     - a flank strap of the other net on each side of each pad
   * - End straps
     - script
     - end straps, or straps and flanks lengthened (see End straps)
   * - Stacks
     - pdngen, second pass, 78 nm cut pitch
     - an M1 to M7 stack at each crossing of a rail and a flank, end strap or
       lengthened strap of its net that has none
   * - Landings
     - script
     - the strips of each pad and an M7 signal obstruction over it
   * - M6 straps
     - script
     - M6 straps of both nets
   * - Macro grids
     - pdngen
     - M5 over each macro, joined to its M4 stripes and to M6
   * - M6 to M7
     - pdngen, last pass, 78 nm cut pitch
     - V6 arrays where an M6 strap crosses an M7 shape of its net and no
       stack stands, as under the landing strips and over the macros
   * - Clean-up
     - script
     - M7 pieces without a via removed, M7 obstruction over the keep-out,
       supply pins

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
     - pad landings
   * - M7 end straps
     - vertical
     - 0.288 um
     - at rail ends
     - M1 by a via stack at each rail of its net under it; M6 through that
       stack's V6 where it crosses an M6 strap of its net

* pdngen cannot stack M1 to M7 through an M6 strap, and removes M6 straps
  added in a later pass of its own. The M6 straps are therefore drawn by the
  script, each centred on a rail of its own net (``VDD`` on odd rails, ``VSS``
  on even ones, counted from the core's south edge). A ``VDD`` and a ``VSS``
  strap make a pair, and pairs step by whole multiples of two rails.
* The macro rows carry over half of the workload's current, so M6 is denser
  over them. The middle band carries the least, so every second strap pair of
  M7 leaves it; that pays for the landings' M7 tracks.
* Cuts between M6 and M7 are spaced 78 nm, because the kit's V6 rule needs
  45 nm between cuts and pdngen's default arrays leave 34 nm.

Rail ends
~~~~~~~~~

A rail piece is one M1 shape of ``VDD`` or ``VSS`` as the grid stage draws it.
pdngen draws the rails along the rows, so a piece ends where its row ends, and
its two ends are rail ends. Rows end at:

* the core's west and east edges;
* the halo of each macro, 2 um on every side, with which the floorplan stage
  cuts the rows and the macro grid is drawn;
* the keep-out's west edge.

Rows end on the 0.054 um site grid. On R15 the rows west of the first north
pair end at x 8.316 um, 2.052 um from the macro, and the rows beside the
keep-out at x 201.348 um, 18 nm short of its blockage.

A rail end feeds its rail from one side only, and the strongest loads sit at
such ends: the macro clock buffers at the clock pins in the channels, and the
port buffers at the east and west edges. So every rail end must lie at most
3.6 um from a via of its net, measured along the piece from its end to the
centre of the nearest M1 to M2 via array on that piece.

* The floorplan check's ``rail_ends`` measures exactly this on the supply
  nets' own M1 wires. Cell pins that overlap a rail do not move its ends.
* Only M1 to M2 arrays count, so a landing's or an M6 strap's V6 array over a
  rail end does not.
* The grid stage draws M1 to M2 arrays only as the foot of whole M1 to M7
  stacks. The check does not trace the stack above an array. A probe of R15's
  final database did, once: each of its 7,724 ``VDD`` and 7,691 ``VSS``
  arrays has V2 to V6 arrays above it at the same place.

The grid stage treats the keep-out's west edge as a rail end like the others.
It applies the end rule to both ends of every rail piece, whatever ends the
row. On R15's final database:

.. list-table:: Rail ends on R15's final database
   :header-rows: 1

   * - Rail ends at
     - Net
     - Ends
     - Over 3.6 um from a regular strap or flank
     - Farthest from a via
   * - West core edge
     - ``VDD``
     - 321
     - 321
     - 0.36 um
   * - West core edge
     - ``VSS``
     - 322
     - 158
     - 1.80 um
   * - East core edge
     - ``VDD``
     - 241
     - 211
     - 1.84 um
   * - East core edge
     - ``VSS``
     - 241
     - 0
     - 3.28 um
   * - Macro halo
     - ``VDD``
     - 1,584
     - 447
     - 3.38 um
   * - Macro halo
     - ``VSS``
     - 1,584
     - 879
     - 3.35 um
   * - Keep-out
     - ``VDD``
     - 80
     - 80, 6.59 um from one
     - 0.83 um
   * - Keep-out
     - ``VSS``
     - 81
     - 0
     - 2.99 um

The 80 ``VDD`` rails at the keep-out share one end strap at x 200.520 um,
0.70 um west of the blockage.

The limit of 3.6 um is a geometric rule. It is half the 7.2 um pitch of each
net's M7 straps in the macro bands, the farthest that a point of an inner rail
lies from a stack there. In the middle band, where each net's straps are
14.4 um apart, inner points lie up to 7.2 um from one. The limit is not
derived from a share of the 3% drop. With it, our IR probe finds the drop
under the specification's 3% (*Static IR drop: attempts after run R12*). Fed
at the pads, with each run's own power, it gives these worst drops:

.. list-table::
   :header-rows: 1

   * - Database
     - ``VDD``
     - ``VSS``
   * - R14's final database with the grid drawn again with end straps
     - 2.76%
     - 2.70%
   * - R15's final database
     - 2.75%
     - 2.81%

End straps
~~~~~~~~~~

The grid stage draws end straps after the pad cuts and the flanks and before
the stacks pass and the landings. It first claims places, then draws. Claims
are made for ``VDD`` first, then for ``VSS``, at the west end and then the
east end of each rail piece:

* The nearest stack is the nearest regular strap or flank of the net that
  crosses the piece, or an end strap already claimed on it. Without one it is
  the piece's far end. Nothing is claimed where it lies within 3.6 um of the
  end.
* Candidate places lie on the 0.72 um lattice of the landing strips, which
  holds the centre of every regular strap. The first is the outermost place
  whose 0.288 um end strap lies wholly over the piece, its outer edge at or
  inside the rail end. The next ones step inward, nearest to the end first,
  and stop short of the nearest stack. So a candidate is never past the rail
  end, lies inside the core in x, and stays out of the keep-out's blockage,
  which no rail enters.
* A candidate is free when no M7 strap or flank of the other net on that
  place comes within 72 nm of the end strap's span, no end strap claimed by
  the other net on that place comes within 72 nm of it, and it keeps clear of
  every pad square of either net. Clear of a pad means 0.2 um from the square
  across, where a regular strap on that place would keep the 72 nm spacing,
  or 144 nm from it along. No end strap therefore lies on a landing.
* The first free candidate is claimed for the rail and half a rail pitch
  (0.135 um) on each side of it. Where none is free, nothing is claimed and
  the grid stage goes on. The rail keeps its nearest stack, and ``rail_ends``
  fails if that stack is more than 3.6 um from the end.

``VSS`` therefore gives way where both nets want one place. At each place the
grid stage then draws the claims of each net:

* Claims on rails of the net that are neighbours (0.54 um apart) merge into
  one span. The span never runs past the lowest and highest ends of the net's
  M7 straps. Those cover the stack pads of the rails on the core's north and
  south edges, so a ``VSS`` end strap on an edge rail reaches 27 nm past the
  core edge, as the regular ``VSS`` straps do.
* Where an M7 strap or flank of the net on that place touches the span, that
  strap is lengthened over the span. Otherwise a new end strap 0.288 um wide
  is drawn. End straps take about two thirds of the tracks of a regular
  strap.
* Pad cuts are not applied to end straps, since they are drawn later and keep
  clear of the pads on their own. An end strap is never merged with a
  landing. The strips are drawn after both stack passes, so no rail reaches a
  landing through an end strap.

Every end strap must join at least one M6 strap of its net over a V6 cut. The
floorplan check's ``end_strap_joins`` holds this. It fails on R15's final
database, drawn before straps were lengthened, where two ``VSS`` end straps of
one rail each (x 101.880 and 158.040 um, y 17.136 to 17.424 um) join none.
There, three ``VSS`` end straps touch a flank of their net on their place
(x 6.840, 101.880 and 158.040 um), those two among them. On that floorplan the
grid stage as it now stands lengthens those three flanks instead, and each of
R15's other 40 end straps joins two or more M6 straps (*Integration notes*,
section End straps). Run R16 draws the grid with these three flanks
lengthened; its floorplan check passes ``end_strap_joins`` with all 40 end
straps joined.

Stacks of end straps and flanks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stacks pass (pdngen on the existing shapes, ``-cut_pitch 0.078``) draws
an M1 to M7 stack at each crossing of a rail and a flank, end strap or
lengthened strap of its net that has none. The crossings of the regular straps keep the stacks of the first pass,
which have the geometry of a flank's. On R15's final database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Under an end strap (0.288 um)
     - Under a flank or regular strap (0.544 um)
   * - V1 to V4
     - 4 cuts in a row, 78 nm pitch
     - 7 cuts in a row, 78 nm pitch
   * - V5
     - 1 cut, 24 x 32 nm
     - 1 cut, 24 x 32 nm
   * - V6
     - 1 bar cut, 288 x 32 nm, the kit's wide power via for a 0.288 um M7
     - 7 cuts, 32 nm square, 78 nm pitch
   * - M2 to M4 pads
     - 0.25 to 0.28 um long, 18 to 34 nm high
     - 0.49 to 0.51 um long, 18 to 34 nm high
   * - M5 and M6 pads
     - 0.26 and 0.29 um long, 54 nm high
     - 0.49 and 0.52 um long, 54 nm high

* The other net's M6 straps are centred on its own rails, 0.27 um from the
  stack's rail, so their edges lie 0.126 um from its centre line. The 54 nm M5
  and M6 pads keep 99 nm from them, which is the least on R15's final database
  for end straps, flanks and regular straps alike. The kit asks for 72 nm
  between a wide M6 shape and another.
* Stacks stand only on rails, and no rail enters the keep-out. The stacks of
  the rail on the keep-out's north edge stand in the 54 nm band above its M1
  to M6 blockages, 27 nm clear of them. One end strap reaches into the
  keep-out, on M7 only: the ``VDD`` end strap at x 244.440 um ends 0.144 um
  below its north edge.
* The global route stage adds an M2 bar 6 nm past the outer cuts of each M1
  to M2 array (the grid end caps), and changes no other layer of a stack.

Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The grid stage's last step makes each net's supply pin in the database
  from every M7 shape of the net: regular straps, flanks, end straps and
  landing strips. The final DEF carries these pins.
* The LEF abstract keeps as supply pins only the parts of the net's M7 shapes
  that lie under a pad of that net, the landing strips and the regular straps
  through the pad.
* The sign-off's IR check and our probe feed each net only at its M7 shapes
  under its own pads, listed from the grid in the sign-off configuration.

End straps and flanks never lie under a pad of their net. They are neither
pins of the abstract nor feed points, and carry current only between the rails
and the M6 straps. In the database and the DEF they are part of the supply
pin. A chip flow that fed the block along its DEF pins would feed them too and
hide the drop that they cut, so the chip must feed the block at the pads only
(*Integration notes*, section Power).

Strap track share
~~~~~~~~~~~~~~~~~

Straps and landings together take at most 25% of M6 and of M7 tracks,
counted as the share of track length over the core less the keep-out, since
signals lose a landing's tracks as they lose a strap's.

* A track is taken where its centre line lies within a supply shape or within
  the 72 nm wide-wire spacing of it.
* Every M6 or M7 shape of a supply net that is at least 2 um long counts:
  regular straps, flanks, end straps, landing strips and M6 straps. Stack
  pads and shorter pieces do not, such as R15's two end straps of one rail,
  0.288 um long.
* The keep-out's part of a track counts neither as taken nor as usable.

``scripts/check_floorplan.tcl`` measures the share and reports the worst
single cut across each layer beside it. On R15's final database it gives
23.9% of M6 and 23.9% of M7. The limit holds for the layer, not for a part of
it. A cut through a pad row crosses nine landings and is not held to 25%, and
neither are the macro channels. By the same rule, on R15's final database:

.. list-table::
   :header-rows: 1

   * - Region
     - M7
     - M7 without end straps
     - M6
   * - Each of the six channels, between the facing macro edges, over the
       macro row (two end straps each)
     - 25.5% to 27.7%
     - 18.6% to 20.9%
     - 27.8%
   * - North macro row, whole core width
     - 29.6%
     - not measured
     - 27.8%

Tracks at stack columns
~~~~~~~~~~~~~~~~~~~~~~~

End strap stacks stand in columns 0.36 um inside the west core edge
(``VDD``, x 2.520 um) and 0.40 um inside the east one (``VDD``, x 244.440 um),
which the RX and TX routes cross, and beside the macro pins in the channels.
We counted the free tracks at these columns on R15's final database. A track
is free where a minimum-width wire on it keeps the kit's spacing to every
supply shape in the column (24 nm on M4; 32 nm on M6, and 72 nm to a wide
shape such as an M6 strap or a 54 nm stack pad). A column a few tenths of a
micron away, without a stack, shows what the stacks take.

.. list-table::
   :header-rows: 1

   * - Column
     - Span
     - M4 free
     - M6 free
     - Routed nets crossing on M4, M6
   * - West, ``VDD`` end strap
     - RX pins, y 19.494 to 158.166 um
     - 2,375 of 2,889 (82.2%)
     - 944 of 2,167 (43.6%)
     - 121, 18
   * - West, no stack (x 2.80 to 2.90 um)
     - the same
     - 2,889 (100%)
     - 1,680 (77.5%)
     - not counted
   * - East, ``VDD`` end strap
     - TX pins, y 47.630 to 173.500 um
     - 2,216 of 2,622 (84.5%)
     - 941 of 1,967 (47.8%)
     - 32, 1
   * - East, no stack (x 244.00 to 244.08 um)
     - the same
     - 2,622 (100%)
     - 1,523 (77.4%)
     - not counted
   * - First north channel, ``VSS`` end straps (x 21.240 and 30.600 um)
     - macro row, y 141.888 to 175.488 um
     - 591 of 700 (84.4%)
     - 218 of 525 (41.5%)
     - 56, 51 and 34, 45
   * - First north channel, no stack (x 21.52 to 21.60 um)
     - the same
     - 700 (100%)
     - 381 (72.6%)
     - not counted

The west and east edges hold 291 and 290 pins on M4 and 291 and 289 on M6.
R15 routed with no global route overflow and no detailed route marker. Pin
access and detours at these columns were not measured.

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
every rail end within 3.6 um of a via of its net, every end strap joined to an
M6 strap of its net, and the strap track shares. ``make floorplan-check-fault``
moves one rate-bank macro 20 um south (``tests/cases/floorplan/moved_macro.tcl``)
and passes only if the check then fails on the macro rows and pairs. It also
runs the grid fault case (``tests/cases/floorplan/grid_faults.tcl``), on which
``rail_ends``, ``end_strap_joins`` and the other grid rules must fail.

The keep-out rules judge the square of a quarter of the core height at the
core's south-east corner, not the keep-out as drawn, which is rounded to whole
rows. On R15 the square starts at x 201.50 um and the blockages at
x 201.366 um, and it ends 0.135 um below them, so a shape in that strip on the
west and north is not seen. A probe of R15's final database found no stack
shape there.

Wires in the keep-out are judged by each signal net's bounding box, which can
only report a wire that is not there, never miss one.
