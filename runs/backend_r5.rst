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
* The router was still running at the third iteration when this record was
  written; no routed database, GDS or final report of R5 exists yet.
