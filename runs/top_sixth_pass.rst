Top, sixth pass: the whole run of commit 327fc7f, split clock nets, route repair
================================================================================

Run on 21 December, from 10:39, on a machine that had none of the earlier
builds (the machine of the fifth pass was shut down and its builds were lost):

- ``make signoff``, the whole run, from a clean clone of commit 327fc7f, its
  own build folder, nothing linked in;
- beside it, trials of the top's clock tree stage on the whole run's placement
  (build F), and a route repair stage tried on the whole run's detailed route.

The whole run
-------------

``make signoff`` in a fresh clone of commit 327fc7f (the top of commit 86903c0
with the power grid halo of commit caba3f1, and the thread-count fix), started
10:39:32. Its summary lines, in order (``build/signoff_summary.txt``):

::

  phases 1 to 3 started 2026-12-21T10:39:32Z at commit 327fc7f
  lane build: passed in 6636 s
  phase 1: 6636 s
  four-state simulation: passed in 140 s
  lane measurements: passed in 220 s
  lane scan shift: passed in 1983 s
  lane sign-off: passed in 2434 s
  top build: passed in 9935 s
  phase 2: 9935 s
  top measurements: FAILED in 480 s
  views: passed in 675 s
  flat timing: FAILED in 1576 s
  top scan shift: passed in 2349 s

The top's sign-off run (``signoff run signoff/bimini_spu.toml --record -j
6``), started at 15:17 in phase 3, had reported these groups when the run was
stopped at 16:10, with no verdict (the pending rows' reasons cut):

::

  signoff 1.6d: bimini_spu (block, asap7); logs in build/signoff/bimini_spu
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 80 s
  PASS  coverage     3 of 3 items passed, 93 s
  PASS  size         2 of 2 items passed, 118 s
  PASS  structure    7 of 7 items passed, 164 s
  PASS  equiv        6 of 6 items passed, 296 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 351 s
  PASS  gatesim      24 of 24 items passed, 634 s
  PASS  crossings    7 of 7 items passed, 723 s
  PASS  mutants      2 of 2 items passed, 1156 s
  OPEN  lvs          1 of 3 items passed, 1175 s
          fail gds/cells: 6 cells differ between the GDS and the database: u_lane1 (spu_lane) is not at its place in the GDS, u_lane3 (spu_lane) is not at its place in the GDS, u_lane5 (spu_lane) is not at its place in the GDS, only the GDS has a spu_lane at 44.304 154.980 um, ...
  PASS  grid         7 of 7 items passed, 2003 s
  PASS  placement    4 of 4 items passed, 2051 s
  PASS  macros       7 of 7 items passed, 2295 s

Gatesim now passes all 24 items (build C: 24 of 25). The LVS miss is new:
the stream step read the lane's LEF by a relative path, which the DEF reader
looks for from the DEF's folder. It did not find it (``Warning: Macro not
found in LEF file: spu_lane - creating dummy macro`` in ``6_stream.log``) and
placed the three mirrored upper lanes without their height, so each stands
88.29 um too low in the GDS (a transformation ``m0 44.304,154.98`` where the
lane's outline needs ``m0 44.304,243.27``). Builds C and E passed this item
because they were given the lane's views by an absolute path. Commit 6a07405
reads the LEF by its absolute path and fails the stream unless each lane of
the DEF is drawn on its placed outline; on this run's DEF it failed with the
old path (``u_lane1 is not drawn at (44.304,154.98;176.766,243.27)``) and
passed with the fix (``8 lanes drawn where the DEF places them``). The views
of this run hold the faulty GDS too, and the GDS-based groups (routing, DRC,
LVS) are to be run again on a stream made with the fix.

Flat timing (``make flat-sta``) failed on its targets, not on its own run:

::

  flat: FAIL flat_func_SS setup WNS -80.9 ps
  flat: FAIL flat_func_FF hold WNS -36.0 ps
  flat: PASS flat_shift_SS setup WNS 4439.8 ps, TNS 0.0 ps
  flat: FAIL flat_shift_FF hold WNS -36.0 ps
  flat: FAIL abstract_func_SS setup WNS -92.1 ps
  flat: FAIL abstract_func_FF hold WNS -36.0 ps
  flat: PASS abstract_shift_SS setup WNS 4454.9 ps, TNS 0.0 ps
  flat: FAIL abstract_shift_FF hold WNS -36.0 ps

The flat netlist now reads setup 11.2 ps better than the top on the lane's
views (build C: 27 ps worse); why it differs either way was not traced. The
top's scan shift passed (``scan: PASS, 20 chains of bimini_spu shift their
patterns (184 s)``).

The build stages are content-stamped, so ``make signoff SIGNOFF_FROM=3`` on
this build at a later commit redoes only what that commit changed before
phase 3 runs: with commits b78c22e (the tree stage) and 6a07405 (the
stream), the top's build from its tree stage on, about two hours and a half.

