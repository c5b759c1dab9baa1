Top ECO stage in place, on the routed top of commit fc1eacc (sixteenth pass)
============================================================================

Every run of this record starts from the routed databases of the whole run
of commit fc1eacc (``6_route.odb`` of the base top, with 5 router violations
left, and the lanes of both revisions; runs/top_fifteenth_pass.rst), kept on
the machine. No stage before the ECO stage ran again. Stages were run by hand
with the flow's scripts and the environment that ``make`` gives them, each
into its own folder; the thread counts are given with each run.

Base top without an ECO stage
-----------------------------

The final stage (``flow/bimini_spu/final.tcl``, 4 threads) ran straight on
the routed database, so that the base top with ``scan_en`` free in the shift
mode could be signed off as a whole. ``signoff run signoff/bimini_spu.toml
--record -j 6`` (commit fe6cef7, from a clone outside the project's folder, so
its lock group did not compare the locked limits) took 5,510 s:

::

  SIGNOFF FAIL bimini_spu (not signed off): 22 passed; failed: crossings, clocks;
    open: routing, ir, lvs, slack, electrical

- crossings: ``unlisted/shift``, 4 crossings with no entry, ``rst_n`` and
  ``ring_rst_n`` into their reset synchronizers. With ``scan_en`` free the
  shift mode sees the synchronizers, which the configuration listed for the
  func mode only. Commit d60580d lists them for the shift mode too;
  ``--only crossings`` on the same top then passed 11 of 11.
- slack: setup -23.0 ps at SS (``s3_axis_tdata[261]`` into slice 3, 26
  endpoints); hold -29.5 ps at FF (386 endpoints), -25.2 ps at TT (102) and
  -12.1 ps at SS (``scan_in[4]`` into lane 0's ``scan_in[0]``, 20). The
  shift mode's items read the same; its setup items pass at SS, with the
  paths from ``scan_en`` among them.
- clocks: one register clock pin at 70.5 ps at TT
  (``u_ring_node0.g_status[2].u_status_sync.q``), which the ECO stage's clock
  net split mends.
- electrical: 109 pins over the slew limit at SS (worst 455.5 ps).
- routing and lvs: the route stage's 5 markers, three of them M3 shorts to
  the rails at x = 542.5 um, y = 99.4 to 102.1 um.
- ir: the ``tool:`` row, tried again on signoff 1.6d: 1.88% and 1.87%, the
  same reading.

Where the hold misses are
-------------------------

An ``sta`` session on that final top (SS and FF, its SPEF) grouped the 386
hold misses at FF by endpoint: 197 on lane 4's ``in_data``, 149 on lane 6's
``in_data``, and 40 elsewhere (FIFO inputs from the ``m*_axis_tready`` ports,
the ring node's ``ring_in_data`` inputs and scan hops). Lanes 4 and 6 have
their clock pins 24.5 and 14.8 ps after the mean of the top's registers at
FF, while each of those paths is a slice register and one gate. Their clock
chains are their own from the port (lane 4: 5 BUFx12 repeaters and 10 BUFx4
delay buffers, all LVT). Swapping all of both chains to SLVT in that session
took hold at FF from -29.5 ps (TNS -3,604.1 ps) to -19.8 ps (TNS -185.9 ps),
but setup at SS to -46.7 ps at lane 6's ``out_ready``: an SLVT buffer gains
about 2.8 times as much at SS as at FF.

Routing the changes into the kept wires
---------------------------------------

The ECO stage of commit e270980 routes every signal net again, which took
10,179 s on the final top of the fifteenth pass. Routing only the nets that an
ECO changes, around the kept wires, had reached about a million violations in
the router's first iteration in every earlier trial (runs/top_fourth_pass.rst,
runs/top_eleventh_pass.rst), and the cause had not been found. The trials of
this pass, each on a copy of the routed base top, with the router's report of
its first iteration:

.. list-table::
   :header-rows: 1

   * - Trial (threads)
     - Extraction in the router's session
     - Nets to route
     - Router violations
   * - two delay buffers out of lane 4's clock chain and one out of lane 6's,
       the chain nets given the guides of both (4)
     - no
     - 2
     - 2 at 40%, 13 after the first iteration
   * - the ECO stage with repair cells, guides from the cut nets and pin boxes (6)
     - yes
     - 497 (244 new cells)
     - 1,005,764 at 30%
   * - the same, with no M1 guides beyond each pin's gcell (8)
     - yes
     - 497
     - 1,005,682 at 30%
   * - flavour swaps only, with the three chain buffers out; the swapped
       cells put back on their first masters for the router (7)
     - yes
     - 2
     - 1,712,242 at 60%
   * - the first trial, after ``extract_parasitics``, ``read_spef`` and
       ``read_constraints`` (6)
     - yes
     - 2
     - 258,230 at 10%
   * - the first trial, after a ``detailed_placement`` with every cell
       locked (6)
     - no
     - 2
     - 2 at 30%

The extraction in the router's session is what the router stumbles on, not
the number of nets, their guides or the swapped masters. A database written
after an extraction carries the fault on: the final top of the first
committed form of the stage (commit c161ff7, which routed nothing and wrote
its database after extracting) streamed a GDS that lacked three M2 shapes of
the database, at unswapped flops of slices 0 and FIFOs 0 and 3, and the
sign-off lvs group failed its ``gds/wires`` item on it; that sign-off run was
stopped and its top is not used. Commit f7ed660 therefore runs every
extraction of the ECO stage in a session of its own
(``flow/bimini_spu/extract.tcl``) and writes its database before the last
one. The cause inside the extraction was not traced.

Flavour swaps
-------------

A cell's LVT, RVT and SLVT masters have the same outline and pins; their LEF
macros differ only in the threshold implant layers. A swap therefore needs no
routing, only a new GDS. The ECO stage (``flow/bimini_spu/eco.tcl``) now
mends the routed top in this order, on extracted wires at SS and FF:

1. The clock chain of each lane pin whose inputs miss hold is made faster,
   one cell at a time from the pin, by swaps to SLVT, while the setup slack
   at the lane's inputs stays above 6 ps (the paths that would fall under it
   are made faster first by SLVT swaps along them) and while the lane's
   output pins that fall under 6 ps of hold number less than half its input
   pins under the target.
