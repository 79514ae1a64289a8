R14: the fixed grid through a whole run
=======================================

Run R14 takes main from synthesis to sign-off through make in a fresh clone,
with an empty build folder and every stage at 12 threads. It carries the
three IR attempts of *Static IR drop: attempts after run R12* with the grid
faults of R13 fixed (stale supply pins removed, removed stacks taken with
their pieces), and a slew margin of 35% in the first repair on global route
wires.

How it ran
----------

* ``make signoff NUM_CORES=12 THREADS=12`` started on commit 642e1fb.
* During global placement the clone moved to commit d67db63 (the slew
  margin in ``flow/global_route.tcl``), and during the clock tree repair to
  commit 346b4f4 (the tiled ``supply_shorts`` rule of the floorplan check).
  Neither changes a script that an earlier stage had read, and the content
  stamps ran no stage again, so the run is the one that a clean clone of
  346b4f4 makes.
* The lock folder is linked beside the clone, outside the repository, so
  that the sign-off's ``lock`` check compares the limits.
* Stage times: synthesis 12 min, global placement 18, clock tree and its
  repairs 46, global route 57, detailed route 66, ECO 23, final and GDS 2.

Stages
------

.. code-block:: text

   synthesis         122,174 cells, 15,064 flops, 28.8% SLVT (as R13)
   detail placement  setup at SS -51.2 ps to +0.2 ps (R13: -79.5 to +0.4)
   scan stitch       16 chains of 941 or 942 flops, one lockup latch
   clock tree        far sinks: 5 registers moved (R13: 1)
   cts_setup (SS)    setup -5.7 ps, TNS -28.4 ps (R13: +0.1 ps)
   cts_repair        413 input and 634 output port buffers; 1,269 hold
                     buffers (R13: 1,343); setup -6.2 ps, hold 15.0 ps
   global route      37 mask clock buffers; no overflow, 1,192,724 um;
                     424 buffers in 217 nets for the slew margin; setup
                     -21.8 ps, TNS -101.1 ps (R13: -30.7 ps); 65 hold
                     buffers, hold 10.0 ps; 0 slew misses
   detailed route    45,520 markers at iteration 0, 2 after 57 iterations
                     (M3 spacing between a signal and a VSS stack), 59.4 min
                     at 12 threads, peak 23.9 GB; both stacks removed with
                     their pieces, both markers gone
   ECO               routed -33.1 ps, hold 5.1 ps, 0 slew misses
                     round 1: cell swaps to -30.9 ps, 17 register swaps to
                     -20.5 ps; round 2: -18.2 ps, 1 register swap to
                     -17.6 ps; round 3: -15.4 ps, TNS -42.0 ps; 190
                     threshold swaps; hold 5.1 ps; 0 slew misses

* The slew margin cleared the FF slew misses of R13: the ECO's extracted
  parasitics show none at SS or FF.
* The worst paths after global route, detailed route and the ECO are the
  scheduler's credit loop again: ``scheduler/pointer_offset[2]`` to
  ``scheduler/residue_open[11]``, with the capture clock at 268.8 ps against
  the launch clock's 313.5 ps at SS. The loop is a single-cycle path from
  the 64 mask registers through the 512 requests and the grant tree back to
  the masks. Its registers and logic spread over 170 um of the core's
  width (odd residues east, even residues west, as their request groups
  lie), and its worst path crosses the core three times. Every cell on it
  is SLVT after the ECO, so threshold swaps can take it no further.

Final reports
-------------