Phase 1, the lane to GDS and its views on six threads, took 1 hour 51
minutes. The lane's sign-off run in phase 2 ended ``SIGNOFF PASS spu_lane: 27
passed``, with setup +3.1 ps and hold +6.4 ps, and wrote the same
``runs/signoff.csv`` rows as the fourth pass, figure for figure; both lane
scan chains shifted their patterns (``scan: PASS, 2 chains of spu_lane shift
their patterns (1962 s)``).

The top's build in phase 2 (``make top-gds THREADS=4 ROUTE_THREADS=10
ROUTE_END_ITER=10``, with ``LANE_THREADS=6``) ran synthesis 47 s, floorplan 7
s, power grid 454 s (342 s before the narrower halo, which adds the via
stacks), placement 415 s, tree 793 s and global route 1,746 s. Its figures
by stage, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Other
   * - placement
     - +49.6, TNS 0
     -
     -
     - 2,312 stream input buffers moved to their loads
   * - tree, before repair
     - -156.2, TNS -5,338.6
     - -108.5
     - -108.3, TNS -68,972.4
     -
   * - tree, after repair
     - +5.2, TNS 0
     - -29.3
     - -66.4, TNS -259.5
     - 372 hold buffers, RSZ-0064
   * - global route (CUGR)
     - -125.8, TNS -1,108.6
     - -11.2
     - -50.5, TNS -33,464.0
     - overflow 3,169
   * - final
     - -92.3, TNS -714.8
     - -11.8, TNS -258.3
     - -36.0, TNS -14,284.4
     - 10 router violations

The detailed route (5,789 s on 10 threads, ten iterations) counted 26,350,
7,902, 6,484, 765, 167, 53, 36, 34, 34, 10 and 10 violations: eight
``Recheck`` markers on one net at the notch corner (495.1, 153.4 um), a short of
``net8234`` to VSS on M3 at (607.1, 100.4 um) and a spacing marker of
``net5249`` to VSS on M3 at (482.9, 153.4 um). The final stage took 616 s and
the stream 60 s: the stream rule found the lane's stamps unchanged and
rebuilt nothing of the lane, which is what commit 327fc7f fixed. Phase 2
took 2 hours 46 minutes; the top's build was its longest step.

The final stage's worst setup path is the same as at global route,
``s2_axis_tvalid`` into ``u_slice2.write_index`` (-92.3 ps), then
``s1_axis_tready`` (-66.8 ps); its worst hold paths are the ring node's scan
hop (-36.0 ps at FF) and ``u_slice3.g_entry[1].data[505]`` into
``u_fifo3.credit_return`` (-27.6 ps). Its electrical report lists 368
violations, the worst the input of an output port buffer (``output4687/A``,
635 ps) and the stream input port buffers (up to 589 ps).

In phase 3 the views passed (675 s). The top's measurements failed one
target of six: the port register offset, 56.3 ps at SS and 62.6 ps at FF on
the final database (56.3 and 60.8 ps after the tree) against at most 50 ps,
at ``u_fifo3.credit_return``, the register that the floorplan holds between
the lanes of pair 3 and that the tree left at the end of a long leaf. The
channels (10.77 to 10.82 um) and the SLVT shares (the top's own cells 16.0%,
the whole block 8.6%) passed.

.. image:: pictures/bimini_spu_sixth_final.png

The whole run's final database (``flow/bimini_spu/stage_image.tcl``, supplies
hidden): the upper row of lanes (1, 3, 5) over the spine, the lower row (0,
2, 4, 6, 7) under it, the free column east of lane 5 and the notch over lane
7. The picture is drawn from the database, where the lanes stand right; the
GDS of this run had the upper lanes misplaced (see the sign-off lines).

What the global route's paths show
----------------------------------

From ``6_1_setup_paths.rpt`` and ``6_1_hold_paths.rpt`` of the whole run:

- Setup, -125.8 ps at SS: ``s2_axis_tvalid`` into ``u_slice2.write_index``.
  The port's own net, from the pin to its port buffer, carries 43.8 fF and
  reaches the buffer with 264 to 358 ps of slew (199 to 231 ps of delay);
  three hold buffers follow (113 ps), and the register is clocked at 768.4 ps
  against the 858.1 ps from which the input budget counts, 90 ps early. The
  next worst, -110.5 ps, is ``s1_axis_tready`` out of ``u_slice1.s_tready``.
- Hold, -50.5 ps at FF: the scan hop from ``u_ring_node0.scratch[15]`` to
  ``u_ring_node0.frame_address[4]``, whose clocks differ by 150 ps (299.4 and
  448.8 ps at FF after the tree). The next, -35.0 ps, is the hop from
  ``u_fifo1.m_tdata[447]`` to ``u_fifo1.slot_keep[7]`` (115 ps apart). Then
  the stream data inputs into slice 3, -24.1 ps: the entry register is
  clocked 93 ps after the reference of the input budget, and three hold
  buffers on each input do not cover it.
