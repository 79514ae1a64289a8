P1: first placement at four banks
=================================

The first full synthesis and placement, ``NUM_BANKS`` = 4, with the rate
bank as first written (commit e58af99).

Result
------

.. code-block:: text

   standard cells      143801     (synthesis)
   flip-flops          17171
   setup WNS -528.8 ps
   setup TNS -204404 ps
   rate_banks[3]   126  -528.8  49  m1_qp[2] -> m2_word[111]
   rate_banks[0]   132  -519.5  45  m2_word[35] -> rate_update_eligible
   scheduler       979  -134.2  25  control/grant_enable -> scheduler/track_send_qp[22]

Diagnosis
---------

* Every rate bank path above -500 ps ran 45 to 49 cells from the M1
  forwarding compare of the QP index, through the forwarding select, into a
  13 by 22 bit product and its final add, all inside M1.
* Setup repair in detailed placement gained only 92 ps, so the cause was
  logic depth and not placement.
* The synthesis counted 143,801 cells, 2.9 times the planned 50,000.

Fix
---

* Rate bank: Booth partial products with carry-save reduction, the alpha
  table entry carried with each word from the read data stage, and the CNP
  time sum in one compressor tree (commit 3a433d6).
* ``NUM_BANKS`` = 2, which synthesizes to 118,450 cells against 143,801 at
  four banks with the same RTL, nearer the plan (commit e69a97e).

See P2 for the figures after the fix.
