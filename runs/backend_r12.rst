R12: the clock tree fix through a whole run
===========================================

Run R12 took main from synthesis to sign-off through make in a fresh clone,
with an empty build folder and every stage at 10 threads. It is the first
whole run with the clock tree stage that moves registers off nets that drive
leaf buffers (commit fa83dc5).

How it ran
----------

* ``make signoff NUM_CORES=10 THREADS=10`` started on commit feca0a6.
* Before its ECO stage the clone moved to commit f808789 (the ECO repeats
  cell and register swaps) and then to 700c26d (the clock pin slew row taken
  out of ``signoff/pending``). Earlier stages stood: no script they read
  changed.
* The ECO stopped in its second round: the resizer's threshold sequence had
  turned one hold buffer (``HB4xp67_ASAP7_75t_R``) into
  ``BUFx4_ASAP7_75t_SL``, and the stage's own check of the swap list
  refused it. Commit f77b517 puts such a change back after each round, and
  ``make signoff`` was started again on that commit. It ran the ECO and
  everything after it.
* The release run, ``signoff run signoff/rtg.toml --release``, ran on the same
  build beside the recorded one, at 5 jobs.

Stages
------

The synthesis, floorplan, placement and scan stitch databases are byte for
byte those of R10 (same RTL, scripts and thread count). The clock tree
database equals the one on which commit fa83dc5 was checked.

.. code-block:: text

   synthesis         121,145 cells, 15,312 flops (as R10)
   detail placement  setup at SS -94.7 ps to +0.1 ps (as R10)
   clock tree        far sinks: 6 registers moved, 2 of them off a net that
                     drives leaf buffers (R10: 4 moved, 2 left there);
                     2 leaf buffers added
   cts_setup (SS)    -123.5 ps to -29.5 ps, TNS -438.5 ps (as R10)
   cts_repair        660 input and 634 output port buffers; 7,034 hold
                     buffers (R10: 7,031); setup -29.9 ps, hold 15.0 ps
   global route      46 mask clock buffers; no overflow, 1,168,892 um;
                     setup -112.4 ps to -22.6 ps (R10: -15.8 ps), 64 hold
                     buffers, hold 10.1 ps, 0 slew misses
   detailed route    48,736 markers at iteration 0, none after 16
                     iterations, 64.4 min at 10 threads, peak 27.2 GB; no
                     supply stack removed
   ECO               routed -21.8 ps, hold 2.7 ps
                     round 1: cell swaps to -10.6 ps, 5 register swaps to
                     -5.2 ps; round 2: cell swaps to +6.1 ps, TNS 0;
                     228 threshold swaps in all, one other family change
                     put back in each round; hold 2.7 ps; 0 slew misses

* The worst paths after global route, detailed route and the first round of
  the ECO were the scheduler's credit loop again
  (``scheduler/residue_open[25]``). R10 closed it with one round (+3.6 ps);
  here the register swaps of round 1 left paths whose logic the first cell
  swaps had not touched, and the second round of cell swaps closed them.
* Every register clock pin is under 27 ps at TT on the routed database with
  the ECO's extracted parasitics (worst ``packet_builder/prbs_state[7]``,
  26.7 ps), measured before the sign-off: the row for clock pin slew was
  taken out of ``signoff/pending`` on that figure.

Sign-off of R12
---------------

The lines are in ``r12/signoff.txt``; stage summaries and final reports in
``r12/``. ``runs/signoff.csv`` holds R12's figures.

.. code-block:: text

   SIGNOFF OPEN rtg (not signed off): 26 passed; open: ir

.. code-block:: text

   slack        36 of 36; func setup at SS 6.1 ps, hold at FF 2.7 ps
   clocks       16 of 16 (R11: 14 of 16); worst register clock pin
                26.7 ps at TT, packet_builder/prbs_state[7]
   ir           drop/VDD 10.37% (72.6 mV at macro_clock_buffer_4),
                drop/VSS 6.53% (45.7 mV at place18960), on its pending row
   electrical   13 of 13
   gatesim      22 of 22
   rtl          7 of 7
   bench        15 of 15, FIGURE cnp_cycles 9
   power        143.0 mW at TT

* Our final report gives ``func`` setup 6.1, 212.4 and 270.9 ps and hold
  8.1, 6.0 and 2.7 ps at SS, TT and FF, equal to the sign-off's figures.
* The release run on the same build (``r12/release.txt``), with the pending
  list read as open: ``SIGNOFF FAIL rtg (not signed off): 27 passed;
  failed: ir``. Its ``record`` check passes 17 of 17 against R12's
  ``runs/signoff.csv``.
* The own checks ran in the same make on R12's final database and all
  passed: the floorplan check (53.3% utilization, 20.6% SLVT, straps 21.7%
  of M6 and 19.9% of M7 tracks, keep-out clear), the scan chain check and
  the shift simulation of all 16 chains, the four-state reset simulation,
  the GDS layer check, the bump feed points written again from the final
  database, and every hand-off view's own check (the timing model within
  2.0 ps of the flat block at SS). Each check and each view's check also
  failed on its bad input.