- The tree stage's hold repair left -67.3 ps on the ring node's hop with
  RSZ-0064 after 372 buffers; hold at FF then fell from TNS -259.5 ps to
  -33,464.0 ps between the tree's estimated wires and the global route's, on
  endpoints that the global route stage does not repair (it runs no repair:
  RSZ-0074 on CUGR's guides, fifth pass).
- Electrical (``6_1_electrical.rpt``): 200 or so pins over the 320 ps slew, the
  worst the input of an output port buffer (636 ps) and the stream input port
  buffers (up to 546 ps), and one internal net (``_28351_``, 508 ps) that no
  repair after the tree reaches.

So the port registers of the stream interfaces sit up to 93 ps on either side
of the clock that their budgets count from: the gated entry registers late,
the free-running control registers early. Neither a hold margin nor hold
buffers can mend both sides of such an input; the clock arrival at the port
registers is the next thing to change.

Long clock nets (build F)
-------------------------

A script read on the whole run's tree database, for each clock net, how far
its farthest register stands from the net's driver, and how far each
register moved between placement and the tree stage's end. No register moved
by more than 5 um except 18 clock gate copies, which the stage itself puts at
their clusters' centres; the long nets come from the tree builder itself:

::

  157.8 lane_clkdelay_12_5 (a lane clock pin's own net, expected)
  147.5 clknet_3_4_0_ring_clk, 3 registers
  135.3 clknet_4_11__leaf_clk_regs, 17 registers
  109.0 clknet_3_7_0_ring_clk, 8 registers
  104.5 clknet_4_9__leaf_clk_regs, 13 registers

The ring clock's tree has no leaf buffers at all (``CTS-0100 Leaf buffers 0``,
96 sinks, average sink wire 464 um). On placement parasitics at TT, 116 input
pins of clock nets read over 60 ps of slew, the worst 212.4 ps at
``u_resets.u_ring_sync.sync_rst_n``.

Four variants of the tree stage were run by hand, 4 threads each, from the
tree stage's script, on the placement of a build of the same commit at the
same thread count; that placement differs from the whole run's by one cell
mirrored otherwise (HPWL 0.2 um apart). Commit b78c22e keeps the third:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup at SS after repair (ps)
     - Hold at FF after repair (ps)
     - Clock pins over 60 ps at TT
   * - none (the whole run)
     - +5.2
     - -66.4, TNS -259.5
     - 116, worst 212.4 ps
   * - registers more than 40 um from their driver moved to a new buffer, up
       to 20 a buffer
     - +1.9
     - -60.4, TNS -620.0
     - 37, worst 131.3 ps
   * - the same for every clock pin, buffers too, in groups at most 40 um
       across
     - -11.3
     - -95.4, TNS -1,627.4
     - 27, worst 119.8 ps
   * - registers only, in groups at most 40 um across (kept)
     - +2.0
     - -62.3, TNS -465.8
     - 35, worst 131.4 ps
   * - the kept one, with a repeater every 40 um on the way to each group
     - -67.9, TNS -4,014.1
     - -70.3
     -

A trial of hold repair with the kit's delay cells allowed is not counted: the
stage's script was edited for the next variant while that run was reading
it, and the run stopped on a broken line after its repair.

The kept variant went on to a global route: setup -118.4 ps at SS (TNS
-300.7), hold -25.1 ps at SS and -60.7 ps at FF (TNS -28,999.4), overflow
3,200, against -125.8, -11.2, -50.5 and 3,169 without it. What it leaves over
60 ps is the wire from a net's driver to its new buffers, and one repeater of
the clock root's wire (``wire6950``, 131.4 ps), which the tree builder's own
long-wire repair placed. Clock pins were counted by a script on placement
parasitics at TT, not by the sign-off clocks group, which has not yet run on
this change.

Route repair
------------

``flow/bimini_spu/route_fix.tcl`` (``make top-route-fix``, commit 24400d5)
takes up the wires of the signal nets that the router's last markers name,
keeps every other wire, and routes those nets again on their own guides, for
up to three rounds. It was run by hand on a copy of the whole run's routed
database (4 threads, ``ROUTE_END_ITER=10``), beside phase 3. It read the ten
markers, took up the wires of three nets (``net5261``, ``net8234`` and
``net5249``) and started the router, which redid pin access over the whole
top (about 20 minutes) and then its first iteration over the whole die. At 70%
of that iteration, 27 minutes in, it counted 16 violations; it was stopped at
16:10 without a result. The stage stays a trial target, off the way to
GDS. Routing only inside windows around the markers is the next thing to try.
Its report reader was seen to fail on a report with an unknown source
(``route_fix: ... cannot read the source 'wire:clk'``) and to read a good one.

Not done in this pass
---------------------

- The top's sign-off run on the whole run's build: see above for how far
  phase 3 went before the results had to be committed.
- The clock arrival of the stream port registers, the scan hops with 115 to
  150 ps of skew, and the stream port nets' slew, traced above, are not yet
  changed.
