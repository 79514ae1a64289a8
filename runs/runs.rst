Runs
====

Each row is one flow run that decided something. Commits name the RTL that
was synthesized. Up to detailed placement, timing is functional mode at the
SS corner with scan flops, clock gates, 5% OCV and 33 ps uncertainty, from
placement parasitics and ideal clocks (``flow/report_timing.tcl``), and hold
is reported for completeness only. After the clock tree, timing is the
repair stage's own summary with propagated clocks at SS and FF, with
``scan_en`` free and its setup cut (see ``flow/setup.tcl``).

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
   * - P4
     - 913ca92, ``NUM_BANKS`` = 2
     - detailed placement
     - 0.7
     - 0.0
     - -6.9
     - not run
     - not run
     - 19,785 um2 placed design area, macros included
     - 120,816 at synthesis, 118,241 placed
   * - R5
     - 5717295, ``NUM_BANKS`` = 2
     - GDS and a sign-off run in parts (see record)
     - -0.2 at global route
     - -0.0002 at global route
     - 10.0 at global route (margin)
     - none
     - 0 router markers after 33 iterations
     - 21,416 um2 design area at global route
     - 134,859 at global route
   * - R6
     - 913ca92, ``NUM_BANKS`` = 2
     - GDS and a whole sign-off run (see record)
     - 5.3 after the ECO (-25.8 at global route)
     - 0.0 after the ECO
     - 2.4 at SS after the ECO
     - none
     - 0 router markers after 43 iterations; sign-off drc passes
     - 21,150 um2 design area at global route
     - 129,539 final, without taps and fillers
   * - R7
     - 0b47141 and b76cfef, ``NUM_BANKS`` = 2
     - GDS and a whole sign-off run (see record)
     - 21.0 after the ECO (0.0 at global route)
     - 0.0 after the ECO
     - 9.9 at SS, 3.5 at FF, after the ECO
     - none
     - 3 router markers after 60 iterations
     - 21,232 um2 design area at global route
     - 121,376 at synthesis
   * - R8
     - the same RTL as R7
     - global route, then stopped
     - 0.0 at global route
     - 0.0 at global route
     - 10.0 at global route
     - none
     - not run
     - 21,232 um2 design area at global route
     - 121,376 at synthesis
   * - R9
     - 0b47141 and b76cfef, synthesis of 4aee620, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone, whole sign-off run
     - -6.2 after the ECO (-8.0 at global route)
     - -0.023 after the ECO
     - 4.6 at SS, 4.1 at FF, after the ECO
     - none
     - 0 router markers after 49 iterations; sign-off drc passes
     - 21,388 um2 design area at global route
     - 121,276 at synthesis
   * - R10
     - 566af8d, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone, whole sign-off run
     - -1.9 after the ECO (-15.8 at global route)
     - -0.003 after the ECO
     - 10.9 at SS, 4.4 at FF, after the ECO
     - none
     - 0 router markers after 12 iterations; sign-off drc passes
     - 21,421 um2 design area at global route
     - 121,145 at synthesis
   * - R11
     - 566af8d, ``NUM_BANKS`` = 2
     - R10's build, the ECO stage onwards again, whole sign-off run
     - +3.6 after the ECO
     - 0 after the ECO
     - 4.4 after the ECO
     - none (R10)
     - as R10; sign-off drc passes
     - as R10
     - as R10
   * - R12
     - 566af8d, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone, whole sign-off run, and the
       release run on its build
     - +6.1 after the ECO (-22.6 at global route)
     - 0 after the ECO
     - 8.1 at SS, 2.7 at FF, after the ECO
     - none
     - 0 router markers after 16 iterations; sign-off drc passes
     - as R10 up to scan stitch
     - 121,145 at synthesis
   * - R13
     - 3f70fb6, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone, a trial: through the ECO and GDS,
       sign-off stopped after its first checks (lvs short, grid, drc, slew,
       setup misses)
     - -15.1 after the ECO (-30.7 at global route)
     - -0.069 after the ECO
     - 3.3 at FF, after the ECO
     - none
     - 1 router marker, removed with its supply stack; sign-off drc: 4
       M7.S.2 markers
     - 21,231 placed, after global route
     - 122,174 at synthesis
   * - R14
     - 3f70fb6, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone, every stage on the scripts of
       commit 346b4f4: sign-off fails on setup, and power and ir do not run
     - -15.4 after the ECO (-21.8 at global route)
     - -0.042 after the ECO
     - 5.1 at FF, after the ECO
     - none
     - 2 router markers, removed with their supply stacks; sign-off drc
       passes
     - 17,642.7 final
     - 122,174 at synthesis
   * - P5
     - 3f70fb6, ``NUM_BANKS`` = 2, from R14's scan database
     - detailed placement with the scheduler region, stopped there: worse
       than R14's placement
     - -120.4
     - -9.429
     - -6.9
     - not run
     - not run
     - 19,909 um2 placed design area, macros included
     - 118,256 placed
   * - S1
     - 8ceeb72, ``NUM_BANKS`` = 2
     - a trial of the scheduler's shallower credit loop on R14's scripts,
       through the ECO; no sign-off
     - +20.0 after the ECO (-30.4 at global route, in rate bank 1)
     - 0.0 after the ECO
     - 4.3 after the ECO
     - none
     - 1 marker, its supply stack removed
     - 18,375.0 at synthesis
     - 119,664 at synthesis
   * - R15
     - 8ceeb72, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone of commit 6864b2f, every stage and
       the sign-off; power and ir do not run (``tool:`` rows)
     - +21.3 after the ECO (-43.3 at global route, in rate bank 1)
     - 0.0 after the ECO
     - 6.3 at FF, after the ECO
     - none
     - 0 router markers after 28 iterations; sign-off drc passes
     - 17,189.2 final
     - 119,664 at synthesis
   * - R16
     - 8ceeb72, ``NUM_BANKS`` = 2
     - ``make signoff`` from a clean clone of commit d934bdc, every stage and
       the sign-off, then ``make release``; SIGNOFF PASS
     - +25.1 after the ECO (-15.8 at global route, in rate bank 1)
     - 0.0 after the ECO
     - 3.0 at FF, after the ECO
     - none
     - 0 router markers after 21 iterations; sign-off drc passes
     - 17,187.0 final
     - 119,664 at synthesis
   * - R17
     - 1169a68 (release 1.2's RTL with the tracker's timeout rule),
       ``NUM_BANKS`` = 2
     - ``make gds`` from a clean clone of commit 1169a68, the sign-off on
       61bba93 (SIGNOFF FAIL on one routing marker), the ECO route stage of
       f69385c, the sign-off again and ``make release``; SIGNOFF PASS
     - +18.9 after the ECO (-39.8 at global route, in rate bank 1)
     - 0.0 after the ECO
     - 2.6 at FF, after the ECO route
     - none
     - 0 router markers after iteration 21 and after the ECO route stage;
       sign-off routing and drc pass
     - 17,187.1 final
     - 119,242 at synthesis
   * - R18
     - 57c8fed (release 1.3's RTL with the tracker's waiting list),
       ``NUM_BANKS`` = 2
     - ``make gds`` from a clean clone of commit bc9b360, the sign-off and
       ``make release`` on the same build; SIGNOFF PASS
     - +21.0 after the ECO (-25.1 at global route)
     - 0.0 after the ECO
     - 4.2 at FF, after the ECO
     - none
     - 0 router markers after iteration 49; sign-off routing and drc pass
     - 17,904.1 final
     - 123,321 at synthesis
   * - R19
     - 57c8fed (R18's RTL), ``NUM_BANKS`` = 2
     - ``make gds`` from a clean clone of commit 1cf1b11 and ``make
       release`` on the same build; SIGNOFF PASS with ``faults``
     - +21.0 after the ECO
     - 0.0 after the ECO
     - 4.2 at FF, after the ECO
     - none
     - 0 router markers after iteration 49; sign-off routing and drc pass
     - 17,904.1 final
     - 123,321 at synthesis

Records:

* `P1: first placement at four banks <place_p1.rst>`__
* `P2: placement at two banks with the retimed rate bank <place_p2.rst>`__
* `P3: forwarding into the M1 registers <place_p3.rst>`__
* `P4: the frozen RTL through detailed placement <place_p4.rst>`__
* `R5: first pass of the stages after placement <backend_r5.rst>`__;
  ``route_r5.png`` is its final layout in the colours of P2, fillers and
  repair buffers grey
* `R6: the frozen RTL from placement to GDS and sign-off <backend_r6.rst>`__;
  ``route_r6.png`` is its final layout in the same colours, and ``r6/``
  holds its stage summaries and final timing reports
* `R7: R6's misses fixed at their causes, synthesis to sign-off
  <backend_r7.rst>`__; ``route_r7.png`` is its final layout in the same
  colours, and ``r7/`` holds its stage summaries, final reports and sign-off
  lines. R8 repeated R7 to global route from a clean clone through ``make
  signoff`` and was stopped there; its summaries equal R7's.
* `R10 and R11: the mask copies, slew margin and register swaps
  <backend_r10.rst>`__; ``route_r10.png`` is R10's final layout in the same
  colours, and ``r10/`` and ``r11/`` hold the stage summaries, final reports
  and sign-off lines
* `R12: the clock tree fix through a whole run <backend_r12.rst>`__;
  ``route_r12.png`` is its final layout in the same colours, and ``r12/``
  holds its stage summaries, final reports and sign-off lines
* `R13: the new bump map, landings and grid through a whole run
  <backend_r13.rst>`__, a trial; the IR probes before it are in `Static
  IR drop: attempts after run R12 <ir_attempts.rst>`__
* `R14: the fixed grid through a whole run <backend_r14.rst>`__;
  ``route_r14.png`` is its final layout in the same colours with each bump
  pad outlined, and ``r14/`` holds its stage summaries, final reports and
  sign-off lines
* `P5: a fence for the scheduler on R14's scan database <place_p5.rst>`__;
  ``place_p5.png`` is its detailed placement in the colours of P2
* `S1: the shallower credit loop to global route and routed <scheduler_s1.rst>`__;
  ``s1/`` holds its stage summaries
* `R15: the shallower credit loop and the end straps through a whole run
  <backend_r15.rst>`__; ``route_r15.png`` is its final layout in the colours
  of R14's, ``ir_r15_vdd.png`` and ``ir_r15_vss.png`` our probe's drop maps,
  and ``r15/`` holds its stage summaries, final reports, power split,
  floorplan check and sign-off lines
* `R16: release 1.2, power and IR signed off <backend_r16.rst>`__;
  ``route_r16.png`` is its final layout in the colours of R14's,
  ``ir_r16_vdd.png`` and ``ir_r16_vss.png`` the drop maps from the
  sign-off's ``ir`` output, and ``r16/`` holds its stage summaries, final
  reports, power split, floorplan check and sign-off and release lines
* `R17: the repair run <backend_r17.rst>`__; ``route_r17.png`` is its final
  layout in the colours of R16's, ``ir_r17_vdd.png`` and ``ir_r17_vss.png``
  the drop maps from the sign-off's ``ir`` output, and ``r17/`` holds its
  stage summaries, final reports, power split, floorplan check and the
  lines of both recorded sign-offs and the release run
* `R18: the stall repair run <backend_r18.rst>`__; ``route_r18.png`` is its
  final layout in the colours of R17's, ``ir_r18_vdd.png`` and
  ``ir_r18_vss.png`` the drop maps from the sign-off's ``ir`` output, and
  ``r18/`` holds its stage summaries, final reports, power split, floorplan
  check and the lines of the recorded sign-off and the release run
* `R19: the planted fault run <backend_r19.rst>`__; R18's layout built
  again, and ``r19/`` holds the lines of its release run
* `G1: the held register gates to global route <trial_g1.rst>`__, a trial
  of the gated RTL through the clock tree and global route (setup -11.4 ps
  at SS, no overflow), with our probes' counts of gated flops and hold cells
  beside R16's; no row in the table, since it is no whole run
* `Held registers on run R15 <held_registers_r15.rst>`__, a measurement of
  the ungated registers that hold under an RTL enable, made by ``make
  held-registers`` on R15's build; no flow stage ran, so it has no row in
  the table
* `R9: the first whole run from a clean checkout <backend_r9.rst>`__;
  ``route_r9.png`` is its final layout in the same colours, and ``r9/``
  holds its stage summaries, final reports and sign-off lines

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
