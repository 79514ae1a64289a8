S1: the shallower credit loop to global route and routed
========================================================

Run R14 missed setup at SS by 15.4 ps on the scheduler's credit loop, and by
21.8 ps at global route. Commits 55ff657 and 8ceeb72 take logic out of the
loop (*Scheduler*, section Depth and size): 748.1 ps to 578.3 ps on the
worst loop path of ``tests/unit/scheduler/timing``. Run S1 takes commit
8ceeb72 to global route, to see what the change is worth with wires and a
clock tree.

How it ran
----------

* ``make global-route NUM_CORES=4 THREADS=4`` in a clean clone of the branch
  at commit 8ceeb72, with an empty build folder. The flow's scripts are
  those of R14; only the scheduler's RTL differs.
* The machine was shared, and the stages ran at 4 threads.
* Stage times: synthesis 15.6 min, floorplan, grid and scan 4.8, global
  placement 13.8, detailed placement and scan stitch 3.5, clock tree and its
  repairs 26.3, global route 30.0; 1 h 34 min in all.

The figures below are the stage summaries (``s1/``), and a session of our
own on each saved ``7_1_global_route`` database with global route
parasitics at SS (``load_stage``, ``estimate_parasitics -global_routing``,
``report_checks`` by endpoint and by unit). On R14's database that session
gives -21.9 ps, where the stage's summary gave -21.8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - S1
   * - Cells at synthesis
     - 122,174
     - 119,664
   * - Scheduler cells at synthesis
     - 17,105 (2,164.6 um2)
     - 16,343 (2,123.3 um2)
   * - SLVT cells at synthesis
     - 28.8%
     - 29.5%
   * - Setup at the clock tree repair (SS)
     - -6.2 ps, TNS -38.2 ps
     - +0.2 ps, TNS 0.0 ps
   * - Mask clock buffers; worst mask input and output slack after them
     - 37; -8.9 ps and -12.9 ps
     - 0; +85.5 ps and +85.5 ps
   * - Setup at global route (SS)
     - -21.8 ps, TNS -101.1 ps, 12 endpoints, all in the scheduler
     - -30.4 ps, TNS -731.0 ps, 46 endpoints, all in rate bank 1
   * - Worst scheduler endpoint at global route
     - -21.9 ps, ``residue_open[11]``
     - +47.3 ps, ``rate_eligible[125]``
   * - Worst path into the masks at global route
     - -21.9 ps, 23 cells, ``pointer_offset[3]`` to ``residue_open[11]``
     - +51.5 ps, 14 cells, ``residue_open[15]`` to ``residue_open[5]``
   * - Hold at global route
     - 10.0 ps
     - 10.1 ps
   * - Overflow, slew misses
     - none, 0
     - none, 0
   * - Cells placed at global route
     - 129,669
     - 124,818

The loop now has 51.5 ps to spare at global route, 73.4 ps more than in
R14, and needs no skewed mask clocks. Its data path is 970.2 ps, against
1,032.4 ps in R14: of the 170 ps that the logic gains unplaced, about 60 ps
reach the placed path, whose wires still span the core.

The block's worst path moved to rate bank 1's two-stage multiply,
``m1_scale_digits[6]`` to ``m2_word[37]``, 27 cells:

.. code-block:: text

   rate_banks[1].rate_bank/m2_word[37]$_DFF_P_/D     1381.6  1412.0  -30.4 (VIOLATED)
   rate_banks[1].rate_bank/m1_word[45]$_DFF_P_/D     1377.3  1406.2  -29.0 (VIOLATED)
   rate_banks[1].rate_bank/rate_update_eligible$_SDFF_PN0_/D  1378.3  1405.8  -27.5 (VIOLATED)

The rate banks' RTL is that of R14, where rate bank 1 had +42.9 ps at global
route and rate bank 0 +10.5 ps; in S1 rate bank 0 has +34.3 ps. Synthesis
of the unchanged units did not repeat R14's either: rate bank 0 has 13,618
cells against 14,602, rate bank 1 13,372 against 13,268, each tracker bank
3,184 or 3,185 against 3,373 or 3,374. The miss is therefore not the scheduler's, and the
multiply's margin of a few tens of picoseconds is within what synthesis and
placement move between runs.

Routed
------

A copy of S1's build, in a clone of the same commit, then ran ``make
build/flow/6_final.odb NUM_CORES=8 THREADS=8``: detailed route, the supply
stack step, the ECO and the final stage, on a shared machine. The ECO's own
summary (``s1/eco_summary.txt``), sessions with extracted parasitics at SS
and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - S1
   * - Detailed route
     - 2 markers, 2 supply stacks removed
     - 1 marker, 1 supply stack removed (``s1/detail_route_stacks.txt``)
   * - Setup routed, before the ECO (SS)
     - -33.1 ps, TNS -238.4 ps
     - +6.6 ps, TNS 0.0 ps
   * - Setup after the ECO (SS)
     - -15.4 ps after three rounds, 190 threshold swaps
     - +20.0 ps after one round, 9 threshold swaps
   * - Hold after the ECO
     - 5.1 ps
     - 4.3 ps
   * - Max slew misses
     - 0
     - 0

The block meets setup at SS with 20.0 ps on the ECO's own figures, 50.4 ps
better than at global route.

Not run
-------

The final reports, the own checks, the hand-off views and the sign-off were
not run on S1, so it has no sign-off figure. S1 has R14's grid, not the end
straps.
