Top, seventh pass: the whole run of commit c78a98f, the stream port nets
=======================================================================

Run on 21 December, from 16:28, on the machine and in the build folder of the
sixth pass:

- ``make signoff SIGNOFF_FROM=2`` in the clone of the sixth pass's whole run,
  moved to commit c78a98f: phases 2 and 3 again, on the lane that phase 1 of
  that run had built from a clean clone of commit 327fc7f;
- beside it, the causes of the stream ports' setup, hold and slew misses were
  traced on the sixth pass's final database, and four trials of the top's
  placement, tree and global-route stages were run on them.

The whole run
-------------

No input of the lane's stages changed from commit 327fc7f to commit c78a98f
(the commits between them change the top's tree stage, its stream, a trial
route stage, the README, ``runs/`` and ``signoff/pending``), and the content
stamps redid no lane stage, so the lane of this run is the one that phase 1
built from the clean clone (6,636 s, in the sixth pass). Phase 2 rebuilt the
top from its tree stage, which commit b78c22e changed, and phase 3 ran every
step. The summary lines of this invocation (``build/signoff_summary.txt``):

::

  phases 2 to 3 started 2026-12-21T16:28:11Z at commit c78a98f
  four-state simulation: passed in 105 s
  lane measurements: passed in 168 s
  lane scan shift: passed in 1989 s
  lane sign-off: passed in 2129 s
  top build: passed in 7250 s
  phase 2: 7250 s
  top measurements: FAILED in 443 s
  views: passed in 673 s
  flat timing: FAILED in 1493 s
  top scan shift: passed in 2131 s
  top sign-off: FAILED in 10571 s
  phase 3: 10571 s
  total: 17821 s, 10 of 10 steps reported, 3 failed

This invocation took 17,821 s (4 hours 57 minutes); with phase 1 of the
sixth pass (6,636 s) the whole run took 24,457 s, 6 hours 48 minutes. A whole
run from a clean checkout, with phase 2 from synthesis (9,935 s in the sixth
pass), takes about 7 hours 32 minutes. ``make signoff`` exits with an error,
as it must while steps fail. The lane's sign-off run ended ``SIGNOFF PASS
spu_lane: 27 passed`` again, with the same ``runs/signoff.csv`` rows.

The top's build (``make top-gds THREADS=4 ROUTE_THREADS=10 ROUTE_END_ITER=10``
with ``LANE_THREADS=6``) ran the tree stage in 715 s, global route in 1,307 s,
detailed route in 4,720 s, the final stage in 435 s and the stream in 69 s.
Its figures, from the stages' own lines:

::

  tree: SS setup WNS -151.8 ps, TNS -5357.3 ps      (before repair)
  tree: FF hold WNS -98.8 ps, TNS -68304.0 ps       (before repair)
  cts: 141 far clock sinks of 25 nets moved to 45 buffers
  cts: SS setup WNS 2.0 ps, TNS 0.0 ps
  cts: FF hold WNS -62.3 ps, TNS -465.8 ps
  grt: SS setup WNS -94.8 ps, TNS -319.5 ps
  grt: FF hold WNS -59.0 ps, TNS -31501.3 ps
  Total wire overflow:   3360
  route: 4 violations left by the router, see build/bimini_spu/reports/6_route_drc.rpt
  final: SS setup WNS -53.3 ps, TNS -572.1 ps
  final: SS hold WNS -28.0 ps, TNS -605.4 ps
  final: FF hold WNS -55.7 ps, TNS -18245.3 ps

The router's counts over its ten iterations were 27,355, 7,733, 6,701, 814,
218, 61, 40, 37, 37, 5 and 4. The four left are three shorts to the supplies
on M3 (``VSS`` and ``net5227`` at (488.4, 252.2) um, ``VDD`` and ``_00337_``
at (494.3, 248.7) um, ``VDD`` and ``_00331_`` at (494.4, 249.2) um) and one M2
spacing marker against the lanes' obstruction at (500.6, 162.7) um, all in the
corner of the free column north of the spine. The stream drew the eight lanes
on their outlines (``stream: 8 lanes drawn where the DEF places them``).

