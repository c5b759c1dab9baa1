Top IR drop and the lane's lumped current
=========================================

Run on 22 December, on this project's machine, on two threads. The seventh
pass's IR group read 1.88% on VDD and 1.87% on VSS at the top, against the
top's 1.0%, at points inside lanes 6 and 3, while the lane's own grid drops
0.745% and 0.915%. Nearly all of the 13 mV lies in the lane's M6 pins between
the nearest M7 strap and the lane's centre line, where the analysis charges a
lane's whole current. A grid change that moved the group's figure under the
limit (commit 7c7af68) was tried and dropped again. The group's reading at the
top is now a ``tool:`` row of ``signoff/pending``, and ``make measure-ir-top``
stands in for it at the lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Reading
     - VDD
     - VSS
   * - IR group, seventh pass
     - 1.88%
     - 1.87%
   * - IR group, seventh pass with the centre straps (dropped)
     - 0.94%
     - 0.71%
   * - ``make measure-ir-top``, lane and top, worst lane position
     - 0.772%
     - 0.943%
   * - ``make measure-ir-top``, the top's largest addition
     - 0.193%
     - 0.188%

What ran:

- the trace, on the seventh pass's ``ir/VDD`` and ``ir/VSS`` voltage and
  current files (the whole run of commit c78a98f);
- two small cases in OpenROAD outside the repository: one lane's abstract
  under the top's M7 straps, and the lane's routed database with the top's M7
  straps drawn over it;
- on commit 7c7af68, ``make top-place THREADS=2`` from the floorplan and
  ``make top-check``, then the centre strap step on the seventh pass's routed
  database and ``signoff run signoff/bimini_spu.toml --only ir -j 1`` on it;
- on commit 292bbc7, which removes the centre straps again, ``make top-pdn
  THREADS=2`` (floorplan 7 s, grid 483 s);
- on commit ed54fcb, ``make measure-ir-top THREADS=1`` (14 minutes, 2.1 GB)
  and ``make measure-ir-top-bad THREADS=1`` (19 minutes) side by side, both on
  the lane of the seventh pass (``MEASURE_LANE_FINAL`` and
  ``MEASURE_LANE_POWER`` set to that build's routed lane and the power file
  of its lane sign-off) and the top's grid of commit 292bbc7.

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

Lanes whose centre line falls under a strap of the net read 1.66 mV (lanes 4,
5 and 7 on VDD, lanes 0 and 1 on VSS).

How the analysis charges a lane
-------------------------------

