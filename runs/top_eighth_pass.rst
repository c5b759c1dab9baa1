Top, eighth pass: straight stream port nets, hold allowance, tree copies and scan pads
======================================================================================

Run on 21 and 22 December, on this project's machine, in a clone of the
repository with the build folder of the seventh pass copied in (the lane's
stages, its views and the top's synthesis were not redone: no input of theirs
changed). The top was rebuilt from its floorplan to GDS on the flow of commit
dded02d (``make top-gds THREADS=4 ROUTE_THREADS=10 ROUTE_END_ITER=20
LANE_THREADS=6``; the trial branch that ran it had the same files), and then
judged by the groups of the sign-off run that its changes touch, with
``--only``, and by the project's own checks. This is not a whole run of ``make
signoff``.

What changed against the seventh pass (commit c78a98f), each for a cause that
the seventh pass traced (runs/top_seventh_pass.rst):

- commit 9d2f39d (already on main): the stream TREADY output buffers stand over
  their pins at the spine's edge, sized to BUFx6f;
- commit 99fd378: stream 3's output registers at 60% density at the top of the
  free column (35 rows), where the seventh pass's three router shorts stood
  in a band of rows filled to about 100%;
- commit 13c5dd5: far clock sinks move to a copy of their net's driver, at the
  same depth of the tree, instead of a buffer after it;
- commit c26e7d7: hold repair after the tree counts the stream inputs 30 ps
  early (trial A of the seventh pass), and scan inputs that repair leaves
  short get BUFx2 pad buffers;
- commit dded02d: after global route, the stream port nets whose guides leave
  the box from their pin to their buffer get straight guides (one M7 column,
  an M6 run in the buffer's row, the via stack), for the detailed router;
- the detailed router ran 20 iterations instead of 10.

The tree and global route
-------------------------

The build, from the floorplan (the floorplan, grid and placement stages
reran for the column's density: 526 output registers of stream 3 in 35 rows
from y 256.5 um), with the stages' own lines:

::

  cts: 138 far clock sinks of 26 nets moved to 44 drivers, 41 of them copies of the net's driver
  tree: SS setup WNS -99.6 ps, TNS -5948.7 ps       (before repair)
  tree: FF hold WNS -84.1 ps, TNS -77138.2 ps       (before repair)
  cts: 32 scan inputs padded with 84 buffers
  cts: SS setup WNS -8.8 ps, TNS -11.6 ps
  cts: SS hold WNS 16.3 ps, TNS 0.0 ps
  cts: FF hold WNS -10.0 ps, TNS -18.0 ps
  Total wire overflow:   4050
  grt: 280 of 4648 stream port nets given straight guides
  grt: SS setup WNS -182.6 ps, TNS -6983.5 ps
  grt: FF hold WNS -18.0 ps, TNS -815.8 ps

The stages took 645 s (tree) and 1,224 s (global route) on four threads.
Against the seventh pass: FF hold after the tree stage -10.0 ps and -18.0 ps
of TNS (seventh: -62.3 and -465.8 ps), and at global route -18.0 and -815.8
ps (seventh: -59.0 and -31,501.3 ps). The worst hold paths left after the
tree are TREADY inputs (``m3_axis_tready`` into FIFO 3's control), which
reach every output register of their stream, and at global route the slice
3 entry registers into lane 6's input pins. Global route's setup, -182.6 ps at
``s3_axis_tvalid``, is read on CUGR's own routes: that net took 43.6 fF and
229.7 ps there, the detour that the straight guides replace, and the hold
buffers that the allowance put before the input's fan-out add about 130 ps at
SS on it. The measured port register offset after the tree is 76.3 ps at SS
and 71.6 ps at FF (``make measure-top``, at ``u_fifo3.credit_return``), against
88.9 and 70.3 ps in the seventh pass: the copies take the extra stage away,
but the late registers stay late.

Late port registers at the tree stage (commit ba99495)
------------------------------------------------------

Commit ba99495 moves each port register that arrives more than 35 ps after
the clk registers' mean at SS, with its late neighbours within 20 um, to a
BUFx4 of its own, tapped from the tree net within 60 um whose arrival through
it comes nearest the mean, over three rounds of measured arrivals. A first
form that chose taps on the estimate alone left the latest port register at
+76.5 ps (the estimate misjudges 70 um wires); with the measured rounds, on the
database of an earlier tree run of this pass (before the column's density
changed) the latest port register went from +78.7 to +30.4 ps of the mean.
In the tree stage itself, on this build's placement (four threads, outside
the build):

::

  cts: round 3, 13 groups of late clk port registers, latest +12.1 ps from the mean
  cts: 25 scan inputs padded with 65 buffers
  cts: SS setup WNS -12.9 ps, TNS -25.8 ps
  cts: FF hold WNS -14.0 ps, TNS -37.0 ps
  grt: 284 of 4648 stream port nets given straight guides
  grt: SS setup WNS -123.6 ps, TNS -6087.0 ps
  grt: FF hold WNS -13.8 ps, TNS -190.4 ps

``measure_clocks`` on that tree reads a port register offset of 38.0 ps at SS
and 27.8 ps at FF (passes; 76.3 and 71.6 ps without the step). The 23
registers moved include ``u_fifo3.credit_return``, ``u_slice3.pending[3]`` and
``u_slice3.written_last``. This build does not have the step; a build of
commit ba99495 from its tree stage ran beside this pass's checks (next
section).

