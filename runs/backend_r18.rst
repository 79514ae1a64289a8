R18: the stall repair run
=========================

Run R18 takes release 1.3's RTL with one repair from synthesis to sign-off
in a fresh clone with an empty build folder.

* The tracker's retry timer and retry count stand still while a granted
  packet of the QP waits in the block. Each tracker bank lists the QPs of
  its granted packets until the packet builder reports the frame's last
  beat taken by the MAC (*Go-back-N tracker*, section Waiting packets).
* The ECO route stage, whose one entry names R17's net, is not in the
  flow; ``final`` reads the ECO's database.

How it ran
----------

* ``make gds THREADS=10`` in a fresh clone of commit bc9b360 (RTL of commit
  57c8fed, flow of commit a17bd35), build/ linked to an empty folder outside
  the clone: every stage to the GDS in 2 h 49 min.
* ``make signoff THREADS=10`` on the same build, then ``make release``.
* The same stages ran once before on commit a17bd35 on another machine, to
  the GDS, with the same figures through global route and the same slack
  after the ECO; its router needed 53 iterations. That build was lost
  before its sign-off ended, so nothing else of it is recorded here.
* Times: synthesis 14 min, floorplan, grid and scan 3, global placement 11,
  detailed placement and scan stitch 3, clock tree and its repairs 19,
  global route 26, detailed route 84, ECO, final and GDS 9. CI and ``make
  model`` ran beside the first 55 minutes, which slowed synthesis,
  placement and the tree.

Stages
------

.. code-block:: text

   synthesis         123,321 cells, 15,610 flops, 12 clock gates, 29.0% SLVT
   clock tree        setup +0.1 ps (cts_setup), -0.0 ps and hold 15.0 ps
                     after cts_repair
   global route      no overflow, 1,160,576 um; 279 buffers in 154 nets for
                     the slew margin; setup -25.1 ps, TNS -374.8 ps; hold
                     10.1 ps; 0 slew misses
   detailed route    46,751 markers at iteration 0, 0 after iteration 49,
                     79 min at 8 threads, peak 19.9 GB; no supply stack
                     removed
   ECO               routed +9.7 ps, +21.0 ps after 31 threshold swaps;
                     hold 4.2 ps

* From iteration 26 to 48 two M3 spacings between ``net19142`` and
  ``VSS`` near (184.10, 66.1) um stayed; iteration 49 removed them. R17's
  router was clean after iteration 21.
* Synthesis gives 4,079 cells, 493 flops, 4 clock gates and 493.6 um2 more
  than R17. The new logic is the four waiting lists of 16 entries, each on
  a clock gate of its own, and the tracker bank that the packet builder
  carries with each beat; we did not split the growth by unit.
* The tree's mean arrival at SS rises from 318.0 to 360.6 ps on
  ``core_clk`` and from 327.9 to 353.2 ps on ``cfg_clk``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R18
   * - Setup at SS, sign-off
     - +18.9 ps
     - +21.0 ps (rate bank 1, ``frame_digits[7]`` to ``rate_update_eligible``)
   * - Hold at FF, sign-off
     - 2.6 ps
     - 4.2 ps (``packet_builder/grant_queue/head_data[22]`` to
       ``packet_builder/header_psn[22]``)
   * - Global route overflow
     - none
     - none
   * - Router markers
     - 0 after iteration 21; 0 after the ECO route stage
     - 0 after iteration 49; no ECO route stage
   * - Power at TT, workload
     - 106.20 mW
     - 107.12 mW
   * - IR ``VDD``
     - 20.9 mV, 2.984%
     - 19.7 mV, 2.815% at ``clkbuf_7_79__f_core_clk_regs`` (173.718, 83.97)
   * - IR ``VSS``
     - 19.8 mV, 2.822%
     - 20.7 mV, 2.961% at ``packet_builder/skid_buffer/place13268`` (235.656, 58.32)
   * - Straps and landings, M6 and M7 track share
     - 23.9%, 23.9%
     - 23.9%, 23.9%
   * - End straps without an M6 join
     - 0 of 40
     - 0 of 40, the same table
   * - Hold buffers (``make power-split``)
     - 4,105
     - 4,637
   * - Cells at synthesis, final
     - 119,242, 124,980
     - 123,321, 130,703
   * - Utilization, SLVT share (floorplan check)
     - 51.6%, 21.8%
     - 53.4%, 21.5%
   * - ``core_clk`` mean arrival at SS, final report
     - 287.7 ps
     - 331.5 ps

* ``VSS`` is now the net nearest the limit, 0.039 points under it, in the
  skid buffer near the east edge where R17's ``VDD`` point was. The grid is
  R17's; the placement differs with the new logic.
* The hold buffers grow by 532. We did not split the growth by cause.
* The tree comes 43.8 ps later at SS than R17's. We did not trace the cause.

