Top, first pass after placement
===============================

The top was taken past placement for the first time on 20 December, on 4
threads: once on the placement of the top RTL with the output pins on the
notch floor (commit e3ca27b's RTL, the flow scripts of commit a693b59's back
end, lane views written from the lane's clock tree), and once on the committed
floorplan with the output pins on the north edge (commit 0852470), with the
views of the lane's first routed pass. Neither reached a routed database, so
the top has had no full sign-off run.

.. image:: pictures/bimini_spu_cts_first.png
   :width: 700

The top after its clock tree, on the floorplan with the outputs on the notch
floor.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Lane views
     - Own cells
     - SS setup WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - Outputs on the notch floor, no haul register for pairs 0 to 2
     - lane quick global placement
     - 34,451
     - -11.2
     - -11.2
     - ``u_fifo0.credit_return`` from ``m0_axis_tready``, 424 um from the
       merge
   * - Outputs on the north edge (committed)
     - lane quick global placement
     - 34,451
     - -1.5
     - -1.5
     - ``u_lane7/out_ready`` from ``u_fifo3.credit_return``
   * - Outputs on the north edge (committed)
     - routed lane, first pass
     - 32,715
     - +5.4
     - 0
     - ``u_lane2/out_ready``

``make top-check`` passes 82 of 82 items on the committed floorplan, and
``signoff run --early`` on that placement passes lock, placement (taps),
exceptions, constrained and sdc. The scan-enable tile buffer
``scan_enable_tile_244733`` drives 35 loads against a fanout limit of 24.

Clock tree
----------

::

   cts_repaired SS clk top registers 658.5 to 780.6 ps, mean 715.6 ps, skew 122.1 ps, 9990 registers
   cts_repaired SS clk u_lane0 pin 456.5 ps, with the lane's 252.8 ps 709.3 ps, -6.2 ps from the top mean
   cts_repaired FF clk top registers 418.0 to 506.1 ps, mean 455.2 ps, skew 88.2 ps, 9990 registers
   cts: SS setup WNS -155.9 ps, TNS -13272.9 ps
   cts: FF hold WNS -48.4 ps, TNS -691.0 ps

The lanes' clock pins are balanced as planned: each lane's registers land
within 19 ps of the top's mean at SS. The tree itself is too deep. Its 18 clock
gates hold 520 to 590 flops each, their branches are two to four levels deep
and are delay-balanced against the free-running tree, and the mean insertion
of 716 ps at SS costs about 75 ps of derate on every path between branches.
The input slice registers, which are port registers, arrive about 65 ps after
the mean, so the stream inputs' hold window at a minimum input delay of 0 ps
could not be met without 7,239 hold buffers. Legalizing those in the crowded
slices moved cells by up to 100 um and took setup from -29.9 ps back to
-155.9 ps, on a path from ``s0_axis_tdata[67]`` through 12 hold buffers into a
slice entry register.

On the committed floorplan the same stage stopped with ``RSZ-0060`` (maximum
buffer count) after 13,417 hold buffers, from a start of -152.2 ps of hold at
SS.

Global route
------------

On the first clock-tree database, global route had not cleared its overflow
after about 50 minutes (extra iteration 11 of 50) and was stopped. A trial
global route of the placement alone ended with no overflow after 11 extra
iterations, in 5 minutes 48 seconds. Its first pass had put the wires that
cross a lane on M3 and M5, which the lanes block, leaving 397,323 gcells of
overflow on M3 and 39,268 on M5 while M7 was used to 0.67% of its capacity.
With its parasitics the TREADY paths lost about 250 ps (``m2_axis_tready`` to
``u_fifo2.slot_keep[0]``, -252.3 ps).

Next
----

- Build the tree with the clock gates cloned next to their flops, or a trunk
  along the spine with short local trees, and keep the port registers on
  shallow branches, to bring the insertion under 400 ps.
- Give the wires that cross a lane their route on M7 before global route's
  maze stage (layer assignment by net, or route guides from the pins' own
  tracks).
- Not run: detailed route, fill, extraction, GDS, the top's abstract views,
  and the top's full sign-off.
