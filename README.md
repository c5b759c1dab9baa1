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
([record](runs/lane_fourth_pass.rst)). The top is not. Its third pass holds the
input slices in the spine and routes globally with CUGR, which crosses the
lanes on M7, and moves output FIFO 3's slots out of the free column
([record](runs/top_third_pass.rst)); its build B is the top's first routed database and GDS. The
detailed route was stopped after four iterations with 1,500 violations, timing
on extracted parasitics is -252.4 ps of setup at SS and -34.5 ps of hold at FF,
and its first full sign-off run is listed below with its misses. RTL freeze is declared
below.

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
([record](runs/top_third_pass.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), signed-off slack | setup and hold >= 0 at every corner | lane: setup +3.1 ps (SS), hold +6.4 ps (FF); third pass +32.1 and +8.1 ps; top: setup -252.4 ps (SS), hold -12.8 ps (SS) and -34.5 ps (FF) on the routed top, from its final stage | lane, fourth and third pass; top, third pass |
| Placed timing within 50 ps of closure | WNS >= -50 ps | lane +127.3 ps; top +1.2 ps, TNS 0 (+5.4 ps on the first pass's lane views) | `make lane-place`, commit e3ca27b; `make top-place`, commit aeab5b9, on the second pass's lane views |
| Sustained rate on uniform keys, slowest lane | >= 3.0 tuples per cycle | 3.605 (top bench), 3.69 (lane bench, RTL and the routed netlist) | `signoff ... --only bench`; lane, first pass (gatesim) |
| Lane size | near 24,000 cells | 27,295 cells synthesized, 38,181 routed | lane, fourth pass |
| Top's own size | 15,000 plus the output FIFOs (about 5,000) | 24,888 cells synthesized, 31,800 placed, 43,712 after the clock tree and its 8,793 hold buffers | top, third pass |
| Lane utilization on the plan's basis | 44% at the base | 44.3% at floorplan | `make measure-lane` on the fourth pass |
| Die areas | fixed at RTL freeze | lane 11,695.07 um2 (132.462 x 88.290 um); top 167,796.92 um2 (L shape) | `doc/plan.rst`, Die areas at RTL freeze |
| Channels between lanes | <= 12 um | 10.77 to 10.82 um | `make measure-top` |
| SLVT share of cells | <= 32% at each level | lane 5.3% routed (13.1% synthesized); top 14.7% placed, 10.8% after the clock tree | `make measure-lane` on the fourth pass; top, third pass |
| Port-register clock arrival | within 5% of the period of the mean | lane 39.0 ps at SS, 24.1 ps at FF (limit 50 ps); port skew 39.0 ps in sign-off | `make measure-lane` and sign-off, lane, fourth pass |
| Scan chains | 2 per lane, 4 at the top, shift at 100 MHz | lane 2 x 3,938 flops shift clean on the routed netlist; top chains 0 to 3 (2,519 flops each) and 4 to 19 through the lanes shift clean, 0 wrong bits in 8,004 cycles | `make scan-sim-lane` on the fourth pass (1,090 s); `make scan-sim-top` on the placed top of commit aeab5b9 with the second pass's routed lane netlist (12,744 s) |
| Control outputs known after reset | no X | 46 of 46 known after each reset | `make xsim`: top RTL with the synthesized lane netlist (63 s, 20 December) |
| Static IR drop | <= 1.0% lane, <= 1.0% top | lane 0.745% on VDD, 0.915% on VSS (second pass 1.017% on VDD, first pass 65.1%); top not run | lane, fourth, second and first pass |
| DRC, LVS | no error beyond a stock block's | lane passes both | lane, every pass |
| Routing layers | lane M1-M6, top M1-M7 | lane routed on M2-M6, 0 router violations; top routed on M2-M7 with 1,500 router violations left after four iterations | lane, every pass |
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
  `make measure-lane`, `make measure-top` and `make flat-sta`.
- CI: `.ci/run` runs the model tests, lock, design, bench, mutants and
  coverage of both levels, the lane through a quick global placement with its
  floorplan check, and the early sign-off of both levels. It passed every step
  on a clean clone of commit dedd0df in 15.5 minutes on 8 threads.

### RTL freeze

RTL freeze is declared at commit e3ca27b, the RTL with the pass-aligned apply.
The lane was taken to GDS on it. Every later RTL change names its reason in
its commit message: a report, a review finding or a failing test.

Open (each sign-off miss has its row in `signoff/pending`):

- The lane's hold slack at FF, +6.4 ps, is short of the 10 ps that the plan
  keeps for flat timing at the top, and its setup slack at SS is +3.1 ps, on
  the unregistered `out_ready` into the output register
  ([record](runs/lane_fourth_pass.rst)).
- The top (third pass, build B; [record](runs/top_third_pass.rst)):
  - its detailed route stopped after four iterations with 1,500 violations,
    1,211 of them in the east spine under the notch floor, where FIFO 3's
    slots, pair 3's haul register and slice 3 stand;
  - timing on the final stage's parasitics: setup -252.4 ps at SS on paths
    into lane 7, whose clock pin arrives 110.9 ps after its target; hold
    -12.8 ps at SS and -34.5 ps at FF on slice 3 into lane 7 and the `s3_axis`
    inputs. The flow has no post-route ECO stage yet;
  - port registers' clock arrival: `make measure-top` reads 61.6 ps (SS) and
    59.7 ps (FF) from the mean after the tree, 94.2 ps and 91.2 ps on the final
    database (limit 50 ps);
  - FastRoute counts M7 over the lanes as blocked (why was not found), so the
    top is routed globally with CUGR, without repair on its parasitics
    (`RSZ-0074`);
  - its first sign-off run was stopped after 41 minutes to land within the
    session: design, bench, coverage, size, mutants, structure, equiv and rtl
    pass; gatesim fails (below) and LVS traces 34 shorts, VDD to VSS among
    them, from the router's violations; the other groups had not reported;
  - build B was made in a separate work tree of commit 8e79843 with the lane's
    build linked in, with THREADS=4 for the stages up to global route and 14
    threads for the router; its sign-off run there found no lock folder, so
    `lock` was not compared on it;
  - not run on the routed top: its abstract views and `make views`, flat timing
    on its parasitics (`make flat-sta`), the scan shift simulation
    (`make scan-sim-top`, 12,744 s on the placed top) and IR drop outside the
    sign-off run.
- Flat timing (`make flat-sta` in its development mode) on a placed top with
  the outputs still on the notch floor, estimated wires and ideal clocks, shows
  -89.3 ps at SS on the path from a lane's `out_valid` through the output
  merge's grant to the lane's `out_ready` and its 512-bit output register,
  which the top's timing on the lane views does not show. The lane's
  `out_ready` is the one lane port not registered at its pin.
- Top gatesim, on the synthesized and on the routed netlist, stops in its
  first cycle on a lane assertion (`fill_pointers.sv:164`), because the top's
  reset registers power up at 1 in gatesim's random start and the lanes leave
  reset for a cycle. The fix is an RTL change at the top's reset distribution,
  not yet made.
- The top scan shift simulation passes on the placed top (20 chains, 12,744 s
  in Icarus), but has not run on a routed top. Its failing run on a cut chain
  was stopped at 356 wrong bits, before its verdict.
- `make signoff`, the whole rebuild from a clean checkout, has not been run as
  one command; its steps have run one by one.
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
| `make top-place`, `make top-gds` | The top through placement, and on to GDS; `ROUTE_THREADS` and `ROUTE_END_ITER` set the detailed router's threads and iterations (the third pass used 14 and 3) |
| `make views` | The hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC (not yet run on the routed top) |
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