Sign-off of R18
---------------

The lines are in ``r18/signoff.txt``; ``runs/signoff.csv`` holds R18's
figures as the recorded run wrote them.

.. code-block:: text

   SIGNOFF PASS rtg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``power``: 107.12 mW at TT on the workload, 100% of 464,596 pins
  annotated; macros 59.80, sequential 17.46, clock network 17.01,
  combinational 12.85 (internal 90.91, switching 14.21, leakage 2.00).
  Standard cells draw 47.32 mW. ``make power-split`` (``r18/power_split.txt``)
  puts each of the 12 macros at 4.98 mW, none under 3 mW.
* ``ir``: 2.815% on ``VDD``, 2.961% on ``VSS``, fed at the 3,820 and 3,806
  points of the landing strips. ``runs/ir_r18_vdd.png`` and
  ``runs/ir_r18_vss.png`` are drawn by ``scripts/ir_map.py`` from the
  sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.
* ``slack``: setup +21.0 ps at SS, hold 4.2 ps at FF; 65,632 timed
  endpoints.
* ``clocks``: port registers within 21.5 ps of the mean on ``core_clk`` and
  13.2 ps on ``cfg_clk`` at SS; clock pin slew 31.3 ps at TT.
* ``mutants``: 93.3% (28 of 30), control 80% (16 of 20); survivors 11, 26,
  98, 104, 106 and 108 (*Testbench*, section Survivors in the tracker's
  waiting list). ``coverage``: lines 99.40%, branches 97.62%.
* ``drc``: the deck's 258 rules; 84,809 markers in the rules that stock
  blocks break too are not judged.
* ``routing``: 0 of 130,552 signal nets open, 0 shorts, 0 rule violations.
* A first start of ``make signoff`` ran without the locked limits to compare
  and gave ``lock`` as not applicable. We stopped it after 11 minutes and
  ran the recorded sign-off from the start with them.

Release run
-----------

``make release`` on the same build once ``make signoff`` had ended, 10
jobs, 69 minutes (``r18/release.txt``):

.. code-block:: text

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* Every check passes under the release bars; ``rtl`` 7 of 7, ``record`` 17
  of 17 against ``runs/signoff.csv``.

Clock crossings
---------------

From R18's final reports (``r18/final_*.txt``), register paths only; a port
path between the clocks is the chip's to time through the Liberty model.

.. list-table:: Worst slack between the clocks in ``func`` (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``cfg_clk``, setup, hold
     - ``cfg_clk`` to ``core_clk``, setup, hold
     - ``cfg_clk`` late, early at most
   * - SS
     - 461.6, 71.3
     - 287.3, 39.4
     - 71.3, 39.4
   * - TT
     - 612.7, 48.0
     - 539.2, 27.2
     - 48.0, 27.2
   * - FF
     - 683.6, 33.8
     - 681.4, 10.2
     - 33.8, 10.2

* ``shift`` gives the same hold figures. The block therefore tolerates
  ``cfg_clk`` up to 33.8 ps after and 10.2 ps before ``core_clk`` at its
  pins (R17: 15.7 and 16.4 ps).
* Every final report gives the macro checks as timed: setup 55.0 ps at
  ``rate_banks[1].rate_bank/g_pair[1].low/macro/ren_in`` and hold 55.0 ps,
  against 50.0 ps each without the check derate (x1.100).

Own checks
----------

Run by the same make on R18's final database, all passing unless said:

* floorplan check (``r18/check_floorplan.txt``): 53.4% utilization, 21.5%
  SLVT, straps and landings 23.9% of M6 and of M7 track length, no supply
  short, every rail and strap piece with its via, no rail end more than
  3.6 um from a via of its net, and all 40 end straps joined to an M6 strap
  of their net;
* scan chain check and the shift simulation of all 16 chains (975 or 976
  flops, one lockup latch), the four-state reset simulation, the GDS layers
  (39,513,474 shapes on 41 layers, none above M7), the bump feed points
  written again from the final database;
* every hand-off view and its check, then each view's failing case;
* each check's failing case (``check-faults``) but one: no supply stack
  was removed, so the stack check's case has no input and make skips it;
* ``make power-split`` and its failing case.

``scripts/end_strap_table.tcl`` on R18's final database gives the table of
the integration notes unchanged.

``make model`` on commit bc9b360, whose models are those of the run, beside
the run's first hour: the message model 505,711 states in 23 s, the
pipeline model 7,085,720 states in 280 s of its 300 s time-out, and each of
the six broken variants fails. CI (``.ci/run``) on a clean clone of the
same commit with an empty ``HOME`` passed in 43 minutes beside the run.

Records
-------

``runs/route_r18.png`` is R18's final layout in the colours of R17, with
each bump pad outlined. ``r18/`` holds the stage summaries, final reports,
power split, floorplan check and the lines of the recorded sign-off and
the release run.
