Scan enable into the lanes and sign-off of both revisions at commit e18f2e4 (top, eighteenth pass)
==================================================================================================

Commit e18f2e4 gives the lane's timing views a setup and a hold arc on
``scan_en`` against each clock. Before it, the views were written in the
functional mode only, which holds ``scan_en`` at 0, so the lane pin had no arc
and the top's sign-off timed the ``scan_en`` tree in the shift mode only to the
top's own SE pins: the eight branches into the lanes ended at pins without a
check. The lane's own sign-off times the rest from its pin.

This pass ran on a clean clone of commit e18f2e4 on 24
December, whose build folder was a copy of that of the whole run of commit
8a06b22 (``runs/top_seventeenth_pass.rst``). ``make lane-abstract`` and
``make hash-lane`` (``LANE_THREADS=6``, as ``make signoff`` pins it) wrote the
views of both lanes again; their stage stamps showed that nothing else of the
lanes had changed. The tops were not built again: their stages read the lane's
views, so at this commit ``make`` rebuilds both tops from synthesis, which
did not fit in this session. The sign-offs below therefore judge the routed
tops of the run of commit 8a06b22 against the views of commit e18f2e4, which
add the ``scan_en`` arcs and the input slew limit of commit 4162e38. The
project's scan enable and view SDC checks ran by hand with the arguments of
their make rules (``make scan-enable-top`` and ``make views`` would have
started the top's rebuild).

The lane's arcs
---------------

``flow/spu_lane/abstract.tcl`` frees ``scan_en`` after the other inputs' arcs
are measured, launches it from the ideal edge of each clock, and times it to
the SE pins and clock gates that the same clock captures, with the lane's OCV,
over the same grid of clock and data slews as the other arcs. At 5 ps of slew,
for a rising ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Lane, corner
     - Setup against ``clk``
     - Hold against ``clk``
     - Setup against ``ring_clk``
     - Hold against ``ring_clk``
   * - lane, SS
     - 1,158.0 ps
     - 202.6 ps
     - 659.3 ps
     - -454.7 ps
   * - lane, FF
     - 815.3 ps
     - 129.9 ps
     - 456.1 ps
     - -320.0 ps
   * - final lane, SS
     - 1,244.1 ps
     - 196.9 ps
     - 1,009.8 ps
     - -383.2 ps
   * - final lane, FF
     - 827.6 ps
     - 124.9 ps
     - 686.6 ps
     - -291.2 ps

The frozen views in ``abstract/spu_lane`` equal the rebuilt ones line for
line. Apart from the new arcs they differ from the previous frozen views by at
most 0.0001 ps, in early clock-to-output tables of the typical and fast
views.

Scan enable checks: before and after
-------------------------------------

``flow/common/scan_enable.tcl`` loads a routed layout at SS and FF with the
extracted wires and the shift SDC, and requires a setup and a hold path from
``scan_en`` to every SE pin of the flops and clock gates, and at the top to
each lane's ``scan_en`` pin. Each row ran on the clone of commit e18f2e4;
"before" replaces one input by the one that the mend changed: the shift SDC
of commit 893622f (``set_case_analysis 1`` on ``scan_en``), or the lane views
of commit 5fc9583 (no arc on ``scan_en``). Worst slacks are setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints
     - Before: shift SDC of 893622f
     - Before: lane views without the arc
     - After
   * - lane
     - 7,905 SE pins
     - FAIL, no setup path at SS, no hold path at FF
     - (no lane views read)
     - pass: +4,489.0 ps, +39.8 ps
   * - final lane
     - 8,331 SE pins
     - FAIL, no setup path at SS, no hold path at FF
     - (no lane views read)
     - pass: +4,419.6 ps, +43.1 ps
   * - top
     - 10,628 SE pins and 8 lane pins
     - FAIL, no setup path at SS, no hold path at FF
     - FAIL, none of the 8 lane pins has a setup or a hold path
     - pass: +3,779.2 ps, +19.7 ps; at the lane pins +3,779.2 ps, +118.9
       ps
   * - final top
     - 10,628 SE pins and 8 lane pins
     - FAIL, no setup path at SS, no hold path at FF
     - FAIL, none of the 8 lane pins has a setup or a hold path (views of
       the run of commit 8a06b22)
     - pass: +3,706.5 ps, +19.6 ps; at the lane pins +3,706.5 ps, +122.2
       ps

The base lane's check on the shift SDC of commit 893622f was recorded before
on the lane of commit fc1eacc (``runs/top_fifteenth_pass.rst``), and the
final lane's and the base top's "before" rows were first run in this pass. ``scan_en`` meets its
budget at both levels and in both revisions, so no pending row is needed.

Hand-off SDCs
-------------

``flow/views/write_sdc.tcl`` and ``flow/views/check_sdc.tcl`` ran with the
arguments of the ``view_sdc`` rule of ``mk/top_back.mk`` for both levels, both
modes and both revisions. Every file reads back line for line in a plain
``sta`` session without the sign-off installation's Tcl. The same check
refuses the sign-off SDC ``constraints/bimini_spu/func.sdc`` (35 faults: the
``source`` of the sign-off Tcl, ``at_mean_arrival`` and the budgets without a
reference pin), as ``make view-sdc-bad`` shows.

.. list-table::
   :header-rows: 1

   * - Revision, level
     - Lines, func / shift
     - Reference pin of ``clk``
     - Reference pin of ``ring_clk``
   * - base, top
     - 14,219 / 24,162
     - ``u_fifo1.g_slot[0].data[418]$_DFF_P_/CLK``
     - ``u_resets.lane_ring_rst_n[2]$_DFF_PN0_/CLK``
   * - final, top
     - 14,219 / 24,162
     - ``u_fifo1.g_slot[0].data[417]$_DFF_P_/CLK``
     - ``u_resets.lane_ring_rst_n[2]$_DFF_PN0_/CLK``
   * - base, lane
     - 2,481 / 10,313
     - ``u_back.u_sched_queue.g_entry[2].stored[233]$_DFF_P_/CLK``
     - ``u_ring_node.ring_out_data[7]$_DFF_P_/CLK``
   * - final, lane
     - 2,481 / 10,589
     - ``u_sort.g_unfolded.g_pipe[1].stage_tuples[37]$_DFF_P_/CLK``
     - ``u_ring_node.g_mask[2].g_byte[3].mask_byte[6]$_DFF_P_/CLK``

In each shift SDC ``scan_en`` carries the budget of the integration notes,
for example ``set_input_delay 4000.0000 -clock [get_clocks {clk}] -max
-add_delay -reference_pin [get_pins {u_fifo1.g_slot[0].data[418]$_DFF_P_/CLK}]
[get_ports {scan_en}]`` and 0 ps at ``-min`` on the base top.

Sign-off
--------

The four runs ran from the clone with ``--record``; their figures are in
``runs/signoff.csv``. The tops' runs read the frozen lane views (base) and
the final lane's rebuilt views (final). The base top's and both lanes' runs
started together at 16:25 UTC; the final top's first run was stopped by the
kernel's OOM killer at 18 GB, beside the three others and a scan enable
check, and it was started again at 16:50 UTC, once the lanes' runs had ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time of its last group (s)
   * - lane
     - ``SIGNOFF PASS spu_lane: 28 passed``; setup +3.1 ps at SS, hold
       +6.4 ps at FF in func; shift setup +4,488.8 ps at SS
     - 1,282
   * - final lane
     - ``SIGNOFF OPEN spu_lane_hash``: 26 passed; open rtl (the ``tool:``
       row, tried again: 549 of 8,081 registers), ir (1.2759% on VDD,
       1.0171% on VSS), clocks (one pin at 60.5 ps at TT)
     - 1,358
   * - top
     - ``SIGNOFF OPEN bimini_spu``: 26 passed; open routing, ir, slack,
       electrical
     - 6,628
   * - final top
     - ``SIGNOFF OPEN bimini_spu_hash``: 25 passed; open routing, ir, slack,
       electrical, levels
     - 6,499

No group failed: every miss stands in ``signoff/pending``, whose rows are
updated with these figures. At both tops:

- slack: the shift mode now has 33,557 timed endpoints, 8 more than the
  same top's sign-off in the run of commit 8a06b22 (33,549): the eight lanes'
  ``scan_en`` pins. The worst setup in shift is ``scan_en`` into
  ``u_lane6/scan_en``, +3,779.2 ps at SS on the base top (+3,706.5 ps on the
  final top), where it was +4,454.5 ps into a top clock gate's SE pin before.
  Setup in func is +5.0 ps at SS. Hold misses as in the run of commit
  8a06b22: -19.4 ps at FF on the base top (-19.5 ps on the final), 5
  endpoints into ``u_ring_node0.frame_address[4]``, and -0.9 ps at TT on
  ``m0_axis_tready`` into FIFO 0's ``credit_return``, in both modes; no
  hold miss has ``scan_en`` in it.
- electrical: 100 pins over the slew limit at SS (33 at TT, 17 at FF),
  where the run of commit 8a06b22 read 88 at SS. The 12 more are lane
  inputs, which the views limit to 320 ps from commit 4162e38 on; the top
  was built on views without that limit. The worst is lane 7's
  ``scan_in[0]`` at 1.842 ns (1.840 ns on the final top), then lane 7's
  ``scan_in[1]``, lane 6's ``scan_in[1]``, lane 4's ``scan_in[1]`` and lane
  7's ``ring_rst_n`` (0.493 ns).
- lvs and clocks pass; routing has the one M2 marker of the route stage; ir
  is the ``tool:`` row, tried again: 1.8819% and 1.8651% on the base top,
  1.8727% and 1.856% on the final.

CI ran on a clean clone of commit e18f2e4 with an empty home (``.ci/run``):
``ci: 7 passed, 0 failed``, which includes the lane views of its quick
global placement through the new measurement.

What was not run
----------------

The tops were not built at commit e18f2e4 (see above), so no figure here
shows how the top's repair treats the lane input slew limits or the
``scan_en`` arcs. Flat timing, both scan shift benches, four-state
simulation, the measurements and the top IR check did not run in this pass.
``make views``, ``make hash-views`` and ``make scan-enable-top`` did not run as
targets; their scripts ran by hand as listed. The block's own Liberty views
are written in the functional mode and carry no arc on ``scan_en``; the
integration notes give its budget instead.
