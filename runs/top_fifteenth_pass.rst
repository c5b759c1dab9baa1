Whole run of commit fc1eacc, cut short (top, fifteenth pass)
============================================================

Commit fc1eacc leaves ``scan_en`` free in the shift mode of both levels, so
that sign-off times its tree. ``make signoff`` ran on a clean clone of that
commit from 19:55 UTC on 23 December, on a new machine with an empty build
folder, so every stage of both revisions was built. It was stopped before
phase 3: the base top's ECO stage was still in its detailed
route, in the last of its 20 iterations, when the run was stopped at 01:08
UTC, 5 h 13 min after it began. The lanes' sign-offs, the
final top's slack group and the project's new checks on scan enable and on
the hand-off SDCs ran by hand on the run's databases beside it, as listed
below. No sign-off of the base top ran on this layout.

.. image:: pictures/bimini_spu_hash_fifteenth_final_small.png

The final top of this run after its ECO and final stages
(``flow/bimini_spu/stage_image.tcl``, reduced with ``convert -resize 800x
-colors 64 -strip``).

Phases
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane build
     - passed (detailed route 1,736, clean)
     - 3,107
   * - final lane build
     - passed
     - 3,135
   * - top route (phase 1)
     - passed (tree 374, global route 540, detailed route 2,491 with 5
       violations left after 20 iterations, global-route overflow 4,004)
     - 3,738
   * - final top build (phase 2, 5 router threads)
     - passed (ECO stage 10,918 with its detailed route 10,179, final 224,
       GDS 32); 421 router violations left
     - 11,192
   * - top build (phase 2, 10 router threads)
     - stopped in the ECO stage's 20th and last router iteration, which had
       1,075 violations at its halfway point
     - 15,049 when stopped

The schedule of runs/signoff_time.rst (section Phases with the ECO stages)
had put phase 2 at about 4,300 s, from trial C's detailed route of 3,281 s.
Here both ECO stages' detailed routes ran for more than 10,000 s, and their
late iterations took 40 minutes and more each, so a whole run of both
revisions takes far more than the 6 h that the specification allows.

The ECO stages
--------------

