Whole run of commit 4037c1c (top, thirteenth pass)
==================================================

``make signoff`` ran on a clean clone of commit 4037c1c on 22 December, from
21:06 UTC, on a new machine with an empty build folder, at the schedule's
thread counts (lane 6, top 4, detailed router 10). The design and flow are
those of the eleventh pass. The one change is the schedule of phase 3: the own
checks run one after another beside the two sign-off runs, since side by side
they had the OOM killer stop the top's sign-off at 13.7 GB in the eleventh
pass. Beside the run, at a lower priority, ran the final revision's lane
build, the trial sessions on this run's global routes described below, and,
from +4,084 s, the first try of the trial build of commit 732b5f9, which was
stopped in its detailed route to give the top's sign-off memory.

This is the first whole run whose every step reported. It took 9,403 s
(2 h 37 min).

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane build
     - passed
     - 3,030
   * - top build
     - passed (tree 342, global route 509, detailed route 2,669 with 3
       violations left after 20 iterations, final 218)
     - 4,052
   * - top GDS
     - passed
     - 32
   * - top sign-off
     - ``SIGNOFF FAIL bimini_spu``: 23 passed; failed routing, lvs; open ir,
       slack, clocks, electrical
     - 5,319
   * - lane sign-off
     - ``SIGNOFF PASS spu_lane: 27 passed``
     - 1,310
   * - four-state simulation
     - passed
     - 111
   * - lane and top measurements
     - passed, 7 and 6 steps
     - 151 and 263
   * - views
     - passed
     - 257
   * - flat timing
     - FAILED: flat_func_FF, flat_shift_FF missed
     - 709
   * - lane and top scan shift
     - passed, 2 and 20 chains
     - 309 and 387
   * - top IR
     - passed
     - 338

The run's total is set by the top's build and sign-off (4,084 + 5,319 s). The
own checks of phase 3 ended at +6,609 s, 2,794 s before the top's sign-off.

The top's sign-off
------------------

::

  FAIL  routing  fail shorts: 3 shorts: VDD to clknet_1_1__leaf_u_slice3.entry_clk[1]_copy_8 on M3
                 at 510.666 101.250 um, VDD to _03249_ on M3 at 532.161 101.250 um, VSS to merge_count[12]
                 on M3 at 542.313 101.520 um
  FAIL  lvs      fail shorts: 2 shorts: VDD to _03249_ to clknet_1_1__leaf_u_slice3.entry_clk[1]_copy_8,
                 VSS to merge_count[12]
  OPEN  slack    fail setup/func/SS: -0.015982 ns, s3_axis_tdata[261] to u_slice3.g_entry[0].data[261]; 27 of 22902 endpoints miss
                 fail hold/func/SS: -0.011258 ns, scan_in[4] to u_lane0/scan_in[0]; 2 of 22915 endpoints miss
                 fail hold/func/TT: -0.009198 ns, u_slice2.g_entry[0].data[42] to u_lane4/in_data[42]; 26 endpoints miss
                 fail hold/func/FF: -0.018967 ns, m3_axis_tready to u_fifo3.m_tvalid/D; 196 of 22915 endpoints miss
  OPEN  electrical  fail slew/func/SS: 109 pins over; worst _17987_/A2 0.4056 ns (at most 0.32)
  OPEN  clocks   fail slew/func/TT: 66.902 ps (at most 60), u_ring_node0.g_status[2].u_status_sync.q/CLK
  OPEN  ir       fail drop/VDD: 1.8819 %, 13.2 mV at u_lane6; drop/VSS: 1.8651 %, 13.1 mV at u_lane3

The three router violations that the route stage left are the three M3
shorts, all in slice 3's row at y = 101.25 um, beside FIFO 3's column. The
levels group passes, since the lane's sign-off in the same run passed, and so
do drc, grid, power, placement, macros, corners, exceptions, constrained and
sdc. The ir group reads as on the seventh pass, and its ``tool:`` row stands;
``make measure-ir-top`` reads at most 0.772% on VDD and 0.943% on VSS at the
lanes, the top adding at most 0.193% (1.35 mV), as before.

The flow's final stage read -15.8 ps of setup at SS and -18.5 ps of hold at
FF (TNS -953.8 ps). The port register offset is 46.0 ps at SS and 34.2 ps at
FF after the final stage (at most 50 ps).

Flat timing
-----------

