R6: the frozen RTL from placement to GDS and sign-off
=====================================================

P4's placed database (commit 913ca92, ``NUM_BANKS`` = 2) taken through every
stage after placement, one stage at a time, each from the previous stage's
database. The stitch and the clock tree ran in the previous session; the
repair stages onwards ran with the scripts of commits 5fcf85d (repair after
the tree), a2dfe0b (global route) and 8d4dc62 (ECO), each stage started by
hand with the command of ``flow/flow.mk``. Stages ran at 8 threads, detailed
routing at 10.

Scan stitch and clock tree
--------------------------

* 16 chains of 943 and 944 flops, one ``DLLx1`` lockup latch where chain 1
  passes from ``cfg_clk`` to ``core_clk``.
* Each macro has its own ``BUFx8`` on the register tree; four ``BUFx4`` at the
  ``cfg_clk`` root balance the two trees (mean arrivals at SS on placement
  parasitics: ``core_clk`` 314.3 ps, ``cfg_clk`` 321.4 ps).

Repair after the tree
---------------------

The old single stage repaired setup with both corners loaded and made no
progress past its first pass in 80 minutes, twice. The worst path before
repair (setup -123.5 ps over 206 endpoints) is a rate bank ``m1_source`` bit
launched 116 ps late: its launch leaf sits behind a 90 ps tree stage
(``clkbuf_5_26_0``) that its capture leaf does not pass. The stage is now two:

.. code-block:: text

   cts_setup, SS alone, at most 300 iterations (9 minutes)
     setup WNS -123.5 ps, TNS -8.12 ns, 206 endpoints before
     setup WNS -26.5 ps, TNS -0.165 ns, 14 endpoints after
     756 cells resized (685 of them threshold swaps), 47 buffers
   cts_repair, SS and FF (34 minutes)
     port buffers: 659 inputs and 634 outputs (BUFx4_ASAP7_75t_R)
     hold: 6,138 endpoints before, worst -83.0 ps (a scan input)
     1,681 hold buffers (+3.1% area); hold WNS 15.0 ps (the margin)
     setup WNS -26.4 ps, TNS -0.204 ns
     mean arrivals: SS core_clk 367.2 ps, cfg_clk 356.1 ps;
                    FF core_clk 258.4 ps, cfg_clk 238.4 ps

* A first setup session without the bound reached -25.0 ps by iteration 289
  and then moved between -25 and -46 ps up to iteration 360, where we
  stopped it. The bound of 300 ends the search inside that range.
* R5 needed 11,835 hold buffers; here the ``HB`` delay cells and the
  macro clock buffers keep it to 1,681.

Global route
------------

The route capped 18,133 grid stacks on M2 first (``flow/grid_end_caps.tcl``).
With the new layer adjustments (M2 0.50, M3 0.45, M4 0.30, M5 to M7 0.15)
it needed 9 extra iterations and ended without overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2        755917   435276   57.58%
   M3        809286   421569   52.09%
   M4        914471   350201   38.30%
   M5       1026407   197664   19.26%
   M6        729289   157198   21.55%
   M7        737068    14223    1.93%
   total wire length 1,157,639 um, 129,191 nets, 4 min 21 s
   repair_design: 7 slew misses, 10 buffers
   setup: 293 endpoints, worst path repaired, WNS -25.8 ps, TNS -0.354 ns
   hold: 39 endpoints, 39 buffers, hold WNS 10.1 ps
   design area 21,150 um2 (50% utilization)

A probe of the same adjustments on the tree database, before this stage,
gave the same result; the stage ran once.

Detailed route
--------------

.. code-block:: text

   iteration 0: 48,904 markers (R5: 62,872)
   iteration 1: 9,202; iteration 2: 7,863; iteration 3: 428
   iteration 43: 0 markers
   1 h 3 min at 10 threads (R5: 2 h 24 min at 6), peak 29.7 GB
   wire length 913,312 um: M2 233,312, M3 255,812, M4 216,543,
   M5 111,914, M6 87,420, M7 8,307; 1,394,310 vias
   check_antennas: 0 net and 0 pin violations

