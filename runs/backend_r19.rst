R19: the planted fault run
==========================

Run R19 takes R18's RTL and flow unchanged to the release run, on the
commit that adds the sign-off's first ``[[fault]]`` (*Verification plan*,
section Planted faults).

How it ran
----------

* ``make gds THREADS=10`` in a fresh clone of commit 1cf1b11, build/ an
  empty folder inside the clone: every stage to the GDS in 1 h 25 min, with
  CI beside it for 21 minutes. Detailed route took 36 min at 10 threads,
  peak 19.9 GB.
* ``make release THREADS=10`` on the same build, 44 minutes
  (``r19/release.txt``). ``make signoff`` did not run, so this run has no
  recorded sign-off, final reports, own checks, hand-off views or power
  split; R18's stand for the same layout.

Result
------

.. code-block:: text

   SIGNOFF PASS rtg: 30 passed; not applicable: frozen, antenna, rebuilt, levels

* ``faults`` passes 1 of 1: with the patch applied, the register unit test
  exits 1 and prints "PAYLOAD_LENGTH 1024 with bit 13 set answered 2".
* Every other check gives R18's verdict and figures: setup +21.0 ps at SS,
  hold 4.2 ps at FF, 107.12 mW, IR 2.815% on ``VDD`` and 2.961% on
  ``VSS``, 123,321 cells at synthesis, ``record`` 17 of 17 against
  ``runs/signoff.csv``; mutants 28 of 30 and 16 of 20 with R18's six
  survivors, coverage passes.
* The synthesis cell count, the clock tree, global route and ECO summaries
  equal R18's byte for byte; the router reached 0 markers after iteration
  49, as in R18. We did not compare the GDS files.
