Static IR drop: attempts after run R12
======================================

Run R12 missed the 3% static IR limit on both rails, fed at the pads of the
40 um array: 72.6 mV (10.37%) on ``VDD`` at (146.6, 173.6), the north edge
over the rate-bank macros, and 45.7 mV (6.53%) on ``VSS`` at (113.1, 5.4),
the south edge, at 143.0 mW. That power counted each register file macro at
its Liberty 4.98 mW plus 3 mW that the limits then added; with nothing
added, R12's table sums to 107.0 mW.

We made three attempts, each at its cause, and judged the first two with an
IR probe before any whole run. All of them went into run R13, a trial whose
sign-off found faults of the new grid before its ``ir`` check ran (*R13: the
new bump map, landings and grid through a whole run*); the grid on main has
those faults fixed.

Probe
-----

``scripts/ir_probe.tcl`` solves the static drop of one net with OpenROAD's
power grid analysis, fed over the own-net M7 shapes under each pad of the
bump map, at 0.7 V. Two kinds of probe were run:

* Before placement: the grid database with each macro at 4.98 mW and 47.2 mW
  of logic spread evenly over the tap cells.
* Placed: a detailed-placement database with R12's per-instance power by
  name. The clock tree does not exist yet, so the 20 mW of R12's table with
  no instance (the tree and the hold buffers) is spread evenly over the
  flip-flops.
* Placed, grid drawn again: ``scripts/ir_regrid.tcl`` takes the grid, the
  supply pins and the M7 obstructions off a placed database and saves it as
  a floorplan database, on which ``flow/pdn.tcl`` draws the grid again. On
  R14's clock tree repair database the grid of main comes back shape for
  shape (117,086 shapes), so a grid change is judged on R14's placement with
  R14's per-instance power. That database holds the clock tree; the 0.15 mW
  of R14's table with no instance there (buffers of the later repairs) is
  spread over the flip-flops.

On R12's final database with R12's table and feed points, the probe gives
72.6 mV (10.37%) on ``VDD`` at (146.2, 173.6), the sign-off's figure. The
probe is a working aid: only the ``ir`` check of a whole run counts.

Power of R12 by unit and kind
-----------------------------

