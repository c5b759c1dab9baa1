Top, eighth pass: straight stream port nets, hold allowance, tree copies and scan pads
====================================================================================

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
-----------------------------------------------------

Commit ba99495 moves each port register that arrives more than 35 ps after
the clk registers' mean at SS, with its late neighbours within 20 um, to a
BUFx4 of its own, tapped from the tree net within 60 um whose arrival through
it comes nearest the mean, over three rounds of measured arrivals. A first
form that chose taps on the estimate alone left the latest port register at
+76.5 ps (the estimate misjudges 70 um wires); with the measured rounds, on the
database of an earlier tree run of this pass (before the column's density
changed) the latest port register went from +78.7 to +30.4 ps of the mean. In the tree stage itself, on this build's placement
(four threads, outside the build):

::

  cts: round 3, 13 groups of late clk port registers, latest +12.1 ps from the mean
  cts: 25 scan inputs padded with 65 buffers
  cts: SS setup WNS -12.9 ps, TNS -25.8 ps
  cts: FF hold WNS -14.0 ps, TNS -37.0 ps
  grt: 284 of 4648 stream port nets given straight guides
  grt: SS setup WNS -123.6 ps, TNS -6087.0 ps
  grt: FF hold WNS -13.8 ps, TNS -190.4 ps

``measure_clocks`` on that tree reads a port register offset of 38.0 ps at SS
and 27.8 ps at FF (passes; 76.3 and 71.6 ps without the step). The 25
registers moved include ``u_fifo3.credit_return``, ``u_slice3.pending[3]`` and
``u_slice3.written_last``. This build does not have the step; a build of
commit ba99495 from its tree stage was started beside this pass's checks
(see below).

The detailed route and the final stage
--------------------------------------

::

  route: 0 violations left by the router, see build/bimini_spu/reports/6_route_drc.rpt
  final: SS setup WNS -52.6 ps, TNS -175.4 ps
  final: SS hold WNS -6.1 ps, TNS -6.1 ps
  final: FF hold WNS -21.6 ps, TNS -951.4 ps

The detailed route took 3,993 s on ten threads, and its counts over the
iterations were 27,095, 9,085, 7,352, 1,015, 270, 103, 33, 30, 28, 28, 27, 24,
24, 1 and 0: after ten iterations it had 27 left (the seventh pass ended its
ten with 4), and it ended clean at the fifteenth. Commit ddc8641 therefore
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
and about 240 inputs of FIFO 3's slot multiplexers at the foot of the free
column remain as before; an STA session of its own on the SS parasitics read
53.7 ps at one of them (``_16154_/A2``), so these entries were not traced
further here, and the sign-off's electrical group below is the figure.

.. image:: pictures/bimini_spu_eighth_final.png

The final database (``flow/bimini_spu/stage_image.tcl``, supplies hidden).

Sign-off groups and own checks
------------------------------

TBD

What is left
------------

TBD
