Top, third pass: slices in the spine, CUGR, and the free column
==============================================================

The top was run again on 20 December on the lane views of the lane's fourth
pass (record "Lane, fourth pass: signed off"), with the changes below in the
floorplan, placement and global route. Two builds were made: build A on the
floorplan of commit 3cf4628 (``make top-gds THREADS=8``), stopped in its
detailed route, and build B on the flow of commit 8e79843, which moves output
FIFO 3's slots out of the free column (``make top-gds THREADS=4
ROUTE_THREADS=14 ROUTE_END_ITER=3``, in a separate work tree of that commit
with the lane's build linked in). Build B is the top's first routed database,
first GDS and first full sign-off run.

Changes
-------

Input slices in the spine (commit 43a93cd)
   The floorplan holds each input slice's entry registers, two per input bit,
   at the foot of the spine over the pins of their stream, and placement moves
   each stream input's port buffer to its loads. Every input pin's net then
   crosses its lower lane as one M7 wire, and the slice's fan-out to both lanes
   of the pair stays in the spine. On the lane views of the third pass the tree
   stage after this placement inserted 4,590 hold buffers (13,113 on the second
   pass), took 664 s (1,269 s) and left setup at -74.0 ps at SS (-247.4 ps).

Repair kept off the stream port nets (commit d0c46f6)
   The tree stage's hold repair had put buffers on port nets, between a pin and
   its port buffer, and legalization stood them in the south strip and the
   channels. A trial CUGR route of that database took such nets on detours of
   up to 800 um. The port nets are now do-not-touch, and the tree stage fails
   if a stream port net reaches more than its port buffer.

CUGR for global route (commits 43a93cd, 3cf4628)
   FastRoute takes no M7 over a lane on this floorplan. On the placed top of
   the first change it left 94,234 of overflow after ten extra iterations
   (12 minutes), 79,692 of it on M3, with the stream input nets routed on M3
   and M5 through the lanes, where their capacity is zero. Its layer resources
   (M7 1,194,135 against M6 1,340,322, at the same pitch) show M7 counted as
   blocked over the lanes, although the lane view obstructs only M1 to M6. Why
   was not found. CUGR routed the same nets straight over the lanes on M7 and
   left 1,354 of overflow in 56 s. The top is now routed with CUGR, with no
   capacity held back, and without repair on global-route parasitics: the
   resizer stopped with ``RSZ-0074`` (no routed tree for a net from CUGR's
   guides) when it tried.

Output FIFO 3's slots under the notch floor (build B only)
   After the tree, CUGR sent hundreds of nets on detours of over 100 um around
   the free column, 36 um wide, that holds output FIFO 3, its registers, its
   583 pins and the tree's gate copies. Build B holds FIFO 3's 1,044 slot flops
   at the top of the east spine, under the notch floor, so that only their
   outputs go up the column.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Build A (committed floorplan, 8 threads)
     - Build B (FIFO 3 slots moved, 4 threads)
   * - Placement, SS setup WNS, cells
     - -0.2 ps, 32,175 own cells, 400 s
     - -1.7 ps, 31,800 own cells, 380 s
   * - Tree and repair: SS setup, SS and FF hold
     - -94.1 ps; +18.9 ps, +8.0 ps; 6,814 hold buffers; 616 s
     - -161.8 ps; +16.1 ps, +8.5 ps; 8,793 hold buffers; 622 s
   * - Global route (CUGR) overflow
     - 10,848
     - 3,297
   * - After global route: SS setup, SS and FF hold
     - -1,050.3 ps, -227.8 ps, -285.2 ps
     - -196.4 ps, -6.2 ps, -29.6 ps
   * - Worst setup paths after global route
     - FIFO 3's slots to ``m3_axis_tkeep`` outputs
     - lane 7's clock pin, then ``m3_axis_tready``
   * - Global route stage time
     - 769 s
     - 1,225 s

Detailed route
--------------

