Runs
====

One row for each run that decided something. Times are of 19 to 24 December
2026 on this project's machine, at the thread count given. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold at FF, both with
ideal clocks before the clock tree. Empty cells were not measured. Results
that were measured outside these records are collected in Results outside the
pass records (``history.rst``).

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
   * - Lane to GDS, first pass, 4 threads, 07:33 to 09:20, 20 December
     - e3ca27b
     - sign-off: 26 passed, ir and record failed
     - +0.9 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - none
     - 0
     - 35,472 cells, 5,466 um2
     - lane_first_full_pass.rst
   * - Top placement, outputs north, 4 threads, 20 December
     - 0852470
     - placement
     - +5.4
     - 0
     -
     -
     -
     - 32,715 own cells
     - top_first_pass.rst
   * - Top clock tree, outputs on the notch floor, 4 threads, 20 December
     - a693b59 (flow), e3ca27b (RTL)
     - clock tree; global route stopped with overflow after 50 minutes
     - -155.9
     - -13,272.9
     - -48.4
     - not cleared
     -
     - 9,990 top registers, 716 ps mean insertion at SS
     - top_first_pass.rst
   * - Top clock tree, outputs north, 4 threads, 20 December
     - a693b59
     - clock tree stopped with RSZ-0060 after 13,417 hold buffers
     - -296.3 (before repair)
     -
     - -152.2 (before repair, SS)
     -
     -
     -
     - top_first_pass.rst
   * - CI script on a clean clone, 8 threads, 20 December
     - ebaf636
     - every step passed, coverage included
     -
     -
     -
     -
     -
     - 19.3 minutes
     - this table
   * - Lane to GDS, second pass, 4 threads, 09:50 to 11:36, 20 December
     - b6515fc
     - sign-off: 23 passed; ir, slack, clocks and electrical failed
     - +38.7 (sign-off)
     - 0
     - -9.2 (sign-off, FF)
     - none
     - 0
     - 35,416 cells, 5,461 um2
     - lane_second_pass.rst
   * - Lane to GDS, third pass, 6 threads, 20 December
     - c3d19b1
     - sign-off: 26 passed; clocks open (2 pins at 70.4 ps, TT)
     - +32.1 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - none
     - 0
     - 38,527 cells, 5,695 um2
     - lane_third_pass.rst
   * - Lane to GDS, fourth pass, 6 threads, 20 December
     - 09ac294
     - SIGNOFF PASS, 27 passed
     - +3.1 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - none
     - 0
     - 38,181 cells, 5,671 um2
     - lane_fourth_pass.rst
   * - Top placement on the second pass's lane views, 8 threads, 20 December
     - aeab5b9
     - placement
     - +1.2
     - 0
     -
     -
     -
     - 32,814 cells
     - top_second_pass.rst
   * - Top clock tree with gate copies, 8 threads, 20 December
     - 21696ff
     - clock tree and repair; global route stopped at iteration 19 of 50
     - -247.4
     - -3,734.6
     - +8.4
     - not cleared
     -
     - 49,224 cells, 13,113 hold buffers
     - top_second_pass.rst
   * - CI script on a clean clone, 8 threads, 20 December, 12:00
     - a2c0104
     - every step passed, coverage included
     -
     -
     -
     -
     -
     - 18.4 minutes
     - this table
   * - CI script on a clean clone, 8 threads, 20 December, 16:28
     - c0fbfda
     - every step passed
     -
     -
     -
     -
     -
     - 17.0 minutes
     - this table
   * - Top scan shift simulation, Icarus, 1 thread, 20 December
     - aeab5b9 (placed top), b6515fc (routed lane)
     - 20 chains shift clean, 0 wrong bits in 8,004 cycles
     -
     -
     -
     -
     -
     - 12,744 s
     - this table
   * - Top on the fourth pass's lane views, build A, 8 threads, 20 December
     - 3cf4628
     - detailed route stopped in its second iteration (61,212 violations at 70%)
     - -1,050.3 (global route)
     -
     - -285.2 (global route, FF)
     - 10,848 (CUGR)
     -
     - 44,615 cells, 6,814 hold buffers
     - top_third_pass.rst
   * - Top on the fourth pass's lane views, build B, 4 threads (router 14), 20 December
     - 8e79843
     - GDS; detailed route stopped after 4 iterations
     - -252.4 (final)
     - -23,531.8
     - -34.5 (final, FF)
     - 3,297 (CUGR)
     - 1,500 router violations
     - 43,712 cells, 8,793 hold buffers
     - top_third_pass.rst
   * - Lane scan shift simulation, Icarus, 1 thread, 20 December
     - 09ac294 (routed lane, fourth pass)
     - 2 chains of 3,938 flops shift clean
     -
     -
     -
     -
     -
     - 1,090 s
     - this table
   * - CI script on a clean clone, 8 threads, 20 December, 21:05
     - 322fe9f
     - every step passed
     -
     -
     -
     -
     -
     - 16 minutes
     - this table
   * - CI script on a clean clone, 8 threads, 20 December, 23:17
     - dedd0df
     - every step passed
     -
     -
     -
     -
     -
     - 15.5 minutes
     - this table
   * - Top build B, whole sign-off run, 21 December
     - 8e79843
     - 28 groups reported; killed out of memory in the IR-drop group, no verdict
     - -252.4 (SS)
     -
     - -34.5 (FF)
     -
     - 76 markers in rules that stock blocks do not break, on 396 of 1,976 windows; 34 LVS shorts
     -
     - top_fourth_pass.rst
   * - Top build C, 4 threads (router 10), 21 December
     - 23fa411
     - GDS; detailed route of 10 iterations
     - -179.6 (final)
     - -7,993.4
     - -30.7 (final, FF)
     - 3,285 (CUGR)
     - 34 router violations; 2 LVS shorts
     - 45,675 cells, 5,692 hold buffers
     - top_fourth_pass.rst
   * - Flat timing on build B and on build C, 2 sessions side by side, 21 December
     - 8e79843, 23fa411
     - 8 sessions each
     - B -279.6, C -206.6 (flat, SS)
     -
     - B -42.3, C -37.3 (flat, FF)
     -
     -
     - about 10 minutes each
     - top_fourth_pass.rst
   * - Top scan shift simulation, lanes as shift registers, Icarus, 21 December
     - 673429a (script); builds B and C
     - 20 chains shift clean on both; fails on a cut chain, as it must
     -
     -
     -
     -
     -
     - 1,239 s (B), 1,261 s (C), 1,560 s (cut chain)
     - top_fourth_pass.rst
   * - Top ECO stage trials on build B's detailed route, 21 December
     - 086ff52 (third form)
     - routing of the changes did not converge; stopped
     -
     -
     - +5.0 (estimated, before routing)
     -
     - 890,551 at 30% of the first iteration
     - 3,005 cells added
     - top_fourth_pass.rst
   * - Top build C, sign-off run, 10 jobs, 21 December, from 02:41
     - 23fa411
     - 29 groups reported by 05:30; routing, levels, goals, faults and record not yet
     - -179.6 (SS)
     -
     - -30.8 (FF)
     -
     - DRC passes on 396 windows; 2 LVS shorts; IR 21.6% on VSS
     -
     - top_fourth_pass.rst
   * - Top build D, FIFO 3's slots spread, 4 threads, 21 December
     - 086ff52 with the floorplan change (not kept)
     - global route
     - -137.4 (global route)
     - -16,705.0
     - -19.7 (global route, FF)
     - 3,679 (CUGR)
     -
     - 7,896 hold buffers
     - top_fourth_pass.rst
   * - CI script on a clean clone, 8 threads, beside other runs, 21 December, 03:46
     - 086ff52
     - every step passed
     -
     -
     -
     -
     -
     - 18 minutes
     - this table
   * - Top build C, the groups not yet reported, 2 jobs, 21 December, 05:51
     - 23fa411
     - routing, levels, goals, faults, record
     -
     -
     -
     -
     - routing: 24 shorts and 10 spacing markers on M2 and M3
     -
     - top_fifth_pass.rst
   * - Top build E, the top of 86903c0 on the lane's fourth-pass views, 4 threads, route on 6, 21 December
     - caba3f1 with the RTL of 86903c0
     - final
     - -36.5 (final)
     - -280.9
     - -41.9 (final, FF)
     - 3,306 (CUGR)
     - 3 router violations; LVS 2 shorts
     - 10,402 hold cells after the tree
     - top_fifth_pass.rst
   * - ``make signoff``, the whole run, clean clone, 21 December, 05:50
     - b11bdc6
     - lane signed off; top to GDS (stream by hand); views and top measurements
     - lane +3.1; top -174.1 (final)
     - top -7,365.1
     - lane +6.4; top -30.5 (final, FF)
     -
     - top: 37 router violations
     - 4 hours 20 minutes to the stop
     - top_fifth_pass.rst
   * - CI script on a clean clone, 8 threads, beside other runs, 21 December
     - f5af3d5
     - every step passed (``ci: 6 passed, 0 failed``)
     -
     -
     -
     -
     -
     - 19.5 minutes
     - this table
   * - CI script on a clean clone, 8 threads, beside the whole run's lane build, 21 December, 10:40
     - 327fc7f
     - every step passed (``ci: 6 passed, 0 failed``)
     -
     -
     -
     -
     -
     - 17 minutes
     - this table
   * - ``make signoff``, the whole run, clean clone, 21 December, from 10:39
     - 327fc7f
     - lane signed off; top to GDS; views; top sign-off stopped before its end
     - lane +3.1; top -92.3 (final)
     - top -714.8
     - lane +6.4; top -36.0 (final, FF)
     - 3,169 (CUGR)
     - top: 10 router violations; LVS gds/cells fails (mirrored lanes, stream fixed in 6a07405)
     - phase 1 6,636 s, phase 2 9,935 s
     - top_sixth_pass.rst
   * - Top tree stage variants on the whole run's placement, 4 threads, 21 December
     - 327fc7f and the variants in the record
     - tree; the kept variant to global route
     - -118.4 (global route, kept variant)
     - -300.7
     - -60.7 (global route, FF)
     - 3,200 (CUGR)
     -
     - clock pins over 60 ps at TT 116 to 35
     - top_sixth_pass.rst
   * - CI script on a clean clone, 8 threads, beside the whole run's phase 3, 21 December, 15:44
     - 24400d5
     - every step passed (``ci: 6 passed, 0 failed``)
     -
     -
     -
     -
     -
     - 21 minutes
     - this table
   * - ``make signoff SIGNOFF_FROM=2``, the whole run resumed at phase 2 in the clone of 327fc7f's run, 21 December, from 16:28
     - c78a98f (the lane of 327fc7f's phase 1, unchanged)
     - lane signed off; top to GDS; views; top sign-off ended FAIL bimini_spu (not signed off)
     - lane +3.1; top -53.3 (final)
     - top -572.1
     - lane +6.4; top -55.7 (final, FF)
     - 3,360 (CUGR)
     - top: 4 router violations (3 supply shorts, LVS traces 2)
     - phase 2 7,250 s, phase 3 10,571 s
     - top_seventh_pass.rst
   * - Top stream-port trials A to D on the placement of both whole runs, 4 threads, 21 December
     - c78a98f and the trials in the record
     - tree; B to D to global route
     - -130.1 (D, global route)
     - -5,145.8
     - -52.2 (D, global route, FF; TNS -554.5)
     - 3,643 (D, CUGR)
     -
     - TREADY outputs +77 to +108 ps after the tree (kept in 9d2f39d)
     - top_seventh_pass.rst
   * - CI script on a clean clone, 8 threads, 21 December, 21:34
     - e304b77
     - every step passed (``ci: 6 passed, 0 failed``)
     -
     -
     -
     -
     -
     - 17 minutes
     - this table
   * - Top from its floorplan to GDS, 4 threads (router 10, 20 iterations), on the seventh pass's lane, 21 and 22 December, from 22:43
     - dded02d (run as a branch with the same files)
     - GDS; sign-off groups slack, clocks, electrical, routing, LVS, DRC, gatesim, parasitics and corners with ``--only``; own checks
     - -52.6 (final, SS)
     - -175.4
     - -21.7 (final, FF; 219 endpoints in the sign-off)
     - 4,050 (CUGR)
     - 0 router violations; LVS passes
     - tree 645 s, global route 1,224 s, route 3,993 s
     - top_eighth_pass.rst
   * - Top tree stage with late-port-register buffers, 4 threads, on the eighth pass's placement, 22 December
     - e403760 (ba99495 and the orphan fix)
     - tree; ba99495 also to global route
     - +1.9 (tree, SS)
     - 0
     - -14.1 (tree, FF)
     -
     -
     - port register offset 37.9 ps (SS), 27.9 ps (FF) at the tree stage
     - top_eighth_pass.rst
   * - CI script on a clean clone, 8 threads, 22 December, 02:49
     - a6047a6
     - every step passed (``ci: 6 passed, 0 failed``)
     -
     -
     -
     -
     -
     - 20 minutes
     - this table
   * - Lane views against flat timing, 1 thread a session, on the eighth pass's top and lane, 22 December
     - 30c4d0f
     - lane views (SS, TT, FF, LEF); view sessions of flat timing in both modes
     - -51.9 (top on the views, SS; flat -55.1)
     - -129.3
     - -22.0 (top on the views, FF; flat -27.4)
     -
     -
     - views within 3.2 ps (setup, SS) and 5.1 ps (hold, FF) of flat timing at every lane pin group
     - lane_views_agreement.rst
   * - Top from its tree stage to GDS, 4 threads (router 8, 20 iterations), on the seventh pass's lane, 22 December
     - ba99495
     - GDS; sign-off groups slack, electrical and clocks with ``--only``
     - -20.9 (final, SS)
     - -76.2
     - -26.8 (FF, sign-off; 307 endpoints)
     - 4,003 (CUGR)
     - 0 router violations
     - port register skew passes in the sign-off; 247 pins over the slew limit at SS
     - top_ninth_pass.rst
   * - Top from its floorplan, 4 threads (router 8), lane outputs buffered, 22 December
     - ff2f598
     - stopped in detailed routing (lane views found wrong)
     - -14.8 (tree, SS)
     - -29.5
     - -9.3 (tree, FF)
     -
     -
     - 583 lane outputs buffered; port register offset 37.4 ps (SS), 27.9 ps (FF) at the tree stage
     - top_ninth_pass.rst
   * - ``make signoff`` schedule: ``make -n`` and two runs with stand-in steps, and the lane's scan shift under Verilator on 1 job, 22 December
     - this record's commit, with the lane of 327fc7f
     - schedule only; the lane's scan shift passed under Verilator and failed on a broken chain
     -
     -
     -
     -
     -
     - estimate 17,936 s (4 h 59 min) against 27,142 s
     - signoff_time.rst
   * - Top floorplan, grid and placement with the lane centre straps, 2 threads, 22 December; the straps added to the seventh pass's routed top and its ir group run on it (a trial, removed by 292bbc7)
     - 7c7af68
     - placement; ir group (``--only ir``) on the seventh pass's route with the straps
     - +56.3 (placement)
     - 0
     -
     -
     -
     - IR group 0.94% on VDD, 0.71% on VSS (seventh pass 1.88%, 1.87%), read only because the straps stand where the group lumps a lane's current
     - top_ir_grid.rst
   * - Top grid without the centre straps, 2 threads, and ``make measure-ir-top`` and ``measure-ir-top-bad``, 1 thread each, on the seventh pass's lane, 22 December
     - 292bbc7, ed54fcb
     - grid; the project's IR check of the lanes under the top's straps
     -
     -
     -
     -
     -
     - lane and top at most 0.772% on VDD and 0.943% on VSS, the top adding at most 1.35 mV; the damaged grid fails
     - top_ir_grid.rst
   * - Whole ``make signoff`` on a clean clone, lane 6, top 4, router 10 threads, 22 December
     - f936920
     - both levels to GDS, every own check; the top's sign-off killed by the OOM killer at 922 s; slack, electrical and clocks run again alone
     - -23.5
     - -107.3
     - -25.4
     - 4,134
     - 5 router violations
     - lane ``SIGNOFF PASS``; top 91 slew pins; flat timing fails; whole run 12,630 s
     - top_tenth_pass.rst
   * - Final revision lane, ``make hash-lane``, 6 threads, and its sign-off, 22 December
     - ec63a63
     - lane to GDS and views; ``signoff run signoff/spu_lane_hash.toml``
     - +20.9 (flow)
     - 0
     - +0.8 (flow)
     -
     - 0 router violations
     - 47.2% utilization; ``SIGNOFF FAIL``, 25 passed, rtl, ir 1.28%, clocks 60.5 ps and record fail
     - top_tenth_pass.rst
   * - Top ECO stage trial with incremental global route, 4 threads, 22 December
     - 69667b1
     - repair and incremental global route; detailed route stopped in its first iteration
     - -74.4 (after repair)
     - -111.7
     - +5.0
     -
     - 1,127,531 at 40% of iteration 1
     - 222 cells added, 278 nets taken up
     - top_tenth_pass.rst
   * - Whole ``make signoff`` on a clean clone, lane 6, top 4, router 10 threads, 22 December
     - af2b340
     - both levels to GDS; the top's sign-off killed by the OOM killer at 702 s, the run stopped after the lane's sign-off
     - -20.3 (flow)
     - -72.6
     - -21.9 (flow)
     - 3,995
     - 1 router violation
     - lane ``SIGNOFF PASS``; flat timing fails; top build 4,226 s
     - top_eleventh_pass.rst
   * - Repair on the global routes of af2b340, trials in new sessions, 4 threads
     - af2b340
     - repair, legalization and a second CUGR route
     - +5.2 (estimate)
     - 0
     - +10.0 (estimate)
     - 6,156
     -
     - 2,026 cells added; without the guide restore the second route reads -67.8 ps of hold
     - top_eleventh_pass.rst
   * - Top ECO stage trial with CUGR and restored guides, 4 threads, router 5
     - 2bafee6
     - repair and global route; detailed route stopped in its first iteration
     - +0.6 (after repair)
     - 0
     - +5.0
     -
     - 962,081 at 30% of iteration 1
     - 1,040 cells changed, 893 nets taken up
     - top_eleventh_pass.rst
   * - Final revision lane again, and its sign-off with ``--record``, 22 December
     - af2b340
     - lane to GDS and views; ``signoff run signoff/spu_lane_hash.toml --record``
     - +21.7
     - 0
     - +1.6
     -
     - 0 router violations
     - ``SIGNOFF FAIL``, 25 passed; rtl, ir 1.28%, clocks 60.5 ps fail
     - top_eleventh_pass.rst
   * - Whole ``make signoff`` on a clean clone with the repair stage on the global routes, 22 December
     - 2bafee6
     - stopped in the detailed router's seventh iteration
     - +6.0 (guides)
     - 0
     - -8.8 (guides)
     - 6,225
     - 7,979 after six iterations
     - 2,143 cells added by repair; the stage taken off the way to GDS
     - top_twelfth_pass.rst
   * - Whole ``make signoff`` on a clean clone, own checks in turn beside the sign-off runs, 22 December
     - 4037c1c
     - every step reported in 9,403 s; top ``SIGNOFF FAIL`` (routing, lvs; open ir, slack, clocks, electrical), lane ``SIGNOFF PASS``
     - -16.0
     - -174.2
     - -19.0
     - 4,151
     - 3 router violations (M3 shorts)
     - flat setup +0.8, flat hold -27.4
     - top_thirteenth_pass.rst
   * - Lane clock chain trim on that run's global routes, new session, 2 threads
     - 732b5f9
     - global route (guides)
     - -18.6
     - -163.5
     - -8.5
     -
     -
     - 6 delay buffers out (lanes 4, 6, 7)
     - top_thirteenth_pass.rst
   * - Top build with that trim, from the whole run's tree database, 4 threads, router 10
     - 732b5f9
     - final stage; the trim taken out of the flow after it
     - -44.5
     - -209.7
     - -19.1
     -
     - 0 router violations after 17 iterations
     - flow's final figures; setup lost at lane 6's out_ready
     - top_thirteenth_pass.rst
   * - Final revision lane again, and its sign-off with ``--record``, 22 December
     - 4037c1c
     - lane to GDS and views; ``signoff run signoff/spu_lane_hash.toml --record``
     - +16.2
     - 0
     - +0.6
     -
     - 0 router violations
     - ``SIGNOFF OPEN``, 26 passed; rtl (a ``tool:`` row), ir 1.27%, clocks 65.7 ps open
     - top_thirteenth_pass.rst
   * - Final top (``make hash-top`` on the whole run's routed top) and its sign-off with ``--record``
     - 4037c1c
     - final stage on the final lane's views, GDS, views; ``make hash-checks``
     - -16.0
     - -174.5
     - -23.3 (-29.5 at SS)
     -
     - the base's 3 shorts
     - ``SIGNOFF FAIL``, 21 passed; frozen a ``tool:`` row, sdc fixed after the run
     - top_thirteenth_pass.rst
   * - Base lane with ``--release``
     - 4037c1c
     - sign-off with the release bars
     - +3.1
     - 0
     - +6.4
     -
     - 0
     - ``SIGNOFF PASS spu_lane: 29 passed``
     - top_thirteenth_pass.rst
   * - ECO stage trials A and B on the whole run's routed top (hold margin 12 ps), 4 threads, router 10, 23 December
     - uncommitted, before e270980
     - detailed route, stopped at 7,098 and 5,062 violations
     - +5.6 (estimates)
     - 0
     - +8.1 (estimates)
     - 5,634
     - stalled
     - 4,258 cells added, 3,572 of them in the spine
     - top_fourteenth_pass.rst
   * - ECO stage trial C (hold margin 5 ps, 2% buffer cap), then the final stage and GDS
     - e270980
     - ECO stage to its end, final stage, GDS
     - -3.2
     - -3.2
     - -12.3
     - 4,565
     - 85 router violations (73 M3 shorts beside FIFO 3's column)
     - 998 cells added; flow's final figures
     - top_fourteenth_pass.rst
   * - Pass end cost at the top, ``make sim-top-pass`` and ``hash-sim-top-pass``, Verilator, 2 jobs, 23 December
     - fc1eacc (RTL), with this record's bench
     - RTL simulation, both revisions
     -
     -
     -
     -
     -
     - pass end 27.4 to 28.0 cycles with one busy lane, 38.7 to 39.0 with both lanes of a pair; ``BENCH PASS``
     - pass_end_cost.rst
   * - Whole run of fc1eacc, final top build (ECO stage, 5 router threads), 23 December
     - fc1eacc
     - ECO stage to its end, final stage, GDS
     - -13.7
     - -45.9
     - -28.8
     - 4,841
     - 421 router violations after 20 iterations
     - 1,720 cells added (hold repair at its 2% cap); flow's final figures
     - top_fifteenth_pass.rst
   * - Whole run of fc1eacc, base top build (ECO stage, 10 router threads), 23 and 24 December
     - fc1eacc
     - detailed route of the ECO stage, stopped in its 20th iteration
     - -22.7 before repair
     - -115.5 before repair
     - -30.1 before repair
     - 5,023
     - 1,411 after 19 iterations
     - 1,757 cells added (hold repair at its 2% cap)
     - top_fifteenth_pass.rst
   * - Base top of the whole run of fc1eacc, final stage on the routed database with no ECO stage, full sign-off, 6 jobs, 24 December
     - fe6cef7 (flow of fc1eacc)
     - ``SIGNOFF FAIL bimini_spu: 22 passed``; failed crossings, clocks; open routing, ir, lvs, slack, electrical
     - -23.0
     - -123.9
     - -29.5
     - 4,004
     - 5 router markers
     - 386 hold endpoints at FF, 346 of them on lanes 4 and 6
     - top_sixteenth_pass.rst
   * - ECO stage trials on that routed top, routing changes into the kept wires, 4 to 8 threads, 24 December
     - before c161ff7
     - the router's first iteration
     -
     -
     -
     -
     - 1,005,682 to 1,712,242 with the extraction in the router's session; 2 to 13 without it
     - two to 497 nets to route
     - top_sixteenth_pass.rst
   * - ECO stage with flavour swaps only, both tops, 4 threads, 24 December
     - c161ff7
     - ECO stage, final stage, GDS
     - +3.0
     - 0.0
     - -18.4 (base), -18.3 (final)
     -
     - 5 router markers (unchanged)
     - 354 and 387 cells swapped; GDS lacked three M2 shapes, not used
     - top_sixteenth_pass.rst
   * - ECO stage with repair cells, both tops, 4 threads, router 7, 24 December
     - f7ed660
     - ECO stage, final stage, GDS
     - -2.8
     - -2.8
     - -26.4
     -
     - 4 router markers (the route stage's own)
     - 56 and 155 cells added, 121 and 319 nets routed in 2,115 and 2,271 s
     - top_sixteenth_pass.rst
   * - Whole run, both revisions, stopped in phase 3, 24 December
     - 8a06b22
     - GDS of both tops; sign-off of both lanes and both tops
     - +5.0
     - 0.0
     - -19.4 (base), -19.5 (final)
     -
     - 1 router marker (M2)
     - 90 ECO cells, 188 nets routed in 2,103 s
     - top_seventeenth_pass.rst
   * - Sign-off of both revisions at commit e18f2e4 on the tops of the whole run of commit 8a06b22, 24 December
     - e18f2e4
     - sign-off of both lanes and both tops; lane views written again
     - +5.0
     - 0.0
     - -19.4 (base), -19.5 (final)
     -
     - 1 router marker (M2)
     -
     - top_eighteenth_pass.rst