2. Every setup endpoint under 5 ps has the slowest stages of its worst path
   swapped to SLVT, where hold through the cell allows.
3. Every hold endpoint under 5 ps has the cells of its worst path with the
   most setup slack swapped to RVT, where setup through the cell allows.
4. The clock net of ``u_ring_node0.g_status[2].u_status_sync.q`` gets a
   buffer for its far loads, and hold repair inserts buffers for what is left,
   with at most 0.5% more buffers.
5. The router routes the nets of new cells, and the chain nets if a delay
   buffer was taken out, into the kept wires and first guides; every swapped
   cell is put back on its first master for the router and swapped again
   after it.

Steps 1 to 3 alone (commit c161ff7, with no cell inserted and nothing
routed; 4 threads) gave, in the final stage's own timing:

.. list-table::
   :header-rows: 1

   * - Top
     - Chain cells swapped
     - Swaps in all
     - Setup at SS
     - Hold at SS
     - Hold at FF (TNS)
   * - base
     - 22 (lanes 1, 4 and 6)
     - 354
     - +3.0 ps
     - -1.3 ps
     - -18.4 ps (-74.1 ps)
   * - final
     - 46 (ring chains too)
     - 387
     - +3.0 ps
     - +3.4 ps
     - -18.3 ps (-175.9 ps)

On the base top, lane 4's chain stops at 13 of its 15 cells, where the setup slack at its
``out_ready`` would fall to 1.7 ps. The misses left are input port paths:
``m3_axis_tready`` into FIFO 3 (-18.4 ps), the other ``m*_axis_tready``
ports into their FIFOs' ``credit_return``, and ``ring_in_data[4]`` into the
ring node. Those need delay, so step 4 stays in the stage.

The ECO stage with repair cells (commit f7ed660)
------------------------------------------------

With every extraction in a session of its own, the ECO stage with steps 1 to
5 ran on the routed top of both revisions (4 threads, router 7 threads,
``ROUTE_END_ITER=20``; the final top with the final lane's views, from the
same routed base top, as ``make hash-top`` does):

.. list-table::
   :header-rows: 1

   * - Top
     - Cells added
     - Nets routed
     - Router violations, first iteration to last
     - Detailed route (s)
     - Final stage: setup at SS, hold at FF (TNS)
   * - base
     - 56
     - 121
     - 365, 25, 21, ... 4 after 14 iterations
     - 2,115
     - -2.8 ps, -26.4 ps (-67.7 ps)
   * - final
     - 155
     - 319
     - 471, 42, 23, ... 4 after 17 iterations
     - 2,271
     - -2.8 ps, -26.4 ps (-67.6 ps)

The 4 violations left are the route stage's own: the three M3 shorts to the
rails at x = 542.5 um and one M2 spacing marker at x = 500.6 um. The router
now routes the ECO's changes into the kept wires in about 35 minutes, against
10,179 s for routing every net again in the fifteenth pass.

The stage itself read hold at FF -11.1 ps after routing, the final stage
-26.4 ps, at ``u_ring_node0.frame_address[4]`` from ``ring_in_data[4]``. The
stage's SPEF reader had dropped 1,001 nodes (``STA-1652``, "pin ... not
found"): a net that shares its name with an instance reads as that
instance's pins. Those are the lane clock chains' nets and the new net of the
clock net split, whose far load, the leaf buffer ``leaf_split_417698``, now
drives that register's clock one BUFx12 and 148 um of wire later. The final stage renames such nets before
it extracts, so it saw the split's delay and the stage did not; the ECO stage
of the fifteenth pass had the same 1,001 warnings. Commit e63e208 renames
them in the ECO stage too, and names the split's net apart from its buffer.