The routed top of this run does not equal that of the whole run of commit
4037c1c, although no input of the top's stages up to the detailed route
changed between the two commits: it left 5 router violations where that one
left 3, and its timing before repair is worse. The cause was not traced; the
machine is new, at the same thread counts. The ECO stage reads, on extracted
wires (the final top with the final lane's views):

::

  eco_before: SS setup WNS -22.7 ps, TNS -115.5 ps
  eco_before: FF hold WNS -30.1 ps, TNS -3787.2 ps       (final top: -37.5 ps, -3432.0 ps)
  eco_before: 109 slew, 0 capacitance, 0 fanout violations
  [INFO RSZ-0046] Found 594 endpoints with hold violations.   (final top: 689)
  [INFO RSZ-0032] Inserted 1301 hold buffers.                 (final top: 1300)
  [ERROR RSZ-0060] Max buffer count reached.
  eco: hold repair reached its buffer limit

Against 4037c1c's routed top (FF hold -18.0 ps, TNS -1,014.7 ps), the hold
repair met its cap of 2% more buffers with 1,301 buffers, where trial C of
the fourteenth pass had added 998 cells in all. With 193 slew buffers the
stage added 1,757 cells (final top 1,720), and CUGR's overflow rose to 5,023
(final top 4,841). The detailed router then converged slowly, as in trials A
and B of the fourteenth pass:

.. list-table::
   :header-rows: 1

   * - Top
     - Router violations by iteration
   * - base (10 threads)
     - 33,983, 15,723, 14,214, 6,420, 4,830, 4,331, 3,951, 3,768, 3,375,
       3,132, 2,513, 2,008, 1,615, 1,426, 1,186, 1,011, 866, 3,329, 1,411;
       stopped in the 20th (1,075 at its halfway point)
   * - final (5 threads)
     - 32,681, 14,739, 13,333, 5,938, 4,662, 4,018, 3,662, 3,345, 2,741,
       2,424, 1,520, 1,168, 1,025, 790, 756, 662, 584, 1,065, 591, 498;
       421 left

The final top after its ECO and final stages (the final stage's own timing
on the extracted wires):

::

  eco_after: SS setup WNS -12.2 ps, TNS -34.5 ps
  eco_after: FF hold WNS -20.5 ps, TNS -50.4 ps
  eco_after: 69 slew, 0 capacitance, 0 fanout violations
  final: SS setup WNS -13.7 ps, TNS -45.9 ps
  final: FF hold WNS -28.8 ps, TNS -98.6 ps

The stage as committed therefore does not close the top when it starts from a
route as far from hold closure as this one. Its buffers crowd the spine as in
trials A and B, and routing every signal net again costs more than the
schedule can hold.

Scan enable in the shift mode
-----------------------------

Before commit fc1eacc both shift SDCs set ``set_case_analysis 1`` on
``scan_en`` whenever the flow's own variable ``scan_enable_free`` was unset,
which it always is in sign-off. A constant port has no timed path, so no
setup or hold check reached any SE pin. The check ``flow/common/scan_enable.tcl``
(``make scan-enable-lane``, ``scan-enable-top``) loads the final layout at SS
and FF with the extracted wires and the shift SDC, and requires a setup and a
hold path from ``scan_en`` to every SE pin of the flops and clock gates.
"Before" is the shift SDC of commit 893622f on the same layout; ``make
scan-enable-bad`` gives the lane's check a shift SDC with the case analysis
added, which it must refuse.

.. list-table::
   :header-rows: 1

   * - Layout
     - SE pins
     - Before (shift SDC of 893622f)
     - After: setup at SS, hold at FF
   * - lane
     - 7,905
     - FAIL, no setup path at SS, no hold path at FF
     - 7,905 timed, +4,489.0 ps, +39.8 ps
   * - final lane
     - 8,331
     - not run
     - 8,331 timed, +4,428.0 ps, +43.4 ps
   * - final top (its own SE pins)
     - 10,628
     - FAIL, no setup path at SS, no hold path at FF
     - 10,628 timed, +4,455.5 ps, +17.1 ps

Sign-off sees the same. The lanes' sign-offs of this run
(``signoff run signoff/spu_lane.toml --record`` and ``spu_lane_hash.toml``,
both from the clone of fc1eacc) time exactly the SE pins more than before, and
count one exception less, the case analysis:

.. list-table::
   :header-rows: 1

   * - Level
     - Timed endpoints, commit 4037c1c
     - Timed endpoints, commit fc1eacc
     - Verdict
   * - lane
     - 33,914
     - 41,819 (+7,905)
     - ``SIGNOFF PASS spu_lane: 27 passed``, setup +3.1 ps, hold +6.4 ps
   * - final lane
     - 35,580
     - 43,911 (+8,331)
     - ``SIGNOFF OPEN spu_lane_hash: 25 passed; open: rtl, ir, clocks``, the
       rows of ``signoff/pending``; setup +16.2 ps, hold +0.6 ps

The lanes' layouts equal those of commit 4037c1c in every figure of the
record but these two. On the final top, ``signoff run
signoff/bimini_spu_hash.toml --only slack`` passes every shift-mode item at
SS and fails hold at TT and FF in both modes on one scan hop of the ring
node, ``u_ring_node0.scratch[13]`` into ``frame_address[4]/SI`` (-28.8 ps at
FF, 17 endpoints), and setup in func at SS on ``s3_axis_tdata[206]`` (-13.5
ps, 7 endpoints); no miss has ``scan_en`` in it.

The path from the top's ``scan_en`` pin into each lane's ``scan_en`` pin is
timed only by flat timing (``make flat-sta``), since the lane views carry no
check on that pin. Flat timing did not run in this pass.

Hand-off SDCs
-------------

The views' SDCs were copies of the sign-off SDCs, which source the sign-off
installation's Tcl and take every port budget from its procedure
``at_mean_arrival``. From commit 3ffaba5 on, ``make views`` writes each
level's SDC on the final layout (``flow/views/write_sdc.tcl``: every corner,
the extracted wires, ``write_sdc``), so that each budget names its clock and
reference pin, and reads it back in a plain ``sta`` session
(``flow/views/check_sdc.tcl``), which must take every line back and finds no
Tcl variable, sourced file or budget without a reference pin. The scripts ran
by hand on this run's final lanes and final top; the base top was not built.

.. list-table::
   :header-rows: 1

   * - SDC
     - Check
     - Lines
     - Reference pin of ``clk``
   * - sign-off SDC of the top (``constraints/bimini_spu/func.sdc``)
     - FAIL, 35 faults (``source /opt/signoff/sdc.tcl``, ``at_mean_arrival``,
       budgets without a reference pin)
     -
     -
   * - lane, func and shift
     - pass, pass
     - 2,481 (func)
     - ``u_back.u_sched_queue.g_entry[2].stored[233]$_DFF_P_/CLK``
   * - final lane, func and shift
     - pass, pass
     -
     - ``u_sort.g_unfolded.g_pipe[1].stage_tuples[42]$_DFF_P_/CLK``
   * - final top, func and shift
     - pass, pass
     - 14,219 (func)
     - ``u_fifo3.g_slot[1].data[288]$_DFF_P_/CLK``

The reference pin of ``ring_clk`` is ``u_ring_node.ring_out_data[7]$_DFF_P_/CLK``
in the lane, ``u_ring_node.g_mask[2].g_byte[1].mask_byte[0]$_DFF_P_/CLK`` in
the final lane and ``u_resets.lane_ring_rst_n[1]$_DFF_PN0_/CLK`` in the final
top.

What was not run
----------------

Phase 3 of ``make signoff``: the base top's ECO stage did not end, so neither
top was signed off as a whole, and no flat timing, scan shift, four-state
simulation, measurement or IR check ran on this layout. ``make views`` and
``make hash-views`` did not run as targets; their scripts ran by hand with the
same arguments. The base top's scan enable and SDC checks were not run. The
cause of the difference between this routed top and that of commit 4037c1c
was not traced.
