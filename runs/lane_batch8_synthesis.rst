Lane trial synthesis at BATCH 8
===============================

The first synthesis of the lane (``make lane-synth``, BATCH 8, the RTL of the
first hours, nearest commit 152cfeb with ``BATCH = 8``) came out at almost twice
the plan's estimate of 24,000 cells.

.. code-block:: text

       46691 9.22E+03 cells
       12650 DFFHQNx1_ASAP7_75t_L
        4864 INVx1_ASAP7_75t_R
          31 ICGx1_ASAP7_75t_R
           8 fakeregfile_128x64

Flops are more than half of the area. Most of them hold batches in flight,
and all of those are BATCH tuples wide: the eight scheduler-queue entries
(4,526 flops), the sort pipeline, the three scheduler places and the output
stages. At 44% the outline would have been 165.7 x 110.4 um against the plan's
122 x 81 um.

Scratch syntheses of the same RTL at each BATCH value gave the following.

.. list-table::
   :header-rows: 1

   * - BATCH
     - Lane cells
     - Model rate (tuples per cycle)
   * - 4
     - about 21,500
     - 3.69
   * - 8
     - about 38,100
     - 4.00 (input bound)
   * - 16
     - about 63,500
     - 4.00 (input bound)

The specification asks for the BATCH value nearest 24,000 cells, and the plan
accepts 4 when the trial synthesis runs large. BATCH 4 keeps the rate above
the target of 3 tuples per cycle, so BATCH was set to 4 (commit 152cfeb). The
project flow's synthesis then gave 27,129 cells of 4,123.3 um2, from which the
outline was fixed (see ``lane_place_batch4.rst``).
