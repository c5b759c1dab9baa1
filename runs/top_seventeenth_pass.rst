Whole run of commit 8a06b22, stopped in phase 3 (top, seventeenth pass)
=======================================================================

``make signoff`` ran on a clean clone of commit 8a06b22 with an empty build
folder from 08:30 UTC on 24 December, with the ECO stage of commit e63e208.
Phases 1 and 2 built both revisions to GDS. In phase 3 the sign-offs of both
lanes and the base top ran, and the chain of own checks reached the scan
enable step, which started the base top's detailed route again on one
thread (its ``THREADS=1`` changed the stage stamps; mended in
``mk/signoff.mk`` after this run, not yet run). The run was stopped at
14:24 UTC. The final top's sign-off was run by hand on this run's
databases beside it (``signoff run signoff/bimini_spu_hash.toml --record -j 6
--out`` a folder of its own, from the clone), since the chain would have
reached it too late for the session. Flat timing, both scan shift benches,
the top IR check, the final views and the final revision's own checks did
not run.

Phases
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane build, final lane build
     - passed
     - 3,516, 3,597
   * - top route (phase 1)
     - passed; the detailed route left 48 violations after 20 iterations
     - 4,004
   * - top build (ECO stage, final stage, GDS)
     - passed; ECO: 90 repair cells, 188 nets routed again in 2,103 s, 1
       violation left by its router
     - 2,620
   * - final top build
     - passed
     - 3,820
   * - four-state simulation, lane and top measurements, views
     - passed
     - 83, 129, 322, 759
   * - lane sign-off
     - ``SIGNOFF PASS spu_lane: 28 passed``
     - 1,285
   * - final lane sign-off
     - ``SIGNOFF OPEN spu_lane_hash``: 26 passed; open rtl, ir, clocks
     - 1,348
   * - top sign-off
     - ``SIGNOFF FAIL bimini_spu``: 25 passed; failed lvs; open routing,
       ir, slack, electrical
     - 6,222
   * - final top sign-off (by hand, beside the run)
     - ``SIGNOFF FAIL bimini_spu_hash``: 23 passed; failed lvs, clocks;
       open routing, ir, slack, electrical, levels
     - about 5,700
   * - scan enable timing
     - stopped: it had started the base top's detailed route again
     - stopped at about +21,200

The base top's build path (phases 1 and 2 up to the top build, then its
sign-off) took 4,004 + 2,620 + 6,222 s, about 3 h 35 min, with phase 3
waiting for the final top's build (+7,824 s).

Sign-off of both tops
---------------------

- lvs: the layout is clean at both tops; the group fails only on the pending
  rows of the M3 shorts of earlier runs, which are removed.
- clocks: the final top passes all 16 items; it fails only on its stale
  pending row, which is removed. The base top passes.
- slack: setup passes at every corner (+5.0 ps at SS). Hold misses at FF by
  19.4 ps on the base top (19.5 ps on the final), 5 endpoints into
  ``u_ring_node0.frame_address[4]``, and at TT by 0.9 ps
  (``m0_axis_tready`` into FIFO 0's ``credit_return``). The ECO stage's own
  report read hold +5.0 ps at FF after its repair and -19.6 ps after routing
  its nets: the clock net split moved one load of ``ring_clk`` 148 um behind
  a new buffer, and its routed delay was not in the repair's estimate.
- electrical: 88 pins over the slew limit at SS (worst ``_17961_/A2``,
  437.8 ps).
- routing: one M2 spacing marker of ``_10533_`` against an obstruction.
- ir: the ``tool:`` row, tried again on signoff 1.6d: 1.88% on VDD and
  1.87% on VSS, the same reading.
- levels (final top): the final lane's report is OPEN.

Slew at the top: causes
-----------------------

Read on the routed base top of commit fc1eacc with sign-off's SS SPEF
(OpenSTA with ``set_max_transition 320``): 109 cell pins over the limit on 91
nets. 68 are single-load nets from the lane output buffers (BUFx4f) of lanes
6 and 7, at x = 686 to 733 um, to merge gates about 145 um west; the router
took them up to y = 126 um and back beside slice 3, where the route stage's
shorts were, and extracted slew read 1.36 to 2.43 times the placement
estimate. A BUFx16f in place of the BUFx4f still read 375 ps. Nine are
flop outputs of haul 3 and 24 the enables of slice 3's clock gate copies
(one BUFx2 over 70 um). The lane views set no slew limit on lane inputs, so
13 lane pins were judged by neither repair nor sign-off, the worst lane 7's
``scan_in[0]`` at 1,781.7 ps, driven 747 um from the west edge. Commit
4162e38 gives every lane input a 320 ps limit. A trial of the top to its
detailed route with those views (4 threads, router 6) added 963 buffers in
the placement repair, read setup -57.3 ps at SS after the tree (-15.4 ps in
this run) and had 69 router violations after 14 iterations when the kernel's
OOM killer stopped it beside this run's sign-off; it decided nothing.
