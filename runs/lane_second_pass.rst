Lane, second pass with the top rail's vias
==========================================

The lane was run again from its floorplan with the pin tracks kept clear of
the M5 strap pairs (commit b6515fc's flow, the RTL of e3ca27b), on 4 threads
on 20 December, and ``signoff run signoff/spu_lane.toml --record`` judged it on
8 cores. The first pass is recorded in ``lane_first_full_pass.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Global placement with scan
     - 318
     -
     -
     -
   * - Placement
     - 100
     - 26,262
     - +128.4
     - -12.3 (ideal clocks)
   * - Clock tree and repair
     - 215
     - 32,818
     - +33.7
     - +0.3
   * - Global route and repair
     - 1,736
     - 35,416
     - +6.7
     - -12.1
   * - Detailed route (0 violations left)
     - 3,523
     -
     -
     -
   * - Fill, extraction, final views
     - 148
     - 35,416
     - +38.7
     - -8.1

Sign-off
--------

::

   FAIL  electrical   9 of 13 items passed, 269 s
           fail slew/func/FF: 8 pins over; worst _29101_/B1 0.3307 ns (at most 0.32), _29121_/B1 0.3306 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 287 s
           fail hold/func/FF: -0.009175 ns (at least 0), u_back.u_bank_scheduler.g_write[5].data_stored[12]$_DFF_P_/QN
             to u_back.u_bank_scheduler.g_write[4].data_stored[30]$_DFF_P_/SI; 5 of 16419 endpoints miss, by 0.03014 ns in all
   FAIL  clocks       14 of 16 items passed, 747 s
           fail slew/func/TT: 72.717 ps (at most 60), u_back.u_bank_scheduler.g_write[4].data_stored[35]$_DFF_P_/CLK; 11 of 7878 pins over
   FAIL  ir           1 of 2 items passed, 789 s
           fail drop/VDD: 1.0173 % (at most 1), 7.12 mV at u_back.g_line_buffer[1].u_lb_ram.u_macro (28.912, 16.944)
   SIGNOFF FAIL spu_lane (not signed off): 23 passed; failed: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - VDD static drop
     - 65.1%
     - 1.017%
   * - VSS static drop
     - 1.014%
     - within 1%
   * - Setup slack at SS
     - +0.9 ps
     - +38.7 ps
   * - Hold slack at FF
     - +3.0 ps
     - -9.2 ps
   * - Clock-pin slew at TT
     - within 60 ps
     - 72.7 ps on 11 pins
   * - Clock skew, port skew
     - 91 ps, 36 ps
     - 79 ps, 40 ps
   * - Power on the workload
     - 82.1 mW
     - 82.1 mW

Diagnosis
---------

The top rail now has its vias, and the worst VDD drop, 1.017%, is at the
supply pins of line buffer macro 1. Its cause has not been looked into.

The hold, clock slew and slack misses share one cause. The write-data
registers of bank 4 (``g_write[4].data_stored``) sit behind their clock gate on
a leaf whose pins reach 72.7 ps of slew at TT, and whose clock arrives about
50 ps after that of the emitter and of bank 5, which feed their scan inputs.
Global route's hold repair had left those scan hops at -12.1 ps, and routing
brought them to -9.2 ps. The leaf is ``clknet_3_4_0`` of
``g_write[4].write_clk``, a BUFx12 with 12 flops. With so few loads the
slew points to a long leaf wire, but its length was not measured. The first pass placed this leaf differently and met
both limits, so the margin is small either way.

A post-route ECO script (hold buffers with the routed cells held in place,
the changed nets' wires destroyed, incremental global route, detailed route)
was tried on the first pass's routed database. The detailed router did not
keep the other nets' routes, and its first iteration reached 761,288
violations, so the script was dropped and is not in the flow.

Next: size the gated leaves' drivers for 60 ps at TT before the tree's repair,
or cap their fanout, and let the hold repair at global route keep the
margin; then the ECO with the router limited to the changed nets.
