# Bimini-SPU

Bimini-SPU is the tuple partitioning unit of an analytics accelerator. It splits
streams of 64-bit key and row-ID tuples into 16 partitions per pass, from four
512-bit AXI4-Stream inputs to four 512-bit AXI4-Stream outputs, through eight
identical lanes (`spu_lane`) and a top level (`bimini_spu`), in ASAP7 at
1.0 GHz. Each lane sorts batches of four tuples stably by a radix field of the
key in a bitonic network and writes each run into its partition's line buffer,
eight `fakeregfile_128x64` macros. A byte-wide ring carries the configuration.

![Routed lane](runs/pictures/spu_lane_routed.png)

The routed lane, 132.5 x 88.3 um: the eight line-buffer macros along the south
edge in mirrored pairs, and the 813 ports on the north edge.

**The design is not signed off.** The lane is: its fourth pass, on the flow of
commit 09ac294, is `SIGNOFF PASS spu_lane: 27 passed`
([record](runs/lane_fourth_pass.rst)), and the whole run of `make signoff` on
a clean clone of commit b11bdc6 rebuilt it and passed it again with the same
figures. The top is not. Its fourth pass ([record](runs/top_fourth_pass.rst)),
build C on the flow of commit 23fa411, is routed to GDS with 34 router
violations, -179.6 ps of setup at SS and -30.7 ps of hold at FF, and every
sign-off group has now run on it. Its fifth pass
([record](runs/top_fifth_pass.rst)) traced the IR-drop and setup misses and
fixed both causes (commits caba3f1 and 86903c0): build E, the top of commit
86903c0 on the same lane views, routes with 3 router violations and reads
-36.5 ps of setup at SS and -41.9 ps of hold at FF on its final stage. Its
sixth pass ([record](runs/top_sixth_pass.rst)) was the whole run of `make
signoff` on a clean clone of commit 327fc7f, which found the mirrored lanes
misplaced in the top's GDS (fixed in commit 6a07405) and long clock leaves
(commit b78c22e). Its seventh pass ([record](runs/top_seventh_pass.rst)) is
the first whole run that ended: `make signoff SIGNOFF_FROM=2` resumed that
run's build at commit c78a98f, rebuilt the top from its tree stage to GDS
(setup -53.3 ps at SS, hold -55.7 ps at FF, 4 router violations) and ran every
step of phase 3. The lane signed off again; the top's sign-off run ended
`SIGNOFF FAIL bimini_spu`, with 22 groups passed and routing, IR drop, LVS,
slack, clocks and electrical open on their rows in `signoff/pending` (levels
and record failed only on stale pending rows, now removed). Its eighth pass
([record](runs/top_eighth_pass.rst)) rebuilt the top from its floorplan on the
flow of commit dded02d, which routes the stream port nets straight, gives hold
repair an allowance for them, moves far clock sinks to copies of their driver,
pads short scan hops and runs the router up to 20 iterations. It routed with 0
violations, the routing and LVS groups pass, and the final stage reads setup -52.6 ps at SS and
hold -21.7 ps at FF (219 endpoints miss hold at FF, against 2,240 in the
seventh pass). It was judged by the sign-off groups that these changes touch
(`--only`) and the project's own checks; it is not a whole run of `make
signoff`. Commit ba99495, after it, brings late port registers to the mean
clock arrival: a build of it to GDS reads a port register offset of 43.9 ps at
SS and 33.3 ps at FF on its final database (the project's measurement; the
sign-off groups did not run on it), setup -20.9 ps at SS and hold -26.5 ps at
FF. Commit e403760 removes tree buffers left without sinks, measured at the
tree stage only. Commit 7c7af68 adds narrow supply straps over each lane's
centre line, where the IR analysis charges a lane's current: on the seventh
pass's routed top with them the IR group passes, 0.94% on VDD and 0.71% on VSS
([record](runs/top_ir_grid.rst)); no top has been routed with them yet. RTL
freeze is declared below.

## Targets and results

Figures come from the runs named in `runs/index.rst`. "Lane, first pass" is
the lane of commit e3ca27b taken to GDS and judged by `signoff run
signoff/spu_lane.toml` ([record](runs/lane_first_full_pass.rst)); "lane,
second pass" is the same RTL on the flow of commit b6515fc
([record](runs/lane_second_pass.rst)); "lane, third pass" is the same RTL on
the flow of commit c3d19b1, with macro straps, moved leaf buffers and wider
repair margins ([record](runs/lane_third_pass.rst)); "lane, fourth pass" is the
same RTL on the flow of commit 09ac294, with the supply pins on M6 only and
stray flops handed to a leaf, built on 6 threads (`make lane-final
lane-abstract THREADS=6`) ([record](runs/lane_fourth_pass.rst)).
`runs/signoff.csv` holds the fourth pass's figures, written by `signoff run
--record`. "Top, second pass" is the top's clock tree on the flow of commit
21696ff ([record](runs/top_second_pass.rst)); "top, third pass" is build B of
the flow of commit 322fe9f, on the fourth pass's lane views
([record](runs/top_third_pass.rst)); "top, fourth pass" is build C of the flow
of commit 23fa411 on the same lane views, made with `make top-gds THREADS=4
ROUTE_THREADS=10 ROUTE_END_ITER=10` ([record](runs/top_fourth_pass.rst)).
"Top, sixth pass" and "top, seventh pass" are the whole runs of `make signoff`
on commits 327fc7f and c78a98f ([record](runs/top_sixth_pass.rst),
[record](runs/top_seventh_pass.rst)); `runs/signoff.csv` holds the top's
figures from the seventh. "Top, eighth pass" is the top rebuilt from its
floorplan on the flow of commit dded02d with `make top-gds THREADS=4
ROUTE_THREADS=10 ROUTE_END_ITER=20`, on the seventh pass's lane, judged by
`signoff run ... --only slack,clocks,electrical,routing,lvs,drc,gatesim,parasitics,corners`
and the project's own checks ([record](runs/top_eighth_pass.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), signed-off slack | setup and hold >= 0 at every corner | lane: setup +3.1 ps (SS), hold +6.4 ps (FF); top: setup -179.6 ps (SS), hold -9.4 ps (SS) and -30.7 ps (FF) on the routed top from its final stage (third pass -252.4, -12.8 and -34.5 ps); flat across both levels -206.6 ps (SS) and -37.3 ps (FF); whole run of commit 327fc7f: top -92.3 ps (SS), -11.8 ps (SS hold) and -36.0 ps (FF) from its final stage, flat -80.9 ps (SS) and -36.0 ps (FF); whole run of commit c78a98f: top -53.3 ps (SS), -28.0 ps (SS hold) and -55.7 ps (FF), flat -47.1 ps (SS) and -55.7 ps (FF); eighth pass: top -52.6 ps (SS), -6.0 ps (SS hold) and -21.7 ps (FF) in its sign-off slack group, flat -55.1 ps (SS) and -27.4 ps (FF) | lane, fourth pass; top, fourth pass; `make flat-sta` on build C; top, sixth and seventh passes (whole runs); top, eighth pass |
| Placed timing within 50 ps of closure | WNS >= -50 ps | lane +127.3 ps; top +1.6 ps, TNS 0 (+1.2 ps on commit aeab5b9) | `make lane-place`, commit e3ca27b; top, fourth pass (`make top-place`) |
| Sustained rate on uniform keys, slowest lane | >= 3.0 tuples per cycle | 3.605 (top bench), 3.69 (lane bench, RTL and the routed netlist) | `signoff ... --only bench`; lane, first pass (gatesim) |
| Lane size | near 24,000 cells | 27,295 cells synthesized, 38,181 routed | lane, fourth pass |
| Top's own size | 15,000 plus the output FIFOs (about 5,000) | 25,503 cells synthesized, 32,435 placed, 45,675 routed with 5,692 hold buffers | top, fourth pass (`make measure-top`) |
| Lane utilization on the plan's basis | 44% at the base | 44.3% at floorplan | `make measure-lane` on the fourth pass |
| Die areas | fixed at RTL freeze | lane 11,695.07 um2 (132.462 x 88.290 um); top 167,796.92 um2 (L shape) | `doc/plan.rst`, Die areas at RTL freeze |
| Channels between lanes | <= 12 um | 10.77 to 10.82 um | `make measure-top` |
| SLVT share of cells | <= 32% at each level | lane 5.3% routed (13.1% synthesized); top's own cells 13.7% placed, 9.9% routed; whole block 5.9%; whole runs of commits 327fc7f and c78a98f: top's own cells 16.0% placed, 11.3% routed (c78a98f), whole block 8.6% and 6.1%; eighth pass: 16.3% and 10.1%, whole block 8.7% and 6.0% | `make measure-lane` on the fourth pass; `make measure-top` on the top's fourth, sixth, seventh and eighth passes |
| Port-register clock arrival | within 5% of the period of the mean | lane 39.0 ps at SS, 24.1 ps at FF (limit 50 ps); top 42.5 ps at SS and 46.4 ps at FF on the routed top (third pass 94.2 and 91.2 ps); whole run of commit 327fc7f: 56.3 ps at SS and 62.6 ps at FF, missed, at `u_fifo3.credit_return`; whole run of commit c78a98f: 88.2 ps at SS and 73.0 ps at FF, missed, there too; eighth pass: 106.7 ps at SS and 100.4 ps at FF on the final database, missed, there too; the tree stage of commit e403760 on the eighth pass's placement: 37.9 ps at SS and 27.9 ps at FF; the build of commit ba99495 to GDS: 43.9 ps at SS and 33.3 ps at FF on its final database, met | `make measure-lane` and sign-off, lane, fourth pass; `make measure-top`, top, fourth, sixth, seventh and eighth passes; `scripts/measure_clocks.tcl` on that tree |
| Scan chains | 2 per lane, 4 at the top, shift at 100 MHz | lane 2 x 3,938 flops shift clean on the routed netlist; top chains 0 to 3 (2,519 flops each) and 4 to 19 through the lanes shift clean on the routed top, with each lane simulated as shift registers of its traced chains; again on the eighth pass, with its scan pad buffers | `make scan-sim-lane` on the lane's fourth pass (1,090 s); `make scan-sim-top` on the top's fourth pass (1,261 s) and eighth pass (Verilator, 153 s of simulation) |
| Control outputs known after reset | no X | 46 of 46 known after each reset | `make xsim`: top RTL with the synthesized lane netlist (63 s, 20 December) |
| Static IR drop | <= 1.0% lane, <= 1.0% top | lane 0.745% on VDD, 0.915% on VSS (second pass 1.017% on VDD, first pass 65.1%); top 0.67% on VDD, 21.6% on VSS, on the spine's first and last rows; whole run of commit c78a98f, with the narrower grid halo: 1.88% on VDD and 1.87% on VSS, inside lanes 6 and 3; its routed top with the lane centre straps of commit 7c7af68: 0.94% on VDD and 0.71% on VSS, inside lane 3 | lane, fourth, second and first pass; top, fourth and seventh passes (sign-off runs); top IR grid record (`--only ir`) |
| DRC, LVS | no error beyond a stock block's | lane passes both; top: DRC passes on 396 windows, LVS traces 2 shorts (third pass 76 DRC markers, 34 shorts); whole run of commit c78a98f: DRC passes, LVS traces 2 shorts, VDD and VSS each to signal nets; eighth pass: DRC and LVS pass | lane, every pass; top, fourth, seventh and eighth passes (sign-off runs) |
| Routing layers | lane M1-M6, top M1-M7 | lane routed on M2-M6, 0 router violations; top routed on M2-M7 with 34 router violations left after ten iterations (third pass 1,500 after four; whole runs of commits 327fc7f 10 and c78a98f 4); eighth pass 0, after iteration 14 of 20 | lane, every pass; top, fourth, sixth, seventh and eighth passes |
| Mutants | 26 of 30 and 14 of 20 | lane 27 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | `signoff ... --only mutants` |
| Coverage | 90% of lines and branches | lane 99.3% lines, 98.9% branches; top 99.5% and 98.9% | lane, first pass; `signoff ... --only coverage,mutants` on commit fbebc92 |

## What is closed and what is open

Closed:

- Specification, interface, review tables (R1 to R14) and integration notes in
  `doc/`. The second review's four cases are answered in
  `doc/design_review.rst`: the pass-aligned apply (R11) and the output pins on
  the north edge (R12) were fixed in the design; the apply during a core reset
  (R13) and the ready handshakes (R14) were already handled and now have
  directed tests.
- Reference model and scheduler model, with their tests in CI.
- RTL of both levels at full size. Both testbenches pass every run (lane 12,
  top 12), with coverage and mutants passing at both levels, and
  `make sim-faults` shows five planted bench faults caught.
- The lane's full back end: clock tree, global and detailed route, fill,
  extraction, GDS, and abstract views written one corner a session. Its fourth
  pass signs off (`SIGNOFF PASS spu_lane: 27 passed`), and `make
  measure-lane` passes 7 of 7 steps on it.
- The project's own checks, each with a `-bad` target that fails on a damaged
  input: `make scan-sim-lane`, `make scan-sim-top`, `make xsim`,
  `make measure-lane`, `make measure-top` and `make flat-sta`. On the top's
  fourth pass (build C): gatesim passes on the synthesized and the routed
  netlist, `make measure-top` passes 6 of 6 steps, and the top scan shift
  passes on the routed netlist. On the whole run of commit 327fc7f gatesim
  (24 of 24 items) and the top scan shift (20 chains) pass again;
  `make measure-top` misses the port register offset there (see below). On
  the whole run of commit c78a98f gatesim (24 of 24) and the top scan shift
  (20 chains) pass again.
- CI: `.ci/run` runs the model tests, lock, design, bench, mutants and
  coverage of both levels, the lane through a quick global placement with its
  floorplan check, and the early sign-off of both levels. It passed every step
  on a clean clone of commit a6047a6 in 20 minutes on 8 threads (`ci: 6
  passed, 0 failed`), with nothing else running (e304b77: 17 minutes;
  24400d5: 21 minutes, beside a whole run's phase 3).

### RTL freeze

RTL freeze is declared at commit e3ca27b, the RTL with the pass-aligned apply.
The lane was taken to GDS on it. Every later RTL change names its reason in
its commit message: a report, a review finding or a failing test. Two
changes since, neither in a lane file: commit 9bb42c3 clears the top's reset
distribution registers at once from their synchronizers, for the failing
gatesim; commit 86903c0, for build C's setup report, drives each lane's
`out_ready` from a register in the output merge and lets the output FIFOs'
slot clock gates ignore TREADY.

Open (each sign-off miss has its row in `signoff/pending`):

- The lane's hold slack at FF, +6.4 ps, is short of the 10 ps that the plan
  keeps for flat timing at the top, and its setup slack at SS is +3.1 ps, on
  the unregistered `out_ready` into the output register
  ([record](runs/lane_fourth_pass.rst)).
- The top (fourth pass, build C; [record](runs/top_fourth_pass.rst), and the
  last groups in [the fifth pass](runs/top_fifth_pass.rst)):
  - its detailed route ended its ten iterations with 34 violations (24
    shorts), and LVS traces 2 shorts, VDD and VSS each to signal nets;
  - timing on the final stage's parasitics: setup -179.6 ps at SS, from lane
    7's `out_valid` through the output merge's grant to lane 6's `out_ready`;
    hold -30.7 ps at FF on the `s3_axis` inputs into slice 3;
  - its sign-off: lock, design, bench, coverage, size, structure, equiv, rtl,
    gatesim, mutants, crossings, placement, grid, macros, power, DRC (396
    windows), parasitics, corners, exceptions, constrained and sdc pass; LVS
    (2 shorts), routing (24 shorts and 10 spacing markers, on M2 and M3
    against the supply via stacks), electrical (296 pins over the slew limit
    at SS, the worst on stream input wires), slack, IR drop (VSS 21.6% on the
    spine's first and last rows) and clocks (32 clock pins over the 60 ps slew
    at TT, on a few long leaves) miss; levels failed because build C links
    the lane's build from another work tree; goals and record need a whole
    run with `--record`, which has not finished on the top.
- The top's fifth pass ([record](runs/top_fifth_pass.rst)):
  - the VSS drop came from the lanes' grid halo, which removed the via stacks
    of the rails on the spine's edge rows over every lane; commit caba3f1
    narrows it (93 stacks on the row at 153.9 um where there were 18);
  - commit 86903c0 (RTL, after freeze) takes the merge's grant off the
    lane-to-lane paths. Build E, the top of that commit on the same lane
    views, reads setup +49.6 ps at placement (C +1.6), -56.4 ps at global
    route (C -103.8), and -36.5 ps at SS on its final stage (C -179.6), with 3
    router violations left (C 34) and hold -41.9 ps at FF (C -30.7). Its worst
    setup paths are now the `s3_axis` inputs, and its worst hold paths a ring
    node shift path with 150 ps of clock skew and slice 3's registers into
    lane 7's input pins;
  - the ECO stage (`make top-eco`) trims the lane clock pins and repairs
    setup and hold on extracted wires (hold -34.5 to +5.0 ps on build B), but
    routing the changes into the kept route did not converge in three trials,
    so it is not on the way to GDS; repair on CUGR's global-route parasitics
    stops on RSZ-0074 (`repair_design`) or does not finish its first pass in
    41 minutes (`repair_timing -hold`);
  - flat timing across both levels reads setup 17 to 48 ps worse at the lane
    pins than the top does on the lane's Liberty views (-206.6 against
    -179.6 ps on build C); the cause was not traced;
  - FastRoute counts M7 over the lanes as blocked (why was not found), so the
    top is routed globally with CUGR;
  - builds C and E were made in separate work trees with the lane's build
    linked in, beside other runs.
- The third pass's build B ([record](runs/top_third_pass.rst)) went through the
  whole sign-off run: 28 groups reported before the kernel killed the run out
  of memory while it read the IR-drop results.
- `make signoff`, the whole run, ended for the first time on commit c78a98f
  ([record](runs/top_seventh_pass.rst)), as a resumed run: phase 1 (the lane
  to GDS and its views, 6,636 s) ran on a clean clone of commit 327fc7f
  ([record](runs/top_sixth_pass.rst)), whose lane inputs commit c78a98f does
  not change, and `make signoff SIGNOFF_FROM=2` at commit c78a98f then ran
  phase 2 (the top rebuilt from its tree stage to GDS, 7,250 s, with the
  lane's sign-off, `SIGNOFF PASS spu_lane: 27 passed`, its scan shift, its
  measurements and the four-state simulation beside it) and phase 3
  (10,571 s: the views and the top's scan shift passed; the top's
  measurements, flat timing and sign-off run failed on the misses in
  `signoff/pending`). A whole run from a clean checkout takes about 7 hours
  32 minutes (phases 1 and 2, 6,636 s and 9,935 s, in the sixth pass, phase 3
  10,571 s here), more than one working window; `make signoff
  SIGNOFF_FROM=2` or `3` resumes one on a build whose earlier phases have
  run, redoing only the stages that later commits changed.
- The top's misses on the whole run of commit c78a98f
  ([record](runs/top_seventh_pass.rst)):
  - the stream input port nets: 141 of the 2,312 are detoured at global route
    instead of running straight up M7 over their lane (cause not found), which
    gives the final stage's setup misses on the inputs (-53.3 ps) and its slew
    misses at the input port buffers (386 pins at SS, up to 648.8 ps); and
    the placement estimate puts about twice the extracted capacitance on the
    straight ones, so hold repair after the tree leaves the input paths about
    30 ps short at FF (2,240 endpoints miss hold at FF in this run's sign-off;
    on the sixth pass's database 1,868 of its 2,092 were these inputs). A hold
    allowance for the inputs fixed most of them at global route in a trial,
    but costs setup on the detoured nets, and waits for straight ones;
  - the leaf buffers of commit b78c22e come after the tree builder's
    balancing: the clk registers' spread at SS grew from 109.3 to 142.0 ps,
    the port register offset from 56.3 to 88.2 ps, and scan hops with up to
    132 ps of skew miss hold by up to 55.7 ps at FF;
  - the detailed route leaves 4 violations, 3 of them shorts to the supplies
    in the corner of the free column, which LVS traces as 2 shorts;
  - static IR drop reads 1.88% on VDD and 1.87% on VSS against 1.0%, now at
    points inside lanes 6 and 3; the spine's edge rows (21.6% on build C) no
    longer lead, after commit caba3f1. The analysis charges each lane's
    current to the middle of its M6 supply pins, and nearly all of the 13 mV
    is lane pin between the nearest M7 strap and that point; with the lane
    centre straps of commit 7c7af68 the IR group reads 0.94% and 0.71% on the
    same routed top, and its pending row is removed
    ([record](runs/top_ir_grid.rst));
  - the clocks group passes its clock slew items (32 pins over on build C)
    and fails port skew (88.2 ps at SS against 50 ps, 22 port registers
    over); DRC, power, parasitics, corners, exceptions, constraints, gatesim,
    crossings and the other pre-layout groups pass;
  - commit 9d2f39d moves the stream TREADY output buffers over their pins
    (setup +77 to +108 ps after the tree in a trial); no whole run has
    measured it yet.
- The top's eighth pass ([record](runs/top_eighth_pass.rst)), the flow of
  commit dded02d from the floorplan, judged by nine sign-off groups with
  `--only` and the own checks:
  - no stream port net is detoured any more (146 inputs and 7 outputs more
    than 10 um longer than their pin-to-buffer distance in the seventh pass),
    and the router ends with 0 violations after 15 iterations; LVS, DRC,
    gatesim, parasitics and corners pass, and the top scan shift passes;
  - slack: setup -52.6 ps at SS (23 endpoints), from lane 7's `out_last`
    into a clock gate copy's enable; hold -21.7 ps at FF (219 endpoints, from
    2,240), -8.8 ps at TT and -6.0 ps at SS, on the TREADY inputs, FIFO 1's
    scan hops and one scan input port; the TREADY output setup item passes
    (commit 9d2f39d);
  - electrical: 256 pins over the slew limit at SS (from 386), 221 of them
    AO22 inputs that lane 7's `out_data` pins drive over about 200 um of wire
    without a buffer;
  - the port register offset reads 106.7 ps at SS and 100.4 ps at FF on the
    final database; a build of commit ba99495 reads 43.9 and 33.3 ps on its
    final database, which meets the 50 ps target, with setup -20.9 ps at SS
    and hold -26.5 ps at FF (TNS -3,075.7 ps) on its final stage;
  - flat timing failed every session on two tree buffers left without sinks,
    which commit e403760 removes; its figures are -55.1 ps of setup at SS and
    -27.4 ps of hold at FF;
  - clocks: port skew 106.7 ps at SS, 102.5 ps at TT and 100.4 ps at FF at
    `u_fifo3.credit_return` (14 port registers over 50 ps), and one clock pin
    at 69.9 ps of slew at TT;
  - the routing group passes every item, and its pending row is removed with
    LVS's; IR drop was not measured again (the grid did not change).
- A second apply captured while one lane of a pair is held back before its
  marked pass can split that pass between two fields; the specification
  states this and the software rule that avoids it (R11).
- Mutants that survive: at the lane a reset value that no output reads
  (`report_valid`), a clock gate held open on idle macro pins, and a younger
  batch retiring a cycle later; at the top pointers rounded to other buffer
  lines, a haul clock gate held open, the ring reset synchronizer's first flop,
  and empty half beats that the top already drops. They stay listed until the
  specification gives a rule to test.
- A sequential key pattern (ID = row mod 16) puts a whole batch on one macro
  and halves the lane's rate; only uniform keys are specified.

## Using the repository

You need the tools of this machine's image on the PATH: `signoff` (the
project's sign-off command, which the project needs and does not provide),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. The ASAP7 platform is read in place from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, lock, design, bench, mutants and coverage of both levels, the lane through a quick global placement with its floorplan check, and the early sign-off of both levels |
| `make model` | The scheduler model for BATCH 4, 8 and 16, and the model tests |
| `make sim`, `make sim-faults` | Both testbenches, every run; and the runs with a planted fault, which must fail |
| `make cases` | Regenerates the testbench vectors in `tests/cases` from the model |
| `make lane-final lane-abstract` | The lane to GDS and its abstract views, a database per stage under `build/spu_lane` |
| `make top-place`, `make top-gds` | The top through placement, and on to GDS; `ROUTE_THREADS` and `ROUTE_END_ITER` set the detailed router's threads and iterations (the fourth pass used 10 and 10) |
| `make top-eco` | A trial ECO stage on the top's routed database, off the way to GDS (see the top's fourth pass) |
| `make views` | The hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC (`make top-views` wrote the top's 11 on the top's fourth pass) |
| `make lane-check`, `make top-check` | The floorplan and scan targets on the placed databases |
| `make signoff` | Every level from the checkout to GDS, the sign-off command on each, and the project's own checks, with a summary of each step's time |

`.ci/run` installs what CI needs and calls `make ci`. Set `THREADS` to pin the
thread count of the flow (CI uses 8).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, streams, ring and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
