R15: the shallower credit loop and the end straps through a whole run
=====================================================================

Run R15 takes main from synthesis to sign-off through make in a fresh clone,
with an empty build folder. It is the first whole run with the scheduler's
restructured grant tree (RTL of commits 55ff657 and 8ceeb72, bench check of
2e6a8cc), the grid's end
straps (commit 20611d2), the two merged registers under ``[[retimed]]``
(commit 46b7ca6) and the own checks beside the sign-off (commit 0119a24).

How it ran
----------

* ``make signoff THREADS=10`` started on commit 6864b2f, every stage at 10
  threads.
* The lock folder is linked beside the clone, outside the repository, so
  that the sign-off's ``lock`` check compares the limits.
* Stage times: synthesis 9 min, floorplan, grid and scan 3, global placement
  8, detailed placement and scan stitch 2, clock tree and its repairs 12,
  global route 18, detailed route 57, supply stack step 1, ECO 7, final and
  GDS 2; 1 h 58 min to the GDS. The sign-off took 56 min, with the own
  checks beside it.
* The first sign-off failed on ``slack`` only because the pending row for
  setup at SS had nothing left to fail under (``r15/signoff_first.txt``).
  Commit 914649a removes the row; the clone moved to it, and
  ``make signoff-run`` ran the sign-off again on the same build
  (``r15/signoff.txt``). No flow stage reads the pending list, so the build
  is the one that a clean clone of 914649a makes.
* The release run (``signoff run --release``, 6 jobs) ran beside the second
  sign-off on the same build (``r15/release.txt``).

Stages
------

