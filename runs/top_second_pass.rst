Top, second pass: clock tree and global route
=============================================

The top was placed again on 20 December on the committed floorplan with the
views of the lane's second pass (``make top-place``, 8 threads, 304 s), and its
clock tree stage was run on the flow of commit 21696ff (``make top-gds``,
8 threads). Global route did not converge and was stopped, so the top again has
no routed database and no full sign-off run.

.. image:: pictures/bimini_spu_cts_second.png
   :width: 700

The top after its clock tree and hold repair. Most of the hold buffers stand in
the south strip beside the input slices.

Clock tree
----------

The first pass's tree gave each clock gate a gated subtree of two to four
levels and then delayed every other branch to match. This pass copies each of
the 18 gates once per cluster of up to 20 registers (576 gates) before the tree
is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (committed floorplan)
     - Second pass
   * - Registers' mean clock arrival at SS, after repair
     - 715.6 ps (first floorplan)
     - 721.6 ps
   * - Spread of register arrivals at SS, FF, after repair
     - 122.1 ps, 88.2 ps (first floorplan)
     - 192.9 ps, 146.5 ps
   * - Hold before repair at SS, FF
     - -152.2 ps at SS
     - -141.6 ps, -122.5 ps (8,650 endpoints)
   * - Hold buffers
     - stopped at 13,417 (``RSZ-0060``)
     - 13,113 instances named ``hold*``, all ``BUFx2_ASAP7_75t_R``
   * - Hold after repair at SS, FF
     - not reached
     - +10.9 ps, +8.4 ps
   * - Setup after repair at SS
     - not reached
     - -247.4 ps, TNS -3,734.6 ps
   * - Cells after the stage
     - not reached
     - 49,224
   * - Stage time
     - not reached
     - 1,269 s

::

   tree: SS setup WNS -234.5 ps, TNS -19298.6 ps
   tree: SS hold WNS -141.6 ps, TNS -137672.8 ps
   tree: FF hold WNS -122.5 ps, TNS -104351.7 ps
   cts: SS setup WNS -247.4 ps, TNS -3734.6 ps
   cts: SS hold WNS 10.9 ps, TNS 0.0 ps
   cts: FF hold WNS 8.4 ps, TNS 0.0 ps

The gate copies did not make the tree shallower. A clock path to a gated
register (read on a trial of the stage cut after the tree) runs through four
buffers that placement's repair put on the clock port net (about 130 ps at SS),
four levels of the gate tree, six to eleven ``BUFx16f`` delay buffers that
balance it against the free-running tree (110 to 200 ps), the gate copy, and two
``BUFx16f`` levels below each copy. The hold repair now completes, with the
larger buffer allowance, and the lanes' registers (pin arrival plus the lane's
insertion) stay within 19 ps of the top's mean at SS.

The setup misses are on the stream inputs. On the worst,
``s0_axis_tvalid`` to ``u_slice0.pending[0]``, hold repair put nine
``BUFx2`` hold buffers (about 300 ps at SS) on the shared part of the input,
which other loads of the same input needed for hold. The next worst are
``m3_axis_tready`` into output FIFO 3 (-61.4 ps) and lane 7's ``out_ready``
path (-69.3 ps), which repair could not improve. The 20 worst setup endpoints
all start at an input port or a lane.

Three other trees were tried on a trial copy of the stage and dropped:

- Moving each gate copy that clocks a stream port register up its branch, one
  buffer at a time, until its registers led the mean by 15 ps. After eight
  rounds the port registers were still up to 70 ps after the mean, and the mean
  itself rose from 718.5 to 734.3 ps, most likely because the moved loads
  slowed the upper nets and every branch below them.
- Building only on the port nets (``-clk_nets``), so that the gate copies are
  plain leaves. The mean fell to 578 ps but the setup skew grew to 206 ps, and
  hold before repair was -207.6 ps at SS.
- The kit's ``HB*xp67`` delay cells for hold repair. Freeing them just before
  ``repair_timing -hold`` had no effect, and every hold buffer came out as
  ``BUFx2``. The likely cause, which was not checked, is that the resizer had
  already read its buffer list earlier in the session.

Global route
------------

FastRoute ran pin access for 10 minutes and then its extra iterations at 3 to
5 minutes each. It had not removed the overflow at iteration 19 of 50, after
more than an hour, and was stopped. A diagnostic copy of the stage with five
iterations and the overflow allowed read the following:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1993995        394893           19.80%             8 /  1 / 23349
   M3             2392824        838426           35.04%             1 /  9 / 211159
   M4             1960041        425915           21.73%             9 /  1 / 15951
   M5             1782106        458066           25.70%             1 /  7 / 65040
   M6             1340322        157321           11.74%             7 /  1 / 8514
   M7             1194135         75507            6.32%             0 /  5 / 3508

Most of the overflow lies over the lanes, on layers that the lanes block, while
M7 carries 6% of its capacity. Among the global-route guides lying wholly inside
lane 2, there were 1,464 on M2, 467 on M3 and none on M7.

The crossings come from the floorplan. Placement put the four input slices
(their entry registers, and now most of the hold buffers) in the 6.2 um strip
along the south edge, beside the input pins. The lanes' pins face the spine, so
every slice output crosses a lower lane to reach its lane's pin or the slice's
own logic in the spine. The strip holds 13,138 cells, and its few horizontal
tracks also carry the wiring between the slices. Why the routers leave M7 unused
over a lane is not settled. Two runs of CUGR on a DEF of the tree database show
that it depends on the lane view's M6 obstruction:

.. list-table::
   :header-rows: 1

   * - Lane view read (CUGR, same database)
     - Total wire overflow
     - Guides inside lane 2
   * - As written (M1 to M6 blocked)
     - 88,758
     - M6 25, M5 13, M4 13, M3 2, M7 none
   * - M6 obstruction left out
     - 57,721
     - M6 1,237, M7 89

Neither router routed the design without overflow in either case. With no
supply wires at all, CUGR still left 73,637 of overflow and no M7 guide inside
lane 2. Region adjustments of 1.0 on M2 to M6 over every lane left FastRoute at
262,723 of overflow on M3 and 4.8% use of M7 after three iterations.

Next
----

- Keep the input slices in the spine with a region (fence), so that the input
  pins' own nets, one per bit, cross the lanes on M7 and the slices' wide
  fan-out stays in the spine.
- Write the lane's view with the M6 obstruction cut along the tracks that the
  top needs for its M7 crossings, or route those nets on M7 by script before
  global route.
- Take the clock port buffers of placement off the clock net, and free the
  delay cells from the start of the tree's session, so that hold repair can use
  them.
- Not run: detailed route, fill, extraction, GDS, the top's abstract views and
  the top's full sign-off.
