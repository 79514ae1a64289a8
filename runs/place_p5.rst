P5: a fence for the scheduler on R14's scan database
=====================================================

R14 misses setup at SS by 15.4 ps on the scheduler's credit loop (-21.8 ps at
global route). Unfenced, the scheduler spreads from x = 60 to 180 um (5th to
95th percentile), and the plan puts it in the centre of the middle band. We
tried a placement region for it and judged the result at detailed placement,
before going further.

How it ran
----------

* Every run starts from R14's ``4_scan.odb`` and its technology folder, each
  stage at 4 threads. The fences were drawn by ``flow/global_place.tcl`` on a
  side branch, as odb commands before global placement (the region, its
  group, and the three workarounds under Traps). The flow on main has no
  region: the change was not kept.
* Control: ``flow/global_place.tcl`` and ``flow/detail_place.tcl`` without the
  region. It reproduces R14's placement to the last digit (routability
  congestion 1.0612, setup repair from -51.193 ps to +0.243 ps), so the
  thread count does not change the placement and R14's figures are the
  baseline.
* Fence A, in the centre of the middle band, as the plan places the
  scheduler.
* Fence B, a loose region over R14's own scheduler footprint, to tell the
  region mechanism from the compaction.
* The gate for going on was R14's placement figure. Neither fence passed it,
  so scan stitch, the clock tree stages and global route were not run, and no
  routed figure exists for either fence.

.. list-table:: Regions
   :header-rows: 1

   * - Run
     - x (um)
     - y (um)
     - Size (um)
     - Scheduler cell area at global placement
   * - A
     - 67.338 to 153.954
     - 40.770 to 103.140
     - 86.6 x 62.4, 5,402 um2
     - 2,227.8 um2 (41.2%), placer count 3,049.0 um2 (56.4%)
   * - B
     - 50.652 to 170.694
     - 40.770 to 89.910
     - 120.0 x 49.1, 5,899 um2
     - 2,227.8 um2 (37.8%)

Both regions are exclusive. The placer counts each cell with its padding and
pin-density allowance, 1.37 times its area for the scheduler, and that count
must stay under the 0.60 target density, as everywhere else. A region can
therefore be no denser than the rest of the core, and at least 5,080 um2 is
needed for the scheduler. At detailed placement A holds 2,372 um2 of
scheduler cells (44%, 53% with the padding).

Result
------

WNS, TNS and failing endpoints are ``flow/report_timing.tcl`` on each
detailed placement: functional mode, SS, placement parasitics, ideal clocks.
The loop slack, the paths between units, the path lengths and the spreads
come from probe sessions on the same databases with the same settings, which
are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (and control)
     - Fence A
     - Fence B
   * - Setup repair at detailed placement, start and end
     - -51.2 to +0.2 ps, 86 endpoints
     - -789.2 to -115.4 ps, 2,197 endpoints
     - -475.4 to -2.4 ps, 2,014 endpoints
   * - Setup WNS after legalization
     - -1.5 ps
     - -120.4 ps
     - -4.9 ps
   * - Setup TNS
     - -2.9 ps
     - -9,428.9 ps
     - -37.6 ps
   * - Failing endpoints
     - 2, scheduler
     - 164 scheduler, 5 rate banks (worst -8.1 ps)
     - 27, scheduler
   * - Credit loop, worst slack at a mask register
     - +1.0 ps
     - -120.4 ps
     - -2.1 ps
   * - Worst loop path, length through its cells
     - 270 um, 28 instances
     - 465 um, 37 instances
     - 214 um
   * - Scheduler, x from 5th to 95th percentile
     - 60.3 to 179.9 um
     - 71.7 to 149.4 um
     - 68.9 to 164.2 um
   * - Mask registers ``residue_open``, x range
     - 55.2 to 188.6 um
     - 71.7 to 153.1 um
     - 65.3 to 170.0 um
   * - Scheduler cells, area
     - 18,088, 2,480.0 um2
     - 16,213, 2,372.4 um2
     - 16,042, 2,349.3 um2
   * - Standard cells without taps, SLVT share
     - 120,096, 22.0%
     - 118,256, 22.9%
     - 118,046, 22.7%
   * - Design area
     - 19,999 um2 (48%)
     - 19,909 um2 (47%)
     - 19,879 um2 (47%)
   * - HPWL after detailed placement
     - 720,036 um
     - 743,273 um
     - 706,983 um
   * - Routability congestion at the end of global placement
     - 1.0612
     - 1.0937, region 1.0905
     - 1.0932, region 1.0915
   * - Global placement, detailed placement (4 threads)
     - 20.6 min, 1.9 min
     - 15.5 min, about 12 min
     - 14.9 min, 11.0 min

