Lane, first full pass to GDS and sign-off
==========================================

The lane was taken from the RTL with ``in_apply`` (commit e3ca27b) through
``make lane-final`` on 4 threads on 20 December, and ``signoff run
signoff/spu_lane.toml`` judged the result on 6 cores. The flow was that of
commit e3ca27b with the sign-off configuration of fbebc92.

.. image:: pictures/spu_lane_routed.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Synthesis
     - 81
     - 27,295
     -
     -
   * - Global placement with scan
     - 374
     -
     -
     -
   * - Placement
     - 110
     - 26,259
     - +127.3
     - -12.2 (ideal clocks)
   * - Clock tree and repair
     - 278
     - 32,791
     - +49.7
     - -3.2
   * - Global route and repair
     - 1,723
     - 35,472
     - +7.7
     - +5.5
   * - Detailed route
     - 3,567
     -
     -
     -
   * - Fill, extraction, final views
     - 111
     - 35,472
     - +0.9
     - +1.3

The router left 0 violations. The tree gives ``clk`` a mean insertion delay
of 278.5 ps at SS (230.7 to 322.2 ps over 7,844 registers) and 155.4 ps at
FF, and ``ring_clk`` 60.1 and 32.2 ps.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 250 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 1068 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  drc          3 of 3 items passed, 1195 s
   FAIL  ir           0 of 2 items passed, 1013 s
           fail drop/VDD: 65.109 % (at most 1), 456 mV at output2372 (131.787, 88.02)
           fail drop/VSS: 1.0143 % (at most 1), 7.1 mV at macro_clkbuf_7 (109.593, 26.73)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL spu_lane (not signed off): 26 passed; failed: ir, record;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off measured setup slack of +0.9 ps at SS and hold slack of +3.0 ps at
FF, clock skew of 91 ps and port-register skew of 36 ps, 82.1 mW on the
workload, and a sustained 3.69 tuples per cycle on the gate-level netlist.
The antenna check does not apply, because the kit has no antenna rules.
Record failed only because ``runs/signoff.csv`` had no row yet.

Diagnosis
---------

All 444 nodes with more than 1% drop lie on the top VDD rail (y = 88.02 um),
and the drop grows from west to east. The grid step had printed, for every
M5 strap pair::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (6.1080 um, 88.0190 um) for VDD

The same grid on a copy of the floorplan without port pins kept every via, so
the north-edge pins, on M5 within spacing of the vias' M5 landings, were the
cause. The top row therefore hung on its rail from the strap at the west end
alone. The VSS figure (1.01%) is that of a grid without this fault.

Fix
---

``flow/spu_lane/floorplan.py`` keeps the pin tracks over each M5 strap pair and
0.1 um either side free. 2,454 tracks remain for the 813 pins, the largest
shift from a wanted place grows from 1.0 to 1.83 um, and the grid on the new
floorplan prints no PDN-0195. The lane is run again from the floorplan with
this change (commit of the fix).

Not run in this pass: the scan shift simulation, the four-state simulation
and flat timing, which need the top as well.
