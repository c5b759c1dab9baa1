Lane views against flat timing at the lane pins
===============================================

Flat timing of the eighth pass read setup up to 68 ps worse at the lane inputs
than the top timed on the lane's Liberty views, and hold up to 21 ps worse at
the lane outputs. The views were traced against flat timing on the eighth
pass's top and lane (``bimini_spu/6_final.v`` and its flow SPEF,
``spu_lane/6_final.odb``, ``6_final.v`` and ``reports/6_final.spef``), and
``flow/spu_lane/abstract.tcl`` was changed in commit 30c4d0f. All sessions ran
one corner each at one thread, on 22 December.

What ran
--------

- Flat and view sessions of ``scripts/flat_sta.tcl``, functional and shift
  modes at SS and FF. The flat sessions are the eighth pass's own; two more
  flat sessions at SS and FF, with the same loading and extra path reports,
  gave the same figures (5.1 GB, 11 minutes each with the extra reports).
- The lane alone in ``sta``, with and without the lane's derates and at given
  pin slews, to take each arc apart. The lane's views were also written again
  from the netlist and SPEF: every arc equals the eighth pass's, so the views,
  the netlist and the parasitics come from one build. LEF, Liberty and netlist
  name the same 813 signal pins.
- ``flow/spu_lane/abstract.tcl`` of commit 30c4d0f on the eighth pass's
  ``6_final.odb``, for SS, TT, FF and the LEF (2 minutes a corner, 1.0 GB),
  and the view sessions again on these views. The LEF is unchanged.

Causes
------

``write_timing_model`` leaves ``set_timing_derate`` out. On the lane alone at
FF, ``report_checks -format end`` reads the late arrival at ``out_data[307]``
with the lane's derates and then without them::

  out_data[307] (output)                885.34  220.02  665.32 (MET)
  out_data[307] (output)                877.95  209.54  668.40 (MET)

The models written after each of these reports, and after a derate of 1.5 and
0.5, are the same file.

The top derates a view's clock-to-output arc (200.7 ps is 0.95 x 211.2 ps at
FF), but not its setup and hold arcs (``library setup time -318.7``), so the
lane's OCV was missing from every input arc. The SDC's 10 fF output load was
counted twice, once in the arrival and again in the table's load index
(``out_last`` at SS: 448.3 ps with the load, 420.8 ps without). The arcs were
scalars written at a clock and data slew of 0, while flat timing has 37.6 to 39.3 ps
at the lane clock pins and 142.5 ps at ``u_lane6/out_ready`` (a NOR2x1 of the
output merge). Each arc was the late one, which hold at FF does not use.

The lane alone gives each cause at the worst pins, at the slews that flat
timing has there (ps of slack, positive where the old view read better than
flat timing):

.. list-table::
   :header-rows: 1

   * - Cause
     - ``u_lane6/out_ready``, setup SS
     - ``u_lane7/out_last``, setup SS
     - ``u_lane6/in_data[123]``, hold FF
     - ``u_lane3/out_data[307]``, hold FF
   * - OCV missing from the setup and hold arcs
     - +40.0
     -
     - +8.6
     -
   * - Data pin slew taken as 0
     - +23.3
     -
     - -9.4
     -
   * - Clock pin slew taken as 0
     - -10.0
     - +10.8
     - +4.4
     - -4.4
   * - SDC output load counted twice
     -
     - -28.9
     -
     - +11.4
   * - Late arc used for hold
     -
     -
     -
     - +9.6
   * - Sum
     - +53.3
     - -18.1
     - +3.6
     - +16.6
   * - Seen, old views against flat timing
     - +56.5
     - -17.4
     - +1.7
     - +17.4

The remaining 3.2 ps at ``u_lane6/out_ready`` is the lane clock pin's lumped
capacitance: the top's clock driver reads 36.6 ps into 9.4 fF on the view,
against 34.0 ps into the joined RC net in flat timing, and the lane's own port
wire is in the arc as well. The input pin capacitance of the data pins made no
difference that could be seen (the NOR2x1 reads 72.6 ps in both).