Setup at the final stage is -53.3 ps (the sixth pass: -92.3 ps), at
``s3_axis_tdata[224]`` into its entry register; s2_axis_tvalid, the sixth
pass's worst, is no longer among the worst twenty. The worst hold paths at FF
are new: ``u_slice3.g_entry[1].apply`` into ``u_slice3.pending[3]`` (-55.7 ps)
and the ring node's scan hop (-55.3 ps, -36.0 ps in the sixth pass). The
final stage's electrical report has 391 lines; its worst slews are at the
stream input port buffers (``input1910/A`` 648.8 ps against 320 ps) and at
``output4687/A`` (534.7 ps), the s1_axis_tready output buffer.

In phase 3 the views passed (673 s; the top's eleven files and the lane's
nine). The top's measurements failed one target of six, the port register
offset: 88.9 ps at SS and 70.3 ps at FF after the tree (at
``u_fifo1.slot_keep[6]``), 88.2 ps and 73.0 ps on the final database (at
``u_fifo3.credit_return``), against at most 50 ps; the sixth pass read 56.3
and 62.6 ps on its final database. The channels (10.77 to 10.82 um) and the
SLVT shares (the top's own cells 16.0% after placement and 11.3% on the final
database, the whole block 8.6% and 6.1%) passed. Flat timing failed on its targets:

::

  flat: FAIL flat_func_SS setup WNS -47.1 ps
  flat: FAIL flat_func_FF hold WNS -55.7 ps
  flat: PASS flat_shift_SS setup WNS 4442.2 ps, TNS 0.0 ps
  flat: FAIL flat_shift_FF hold WNS -55.3 ps
  flat: FAIL abstract_func_SS setup WNS -52.8 ps
  flat: FAIL abstract_func_FF hold WNS -55.7 ps
  flat: PASS abstract_shift_SS setup WNS 4445.9 ps, TNS 0.0 ps
  flat: FAIL abstract_shift_FF hold WNS -55.3 ps

The top's scan shift passed again (``scan: PASS, 20 chains of bimini_spu
shift their patterns (172 s)``).

The top's sign-off run
----------------------

``signoff run signoff/bimini_spu.toml --record -j 6``, started at 18:35 in
phase 3. Its lines, with the pending rows' reasons and the mutant notes cut:

