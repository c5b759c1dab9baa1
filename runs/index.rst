Runs
====

One row for each run that decided something. Times are of 19 and 20 December
2026 on this project's machine, at the thread count given. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold at FF, both with
ideal clocks before the clock tree. Empty cells were not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - Lane synthesis, BATCH 8, 4 threads
     - before 152cfeb
     - synthesis
     -
     -
     -
     -
     -
     - 46,691 cells, 7,017.6 um2
     - lane_batch8_synthesis.rst
   * - Lane placement, BATCH 4, 4 threads
     - 06f8e83
     - placement
     - +125.9
     - 0
     - -12.1
     -
     -
     - 26,175 cells, 4,696.9 um2, 50.1%
     - lane_place_batch4.rst
   * - Top placement, 4 threads, 01:20
     - c2dca01
     - placement
     - -580.7
     - -7,135.8
     -
     -
     -
     -
     - top_place_first.rst
   * - Top placement, 4 threads, 02:04
     - between c2dca01 and the next top flow commit
     - placement
     - -266.1
     - -3,031.9
     -
     -
     -
     - 53,367 own cells, 10,040.6 um2
     - top_place_first.rst
   * - Top placement, 4 threads, 03:10
     - b1e8c81
     - placement
     - +8.7
     - 0
     -
     -
     -
     - 49,827 own cells, 9,584.6 um2
     - top_place_first.rst
   * - Top placement, 4 threads, 03:31
     - f4dcd56
     - placement
     - +8.7
     - 0
     -
     -
     -
     - 49,827 own cells, 9,584.6 um2
     - top_place_first.rst
   * - Lane clock tree and global route, 4 threads
     - b1e8c81
     - global route
     - +0.4
     - 0
     - -0.8 (SS), -1.3 (FF)
     - none
     -
     - 35,119 cells, 5,482.8 um2, 58.5%
     - this table
   * - Lane detailed route, 4 threads, 02:33 to 03:30
     - b1e8c81
     - detailed route
     -
     -
     -
     - none
     - 0 (router)
     -
     - this table; fill, GDS and sign-off had not finished at the stop
   * - CI script on a clean clone, 8 threads
     - c2dca01
     - early sign-off of the top
     -
     -
     -
     -
     -
     - 15.5 minutes
     - ci_first_dry_run.rst
   * - CI script on a clean clone, 8 threads
     - 674eda6
     - every step passed
     -
     -
     -
     -
     -
     - 17.3 minutes
     - this table