The build of commit ba99495
---------------------------

In a second clone at commit ba99495, with this pass's build folder copied in,
``make top-gds THREADS=4 ROUTE_THREADS=8 ROUTE_END_ITER=20 LANE_THREADS=6``
rebuilt the top from its tree stage, from 00:33 to 02:45 on 22 December,
beside this pass's sign-off run and own checks (tree 736 s, global route
1,244 s, detailed route 5,295 s on eight threads, final 530 s, stream 77 s):

::

  cts: round 3, 13 groups of late clk port registers, latest +12.1 ps from the mean
  cts: 25 scan inputs padded with 65 buffers
  cts: SS setup WNS -12.9 ps, TNS -25.8 ps
  cts: FF hold WNS -14.0 ps, TNS -37.0 ps
  grt: 297 of 4648 stream port nets given straight guides
  grt: SS setup WNS -155.2 ps, TNS -7829.0 ps
  grt: FF hold WNS -22.4 ps, TNS -1635.3 ps
  route: 0 violations left by the router (27,410 after iteration 0, 47 after iteration 10, 0 after iteration 14)
  final: SS setup WNS -20.9 ps, TNS -76.2 ps
  final: SS hold WNS -6.0 ps, TNS -8.2 ps
  final: FF hold WNS -26.5 ps, TNS -3075.7 ps

``scripts/measure_clocks.tcl`` on its final database and SPEF, as ``make
measure-top`` runs it:

::

  clocks: SS clk port registers 6781, min 714.6 ps, mean 753.2 ps, max 797.7 ps, spread 83.2 ps
  clocks: PASS SS clk port register offset 43.9 ps from the mean (target at most 50.0 ps)
  clocks: FF clk port registers 6781, min 440.9 ps, mean 466.3 ps, max 500.0 ps, spread 59.1 ps
  clocks: PASS FF clk port register offset 33.3 ps from the mean (target at most 50.0 ps)