.. code-block:: text

   synthesis         119,664 cells, 15,117 flops, 29.5% SLVT (S1's)
   detail placement  repair ends at +0.5 ps at SS
   scan stitch       16 chains of 944 or 945 flops, one lockup latch
   clock tree        far sinks: 3 registers moved (R14: 5)
   cts_setup (SS)    setup +0.8 ps, TNS 0.0 ps (R14: -5.7 ps)
   cts_repair        408 input and 634 output port buffers; setup +0.2 ps,
                     hold 15.0 ps
   global route      0 mask clock buffers (R14: 37); no overflow,
                     1,130,745 um; 228 buffers in 123 nets for the slew
                     margin; setup -43.3 ps, TNS -1,136.9 ps, all in rate
                     bank 1's multiply (R14: -21.8 ps in the scheduler);
                     27 hold buffers, hold 10.1 ps; 0 slew misses
   detailed route    44,850 markers at iteration 0, 0 after 28 iterations,
                     57 min at 10 threads, peak 21.9 GB; no supply stack
                     removed
   ECO               routed +4.8 ps, hold 6.1 ps, 0 slew misses; round 1:
                     cell swaps to +21.3 ps; 4 threshold swaps, all buffers
                     in rate bank 1; hold 6.1 ps

* Global route's worst paths run into ``m1_word`` and ``m2_word`` of rate
  bank 1, the multiply that S1 showed at -30.4 ps on the same RTL. Rate bank
  0, with the same RTL, is not among them. Detailed routing gained 48 ps
  there, as S1 gained 37 ps.
* The credit loop is not among the 33 failing ``core_clk`` endpoints that a
  session of ours on the global route database lists (placement
  parasitics), nor among the final report's five worst ``core_clk`` paths
  at SS; its own slack was not measured.
* The power split counts 3,785 hold buffers in the final database (R14:
  4,354).

Final reports
-------------

Our final reports on the final database, each mode and corner in a session
of its own (``r15/final_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst register clock pin slew (ps)
   * - ``func`` SS
     - 21.3
     - 14.7
     - 29.6
   * - ``func`` TT
     - 218.5
     - 10.3
     - 22.2
   * - ``func`` FF
     - 294.4
     - 6.3
     - 20.2
   * - ``shift`` SS
     - 4,921.1
     - 14.3
     - 29.6

Sign-off of R15
---------------

The lines are in ``r15/signoff.txt``; the first sign-off's are in
``r15/signoff_first.txt``. ``runs/signoff.csv`` holds R15's figures, as the
second recorded run wrote them.

.. code-block:: text

   first:   SIGNOFF FAIL rtg (not signed off): 25 passed; failed: slack; open: power, ir
   second:  SIGNOFF OPEN rtg (not signed off): 26 passed; open: power, ir

.. code-block:: text

   PASS  lock, size, structure, design, bench (16 of 16), grid, coverage,
         crossings, equiv, lvs, placement, gatesim (24 of 24), drc, macros,
         electrical (13 of 13), parasitics, slack (36 of 36), corners,
         mutants, rtl (7 of 7), exceptions, clocks (16 of 16), constrained,
         sdc (21 of 21), routing, goals
   OPEN  power        0 of 1: run: power.macro_mw: fakeregfile_128x64 must
                      be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1: the same

* ``slack``: setup +21.3 ps at SS, hold 6.3 ps at FF; 63,652 timed
  endpoints. In the first sign-off the 36 timing items passed and the
  pending row failed, since nothing failed under it.
* ``power`` and ``ir``. The locked limits set
  ``macro_mw.fakeregfile_128x64 = 0.0``, since the register file's Liberty
  already gives 4.98 mW a macro on the workload; the sign-off takes no zero
  addition and stops both checks, as in R14. Both rows start with ``tool:``
  in ``signoff/pending``. The per-instance table, written before the stop,
  gives 106.3 mW at TT (``make power-split``, ``r15/power_split.txt``):
  macros 59.8 mW (56.3%), sequential 17.4, clock network 16.7,
  combinational 12.4; each of the 12 macros at 4.98 mW, none under 3 mW.
* ``drc``: the deck ran on 90 of the die's 450 windows, as the sign-off
  draws them; 85,300 markers in 16 rules that stock blocks break too are not
  judged.
* ``mutants``: survivors 11, 26, 102, 105 and 110; 26 is R14's 25 on the
  same line of the scheduler.
* ``make model`` on commit 914649a passes (the message model 178,339 states,
  the pipeline model 2,343,168 states, each broken variant fails).

Release run
-----------

``signoff run signoff/rtg.toml --release`` (the recipe of ``make release``,
6 jobs) ran on the same build beside the second sign-off
(``r15/release.txt``):

.. code-block:: text

   SIGNOFF FAIL rtg (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

* Under the release bars nothing may be open, so ``power`` and ``ir`` stop
  as errors with the same message. Every other check passes, ``rtl`` 7 of 7
  and ``record`` 16 of 16 against ``runs/signoff.csv``.
* A first release run, started beside the first sign-off with the stale
  slack row, was stopped when that row was removed; it has no verdict.

IR
--

The sign-off has no IR figure for R15. Our probe (``scripts/ir_probe.tcl``)
on R15's final database, with R15's per-instance power (106.3 mW) and the
feed points of ``signoff/rtg.bumps.toml``:

.. list-table::
   :header-rows: 1

   * - Rail
     - R14, our probe, final database
     - R15, our probe, final database
   * - ``VDD``
     - 27.3 mV, 3.90% at (143.8, 34.3)
     - 19.3 mV, 2.75% at (174.9, 85.0)
   * - ``VSS``
     - 27.5 mV, 3.93% at (134.1, 34.0)
     - 19.6 mV, 2.81% at (175.7, 85.3)

* Both rails are under 3% in the probe. The worst points are in the packet
  builder's part of the middle band, where M7 runs at half pitch, as the
  probe on R14's final database with the grid drawn again predicted (2.76%
  and 2.70%). The channels beside the macros and the east edge are no
  longer the worst points.
* ``runs/ir_r15_vdd.png`` and ``runs/ir_r15_vss.png`` are the drop maps,
  drawn by ``scripts/ir_map.py`` in the colours of R14's.

Own checks
----------

Run by the same make on R15's final database, all passing:

* floorplan check (``r15/check_floorplan.txt``): 51.6% utilization, 21.9%
  SLVT, straps and landings 23.9% of M6 and of M7 track length, no supply
  short, every rail and strap piece with its via, no rail end more than
  3.6 um from a via of its net;
* scan chain check and the shift simulation of all 16 chains at three clock
  skews, the four-state reset simulation, the GDS layers (39,387,029 shapes
  on 41 layers, none above M7), the bump feed points written again from the
  final database;
* every hand-off view and its check, then each view's failing case;
* each check's failing case (``check-faults``);
* ``make power-split`` and its failing case, run by hand after the first
  sign-off, whose failure stopped the recipe before them, and again by the
  second ``make signoff-run``.

Records
-------

``runs/route_r15.png`` is R15's final layout in the colours of R12, with each
bump pad outlined, ``VDD`` black and ``VSS`` violet. ``r15/`` holds its
stage summaries, final reports, power split, the floorplan check and the
sign-off lines.
