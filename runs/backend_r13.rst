R13: the new bump map, landings and grid through a whole run
=============================================================

Run R13 takes main from synthesis to sign-off through make in a fresh clone,
with an empty build folder and every stage at 10 threads. It is the first
whole run with the 28.3 um chessboard of pads, the own-net landings with
their flank straps, the denser M6 over the macro rows and the halved M7 in
the middle band (attempts 1 and 2 of *Static IR drop: attempts after run
R12*), the RX pin registers cut to the bits that the parser reads and the
clock tree repair's M5 clock wires (attempt 3).

How it ran
----------

* ``make signoff NUM_CORES=10 THREADS=10`` started on commit b703571.
* After the global route the clone moved to commit a8c319f: the bench's
  tests for R12's surviving mutants, the power split after the sign-off run,
  records and notes. No script of a flow stage changed, so no stage ran
  again.
* The lock folder is linked beside the clone, outside the repository, so
  that the sign-off's ``lock`` check compares the limits.

Stages
------

.. code-block:: text

   synthesis         122,174 cells, 15,064 flops (R12: 121,145 and 15,312)
   grid              52 pads, 26 of each net; 100 flank straps; M6 and M7
                     straps and landings 23.9% and 22.6% of track length
   detail placement  setup at SS -79.5 ps to +0.4 ps
   scan stitch       16 chains of 941 or 942 flops, one lockup latch
   clock tree        far sinks: 1 register moved off a leaf net
   cts_setup (SS)    setup +0.1 ps, TNS 0 (R12: -29.5 ps)
   cts_repair        412 input and 634 output port buffers (the 248 unread
                     RX inputs have none); 1,343 hold buffers (R12: 7,034);
                     setup -0.1 ps, hold 15.0 ps; core_clk mean arrival at
                     FF 192.7 ps (R12's repair saw 261 ps)
   global route      no overflow, 1,202,613 um (R12: 1,168,892 um); M7 at
                     2.4% of its resource; setup -171.5 ps to -30.7 ps,
                     TNS -343.8 ps (R12: -22.6 ps); hold 10.3 ps; 20 mask
                     clock buffers; 0 slew misses
