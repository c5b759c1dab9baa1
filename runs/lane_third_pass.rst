Lane, third pass with the macro straps and the moved leaves
===========================================================

The lane was run again from its power grid on the RTL and floorplan of the
second pass, on 6 threads on 20 December, with the changes below in the grid,
the clock tree stage and the global route stage
(``make lane-final lane-abstract THREADS=6``). ``signoff run
signoff/spu_lane.toml --record -j 8`` then judged it from the repository with
the pending rows of the second pass's fixed misses removed. The second pass is
recorded in the run record "Lane, second pass with the top rail's vias".

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Power grid
     - 39
     -
     -
     -
   * - Global placement with scan
     - 358
     -
     -
     -
   * - Placement
     - 116
     - 26,262
     - +128.4
     - -12.3 (ideal clocks)
   * - Clock tree and repair
     - 300
     - 32,816
     - +33.7
     - +0.3
   * - Global route and repair
     - 2,825
     - 38,527
     - +4.6
     - +14.6
   * - Detailed route (0 violations left)
     - 2,344
     -
     -
     -
   * - Fill, extraction, final views
     - 136
     - 38,527
     - +32.2
     - +6.9
   * - GDS and the four abstract views
     - 250
     -
     -
     -

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  ir           2 of 2 items passed, 677 s
   OPEN  clocks       14 of 16 items passed, 803 s
           fail slew/func/TT: 70.409 ps (at most 60), u_back.u_emitter.skid_line[98]$_DFF_P_/CLK; 2 of 7878 pins over
           fail slew/shift/TT: 70.409 ps (at most 60), u_back.u_emitter.skid_line[98]$_DFF_P_/CLK; 2 of 7878 pins over
   PASS  drc          3 of 3 items passed, 1072 s
   SIGNOFF OPEN spu_lane (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The items behind the fixed misses read as follows:

::

   drop/VDD        0.74957 % (at most 1), 5.25 mV at macro_clkbuf_7 (109.593, 28.08)
   drop/VSS        0.926 % (at most 1), 6.48 mV at macro_clkbuf_7 (109.593, 27.81)
   setup/func/SS   0.032142 ns, out_ready to u_back.u_emitter.out_data[409]$_DFF_P_/D
   hold/func/FF    0.00811 ns, u_back.u_bank_scheduler.body_b[293]$_DFF_P_/QN to u_back.u_bank_scheduler.body_a[293]$_DFF_P_/SI
   slew/func/FF    0 pins over; worst _29075_/B1 0.2854 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - VDD static drop
     - 1.017%
     - 0.750%
   * - VSS static drop
     - 0.993%
     - 0.926%
   * - Drop at the worst macro's pins, VDD
     - 7.12 mV
     - 2.51 mV
   * - Setup slack at SS
     - +38.7 ps
     - +32.1 ps
   * - Hold slack at FF
     - -9.2 ps
     - +8.1 ps
   * - Clock-pin slew at TT
     - 72.7 ps on 11 pins
     - 70.4 ps on 2 pins
   * - Worst data input slew at FF
     - 0.3307 ns
     - 0.2854 ns
   * - Cells, cell area
     - 35,416, 5,461 um2
     - 38,527, 5,695 um2
   * - Utilization (cells, taps and macros)
     - 67.0%
     - 69.0%
   * - Clock skew, port skew at SS
     - 79 ps, 40 ps
     - 109 ps, 39 ps
   * - Power on the workload
     - 82.1 mW
     - 82.4 mW

Static IR drop
--------------

Each macro draws 8.5 mW on the workload (68.2 mW for the eight), which is the
Liberty view's figure with the specification's 3 mW added, so about 12 mA. The
core M5 straps stand 5.4 um apart, and the macros of slots 1 and 2 had only
one VDD strap across their M4 rails. The current file showed each of its seven
M5 to M6 vias carrying 1.86 mA. The macro grid now draws its own M5 straps at
2.7 um over every macro, three VDD and three VSS, joined to the M4 rails and
to the M6 straps. Its halo covers only the top keep-out, so that the core
straps beside the macros stay. The drop at the macro pins fell from 7.12 to
2.51 mV.

The worst point is now a group of clock cells east of macro 6
(``macro_clkbuf_7``, ``delaybuf_12_clk``), which read 5.15 mV on VDD and
6.39 mV on VSS in the second pass as well. VSS there is at 0.93%, above the
0.8% aimed at. Its cause has not been looked into.

Clock-pin slew
--------------

The tree builder left the leaf buffers of the gated write clocks of banks 4 and
5 at their branch points, up to 38 um from their flops. The placement estimate
gave the worst of them 31 ps at its clock pins, while routing reached 72.7 ps
at TT. The tree stage now moves every leaf buffer that stands more than 10 um
from the centre of its flops to that centre, with its dummy load, and stops if
any leaf ends more than 20 um away. It moved 14 leaf buffers, and the leaf of
the second pass now gives at most 43 ps. One g_write pin is still over the
limit. ``u_back.u_bank_scheduler.g_write[5].data_stored[20]`` reads 62.2 ps,
because its leaf ``clknet_3_1_0`` has six flops together and this one 31 um
away, so the buffer moved to the six. After this run, a buffer of its own for every
flop farther than 20 um from its leaf buffer was tried through the tree stage.
It gave 197 such flops, because the leaf clusters are 30 um across, and was
dropped. Such an outlier needs a tighter rule, for example a hand-over to a
nearer leaf of the same gated clock, which is not in the flow yet.

The worst pin is new. The builder hung
``u_back.u_emitter.skid_line[98]`` directly on the branch net
``clknet_2_0_0_u_back.u_emitter.skid_clk``, whose BUFx12 stands 60 um away and
drives 14.5 fF of wire, and the pin reached 70.4 ps at TT. The placement
estimate had given it 66.9 ps in both passes. A rule that moves such a flop
to a leaf net of the same branch within 10 um of it was tried after this run
through the tree stage alone, where it moved this flop to
``clknet_leaf_27_u_back.u_emitter.skid_clk``, 4.9 um away. It has not been
routed or signed off, and it is not in the flow.

Hold and slew after global route
--------------------------------

Repair after global route now keeps 40% of the slew limit in hand and aims at
15 ps of hold, and hold is repaired a second time after the routes are updated.
Global route read hold at -47.4 ps at SS and -39.0 ps at FF before repair,
against -7.2 and -24.9 ps in the second pass, and the first hold round added
about 4,500 buffers and stopped at -2.6 ps (RSZ-0064). The grid and the moved
leaves are the changes upstream of this stage, and which of them moved hold
was not isolated. The second round repaired 349 endpoints with 344 buffers.
Global route ended with 15.1 ps of hold at SS and 14.6 ps at FF, and routing
left 8.1 ps at FF in sign-off, which is short of the 10 ps wanted for flat
timing at the top.

What was not done
-----------------

No post-route ECO was tried. The two slow clock pins and the clock cells east
of macro 6 are left for the next pass. The clock-pin slews quoted here beyond
sign-off's own line were read on sign-off's database and TT parasitics in a
session with the typical corner alone.

The macro grid's M5 straps also became part of the VDD and VSS pins, so this
pass's abstract view carries supply pins on M5 as well as M6, and the lane's
floorplan check in CI failed on it. The grid stage now draws each supply pin
again from its M6 shapes (commit c0fbfda). This pass was not rebuilt on that
change.
