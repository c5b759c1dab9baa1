Whole run of commit af2b340 (top, eleventh pass)
================================================

``make signoff`` ran on a clean clone of commit af2b340 on 22 December, from
16:58 UTC, with the schedule's thread counts (lane 6, top 4, detailed router
10). The design is that of the tenth pass. Beside it ran the final revision's
lane build and sign-off (``nice -n 19``) and trial sessions on a copy of this
run's global routes (4 threads).

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane build
     - passed
     - 3,590
   * - top build
     - passed (tree 346, global route 558, detailed route 2,797 with 1 violation left, final 234)
     - 4,226
   * - top GDS
     - passed
     - 43
   * - top sign-off
     - FAILED: stopped by the kernel's OOM killer
     - 702
   * - lane sign-off
     - ``SIGNOFF PASS spu_lane: 27 passed``
     - 1,506
   * - lane and top scan shift
     - passed
     - 852 and 996
   * - lane and top measurements
     - passed, 7 and 6 steps
     - 389 and 734
   * - four-state simulation
     - passed
     - 203
   * - views
     - passed
     - 813
   * - flat timing
     - FAILED: flat_func_SS, flat_func_FF, flat_shift_FF missed
     - 1,155

This machine builds the top about 2.2 times faster than the one of the tenth
pass (9,273 s there). The kernel log shows ``Out of memory: Killed process
... (python3) ... anon-rss:13692440kB`` at +4,971 s. The sign-off command's
own process had grown to 13.7 GB while phase 3's ten steps, the final
revision lane's sign-off and two trial sessions ran together. The trial
sessions, started with an OOM score of 1000, were killed first and did not
save it. The run was stopped at +5,775 s, after the lane's sign-off, since
the top's sign-off could no longer report. The top IR check did not finish.

The flow's final reports read -20.3 ps of setup at SS and -21.9 ps of hold at
FF (-1,306 ps TNS). Flat timing read -4.4 ps of setup at SS and -28.3 ps of
hold at FF, against -20.6 ps and -21.9 ps on the lane views. At each lane pin
group the views agree with flat setup within 1.3 ps. The top's port register
offset after the final stage is 41.1 ps at SS and 31.4 ps at FF (at most
50 ps).

Hold on the global routes
-------------------------

Every net of a new session on ``6_1_grt.odb`` is estimated from its guides,
the straight port guides included. The global route stage's own estimates
read CUGR's routes, with the detours of the straightened port nets, and give
-113.2 ps of setup at SS where the guides give -12.9 ps.

::

  repair_before: SS setup WNS -12.9 ps, TNS -178.0 ps
  repair_before: FF hold WNS -26.5 ps, TNS -2318.1 ps
  repair_before: 21 slew violations
  [INFO RSZ-0046] Found 1348 endpoints with hold violations.