The port register offset passes on the routed top for the first time since
the fourth pass: 43.9 ps at SS and 33.3 ps at FF against 106.7 and 100.4 ps on
this pass's build. The latest port registers are now mostly slice 3's entry
registers, none of them moved. Setup at SS is -20.9 ps (this pass's build:
-52.6 ps), still at lane 7's outputs; hold at FF is -26.5 ps with -3,075.7 ps
of TNS (this pass's build: -21.6 and -951.4 ps), on the TREADY inputs and
slice 3's entry registers into lane 6; why the hold TNS grew was not traced.
The final stage's slew report has 247 lines. The sign-off groups did not run
on this build (the clocks group alone took 6,903 s in this pass's run), and it
lacks commit e403760, so its flat timing would fail on the same kind of
driver without sinks.

The detailed route and the final stage
--------------------------------------

::

  route: 0 violations left by the router, see build/bimini_spu/reports/6_route_drc.rpt
  final: SS setup WNS -52.6 ps, TNS -175.4 ps
  final: SS hold WNS -6.1 ps, TNS -6.1 ps
  final: FF hold WNS -21.6 ps, TNS -951.4 ps

The detailed route took 3,993 s on ten threads, and its counts over the
iterations were 27,095, 9,085, 7,352, 1,015, 270, 103, 33, 30, 28, 28, 27, 24,
24, 1 and 0 (iterations 0 to 14): where the seventh pass's limit of 10 stopped
it, after iteration 10, it had 27 left (the seventh pass: 4), and it ended
clean after iteration 14. Commit ddc8641 therefore
lets ``make signoff`` run up to 20. The final stage took 426 s and the stream
59 s.

``scripts/port_net_detours.py`` on the final databases: the seventh pass
routed 146 stream input and 7 output port nets more than 10 um longer than
their pin-to-buffer distance (86 inputs more than 100 um); this pass routes
none (the longest excess is 5.8 um, on ``m3_axis_tdata[208]`` up the free
column). The straight guides took every detour away, and the router kept to
them.

Against the seventh pass on the final stage: setup -52.6 ps and -175.4 ps of
TNS at SS (seventh: -53.3 and -572.1 ps), hold at FF -21.6 and -951.4 ps
(seventh: -55.7 and -18,245.3 ps), at SS -6.1 ps (seventh: -28.0 ps). The
stream inputs no longer lead setup: the worst paths start at lane 7's outputs
(``u_lane7/out_last`` into the enable of a clock gate copy of haul 3's line
register, -52.6 ps; the lane pin drives 33.9 fF with a slew of 226 ps, the
enable buffer 24 gate copies with 150 to 203 ps), then ``s2_axis_tvalid``
(-7.5 ps). The worst hold paths are the TREADY inputs (``m2_axis_tready``
-21.6 ps) and FIFO 1's scan hops (-17.7 ps). The final stage's slew report
lists 256 pins (the seventh: 386): the 89 stream input port buffers are gone,
and about 240 inputs of logic cells remain, as in the seventh pass; the
sign-off's electrical group below traces them to lane 7's outputs.

.. image:: pictures/bimini_spu_eighth_final.png

The final database (``flow/bimini_spu/stage_image.tcl``, supplies hidden).

Sign-off groups and own checks
------------------------------

``signoff run signoff/bimini_spu.toml --only
slack,clocks,electrical,routing,lvs,drc,gatesim,parasitics,corners -j 6 --out
build/signoff/bimini_spu_s8``, started at 00:31 on 22 December, with the
project's own checks beside it. Its lines, the pending rows' reasons cut:

::

  PASS  gatesim      24 of 24 items passed, 286 s
  FAIL  lvs          7 of 8 items passed, 1169 s
          fail pending/*: nothing fails under the pending row bimini_spu:lvs: remove the row
  PASS  parasitics   3 of 3 items passed, 3275 s
  OPEN  electrical   7 of 13 items passed, 3276 s
          fail slew/func/SS: 256 pins over; worst _17982_/A2 0.4636 ns (at most 0.32), _17960_/A2 0.4453 ns (at most 0.32)
          fail slew/func/TT: 30 pins over; worst _17982_/A2 0.3979 ns (at most 0.32), _17960_/A2 0.3892 ns (at most 0.32)
          fail slew/func/FF: 11 pins over; worst _17982_/A2 0.3661 ns (at most 0.32), _17960_/A2 0.3602 ns (at most 0.32)
          (the same in shift)
  PASS  corners      11 of 11 items passed, 3276 s
  OPEN  slack        35 of 42 items passed, 3277 s
          fail setup/func/SS: -0.052573 ns (at least 0), u_lane7/out_last to u_haul3.g_stage[0].u_line_cg.u_icg_copy_1/ENA; 23 of 22902 endpoints miss, by 0.1777 ns in all
          fail hold/func/SS: -0.005971 ns (at least 0), scan_in[4] to u_lane0/scan_in[0]; 1 of 22915 endpoints miss, by 0.005971 ns in all
          fail hold/func/TT: -0.00879 ns (at least 0), m2_axis_tready to u_fifo2.credit_return$_SDFF_PN0_/D; 4 of 22915 endpoints miss, by 0.01586 ns in all
          fail hold/func/FF: -0.0217 ns (at least 0), m2_axis_tready to u_fifo2.credit_return$_SDFF_PN0_/D; 219 of 22915 endpoints miss, by 0.9512 ns in all
          (the same in shift)
  PASS  drc          3 of 3 items passed, 5313 s
  OPEN  clocks       11 of 16 items passed, 6903 s
          fail port_skew/func/SS/clk: 0.10673 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.8627, mean 0.756; 14 of 6779 port registers over
          fail slew/func/TT: 69.914 ps (at most 60), u_ring_node0.g_status[2].u_status_sync.q$_DFF_P_/CLK; 1 of 10090 pins over
          fail port_skew/func/TT/clk: 0.1025 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.6749, mean 0.5724; 14 of 6779 port registers over
          fail port_skew/func/FF/clk: 0.10038 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.5689, mean 0.4685; 14 of 6779 port registers over
          (the same in shift)
  FAIL  routing      6 of 7 items passed, 7836 s
          fail pending/*: nothing fails under the pending row bimini_spu:routing: remove the row
  SIGNOFF FAIL bimini_spu (not signed off): 4 passed; failed: routing, lvs; open: slack, clocks, electrical; not run: (the other groups)

- **Routing** and **LVS** pass every item: the only failure of each is its
  pending row, under which nothing fails any more, and both rows are removed. The seventh pass's
  two shorts came from the router's supply shorts at the top of the free
  column, where this pass's router left none.
- **Slack.** Against the seventh pass's sign-off: setup -52.6 ps with 23
  endpoints missing (seventh: -53.3 ps, 39), the TREADY output setup item
  now passes (seventh: -19.4 ps at ``s1_axis_tready``), hold at FF -21.7 ps
  with 219 endpoints and 951.2 ps in all (seventh: -55.7 ps, 2,240 and
  18,600 ps), at TT -8.8 ps with 4 (seventh: -49.0 ps, 521), at SS -6.0 ps
  with 1 (seventh: -28.0 ps, 140). The hold miss at SS is the scan input port
  ``scan_in[4]`` into lane 0's scan input, at the functional SDC's minimum
  input delay of 0.
- **Electrical.** 256 pins over the slew limit at SS, 30 at TT and 11 at FF
  (seventh: 386, 83 and 47). None is a stream port buffer now. 221 of the 256
  at SS are inputs of AO22 gates that lane 7's ``out_data`` pins drive
  directly over about 200 um of wire (``lane_out_data[3817]``, 201.6 um, two
  loads), west to the output merge of pair 3; repair put no buffer on these
  nets. Among the rest are inputs of FIFO 3's OA222 slot multiplexers and of
  inverters at the foot of the free column.
- **Clocks.** Port skew 106.7 ps at SS, 102.5 ps at TT and 100.4 ps at FF at
  ``u_fifo3.credit_return``, 14 port registers over 50 ps (seventh: 88.2 ps,
  22 over). One clock pin now misses the 60 ps slew at TT,
  ``u_ring_node0.g_status[2].u_status_sync.q`` at 69.9 ps (none in the
  seventh pass); its cause was not traced (the copies of commit 13c5dd5 take
  their parent net's wire to their group's centre, which is one candidate).
- **DRC** passes on the deck's 396 windows, as in the seventh pass, and
  gatesim passes 24 of 24 items on the routed netlist with its pad buffers
  and copies.

The project's own checks on this build, each run as ``make signoff`` runs it
in its phase 3:

- ``make scan-sim-top SCAN_SIMULATOR=verilator``: ``scan: PASS, 20 chains of
  bimini_spu shift their patterns (153 s)``, with the 84 scan pad buffers in
  the chains' hops.
- ``make measure-top THREADS=1``: 2 passed, 4 failed. The channels (10.77
  to 10.82 um) and the SLVT shares (the top's own cells 16.3% placed and
  10.1% routed, the whole block 8.7% and 6.0%) pass; the port register
  offset misses at every step, 76.3 ps at SS and 71.6 ps at FF after the tree,
  106.7 ps and 100.4 ps on the final database, at ``u_fifo3.credit_return``
  each time. The registers' mean arrival on the final database is about 30 ps
  earlier than on the tree stage's estimate, and the far register's is not.
- ``make views`` and ``make -j 2 flat-sta THREADS=1``: the views were
  written, and every flat and abstract session failed on ``2 drivers without
  parasitics``: ``clkbuf_4_10__f_clk_regs`` and ``clkbuf_3_1_0_ring_clk``,
  tree buffers whose every sink the split had moved to copies, drive nets
  with no sink and no wire. Commit e403760 removes such drivers (a trial of
  the tree stage on this placement left none, where commit ba99495 alone left
  four more). The sessions' figures: flat func setup -55.1 ps at SS (the
  views -52.6 ps), hold -27.4 ps at FF (views -22.0 ps), flat shift hold
  -17.3 ps at FF (views -5.5 ps).

Not run on this build: the other sign-off groups (their inputs did not change,
or, for IR drop, the grid did not: the seventh pass's 1.88% on VDD and 1.87%
on VSS stand), and ``--record``: ``runs/signoff.csv`` keeps the seventh
pass's figures.

What is left
------------

- Lane 7's outputs: its ``out_data`` pins drive about 200 um of wire to the
  output merge of pair 3 with no buffer (221 slew misses at SS), and its
  ``out_last`` sets the worst setup path (-52.6 ps, into a clock gate copy's
  enable through a BUFx2 that drives 24 gate copies). Buffers at the lane
  pins, and a stronger enable tree for the gate copies, are the next changes.
- Hold at FF: the TREADY inputs (``m2_axis_tready``, ``m3_axis_tready``), which
  reach every output register of their stream, and FIFO 1's scan hops.
- Port register offset: the build of commit ba99495 meets it on its routed
  database (43.9 ps at SS and 33.3 ps at FF, by the project's measurement);
  the sign-off's clocks group has not yet judged such a build, and its hold
  TNS at FF grew.
- Static IR drop (1.88% and 1.87% in the seventh pass) was not measured again;
  the grid did not change, and it waits for a grid change at both levels.
- A whole run of ``make signoff`` on the current flow, with ``--record``.