::

  signoff 1.6d: bimini_spu (block, asap7); logs in build/signoff/bimini_spu
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 73 s
  PASS  coverage     3 of 3 items passed, 86 s
  PASS  size         2 of 2 items passed, 105 s
  PASS  structure    7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 204 s
  PASS  rtl          6 of 6 items passed, 244 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      24 of 24 items passed, 594 s
  PASS  mutants      2 of 2 items passed, 1107 s
  PASS  crossings    7 of 7 items passed, 2397 s
  PASS  placement    4 of 4 items passed, 2578 s
  PASS  grid         7 of 7 items passed, 3046 s
  OPEN  lvs          6 of 7 items passed, 3639 s
          fail shorts: 2 shorts: VDD to _00331_ to _00337_, VSS to net5227
  PASS  macros       7 of 7 items passed, 3667 s
  PASS  power        4 of 4 items passed, 4292 s
  PASS  parasitics   3 of 3 items passed, 4923 s
  OPEN  electrical   7 of 13 items passed, 4923 s
          fail slew/func/SS: 386 pins over; worst input1910/A 0.6488 ns (at most 0.32), input1887/A 0.6462 ns (at most 0.32)
          fail slew/func/TT: 83 pins over; worst input1910/A 0.5598 ns (at most 0.32), input1887/A 0.5462 ns (at most 0.32)
          fail slew/func/FF: 47 pins over; worst input1910/A 0.5168 ns (at most 0.32), input1887/A 0.4998 ns (at most 0.32)
          fail slew/shift/SS: 386 pins over; worst input1910/A 0.6488 ns (at most 0.32), input1887/A 0.6462 ns (at most 0.32)
          fail slew/shift/TT: 83 pins over; worst input1910/A 0.5598 ns (at most 0.32), input1887/A 0.5462 ns (at most 0.32)
          fail slew/shift/FF: 47 pins over; worst input1910/A 0.5168 ns (at most 0.32), input1887/A 0.4998 ns (at most 0.32)
  OPEN  slack        34 of 42 items passed, 4925 s
          fail setup/func/SS: -0.053353 ns (at least 0), s3_axis_tdata[224] to u_slice3.g_entry[0].data[224]$_DFF_P_/D; 39 of 22902 endpoints miss, by 0.5537 ns in all
          fail output_setup/func/SS: -0.019406 ns (at least 0), u_slice1.s_tready$_SDFF_PN0_/QN to s1_axis_tready; 1 of 2342 endpoints miss, by 0.01941 ns in all
          fail hold/func/SS: -0.027962 ns (at least 0), u_slice3.g_entry[1].apply$_DFF_P_/QN to u_slice3.pending[3]$_SDFF_PN0_/SI; 140 of 22915 endpoints miss, by 0.601 ns in all
          fail hold/func/TT: -0.049014 ns (at least 0), u_slice3.g_entry[1].apply$_DFF_P_/QN to u_slice3.pending[3]$_SDFF_PN0_/SI; 521 of 22915 endpoints miss, by 4.024 ns in all
          fail hold/func/FF: -0.055695 ns (at least 0), u_slice3.g_entry[1].apply$_DFF_P_/QN to u_slice3.pending[3]$_SDFF_PN0_/SI; 2240 of 22915 endpoints miss, by 18.6 ns in all
          fail hold/shift/SS: -0.027962 ns (at least 0), u_slice3.g_entry[1].apply$_DFF_P_/QN to u_slice3.pending[3]$_SDFF_PN0_/SI; 140 of 22921 endpoints miss, by 0.601 ns in all
          fail hold/shift/TT: -0.049014 ns (at least 0), u_slice3.g_entry[1].apply$_DFF_P_/QN to u_slice3.pending[3]$_SDFF_PN0_/SI; 521 of 22921 endpoints miss, by 4.024 ns in all
          fail hold/shift/FF: -0.055695 ns (at least 0), u_slice3.g_entry[1].apply$_DFF_P_/QN to u_slice3.pending[3]$_SDFF_PN0_/SI; 2240 of 22921 endpoints miss, by 18.6 ns in all
  PASS  corners      11 of 11 items passed, 4926 s
  PASS  drc          3 of 3 items passed, 6245 s
  PASS  exceptions   3 of 3 items passed, 9242 s
  OPEN  clocks       13 of 16 items passed, 9243 s
          fail port_skew/func/SS/clk: 0.088181 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.8251, mean 0.7369; 22 of 6779 port registers over
          fail port_skew/func/TT/clk: 0.07961 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.6358, mean 0.5562; 9 of 6779 port registers over
          fail port_skew/func/FF/clk: 0.073016 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.5266, mean 0.4535; 5 of 6779 port registers over
  PASS  constrained  19 of 19 items passed, 9243 s
  PASS  sdc          21 of 21 items passed, 9249 s
  OPEN  ir           0 of 2 items passed, 9626 s
          fail drop/VDD: 1.8819 % (at most 1), 13.2 mV at u_lane6 (540.327, 50.577)
          fail drop/VSS: 1.8651 % (at most 1), 13.1 mV at u_lane3 (253.815, 199.287)
  OPEN  routing      4 of 7 items passed, 10541 s
          fail rules/Metal_Spacing/M2: 1 in build/signoff/bimini_spu/routing/violations.txt: _10530_ and obstruction: (repeated) at 500.573 162.729 um
          fail rules/Short/M3: 3 in build/signoff/bimini_spu/routing/violations.txt: VDD and _00331_ at 494.433 249.210 um, VDD and _00337_ at 494.289 248.670 um, VSS and net5227 at 488.457 252.180 um
          fail shorts: 3 shorts: VSS to net5227 on M3 at 488.457 252.180 um, VDD to _00337_ on M3 at 494.289 248.670 um, VDD to _00331_ on M3 at 494.433 249.210 um
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row bimini_spu:levels: remove the row
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row bimini_spu:record: remove the row
  SIGNOFF FAIL bimini_spu (not signed off): 22 passed; failed: levels, record; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every group reported, and the run ended ``SIGNOFF FAIL``. ``levels`` and
``record`` failed only on their pending rows, under which nothing failed any
more: the lane's own run in the same build folder judged the lane's GDS, and
this run wrote the top's figures to ``runs/signoff.csv`` (committed with this
record). Both rows are removed from ``signoff/pending``. ``goals`` passes on
the bench's 3.605 tuples per cycle. The routing group reads the router's four
markers again. DRC passes on the whole GDS, and LVS passes gds/cells now that
the stream places the mirrored lanes right; its one miss is the two shorts
that the router's three supply shorts make. Gatesim passes 24 of 24 items, and
power, parasitics, corners, exceptions and the constraint groups pass. The
electrical, slack and clocks misses are the stream port nets' and the tree's,
traced below. The IR group reads 1.88% on VDD and 1.87% on VSS against at most
1%: the spine's edge rows, which led build C's VSS drop at 21.6%, no longer
show after commit caba3f1, and the worst points now lie inside lanes 6 and 3
(13.2 and 13.1 mV), where the lanes' own grid alone dropped 0.745% and 0.915%
in the lane's fourth pass; how the top's M7 straps share the rest was not
traced.

