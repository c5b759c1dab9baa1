Top, fifth pass: the last groups of build C, the IR and setup causes, build E, the whole run
===========================================================================================

Four things were run on 21 December, from 05:50:

- the groups of build C's sign-off that its run of the fourth pass had not
  reported (routing, levels, goals, faults, record);
- the causes of build C's IR-drop and setup misses were traced, and a fix of
  each was committed: the lanes' power grid halo (commit caba3f1) and the output
  merge's registered offer (commit 86903c0);
- build E: the top rebuilt from synthesis with both fixes, on the lane's
  fourth-pass views;
- ``make signoff``, the whole run from a clean clone of commit b11bdc6.

Build C: the groups not yet reported
------------------------------------

``signoff run signoff/bimini_spu.toml --only routing,levels,goals,faults,record
-j 2 --out ...`` in build C's work tree (commit 23fa411, whose pending rows are
the third pass's), 05:51 to 06:45. Its lines, with the pending rows' reasons
cut:

::

  OPEN  routing      4 of 10 items passed, 3252 s
          fail rules/Lef58EolKeepOut/M3: 2 ...: VSS and net5215 at 488.561 252.204 um, VSS and net5424 at 288.502 97.716 um
          fail rules/Lef58SpacingEndOfLine/M3: 1 ...: VSS and net5215 at 488.558 252.204 um
          fail rules/Metal_Spacing/M2: 1 ...: _00856_ and obstruction: ... at 500.573 155.250 um
          fail rules/Metal_Spacing/M3: 6 ...: VSS and _01982_ at 493.785 144.204 um, VSS and net5009 at 401.893 101.537 um, ...
          fail rules/Short/M3: 24 ...: VDD and _01459_ at 494.361 155.250 um, VDD and _03174_ at 548.253 100.170 um, ...
          fail shorts: 22 shorts: VSS to _14306_ on M3 at 229.149 98.280 um, VSS to net4223 on M3 at 483.057 248.940 um, ...
  OPEN  levels       0 of 1 items passed, 1 s
          fail spu_lane: no run of its own has judged this GDS; see 'signoff help levels'
  ERROR goals        0 of 1 items passed, 0 s
          error bench_lane_tuples_per_cycle: this run measured no figure bench_lane_tuples_per_cycle; ...
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for bimini_spu: run once with --record, and commit it

The routing group reads the router's own 34 violations again: 24 shorts and
10 spacing markers, all on M2 and M3 against the supply via stacks, 27 of them
between x 450 and 550 um. ``levels`` fails because the lane's own sign-off run
is not in this build's folder (build C links the lane's build from another
work tree); in a whole run, the lane's run comes first in the same folder.
``goals`` has no bench figure because ``--only`` left the bench out; ``record``
needs a row that only a whole run with ``--record`` writes. With these, every
group of the sign-off has now run on the routed top at least once (the other
29 in the fourth pass).

IR drop: the rails on the spine's edge rows
-------------------------------------------

Build C's IR check read 21.6% (151 mV) on VSS and 0.67% on VDD. The tool's
per-pin voltages (``ir/VSS.voltage.csv``) put every VSS pin over 10 mV on two
rows, y 95.58 and 153.9 um, the spine's first and last rows. Along the row at
153.9 um the drop peaks midway between x 0, 170, 320 and 470 um (112, 151 and
120 mV) and falls to zero at those points, the west margin and the channels
between lanes: the rail was fed only there.

Those rails lie on the edge of the lanes' placement halo (1.08 um). The lanes'
macro grid in ``flow/bimini_spu/pdn.tcl`` used the same halo, and the core
grid's M2-to-M7 via stacks on a rail at the halo's edge fell inside it and were
not made. The power grid database of build C has 18 VSS via stacks on the rail
at 153.9 um, all at x < 44.3 um, in the channels, and east of 464 um. Commit
caba3f1 gives the macro grid a halo of 0.27 um (``pdn_lane_halo``): the pdn
stage alone, on build C's floorplan, then makes 93 stacks on that rail, one at
each M7 VSS strap. The IR check has not yet run on a database with it (build E
below has it).

Setup: the merge's grant
------------------------

