P3: forwarding into the M1 registers
====================================

Commit 0eb70dd: the rate bank's M1 forwarding select acts at the end of the
read data stage, and the send gap product starts there, so M1 starts from
plain registers. ``NUM_BANKS`` = 2.

Result
------

.. code-block:: text

   OUTLINE cells 15448.2 um2, macros 3370.8 um2, core 244.944 x 174.960 um,
           die 249.264 x 179.280 um, keep-out 43.740 um
   standard cells 123764 (synthesis), 120836 placed without taps
   SLVT 24967 (20.7%)
   setup WNS -37.7 ps
   setup TNS -418.5 ps
   rate_banks[1]   24  -37.7  29  m1_source[35] -> m1_source[35]

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Setup WNS
     - -5.5 ps
     - -37.7 ps
   * - Setup TNS
     - -0.085 ns
     - -0.419 ns
   * - Failing endpoints
     - 30
     - 24
   * - Worst path
     - ``m1_hit_m2`` to ``m2_word``, 27 cells
     - ``m1_source`` to ``m1_source``, 29 cells

Diagnosis
---------

* Both runs are within the target of -55 ps. The change moved the worst path
  from the M1 select into M2 to the forwarding loop that now closes on the
  M1 source registers in one cycle (the operation one ahead's M1 result
  selected into the next operation's M1 input).
* The trial mapping of the bank alone had shown variation of up to 180 ps
  between runs of unchanged logic, so the 32 ps between P2 and P3 does not
  rank the two structures. We keep P3's structure because it removes the
  125-load select from M1, which P2's worst paths ran through.

Open
----

* The loop from the M1 result back into the M1 source registers is the next
  path to shorten.
* The floorplan check of this database was not run.