.. image:: pictures/bimini_spu_seventh_final.png

The whole run's final database (``flow/bimini_spu/stage_image.tcl``, supplies
hidden): the upper row of lanes (1, 3, 5) over the spine, the lower row (0,
2, 4, 6, 7) under it, the free column east of lane 5 and the notch over lane
7. The stream port nets cross the lower lanes on M7 from the south edge, and
the output streams cross the upper lanes to the north edge.

The stream port nets
--------------------

The stream input pins stand on the south edge under lanes 0, 2, 4 and 6, one
port of 579 pins under each, on every second M7 track between the supply
straps, and each pin's net runs over the lane (only M7 crosses a lane) to a
port buffer at its entry registers at the foot of the spine, about 100 um up.
These 2,312 nets carry most of the top's misses. On the sixth pass's final
database (commit 327fc7f; OpenSTA in OpenROAD on its SPEF, one corner a
session):

- **Hold.** 2,092 endpoints miss hold at FF (TNS -14,284.4 ps). 1,868 of them,
  TNS -12,883.3 ps, are the stream entry registers' data, keep and last bits
  behind the input pins, down to -26.2 ps. Of the 4,648 endpoints that the
  stream inputs reach, 1,876 miss hold on the final database; at the tree
  stage they had 11.3 to 23.3 ps of slack (the 5th to the 95th percentile),
  and the slack of all 4,648 fell by a median of 24.5 ps and at most 37.1 ps
  from the tree to the final database. The cause is the
  port net's estimate: the placement estimate takes the platform's mean signal
  wire, 0.173 fF/um, and puts 17.5 to 17.8 fF on a straight port net, which
  the extraction reads at 8.8 to 9.4 fF (about 0.09 fF/um of M7). On
  ``s3_axis_tdata[493]`` the port and its buffer took 62.6 ps at FF on the
  estimate and 32.2 ps extracted (the slew at the buffer 95 ps against 36
  ps), so hold repair at the tree stage put about 30 ps too little delay on
  each of these paths.
- **Setup and slew.** The routed stream input nets took 6.8 to 58.4 fF
  (median 12.9 fF; 1,055 over 15 fF, 339 over 20 fF, 78 over 30 fF). The long
  ones are detours: in the global route of commit c78a98f the guides of 141
  of them span more than 10 um across, 118 more than 30 um.
  ``s3_axis_tdata[243]``, pinned at x 536.4 um under lane 6, was guided on M6
  through the strip under the lane, 67 um west to the channel at x 469 um, up
  the channel on M5, 67 um back east on M4 at y 104.6 um, and down M7 to its
  buffer at the spine's foot: the M7 wire over the lane at its own x was not
  taken. ``s3_axis_tdata[278]``
  in the sixth pass routed 104 um on M7, then 60 um on M6 and M4 (58.9 fF,
  257 ps at SS, 484 ps of slew at the buffer), and ``s2_axis_tvalid`` 107 um
  on M3 and 137 um on M4 through a channel (38.5 fF). These nets are the
  final stage's setup misses on the inputs (``s3_axis_tdata[224]`` -53.3 ps
  in this run, ``s3_axis_tdata[278]`` -23.7 ps and ``s2_axis_tvalid`` -92.4
  ps in the sixth), and its slew misses at the input port buffers (up to
  648.8 ps in this run). In this run's global route M7 over the middle of lane
  6 carries 1 to 6 guides in each 0.57 um column of the global routing grid
  (8.9 tracks), and the detoured pins stand no nearer the M7 supply straps
  than the others (1% to 8% of the pins detoured at every distance from a
  strap edge, 0 to 2.25 um), so neither M7's load nor the straps explain the
  detours; their cause was not found.
