# Bimini-SPU

Bimini-SPU is the tuple partitioning unit of an analytics accelerator. It splits
streams of 64-bit key and row-ID tuples into 16 partitions per pass, from four
512-bit AXI4-Stream inputs to four 512-bit AXI4-Stream outputs, through eight
identical lanes (`spu_lane`) and a top level (`bimini_spu`), in ASAP7 at
1.0 GHz. Each lane sorts batches of four tuples stably by a radix field of the
key in a bitonic network and writes each run into its partition's line buffer,
eight `fakeregfile_128x64` macros. A byte-wide ring carries the configuration.

![Placed lane](runs/pictures/spu_lane_place.png)

The placed lane, 132.5 x 88.3 um: the eight line-buffer macros along the south
edge in mirrored pairs, and the 812 ports on the north edge.

## Targets and results

Figures come from the runs named in `runs/index.rst`, at the commit given there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), placed timing within 50 ps of 1.0 GHz | WNS >= -50 ps | lane +125.9 ps; top +8.7 ps, TNS 0 | lane: `make lane-place`, commit 06f8e83 ([record](runs/lane_place_batch4.rst)); top: `make top-place` of 03:31 on the flow of commit f4dcd56 ([record](runs/top_place_first.rst)) |
| Sustained rate on uniform keys, slowest lane | >= 3.0 tuples per cycle | 3.605 (top bench), 3.690 (lane bench), 3.69 (model) | `signoff ... --only bench`, commit 9a2ca08; `make model` |
| Lane size | near 24,000 cells, BATCH 4, 8 or 16 | 27,129 cells at BATCH 4 (46,683 at BATCH 8) | `make lane-synth`, commit 06f8e83 ([record](runs/lane_batch8_synthesis.rst)) |
| Top's own size | 15,000 plus the output FIFOs (about 5,000) | 33,620 cells, 15,310 of them flops | `make top-synth`, commit b1e8c81 |
| Lane utilization on the plan's basis | 44% at the base | 44.0% at floorplan, 50.1% placed | `make lane-floorplan`, `make lane-place`, commit 06f8e83 |
| Lane outline, 3:2 | from 44% | 132.462 x 88.290 um | `make lane-outline` |
| Top outline, L shape, notch a third by 40% | about 700 x 250 um | 750.870 x 257.850 um, notch 250.29 x 103.14 um | `make top-floorplan` |
| Channels between lanes | <= 12 um | 10.77 to 10.82 um | `make top-floorplan` |
| SLVT share of cells | <= 32% | lane 8.5% placed; top 7.2% placed | placement runs above |
| Scan chains | 2 per lane, 4 at the top | lane 2 x 3,936 flops with 2 lockup latches; top 4 chains | placement runs above |
| Fill-pointer update | one cycle | back-to-back batches to one partition sustain a half beat every cycle; RTL assertion | lane bench run `backtoback` |
| Static IR drop | <= 1.0% lane, <= 1.0% top | not run | |
| Routing layers | lane M1-M6, top M1-M7 | lane routed on M2-M6, no overflow, 0 violations left by the router; top not routed | `make lane-route`, flow of commit b1e8c81 |
| Mutants | 26 of 30 and 14 of 20 | lane 27 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | `signoff ... --only mutants`, commit 9a2ca08 |
| Coverage | 90% of lines and branches | passed at both levels | `signoff ... --only coverage`, commits 3041681 (lane) and a3fd237 (top) |


## What is closed and what is open

The design is not signed off. No level has had a whole `signoff run`, and only
SIGNOFF PASS counts.

Closed:

- Specification, interface, review table and integration notes in `doc/`.
- Reference model and scheduler model, with their tests in CI.
- RTL of both levels at full size, BATCH 4 (set from the trial synthesis).
- Both testbenches pass every run, with coverage and mutants passing at both
  levels (`signoff run --only lock,design,bench,mutants,coverage`).
- Both levels are placed on their designed floorplans with setup timing met
  at SS: lane +125.9 ps, top +8.7 ps.
- Early sign-off (lock, sdc, constrained, exceptions, taps) passes on the
  placed lane, and on the top's synthesized netlist and placed database.
- CI: `.ci/run` passed every step on a clean clone of commit 674eda6 in 17.3
  minutes on 8 threads. An earlier run had failed on the top's early
  exceptions ([record](runs/ci_first_dry_run.rst)).

Open:

- The lane leaves `scan_en` unbuffered (7,900 loads), so the top's nets to
  each lane's `scan_en` pin miss slew and capacitance by far. Functional
  timing is not affected, but the electrical check will fail at both levels
  until the lane buffers it. The TREADY paths into the output FIFOs meet
  timing with little margin ([record](runs/top_place_first.rst)).
- Top size: 33,620 cells of its own against the plan's 20,000. The output FIFOs
  and input slices hold 15,310 flops. One haul stage instead of two for pairs
  0 and 1 would save about 4,000 cells.
- Clock trees, routing, GDS and the whole sign-off: the lane has its clock
  tree (SS setup WNS +0.4 ps, hold -0.8 ps after repair at global route) and
  is routed with no overflow and no violation left by the router. Its fill,
  GDS and sign-off run, and everything after placement at the top, are not
  done.
- IR drop, flat timing across the levels, the scan shift simulation and the
  four-state simulation have not been run.
- Six mutants survive. Each changes nothing that the interface constrains:
  a reset value that no output reads (lane `report_valid`), a clock gate held
  open on idle macro pins, a younger batch retiring one cycle later, pointers
  rounded to other buffer lines, the ring reset synchronizer's first flop
  (no release latency is specified), and empty half beats that the top already
  drops. They stay listed here until the specification gives a rule to test.
- The lane's `out_ready` is not registered next to its pin. It steers the
  512-bit output register, and the lane's abstract asks for it 443 ps before
  the clock, which is the top's worst path (+8.7 ps).
- One reset root register at the top drives the reset registers of every unit
  and lane across the die in one cycle (+20.6 ps).
- The scan stitch collects only `SDFHx1` flops, so flops that were sized up
  before the stitch can be left off the chains (19 in one top run). No scan
  shift simulation has run to show it.
- The top's global placement is not timing driven (it stopped with RSZ-2008
  on the real outline). In the shift mode, check_setup on the placed top
  reports about 23,300 unconstrained endpoints behind clock gates held open.
- A sequential key pattern (ID = row mod 16) puts a whole batch on one macro
  and halves the lane's rate; only uniform keys are specified.


## Using the repository

You need the tools of this machine's image on the PATH: `signoff` (the
project's sign-off command, which the project needs and does not provide),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. The ASAP7 platform is read in place from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, lock, design, bench and mutants of both levels, the lane through a quick global placement with its floorplan check, and the early sign-off of both levels |
| `make model` | The scheduler model for BATCH 4, 8 and 16, and the model tests |
| `make sim` | Both testbenches, every run |
| `make cases` | Regenerates the testbench vectors in `tests/cases` from the model |
| `make lane-place`, `make top-place` | Each level through placement, a database per stage under `build/` |
| `make lane-check`, `make top-check` | The floorplan and scan targets on the placed databases |

`.ci/run` installs what CI needs and calls `make ci`. Set `THREADS` to pin the
thread count of the flow (CI uses 8).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, streams, ring and registers
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