Build C's worst paths on extracted parasitics (``6_final_setup_paths.rpt``):

::

  -179.6 u_lane7 (out_valid) -> u_lane6 (out_ready)
  -135.9 u_lane4 (out_valid) -> u_lane5 (out_ready)
  -115.5 u_lane7 (out_valid) -> u_lane7 (out_ready)
   -69.9 u_lane7 (out_valid) -> u_haul3.g_stage[0].line_q[1]
   -60.9 m0_axis_tready      -> u_fifo0.g_slot[0].u_slot_cg.u_icg_copy_6

A lane's out_valid leaves 513 ps after its clock pin (its view at SS), and its
out_ready must arrive 319 ps before it, which leaves about 140 ps for the top
between two lanes at equal clock arrival. The output merge granted the slot
from both lanes' valids and drove each lane's ready from the grant, and the
same grant steered the 512-bit select into the haul registers. The lane pins'
routed clock arrival (lane 7 60.7 ps late, lane 6 early) took the rest. The
TREADY input arrives 450 ps after the clock and gated the FIFO slots' clocks.

Commit 86903c0 (after freeze; its reason is this report): the merge chooses
at the end of each cycle which lane it offers the slot to and holds the offer
in a register; a lane's ready is the offer ANDed with the credit (the credit
loop is unchanged) and the line select comes from the offer alone. A waiting
lane comes first, two waiting lanes take turns, and the lane just taken keeps
the offer. The FIFO's slot at the write index loads every arriving line, so
its clock gate no longer waits for TREADY. Top bench: 12 of 12 runs pass, the
slowest lane sustains 3.605 tuples per cycle as before, and run lengths moved
by at most 0.3%. ``signoff ... --only bench,coverage,mutants``: lines 99.5%,
branches 99.0%, mutants 27 of 30 and 19 of 20, as before.

Build E: both fixes, to global route
------------------------------------

Build E is the top of commit 86903c0 (the RTL change and the grid halo) on the
lane's fourth-pass views, in a separate work tree with the lane's build linked
in: ``make top-grt THREADS=4 ROUTE_THREADS=10 ROUTE_END_ITER=10``, 06:06 to
06:55, then ``make top-gds ... ROUTE_THREADS=6`` (below). Against build C (flow
of 23fa411, same lane views), from the stages' own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Build C
     - Build E
   * - placement
     - setup WNS at SS (ps)
     - +1.6
     - +49.6
   * - tree, after repair
     - setup WNS / TNS at SS (ps)
     - -86.1 / -11,342.6
     - +5.2 / 0
   * - tree, after repair
     - hold WNS at FF (ps)
     - +7.0
     - -66.4 (RSZ-0064)
   * - tree, after repair
     - cells named ``hold*`` in the database
     - 10,076
     - 10,402
   * - global route
     - setup WNS / TNS at SS (ps)
     - -103.8 / -7,828.7
     - -56.4 / -267.6
   * - global route
     - hold WNS / TNS at FF (ps)
     - -27.1 / -49,171.4
     - -44.4 / -33,818.5
   * - global route
     - CUGR wire overflow
     - 3,285
     - 3,306

The merge paths are gone from E's worst setup paths at every stage. At global
route the worst are now stream ports: ``u_slice1.s_tready`` to
``s1_axis_tready`` (-56.4 ps) and ``s3_axis_tdata`` inputs to the slice entry
registers (-41.6 ps). E's tree-stage hold repair ended with RSZ-0064 ("Unable
to repair all hold checks within margin") at -66.4 ps on a ring-clock shift
path in ring node 0 (``scratch[15]`` to ``frame_address[4]``, 150 ps of clock
skew at FF), followed by shift paths into the output FIFOs' ``slot_keep``
flops; why those were left was not traced. Its line "Inserted 372 hold
buffers" (C: 5,692) does not count the database's hold cells, which a query of
each tree database finds at 10,402 (C: 10,076), all BUFx2.

Clock pin slew: long leaves
---------------------------