Against R5, M5 and M6 carry 199,334 um instead of 116,885 and M2 and M3 about
148,000 um less, which is what the new adjustments aimed at.

ECO
---

On the extracted wires of the routed database, with the SDC read again over
them, setup was the only miss; threshold swaps alone repaired it, so that no
wire changes:

.. code-block:: text

   routed: setup WNS -12.5 ps, TNS -37.9 ps, hold WNS 2.4 ps, max slew misses 5
   threshold swaps: 97 cells
   after swaps: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 2.4 ps, max slew misses 5

* The first ECO ran the swaps and saved its database in one session. The
  resizer needs an incremental global route to be open (without one it
  stops with a segmentation fault in the router's net callback), and with it
  open it dropped the routed wires of every net on a swapped cell: 304 nets.
  The first whole sign-off run found them as LVS opens, and we stopped that
  run. The swaps are now made by ``flow/eco_apply.tcl`` on the routed
  database with odb alone, which checks that no net loses its wires
  (``ECO APPLY 97 threshold swaps, 0 nets without wires before and after``).
  R6's swap list was taken from the first ECO's database; the committed
  ECO session, run again on the routed database, chose the same 97 swaps.
* An ECO that adds cells and routes them needs ``detailed_route`` in a new
  session, which on R5 started over on the whole design (2 million markers
  in its first pass, 23 GB, stopped after 19 minutes). Hold, slew and
  port misses after routing therefore have no ECO stage yet.

Final stage and GDS
-------------------

* 627,237 fillers; ``6_final.gds`` streamed in 45 s (231 MB), the macros
  left empty as allowed.
* ``flow/report_final.tcl``, one session a mode and corner, parasitics
  extracted and read back as SPEF (excerpts in ``runs/r6/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``func`` setup WNS
     - 5.3 ps
     - 186.3 ps
     - 252.5 ps
   * - ``func`` hold WNS
     - 2.4 ps
     - 2.9 ps
     - 4.0 ps
   * - ``shift`` hold WNS
     - 25.2 ps
     - 16.2 ps
     - 9.7 ps
   * - ``core_clk`` mean arrival, range
     - 289.5 ps, 242.4 to 335.4
     - 220.5 ps, 183.1 to 261.0
     - 183.3 ps, 151.0 to 221.2
   * - ``cfg_clk`` mean arrival, range
     - 301.0 ps, 266.9 to 335.1
     - 228.0 ps, 202.2 to 249.8
     - 186.4 ps, 165.5 to 203.3
   * - ``core_clk`` port registers about the mean
     - -16.6 to 20.2 ps
     - -13.9 to 18.4 ps
     - -12.7 to 17.9 ps
   * - ``cfg_clk`` port registers about the mean
     - -34.1 to 8.1 ps
     - -25.8 to 9.1 ps
     - -20.8 to 9.6 ps
   * - ``core_clk`` minus ``cfg_clk`` mean
     - -11.5 ps
     - -7.5 ps
     - -3.0 ps
   * - Worst clock-path slew
     - 132.0 ps
     - 114.3 ps
     - 113.5 ps

The func SS setup figure equals the ECO stage's own (5.3 ps).

Own checks
----------

Run in the clean export with R6's build folder, by the recipes of
``make reports-final checks check-faults`` (the stages before them were up to
date, so make ran only these):

.. code-block:: text

   scripts/check_gds_layers.py
   PASS gds_layers: 40240995 shapes on 41 layers, none on V7, M8, V8 or M9
   scripts/check_scan.tcl
   PASS chain_count (16), chain_balance (944 and 943), coverage (15101 of 15101),
        lockups (1 clock change, 1 correct lockup), scan_enable (15109 SE pins)
   scripts/scan_shift/run on 6_final.v: 16 of 16 chains, clocks aligned and
        each 1 ns late or early: SCAN SHIFT PASS
   scripts/reset_x/run: RESET X PASS
   scripts/check_floorplan.tcl: 18 of 18 items pass, among them
   PASS keepout_wires: 0 shapes other than M7 supply straps inside, of 170189
        special shapes and 2693388 routed shapes on 129238 nets
   PASS utilization: 52.6% of 40188 um2 (46% at the outline, at most 62% placed)
   PASS slvt_share: 27656 of 129539 cells SLVT (21.3%, at most 32%)
   PASS straps_M6: 21.7% of M6 tracks; PASS straps_M7: 19.9% of M7 tracks

Each failing case failed as it must: the M8 case for the layer check, the
broken chain for the scan check (``FAIL coverage``), and the moved macro,
the SLVT swap and the keep-out wire for the floorplan check.

Sign-off
--------

``signoff run signoff/rtg.toml --record -j 8``, whole, in ``func`` and
``shift``, from a clean export of commit 8d4dc62 with R6's build folder (its
synthesized netlist, final database and GDS), 82 minutes. The full list of
results is ``runs/r6/signoff.txt``; the figures went to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL rtg (not signed off): 23 passed; failed: gatesim, clocks,
   electrical; open: rtl
   PASS  size, design, structure, bench, placement, coverage, crossings,
         equiv, grid, lvs, macros, power, drc, parasitics, slack, corners,
         mutants, ir, exceptions, constrained, sdc, routing, goals
   N/A   lock (the export has no lock folder beside it; run in the
         repository, lock passes 2 of 2), frozen, antenna, rebuilt, levels,
         faults, record (first figures written)
   figures: setup slack 5.3 ps, hold slack 2.4 ps, 63,598 timed endpoints,
         power 142.4 mW, wire length 913,313 um, cell area 17,617 um2

Misses, each in ``signoff/pending``:

* ``gatesim``, run ``resets``: from random starts, ``s_axil_bvalid`` and
  ``s_axil_rvalid`` start high and fall before their readies in cycle 4.
  The reset-ready change of 913ca92 holds the readies low while a reset is on
  its way; the two valids still wait for the unit reset. The bench on the RTL
  passes, since it does not start the registers at random values; gatesim
  does.
* ``electrical``: 5 pins over the 320 ps slew limit (worst 443 ps at FF),
  all on ``s_axil_bresp[0]``, whose ``TIELOx1`` drives the port and 11 gates
  across the die. The repair stage keeps every port net from repair, so the
  tie net was never buffered.
* ``clocks``: one clock pin of 15,102 at 68.8 ps at TT, over the 60 ps limit
  (``tracker_banks[2].gbn/s3_timeout``).
* ``rtl``: 9,815 of 14,781 next states unproved, 321 RTL and 415 netlist
  registers without a partner, from ``rtg_control``'s merged reset registers
  and recoded state machine.

The first whole run, on the database of the one-session ECO, was stopped
after ``lvs`` (304 open nets), ``drc`` and ``gatesim`` had reported. Its
``drc`` failed on 29,885 ``V1.M2.EN.2`` markers (V1 cuts of M1 to M3 via
stacks with no M2 past the via's own 5 nm), 17 M2 pieces that KLayout joined
away while streaming, and 22 spacing markers; on the fixed database none of
these appears, and we have not found why the first database had them. The
fixed run's ``drc`` finds no V1.S.3 marker in the 90 windows it checks,
where R5 had 136.

What R7 changes
---------------

* RTL, with the failing ``resets`` run as its reason: ``rtg_regs`` clears
  ``s_axil_bvalid`` and ``s_axil_rvalid`` while ``reset_pending`` is high.
* A tie cell for each constant port before the port nets are kept from
  repair.
* The slowest clock leaf at TT within 60 ps.