Build A's detailed route left 70,554 violations after its first pass (35
minutes on 8 threads) and was still at 61,212 at 70% of its second; it was
stopped. Build B's left 26,135 after its first pass (35 minutes on 7 threads;
that run was stopped to give the router more threads). It was then run again
from its global route with 14 threads and four iterations, which took 3,173 s,
with these counts after each iteration: 26,135, 9,229, 8,396 and 1,500. The
counts of the first iteration were the same on 7 and on 14 threads.

::

   route: 1500 violations left by the router, see build/bimini_spu/reports/6_route_drc.rpt
   route: 0 antenna violations

Of the 1,500, 731 are shorts, 377 end-of-line keep-outs, 239 metal spacings,
86 end-of-line spacings and 58 cut spacings; 955 lie on M3 and 229 on M2.
1,211 lie in the east spine (x > 463 um, under the notch floor), where FIFO 3's
slots, pair 3's haul register and slice 3 now stand, 157 in the free column and
125 in the rest of the spine. The router was stopped after four iterations
because of the session's time; more iterations were not tried.

.. image:: pictures/bimini_spu_third_final.png
   :width: 700

Build B after fill.

Final stage
-----------

Fill left no row site empty. Timing on the extracted parasitics of the stage
(412 s):

::

   final: SS setup WNS -252.4 ps, TNS -23531.8 ps
   final: SS hold WNS -12.8 ps, TNS -336.2 ps
   final: FF setup WNS 171.9 ps, TNS 0.0 ps
   final: FF hold WNS -34.5 ps, TNS -17643.6 ps

The worst setup paths all end at lane 7's pins. In build B's tree the lane 7
clock pin arrives 110.9 ps after its target with no delay buffer left to take
out (the tree stage's third round), so lane 7's registers run late against the
top's. The worst hold paths are slice 3's entry registers into lane 7 and the
``s3_axis`` inputs, at FF. The GDS was streamed with the lane's GDS merged
(62 s).

Sign-off
--------

``signoff run signoff/bimini_spu.toml --record -j 12`` was started on build B
from its work tree at 22:36 and stopped at 23:17, to land within the session. Its group lines up
to then:

::

   N/A   lock         (reason elided: no lock folder beside the work tree, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  size         2 of 2 items passed, 112 s
   FAIL  structure    7 of 8 items passed, 149 s
   FAIL  equiv        6 of 7 items passed, 202 s
   FAIL  antenna      0 of 1 items passed, 247 s
   FAIL  rtl          6 of 7 items passed, 283 s
   OPEN  gatesim      0 of 24 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 489 s
   OPEN  lvs          6 of 7 items passed, 1741 s

Structure, equivalence, the RTL comparison and the antenna group passed every
item but their pending rows, which excused nothing any more and were removed.
LVS traced 34 shorts in the GDS, VDD to VSS among them, which come from the
router's 1,500 violations. DRC was running when the run was stopped.
Gatesim fails on the routed netlist as it did on the synthesized one: every run
stops in its first cycle on a lane assertion (``fill_pointers.sv:164``),
because the top's reset registers power up at 1 in gatesim's random start and
the lanes leave reset for a cycle before it arrives. The groups that had not
reported keep their pending rows with that reason. The run found no lock folder
beside the work tree, so ``lock`` was not compared on it.

Measurements
------------

``make measure-top`` on build B (2 threads): the channels (10.77 to 10.82 um)
and the SLVT shares (top's own cells 14.7% placed, 10.8% final; whole block
6.0% final) pass; the port registers' clock arrival misses its 50 ps target:
61.6 ps (SS) and 59.7 ps (FF) from the mean after the tree, 94.2 ps and 91.2 ps
on the final database.

Next
----

- A post-route ECO stage for the top: lane 7's clock pin (110.9 ps late in the
  tree of build B, where build A's was 12 ps late), the hold misses at the
  ``s3_axis`` inputs, and the port registers' offsets.
- The east spine under the notch floor now holds 1,211 of the 1,500 router
  violations: FIFO 3's slots there are packed toward the column's edge, since
  their targets all lie in the column. Spread them over their band, and give
  the router more iterations.
- Find why FastRoute counts M7 over the lanes as blocked, so that repair can run
  on global-route parasitics again.
- The top's reset distribution, which fails gatesim.
