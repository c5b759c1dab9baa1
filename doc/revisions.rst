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
     - lane sign-off of the whole run of commit af2b340
     - ``signoff/spu_lane_hash.toml`` on ``make hash-lane`` of commit af2b340
   * - Verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL``: rtl, ir and clocks
   * - Die and core area
     - 11,695.1 and 11,585.6 um2
     - 11,695.1 and 11,585.6 um2
   * - Cells after synthesis
     - 27,295
     - 29,224
   * - Placed cells and their area
     - 38,181, 5,670.6 um2
     - 39,602, 5,973.9 um2
   * - Macros
     - 8 ``fakeregfile_128x64``
     - 8 ``fakeregfile_128x64``
   * - Utilization on the plan's basis
     - 44.3%
     - 47.2%
   * - Setup slack, func mode, SS / TT / FF
     - +3.1 / +194.0 / +296.2 ps
     - +21.7 / +211.5 / +311.3 ps
   * - Hold slack, func mode, SS / TT / FF
     - +18.2 / +16.9 / +6.4 ps
     - +19.8 / +15.3 / +1.6 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +4,621 / +4,720 / +4,774 ps
     - +4,752 / +4,816 / +4,851 ps
   * - Hold slack, shift mode, SS / TT / FF
     - +18.2 / +16.9 / +6.4 ps
     - +19.8 / +15.3 / +1.6 ps
   * - Power at TT, bench workload
     - 82.3 mW (radix)
     - 81.9 mW (hash)
   * - Sustained rate, uniform keys
     - 3.69 tuples per cycle
     - 3.72 tuples per cycle
   * - Static IR drop, worst rail
     - 0.915%
     - 1.28% (VDD, at ``macro_clkbuf_6``)
   * - Worst clock pin slew at TT
     - 43.3 ps
     - 60.5 ps

Top
---

The final revision's top is not built. It is to be the base top's routed
database with the final lane's views, repaired by the ECO stage, which does not
yet route its changes (runs/top_eleventh_pass.rst).
