Top IR drop and the lane centre straps
======================================

Run on 22 December, on this project's machine, on two threads. The seventh
pass's IR group read 1.88% on VDD and 1.87% on VSS at the top, against the
top's 1.0%, at points inside lanes 6 and 3, while the lane's own grid drops
0.745% and 0.915%. This record traces that drop from the group's own files,
shows how the analysis charges a lane's current, and measures the grid of
commit 7c7af68, which adds narrow straps over each lane's centre line.

What ran:

- the trace, on the seventh pass's ``ir/VDD`` and ``ir/VSS`` voltage and
  current files (the whole run of commit c78a98f);
- two small cases in OpenROAD outside the repository: one lane's abstract
  under the top's M7 straps, and the lane's routed database with the top's M7
  straps drawn over it;
- ``make top-place THREADS=2`` on the flow of commit 7c7af68, from the
  floorplan, with the synthesized top and the lane views of the build of
  commit ba99495, and ``make top-check`` on its placement;
- the new strap step on the seventh pass's routed database, and ``signoff run
  signoff/bimini_spu.toml --only ir -j 1`` on the result, in a folder of its
  own.

Where the 13 mV is lost
-----------------------

The signoff configuration names no ``power.sources``, so each net is fed over
its block pins, the top's M7 straps, along their whole length. The M7 segments
carry no current (at most 3e-12 A), and the drop lies between a strap and the
lane. The voltage file lists each lane as a single terminal at its centre, and
on each of the lane's 17 pins of a net the current file has a node at the
lane's centre line that carries 6.9 mA, split between the two nearest V6
crossings. For the worst points, with the resistances that the analysis uses
(M6 0.380 ohm per square, so 1.32 ohm per um on a 0.288 um pin; a crossing of
four bar cuts counted as 32 cuts of 8.2 ohm, 0.26 ohm):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Segment
     - VDD, u_lane6 (540.327, 50.577)
     - VSS, u_lane3 (253.815, 199.287)
   * - M7 strap, the feed
     - 0.0 mV
     - 0.0 mV
   * - V6 crossing next to the centre line
     - 3.44 mA, 0.88 mV (x 542.942)
     - 3.67 mA, 0.94 mV (x 256.230)
   * - Lane's M6 pin, crossing to the centre line
     - 2.615 um, 3.56 mA, 12.27 mV
     - 2.415 um, 3.80 mA, 12.10 mV
   * - Total, and the tool's figure
     - 13.15 mV; 13.17 mV
     - 13.04 mV; 13.06 mV

The path on the other side (2.785 um of pin and the crossing at x 537.542 for
VDD) gives the same total. Nearly all of the drop is lane pin between the
nearest M7 strap and the lane's centre line. Lanes whose centre line falls
under a strap of the net read 1.66 mV (lanes 4, 5 and 7 on VDD, lanes 0 and 1
on VSS).

How the analysis charges a lane
-------------------------------

