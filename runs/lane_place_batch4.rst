Lane placement at BATCH 4
=========================

``make lane-place THREADS=4`` at commit 06f8e83 took the BATCH 4 lane from
synthesis through placement in about 11 minutes (synthesis 77 s, floorplan
3 s, power grid 34 s, timing-driven global placement 318 s, repair and
legalization 112 s).

The outline was fixed once from this synthesis: 4,123.3 um2 of cells at 44%
over the core outside the 2,214.7 um2 of macros needs 11,585.7 um2 of core,
which at 3:2 with the core margins is 132.462 x 88.290 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - Cells
     - 27,129
     - 26,175 and 1,915 taps
   * - Cell area
     - 4,123.3 um2
     - 4,696.9 um2 with taps
   * - Utilization, the plan's basis
     - 44.0%
     - 50.1%
   * - SLVT share of cells
     - 14.1%
     - 8.5%
   * - Setup WNS / TNS at SS
     -
     - +125.9 ps / 0
   * - Hold WNS at FF, ideal clocks, before repair
     -
     - -12.1 ps

Timing is at SS (0.63 V, 100 C) with the scan flops swapped in, the ICG clock
gates, 5% OCV (10% on the macro's typical-only view) and 30 ps of setup
uncertainty, with ideal clocks and estimated parasitics. The scan swap adds
0.0729 um2 for each of the 7,872 flops, about 6 points of utilization. There
are two chains of 3,936 flops, with two lockup latches where chain 0 passes
the 33 ``ring_clk`` flops.

The worst path runs from ``out_ready`` into the output register's load:

.. code-block:: text

                          330.0  330.0 ^ input external delay
         3    9.5   78.8   39.3  369.3 ^ out_ready (in)
         2    1.2   25.0   54.4  455.1 v _22866_/Y (OR3x1_ASAP7_75t_R)
        24   21.6   99.2   70.3  525.5 v place1076/Y (BUFx2_ASAP7_75t_L)
         9   18.7   94.2   54.0  645.1 v place914/Y (BUFx2_ASAP7_75t_L)
        35   39.7  126.8  112.6  757.7 v place913/Y (BUFx3_ASAP7_75t_L)
         1    0.6   49.2   49.4  807.1 ^ _24743_/Y (OAI22x1_ASAP7_75t_R)
                                 933.0   data required time
                                 125.9   slack (MET)

The next is the scheduler queue's one-hot head select, which fans out to every
bit of the queue's output multiplexer (+191.7 ps). Macro reads have +681 ps.
The hold misses before the clock tree are at the macros' write-data pins, where
the pin channels leave room for hold buffers. Not run here: the clock tree,
routing, IR drop and shift-mode timing.
