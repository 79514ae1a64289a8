G1: the held register gates to global route
===========================================

Trial G1 takes the RTL with the held register gates (*Clocking*, section
Held register gates; commit 37b6ff3, the same RTL as 9f3991a) from synthesis
through the clock tree, its repairs and global route, in a build folder of
its own, to see what the gates do to the tree before a whole run. It is not a sign-off run:
the figures are the stages' own, and those of run R16 beside them are R16's
stages on commit d934bdc. Global route wire length is 1,171,949 um (R16:
1,128,938 um).

How it ran
----------

* ``make test-flow THREADS=8`` in a clone of the gated branch, then ``make
  global-route THREADS=8``, stopped in global route to give CI the cores,
  and started again at 3 threads; make took it up from the repaired tree
  and ended global route.
* The flop counts come from a probe of ours on ``4_scan.odb`` (flops whose
  clock net is a gate's ``GCLK``); the hold cell counts from a probe that
  counts the repair's ``hold*`` instances on ``6_3_cts_repair.odb`` and
  ``7_1_global_route.odb``; the
  endpoints near hold from ``find_timing_paths -path_delay min -slack_max
  0.015`` at FF on ``6_2_cts_setup.odb``, with the repair stage's own
  parasitics and clock wire setting. None of the three probes is committed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - G1
   * - Cells at synthesis
     - 119,664
     - 120,368
   * - Clock gates
     - 8
     - 48
   * - Flops behind a gate
     - 1,226 of 15,117 (8.1%)
     - 6,466 of 15,117 (42.8%)
   * - Setup at detailed placement, SS
     - +0.5 ps
     - +1.9 ps
   * - ``core_clk`` mean arrival after the tree, SS and FF
     - 318.3 and 196.4 ps
     - 374.7 and 222.7 ps
   * - ``cfg_clk`` mean arrival after the tree, SS and FF
     - 329.9 and 202.3 ps
     - 369.8 and 225.9 ps
   * - Hold violations found by the repair
     - 4,055 endpoints
     - 5,823 endpoints
   * - Hold cells after the repair
     - 3,014
     - 4,725
   * - Endpoints within 15 ps of hold at FF before the repair: SI pins
     - 490
     - 1,069
   * - The same, D pins
     - 74
     - 398
   * - The same, macro inputs
     - 85
     - 91
   * - Global route overflow
     - none
     - none
   * - Setup at global route, SS
     - -15.8 ps, TNS -82.9 ps
     - -11.4 ps, TNS -59.4 ps
   * - Hold at global route
     - 10.1 ps
     - 10.0 ps
   * - Hold cells after global route
     - 3,026
     - 4,777

* The gates add one ICG stage to most sinks, so the mean arrival rises by
  56 ps on ``core_clk`` at SS and 40 ps on ``cfg_clk``; ``cfg_clk`` now
  arrives 4.9 ps before ``core_clk`` at SS, where R16 had it 11.6 ps after.
* The hold cells grow by 1,711 (57%) at the tree. More than half of the
  endpoints near hold are scan hops, as finding R5-4 foresaw; the D pins
  near hold grow fivefold, the paths between gated and ungated branches.
* The hold cell count may not grow, so the scan stitch
  by clock branch (R5-4) and a look at the D pin paths between branches come
  before the whole run with the gates. Power is not measured here.
