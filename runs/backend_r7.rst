R7: R6's misses fixed at their causes, synthesis to sign-off
=============================================================

A trial of the fixes for R6's misses, from synthesis to a whole sign-off run.
It is not the closure run: the flow ran through make in a clean clone, but in
two parts, and the sign-off ran by hand beside the own checks.

* Synthesis to scan stitch: ``make eco`` in a clean clone of commit 70521a2,
  8 threads, with an empty build folder.
* Clock tree onwards: the same clone and make, after the clustering setting
  of 70521a2 made the tree worse (below); ``flow/cts.tcl`` and
  ``flow/cts_far_sinks.tcl`` of commit 27d35e5 were copied in and the tree
  stage ran again. Then ``make final gds``.
* Sign-off: ``signoff run signoff/rtg.toml --record -j 12`` from a clean clone
  of commit 45c658a over R7's build folder. The final reports and the own
  checks ran by make in that clone, with the databases marked old (``-o``).

Run R8, a ``make signoff`` from a clean clone of commit 27d35e5, repeated R7
stage for stage (same netlist, same clock tree and repair summaries, same
global route) and was stopped after global route, so that R7's detailed
route had the memory to itself. Synthesis since R7 keeps one flop per RTL
register, so R8 will not be resumed.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - R6
     - Cause
     - Fix
     - R7
   * - ``gatesim`` resets
     - fail on both netlists from random starts
     - B and R valids kept their start value until ``reset_regs``
     - ``rtg_regs`` withdraws them while ``reset_pending`` (commit 0b47141)
     - resets pass on both netlists from every start; only the new reaction run fails (B-6)
   * - ``electrical`` slew
     - 5 pins, up to 443 ps, one tie net
     - one tie cell drove two constant ports and 10 gates; port nets kept
       from repair
     - a tie cell for every constant load and port after ``remove_buffers``
       (914 ties from 23)
     - capacitance passes; slew fails on 9 other pins behind hold buffers (354.5 ps)
   * - ``clocks`` slew
     - 68.8 ps at TT on one register clock pin
     - a gated tracker leaf buffer drove a register 56 um away
     - registers more than 30 um from their leaf buffer move to a nearer
       leaf of the same clock root, or to a copy of their buffer (3 moved,
       1 added; longest 51.5 um to 29.8 um)
     - passes, 16 of 16; worst register clock pin 46.9 / 37.8 / 33.7 ps at SS / TT / FF
   * - ``rtl``
     - 9,815 of 14,781 next states unproved
     - reset branches merged, state recoded
     - branch registers as kept modules, no state recoding
     - outputs pass; 2,387 of 14,922 next states and 92 macro inputs unproved (merged registers)
   * - ``ir``
     - 2.55% VDD, 2.91% VSS, fed over whole straps
     - the feed points were not the bump pads
     - the check is fed at the M7 strap points under each pad
     - 10.19% VDD, 6.54% VSS, fed at the pads

Stages
------

.. code-block:: text

   synthesis         121,376 cells, 15,106 flops, 18,526 um2; rtg_control keeps
                     14 branch registers and 3 state flops
   global placement  914 tie cells (126 TIELO, 788 TIEHI) from 23
   clock tree        far sinks: 3 moved, 1 leaf buffer added, longest register
                     to leaf buffer 51.5 um to 29.8 um
   cts_setup (SS)    -91.5 ps over 123 endpoints to 0.0 ps; 72 resized, 51 buffers
   cts_repair        661 input and 634 output port buffers; 34 hold buffers
                     (R6: 1,681); setup -0.3 ps, hold 13.6 ps
   global route      no overflow, 1,175,212 um; setup -121.7 ps over 341
                     endpoints before repair, 0.0 after; hold 10.0 ps
   detailed route    48,023 markers at iteration 0, 3 after 60 iterations,
                     1 h 43 min at 8 threads, peak 22 GB
   ECO               setup -1.5 ps to +21.0 ps with 44 threshold swaps; hold
                     3.5 ps; 9 pins over the slew limit
   final             633,175 fillers

* The first clock tree of this run, with leaf clusters limited to 20 sinks
  within 30 um, built 645 leaves on the register tree where the builder's own
  choice builds 1,531, and raised the estimated clock pin slew at TT on a
  probe of R6's placement: ten pins at 41 to 43 ps against 23. The builder's
  clustering is back, and the far-sink pass fixes the outlier: on R7's tree
  the worst register clock pin is estimated at 23.2 ps at TT (R6: 44.8).
* Hold repair after the tree needed 34 buffers, against R6's 1,681.
* The detailed route left 3 M3 spacing markers, each between a signal wire
  (``net18248``, ``net18343``, ``net18407``, repair buffer nets) and a ``VSS``
  via stack. A repair on the routed database, with those three wires
  removed and routed again, stopped with DRT-1231 on a pin of an untouched
  net.
* The ECO's 9 slew misses (up to 354.5 ps at SS) lie behind hold buffers
  added after the global route stage's ``repair_design``; that stage now
  repairs slew again after hold (commit 2b7d21d).

Sign-off
--------

The whole run took 73 minutes at 12 jobs. Its verdict is SIGNOFF FAIL: 18
checks pass, electrical and goals fail, and bench, coverage, mutants,
gatesim, rtl, routing and ir are open on rows of ``signoff/pending``. The
lines are in ``r7/signoff.txt``.

.. code-block:: text

   slack        36 of 36; func setup WNS 21.0 ps, hold WNS 3.5 ps
   electrical   slew/func/SS and slew/shift/SS: 9 pins over, worst 354.5 ps
   clocks       16 of 16
   rtl          registers: 2,387 of 14,922 next states differ; macros: 92 of
                1,752 inputs; outputs pass
   ir           drop/VDD 10.192% (71.3 mV at 156.4, 174.2 um)
                drop/VSS 6.540% (45.8 mV at 122.5, 19.4 um)
   routing      3 Metal_Spacing markers on M3, the router's three
   goals        die_area_um2 44,149 against at most 43,882;
                bench_cnp_cycles not measured (its run fails)
   power        142.4 mW at TT (106.4 mW of cells, 3 mW added to each macro)

* The die grew because the floorplan stage sized the outline afresh from
  R7's netlist (core 243.432 x 173.880 um). It now keeps the outline of the
  RTL freeze (commit 668ac80).
* The own checks on R7's final database: floorplan check, scan chain check,
  scan shift simulation, four-state reset, GDS layers and the bump feed
  points all pass. The bad-input cases of the GDS layers, the scan chain
  and the floorplan checks fail as they must; the feed points' case was not
  reached on R7 (it fails on R6's database). The hand-off views were not
  built from R7.
* While the own checks ran, a recursive make inside ``make checks`` did not
  take the ``-o`` flags, judged R7's synthesis out of date against the new
  canonicalize hook and synthesized again into R7's build folder, through
  scan insertion, before we stopped it. The sign-off had read the
  synthesized netlist before then, and R7's databases from global placement
  on were not touched, but R7's build folder is no longer one consistent run.