From R12's per-instance table (``scripts/power_split.py``), 107.0 mW with
nothing added to the macros:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Share
   * - Macros, 12 at 4.98 mW each
     - 59.8
     - 55.9%
   * - Sequential (flip-flops, their clock pins included)
     - 17.6
     - 16.5%
   * - Clock network (tree buffers, dummy loads, gates)
     - 17.1
     - 16.0%
   * - Combinational
     - 12.5
     - 11.7%

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Unit
     - mW
   * - Rate banks (macros 39.9)
     - 43.8
     - Event queue
     - 1.9
   * - Tracker banks (macros 19.9)
     - 21.9
     - RX parser with its pin registers
     - 0.9
   * - Clock tree
     - 17.1
     - Registers
     - 0.7
   * - Packet builder
     - 14.8
     - Hold buffers (7,098)
     - 0.12
   * - Scheduler
     - 3.3
     - Other
     - 2.6

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - What changed
     - From
     - ``VDD``
     - ``VSS``
   * - R12
     - 40 um array, one net per pad row; 143.0 mW
     - sign-off ``ir``
     - 72.6 mV, 10.37% at (146.6, 173.6)
     - 45.7 mV, 6.53% at (113.1, 5.4)
   * - A3
     - Attempts 1 and 2 without flanks: 52 pads on the 28.3 um chessboard,
       channels centred between pads, own-net landings; M6 denser over the
       macro rows, M7 halved in the middle band
     - probe before placement
     - 23.2 mV, 3.32% at (151.9, 46.2)
     - 31.2 mV, 4.46% at (238.0, 166.9)
   * - P3
     - As A3, on its own placement
     - placed probe
     - 50.1 mV, 7.16% at (244.8, 74.2)
     - 44.5 mV, 6.36% at (3.2, 107.5)
   * - A4v
     - Attempt 1 alone, with flank straps of the other net beside every
       landing: M6 and M7 straps as in R12
     - probe before placement
     - 15.2 mV, 2.17% at (52.1, 2.4)
     - 15.1 mV, 2.15% at (127.0, 45.9)
   * - A4
     - Attempts 1 and 2, with flanks (commit 7cf974f)
     - probe before placement
     - 15.5 mV, 2.22% at (102.0, 46.7)
     - 15.1 mV, 2.16% at (127.0, 45.9)
   * - P4
     - As A4, on its own placement
     - placed probe
     - 16.1 mV, 2.29% at (201.4, 125.5)
     - 17.3 mV, 2.47% at (205.8, 122.6)
   * - P5
     - Attempts 1, 2 and 3, on run R13's own detailed placement (commit
       b703571); R12's table matched 103,334 of its instances by name, the
       22.2 mW left spread over its 15,064 flip-flops
     - placed probe
     - 15.1 mV, 2.15% at (243.9, 73.2)
     - 14.5 mV, 2.07% at (205.2, 125.3)
   * - R13
     - Attempts 1, 2 and 3, the trial run
     - sign-off ``ir``
     - not run: the trial was stopped before its ``ir`` check, once its
       ``lvs`` short and ``grid`` miss were found
     - not run
   * - R14
     - Attempts 1, 2 and 3 with R13's grid faults fixed, the whole run; the
       sign-off's ``ir`` does not run on the locked macro power of 0.0 mW
       added, so our probe on the final database stands in, with R14's own
       per-instance power (106.2 mW) and feed points
     - probe, final database
     - 27.3 mV, 3.90% at (143.8, 34.3)
     - 27.5 mV, 3.93% at (134.1, 34.0)
   * - P6
     - R14's grid as drawn, on R14's clock tree repair database
       (``6_3_cts_repair.odb``), with R14's per-instance power and feed points
     - placed probe, R14's placement
     - 27.6 mV, 3.94% at (143.4, 34.3)
     - 27.3 mV, 3.91% at (134.5, 34.0)
   * - P7
     - Attempt 4 at 1.8 um: an end strap 0.288 um wide at every rail end
       more than 1.8 um from a stack of its net, 69 straps
     - placed probe, R14's placement
     - 19.4 mV, 2.77% at (215.6, 126.1)
     - 18.4 mV, 2.63% at (218.3, 125.8)
   * - P8
     - Attempt 4 as committed (commit 20611d2): end straps 0.288 um wide at
       rail ends more than 3.6 um from a stack, 43 straps
     - placed probe, R14's placement
     - 19.4 mV, 2.77% at (215.6, 126.1)
     - 18.7 mV, 2.67% at (218.3, 125.8)
   * - F1
     - As P8, the grid drawn again on R14's final database with the global
       route stage's M2 end caps, R14's per-instance power and feed points
     - probe, R14's final database
     - 19.3 mV, 2.76% at (215.7, 126.1)
     - 18.9 mV, 2.70% at (218.3, 125.8)
   * - R15
     - As P8, through a whole run (*R15: the shallower credit loop and the
       end straps through a whole run*), R15's per-instance power (106.3 mW)
       and feed points
     - probe, R15's final database
     - 19.3 mV, 2.75% at (174.9, 85.0)
     - 19.6 mV, 2.81% at (175.7, 85.3)

P3's drop peaked in bands under every landing of the other net
(``runs/ir_probe_p3_vdd.png``): a cut strap left that net's rails with their
nearest stacks 14.4 um apart, 28.8 um in the middle band. The flank straps
of A4 and P4 remove the bands (``runs/ir_probe_p4_vdd.png`` and
``runs/ir_probe_p4_vss.png``). P4's worst points lie in the packet builder
beside the east pad columns, in the middle band, where M7 runs at half
pitch.

Attempt 1: bump map, macro pairs and pad landing
------------------------------------------------

* 8 um pads on a 28.3 um square grid aligned with the core, ``VSS`` where
  column plus row is even; rows over both macro rows; 26 pads of each net.
* Each macro pair's channel centred midway between a ``VDD`` and a ``VSS``
  pad of the row over it; pairs 56.6 um apart.
* Each pad lands on strips of its own net; the other net's straps stop at
  the wide-wire spacing, with flank straps of that net beside the pad.
* The floorplan check holds the map, the landings and the channels, and fails
  on a moved pair (``tests/cases/floorplan/grid_faults.tcl``).

Attempt 2: the grid under the pads
----------------------------------

* Straps and landings counted together as share of track length: 23.9% of
  M6 and 22.6% of M7 on the grid of commit 7cf974f (worst cuts 24.0% and
  46.8%, the latter through a pad row).
* M6 at 3.24 um per net over the macro rows, 4.32 um elsewhere.
* M7 at 14.4 um per net in the middle band, which pays for the landings.

Between A4v and A4 the drop moves by 0.3 mV: the denser M6 and the halved
middle-band M7 cancel before placement. The macro rows did not need to move
in from the core edges.

Attempt 3: power at its causes
------------------------------

* The 248 RX bits that no unit reads lose their flops and inverters (commit
  3f70fb6): 15,064 flops at synthesis against 15,312.