The analysis charges a hardened lane's whole current, 82.3 mW or 117.6 mA per
rail from the lane's own run, to one node that is joined to the middle of each
of the lane's supply pin shapes. The lane draws it through 502 M5-to-M6 vias
along its pins instead: 13 to 16 mA on each of the six pins over the macros,
8 to 11 mA on the seventh and at most 2.1 mA on each of the other ten (the
current files of the lane's own sign-off run in the seventh pass).

A small OpenROAD case shows it. One lane's abstract, with 82.3 mW set on the
instance, stands under M7 straps drawn as in the top (0.288 um, 0.224 um
apart, pitch 5.4 um, VSS centres at 2.43 + 5.4k um, V6 at a 78 nm cut pitch,
the straps as pins), and ``analyze_power_grid`` runs on each net. Only the
lane's position against the straps changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane at the position of
     - VDD
     - VSS
     - Crossings over 0.1 mA (VDD)
   * - lane 6
     - 13.2 mV (1.88%)
     - 12.6 mV (1.80%)
     - 68 of 408, the busiest 3.44 mA
   * - lane 4, 2.88 um further west
     - 1.66 mV (0.24%)
     - 4.94 mV (0.71%)
     - 51 of 425, the busiest 6.47 mA

The case reproduces the top's reading at lane 6 within 0.02 mV. The same
current gives 1.7 or 13.2 mV depending on where the centre line falls between
two straps, and at lane 6's position the two crossings next to each pin's
middle carry 97% of it.

The project's figure comes from the lane's routed database of the seventh
pass with the top's M7 straps drawn over it at a lane's position (pdngen, the
same straps and V6 connection as the top), its M6 pin shapes taken out of the
pins so that the M7 straps are the only feed, and each cell and macro charged
with its power from the lane's own run (the macros with the planned 3 mW
added):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Lane's routed database
     - VDD
     - VSS
   * - Fed at its own M6 pins (as the lane's sign-off run)
     - 5.22 mV (0.75%)
     - 6.41 mV (0.92%)
   * - Under the top's straps at lane 6's position
     - 5.39 mV (0.77%)
     - 6.59 mV (0.94%)
   * - Under the top's straps at lane 4's position
     - 5.35 mV (0.76%)
     - 6.51 mV (0.93%)

With the lane's own current map the top's straps add 0.17 mV on VDD and 0.18
mV on VSS at the worst cell, at either position, and all 408 crossings carry
current, the busiest 1.62 mA. These runs read no liberty file: with one
loaded, ``analyze_power_grid`` read 18% on the lane fed at its own pins, with
the same instance powers set. The one-lane case reads one only for the units
of the kit's resistances, and its lane has no liberty view there.

A candidate row for ``signoff/pending``, for the case where the top keeps no
straps over the lanes' centre lines:

::

  bimini_spu:ir    tool: the ir group charges a hardened lane's whole current
  (82.3 mW, 117.6 mA a rail) to one node joined to the middle of each of the
  lane's 17 M6 supply pins of a net, so 6.9 mA enters each pin on the lane's
  centre line and leaves through the two nearest V6 crossings; the lane draws
  it through 502 M5-M6 vias along its pins. One lane under the top's M7
  straps reads 13.2 mV or 1.7 mV on VDD as it moves 2.9 um between two straps.
  Project's figure: the lane's routed database under the same straps, fed
  from them with its own cell powers, drops 0.77% on VDD and 0.94% on VSS,
  against 0.745% and 0.915% fed at its own pins, so the top adds 0.17 and
  0.18 mV (runs/top_ir_grid.rst)

The grid
--------

The specification (Power grid and IR drop, Top grid) derives the change. A
regular grid would need a pitch of 2.68 um or less to keep every centre line
within the top's 7 mV, which leaves 553 pin tracks over a lane for 583 output
pins, so the 5.4 um pitch stays, and the stream pins and their tracks with
it. Commit 7c7af68 adds ``flow/bimini_spu/lane_straps.tcl``, which
``pdn.tcl`` runs after the main grid: each lane gets three VSS and three VDD
straps, 32 nm wide, on the free M7 tracks nearest its centre line (VSS on the
nearest), joined to its M6 pins by four V6 cuts at each crossing and added to
the supply pins. The step stops with an error when a lane has too few free
tracks (``lane_straps: u_lane0 has 9 free tracks near its centre line`` with
40 straps a net asked for).

The build from the floorplan, with the step's own lines:

::

  lane_straps: u_lane0 centre x 110.535, straps at VSS -0.567, VDD +0.841, VSS -1.079, VDD +1.225, VSS -1.975, VDD +2.121 um
  lane_straps: u_lane2 centre x 253.815, straps at VSS -0.167, VDD +0.345, VSS -0.679, VDD +0.729, VSS -1.063, VDD +1.241 um
  lane_straps: u_lane4 centre x 397.047, straps at VSS +0.537, VDD +0.665, VSS -0.935, VDD +1.241, VSS -1.447, VDD +1.753 um
  lane_straps: u_lane6 centre x 540.327, straps at VSS -0.151, VDD +0.233, VSS -0.663, VDD +0.745, VSS -1.175, VDD +1.257 um
  lane_straps: u_lane7 centre x 683.559, straps at VSS +0.169, VDD +0.297, VSS +0.425, VDD +0.553, VSS +0.681, VDD +0.809 um
  lane_straps: 24 VDD centre straps made pins
  lane_straps: 24 VSS centre straps made pins
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  check: every lane joined to the M7 straps           ok 0:952 1:952 2:918 3:918 4:952 5:952 6:918 7:952
  check: 82 passed, 0 failed

The upper lanes (1, 3 and 5) take the same tracks as the lanes below them.
The grid stage took 473 s (the seventh pass 454 s) and placement 321 s. After
edits to the new step's comments the grid stage ran again (627 s, beside other
jobs) and wrote the same database byte for byte, so placement did not rerun.
The 4,712 signal pins of the floorplan, grid and placed databases equal those
of the floorplans of the seventh pass and of commit ba99495, as do the lanes'
places, and placement reads +56.3 ps of setup with no TNS, as on the build of
commit ba99495.