Flat timing passes setup at SS (+0.8 ps) and misses hold at FF (-27.4 ps in
func, -18.0 ps in shift). At each lane's pin group the views agree with flat
setup at SS within 3.2 ps. For hold at FF they agree within 1.4 ps, except at
the inputs of lanes 0, 1 and 2, where the views read 7.5 to 8.1 ps more slack
than flat timing (lane 0: -7.2 ps flat, +0.3 ps on the views).

Why hold at FF fails
--------------------

The trial sessions read the tree stage's database with placement estimates
and the global route stage's database with estimates from its guides, and
compared the FF hold paths endpoint by endpoint. The data paths hardly change
(median 0.0 ps); the capture clock moves (median +12.1 ps). The largest moves
are at the lane clock pins:

.. list-table::
   :header-rows: 1

   * - Lane clock pin at FF
     - Tree stage (ps)
     - Global routes (ps)
     - Against the top's mean
   * - u_lane4/clk
     - 319.8
     - 342.7
     - -14.8 to -1.2 ps
   * - u_lane6/clk
     - 317.6
     - 360.6
     - -17.0 to +16.7 ps
   * - u_lane7/clk
     - 331.7
     - 379.7
     - -2.9 to +35.8 ps

Along lane 6's chain of six BUFx12 repeaters (hops of about 90 um, planned on
M5) the input slew grows from 44 ps to 68 ps, and each hop adds 3 to 6 ps over
its estimate; CUGR routes these hops on M4 with jogs on M5. Lane 6's clock
arrives 45.5 ps late, which makes the worst hold path on the global routes
(``u_slice3.g_entry[1].data[123]`` to ``u_lane6/in_data[123]``, -21.1 ps).
Estimating every clock net at the layer mix that CUGR uses (24.8 ohm/um,
0.173 fF/um) instead moved the top's own registers too far and did not match
the global routes either.

The fix of commit 732b5f9 trims the chains in the global route stage. It
measures each lane pin's clock at SS against the mean of the top's registers,
before CUGR on placement estimates and after it on CUGR's routes, and takes
out one delay buffer (about 20 ps) for each step by which the pin came late;
the driving net takes over the removed buffer's guides. In a new session on
this run's global routes:

.. list-table::
   :header-rows: 1

   * - Estimate from the guides
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold TNS at FF (ps)
   * - before the trim
     - -12.0
     - -21.1
     - -715.1
   * - after it (lane 4 one buffer, lanes 6 and 7 two each, lane 7's
       ring_clk one)
     - -18.6
     - -8.5
     - -95.8

The setup loss is on paths into the trimmed lanes (``u_slice3.g_entry[1].keep[2]``
to ``u_lane7/in_valid``, -18.6 ps), whose launch clock at the slice's
register reads 895 ps with the late derate, against a mean of 805 ps at SS. That is the tree stage's own plan,
which read -15.4 ps of setup at SS and -9.3 ps of hold at FF.

The trim was then built to the final stage (commit 732b5f9, from this run's
tree database, 4 threads, router 10, at a lower priority beside this run's
sign-off). The detailed router converged to 0 violations in 17 iterations,
where this run's route left 3. The final stage's figures:

.. list-table::
   :header-rows: 1

   * - Final stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Hold TNS at FF (ps)
   * - whole run of commit 4037c1c
     - -15.8
     - -11.4
     - -18.5
     - -953.8
   * - with the trim
     - -44.5
     - -9.4
     - -19.1
     - -238.2

Hold at the lanes' inputs is repaired, but the worst hold path at FF is
``m3_axis_tready`` into FIFO 3 in both builds, which the trim cannot reach. The
setup loss is at ``u_fifo3.credit_return`` into ``u_lane6/out_ready``
(-44.5 ps) and ``u_lane7/out_ready`` (-26.0 ps). The lane's view gives
``out_ready`` a setup time of 371.8 ps at SS, since it reaches the lane's
registers without a register of its own, and lane 6's clock now arrives
38.1 ps before the top's mean at SS where it arrived 11.2 ps after it. Lane 6
therefore needs its clock late for ``out_ready`` and early for ``in_data``.
The trim was taken out of the flow again; the way to take both is to keep the
late clock and pad the inputs, which needs the tree stage's hold repair to see
the routed chain delay, or hold repair after global route with its buffers
routed.

Final revision
--------------