The hold miss at FF is there before detailed routing, at the same size as on
the routed database (-21.9 ps here, -25.4 ps at the tenth pass's sign-off).
The tree stage repairs hold on placement estimates, and the global route
stage repaired nothing. The worst paths run from slice 3's entry registers
into lane 6's ``in_data`` pins and through the ring node's scan hops.

Trials on a copy of this database, each a new session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew pins
     - Cells added
   * - before repair
     - -12.9
     - -26.5
     - 21
     -
   * - ``repair_design``, hold repair (10 ps margin)
     - -11.6
     - +10.0
     - 1
     - 2,025
   * - the same with setup sizing (``sizeup,swap,vt_swap``) before and after
     - +5.2
     - +10.0
     - 1
     - 2,026
   * - that repair, legalized, and CUGR run again, read in a new session
     - -40.1
     - -67.8
     - 23
     - 2,026

The second global route changed the guides of nets that repair had not
touched. The registers' clock arrivals at SS, read from the guides, spread
from 742.5 to 900.5 ps (155 ps) where they had spread from 742.5 to
850.5 ps (108 ps), and a scan hop in slice 3 missed hold by 67.8 ps behind a
capture clock 150 ps later than its launch clock. CUGR has no incremental
mode, so the repair stage (``flow/bimini_spu/grt_repair.tcl``, commit
2bafee6) gives every unchanged net its first guides back after the second
route. That step was tried alone on this database (59,840 nets restored in
3.4 s, every guide count equal); the repair stage as a whole first ran in the
whole run of commit 2bafee6.

ECO stage trial
---------------

``flow/bimini_spu/eco.tcl`` of commit 2bafee6 ran on a copy of this run's
routed database (4 threads, router 5), with the lane clock chains kept,
CUGR in place of FastRoute's incremental mode, and the first guides given
back to 58,946 unchanged nets.

::

  eco_before: SS setup WNS -19.7 ps, TNS -70.7 ps
  eco_before: FF hold WNS -22.3 ps, TNS -1369.0 ps
  eco_before: 110 slew, 0 capacitance, 0 fanout violations
  eco_repaired: SS setup WNS 0.6 ps, TNS 0.0 ps
  eco_repaired: FF hold WNS 5.0 ps, TNS 0.0 ps
  eco: 1040 cells new, resized or moved, 1921 nets new or with other pins; the wires of 893 nets taken up
      Completing 30% with 962081 violations.

Without the clock chain trim, repair on extracted wires gains setup instead
of losing it. The detailed router again reached about a million violations in
its first iteration, against 8,308 at the same point of the route stage, with
the same shape counts in its region query. FastRoute's guides are therefore
not the cause. The cause was not found, and the trial was stopped there.

Final revision lane
-------------------

``make hash-lane`` was run again (6 threads), and ``signoff run
signoff/spu_lane_hash.toml --record -j 3`` gave ``SIGNOFF FAIL spu_lane_hash:
25 passed; failed: rtl, ir, clocks``, with its figures written to
``runs/signoff.csv``:

::

  FAIL  ir      fail drop/VDD: 1.2759 % (at most 1), 8.93 mV at macro_clkbuf_6 (109.323, 18.9)
                fail drop/VSS: 1.0171 % (at most 1), 7.12 mV at macro_clkbuf_6 (109.323, 19.17)
  FAIL  clocks  fail slew/func/TT: 60.477 ps (at most 60), u_back.u_bank_scheduler.body_b[300]$_DFF_P_/CLK; 1 of 8285 pins over
  FAIL  rtl     fail registers: 549 of 8081 registers' next states differ from the RTL: u_back.u_emitter.ready_one[1], u_back.u_emitter.ready_some[1], u_back.u_fill_pointers.free[1][0], ... and 544 more

The figures repeat those of the tenth pass, so the rtl miss does not come
from a layout older than its RTL. The check's list of unproved points names 13
registers proved different (``u_back.u_emitter.ready_one[1]``,
``ready_some[1]``, ``ready[0]``, ``ready[1]``, ``u_back.u_fill_pointers.free[1][0]``
to ``[6]``, ``read_ptr[0]``, ``read_ptr[1]``), 536 left unmatched and 16
undecided (``u_id_extract.tagged_tuples``, the hash parity bits). Every
proved difference lies in the lane's back end, which the final revision's
patch does not touch. The base lane's check on the same modules lists two
points and passes, and the two synthesized netlists name these registers
alike. The cause was not traced.

Routing only the changed nets
-----------------------------

A second form of ECO route was tried on the ORFS gcd example and on a copy of
this run's routed lane, with session scripts that are not in the repository.
Every kept net is made special for the router's run, with its wire copied into
special wires, its guides set aside and its pins disconnected, and gets its
own wire object back afterwards. Without the disconnection the router stopped
with DRT-0300 or crashed in ``dbITerm::setAccessPoint``.

.. list-table::
   :header-rows: 1

   * - Case
     - Nets routed
     - Router violations
     - New ``check_drc`` markers
     - Kept nets changed
     - Time
   * - gcd, 10 buffers, three rounds
     - 20
     - 0
     - 0
     - 0 of 421
     - 4.6, 9.2 and 4.7 s
   * - gcd, plain ``detailed_route``
     - all
     - 0
     - 4
     - 6 (two clock nets among them)
     - 23.6 s
   * - lane, 50 hold buffers, first round
     - 181
     - 0
     - 50 (39 corner spacing, 11 end of line)
     - 0 of 38,704
     - 511 s
   * - lane, second round
     - 31
     - 4 (end of line against kept wires)
     - 15
     -
     - 842 s

The router does not check corner spacing or end-of-line rules against the
special wires, so the new wires break them beside kept ones, and a marker
against a kept wire that cannot move stays through every iteration. The
lane's first round is router-clean with every kept wire unchanged and no open
net, but it fails the design-rule check. This form is not in the flow.
