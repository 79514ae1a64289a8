R17: the repair run
===================

Run R17 takes four repairs on release 1.2 from synthesis to sign-off in a
fresh clone with an empty build folder. It carries release 1.2's clock gating:
the held register gates are not in the RTL.

* The tracker counts a timeout only when the QP has sent since its last
  rewind, and restarts the retry timer at the first send after a rewind
  (*Go-back-N tracker*, section Operations).
* The register file macros' setup and hold checks carry the 10% derate in
  both modes, so each requires 55 ps (*Clocking*, section Uncertainty,
  derates and corners).
* The LEF abstract leaves M1 to M6 open over the keep-out and has an outline
  that leaves the corner out (*Integration notes*, section Hand-off views).
* The final reports give the worst slack between ``core_clk`` and ``cfg_clk``
  each way at every corner, and the ``cfg_clk`` offset that it allows.

How it ran
----------

* ``make gds THREADS=10`` in a fresh clone of commit 1169a68 (RTL, SDCs and
  flow), build/ linked to an empty folder outside the clone: every stage to
  the GDS in 1 h 23 min.
* On the same build, at commit 61bba93 (the abstract script, its check and
  its cases, the tracker's unit test, models and documents; no stage input
  changed, and make rebuilt no stage): ``make signoff THREADS=10``. The
  sign-off failed on ``routing`` alone (below), and every own check, view and
  failing case passed.
* At commit f69385c the flow gained the stage ``eco_route``, which routes the
  marker's net again on the routed database. ``make gds`` ran that stage,
  ``final`` and the GDS on the same build, and ``make signoff THREADS=10``
  then ran the final reports, own checks, views and the recorded sign-off
  again on the new final database.
* Times: synthesis 6 min, floorplan, grid and scan 3, global placement 5,
  detailed placement and scan stitch 1, clock tree and its repairs 8, global
  route 11, detailed route 44, ECO, final and GDS 6; the ECO route stage 10 min.

Stages
------

.. code-block:: text

   synthesis         119,242 cells, 15,117 flops, 8 clock gates, 29.4% SLVT
   clock tree        setup -1.8 ps (cts_setup), -1.8 ps and hold 13.2 ps
                     after cts_repair
   global route      no overflow, 1,132,533 um; 232 buffers in 131 nets for
                     the slew margin; setup -39.8 ps, TNS -386.8 ps (rate
                     bank 1, m2_word[46] to rate_update_eligible); hold
                     10.0 ps; 0 slew misses
   detailed route    44,817 markers at iteration 0, 0 after iteration 21,
                     41 min, peak 18.7 GB; no supply stack removed
   ECO               routed +3.7 ps, +18.9 ps after 31 threshold swaps;
                     hold 2.8 ps
   ECO route         tracker_banks[3].gbn/_0219_ routed again with its old
                     M3 track blocked beside the corner: 24 markers at
                     iteration 0, 0 after iteration 3, 9 min, peak 14.9 GB

* Global route misses by 39.8 ps at SS in rate bank 1's multiply, where R16
  missed by 15.8 ps. On placement parasitics the path's launch register is
  clocked 84 ps after its capture register (427.3 against 343.7 ps, 32.1 ps of
  it given back as reconvergence pessimism). The routed database meets setup
  by 3.7 ps, and the ECO's swaps leave 18.9 ps.
* The held register gates are not in this run, so R17's placement and tree
  follow release 1.2's clock gating; the tracker change alone moves the
  placement against R16.

Routing marker
--------------

The first ``make signoff`` gave ``SIGNOFF FAIL rtg (not signed off): 27 passed;
failed: routing``: one M3 corner spacing, 18 by 17 nm, between ``net17170``
and ``tracker_banks[3].gbn/_0219_`` at (44.451, 55.058) um. The router's
last iteration and its check in a box around the place both pass it; the
sign-off finds it in all three of its tilings. The end of ``net17170``'s M3
wire at x 44.469 um and the start of ``_0219_``'s M3 stub at x 44.433 um face
each other across one track.

The stage ``eco_route`` (``flow/eco_route.tcl``) reads the ECO's database,
removes the wire of ``_0219_``, blocks its old M3 track from 55.010 to
55.180 um for the router, routes, removes the block and saves the database
that ``final`` reads. The stage fails on a net left unrouted or on any router
marker. Routing the net again without the block would draw it the same way,
since the router's own check passes the corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - Setup at SS, sign-off
     - +25.1 ps
     - +18.9 ps (rate bank 1, ``m1_scale_digits[1]`` to ``m1_word[54]``)
   * - Hold at FF, sign-off
     - 3.0 ps
     - 2.6 ps (``scan_in[1]`` to ``regs/rate_ai[17]``)
   * - Macro setup and hold checks
     - 50.0 ps
     - 55.0 ps
   * - Global route overflow
     - none
     - none
   * - Router markers
     - 0 after 21 iterations
     - 0 after iteration 21; 0 after the ECO route stage
   * - Power at TT, workload
     - 106.25 mW
     - 106.20 mW
   * - IR ``VDD``
     - 19.4 mV, 2.778%
     - 20.9 mV, 2.984% at ``packet_builder/skid_buffer/_7119_`` (238.14, 75.33)
   * - IR ``VSS``
     - 19.7 mV, 2.808%
     - 19.8 mV, 2.822% at ``packet_builder/skid_buffer/place12854`` (235.008, 65.34)
   * - Straps and landings, M6 and M7 track share
     - 23.9%, 23.9%
     - 23.9%, 23.9%
   * - End straps without an M6 join
     - 0 of 40
     - 0 of 40, the same table
   * - Hold buffers (``make power-split``)
     - 3,774
     - 4,105
   * - Cells at synthesis
     - 119,664
     - 119,242

