R10 and R11: the mask copies, slew margin and register swaps
==============================================================

Run R10 took main from synthesis to sign-off through make in a fresh clone,
with an empty build folder and every stage at 10 threads. Run R11 is R10's
build folder copied, with the ECO stage and everything after it run again on
a later commit. R11 is the last whole sign-off.

R10
---

* Synthesis to detailed placement ran on commit 4b03028: one copy of the
  scheduler's credit masks per request group (commit 566af8d) and the slew
  and capacitance margin of the global route stage.
* The clone then moved to commit 3e08e20, and ``make global-route`` ran the
  global route stage again with the scheduler mask clock buffers. Earlier
  stages stood, since their scripts did not change.
* ``make signoff`` on commit 83e5ea7 ran the detailed route, the ECO, fill,
  the GDS, then the sign-off with ``--record`` beside the own checks and the
  hand-off views. Its first attempt stopped in the ECO apply session, which
  read the swap list as Tcl lists and lost the escaped brackets of two
  instance names (fixed in 83e5ea7).
* The sign-off was restarted once, a minute in, to read the pending rows of
  commit 2c70d45.

.. code-block:: text

   synthesis         121,145 cells, 15,312 flops, 8 clock gates, 18,510.5 um2,
                     SLVT 27.9% (R9: 121,276 cells, 15,252 flops)
   detail placement  setup at SS -94.7 ps over 103 endpoints to +0.1 ps
                     (R9: -114.7 to -29.8 ps)
   clock tree        far sinks: 4 registers moved, 2 leaf buffers added;
                     cfg_clk balanced to core_clk in 4 rounds
   cts_setup (SS)    -123.5 ps to -29.5 ps, TNS -438.5 ps (R9: -11.5 ps)
   cts_repair        660 input and 634 output port buffers; 7,031 hold
                     buffers (R9: 524, of larger delay cells; area +3.5%
                     against +3.1%); setup -29.9 ps, hold 15.0 ps
   global route      46 mask clock buffers; no overflow, 1,159,849 um;
                     setup -179.7 ps to -15.8 ps, 72 hold buffers, hold
                     10.0 ps, 0 slew misses with the 20% margin
   detailed route    34,364 markers at iteration 0, none after 12
                     iterations, 54.5 min at 10 threads, peak 22.8 GB; no
                     supply stack removed
   ECO               routed -15.2 ps; 89 threshold swaps to -1.9 ps, TNS
                     -2.9 ps; hold 4.4 ps; 0 slew misses
   final             618,093 fillers

* After the tree, every failing endpoint was a mask register's input. Their
  paths start at the scheduler's pointer and at the other masks, and end
  behind the buffer tree that carries each mask's next value to its 16
  copies. The masks of residues 1 and 3 missed at their inputs while their
  outputs had slack, and those of residues 0 and 2 the other way round. At
  placement parasitics on the cts_setup database, the mask clock buffers
  took the worst mask input from -29.5 to -8.5 ps and the worst output from
  -22.6 to -1.6 ps.
* The worst path at the end, ``scheduler/pointer_offset[2]`` to
  ``residue_open[51]``, ran from an LVT register through SLVT cells only into
  an LVT register, which the resizer's threshold swaps leave alone.

Sign-off of R10
---------------

The lines are in ``r10/signoff.txt``; stage summaries and final reports in
``r10/``.

.. code-block:: text

   slack        35 of 36; func setup at SS -1.855 ps over 2 endpoints,
                pointer_offset[2] to residue_open[51]; equal to our final
                report (-1.9 ps)
   clocks       14 of 16; one register clock pin at 114.4 ps at TT against
                60, tracker_banks[2].gbn/s2_word[14]
   electrical   13 of 13 (R9: 14 slew pins over)
   gatesim      22 of 22 (R9: the reaction run failed on both netlists)
   rtl          7 of 7 items
   bench        15 of 15, FIGURE cnp_cycles 9

* The register at 114.4 ps is the only one of 15,313 over the limit. The
  tree builder left it on ``clknet_2_2_0`` of the tracker bank 2 pipeline
  clock, a net that also drives nine leaf buffers over 16 fF of wire. The
  clock tree stage's far sink step took it for a leaf.

R11
---

R11 copied R10's build folder (all but the sign-off and hand-off folders)
into a clone of commit 605f34d, whose ECO stage also swaps the registers at
both ends of each failing path to SLVT. ``make gds`` at 4 threads reran the
ECO, its apply session, fill and the GDS; every earlier stage stood. ``make
signoff`` then ran on commit 3a6b789, which holds the pending rows for the
clock pin slew and the IR drop.

.. code-block:: text

   ECO               routed -15.2 ps; 89 threshold swaps and 3 register
                     swaps to +3.6 ps, TNS 0; hold 4.4 ps; 0 slew misses

Sign-off of R11
---------------

The lines are in ``r11/signoff.txt``; the ECO summary and final reports in
``r11/``. ``runs/signoff.csv`` holds R11's figures.

.. code-block:: text

   SIGNOFF OPEN rtg (not signed off): 25 passed; open: ir, clocks

.. code-block:: text

   slack        36 of 36 (R10: 35 of 36)
   clocks       14 of 16; the same register clock pin as R10, on its
                pending row
   ir           drop/VDD 10.37% (72.6 mV at macro_clock_buffer_4),
                drop/VSS 6.55% (45.9 mV at clkload343), on its pending row
   electrical   13 of 13
   gatesim      22 of 22
   rtl          7 of 7

* Our final report on R11 gives ``func`` setup 3.6, 212.7 and 271.0 ps and
  hold 10.9, 8.4 and 4.4 ps at SS, TT and FF.
* R11's own checks run in the same make after its sign-off and had not
  finished when this record was made; those of R10,
  whose final database differs from R11's in three registers' threshold,
  were finished by a second ``make -k signoff-own`` at 4 threads after
  R10's failed verdict had stopped them. On R10's final database the
  floorplan check (53.3% utilization, 20.5% SLVT), the scan chain check and
  shift simulation, the four-state reset simulation, the GDS layer check and
  every hand-off view's own check pass (the timing model within 2.0 ps of
  the flat block at SS). The views' bad-input cases had not all finished.
