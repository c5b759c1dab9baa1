Bimini-SPU revisions
====================

Two revisions of Bimini-SPU share one outline and one pin map. The base
revision partitions by a radix field of the key. The final revision adds hash
partitioning, in which each partition ID bit is the parity of the key ANDed
with its own 32-bit mask, and leaves radix mode and every pin as they were.
Its RTL is the base's with the patch in ``eco/hash``, and its lane is laid out
by the base's lane flow in the base's floorplan (``make hash-lane``).

The figures below come from the sign-off command's reports. A cell that is
empty was not measured, and each column names its run.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final
   * - Run
     - lane sign-off of the whole run of commit 4037c1c
     - ``signoff/spu_lane_hash.toml`` on ``make hash-lane`` of commit 4037c1c
   * - Verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN``: rtl (a ``tool:`` row), ir and clocks
   * - Die and core area
     - 11,695.1 and 11,585.6 um2
     - 11,695.1 and 11,585.6 um2
   * - Cells after synthesis
     - 27,295
     - 29,224
   * - Placed cells and their area
     - 38,181, 5,670.6 um2
     - 39,605, 5,974.1 um2
   * - Macros
     - 8 ``fakeregfile_128x64``
     - 8 ``fakeregfile_128x64``
   * - Utilization on the plan's basis (``make measure-lane``)
     - 44.3%
     - 47.2%
   * - Setup slack, func mode, SS / TT / FF
     - +3.1 / +194.0 / +296.2 ps
     - +16.2 / +208.8 / +308.5 ps
   * - Hold slack, func mode, SS / TT / FF
     - +18.2 / +16.9 / +6.4 ps
     - +19.8 / +13.1 / +0.6 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +4,621 / +4,720 / +4,774 ps
     - +4,752 / +4,816 / +4,851 ps
   * - Hold slack, shift mode, SS / TT / FF
     - +18.2 / +16.9 / +6.4 ps
     - +19.8 / +13.1 / +0.6 ps
   * - Power at TT, bench workload
     - 82.3 mW (radix)
     - 81.9 mW (hash)
   * - Sustained rate, uniform keys
     - 3.69 tuples per cycle
     - 3.72 tuples per cycle
   * - Static IR drop, worst rail
     - 0.915%
     - 1.27% (VDD, at ``macro_clkbuf_6``)
   * - Worst clock pin slew at TT
     - 43.3 ps
     - 65.7 ps

Top
---

The top's RTL is the same in both revisions. In the runs below, ``make
hash-top`` ran the base top's final stage again on its routed database with
the final lane's views, so the final top's database equalled the base top's
byte for byte, and only its GDS (the lane's layout) and its timing against
the lane differed. From commit e270980 on, ``make hash-top`` runs the ECO
stage on the base top's routed database with the final lane's views before
the final stage (Bimini-SPU specification, section ECO stage); no sign-off
run of that final top has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final
   * - Run
     - top sign-off of the whole run of commit 4037c1c
     - ``signoff/bimini_spu_hash.toml`` on ``make hash-top`` of that run's
       routed top
   * - Verdict
     - ``SIGNOFF FAIL``: routing, lvs; open ir, slack, clocks, electrical
     - ``SIGNOFF FAIL``: frozen, routing, ir, lvs, slack, clocks, electrical,
       sdc; open levels
   * - Die and core area
     - 193,611.8 and 191,437.7 um2
     - 193,611.8 and 191,437.7 um2
   * - Cells after synthesis (the top's own)
     - 24,449
     - 24,449
   * - Placed cells and their area (the top's own)
     - 53,676, 8,116.9 um2
     - 53,676, 8,116.9 um2
   * - Cells of both levels
     - 218,994
     - 233,778
   * - Macros
     - 8 lanes
     - 8 lanes
   * - Utilization (sign-off's, cells and lanes over the core)
     - 53.3%
     - 53.3%
   * - Setup slack, func mode, SS / TT / FF
     - -16.0 / +147.6 / +223.2 ps
     - -16.0 / +147.6 / +223.2 ps
   * - Hold slack, func mode, SS / TT / FF
     - -11.3 / -9.2 / -19.0 ps
     - -29.5 / -22.8 / -23.3 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +4,481 / +4,619 / +4,692 ps
     - +4,481 / +4,619 / +4,692 ps
   * - Hold slack, shift mode, SS / TT / FF
     - -11.3 / -9.2 / -19.0 ps
     - -29.5 / -22.8 / -23.3 ps
   * - Power at TT, bench workload
     - 696.8 mW (radix)
     - 688.6 mW (hash)
   * - Sustained rate of the slowest lane
     - 3.605 tuples per cycle
     - 3.613 tuples per cycle (hash)
   * - Flat timing, setup at SS / hold at FF
     - +0.8 / -27.4 ps
     - -0.0 / -29.4 ps

The final top's sdc group failed because its configuration lacked the base's
port entries. They were added after the run, and no run has yet shown the
group passing. Its frozen group is a ``tool:`` row
(``runs/top_thirteenth_pass.rst``).