- **The TREADY outputs.** ``s*_axis_tready`` leave from the slice in the spine
  to a port buffer that buffer_ports put beside the pin, in the 6.2 um strip
  under the lane: at global route in this run one INVx1 drove that 100 um
  wire and four loads (44.8 fF, 494 ps of slew at SS), the buffer took 216 ps,
  and s1_axis_tready missed setup by 94.8 ps (-19.5 ps at the final stage).

Trials on the placement of both whole runs (the same database), each stage
on four threads, in a separate work tree:

::

  trial                                                  stage  SS setup WNS / TNS    FF hold WNS / TNS    overflow  port nets over 10 um
  this run (commit c78a98f)                              tree   +2.0 / 0              -62.3 / -465.8
                                                         grt    -94.8 / -319.5        -59.0 / -31501.3     3,360     141
  A: hold repair counts stream inputs 30 ps early        tree   -12.5 / -18.8         -62.3 / -568.9
  B: A, and input buffers over their pins                tree   -2.1 / -2.1           -62.3 / -569.2
                                                         grt    -124.7 / -7340.6      -53.3 / -1985.9      3,637     208
  C: M3 to M6 blocked in the strips under the lanes      grt    -118.4 / -2429.4      -52.5 / -29606.4     33,676    352
  D: A, and TREADY output buffers over their pins        tree   -12.5 / -18.8         -62.3 / -568.9
                                                         grt    -130.1 / -5145.8      -52.2 / -554.5       3,643     233

- A (``set_input_delay -min -30`` on the stream inputs for the hold repair
  only, with the constraints read again after it) gives the input paths the
  delay that the extraction later takes away: at global route, hold TNS at FF
  fell from -31,501.3 ps to -1,985.9 (B) and -554.5 ps (D). It costs setup
  wherever a port net is detoured, since each hold buffer takes about three
  times its FF delay at SS, and on shared inputs: on s2_axis_tvalid hold
  repair puts buffers ahead of the fan-out to write_index (-12.5 ps at the
  tree in trial A; in trial B, five hold buffers on that path and -2.1 ps).
  At global route D's worst setup paths are the detoured inputs
  (``s2_axis_tdata[231]`` -130.1 ps). It is not committed: it waits for port
  nets that run straight.
- B moved each input buffer straight over its pin, so that the port net could
  be one vertical M7 wire. CUGR detoured 208 port nets, against 233 in D
  (A's hold buffers, the input buffers where this run has them) and 141 in
  this run: A's hold buffers come with more detours, and B's move took back a
  few of them. Setup at global route does not rank B against D (-124.7 /
  -7,340.6 ps against -130.1 / -5,145.8 ps). Not kept.
- C put routing obstructions on M3 to M6 in the strips under the lower lanes,
  so that no port net could turn there. The global route left ten times the
  overflow and 352 detoured port nets: M7 over the lanes does not carry every
  port net straight as the global router sees it. Not kept.
- D moved each TREADY output buffer over its pin, to the first row of the
  spine, and sized it to BUFx6f. Against A, which differs only in this, the
  four outputs' setup slack at SS after the tree rose by 77 to 108 ps
  (s1_axis_tready from 118.9 to 226.5 ps), and at global route s1_axis_tready
  was not among the twenty worst paths. Commit 9d2f39d makes this part of the
  placement stage; no whole run has measured it yet.

The tree of commit b78c22e
--------------------------

Commit b78c22e moves registers far from their clock net's driver to leaf
buffers of their own, after the tree builder has balanced the tree. The extra
stage makes those registers later: the spread of the clk registers at SS on
the final database is 683.1 to 825.1 ps (142.0 ps; the sixth pass 688.5 to
797.8 ps, 109.3 ps), and the port register offset grew from 56.3 to 88.2 ps.
The sign-off run's clocks group now passes its clock slew items (build C of
the fourth pass had 32 clock pins over 60 ps at TT, before this commit) and
fails port skew instead: 88.2 ps at SS, 79.6 ps at TT and 73.0 ps at FF at
``u_fifo3.credit_return`` against at most 50 ps, with 22, 9 and 5 port
registers over. The leaf buffers trade one miss for the other; they are to
be built into the tree before its balancing.

What is left
------------

- The stream input port nets: straight M7 routes (the pin row's spacing, or the
  buffers' rows, against what fills M7 over the lanes), then the hold
  allowance of trial A.
- Clock arrival: the leaf buffers of commit b78c22e within the tree builder's
  balancing, and the ring clock's scan hop.
- The four router violations, three of them shorts to the supplies, at the
  corner of the free column.