Build C's 32 clock pins over the 60 ps slew at TT (worst 155.3 ps at
``u_fifo3.credit_return``) sit on a few long leaves. A scan of the routed
database's clock nets (driver to farthest sink, Manhattan) finds 82 nets with
a sink over 60 um away; leaving out the nets that drive a lane's clock pin
(one sink each), the longest are register leaves in the east spine:
``clknet_4_10__leaf_clk_regs``, whose buffer stands at (509.0, 109.6) um and
drives 16 flops from x 541 to 613 um (118 um to the farthest, the flop of
``credit_return`` at (613.3, 95.6) um in the channel between lanes 6 and 7),
then ``clknet_4_11`` (95 um, 13 flops) and ``clknet_4_13`` (94 um, 9 flops).
The tree is built with clusters of at most 30 um, so either the clusters or
the later legalization (hold repair allows moves of up to 100 um) put the
buffer that far; which one was not traced.

Repair on global-route parasitics: a trial
------------------------------------------

The route stage takes the tree stage's repair as it is, because the resizer
failed on CUGR's routes (RSZ-0074). On build E's global-route database, in
one OpenROAD session of 2 threads with CUGR run again (65 s, 3,306 overflow),
read at SS and FF on CUGR's parasitics:

- ``repair_design -slew_margin 20`` stopped at once with ``RSZ-0074 Failed to
  build tree from global routes for pin '_19673_/Y' and net
  'fifo_data\[1483\]' ...: found route to 1 pins, expected 2``: one net whose
  CUGR route misses a pin stops the whole repair;
- ``repair_timing -hold -hold_margin 10`` found 5,015 endpoints (worst
  -44.4 ps, TNS -48,734.6 ps at FF) and had not finished its first pass after
  41 minutes, when it was stopped.

So neither repair can run on CUGR's parasitics as they stand.

Build E: detailed route and final stage
---------------------------------------

``make top-gds THREADS=4 ROUTE_THREADS=6 ROUTE_END_ITER=10`` continued build E
from its global route, 06:56 to 09:32, beside the whole run below. Stage times
(s): synthesis 49, floorplan 8, pdn 406, placement 416, tree 694, global route
1,417, detailed route 8,310 (six threads, with the machine shared), final 495,
stream 57. The router's counts per iteration were 26,653, 7,550, 6,635, 862,
then down to 3 (build C: 26,136, 7,669, 6,775, 896, down to 34). The three
left are one M2 spacing marker against the lane obstruction at (500.57,
155.06) um and two M3 shorts to VSS and VDD at (493.8, 154.4) and (494.4,
155.8) um, at the west corner of the notch floor.

The final stage's own figures, on parasitics extracted from the routed wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build C
     - Build E
   * - setup WNS / TNS at SS (ps)
     - -179.6 / -7,993.4
     - -36.5 / -280.9
   * - hold WNS / TNS at SS (ps)
     - -9.4 / -79.5
     - -11.4 / -258.1
   * - hold WNS / TNS at FF (ps)
     - -30.7 / -18,249.2
     - -41.9 / -17,195.9
   * - router violations
     - 34
     - 3

E's worst setup paths are the ``s3_axis_tdata`` inputs into slice 3's entry
registers (-36.5 ps) and lane 7's out_valid into the clock gate of the haul
register (-27.1 ps). Its worst hold paths are the ring node 0 shift path above
(-41.9 ps at FF) and slice 3's entry registers into lane 7's ``in_data`` pins
(-35.5 ps). The lane clock pins land from 14.8 ps early (lane 0) to 89.8 ps late
(lane 7) against the mean of the top's registers at SS.

Five sign-off groups were run on build E (``signoff run
signoff/bimini_spu.toml --only ir,slack,electrical,clocks,lvs``, in a folder of
its own). Three reported before the machine was shut down:

- lvs: 2 shorts, VDD to ``net12853`` and VSS to ``_00965_``, from the router's
  last violations;
- electrical: 366 pins over the 0.32 ns slew limit at SS, the worst 0.631 ns
  at ``input1981/A``, a stream input port buffer;
- slack: setup -36.5 ps at SS (26 endpoints, 0.28 ns in all); hold -41.9 ps at
  FF (2,343 endpoints), the worst from ring node 0's ``scratch[15]`` to its
  ``frame_address[4]`` scan input, and -11.6 ps at SS on ``s2_axis_tkeep``.