* Hold buffers: the 7,034 of R12's clock tree repair draw 0.12 mW (0.11%),
  so they do not set the drop. 43% sit on scan links from Q to the next
  flop's scan input, 33% on functional paths (1,530 of them from ``cfg_clk``
  registers to ``core_clk`` configuration registers), 17% on input ports, 1%
  on macro inputs; almost all are needed at FF. One cause is fixed (commit
  767691e): the repair stages estimated the clock wires with the platform's
  clock resistance, 2.7 times M5's on which the tree was built, and saw the
  ``core_clk`` tree at FF 73 ps later than R12's routed tree. The others stay
  open: the scan order is set before the clock tree and links flops of
  different leaves, ``cfg_clk`` is balanced to ``core_clk`` at SS only (34 ps
  early at FF), the gated branches arrive early, and the RX pin registers
  late.
* Clock gates: 1,226 of 15,064 flops (8.1%) sit behind a gate, 990 behind
  the bank gates and 236 behind the builder's two. Registers that hold their
  value under an enable the RTL already has come to 6,227 bits in 81 groups
  of 16 bits or more; the largest are the builder's skid buffer (1,154 bits),
  its beat registers (1,040, enable high whenever the line is idle), the
  ACK queues (896) and the macro wrappers' forwarding registers (780). None
  was gated in this attempt.
* The macro clocks stay ungated, so each macro keeps its 4.98 mW.

Attempt 3 changes the power only. R14 is the whole run with all three
attempts; its power by unit and kind is in ``r14/power_split.txt`` (106.2 mW:
macros 59.8, sequential 17.4, clock network 16.7, combinational 12.4). Its
drop misses 3% on both rails at points in the macro pairs' channels and, on
``VDD``, at the core's east edge; the sign-off gives no figure.

Attempt 4: rail ends
--------------------

R14's worst points lie at the macro clock buffers, one ``BUFx8`` a macro,
which ``flow/cts.tcl`` places at the macro's clock pins and which drives both
of them every cycle. At 25.6 to 25.9 uW each in R14's table they are the
twelve strongest standard cells of the block (the next, a tree buffer,
draws 21.8 uW). Each stands at an end of the channel rails of the row at the
clock pins, the west macro's buffer at the west end and the east macro's at
the east end.

In a channel the M1 rails run 10.04 um between the macro halos, and the
M7 lattice crosses them every 3.6 um, the nets alternating. So a channel
holds two or three straps, and one net can have a single stack on each rail:

.. list-table:: Channel rails on R14's grid (x in um)
   :header-rows: 1

   * - Channel centre
     - Rails
     - ``VDD`` stacks
     - ``VSS`` stacks
     - Longest end
   * - 25.8, north
     - 20.74 to 30.78
     - 21.96, 29.16
     - 25.56
     - 5.2 um, ``VSS``
   * - 82.4, north and south
     - 77.33 to 87.37
     - 79.56, 86.76
     - 83.16
     - 5.8 um, ``VSS``
   * - 139.0, north and south
     - 133.92 to 143.96
     - 137.16
     - 140.76
     - 6.8 um, each net
   * - 195.6, north
     - 190.51 to 200.56
     - 194.76
     - 191.16, 198.36
     - 5.8 um, ``VDD``

An M1 rail is 18 nm wide, 70.4 ohm/um at the 1.27 ohm per square of the
technology set-up. In the channel at 139.0 um, ``macro_clock_buffer_11``
draws 36.6 uA at 0.7 V and sits 6.3 um along its ``VDD`` rail from the
stack at 137.16 um, which adds 16 mV to the 10 mV that the grid drops at
that stack: 27.6 mV at the pin in P6. ``macro_clock_buffer_10`` at the
west end is the same case on ``VSS``. The channel's straps are fed over the
M6 straps from the pad row over the macros, whose nearest pad of each net
is centred 14.1 um east or west of the channel centre and 11 to 13 um from
the clock pins' row. The drop at the channel's stacks is 9 to 10 mV, as
elsewhere in the macro rows, so the feed is not the cause.

The channels' current is not high. The six channels draw 2.2 mW in all
(0.21 to 0.54 mW each, 0.6 to 1.6 uW/um2 against about 1.3 uW/um2 for the
logic over the core): the wrapper registers (57 to 212 scan flops a channel,
up to 0.23 mW), their leaf buffers and the macro clock buffers (up to
0.21 mW), and logic. The 179 hold buffers there draw 1.2 uW in all.

The core's east edge is the same case. 28 of the 99 ``VDD`` pins over 3% in
R14 lie there and not in the channels (x 243.0 to 244.8 um, rows at y 124.5
and 145.0): the TX output buffers (``BUFx4``, 1.5 uW each) and the
builder's skid buffer cells, on rails that run 6.9 um past the last ``VDD``
stack at 237.96 um.

