Time of the whole sign-off run
==============================

The whole run of ``make signoff`` took about 7 hours 32 minutes: phase 1
(the lane to GDS, 6,636 s) and phase 2 (the top to GDS, 9,935 s) of the run
on commit 327fc7f, and phase 3 (10,571 s) of the resumed run on commit c78a98f
(the records "Top, sixth pass" and "Top, seventh pass"). It must take at most 5 hours on this
machine, with every check kept. The phases were rearranged from the step times
of those runs. The new schedule was shown with ``make -n`` and with stand-in
steps; no whole run has measured it.

Time budget
-----------

The build stages, from the ``.time`` files of each level's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane (s)
     - Top (s)
   * - synthesis
     - 75
     - 47
   * - floorplan, grid, placement
     - 8, 47, 607
     - 7 to 8, 408 to 454, 322 to 415
   * - clock tree
     - 282
     - 645 to 793
   * - global route
     - 2,772
     - 1,224 to 1,746
   * - detailed route
     - 2,389
     - 3,993 (10 threads, 15 iterations) to 5,789 (10 iterations, beside the lane's checks)
   * - final stage, GDS
     - 137, 13
     - 426 to 616, 59 to 77
   * - abstract views
     - 304 (4 sessions in turn)
     - 507 to 663 (in the views step)

The lane's figures are from the run on commit 327fc7f (6 threads). The top's
range covers the sixth and seventh passes, the eighth pass (floorplan to GDS
on the flow of commit dded02d) and the build of commit ba99495 (tree 736 s,
global route 1,244 s, final 530 s). The top runs 4 threads, the detailed
router 10.

The sign-off groups, by the time from the start of each run at which the group
reported, in the lane's run (``-j 3``, phase 2) and the top's (``-j 6``,
phase 3):

.. list-table::
   :header-rows: 1

   * - Groups
     - Lane (s)
     - Top (s)
   * - lock, design, bench, coverage, size, structure, equiv, rtl
     - 2 to 1,838
     - 0 to 244
   * - gatesim, mutants, crossings
     - 650 to 2,117
     - 594 to 2,397
   * - placement, grid, lvs, macros, power
     - 62 to 1,602
     - 2,578 to 4,292
   * - parasitics, electrical, slack, corners
     - 866 to 871
     - 4,923 to 4,926
   * - drc
     - 2,025
     - 6,245
   * - exceptions, clocks, constrained, sdc
     - 1,836 to 1,838
     - 9,242 to 9,249
   * - ir, routing
     - 1,837, 855
     - 9,626, 10,541
   * - whole run
     - 2,129 to 2,434
     - 10,571

The top's run is one chain of whole-design jobs. From 1,183 s to 10,538 s its
job logs show one such job at a time (33 jobs, 8,910 s of the 9,355 s): six
timing sessions of 304 to 408 s, two timing audits of 2,073 s and 1,548 s,
static IR drop (496 s and 364 s), the grid (339 s and 299 s), power and 15
routing tiles of 63 to 115 s. A ready job waited while the chain ran, even
with free places (``routing/tile17-2``, written at 5,010 s, started at
7,591 s), so ``-j`` does not shorten the chain. The 396 DRC windows ran
beside it six at a time and ended at 6,244 s. The eighth pass's run with nine groups showed the same chain
(timing from 1,169 s, clocks ended at 6,903 s). This chain is the sign-off
command's own.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Where the time goes
   * - lane scan shift
     - 1,983 to 1,989
     - Icarus, ``vvp`` 1,974 s for two chains of 3,938 flops
   * - top scan shift
     - 2,131 to 2,349
     - Verilator build 1,946 s (1,748 s of C++), simulation 172 s
   * - flat timing
     - 1,493 to 1,576
     - eight ``sta`` sessions, two at a time: flat ones 510 to 780 s, abstract ones 80 to 100 s
   * - views
     - 673 to 675
     - the top's four abstract sessions in turn
   * - top measurements
     - 443 to 480
     -
   * - lane measurements
     - 168 to 220
     -
   * - four-state simulation
     - 105 to 140
     -

Critical path
-------------

The old phases put the lane's build (6,636 s) ahead of the top's, because the
top's stages read the lane's views from the lane's build. The path was lane
build, top build, top sign-off: 6,636 + 9,935 + 10,571 = 27,142 s. Only the
top's GDS needs the lane's layout, and the lane's inputs have not changed
since commit 327fc7f. With the views frozen in the repository, the path
becomes top build, top GDS, top sign-off, and the lane's build, sign-off and
checks lie beside it.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Threads
   * - 1
     - lane build (``lane-final lane-abstract``, ``-j 4`` for the four view
       sessions); final revision's lane build (``hash-lane``, the same);
       top build to its final stage (``top-final``) on the frozen views
     - 6 + 6 + 4, 6 + 6 + 10 during the top's detailed route
   * - 2
     - top GDS (``top-gds``), which reads the lane's GDS; final revision's
       top (``hash-top``: the base top's routed database through the final
       stage on the final lane's views, and its GDS)
     - 1 + 4
   * - 3
     - top sign-off (``-j 6``); lane sign-off and final lane sign-off
       (``-j 3`` each); beside them, one after another: four-state
       simulation, lane and top measurements, views, flat timing (two
       sessions at a time), lane and top scan shift (Verilator, 4 compile
       jobs each), top IR, the final revision's views, and the final top's
       sign-off (``-j 6``)
     - about 15 at the start

Every step but the top's build, GDS and sign-off runs under ``nice -n 10``.
The lane's build and the top's detailed route ask for 16 threads for about
2,400 s, and phase 3 starts with more work than cores, so the lower priority
gives the critical steps their cores and leaves the rest the idle ones. The
thread counts of the builds are unchanged.

The own checks of phase 3 ran side by side until the whole run of commit
af2b340, where the kernel's OOM killer stopped the top's sign-off at 13.7 GB
(``runs/top_eleventh_pass.rst``). They now run one after another beside the
sign-off runs, and the final top's sign-off, the other run of about 14 GB,
comes last among them. The schedule with the final revision was shown with
``make -n signoff`` and with stand-in steps; no whole run has measured it.

The top's sign-off and the lane's run at the same time. The top's
``levels`` check reads ``build/signoff/spu_lane/report.json`` among the
project checks, which report last (its inputs, hashed at the start, do not
include that report), and the lane's run ends about 2,400 s into the top's.
Both runs write ``runs/signoff.csv`` with ``--record``, at their ends, hours
apart.

Causes cut
----------

- Lane views: ``make lane-abstract-freeze`` copies them into
  ``abstract/spu_lane``, with a header naming the target, and ``LANE_ABSTRACT``
  points there. The top's sign-off reads them as the lane macro's views and
  compares them with the rebuilt ones (``[[rebuilt]]`` in
  ``signoff/bimini_spu.toml``). It compares the LEF line by line, so the lane's
  LEF rule writes the same header. ``signoff run signoff/bimini_spu.toml
  --only rebuilt`` against the views below:

  ::

    PASS  rebuilt      4 of 4 items passed, 3 s
            pass abstract/spu_lane/spu_lane.lef: equals build/spu_lane/abstract/spu_lane.lef
            pass abstract/spu_lane/spu_lane_FF.lib: 0 entries differ from build/spu_lane/abstract/spu_lane_FF.lib

  Without the header in the built LEF it failed (``differs from``).
- Top scan shift: Verilator joins its C++ files into as many units as it has
  compile jobs. At ``-j 2`` the top's bench became two units of 31 and 38
  files, whose object files were written 19 and 29 minutes after the compile
  began. ``scripts/scan_shift.py`` now takes ``--jobs`` from ``SCAN_JOBS``
  (default 2), and ``make signoff`` gives it 4, which should bring the build
  from 1,946 s to about 1,050 s.
- Lane scan shift: Verilator in place of Icarus, also on 4 jobs. On 1 job, on
  the lane of commit 327fc7f (``make scan-sim-lane SCAN_SIMULATOR=verilator
  SCAN_JOBS=1``):

  ::

    - Verilator: Walltime 2250.403 s (elab=4.032, cvt=105.404, bld=2126.867); cpu 123.154 s on 1 threads
    scan: chain 0 length 3938 non-inverting 4066 bits checked, 0 wrong, 0 unknown, first wrong bit -1: PASS
    scan: chain 1 length 3938 non-inverting 4066 bits checked, 0 wrong, 0 unknown, first wrong bit -1: PASS
    scan: PASS, 2 chains of spu_lane shift their patterns (130 s)

  The compile peaked at 4.4 GB. On 4 jobs the step should take about 800 s
  (1,989 s under Icarus), for about the same processor time. Verilator has
  two states, so the bench's count of unknown bits is always 0 there; a
  chain that the tracer finds whole but that shifts a wrong bit still fails.
  ``make scan-sim-lane-bad SCAN_SIMULATOR=verilator SCAN_JOBS=1``, with the
  scan enable of one flop of chain 1 tied low, failed as it must:

  ::

    scan: chain 1 length 3938 non-inverting 4066 bits checked, 2021 wrong, 0 unknown, first wrong bit 1: FAIL
    scan-sim-lane-bad: the check failed on the broken chain, as it must

- Lane build: its four view sessions run side by side (``-j 4``), about
  101 s in place of 304 s.
- Flat timing stays at two sessions at a time. One flat session (func, SS) on
  the seventh pass's build, alone, took 10 min 56 s with the two joined
  parasitic files (584 s for the session, 780 s in phase 3 two at a time)
  and peaked at 5.0 GB, with the seventh pass's figure
  (``flat: FAIL flat_func_SS setup WNS -47.1 ps``). Four at a time would
  hold about 20 GB beside the top's sign-off, one of whose timing sessions
  was seen at 6.4 GB, to shorten a step that ends hours before it.

Frozen views
------------

The committed views are those of the lane built at commit 327fc7f on 6
threads (21 December, 10:39 to 12:30), the lane of the sixth, seventh and
eighth passes. Below their header they equal, byte for byte, the views whose
SHA-256 sums stand among the inputs of the seventh pass's top sign-off report.
Each lane stage stamp holds the hash of the stage's input files, its thread
count and the previous stage's output. All eleven stamps of that build
(``1_synth`` to ``6_stream`` and ``abstract``) were computed again from this
commit's lane flow files and that build's stage outputs, and all eleven
match, so this commit's lane flow has exactly the inputs of that build.

Dry runs
--------

``make -n signoff`` prints the three phases with their steps and runs nothing.
``make signoff`` with stand-ins on the command line, each a ``sleep`` of a
hundredth of the step's estimate below:

::

  make signoff BUILD=/tmp/dry/build \
    SIGNOFF_PHASE1='"lane build:sleep 66.4" "top build:sleep 72.9"' \
    SIGNOFF_PHASE2='"top GDS:sleep 0.8"' \
    SIGNOFF_PHASE3='"top sign-off:sleep 105.7" "lane sign-off:sleep 24.3" ...'

  lane build: passed in 66 s, from +0 to +66 s
  top build: passed in 73 s, from +0 to +73 s
  phase 1: 73 s, from +0 to +73 s
  top GDS: passed in 1 s, from +73 to +74 s
  phase 2: 1 s, from +73 to +74 s
  four-state simulation: passed in 1 s, from +74 to +75 s
  ...
  lane sign-off: passed in 24 s, from +74 to +98 s
  top sign-off: passed in 106 s, from +74 to +180 s
  phase 3: 106 s, from +74 to +180 s
  total: 180 s, 12 of 12 steps reported, 0 failed

A second one, ``SIGNOFF_FROM=3`` with the flat timing stand-in ending in
``false``, kept the first run's lines, added ``flat timing: FAILED in 1 s``
and ``total: 11 s, 9 of 9 steps reported, 1 failed``, and ``make`` exited
with an error.

Estimate
--------

.. list-table::
   :header-rows: 1

   * - Phase
     - Before (s)
     - After, estimate (s)
   * - 1
     - 6,636 (lane build)
     - 7,288 (top build to its final stage; the lane's, 6,430 to about 6,900, beside it)
   * - 2
     - 9,935 (top build, with the lane's checks)
     - 77 (top GDS)
   * - 3
     - 10,571
     - 10,571 (top sign-off; the other steps end within about 2,500 s)
   * - whole run
     - 27,142 (7 h 32 min)
     - 17,936 (4 h 59 min)

The top's build is taken from its slowest recent stages on the current flow:
synthesis 47 s, floorplan 8 s, grid 408 s and placement 322 s (eighth pass),
tree 736 s, global route 1,244 s and final stage 530 s (the build of commit
ba99495), detailed route 3,993 s (eighth pass, 10 threads, clean after 15
iterations) and the GDS 77 s. The top's sign-off is the seventh pass's, the
only whole one on the top.

The estimate has no margin. Each extra minute of the top's detailed route or
sign-off adds to it: a route as slow as the seventh pass's (4,720 s) makes it
18,663 s (5 h 11 min). Other load on the machine adds to it as well. The lane's
build, slowed by its lower priority during the top's route, keeps about 400 s
of slack against the top's build. Most of the time left is the sign-off
command's own chain of whole-design jobs (about 9,400 s of the top's run),
which the project's files do not set.

What was not run
----------------

No build of either level and no whole ``make signoff``: the figures above are
from earlier runs, and the new schedule is shown only by the dry runs. The
top's scan shift at 4 compile jobs, seven of the eight flat sessions and the
sign-off runs were not run again; of the top's sign-off configuration only
``--only rebuilt`` and ``--only lock,design`` ran. That a rebuilt lane's LEF
equals the committed one line for line, and its Liberty within 1%, rests on
the stamps and on the lane flow repeating at a fixed thread count. No second
build of this lane exists to compare. Memory in phase 3 was not
measured; the seventh pass ran the top's sign-off beside the views, the top's
scan shift, measurements and flat timing, and phase 3 now adds the lane's
sign-off, scan shift, measurements and four-state simulation, all of the
lane's size.

Phases with the ECO stages
--------------------------

Commit e270980 puts the ECO stage on the way to GDS at both revisions' tops,
and the phases become:

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps side by side
     - Estimate (s)
   * - 1
     - lane build, final lane build, top route (to the detailed route)
     - about 3,900 (the top's stages to its detailed route in the whole run of
       commit 4037c1c: 342 + 509 + 2,669 s after placement, about 3,834 s
       from synthesis)
   * - 2
     - top build (ECO stage, final stage, GDS), final top build (ECO stage
       with 5 router threads, final stage, GDS)
     - 4,319 for the base (trial C of the fourteenth pass: ECO 4,023 s, final
       263 s, GDS 33 s); the final top's ECO with 5 router threads was not
       run to its end
   * - 3
     - as before: the sign-off runs and the chain of own checks, the final
       top's sign-off last
     - about 9,600 (the chain's 2,525 s of the whole run of commit 4037c1c,
       the final revision's views and checks, then the final top's sign-off
       of about 5,300 s)

The base's steps add up to about 3,900 + 4,319 + 5,319 = 13,538 s (3 h 46
min). The whole run with the final revision is about 18,000 s (5 h) or more,
depending on the final top's ECO stage, which shares the cores with the
base's in phase 2. No whole run of this schedule has been made.

The whole run of commit fc1eacc (record "Whole run of commit fc1eacc, cut
short (top, fifteenth pass)") measured phase 1 at 3,738 s, close to the
estimate, but the final top's build took 11,192 s, of which 10,179 s were its
ECO stage's detailed route on 5 threads, and the base top's ECO stage was
still routing on 10 threads after 15,049 s, when the run was stopped. Phase 2 therefore holds the schedule, and the estimate above does not
stand: a whole run of both revisions takes far more than 6 h while the ECO
stage's router converges as slowly as in that run.
