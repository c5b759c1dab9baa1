Lane, fourth pass: signed off
=============================

The lane was run again from its power grid on 20 December, on 6 threads
(``make lane-final lane-abstract THREADS=6``), on the flow of commit 09ac294:
the supply pins drawn from their M6 shapes only (commit c0fbfda), and one change
in the clock tree stage, stray flops handed to a nearby leaf. ``signoff run
signoff/spu_lane.toml --record -j 3`` then judged it from the repository.

The verdict is ``SIGNOFF PASS spu_lane: 27 passed``. The first sign-off run of
this build failed only because the pending row of the third pass's clock-pin
slew no longer had anything to excuse; the row was removed and the second run
passed every group. ``runs/signoff.csv`` holds the second run's figures.

Change: stray flops handed to a leaf
------------------------------------

The third pass left two clock pins over the 60 ps slew allowed at TT after
routing (70.4 ps): a flop that the tree builder hung on a branch net 60 um from
its ``BUFx12``, beside the leaf buffers that the net drives, and a flop 31 um
from the centre of its leaf. The tree stage now moves a flop on a branch net
farther than 10 um from the net's driver, and a flop farther than 20 um from
its leaf buffer, to the nearest leaf net under the same branch whose buffer
stands within 10 um of it. Both leaves hang on one driver net, so the flop keeps
its clock gate and its level in the tree. In this run it moved 63 flops, among
them ``u_back.u_emitter.skid_line[98]``, 4.9 um from its new leaf buffer.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Power grid
     - 30
     -
     -
     -
   * - Global placement with scan
     - 363
     -
     -
     -
   * - Placement
     - 114
     - 26,262
     -
     -
   * - Clock tree and repair
     - 279
     - 32,844
     - +33.7
     - +0.3
   * - Global route and repair
     - 2,296
     - 38,181
     - +6.1
     - +14.9
   * - Detailed route (0 violations left)
     - 2,257
     -
     -
     -
   * - Fill, extraction, final views
     - 104
     - 38,181
     - +3.2
     - +5.6
   * - GDS and the four abstract views
     - 227
     -
     -
     -

Sign-off figures
----------------

From ``build/signoff/spu_lane/report.json`` of the second sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Setup, func, SS
     - +3.1 ps, ``out_ready`` to ``u_back.u_emitter.out_data[49]``
     - >= 0
   * - Hold, func, FF
     - +6.4 ps, a scan hop into ``u_back.u_bank_scheduler.wait_body[224]``
     - >= 0
   * - Clock-pin slew, TT
     - 43.3 ps, 0 of 7,878 pins over (third pass 70.4 ps on 2)
     - <= 60 ps
   * - Port-register clock skew, func, SS
     - 39.0 ps, 0 of 1,366 port registers over
     - <= 50 ps
   * - Static IR drop
     - 0.745% on VDD, 0.915% on VSS
     - <= 1.0%
   * - DRC, LVS, routing
     - pass
     -
   * - Mutants
     - pass; survivors 5, 18 and 22, as before
     -

The setup slack at SS fell from +32.1 ps on the third pass to +3.1 ps. The
worst path is the lane's unregistered ``out_ready`` into the 512-bit output
register, the same path that flat timing at the top reads as its worst (see the
README). Hold at FF, +6.4 ps, is still short of the 10 ps that the plan keeps
for flat timing at the top.

Not run on this build: the lane scan shift simulation (``make scan-sim-lane``)
and the lane measurements (``make measure-lane``).