Fix
---

The views are now written without the SDC's output load. After the model, the
session times every port from its clock's ideal edge and measures each setup
and hold arc with the lane's derates at clock slews of 5, 40 and 80 ps and
data slews of 5 to 320 ps, and each clock-to-output delay without derates at
each clock slew. ``flow/spu_lane/view_arcs.py`` writes these as tables into
the model, with the late output delay at SS and the early one at TT and FF,
and stops unless the same measurement under the model's own conditions equals
the model's arcs::

  view-arcs: 552 setup and 552 hold arcs with OCV, 1068 clock-to-output tables (max side), model matched to 0.001 ps
  view-arcs: 552 setup and 552 hold arcs with OCV, 1068 clock-to-output tables (min side), model matched to 0.002 ps

``make lane-abstract-bad`` moves one measured arc by 1 ps and fails, as it
must::

  view-arcs: FAIL, in_apply setup rise measures -166.965 ps against the model's -167.965 ps under the model's own conditions
  lane: the view's arcs failed on the moved nominal arc, as it must

Before and after
----------------

Worst slack in ps at each check, from ``scripts/flat_compare.py`` on the
eighth pass's flat sessions and the view sessions:

.. list-table::
   :header-rows: 1

   * - Lane pin, check
     - Flat
     - Old views
     - New views
   * - ``u_lane6/out_ready``, setup SS
     - -55.1
     - +1.4
     - -51.9
   * - ``u_lane7`` inputs, setup SS
     - -17.8
     - +50.0
     - -14.6
   * - ``u_lane7/out_last``, setup SS
     - -35.2
     - -52.6
     - -34.3
   * - ``u_lane6/in_data[123]``, hold FF
     - -15.3
     - -13.6
     - -15.9
   * - ``u_lane3/out_data[307]``, hold FF
     - -9.5
     - +7.9
     - -9.0
   * - every lane pin group, setup SS
     -
     - -68 to +19
     - -3.2 to +0.5
   * - every lane pin group, hold FF
     -
     - -21 to +3
     - -5.1 to +0.6

The differences in the last two rows are flat less views. The largest after
the fix, -4.7 to -5.1 ps at the inputs of lanes 0 to 2 at FF, are on the
``scan_in`` paths straight from the top's pins. Their input delay counts from
the mean clock arrival, which in flat timing takes in every lane register and
on the views takes each lane as one cell: ``scan_in[4]`` launches at 431.8 ps
flat and at 437.3 ps on the views at FF (696.8 and 704.4 ps at SS).

Inside the lanes
----------------

Flat timing shows no miss from a lane register to a register of the same lane.
Setup at SS is +50.2 ps at worst (lane 5, ``u_bank_scheduler.older_a`` into the
wait clock gate; the lane alone reads +43.6 ps there), hold at FF +6.4 ps in
every lane (``u_sched_queue`` into a ``wait_body`` scan input, +6.4 ps alone),
hold at SS +28.8 ps and setup at FF +431.2 ps. The flat misses are on the
top's own paths and at the lane pins: setup -55.1 ps at SS into lane 6, and
hold -27.4 ps at FF from ``m2_axis_tready`` into ``u_fifo2``.

Not checked
-----------

- Hold at SS reads 20 to 23 ps better on the new views than flat timing at
  the lane outputs, and setup at FF 9 to 13 ps better, since each view holds
  one delay per arc. At the lane inputs of lanes 0 to 2, hold at SS reads
  7 ps better, for the mean arrival above.
- The views are written in the functional mode. In shift, hold at FF reads up
  to 73 ps worse on the views at the lane inputs, as with the old views.
- The top's flow was not run on the new views, and neither was the sign-off
  command. A top built on them is timed with OCV inside the lane arcs, so its
  figures move by the amounts above.
- The lane's views of the eighth pass were written from the flow's extraction;
  the sign-off command's own extraction of the lane was not compared.
