R13: the new bump map, landings and grid through a whole run
=============================================================

Run R13 takes main from synthesis to sign-off through make in a fresh clone,
with an empty build folder and every stage at 10 threads. It is the first
whole run with the 28.3 um chessboard of pads, the own-net landings with
their flank straps, the denser M6 over the macro rows and the halved M7 in
the middle band (attempts 1 and 2 of *Static IR drop: attempts after run
R12*), the RX pin registers cut to the bits that the parser reads and the
clock tree repair's M5 clock wires (attempt 3).

How it ran
----------

* ``make signoff NUM_CORES=10 THREADS=10`` started on commit b703571.
* After the global route the clone moved to commit a8c319f: the bench's
  tests for R12's surviving mutants, the power split after the sign-off run,
  records and notes. No script of a flow stage changed, so no stage ran
  again.
* The sign-off run was stopped about 23 minutes in, before its ``power``,
  ``ir``, ``rtl``, ``routing``, ``clocks`` and timing-constraint checks had
  reported, to free the machine for CI; the lines below are those it had
  printed. R13 is a trial: four of its misses come
  from faults of the new grid and of the stack removal, fixed since on main,
  so it cannot be the run that counts.
* The lock folder is linked beside the clone, outside the repository, so
  that the sign-off's ``lock`` check compares the limits.

Stages
------

.. code-block:: text

   synthesis         122,174 cells, 15,064 flops (R12: 121,145 and 15,312)
   grid              52 pads, 26 of each net; 100 flank straps; M6 and M7
                     straps and landings 23.9% and 22.6% of track length
   detail placement  setup at SS -79.5 ps to +0.4 ps
   scan stitch       16 chains of 941 or 942 flops, one lockup latch
   clock tree        far sinks: 1 register moved off a leaf net
   cts_setup (SS)    setup +0.1 ps, TNS 0 (R12: -29.5 ps)
   cts_repair        412 input and 634 output port buffers (the 248 unread
                     RX inputs have none); 1,343 hold buffers (R12: 7,034);
                     setup -0.1 ps, hold 15.0 ps; core_clk mean arrival at
                     FF 192.7 ps (R12's repair saw 261 ps)
   global route      no overflow, 1,202,613 um (R12: 1,168,892 um); M7 at
                     2.4% of its resource; setup -171.5 ps to -30.7 ps,
                     TNS -343.8 ps (R12: -22.6 ps); hold 10.3 ps; 20 mask
                     clock buffers; 0 slew misses
   detailed route    50,689 markers at iteration 0, 1 after its last
                     iteration (M3 spacing between a signal and a VSS stack
                     at (90.4, 84.8)), 60.6 min at 10 threads, peak 32.3 GB;
                     that stack removed, its marker gone
   ECO               routed -27.9 ps, hold 3.3 ps, 8 slew misses
                     round 1: cell swaps to -25.5 ps, 22 register swaps to
                     -19.2 ps; round 2: -17.5 ps, 1 register swap to
                     -15.3 ps; round 3: -15.1 ps, TNS -68.9 ps; 241
                     threshold swaps; hold 3.3 ps; 8 slew misses

Sign-off of R13, as far as it had run
-------------------------------------

.. code-block:: text

   PASS  lock, size, structure, design, bench (16 of 16), crossings,
         coverage, equiv, placement, parasitics, macros, corners, mutants
   FAIL  lvs          6 of 7: shorts, VDD to VSS
   FAIL  grid         6 of 7: connected/VSS, 3 shapes cut off at (90.1, 84.8)
   FAIL  drc          3 of 4: rule M7.S.2, 4 markers at (93.96, 45.59 to 45.66)
   FAIL  electrical   11 of 13: slew at FF in func and shift, 8 pins over,
                      worst rate_banks[0].rate_bank/g_pair[1].low/_556_/A1
                      0.321 ns against 0.32
   FAIL  slack        35 of 36: func setup at SS -15.1 ps

Own checks on the final database, run by the same make: GDS layers (none on
V7 to M9) and the scan chain check (16 chains of 941 or 942 flops, one
lockup latch) pass.

What each miss comes from
-------------------------

* ``lvs`` shorts. pdngen made each net's block pin from its whole straps. The
  pins stayed while the grid stage cut the other net's straps under each
  pad, and the later pdngen passes, which join M6 to M7 and M1 to the flank
  straps, took the stale pin shapes as wires: they put the cut net's vias
  under the landings of 26 pads. The nets are apart in the database, so
  ``check_power_grid`` and the IR probe saw nothing; a trace of the layout
  does. Fixed in commit 64043ef, which removes the pins before those passes;
  the floorplan check's new ``supply_shorts`` rule finds no touching VDD and
  VSS shapes on the fixed grid, and fails on R13's final database.
* ``grid``. The detailed route stage removed the VSS stack under the last
  router marker by its vias alone; the stack's M2, M5 and M6 pieces were
  left joined to nothing. Fixed in commit ade103f: the stage removes a
  stack's pieces with its vias and runs ``check_power_grid`` on both nets.
  On R13's routed database the fixed removal takes 9 shapes and VSS passes.
* ``drc`` M7.S.2, at the foot of a landing of pad row 1. The markers lie at
  the end of a cut strap under the landing, where the stale-pin vias of the
  first miss sat; we expect the fix of that miss to clear them, and the next
  run must show it.
* ``electrical``. Eight inputs in the wrapper of one rate-bank macro see
  0.321 ns at FF against 0.32 ns after routing; global route had none. Open.
* ``slack``. The scheduler's credit loop
  (``scheduler/pointer_offset[0]`` to ``scheduler/residue_open[43]``) misses
  by 15.1 ps at SS: the capture register's clock arrives 54 ps before the
  launch register's (255.7 against 309.7 ps). R12 came out of routing at
  -21.8 ps on the same loop and the ECO closed it; here three rounds stop at
  -15.1 ps. Open.

IR
--

The sign-off's ``ir`` had not run when this record was written. On R13's
own detailed placement the IR probe gave 2.15% on ``VDD`` and 2.07% on
``VSS`` (*Static IR drop: attempts after run R12*, probe P5). On the final
database with R12's per-instance table matched by name (101.4 mW of it,
without spreading the rest), the probe gave 29.6 mV (4.23%) on ``VDD`` in the
channel of the south pair at x 143.8 um; the clock tree and hold buffer names
of R12 fall on other cells in R13, so that figure is not a fair estimate. The
``VSS`` probe on the final database stops on the cut-off stack pieces above.

Records
-------

``runs/route_r13.png`` is R13's final layout in the colours of R12, with each
bump pad outlined, ``VDD`` black and ``VSS`` violet. ``r13/`` holds its stage
summaries and the sign-off lines it printed.
