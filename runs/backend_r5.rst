R5: first pass of the stages after placement
============================================

The placed database of commit 5717295 (the RTL before the reset-ready change,
``NUM_BANKS`` = 2, detailed placement WNS -5.0 ps) taken through the new
stages one at a time, to find what each stage does at full size before the
frozen RTL runs them. 4 to 6 threads a stage.

Scan stitch
-----------

.. code-block:: text

   SCAN stitched 15101 flops into 16 chains with 1 lockup latches
   chain 0: 943 flops, cfg_clk; chain 1: 944, cfg_clk to core_clk, one lockup
   chains 2 to 15: 943 or 944, core_clk

* ``repair_design`` after the stitch upsized the lockup latch to ``DLLx2``,
  which ``scripts/check_scan.tcl`` reports as a lockup fault. Marking the
  latch dont_touch stopped the clock tree stage (``ODB-0370``, the tree
  builder moves its clock pin). The flow now bars ``DLLx2`` and ``DLLx3``
  instead, so repair keeps ``DLLx1``.

Clock tree, first attempt
-------------------------

* The stage first re-read the SDC and released ``scan_en`` with its setup
  check in place. Setup repair then found 13,757 failing endpoints, nearly
  all ``SE`` pins timed at the functional period from a 500 ps input delay.
  Functional mode holds ``scan_en`` at 0 and shift mode times it at 10 ns, so
  the flow now cuts only that setup check while repairing (``release_scan_enable``
  in ``flow/setup.tcl``); the sign-off SDCs are unchanged.
* The macro clock pins went straight onto the nearest ungated leaf nets. Up to
  four macro pins on one leaf made that leaf buffer 114 ps slow, and the
  registers on it 150 ps later than their neighbours: the worst hold path
  after the tree missed by 101 ps on a scan link between two flops of one
  rate bank. Each macro now gets a ``BUFx8`` of its own, driven from the tree
  above the leaf buffers.
* ``BUFx4`` buffers at the ``cfg_clk`` root brought its mean arrival from
  234.0 to 323.9 ps against 328.4 ps for ``core_clk`` (slow corner,
  placement parasitics).

Repair after the tree
---------------------

.. code-block:: text

   setup: 174 failing endpoints before repair, WNS 0.3 ps after
   hold:  4,386 endpoints with hold misses at SS or FF,
          11,835 hold buffers inserted (+4.2% area), hold WNS 10.0 ps
          (the 10 ps margin)

* Before repair, 2,222 of the 3,082 endpoints within 10 ps of a hold miss
  were flop ``D`` or ``SI`` pins and about 790 were macro data and address
  inputs (50 ps hold in their typical-only view). The platform bars the
  kit's ``HB1xp67`` to ``HB4xp67`` delay cells through its ``*xp*`` pattern;
  the repair stages now allow them for hold repair.

Global route
------------

.. code-block:: text

   global route without overflow (the router stops on overflow)
   repair on global route parasitics: 282 setup endpoints, 141 buffers
   inserted; 120 hold endpoints, 120 hold buffers
   setup WNS -0.2 ps, TNS -0.2 ps; hold WNS 10.0 ps
   134,859 cells, design area 21,416 um2 (51% utilization)

* The router printed no congestion table without ``-verbose``; the stage
  now asks for it.
* Setup repair over all endpoints on global route parasitics was still
  running 27 minutes into the 35-minute stage; the stage now repairs the
  worst paths only.
* ``detailed_route`` refused ``-bottom_routing_layer`` (``DRT-0509``); the
  layers come from ``set_routing_layers`` in the stage setup.

Detailed route
--------------

Six threads, with CI and other runs on the machine. Each full iteration took
about 34 minutes.

.. code-block:: text

   iteration 0: 62,872 markers
   iteration 1: 14,507 markers
   iteration 2: 13,735 markers
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Corner Spacing      24    233      0   1895      0    277      0     59
   EOL                  0    517      0    168      0     28      0      1
   Metal Spacing        0    241      0    748      0      3      0      9
   Short                0    349      9   5057      1     10      0      0
   eolKeepOut           0   2835      0    480      0    105      0      3
   wire length 964,188 um: M2 307,851, M3 329,928, M4 203,437,
   M5 65,489, M6 51,396, M7 6,085

* The markers sit on M2 and M3, which also carry two thirds of the wire;
  M5 to M7 carry 13%. The global route's flat adjustment of 0.25 on every
  layer leaves the lower layers as full as the upper ones look free. The next
  run raises the adjustment on M2 and M3 so that global routing moves wire
  up before detailed routing starts, and is judged at global route.
* The third iteration took the markers from 13,735 to a few hundred, and
  iteration 33 ended at 0 markers, 2 hours 24 minutes after the start of
  the stage (13 hours 20 minutes of processor time, 25.7 GB peak). Wire
  length 964,932 um, 1,531,585 vias. ``check_antennas`` found nothing (the
  technology LEF has no antenna rules).

Final stage and GDS
-------------------

* ``filler_placement`` with RVT fillers alone stopped with ``DPL-0050`` (no
  filler for the LVT rows); the stage now lists the fillers of all three
  threshold voltages, and placed 627,227 fillers.
* KLayout streamed ``6_final.gds`` (247 MB) with the register file macros
  left empty as allowed.