The final revision's lane was built again on this machine (``make hash-lane``
of commit 4037c1c, 6 threads) and signed off with ``--record``:
``SIGNOFF OPEN spu_lane_hash: 26 passed; open: rtl, ir, clocks``. Its new
``[frozen]`` table passes against the base lane of this run (pins, pin order,
outline). The build is not the same as on the eleventh pass: setup +16.2 ps,
hold +0.6 ps, 65.7 ps of clock slew at TT, IR 1.2714% on VDD.

The rtl group's miss was traced. Synthesis packs the entries of three register
arrays of the lane's back end (``u_emitter.ready``, ``u_fill_pointers.free``
and ``read_ptr``) into words named after the array, eight entries a word in
the final lane, where the base packs ``ready`` sixteen a word
(``Widening base width of memory ... by factor 8`` in the synthesis log). The
group pairs registers by name, so the netlist's ``free[1][0]``, which holds
partition 8, is compared with the RTL's partition 1. ``make hash-rtl-match``
maps each word bit to its entry and proves the synthesized final lane equal to
the patched RTL at all 9,461 compare points (the 16 hash parity bits by BDD),
and ``make hash-rtl-match-bad``, with one fill-pointer flop rewired, fails at
``free[8][0]``. The pending row is now a ``tool:`` row.

The final top was made by ``make hash-top`` on this run's routed top: the
top's synthesis of the patched copy (18.7 s), the
final stage on the base top's ``6_route.odb`` with the final lane's views
(about 4 minutes), and the GDS with the final lane's layout (37 s). Its cells
and wires are the base top's. The final stage reads it against the final
lane's views:

.. list-table::
   :header-rows: 1

   * - Final stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Hold TNS at FF (ps)
   * - base top, base lane views
     - -15.8
     - -11.4
     - -18.5
     - -953.8
   * - the same top, final lane views
     - -15.8
     - -29.5
     - -23.3
     - -1,541.7

The new hold misses are on the ring into the lanes
(``u_ring_node0.out_data[6]`` to ``u_lane0/ring_in_data[6]``) and on the
lanes' ring resets, whose hold times differ in the final lane's views. The
top was not repaired for them, since the ECO stage does not route.

``make hash-checks`` ran the project's own checks on the final revision
(scan shift of the lane's 2 chains and the top's 20, four-state simulation,
the lane's measurements, flat timing and ``hash-rtl-match``). All passed but
two. The lane's measurements failed at first on the base's 44% utilization
target, and passed all 7 steps once the plan's 47.2% for the final revision
was given (commit de0f7c1). Flat timing passes setup at SS (-0.0 ps) and
misses hold at FF by 29.4 ps in func and 24.0 ps in shift. The final lane's
views agree with flat setup within 3.1 ps at every lane pin group, and with
flat hold within 1.1 ps but at the inputs of lanes 0 and 1 (9.9 and 10.1 ps
better on the views). ``make hash-views`` wrote the final revision's 11 top
and 9 lane views into ``build/hash/views``.

The final top's sign-off (``signoff run signoff/bimini_spu_hash.toml --record
-j 6``, 5,333 s, beside the CI dry run) gave ``SIGNOFF FAIL bimini_spu_hash:
21 passed; failed: frozen, routing, ir, lvs, slack, clocks, electrical, sdc;
open: levels``. Routing, lvs, electrical, clocks and ir read as the base top
does. Two failures were the configuration's:

- sdc: the final configuration lacked the base's four ``[[timing.port]]``
  entries (drivers, loads and the shift mode's port budgets). They were
  copied in after the run. ``signoff run signoff/bimini_spu_hash.toml --only
  sdc`` on the amended configuration was still in its timing audits after an
  hour, when this record was written, so the fix is not yet shown by a run.
- frozen: ``error run: frozen.start is the final layout itself``. The final
  top's database equals the base top's byte for byte (``cmp``), since the
  final stage reads the same routed database. With the base's routed database
  as the start, the group's Yosys read stops on a net and a cell named
  ``clk_root_delay_0``, which the final stage renames. This is now a ``tool:``
  row, and ``make hash-top-kept`` (``cmp`` of the two databases) stands in; it
  passes, and ``make hash-top-kept-bad`` fails on a copy with one byte
  changed.

``signoff run signoff/spu_lane.toml --release`` on this run's lane gave
``SIGNOFF PASS spu_lane: 29 passed``. No other configuration was run with
``--release``, since each has open items.
