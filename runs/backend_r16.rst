R16: release 1.2, power and IR signed off
=========================================

Run R16 takes main from synthesis to sign-off through make in a fresh clone,
with an empty build folder, on commit d934bdc. It is the first whole run
with the corrected limits, which leave ``[power]`` out, so that ``power`` and
``ir`` run, and with the grid stage that lengthens a strap of the net where
an end strap would stand on it (R4-11).

How it ran
----------

* ``make signoff THREADS=10`` in a fresh clone of d934bdc, build/ linked to
  an empty folder outside the clone and the lock folder beside it,
  every stage at 10 threads, then the recorded sign-off and the own checks
  beside it, as the recipe runs them.
* ``make release THREADS=10`` on the same build once ``make signoff`` had
  ended; it rebuilt nothing and ran the release sign-off alone.
* ``make model`` on the same clone passes: the message model 178,339
  states, the pipeline model 2,343,168 states, each broken variant fails.
* Times: synthesis 8 min, floorplan, grid and scan 3, global placement 7,
  detailed placement and scan stitch 2, clock tree and its repairs 11,
  global route 13, detailed route 50, ECO and final with the GDS 8; 1 h
  41 min to the GDS. The sign-off took 60 min with the own checks beside it.

Stages
------

.. code-block:: text

   synthesis         119,664 cells, 15,117 flops, 29.5% SLVT (as R15)
   grid              end straps VDD 17, VSS 23; 3 VSS flanks lengthened
   detail placement  as R15
   clock tree        setup +0.8 ps (cts_setup), +0.2 ps and hold 15.0 ps
                     after cts_repair, as R15
   global route      no overflow, 1,128,938 um; 226 buffers in 125 nets for
                     the slew margin; setup -15.8 ps, TNS -82.9 ps (R15:
                     -43.3 ps); hold 10.1 ps; 0 slew misses
   detailed route    43,860 markers at iteration 0, 0 after 21 iterations,
                     47 min, peak 26.0 GB; no supply stack removed
   ECO               routed +25.1 ps, hold 3.0 ps; no cell or threshold swap

* Placement and the clock tree equal R15's to the figure, since the grid
  change moves no cell. Global route starts from the same placement with
  three flanks lengthened and gives -15.8 ps where R15 gave -43.3 ps.
* The routed database meets setup at SS before any swap, so the ECO stage
  changes nothing.

Before and after
----------------

R15's power and IR are the sign-off's own figures, from its ``power`` and
``ir`` run on R15's build (*R15: the shallower credit loop and the end straps
through a whole run*, section IR).

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Setup at SS, sign-off
     - +21.3 ps
     - +25.1 ps
   * - Hold at FF, sign-off
     - 6.3 ps
     - 3.0 ps
   * - Global route overflow
     - none
     - none
   * - Router markers
     - 0 after 28 iterations
     - 0 after 21 iterations
   * - Power at TT, workload
     - 106.26 mW
     - 106.25 mW
   * - IR ``VDD``
     - 19.3 mV, 2.751%
     - 19.4 mV, 2.778% at ``clkbuf_0_packet_builder/beat_clock`` (174.852, 85.05)
   * - IR ``VSS``
     - 19.6 mV, 2.806%
     - 19.7 mV, 2.808% at ``packet_builder/_11364_`` (175.338, 85.32)
   * - Straps and landings, M6 and M7 track share
     - 23.9%, 23.9%
     - 23.9%, 23.9%
   * - End straps without an M6 join
     - 2 of 43
     - 0 of 40
   * - Hold buffers
     - 3,785
     - 3,774

* Hold at FF falls to 3.0 ps, from ``event_queue/track_bank[3].out_entry[22]``
  to ``tracker_banks[3].gbn/s1_psn[22]``. The closing notes of the sign-off
  found hold inside a block 4 to 6 ps worse in flat timing at a top than
  alone; at 3.0 ps the block keeps less than that.
* The worst drops stay in the packet builder's part of the middle band, where
  M7 runs at half pitch, 0.19 points under 3% on ``VSS``.

Sign-off of R16
---------------

The lines are in ``r16/signoff.txt``; ``runs/signoff.csv`` holds R16's
figures as the recorded run wrote them.

.. code-block:: text

   SIGNOFF PASS rtg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``power``: 106.25 mW at TT on the workload, 100% of 446,577 pins
  annotated; macros 59.80, sequential 17.42, clock network 16.68,
  combinational 12.36 (internal 90.31, switching 13.96, leakage 1.98).
  Standard cells draw 46.45 mW. ``make power-split`` (``r16/power_split.txt``)
  puts each of the 12 macros at 4.98 mW, none under 3 mW.
* ``ir``: 2.778% on ``VDD``, 2.808% on ``VSS``, fed at the 3,820 and 3,806
  points of the landing strips. ``runs/ir_r16_vdd.png`` and
  ``runs/ir_r16_vss.png`` are drawn by ``scripts/ir_map.py`` from the
  sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.
* ``slack``: setup +25.1 ps at SS (rate bank 1, ``m1_scale_digits[16]`` to
  ``m1_word[54]``), hold 3.0 ps at FF; 63,652 timed endpoints.
* ``clocks``: port registers within 19.9 ps of the mean on ``core_clk`` and
  16.5 ps on ``cfg_clk`` at SS; clock pin slew 22.2 ps at TT.
* ``mutants``: 93.3%, control 85%; survivors 11, 26, 102, 105 and 110, as in
  R15. ``coverage``: lines 99.39%, branches 97.58%.
* ``drc``: the deck's 258 rules; 84,660 markers in the rules that stock
  blocks break too are not judged.

Release run
-----------

``make release`` on the same build once ``make signoff`` had ended, 10 jobs,
about 50 minutes (``r16/release.txt``):

.. code-block:: text

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* Every check passes under the release bars; ``rtl`` 7 of 7, ``record`` 17
  of 17 against ``runs/signoff.csv``.

Own checks
----------

Run by the same make on R16's final database, all passing:

* floorplan check (``r16/check_floorplan.txt``): 51.6% utilization, 21.9%
  SLVT, straps and landings 23.9% of M6 and of M7 track length, no supply
  short, every rail and strap piece with its via, no rail end more than
  3.6 um from a via of its net, and all 40 end straps joined to an M6 strap
  of their net;
* scan chain check and the shift simulation of all 16 chains, the four-state
  reset simulation, the GDS layers (39,385,880 shapes on 41 layers, none
  above M7), the bump feed points written again from the final database;
* every hand-off view and its check, then each view's failing case;
* each check's failing case (``check-faults``); the grid fault case now also
  fails ``end_strap_joins`` on the VDD end strap at x 177.480 um whose V6
  cuts it removes;
* ``make power-split`` and its failing case.

Records
-------

``runs/route_r16.png`` is R16's final layout in the colours of R12, with each
bump pad outlined, ``VDD`` black and ``VSS`` violet. ``r16/`` holds the stage
summaries, final reports, power split, floorplan check and the sign-off and
release lines.