ir and clocks were still running and never reported.

.. image:: pictures/bimini_spu_fifth_e_final.png

Build E's final database (``flow/bimini_spu/stage_image.tcl``, 0.25 um a
pixel, supplies hidden): the stream input pins on the south edge under the
bottom row of lanes, the stream output pins on the north edge, the spine
between the rows, and the control pins on the west edge.

The whole run: ``make signoff`` from a clean clone of commit b11bdc6
--------------------------------------------------------------------

``make signoff`` in a fresh clone of commit b11bdc6 (its own build folder,
nothing linked in), started at 05:50:35, beside builds E and the trials above.
Its summary lines, in order:

::

  signoff: lane build: passed in 6574 s
  signoff: four-state simulation: passed in 96 s
  signoff: lane measurements: passed in 190 s
  signoff: lane scan shift: passed in 1281 s
  signoff: lane sign-off: passed in 2008 s

Phase 1, the lane to GDS and its views on six threads, took 1 hour 50
minutes. Its stages read the same as the fourth pass's logs (the global route
database differs in its bytes, not in its log). The lane's sign-off run in
phase 2 ended ``SIGNOFF PASS spu_lane: 27 passed``, with setup +3.1 ps and
hold +6.4 ps as in the fourth pass.

The top's build in phase 2 (``make top-gds THREADS=4 ROUTE_THREADS=10
ROUTE_END_ITER=10``, from 07:40) ran synthesis 42 s, floorplan 6 s, pdn 342
s, placement 360 s, tree 762 s, global route 1,502 s, detailed route 5,084 s
and final 418 s. The router's counts per iteration were 25,938, 7,845, 6,717,
803, 187, 70, 54, 39, 38, 37 and 37 (build C, the same flow: 26,136 down to
34), and the final stage reads setup -174.1 ps at SS (TNS -7,365.1 ps) and
hold -30.5 ps at FF (build C: -179.6 and -30.7 ps). Its tree stage read the
same as build C's to the tenth of a ps; from global route on they differ by a
few ps of TNS. Then the stream's rule, which needs the lane's GDS, found the
lane's stage stamps changed, because they hold the thread count and the top
step runs at four threads, and began to rebuild the lane: its global
placement was redone (328 s, a database identical to the six-thread one) and
its placement had started when the run was stopped at 10:10, after 4 hours
20 minutes. The top's build was then 2 hours 30 minutes in.

To finish the run in its build, the lane's two stage stamps were put back
from the fourth pass's build (the same inputs at six threads), and the
remaining steps were run by hand in the same clone with ``make -o`` on the
lane's final files, so that no lane stage could run:

- the top's stream: ``make top-gds THREADS=4 ROUTE_THREADS=10
  ROUTE_END_ITER=10 -o ...``, 64 s, which wrote the top's GDS;
- phase 3's steps but the top's sign-off, side by side, as the run would
  have: the views, the top scan shift, the top's measurements and flat
  timing (figures below).

Of phase 3's steps run by hand, the views passed in 440 s (the top's eleven
hand-off files and the lane's nine) and the top's measurements passed in 307
s, 6 of 6: port register offset 41.9 ps at SS and 46.8 ps at FF against the
50 ps target, channels between lanes 10.77 to 10.82 um against 12 um, SLVT
share 9.9% of the top's own cells and 5.9% of the whole block against 32%.
Flat timing and the top's scan shift were still running when the machine
that held the build was shut down; their results, and the build, were lost
with it. The top's sign-off run did not run on this build: it takes about
three hours, which was not left before the results had to be committed.
Build C's runs stand for it (the fourth pass and the first section above), on
a database of the same flow.

The fault is fixed in commit 327fc7f: the lane's stages take their thread
count from ``LANE_THREADS`` (``THREADS`` unless set), and every step of ``make
signoff`` sets it to the lane's six. The builds of this pass (C's remaining
groups, E and the whole run) were lost with the machine; E's IR and clock
groups, which were running, never reported, so the narrower grid halo of
commit caba3f1 is not yet measured by the IR check.
