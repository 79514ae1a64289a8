Runs
====

Each row is one flow run that decided something. Commits name the RTL that
was synthesized. Timing is functional mode at the SS corner with scan flops,
clock gates, 5% OCV and 33 ps uncertainty, from placement parasitics and
ideal clocks (``flow/report_timing.tcl``). Hold before the clock tree is
reported for completeness only. Overflow and DRC count need global and
detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - P1
     - e58af99, ``NUM_BANKS`` = 4
     - detailed placement
     - -528.8
     - -204.4
     - -6.9
     - not run
     - not run
     - 17,793 at synthesis
     - 143,801 at synthesis, 154,523 placed
   * - P2
     - e69a97e, ``NUM_BANKS`` = 2
     - detailed placement
     - -5.5
     - -0.085
     - -6.9
     - not run
     - not run
     - 18,633 at synthesis
     - 123,467 at synthesis, 121,418 placed
   * - P3
     - 0eb70dd, ``NUM_BANKS`` = 2
     - detailed placement
     - -37.7
     - -0.419
     - -6.9
     - not run
     - not run
     - 18,751 at synthesis
     - 123,764 at synthesis, 120,836 placed
   * - G4
     - bfe0b3e, ``NUM_BANKS`` = 2
     - global placement
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - 19,933 um2 placed design area, macros included
     - 119,030 placed

Records:

* `P1: first placement at four banks <place_p1.rst>`__
* `P2: placement at two banks with the retimed rate bank <place_p2.rst>`__
* `P3: forwarding into the M1 registers <place_p3.rst>`__

G4 is the CI sequence run by hand from a clean export of bfe0b3e with an
empty build folder: ``make early-global`` then ``make floorplan-check
CHECK_ODB=build/flow/5_1_global_place.odb``. Both passed.

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL rtg (not signed off): 4 passed
   PASS utilization: 49.3% of 40438 um2 (46% at the outline, at most 62% placed)
   PASS clock_gates: 0 faults
   PASS straps_M6: straps take 21.6% of M6 tracks
   PASS straps_M7: straps take 20.1% of M7 tracks
   CHECK FLOORPLAN PASS

``place_banks4_timing.txt``, ``place_banks2_timing.txt`` and
``place_p3_timing.txt`` are copies of
``build/flow/reports/place_timing.txt`` as ``flow/report_timing.tcl`` wrote
them for P1, P2 and P3. ``place_banks2.png`` is the placed P2 layout drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``, one colour
per unit: rate banks red, tracker banks blue, scheduler green, packet builder
orange, event queue brown, parser purple, registers pink, state port cyan,
send merge olive, macros dark grey, the keep-out hatched.
