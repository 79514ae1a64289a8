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

Sign-off power and IR on R15's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the limits left ``[power]`` out, we ran ``signoff run signoff/rtg.toml
--only power,ir`` with signoff 1.6d on R15's build, in a folder of its own
(lines in ``r15/power_ir.txt``). Both pass, in 18 minutes at 4 jobs:

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off ``ir`` on R15
     - Our probe on R15
   * - ``VDD``
     - 19.3 mV, 2.751% at ``clkbuf_0_packet_builder/beat_clock`` (174.852, 85.05)
     - 19.3 mV, 2.75% at (174.9, 85.0)
   * - ``VSS``
     - 19.6 mV, 2.806% at ``packet_builder/place15425`` (175.581, 85.32)
     - 19.6 mV, 2.81% at (175.7, 85.3)

* ``power`` gives 106.26 mW at TT on the workload: macros 59.80, sequential
  17.42, clock network 16.69, combinational 12.35 (internal 90.32, switching
  13.96, leakage 1.99).
* The probe's figures equal the sign-off's at each rail's worst point. The
  margin to 3% is 0.19 points on ``VSS``, more than the 0.1 point below which
  we would have changed the grid before the next whole run.

Rate bank 1's multiply
----------------------

At global route the worst setup paths were rate bank 1's multiply, -43.3 ps
at SS, while rate bank 0's, from the same RTL, ended at +0.6 ps. We compared
the two banks on R15's databases with probes of our own (fan-in cones of the
128 ``m1_word`` and 128 ``m2_word`` registers of each bank, and the same
register pairs timed in both). Of the 47 failing endpoints at global route, 43
are bank 1's ``m1_word`` and ``m2_word`` bits 55 to 34, the
``cycles_per_byte`` field. Two causes add up:

* Synthesis maps each bank as a module of its own, and ABC gives them
  different netlists (13,618 cells in bank 0, 13,372 in bank 1; the same
  3,936 cells before mapping). With no wires, bank 1 is 36 to 63 ps slower
  on each of eight register pairs timed in both banks. Trial S1's build has
  the same two netlists.
* Placement puts 80% of bank 1's ``cycles_per_byte`` product (1,651 of 2,071
  cells) in the register gap east of its second macro pair, 61 um from its
  ``m1_scale_digits`` registers; bank 0's product sits 21 um from them. South
  of bank 1 lie the packet builder, the state port and ``rtg_regs``, so bank
  1 fills the free space of the macro row instead.

.. list-table:: ``m1_scale_digits[6]`` to ``m1_word[47]``, slack at SS (ps)
   :header-rows: 1

   * - Database, parasitics
     - Bank 0
     - Bank 1
     - Bank 1 lost at this step
   * - ``4_scan``, no wires
     - 218.7
     - 168.0
     - 50.7 (netlist)
   * - ``5_2_detail_place``, placement
     - 116.1
     - 34.2
     - 31.4 (placed wires)
   * - ``6_3_cts_repair``, placement
     - 88.9
     - 2.0
     - 5.0 (clock tree)
   * - ``7_1_global_route``, placement
     - 104.5
     - -0.4
     - 18.0 (route stage repair)
   * - ``7_1_global_route``, global route
     - 70.9
     - -43.3
     - 9.3 (route parasitics)

* No line of the floorplan or placement scripts treats the two banks
  differently: one macro call places the pairs, density and padding are
  global, and the only placement blockage is the keep-out.
* A change in the floorplan stage that keeps bank 1 out of the register gap
  (a partial blockage there, or ``rtg_regs`` placed there as the floorplan
  note plans) is a candidate. It would push cells into the packet builder's
  band, and place trial P5 showed a region lengthening another loop, so it
  needs a trial of its own. We did not change the scripts for the next run.
* Not explained: why the placer puts the product east of the second pair
  rather than beside its inputs, and why the route stage's repair log ends at
  -21.4 ps while its summary reports -43.3 ps.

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