The paths between units keep their margins in both fences (rate banks to
scheduler +356 ps in A, +432 ps in B, against +367 ps; scheduler to tracker
+682 and +694 ps against +688 ps; scheduler to rate banks +548 and +481 ps
against +510 ps). No path runs from a scheduler register to a builder
register.

Fence A narrows the mask registers from 133 to 81 um, but its worst loop path
is longer. It starts at ``pointer_offset[4]`` (68.7, 64.5) on the region's west
edge, crosses the region's width five times, with a chain of twelve slew
buffers on one fanout net, and ends at ``residue_open[34]`` (146.4, 87.8)
through two buffers above the region's north edge. Our reading is that the
cells which the rate banks, the parser and the builder pull outwards collect
on the region's edges, so the loop still spans the whole region and crosses
it more often. Fence B, close to the unfenced footprint, is within 3.4 ps of
R14. The placer accepts no region much smaller than the scheduler's own
footprint, and of the two tried, the one in the plan's place lengthens the
loop and the loose one leaves it about as it was.

Traps
-----

* The placer counts every placement blockage as fixed area in each region,
  wherever it lies: the keep-out's 1,889.6 um2 put region A at 125.4%
  (GPL-0301). The keep-out has no rows, so its blockage is lifted to full
  density for global placement alone.
* Timing-driven placement keeps its repair buffers, which join no group, so
  the placer holds them out of the region: 1,639 of the 3,156 buffers that
  drive only scheduler cells lay outside it after the first fenced run. They
  are removed after global placement and their nets buffered again from the
  placed pins: 8 of 677 lie outside after global placement (the stage's own
  count, on buffers named in the scheduler, gives 2 of 667), 11 of 909 after
  detailed placement. A run that kept them reached -105.2 ps after setup
  repair, as bad as the rebuffered -115.4 ps.
* The legalizer moves every cell that is not a member out of the region, for
  ``INCLUSIVE`` as for ``EXCLUSIVE`` (150 cells over a trial region on R14's
  placement, none after). On the fenced placement it failed outright: with
  the original members only, 137 repair buffers inside the region could not
  be moved out (DPL-0036); with every scheduler cell a member, it stopped on
  ``scheduler/_17506_`` (DPL-0017). The group is dissolved after global
  placement and the region kept as a record; with no group the legalizer
  leaves it alone.
* On R14's placed database with a group and the 1-site padding, the
  legalizer crashed (signal 11 in the padding check); without the padding it
  ran. The fenced flow never legalizes with a group, so it does not meet this.

Not run
-------

* Scan stitch, clock tree, clock tree repairs and global route on either
  fence: no figure at SS or FF with propagated clocks, no overflow, no hold.
  At global route R14 stands at -21.8 ps setup, 10.0 ps hold, 0 overflow.
* A region denser than the rest of the core, which would need its own target
  density; the placer takes one for all regions.
* The floorplan check on fence B. On fence A it passes (``CHECK FLOORPLAN
  PASS``, utilization 49.5% placed, SLVT 22.9%), with the clock gate report
  that R14's scan stage wrote for the same scan database.

``place_p5.png`` is fence A's detailed placement drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py`` in the
colours of P2; the scheduler is the green rectangle.
