Whole run of commit 2bafee6 (top, twelfth pass, stopped in detailed route)
==========================================================================

``make signoff`` ran on a clean clone of commit 2bafee6 from 18:40 UTC on 22
December, with the repair stage on the global routes
(``flow/bimini_spu/grt_repair.tcl``) between the global route and the detailed
route. For its first 70 minutes the eleventh pass's trial sessions ran beside
it. It was stopped at 20:16, in the detailed router's seventh iteration,
since the route would not have ended in time for the top's sign-off.

Repair on the global routes
---------------------------

::

  grt: FF hold WNS -29.6 ps, TNS -2462.5 ps         (stage's own estimate)
  repair_before: SS setup WNS -14.4 ps, TNS -145.9 ps
  repair_before: FF hold WNS -29.6 ps, TNS -2457.8 ps
  repair_before: 37 slew violations
  repair: 2143 cells added
  repair_repaired: SS setup WNS 6.0 ps, TNS 0.0 ps
  repair_repaired: FF hold WNS 10.0 ps, TNS 0.0 ps
  repair_repaired: 0 slew violations
  Total wire overflow:   6225
  repair: first guides given back to 58020 unchanged nets

Read from the guides in a new session, the repaired database gives +6.0 ps of
setup at SS, -8.8 ps of hold at FF at one endpoint, no slew violation, and a
clock spread of 111.1 ps at SS (742.5 to 853.7 ps). The guide restore kept the
clock tree's spread where the first route had it.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - This run (overflow 6,225)
     - 41,529
     - 19,783
     - 18,009
     - 9,586
     - 8,370
     - 7,979
   * - Eleventh pass (overflow 3,995)
     - 28,134
     - 10,108
     - 8,494
     - 1,497
     - 464
     - 176

The 2,143 repair cells raised the global-route overflow by 56% and slowed the
router to about 7 minutes an iteration, with violations falling by 5% an
iteration after the fourth. The route stage therefore reads the global route
stage's database again (commit 0f548ba), and the repair stage stays as the
trial target ``make top-grt-repair``. Its buffers go where the congestion is
already worst: slice 3's entry registers beside lane 6's pins and FIFO 3's
free column. Hold repair there needs room planned in the floorplan.

Repeatability
-------------

The two whole runs of commits af2b340 and 2bafee6 share every input of the
top's placement stage (the netlist, ``3_pdn.odb`` and the stage's scripts are
byte for byte equal), yet their ``4_place.odb`` differ, and the global routes
that follow differ in hold at FF (-26.5 ps and -29.6 ps on the guides). The
top's placement does not repeat exactly at a fixed thread count, so a whole
run can land a few ps from the one before it. The cause was not traced.
