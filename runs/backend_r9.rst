R9: the first whole run from a clean checkout
=============================================

Run R9 took main from synthesis to sign-off through make in a fresh clone,
with an empty build folder and every stage at 10 threads. It is the first
run of the canonicalizing synthesis (one flop per RTL register), the frozen
outline and the slew repair after hold.

* Synthesis to global route: ``make global-route NUM_CORES=10 THREADS=10``
  in a clean clone of commit 1940935.
* Detailed route onwards: the same clone advanced to commit e15a26b, which
  changes only the detailed route stage (the supply stack removal) and the
  sign-off rule of the Makefile, so the stages before it stand as a clean
  run of e15a26b would make them. Then ``make -j2 signoff NUM_CORES=10
  THREADS=10``.
* That make built the final database and GDS, then started the final
  reports ahead of the sign-off. We stopped it and ran its two halves side
  by side in the same clone: ``make signoff-run`` (the sign-off with
  ``--record``) and ``make reports-final checks check-faults handoff
  handoff-faults``.

Stages
------

.. code-block:: text

   synthesis         121,276 cells, 15,252 flops, 8 clock gates, 18,527.7 um2,
                     SLVT 28.8% (commit 1940935)
   floorplan         frozen outline: core 242.676 x 173.340 um, die
                     246.996 x 177.660 um
   global placement  919 tie cells (126 TIELO, 793 TIEHI)
   detail placement  setup at SS -114.7 ps over 161 endpoints to -29.8 ps over
                     11 (R7: no violation at this stage)
   clock tree        far sinks: 7 registers moved, 1 leaf buffer added, longest
                     register to leaf buffer 56.7 um to 29.8 um
   cts_setup (SS)    -11.5 ps, TNS -30.3 ps (R7: 0.0)
   cts_repair        658 input and 634 output port buffers; 524 hold buffers
                     (R7: 34); setup -12.1 ps, hold 13.0 ps
   global route      no overflow, 1,171,967 um; 51 hold buffers, then slew
                     repair: 0 slew misses; setup -8.0 ps, hold 10.2 ps
   detailed route    48,968 markers at iteration 0, none after 49
                     iterations, 67 min at 10 threads, peak 25.8 GB; no
                     supply stack removed
   ECO               setup -13.1 ps to -6.2 ps with 133 threshold swaps; hold
                     4.1 ps; 14 slew misses at the flow's extraction
   final             619,175 fillers

* Setup is short from detailed placement on, where R7 had no violation at
  that stage, and repair stops 6 to 30 ps short at every later stage. The
  worst endpoints are in the scheduler's grant path (``residue_open`` to
  ``send_qp`` and ``track_send_qp``). The synthesis that keeps one flop per
  RTL register and the frozen outline (0.6% less core area than R7's) are
  the only changes ahead of placement since R7; we have not yet traced
  which of them lengthens this path.
* The worst path at SS in our final report, ``scheduler/residue_open[3]`` to
  ``scheduler/send_qp[9]``, loses 45 ps to the clock tree: its launch flop is
  clocked at 323.1 ps and its capture flop at 277.7 ps. The core_clk
  register clock pins span 272.4 to 352.7 ps.
* The detailed route ended with no marker (R7: 3), so the stack removal and
  its check ran on nothing; its bad-input case reports that it was skipped.

Sign-off
--------

``make signoff-run`` took 58 minutes at 10 jobs. Its verdict is SIGNOFF
FAIL: 17 checks pass; rtl, routing and slack fail; bench, coverage,
mutants, gatesim, ir, electrical and goals are open on rows of
``signoff/pending``. The lines are in ``r9/signoff.txt``, the stage summaries
and final reports in ``r9/``.

.. code-block:: text

   slack        35 of 36; func setup at SS -6.2 ps over 4 endpoints,
                residue_open[3] to send_qp[9]; hold WNS 4.1 ps
   electrical   slew/func/SS and slew/shift/SS: 14 pins over, worst 367 ps at
                packet_builder/place18583/A
   clocks       16 of 16
   rtl          registers, macros and outputs all pass; fails only on the two
                pending rows left from R7; 48 of 47,402 compare points rest on
                20,000 random cycles
   routing      every item passes; fails only on the pending row left from R7
   ir           drop/VDD 10.45% (73.2 mV at 146.6, 173.6 um)
                drop/VSS 6.49% (45.5 mV at 97.9, 18.7 um)
   gatesim      20 of 22; test=reaction fails on both netlists (10 cycles)
   goals        die_area_um2 43,881.3 passes; bench_cnp_cycles has no figure
   power        142.8 mW at TT

* The sign-off equals our final report on setup at SS to 0.1 ps (-6.162
  against -6.2 ps).
* The 14 slew misses are new against R7's stage order: the global route
  stage's repair now runs after hold and left none on estimated wires, so
  they come from the detailed route's wires. The ECO stage swaps thresholds
  only and cannot resize.

Own checks and hand-off views
-----------------------------

Run by ``make reports-final checks check-faults handoff handoff-faults``
in R9's clone, beside the sign-off:

* Floorplan check on the final database: passes (utilization 53.2% of the
  free core area, SLVT 21.1%, straps 21.7% of M6 and 19.9% of M7 tracks,
  keep-out clear). Scan chain check, shift simulation of all 16 chains,
  four-state reset simulation and GDS layers: pass. The bump feed points
  written from the final database equal ``signoff/rtg.bumps.toml``.
* Bad-input cases: the GDS layers, scan chain, floorplan and feed point
  checks each fail on theirs; the supply stack check has no case in R9,
  since nothing was removed.
* Hand-off views from R9's final database (``make handoff``): GDS, LEF
  abstract, netlists with and without physical cells, scan chain order,
  pin order, SPEF at SS, TT and FF, SDC for ``func`` and ``shift``, and the
  Liberty models at SS, TT and FF. Every view's own check passes. The timing
  model against the flat block at SS is within 2.0 ps for every port group
  with no port drivers (worst 1.73 ps, ``scan_out`` hold), and within the
  stated tolerance with the SDC's drivers. The models list 634
  clock-to-output arcs each; leakage is 3,841.1, 1,876.5 and 1,752.6 uW at
  SS, TT and FF, of which the 12 macros' typical-only view gives 1,546.8 uW.
* ``make handoff-faults``: each view's check fails on its bad input (M8 in
  the GDS, the LEF, the netlists' ports, the pin order, a dropped SPEF net,
  the SDCs, and a timing model written with the port drivers).