The measurement
---------------

The cheapest reading is on the seventh pass's routed database, whose IR the
group has read before: ``lane_straps.tcl`` ran on its ``6_final.odb`` (169 s,
6.1 GB) and the ir group, with the steps that it needs from the layout export
to the power, on the result, 48 minutes on one core. This is sound for
the IR figure, because the change only adds supply shapes over the lanes and
the cell currents come from the same netlist and workload. It is not a legal
layout: 13 M7 signal segments of that route lie on the new straps' tracks (6
in the build of commit ba99495, whose port nets run straight), which a top
built with the straps routes elsewhere, because they are in place before
routing. The group's lines:

::

  before  drop/VDD  fail  1.8819 % (at most 1), 13.2 mV at u_lane6 (540.327, 50.577)
  before  drop/VSS  fail  1.8651 % (at most 1), 13.1 mV at u_lane3 (253.815, 199.287)
  before  note: static, with ideal supplies: VDD over its 139 pin shapes on M7; VSS over its 139 pin shapes on M7
  after   drop/VDD  pass  0.94329 % (at most 1), 6.6 mV at u_lane3 (253.815, 198.903)
  after   drop/VSS  pass  0.714 % (at most 1), 5 mV at u_lane3 (253.815, 199.287)
  after   pending/* fail  nothing fails under the pending row bimini_spu:ir: remove the row
  after   note: static, with ideal supplies: VDD over its 163 pin shapes on M7; VSS over its 163 pin shapes on M7

From the voltage files, at each lane's node and at the top's own worst cell:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Where
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - Lanes 0 and 1
     - 4.88 mV
     - 4.71 mV
     - 1.66 mV
     - 1.49 mV
   * - Lanes 2 and 3
     - 13.10 mV
     - 6.60 mV
     - 13.06 mV
     - 5.00 mV
   * - Lanes 4 and 5
     - 1.66 mV
     - 1.52 mV
     - 4.95 mV
     - 3.99 mV
   * - Lane 6
     - 13.17 mV
     - 5.47 mV
     - 12.62 mV
     - 4.95 mV
   * - Lane 7
     - 1.66 mV
     - 1.46 mV
     - 7.05 mV
     - 3.44 mV
   * - Top's own cells
     - 4.78 mV
     - 4.78 mV
     - 3.40 mV
     - 3.40 mV

The ir group passes at 0.94% and 0.71%, so the ``bimini_spu:ir`` row is
removed from ``signoff/pending``. With the lane's own 0.745% and 0.915% the
two levels reach at most 1.69% on VDD and 1.63% on VSS at a lane cell.

What was not checked
--------------------

- No top was routed with the straps: the detailed router, DRC (the 32 nm
  straps' V6 cuts and line ends), LVS and the other sign-off groups did not
  run on a database that has them. The measured database is the seventh
  pass's route with the straps drawn over it.
- The reading depends on the analysis's way of charging a lane. The straps
  carry little of a lane's real current, and the analysis counts each 32 nm
  strap as a feed over its whole length, which a parent grid reaches only
  through single cuts.
- The margin is 0.4 mV of the top's 7 mV at lanes 2 and 3, about 6% of a
  lane's current; the final revision's lane power was not measured against it.
- The small cases are not kept in the repository.
