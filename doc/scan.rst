Scan
====

Every flop of the block is a rising-edge scan flop (``SDFH``), swapped in by
``flow/scan.tcl`` before placement. After detailed placement
``flow/scan_stitch.tcl`` stitches them into 16 chains by location: the
``cfg_clk`` flops first, then the ``core_clk`` flops, each domain in a
serpentine over bands of eight rows, and the list cut into 16 equal parts.
In shift mode ``scan_en`` is 1 and both clock ports run at 10 ns with aligned
rising edges. ``SDFH`` has only ``QN``, so every flop inverts the shifted
data, and clock tree, hold and repair buffers may later sit on any link.

Chains
------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Chains
     - at most 16, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``
   * - Balance
     - longest minus shortest at most 10% of the longest, in flops
   * - Coverage
     - every ``SDF*`` instance in exactly one chain
   * - Lockup
     - where two neighbours in a chain are clocked from different ports, one
       ``DLLx1`` latch on the launching flop's clock port between them
   * - Other latches
     - none in a chain
   * - Scan enable
     - every ``SE`` pin of a scan flop or clock gate on ``scan_en`` through
       buffers only

The lockup latch is open while its clock is low. The launching flop changes
at a rising edge while the latch is closed, and the latch passes the new bit
in the low phase, so the capturing flop on the other clock takes it at the
next rising edge whichever of the two clocks arrives first. The latch adds no
shift cycle. With the stitch order above only the chain that holds the
domain boundary changes clock, from ``cfg_clk`` to ``core_clk``.

Chain check
-----------

``scripts/check_scan.tcl`` reads the database named by ``CHECK_DATABASE``
and traces each chain from ``scan_out[k]`` back to ``scan_in[k]`` through
the nets: single drivers only, through buffers (``BUF*``, ``HB*``) and
inverters (``INV*``, ``CKINV*``), counting inversions. Clock pins are
followed through buffers, inverters and clock gates to their port. It does
not read the stitch stage's own chain list. It prints ``PASS`` or ``FAIL``
for ``chain_count``, ``chain_balance``, ``coverage``, ``lockups`` and
``scan_enable``, then ``CHECK SCAN PASS`` or ``CHECK SCAN FAIL``, and exits
1 on a failure. A trace that stops at any other cell, an open pin, a net with
no driver or two, a loop or a wrong port fails ``chain_count``, and the rules
that need every chain fail with it.

With ``SCAN_ORDER`` set it writes the chains it traced, one line each::

   chain K flops N inversions M NAME NAME ... latch:NAME ... NAME

with the elements from ``scan_in`` to ``scan_out``. A chain that could not be
traced is left out.

.. code-block:: sh

   CHECK_DATABASE=build/flow/6_final.odb SCAN_ORDER=build/scan/order.txt \
     openroad -exit scripts/check_scan.tcl

Shift simulation
----------------

``scripts/scan_shift/run NETLIST ORDER_FILE OUTDIR`` simulates the
gate-level netlist in shift mode:

* Cell models are written by yosys (``read_liberty`` without ``-lib``) from
  the kit's TT Liberty files of the AO, OA, INVBUF, SIMPLE and SEQ families
  at LVT, RVT and SLVT, into ``OUTDIR``. The lockup latch model comes from
  Liberty too.
* The clock gates have no function in Liberty, so
  ``scripts/scan_shift/cells.sv`` models them (enable latch open while the
  clock is low, ``ENA`` or ``SE``). Tap and filler cells get empty modules.
  The macro is ``sim/fakeregfile_128x64.sv``. Any other cell without a model
  stops the run.
* Each of the 16 ``scan_in`` bits takes its own 32-bit LFSR stream for the
  longest chain plus 8 plus 256 cycles. Chain ``k`` of length ``L`` must give
  at ``scan_out[k]``, before each rising edge from cycle ``L`` on, the bit
  that entered ``L`` cycles earlier, inverted when the order file's
  inversion count is odd. That compares at least 264 bits per chain.