Our final reports on the final database, each mode and corner in a session
of its own (``r14/final_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst register clock pin slew (ps)
   * - ``func`` SS
     - -15.4
     - 13.2
     - 53.2
   * - ``func`` TT
     - 228.6
     - 11.0
     - 44.0
   * - ``func`` FF
     - 300.1
     - 5.1
     - 39.7
   * - ``shift`` SS
     - 4,924.1
     - 20.4
     - 53.2

Sign-off of R14
---------------

The lines are in ``r14/signoff.txt``. ``runs/signoff.csv`` holds R14's
figures, as the recorded run wrote them.

.. code-block:: text

   SIGNOFF FAIL rtg (not signed off): 25 passed; failed: power, ir, slack

.. code-block:: text

   PASS  lock, size, structure, design, bench (16 of 16), crossings,
         coverage, equiv, placement, grid, lvs, macros, gatesim (24 of 24),
         drc, mutants, electrical (13 of 13), parasitics, corners, rtl,
         exceptions, clocks (16 of 16), constrained, sdc, routing, goals
   FAIL  slack        35 of 36: setup/func/SS -15.4 ps, 6 of 31,086
                      endpoints, 42 ps in all; hold at FF 5.1 ps
   ERROR power        0 of 1: run: power.macro_mw: fakeregfile_128x64 must
                      be a macro of the layout, with a power above zero
   ERROR ir           0 of 1: the same

* ``power`` and ``ir``. The locked limits set
  ``macro_mw.fakeregfile_128x64 = 0.0``, since the register file's Liberty
  already gives 4.98 mW a macro on the workload; the sign-off takes no zero
  addition and stops both checks. The limit is the specification's and the
  project cannot override it, so both rows start with ``tool:`` in
  ``signoff/pending``. The per-instance table, written before the stop,
  gives 106.2 mW at TT (``make power-split``): macros 59.8 mW (56.3%),
  sequential 17.4, clock network 16.7, combinational 12.4; each of the 12
  macros at 4.98 mW, none under 3 mW.
* ``slack``. The credit loop, as in R12 and R13 (see Stages). R12 met it at
  +6.1 ps on the same RTL; R13 and R14 miss by 15.1 and 15.4 ps, each with
  its own placement, and the ECO's threshold swaps stop at the same place.
* The release run on the same build (``r14/release.txt``, 4 jobs, started
  beside the recorded run) was stopped before its last five checks and its
  verdict. Its ``rtl`` check fails 5 of 6 under the release bars: 67
  registers' next states differ, all through two registers that synthesis
  merged, ``m1_alpha_digits[17]`` of the RTL and ``pair_select_d[0]`` of the
  netlist in each rate bank. The recorded run's ``rtl`` passes 7 of 7.

IR
--

The sign-off has no IR figure for R14. Our probe (``scripts/ir_probe.tcl``)
on R14's final database, with R14's per-instance power and the feed points
of ``signoff/rtg.bumps.toml``:

.. list-table::
   :header-rows: 1

   * - Rail
     - R12, sign-off ``ir``, 40 um array, 143.0 mW
     - R14, our probe, final database, 106.2 mW
   * - ``VDD``
     - 72.6 mV, 10.37% at (146.6, 173.6)
     - 27.3 mV, 3.90% at (143.8, 34.3)
   * - ``VSS``
     - 45.7 mV, 6.53% at (113.1, 5.4)
     - 27.5 mV, 3.93% at (134.1, 34.0)

* Both rails miss 3%, at points only. Of the 743,227 supply pins in the
  solve, 99 on ``VDD`` and 107 on ``VSS`` lie over 3%. Every ``VSS`` pin and
  71 ``VDD`` pins lie in the 14 um channels of the macro pairs near the ends
  of the macro rows (x 130 to 145 um at y 30 and y 170, and x 75 on
  ``VSS``), the other 28 ``VDD`` pins at the core's east edge (x 243 to
  245 um). The packet builder's part of the middle band, where M7 runs at
  half pitch, reaches 2.8%. Cause and fix are in *Static IR drop: attempts
  after run R12*, section Attempt 4.
* The placed probe of R13 (2.15% and 2.07%) spread the clock tree's power
  over the flip-flops; on the final database the tree's buffers, 16.7 mW in
  all, draw where they sit.
* ``runs/ir_r14_vdd.png`` and ``runs/ir_r14_vss.png`` are the drop maps,
  drawn by ``scripts/ir_map.py``: dark blue at no drop, red at 3%, white
  above; pads outlined, the drawn net's in black.

Own checks
----------

Run by the same make on R14's final database, all passing:

* floorplan check (``r14/check_floorplan.txt``): 52.8% utilization, 21.5%
  SLVT, straps and landings 23.9% of M6 and 22.6% of M7 track length, the
  bump map, landings and channels, no supply short, every rail and strap
  piece with its via;
* scan chain check and the shift simulation of all 16 chains at three clock
  skews, the four-state reset simulation, the GDS layers, the bump feed
  points written again from the final database;
* ``make power-split`` and its failing case;
* each check's failing case (``check-faults``).

The hand-off LEF abstract stopped: it still placed the supply pins under the
40 um array. After the make the clone moved to commit 26e939b (the abstract
on the bump map, commit ceb38ac, and the pin table written again from R14),
and ``make handoff`` built the LEF and ran every view's check, which passed.

Records
-------

``runs/route_r14.png`` is R14's final layout in the colours of R12, with each
bump pad outlined, ``VDD`` black and ``VSS`` violet. ``r14/`` holds its
stage summaries, final reports and the sign-off lines.