* ``VDD``'s worst point moves from the middle band to the skid buffer near
  the east edge and comes within 0.016 points of the 3% limit. The grid is
  R16's; the placement differs with the tracker change.
* Hold at FF is now set by a port path into ``cfg_clk``. The worst register
  path at FF keeps 15.7 ps between the clocks (below).
* The hold buffers grow by 331. We did not split the growth by cause; the
  macro hold requirement, 5 ps larger at each of the 960 driven macro
  inputs, is one.

Sign-off of R17
---------------

The lines are in ``r17/signoff.txt``; ``runs/signoff.csv`` holds R17's
figures as the recorded run wrote them.

.. code-block:: text

   SIGNOFF PASS rtg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``power``: 106.20 mW at TT on the workload, 100% of 446,329 pins
  annotated; macros 59.80, sequential 17.42, clock network 16.61,
  combinational 12.38 (internal 90.30, switching 13.92, leakage 1.98).
  Standard cells draw 46.40 mW. ``make power-split`` (``r17/power_split.txt``)
  puts each of the 12 macros at 4.98 mW, none under 3 mW.
* ``ir``: 2.984% on ``VDD``, 2.822% on ``VSS``, fed at the 3,820 and 3,806
  points of the landing strips. ``runs/ir_r17_vdd.png`` and
  ``runs/ir_r17_vss.png`` are drawn by ``scripts/ir_map.py`` from the
  sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.
* ``slack``: setup +18.9 ps at SS, hold 2.6 ps at FF; 63,652 timed
  endpoints.
* ``clocks``: port registers within 26.3 ps of the mean on ``core_clk`` and
  15.2 ps on ``cfg_clk`` at SS; clock pin slew 30.1 ps at TT.
* ``routing``: 7 of 7, no rule violation; the first run's marker is gone.
* ``mutants``: 93.3%, control 85%; survivors 11, 26, 102, 105 and 110, as in
  R16. ``coverage``: lines 99.39%, branches 97.58%.
* ``drc``: the deck's 258 rules; 85,932 markers in the rules that stock
  blocks break too are not judged.
* The first recorded run (``r17/signoff_first.txt``) passed every check but
  ``routing``; its figures line gives setup +18.9 ps, hold 2.7 ps and
  106.2 mW. Its report was replaced by the second run's, so its ``ir``
  figures are not kept.

Release run
-----------

``make release`` on the same build once the second ``make signoff`` had
ended, 10 jobs, 44 minutes (``r17/release.txt``):

.. code-block:: text

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* Every check passes under the release bars; ``rtl`` 7 of 7, ``record`` 17
  of 17 against ``runs/signoff.csv``. CI ran beside it.

Clock crossings
---------------

From R17's final reports (``r17/final_*.txt``), register paths only; a port
path between the clocks is the chip's to time through the Liberty model.

.. list-table:: Worst slack between the clocks in ``func`` (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``cfg_clk``, setup, hold
     - ``cfg_clk`` to ``core_clk``, setup, hold
     - ``cfg_clk`` late, early at most
   * - SS
     - 419.8, 44.4
     - 295.4, 46.5
     - 44.4, 46.5
   * - TT
     - 566.5, 26.6
     - 556.3, 31.5
     - 26.6, 31.5
   * - FF
     - 643.1, 15.7
     - 703.5, 16.4
     - 15.7, 16.4

* ``shift`` gives the same hold figures. The block therefore tolerates
  ``cfg_clk`` up to 15.7 ps after and 16.4 ps before ``core_clk`` at its
  pins.
* Every final report gives the macro checks as timed: setup 55.0 ps at
  ``rate_banks[1].rate_bank/g_pair[1].low/macro/ren_in`` and hold 55.0 ps at
  ``rate_banks[0].rate_bank/g_pair[1].low/macro/wdata_in[9]``, against
  50.0 ps each without the check derate (x1.100).
* The first version of these figures counted port paths too, and its FF
  hold from ``core_clk`` to ``cfg_clk`` was the 2.7 ps of ``scan_in[1]`` to
  ``regs/rate_ai[17]``; the reports of the recorded run count registers only.

Own checks
----------

Run by the same make on R17's final database, all passing:

* floorplan check (``r17/check_floorplan.txt``): 51.6% utilization, 21.8%
  SLVT, straps and landings 23.9% of M6 and of M7 track length, no supply
  short, every rail and strap piece with its via, no rail end more than
  3.6 um from a via of its net, and all 40 end straps joined to an M6 strap
  of their net;
* scan chain check and the shift simulation of all 16 chains, the four-state
  reset simulation, the GDS layers (39,387,321 shapes on 41 layers, none
  above M7), the bump feed points written again from the final database;
* every hand-off view and its check, then each view's failing case; the LEF
  abstract check passes with M1 to M6 open over the keep-out and fails on
  the fully blocked abstract, the open rail band and the abstract read
  without ``OVERLAP``;
* each check's failing case (``check-faults``); no supply stack was
  removed, so the stack check's case reports that it has no input;
* ``make power-split`` and its failing case.

``make model`` on main at commit 5e81f61, whose models are those of the run:
the message model 153,007 states in 4 s, the pipeline model 4,832,360 states
in 143 s, and each of the five broken variants fails.

Records
-------

``runs/route_r17.png`` is R17's final layout in the colours of R16, with each
bump pad outlined. ``r17/`` holds the stage summaries, final reports, power
split, floorplan check, the lines of both recorded sign-offs and the release
run's.