The fix is a grid rule, in ``flow/pdn.tcl`` (section END STRAPS):

* A rail end more than 3.6 um from a stack of its net, the farthest that a
  point of an inner rail lies from one, gets a strap of that net on the
  free lattice place nearest the end, as high as the rails that need it,
  with stacks to those rails and vias to the M6 straps it crosses.
* End straps are 0.288 um wide, in the M7 width table, and keep the
  wide-wire spacing to the other net and to the pads; no landing changes.
* On R14's placement this gives 43 end straps and 2,096 stacks: two in each
  channel, a ``VDD`` strap at the west and east core edges and at the west
  edge of the keep-out, a ``VSS`` strap at the west core edge in the middle
  band, and pieces at rows that end at a halo between pairs.
* The floorplan check holds the rule (``rail_ends``: every rail end within
  3.6 um of a via of its net). R14's grid fails it on 1,673 rail ends, up
  to 6.88 um, and the grid fault case removes the M1 to M2 vias under the
  ``VDD`` strap nearest the west edge.
* Floorplan check on the new grid, on R14's placement and on R14's final
  database: pass, straps and landings 23.9% of M6 and 23.9% of M7 track
  length (R14: 23.9% and 22.6%). The worst single cut across M7 is 49.7%
  at y 159.7 um, through the north pad row (R14: 46.8% at y 45.7 um).

The macro clock buffers now have a stack of each net within 2.7 um: their
worst pin reads 15.4 mV on ``VDD`` and 15.8 mV on ``VSS`` (P6: 27.6 and
27.3 mV). By region:

.. list-table:: Worst drop by region, R14's placement and power (mV)
   :header-rows: 1

   * - Region
     - P6 ``VDD``
     - P6 ``VSS``
     - P8 ``VDD``
     - P8 ``VSS``
   * - Channels
     - 27.6
     - 27.3
     - 15.4
     - 15.8
   * - East edge (x over 237.9 um)
     - 22.2
     - 16.1
     - 17.4
     - 16.1
   * - West edge (x under 7.6 um)
     - 10.7
     - 15.0
     - 7.4
     - 12.5
   * - Elsewhere
     - 19.8
     - 18.7
     - 19.4
     - 18.7

The worst points are now in the packet builder's part of the middle band
(``clkbuf_7_115__f_core_clk_regs`` and ``clkbuf_leaf_933_core_clk_regs``
near (217, 126)), where M7 runs at half pitch, 1.6 and 2.3 mV under the
limit.

On R14's final database with the grid drawn again (F1), no supply pin of
either net lies over 3% (R14: 99 and 107 of 743,227). The channels read
15.6 and 15.5 mV, the east edge 17.4 and 16.5 mV. ``VSS`` keeps R14's worst
point outside the channels, 18.9 mV at the same cell. The bump feed point
list written from the new grid (``scripts/bump_sources.tcl``) is the same
as ``signoff/rtg.bumps.toml``. ``runs/ir_end_straps_vdd.png`` and
``runs/ir_end_straps_vss.png`` are F1's drop maps, drawn by
``scripts/ir_map.py`` in the colours of R14's.

We tried four forms of the rule on R14's placement:

.. list-table::
   :header-rows: 1

   * - End straps
     - Straps
     - M7 straps and landings
     - Probe
   * - 0.544 um, ends over 1.8 um
     - 67
     - 25.7%, over the limit
     - not run
   * - 0.544 um, ends over 3.6 um
     - 43
     - 24.6%
     - not run
   * - 0.288 um, ends over 1.8 um
     - 69
     - 24.6%
     - P7
   * - 0.288 um, ends over 3.6 um
     - 43
     - 23.9%
     - P8

P7 brings the channels to 11.8 and 11.5 mV, but the block's worst points
stay where P8 has them, 0.3 mV apart on ``VSS``. We took P8's form, which
leaves 1.1 points of M7 for the builder's band.

After run R15:

* Run R15 takes the end straps through a whole run: no global route
  overflow, no detailed route marker, and its sign-off ``grid``, ``drc``,
  ``lvs`` and ``routing`` pass. Our probe on its final database gives 2.75%
  on ``VDD`` and 2.81% on ``VSS`` (row R15).
* ``make check-faults`` in R15 ran the grid fault case: ``rail_ends`` fails
  on it.
* The sign-off's ``ir`` still does not run on the locked limits, so the
  probe stands in.
* The builder's band is the next limit, at 2.81% on ``VSS`` in R15.
* Moving the macro clock buffers off the rail ends was not tried: it moves
  the macros' clock arrival, on which their hold margin rests, and leaves
  the port buffers at the core edges as they were.
