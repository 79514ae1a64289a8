P4: the frozen RTL through detailed placement
=============================================

Commit 913ca92 (the AXI readies held low while a reset is on its way), run
from a clean export with an empty build folder: ``make place timing-place``
at 8 threads, ``NUM_BANKS`` = 2. This is the RTL that is frozen.

Result
------

.. code-block:: text

   OUTLINE cells 15110.1 um2, macros 3370.8 um2, core 242.676 x 173.340 um,
           die 246.996 x 177.660 um, keep-out 43.470 um
   standard cells 120816 (synthesis), 118241 placed without taps
   flip-flops 15101, clock gates 8
   SLVT 26296 (22.2%)
   setup WNS 0.7 ps, TNS 0.0 ps (func, SS, placement parasitics, ideal clocks)
   worst path scheduler/residue_open[3] to scheduler/rate_credits[5]

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 17 minutes
   * - Floorplan, power grid, scan swap
     - 2 minutes
   * - Global placement
     - 13 minutes
   * - Detailed placement with setup repair
     - 1.5 minutes

The placed timing meets the target of -55 ps with 55.7 ps to spare and no
failing endpoint. ``place_p4_timing.txt`` is the stage's summary and
``place_p4_worst_path.txt`` the worst ``core_clk`` path as
``report_checks`` printed it. ``place_p4.png`` is the placed layout in the
colours of P2.

The same RTL with the stages after placement is run R6; see
`Runs <runs.rst>`__.