* Three runs: aligned clocks, ``core_clk`` late by 1 ns, ``cfg_clk`` late by
  1 ns. An aligned zero-delay run shifts correctly even without a lockup
  latch, so only the skewed runs test the latch.

It prints one line per chain and run, then ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL``, and exits 1 on a failure, a chain missing from the order
file, an unparsed order line or a failed build.

We run it with Icarus. Verilator 5.046 built the same testbench in 8 minutes
but failed 15 of 16 chains on the stitched netlist with about half the bits
wrong, while Icarus passed all 16 on the same netlist with the same lengths
and parities. Chain 0,
the only chain without ``core_clk`` flops, passed in both. A zero-delay
ordering race at the clock gates' outputs is the likely cause; it was not
diagnosed.

Results on the stitched database
--------------------------------

Run on the scan stitch stage's database and netlist of the current placement
run (``5_3_scan_stitch.odb`` and its ``write_verilog`` netlist, about 123,000
cells, 15,101 scan flops), one thread for the check and three for the
simulation.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run time
   * - ``chain_count``
     - PASS, 16 chains traced
     - 6.7 s for the whole check
   * - ``chain_balance``
     - PASS, 944 longest, 943 shortest
     -
   * - ``coverage``
     - PASS, 15,101 of 15,101
     -
   * - ``lockups``
     - FAIL, the one lockup latch (chain 1) is ``DLLx2_ASAP7_75t_R``
     -
   * - ``scan_enable``
     - PASS, 15,109 ``SE`` pins
     -
   * - Shift simulation
     - PASS in all three runs, 16 of 16 chains, 264 or 265 bits each
     - 11 min: models 3 s, Icarus build 3 min, runs 8 min in parallel

The stitch stage places the latch as ``DLLx1_ASAP7_75t_R`` and marks it
do-not-touch, but the saved database holds it as ``DLLx2_ASAP7_75t_R`` with
the do-not-touch flag cleared, and the stage's ``repair_design`` reports one
resized instance. The ``lockups`` rule stays failed until the stage keeps the
latch at ``DLLx1``.

Checks seen to fail
-------------------

``tests/cases/scan/broken_chain.tcl`` makes a bad database from a good one
(``SOURCE_DATABASE``, ``TARGET_DATABASE``): the flop in the middle of chain 5
takes its ``SI`` from the net that feeds its predecessor's ``SI``, so the
predecessor is in no chain and chain 5 is one flop shorter with the other
inversion parity. On the stitched database it moved
``scheduler/residue_open[2]`` (flop 471 of 943) past
``scheduler/track_credits[8]``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the broken database
   * - ``coverage``
     - FAIL, 15,100 of 15,101, ``scheduler/track_credits[8]`` in none
   * - ``chain_balance``
     - PASS, chain 5 at 942 is within 10% of 944
   * - ``chain_count``, ``scan_enable``
     - PASS
   * - ``lockups``
     - FAIL, as on the good database
   * - Shift simulation, order file of the good database
     - FAIL in all three runs on chain 5 alone, 148 of 265 bits wrong, the
       other 15 chains PASS

The check also fails with a missing database, and the simulation fails on an
order line whose flop count does not match its names.

Limits of the checks
--------------------

* The simulation takes its lengths and parities from the order file, which
  the chain check writes from the same database. On one database it confirms
  that the cells shift as traced; it detects a stitch that differs from an
  earlier order only when given that earlier order file.
* The simulation compares ``scan_out`` only. Two flops swapped inside a chain
  keep the length and parity and pass.
* Buffers and inverters are recognized by cell name. A clock inverter is
  passed on the way to the clock port, so a flop clocked on the falling
  edge of a port would not be flagged by ``lockups``.
* The simulation has no cell delays, so it says nothing about shift hold.
  That is the shift mode's timing check.
* ``chain_count``, ``chain_balance`` and ``scan_enable`` have not yet been
  seen to fail, and the skewed runs have not been seen to fail on a chain
  that lacks its lockup latch.