The analysis charges a hardened lane's whole current, 82.3 mW or 117.6 mA per
rail from the lane's own run, to one node that is joined to the middle of each
of the lane's supply pin shapes. The lane draws it through 502 M5-to-M6 vias
along its pins instead: 13 to 16 mA on each of the six pins over the macros,
8 to 11 mA on the seventh and at most 2.1 mA on each of the other ten (the
current files of the lane's own sign-off run in the seventh pass).

A small OpenROAD case shows it. One lane's abstract, with 82.3 mW set on the
instance, stands under M7 straps drawn as in the top, and
``analyze_power_grid`` runs on each net. Only the lane's position against the
straps changes.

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

The centre strap trial
----------------------

Commit 7c7af68 added ``flow/bimini_spu/lane_straps.tcl``, run by ``pdn.tcl``
after the main grid: three VSS and three VDD straps, 32 nm wide, on the free M7
tracks nearest each lane's centre line, joined to its M6 pins by four V6 cuts
at each crossing and made supply pins. The floorplan, grid and placement built
with it (grid 473 s, placement 321 s, +56.3 ps of setup and no TNS, the 4,712
signal pins where the seventh pass had them), and ``make top-check`` passed
(``check: 82 passed, 0 failed``). No top was routed with the straps. Drawn
over the seventh pass's routed database, they moved the group's figure under
the limit:

::

  before  drop/VDD  fail  1.8819 % (at most 1), 13.2 mV at u_lane6 (540.327, 50.577)
  before  drop/VSS  fail  1.8651 % (at most 1), 13.1 mV at u_lane3 (253.815, 199.287)
  after   drop/VDD  pass  0.94329 % (at most 1), 6.6 mV at u_lane3 (253.815, 198.903)
  after   drop/VSS  pass  0.714 % (at most 1), 5 mV at u_lane3 (253.815, 199.287)

The straps pass only because they stand where the analysis lumps a lane's
current. A lane draws its current through vias along the whole length of its
pins, so the narrow straps carry almost none of it, and a parent grid could
reach a 32 nm pin only through single cuts. Commit 292bbc7 removes them, and
the grid is again the 5.4 um M7 pitch of the seventh pass (139 straps of each
net). A regular grid that closed the analysis's figure would need a 2.68 um
pitch, whose strap columns leave 553 M7 tracks over a lane for the 583 pins of
an output stream.

The project's check
-------------------

``make measure-ir-top`` runs ``scripts/measure_ir_top.tcl``. It reads the
lanes' places and the M7 straps over each lane from the top's grid database,
draws the same straps over the routed lane with ``pdngen`` (V6 cuts at the
top's 78 nm pitch), and checks that the straps and the V6 crossings equal the
top's. Every cell and macro is charged with its power from the lane's sign-off
run, the macros with the planned 3 mW added, and no Liberty file is read,
because with one loaded ``analyze_power_grid`` read 18% on the lane fed at its
own pins with the same instance powers set. The lane is solved first at its
own M6 pins, then with those pins taken out and the top's straps as its only
pins, once for each of the five strap positions. A first version left the
lane's M6 pins in place, and the analysis then fed the lane at them: every
position read the lane's own drop, with no current through the crossings. The
check now stops as not run when the crossings carry other than the lane's
whole current. An earlier run on two threads, before the check printed where
the top's largest addition lies, gave the same figures. Lines of the run on
commit ed54fcb:

::

  ir: 8 lanes in 5 strap positions
  ir: 38189 instances charged, 82.315 mW, 8 macros with 3.0 mW added
  ir: lane fed at its M6 pins, VDD 5.22 mV (0.745%) at FILLER_103_2025 (109.6200, 28.0800)
  ir: lane fed at its M6 pins, VSS 6.41 mV (0.915%) at macro_clkbuf_7 (109.5930, 27.8100)
  ir: u_lane6: 48 straps and 816 crossings as in the top, the straps the only supply pins
  ir: u_lane6 VDD worst 5.40 mV at FILLER_103_2025 (109.6200, 28.0800), 117.59 mA through 408 V6 crossings, the busiest 1.61 mA
  ir: PASS u_lane6 VDD lane and top 0.772% (target at most 2.0%)
  ir: PASS u_lane6 VDD top's share 0.193%, 1.35 mV at u_back.g_line_buffer\[4\].u_lb_ram.u_macro (70.4380, 16.9440) (target at most 1.0%)
  ir: u_lane6 VSS worst 6.60 mV at macro_clkbuf_7 (109.5930, 27.8100), 117.60 mA through 408 V6 crossings, the busiest 1.59 mA
  ir: PASS u_lane6 VSS lane and top 0.943% (target at most 2.0%)
  ir: PASS u_lane6 VSS top's share 0.186%, 1.30 mV at u_back.g_line_buffer\[2\].u_lb_ram.u_macro (37.3360, 16.5600) (target at most 1.0%)
  ir: PASS
  measure-summary: 1 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Lanes
     - Crossings a net
     - Busiest, VDD / VSS
     - Lane and top, VDD
     - Lane and top, VSS
     - Top's largest addition, VDD / VSS
   * - 0, 1
     - 425
     - 1.41 / 1.35 mA
     - 5.36 mV, 0.766%
     - 6.52 mV, 0.932%
     - 1.30 / 1.25 mV
   * - 2, 3
     - 408
     - 1.62 / 1.57 mA
     - 5.39 mV, 0.770%
     - 6.59 mV, 0.942%
     - 1.34 / 1.32 mV
   * - 4, 5
     - 425
     - 1.41 / 1.27 mA
     - 5.33 mV, 0.762%
     - 6.49 mV, 0.928%
     - 1.33 / 1.27 mV
   * - 6
     - 408
     - 1.61 / 1.59 mA
     - 5.40 mV, 0.772%
     - 6.60 mV, 0.943%
     - 1.35 / 1.30 mV
   * - 7
     - 425
     - 1.31 / 1.34 mA
     - 5.30 mV, 0.758%
     - 6.43 mV, 0.919%
     - 1.30 / 1.25 mV

The top raises the worst cell by at most 0.18 mV on VDD and 0.19 mV on VSS.
Its largest addition at any cell, about 1.3 mV, is at macro supply pins, where
the lane's own drop is small. Both levels together come to at most 0.772% and
0.943%, against the specification's 2%, and the top's share to at most 0.193%,
against its 1.0%.

``make measure-ir-top-bad`` keeps every eighth M7 strap of each net in a copy
of the top's grid (18 of 139, a 43.2 um pitch) and must fail:

::

  damage: VDD keeps 18 of 139 M7 straps, 107497 vias removed with the others
  ir: u_lane0, u_lane1: 8 straps and 136 crossings as in the top, the straps the only supply pins
  ir: u_lane0 VDD worst 33.75 mV at u_back.g_line_buffer\[3\].u_lb_ram.u_macro (62.0140, 16.9440), 117.59 mA through 68 V6 crossings, the busiest 4.57 mA
  ir: FAIL u_lane0 VDD lane and top 4.821% (target at most 2.0%)
  ir: FAIL u_lane0 VDD top's share 4.462%, 31.24 mV at u_back.g_line_buffer\[3\].u_lb_ram.u_macro (62.0140, 16.9440) (target at most 1.0%)
  ir: FAIL, 20 missed
  measure-bad: top-ir-sparse-grid failed on the fault, as it must

Every position fails both limits, the worst at lane 6's position with 95.6 mV
on VDD and 97.3 mV on VSS (13.7% and 13.9%).

The pending row
---------------

The IR group's row in ``signoff/pending`` now begins with ``tool:``. It gives
the lumped node, the group's 1.88% and 1.87% on the whole run of commit
c78a98f, the one-lane case's 13.2 mV against 1.7 mV, and the figures of ``make
measure-ir-top`` above (at most 0.772% and 0.943% for lane and top, the top
adding at most 1.35 mV).

What was not checked
--------------------

- The check covers the lanes. The top's own cells are read only by the IR
  group, 4.78 mV on VDD and 3.40 mV on VSS on the seventh pass, and the
  ``tool:`` row covers the whole group, so a later rise there would not fail
  sign-off. Their figure has to be read from the group's report.
- The lane's database and power file are those of the seventh pass's whole
  run. The final revision's lane power was not measured against the check.
- The top's M7 straps are taken as ideal along their whole length, as the IR
  group takes the top's pins. The drop in the grid above them is the parent's.
- The IR group did not run again on the grid without the centre straps. That
  grid equals the seventh pass's, so its reading stands at 1.88% and 1.87%.
- ``make measure-ir-top`` has not yet run inside ``make signoff``, where it
  waits in phase 3 for the lane's sign-off to end (``make signoff-ir-top``).
  That wait was tried only on a stand-in summary file.
- The centre straps were never routed, so their DRC and LVS were not seen.
- The small cases of the trace are not kept in the repository.
