Top, ninth pass: late port registers on their own buffers, and what the sign-off groups read
============================================================================================

Run on 22 December, on this project's machine, in a clone of the repository at
commit ba99495 with the eighth pass's build folder copied in. The top was
rebuilt from its tree stage to GDS (``make top-gds THREADS=4 ROUTE_THREADS=8
ROUTE_END_ITER=20 LANE_THREADS=6``) on the seventh pass's lane and its views,
and then judged by the sign-off groups ``slack``, ``electrical`` and
``clocks`` with ``--only`` (``-j 3``). The other groups and the project's own
checks were not run on it, and this is not a whole run of ``make signoff``.

Against the eighth pass, commit ba99495 gives each port register that the tree
reaches more than 35 ps after the mean clock arrival a BUFx4 of its own,
tapped from the free-running tree within 60 um (runs/top_eighth_pass.rst).
It lacks commit e403760 (tree buffers left without sinks are removed).

The build
---------

::

  cts: SS setup WNS -12.9 ps, TNS -25.8 ps
  cts: FF hold WNS -14.0 ps, TNS -37.0 ps
  Total wire overflow:   4003
  grt: 297 of 4648 stream port nets given straight guides
  grt: SS setup WNS -155.2 ps, TNS -7829.0 ps
  grt: FF hold WNS -22.4 ps, TNS -1635.3 ps
  final: SS setup WNS -20.9 ps, TNS -76.2 ps
  final: SS hold WNS -6.0 ps, TNS -8.2 ps
  final: FF hold WNS -26.5 ps, TNS -3075.7 ps

The stages took 736 s (tree), 1,244 s (global route), 5,295 s (detailed
route, eight threads) and 530 s (final). The router's violation count after
each of its 15 iterations was 27,410, 9,329, 7,510, 1,139, 349, 111, 63, 54,
51, 51, 47, 47, 2, 2 and 0.

The sign-off groups
-------------------

::

  OPEN  electrical   7 of 13 items passed, 2216 s
    fail slew/func/SS: 247 pins over; worst _17987_/A2 0.4532 ns (at most 0.32)
    fail slew/func/TT: 46 pins over; worst _17855_/A2 0.3949 ns (at most 0.32)
    fail slew/func/FF: 15 pins over; worst _17855_/A2 0.3659 ns (at most 0.32)
  OPEN  slack        35 of 42 items passed, 2217 s
    fail setup/func/SS: -0.020918 ns (at least 0), u_lane7/out_last to u_haul3.g_stage[0].u_line_cg.u_icg_copy_1/ENA; 13 of 22902 endpoints miss
    fail hold/func/SS: -0.00568 ns (at least 0), scan_in[4] to u_lane0/scan_in[0]; 2 of 22915 endpoints miss
    fail hold/func/TT: -0.016722 ns (at least 0), m3_axis_tready to u_fifo3.used[0]$_SDFF_PN0_/D; 36 of 22915 endpoints miss
    fail hold/func/FF: -0.026837 ns (at least 0), m3_axis_tready to u_fifo3.used[1]$_SDFF_PN0_/D; 307 of 22915 endpoints miss
  OPEN  clocks       14 of 16 items passed, 6586 s
    fail slew/func/TT: 67.678 ps (at most 60), u_ring_node0.g_status[2].u_status_sync.q$_DFF_P_/CLK; 1 of 10090 pins over

The shift mode lines repeat the functional ones. The port register skew
items of ``clocks`` pass at every corner, where the eighth pass read 106.7 ps
at SS. The project's own measurement read 43.9 ps at SS and 33.3 ps at FF on
the same database (runs/top_eighth_pass.rst).

Lane 7's outputs
----------------

Every one of the 247 slew misses at SS is an AO22 input of pair 3's merge.
Pair 3's haul stage is seeded midway between the merge and FIFO 3 (x 534 um),
and the merge's multiplexers stand beside it, over lane 6's pins. Lane 7's
outputs therefore run west to them: 511 of its 580 output nets are 120 to
200 um long, against under 80 um for every other lane. ``lane_out_data[3812]``
took 142 um of M4, 32 um of M5 and 28 um of M3, 202.5 um in all, and 44.0 fF
on the extracted wires, where the placement estimate gives 35 fF.

Repair never judged these nets, because a lane output pin's driver is the lane
view, which sets no slew or capacitance limit: its output cell gives 270 ps of
slew at 46 fF. A trial session on this pass's placement with a design slew
limit of 320 ps found 127 nets over the 25% margin on the estimate and
buffered them, but the estimate reads about two thirds of the extracted load
here, so a margin alone would not hold. Commit ff2f598 gives each lane output
whose farthest load stands over 80 um from its pin a BUFx4f beside the pin,
on the spine's side (583 outputs on the next placement).

The setup miss runs the same way: ``out_last`` of lane 7 reaches the enable of
a clock gate copy of the haul stage.

Hold at FF
----------

The worst hold paths start at ``m3_axis_tready``, which reaches FIFO 3's
control registers. The port buffer and logic give 78 ps, and the capture
register's clock, late-derated, arrives 92 ps after the input's reference.
The tree stage's repair left FF hold at -14.0 ps (``RSZ-0064``), and the
routed wires took another 12 ps from it. Scan input 4 into lane 0 misses by
5.7 ps at SS.

The clock pin over 60 ps
------------------------

``u_ring_node0.g_status[2].u_status_sync.q`` stands at (142.3, 96.9) um,
beside the slices whose flag it synchronizes, while the ring clock's tree
serves ring node 0 at the west edge. Its clock net, ``net7159``, has three
pins over 184 um of wire: the repair buffer that drives it (BUFx16f at
163.4 um), the flop, and a copy of a leaf driver that the far-sink split put
at (21.3, 91.0) um, 142 um west, for the registers near ring node 0.

Global route congestion
-----------------------

CUGR leaves 4,003 of overflow and does not write its congestion report. The
global route guides of this pass were counted by gcell (0.57 um) and layer
against the tracks that each gcell holds, by a session script that was not
committed. Gcells whose guides exceed their tracks lie on M3, M4 and M6, in
three places:

- the foot of the free column that holds FIFO 3, x 460 to 500 um, y 140 to
  160 um (465 M3 gcells over in one 20 um square);
- the top of that column, where stream 3's output registers and pins stand,
  x 460 to 500 um, y 240 to 258 um (300 M3, 275 M4, 127 M6 gcells);
- pair 3's merge over lane 6's pins, x 500 to 600 um, y 80 to 120 um (up to
  364 M4 gcells in one square), where lane 7's outputs, the haul stage, slice
  3's entry registers and the inputs of lanes 6 and 7 meet.

The counts are upper bounds, since a guide covers more gcells than its wire,
but they name where the detailed router's first iterations work. No change for
them was made in this pass.

The next build
--------------

A build of commit ff2f598 (the tenth, ``make top-gds`` from the floorplan
with the same thread counts) reached detailed routing and was stopped there:
its lane views were found wrong (runs/lane_views_agreement.rst), so its
timing would not have been that of the lane. Its placement put 583 lane
outputs behind a buffer, and its tree stage read SS setup -14.8 ps and FF
hold -9.3 ps, with a port register offset of 37.4 ps at SS and 27.9 ps at FF
(``measure_clocks`` on placement parasitics).