Own checks on the final database, netlist and GDS:

.. code-block:: text

   scripts/check_gds_layers.py
   PASS gds_layers: 41179820 shapes on 41 layers, none on V7, M8, V8 or M9
   scripts/scan_shift/run on 6_final.v: SCAN SHIFT PASS, 16 of 16 chains,
     at aligned clocks and with each clock 1 ns late
   scripts/check_scan.tcl
   PASS chain_count, chain_balance (944 and 943), coverage (15101 of 15101),
     scan_enable (15109 SE pins)
   FAIL lockups: chain 1: scan_lockup_1 is DLLx2_ASAP7_75t_R
   scripts/check_floorplan.tcl
   PASS outline, keep-out blockages, no cell and no row in the keep-out
   Error: check_floorplan.tcl, 127 invalid command name
     "_..._p_std__optionalT_odb__Rect_t"

* The lockup fault is R5's own: its stitch ran before the flow barred
  ``DLLx2``. R6's stitch keeps ``DLLx1`` and passes.
* The floorplan check stops at ``keepout_wires`` on a routed database: the
  bounding box of a routed wire comes back as a type that Tcl cannot read.
  The check fails there, as a check that cannot run must; the wire item and
  the items after it (utilization, SLVT share, macros, pins, scan, straps)
  were not judged on R5's final database.
* ``flow/report_final.tcl`` first crashed in all six sessions: it gave the
  rules file to ``define_process_corner`` instead of to
  ``extract_parasitics`` (``RCX-0468``, then a segmentation fault). Fixed, it
  ran in ``func`` at the three corners; ``shift`` was not reported before the
  stop. Excerpts are in ``runs/r5/``.

.. code-block:: text

   flow/report_final.tcl, func at SS, after its SPEF fix (6210d9c)
   setup WNS -26.5 ps, TNS -112.7 ps
   hold WNS -2.0 ps, TNS -2.0 ps
   core_clk: 13941 register clock pins, mean arrival 297.3 ps, from 249.4 to 383.3 ps
   core_clk: 595 registers on port paths, from -1.7 to 16.6 ps about the mean
   cfg_clk: 1161 register clock pins, mean arrival 302.1 ps, from 291.6 to 339.5 ps
   cfg_clk: 74 registers on port paths, from -9.0 to 11.8 ps about the mean
   tree skew: core_clk mean minus cfg_clk mean -4.9 ps
   clock path: worst slew 182.5 ps at rate_banks[1].rate_bank/m1_scale_digits[2] CLK

* The script's first figures (setup +120.8 ps, hold -78.8 ps at SS) came
  from timing with no wire parasitics: ``extract_parasitics`` fills only the
  database's RC network, and the timer read none of it (136,300
  unannotated drivers). The script now writes the extraction as SPEF and
  reads it back before the SDC, and its func SS figures then equal the
  sign-off's slack check (setup -26.5 ps, hold -2.0 ps) and its mean
  arrivals (297.25 and 302.12 ps). Its SPEF equals the sign-off's line for
  line but for the header and the escaping of about 500 net names.
* TT, FF and shift were not run again on R5; their first figures were wrong
  for the same reason and are withdrawn. Excerpts of the SS run are in
  ``runs/r5/``.

Sign-off on R5
--------------

We ran ``signoff run`` from a copy of commit 5717295 (R5's RTL and bench)
with this commit's ``signoff/rtg.toml``, in three parts side by side:
``--only size,equiv,rtl,structure,crossings`` on the global route database
(the netlist is unchanged by detailed routing), ``--only gatesim``, and
``--only`` every layout, timing and project check on the final database and
GDS. The function checks of the current bench run in CI instead.

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 7 items passed (constant_output: s_axil_bresp[0],
                      s_axil_rresp[0]; unread_input: s_axil_awaddr[1:0],
                      s_axil_araddr[1:0]; both now under [[allow]] with reasons)
   PASS  equiv        6 of 6 items passed
   FAIL  rtl          3 of 6 items passed (registers: 9909 of 14781 next states
                      differ; outputs: tx_axis_tvalid, tx_axis_tlast; macros:
                      96 of 1752 inputs; 317 RTL and 410 netlist registers
                      without a partner)
   PASS  crossings    2 of 2 items passed
   FAIL  gatesim      14 of 16 items passed (run resets on both netlists, the
                      bug that commit 913ca92 fixed)
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed (no device extraction on ASAP7)
   FAIL  drc          3 of 4 items passed (V1.S.3: 136 markers, V1 corner to
                      corner spacing; the deck ran on 90 of 450 windows)
   FAIL  electrical   6 of 13 items passed (slew: 31 to 37 pins over 320 ps,
                      worst 502 ps at rate_banks[0] _26255_; port_buffers:
                      115 ports meet logic with no buffer)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        29 of 36 items passed (setup func SS -26.5 ps, 10 of
                      31,165 endpoints, scheduler pointer_group[0] to
                      residue_open[3]; hold -2.0 ps at SS, -1.4 at TT, -0.7 at
                      FF in both modes, one endpoint: scan_in[1] to
                      regs/rate_min[4] SI)
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   N/A   antenna, frozen, rebuilt

The checks routing, clocks, ir, sdc, constrained, exceptions, goals, faults
and record had not reported when the session ended.

