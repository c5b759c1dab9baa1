Whole run of commit f936920 (top, tenth pass)
=============================================

``make signoff`` ran on a clean clone of commit f936920 on 22 December, from
09:56 UTC, with the schedule's thread counts (lane 6, top 4, detailed router
10). It is the first whole run on the frozen lane views of commit 30c4d0f and
the lane output buffers of commit ff2f598. Beside it ran a CI dry run (8
threads, 26 min), the final revision's lane build (``make hash-lane``, 6
threads, ``nice -n 19``), the final revision's function checks and a trial of
the top's ECO stage (4 threads).

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane build (to GDS and views)
     - passed
     - 6,021
   * - top build (to the final stage)
     - passed
     - 9,273 (detailed route 5,932, 20 iterations)
   * - top GDS
     - passed
     - 86
   * - top sign-off
     - FAILED: the kernel's OOM killer stopped the sign-off command at 922 s
     - 922
   * - lane sign-off
     - ``SIGNOFF PASS spu_lane: 27 passed``
     - 2,695
   * - lane and top scan shift (Verilator)
     - passed, 2 and 20 chains
     - 1,491 and 1,668
   * - lane and top measurements
     - passed, 7 and 6 steps
     - 735 and 1,134
   * - four-state simulation
     - passed, 46 of 46 control outputs known
     - 379
   * - views
     - passed
     - 1,359
   * - top IR check (``make signoff-ir-top``)
     - passed
     - 3,271 (waits for the lane's sign-off)
   * - flat timing
     - FAILED: flat_func_SS, flat_func_FF, flat_shift_FF missed
     - 2,118
   * - whole run
     - 13 of 13 steps reported, 2 failed
     - 12,630 (3 h 31 min)

The whole run took 3 h 31 min, but the top's sign-off, the longest step
(10,571 s on the old schedule), was killed after its first ten groups had
passed (rebuilt, design, bench, coverage, size, structure, equiv, placement,
rtl, gatesim). The kernel log shows ``Out of memory: Killed process ...
(python3) ... anon-rss:10016236kB`` at 12:47 UTC, when phase 3's steps, the
final revision's lane build, its function checks and the ECO trial ran
together. A whole run must therefore have the machine to itself, and the time
of a whole run with the top's sign-off is still not measured.

Top sign-off groups on this build
---------------------------------

The slack, electrical and clocks groups were run again on the same build
(``signoff run signoff/bimini_spu.toml --only slack,electrical,clocks -j 3``,
out ``build/signoff/w1_groups``):

::

  OPEN  electrical   7 of 13 items passed, 2138 s
        fail slew/func/SS: 91 pins over; worst _17933_/A2 0.4268 ns (at most 0.32)
  OPEN  slack        35 of 42 items passed, 2139 s
        fail setup/func/SS: -0.023523 ns, s3_axis_tdata[261] to u_slice3.g_entry[0].data[261]$_DFF_P_/D; 16 of 22902 endpoints miss
        fail hold/func/SS: -0.013412 ns, scan_in[4] to u_lane0/scan_in[0]; 2 of 22915 endpoints miss
        fail hold/func/TT: -0.013765 ns, u_slice2.g_entry[1].data[6]$_DFF_P_/QN to u_lane4/in_data[6]; 65 of 22915 endpoints miss
        fail hold/func/FF: -0.025362 ns, u_ring_node0.scratch[13]$_SDFFE_PN0P_/QN to u_ring_node0.frame_address[4]$_SDFFE_PN0P_/SI; 308 of 22915 endpoints miss

The clocks group had not reported when its run was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass (ba99495)
     - This run (f936920)
   * - Setup at SS
     - -20.9 ps (13 endpoints)
     - -23.5 ps (16)
   * - Hold at FF
     - -26.8 ps (307)
     - -25.4 ps (308)
   * - Hold at TT
     - -16.7 ps (36)
     - -13.8 ps (65)
   * - Slew pins over 0.32 ns at SS
     - 247, worst 0.453 ns
     - 91, worst 0.427 ns
   * - Router violations after detailed route
     - 0
     - 5 (4 shorts to the supply on M3, 1 spacing on M2)
   * - Global-route overflow
     -
     - 4,134 (bottleneck at gcell 838, 451, the top of the free column)

The lane output buffers took the slew misses from 247 to 91 pins, and the
setup miss moved from lane 7's ``out_last`` to the stream inputs of slice 3,
whose paths carry eight hold buffers after a 198 ps port net (global route
report). The flow's own final reports read -22.5 ps of setup at SS and
-25.4 ps of hold at FF (-2,096 ps TNS).

Flat timing
-----------

``make flat-sta`` read -12.5 ps of setup at SS flat against -23.1 ps on the
lane views, and -25.9 ps of hold at FF flat against -25.4 ps. At each lane
pin group the views agree with flat setup within 3.2 ps and with flat hold
within 4.9 ps. No miss is inside a lane.

Own checks
----------

The port register offset passes after the tree (37.4 ps at SS, 28.1 ps at FF)
and on the final database (43.5 ps at SS, 33.5 ps at FF). The lanes under the
top's straps drop at most 0.770% on VDD and 0.942% on VSS, the top adding at
most 1.34 mV.

Not run
-------

The top's sign-off groups after gatesim (mutants, crossings, grid, lvs,
macros, power, parasitics, corners, drc, exceptions, constrained, sdc, ir,
routing, levels) did not run on this build, nor did ``--record`` for the top.

ECO stage trial on this build
-----------------------------

``flow/bimini_spu/eco.tcl`` of commit 69667b1 ran on a copy of this build's
routed database (4 threads). Every edit now follows ``global_route
-start_incremental``, and every changed net got guides (FastRoute, since
CUGR's incremental mode stopped with signal 11). Before repair, on extracted
wires: setup -21.9 ps at SS, hold -25.4 ps at FF, 91 slew pins. After repair,
on estimates for the changed nets: setup -74.4 ps, hold +5.0 ps, 1 slew pin,
with 222 cells added and 278 nets taken up. The setup loss was not traced (the
trim of lane 7's clock delay chain is the likely cause). Detailed routing
reached 1,127,531 violations at 40% of its first iteration and was stopped at
13.7 GB, so the stage still does not route its changes, and the final stage
still reads the detailed route's database.

Final revision lane
-------------------

``make hash-lane`` (6 threads) laid out the patched lane in the base's
floorplan: 29,232 cells after synthesis, 47.2% utilization on the plan's
basis (base 44.3%), 0 router violations, and the flow's final reports read
+20.9 ps of setup at SS and +0.8 ps of hold at FF. ``signoff run
signoff/spu_lane_hash.toml -j 3`` gave ``SIGNOFF FAIL spu_lane_hash: 25
passed; failed: rtl, ir, clocks, record``:

::

  FAIL  ir      fail drop/VDD: 1.2759 % (at most 1), 8.93 mV at macro_clkbuf_6 (109.323, 18.9)
                fail drop/VSS: 1.0171 % (at most 1), 7.12 mV at macro_clkbuf_6 (109.323, 19.17)
  FAIL  clocks  fail slew/func/TT: 60.477 ps (at most 60), u_back.u_bank_scheduler.body_b[300]$_DFF_P_/CLK
  FAIL  rtl     fail registers: 549 of 8081 registers' next states differ from the RTL
  FAIL  record  runs/signoff.csv has no row for spu_lane_hash

The rtl miss was not traced (equiv passes on the same netlist). The top of the
final revision was not built.