Sign-off of the tops of commit f7ed660
--------------------------------------

Both tops' final stages ran with ``flow/bimini_spu/final.tcl`` and their GDS
with ``flow/bimini_spu/stream.py`` (4 threads). The sign-off runs ran from a
clone of commit fb69aed (which adds only the ``ECO_INSERT_CELLS`` setting to
the stage) under the project's folder, so that the lock group compared the
locked limits, with the build folder pointing at these databases.

Base top, ``signoff run signoff/bimini_spu.toml --record -j 6``, whole run,
started at 05:38 UTC and stopped at 07:10 UTC, before the work had to be
committed: by then 22 groups had reported (lock, rebuilt, design, bench, size,
coverage, structure, equiv, rtl, gatesim, crossings, mutants, placement,
grid, macros, power, parasitics, corners and drc pass; lvs, electrical and
slack are open), and constrained, exceptions, clocks, sdc, ir, routing,
levels, goals and record had not. The groups that the ECO stage can change:

::

  PASS  crossings    11 of 11 items passed
  OPEN  lvs          6 of 7 items passed        (the route stage's shorts; gds/wires passes)
  OPEN  electrical   7 of 13 items passed       (slew: 109 pins at SS, 20 at TT, 12 at FF)
  OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.002513 ns, m3_axis_tready to u_fifo3.slot_select[1]$_SDFF_PN0_/D; 1 endpoint
        fail hold/func/FF: -0.026404 ns, ring_in_data[4] to u_ring_node0.frame_address[4]$_SDFFE_PN0P_/D; 4 endpoints
        fail hold/shift/FF: the same

against 35 of 42 without the ECO stage (setup -23.0 ps, 26 endpoints; hold at
FF -29.5 ps, 386 endpoints; at TT -25.2 ps, 102; at SS -12.1 ps, 20). Hold at
TT and SS and every setup item of the shift mode pass.

The project's own checks on the base top's final database, by hand with the
make targets' arguments: ``flow/common/scan_enable.tcl`` times all 10,628 SE
pins from ``scan_en`` (setup +4,428.4 ps at SS, hold +19.4 ps at FF), and
``flow/views/write_sdc.tcl`` wrote the func and shift SDCs, which
``flow/views/check_sdc.tcl`` read back line for line. On the final top the
same checks pass (10,628 pins, +4,428.2 ps and +19.4 ps).

Final top: its whole run was stopped about 20 minutes in, beside the base top's run,
when the machine had 1 GB of memory left; it had passed its function groups,
and its frozen group passed every item but one, the pending row
``bimini_spu_hash:frozen``, which now had nothing to cover. The row is
removed. ``--only slack,clocks,electrical,lvs,routing,frozen,crossings`` ran
after it (``-j 3``) and was stopped with the base top's run, before its
clocks and routing groups reported.

The stage of commit e63e208
---------------------------

With the shared net names renamed (76 nets) and the split's net named apart,
the stage's own reading before its changes equals the final stage's (setup
-23.3 ps at SS, hold -29.5 ps at FF, TNS -3,604.1 ps), and it added 90 repair
cells, with 190 nets to route (4 threads, router 5). Its router had 623
violations after the first iteration; the run was stopped in the second, to
free memory for the two sign-off runs, so this form of the stage has no
result yet.

The final top's ``--only`` run:

::

  FAIL  frozen       4 of 5 items passed        (only the stale pending row, removed since)
  OPEN  lvs          6 of 7 items passed        (the route stage's shorts)
  PASS  crossings    11 of 11 items passed
  OPEN  electrical   7 of 13 items passed       (slew: 109 pins at SS)
  OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.002443 ns, m3_axis_tready to u_fifo3.slot_select[1]$_SDFF_PN0_/D; 1 endpoint
        fail hold/func/FF: -0.026369 ns, ring_in_data[4] to u_ring_node0.frame_address[4]$_SDFFE_PN0P_/D; 4 endpoints
        fail hold/shift/FF: the same

What was not run
----------------

No whole ``make signoff``; the stages after the detailed route ran by hand.
The base top's sign-off did not reach its clocks, ir, routing, sdc and
timing-audit groups on the ECO stage's top, so the clock pin that the clock
net split is meant to mend is not shown; the sign-off of the top without an
ECO stage covered every group. Flat timing, scan shift, four-state
simulation, the measurements and ``make views`` as a target did not run on
the tops of this pass. The stage of commit e63e208 has no result.
