P2: placement at two banks with the retimed rate bank
=====================================================

Commit e69a97e: the retimed rate bank of P1's fix, built with
``NUM_BANKS`` = 2.

Result
------

.. code-block:: text

   OUTLINE cells 15331.0 um2, macros 3370.8 um2, core 244.188 x 174.420 um,
           die 248.508 x 178.740 um, keep-out 43.740 um
   standard cells 123467 (synthesis), 121418 placed without taps
   SLVT 26205 (21.6%)
   setup WNS -5.5 ps
   setup TNS -85.0 ps
   rate_banks[0]   18  -5.5  27  m1_hit_m2 -> m2_word[36]
   rate_banks[1]   12  -2.1  28  m1_hit_m2 -> m2_word[43]

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Setup WNS
     - -528.8 ps
     - -5.5 ps
   * - Setup TNS
     - -204.4 ns
     - -0.085 ns
   * - Failing endpoints
     - 1,491
     - 30
   * - Worst path depth
     - 49 cells
     - 27 cells

Diagnosis
---------

* The placed WNS is within the target of -55 ps (5% of the period).
* All 30 failing endpoints remain in the rate banks, from the registered M1
  forwarding select ``m1_hit_m2`` through the CNP scaling product into
  ``m2_word.cycles_per_byte``. That select drives about 125 multiplexer
  inputs.
* Four slew misses remain on ``config_q`` inputs of the rate banks (up to
  38 ps over the 320 ps limit at SS), fed from the registers' outputs; the
  placement repair did not buffer them.
* The floorplan check of this database was not run; the check on P1's
  database failed only on the missing clock gate in the packet builder.

Fix
---

The M1 forwarding select now acts at the end of the read data stage, so M1
starts from plain registers (commit 0eb70dd). The run that measures it is
listed in the table once it is complete.
