# Bimini-SPU

Bimini-SPU is the tuple partitioning unit of an analytics accelerator, in ASAP7
at 1.0 GHz. It splits 64-bit key and row-ID tuples into 16 partitions per pass,
from four 512-bit AXI4-Stream inputs to four 512-bit AXI4-Stream outputs.
Eight copies of the hardened lane `spu_lane` sort batches of four tuples by a
radix field of the key and write each run into a line buffer of eight
`fakeregfile_128x64` macros. The top `bimini_spu` feeds the lanes, merges their
lines onto the outputs and carries the configuration ring.

![The routed top](runs/pictures/bimini_spu_seventh_final_small.png)

The routed top, 750.9 x 257.9 um less the northeast notch, with lanes 1, 3 and
5 above the spine and lanes 0, 2, 4, 6 and 7 below it.

**The design is not signed off.** The lane is signed off. The top is routed to
GDS and misses timing, slew and port register clock arrival, and in the latest
whole run also routing and LVS. Its IR reading is a fault of the sign-off
command, listed as a `tool:` row, and the project's own check stands in for it.

## Targets and results

The Lane and Top columns are the latest whole `make signoff` run. A clean clone
of commit 327fc7f built the lane and placed the top, and `make signoff
SIGNOFF_FROM=2` at commit c78a98f rebuilt the top from its clock tree and ran
every check ([Top, seventh pass](runs/top_seventh_pass.rst)). The lane's
sign-off repeated the rows of the [Lane, fourth pass](runs/lane_fourth_pass.rst),
whose record and [Results outside the pass records](runs/history.rst) fill
the lane cells that `runs/signoff.csv` lacks. The last column is the top's
[tenth pass](runs/top_tenth_pass.rst), the whole run of commit f936920, in
which the top's sign-off was killed for lack of memory, so its slack and
electrical groups were run again alone on the same build. Figures
marked (e) are estimates, as they rest on the register file's typical-only
timing model or on the lane's abstract views. An empty cell was not measured or
does not apply.

| Target | Specification | Lane | Top | Top, tenth pass |
|---|---|---|---|---|
| Setup slack at SS (0.63 V, 100 C), 30 ps uncertainty | >= 0 | +3.1 ps (e) | -53.3 ps (e) | -23.5 ps (e) |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +6.4 ps (e) | -55.7 ps (e) | -25.4 ps (e) |
| Flat setup across both levels at SS | >= 0 | | -47.1 ps (e) | -12.5 ps (e) |
| Flat hold across both levels at FF | >= 0 | | -55.7 ps (e) | -25.9 ps (e) |
| Output setup on the port budgets (stream 500 ps, ring 4 ns) | >= 0 | pass | -19.4 ps (e) | pass |
| Setup slack after placement | >= -50 ps | | +49.6 ps (e) | |
| Port register clock arrival from the mean | <= 50 ps | 39.0 ps | 88.2 ps | 43.5 ps |
| Sustained rate of the slowest lane, uniform keys | >= 3.0 tuples per cycle | 3.69 | 3.605 | |
| Fill-pointer update | one cycle | pass | | |
| Cells after synthesis (the top's own) | <= 48,000 lane, 30,000 top | 27,295 | 24,449 | |
| Lane utilization on the base netlist | 44% | 44.3% | | |
| Die area | <= 11,696 um2 lane, 193,613 um2 top | 11,695.1 um2 | 193,612 um2 | |
| Channels between lanes, widest | <= 12 um | | 10.82 um | 10.82 um |
| SLVT share of routed cells (the top's own) | <= 32% | 5.3% | 11.3% | 10.1% |
| Scan chains shifting at 100 MHz | 2 per lane, 4 at the top | 2 of 2 | 20 of 20 | 20 of 20 |
| Control outputs known after each reset | no X | | pass | |
| Router violations (lane M1 to M6, top M1 to M7) | 0 | 0 | 4 | 5 |
| DRC | no error beyond a stock block's | pass | pass | pass |
| LVS | clean | pass | 2 shorts | pass |
| Worst slew at SS | <= 320 ps | pass | 648.8 ps (e) | 426.8 ps (e) |
| Static IR drop, worst rail, 3 mW per macro | <= 1.0% at each level | 0.915% | 1.88% (e), a `tool:` row; own check: the top adds 0.193% at a lane, lane and top 0.943% | |

The top's die area is its bounding box (the L shape covers 167,796.92 um2), and
its 20 scan chains include the 16 through the lanes.

## What is closed and what is open

Closed:

- The documents in `doc/`.
- RTL of both levels, frozen at commit e3ca27b except for two top changes
  (9bb42c3, 86903c0) that name their report.
- Both testbenches, coverage, mutants, equivalence, crossings and gate-level
  simulation at both levels.
- The lane, which ends `SIGNOFF PASS spu_lane: 27 passed` in every run since
  its fourth pass.
- The top's placement, grid, macro, power, parasitics, corner, DRC, exception
  and constraint groups, its scan shift and the four-state simulation. The eighth
  pass also passes routing and LVS.
- CI, which passed on a clean clone of commit a6047a6 in 20 minutes, and now
  also runs the final revision's function checks.

Open, each with its figures in `signoff/pending`:

- Top timing (`slack`, `flat-sta`). On the whole run of commit f936920 the
  sign-off reads setup -23.5 ps at SS on slice 3's stream inputs, hold
  -25.4 ps at FF (308 endpoints) and -13.8 ps at TT (65), and flat timing
  -12.5 ps of setup and -25.9 ps of hold. The lane views of commit 30c4d0f
  agree with flat timing within 3.2 ps of setup and 4.9 ps of hold at every
  lane pin group ([tenth pass](runs/top_tenth_pass.rst)).
- Slew (`electrical`): 91 pins at SS on that build (247 before the lane output
  buffers of commit ff2f598).
- Routing: the top's detailed route of that build left 5 violations after 20
  iterations.
- One clock pin at 67.7 ps of slew at TT (`clocks`). Port register skew now
  passes in the sign-off.
- Static IR drop at the top (`ir`) is a `tool:` row. The IR group charges
  each lane's whole current at the middle of its supply pins, so its reading
  follows where a lane's centre line falls between two M7 straps (13.2 mV or
  1.7 mV for the same lane). `make measure-ir-top` stands in at the lanes:
  fed only from the top's straps, the routed lane drops at most 0.772% on VDD
  and 0.943% on VSS, of which the top adds at most 0.193%
  ([record](runs/top_ir_grid.rst)).
- The ECO stage on the routed database does not yet route its changes. With
  incremental global route every changed net gets guides, but the detailed
  router still reaches over a million violations in its first iteration.
- Global route leaves about 4,000 of overflow, in the free column of FIFO 3
  and at pair 3's merge, and detailed routing needs 15 iterations.
- The lane's hold slack of +6.4 ps is short of the 10 ps that the
  specification keeps for flat timing at the top (Repair margins), although
  flat timing shows no miss inside a lane.
- The whole run of commit f936920 took 3 h 31 min, but the top's sign-off was
  killed by the kernel for lack of memory while other work shared the machine,
  so no whole run has given the top's full sign-off or its `--record` row.

## Building and checking

You need `signoff` (the installed sign-off command, which the project needs and
does not provide), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make, bc and ImageMagick. The ASAP7
platform is read in place from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | The test command that `.ci/run` calls: model tests, function checks and early sign-off of both levels, and the lane through global placement |
| `make model`, `make sim`, `make sim-faults` | The scheduler model and its tests, the testbenches, and the planted faults, which must fail |
| `make lane-final lane-abstract`, `make top-gds` | Each level to GDS |
| `make views` | The hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | Every level from the checkout to GDS, then the sign-off command and the project's own checks, estimated at 5 hours ([schedule](runs/signoff_time.rst); the last whole run, on the old schedule, took 7.5 hours; `SIGNOFF_FROM=2` or `3` resumes a run) |
| `make lane-abstract-freeze` | Copies the lane's views into `abstract/spu_lane`, which the top reads, so the top's build starts beside the lane's; the sign-off compares them with the views that the run rebuilds |
| `make hash-copy hash-sim hash-sim-faults hash-compare hash-synth` | The final revision: patches a copy of the base with `eco/hash/`, runs both benches with the base's and the hash runs, shows the base runs unchanged, and synthesizes the patched lane |

The project's own checks are `make scan-sim-lane`, `scan-sim-top`, `xsim`,
`measure-lane`, `measure-top`, `measure-ir-top` and `flat-sta`, each with a
`-bad` target that must fail on a damaged input. `THREADS` pins the flow's
thread count.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | RTL, one module a file, and the testbenches |
| `model/`, `tests/` | Reference and scheduler models, their tests and the bench vectors |
| `abstract/` | The frozen lane's LEF and Liberty views, generated, which the top reads |
| `eco/` | The final revision's RTL and test patches, its bench vectors and their generator |
| `constraints/` | SDC of each level by mode |
| `flow/`, `mk/`, `scripts/` | Stage scripts, make rules and the project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The run table, the run records and their pictures |

The picture above was reduced in `runs/pictures/` with `convert
bimini_spu_seventh_final.png -resize 800x -colors 64 -strip
bimini_spu_seventh_final_small.png`.

## Final revision

The final RTL drop adds hash partitioning, in which each ID bit becomes the
parity of the key ANDed with a 32-bit mask loaded over the ring, with no new
pins. Its specification (doc/plan.rst, Final revision) was reviewed and its six
findings fixed (doc/design_review.rst, H1 to H6). The RTL and test changes are
patches in `eco/hash/` that `make hash-copy` applies to a copy of the base.
Every base run gives the same output on the patched copy, the 14 hash runs
pass with the hash workload at 3.72 tuples per cycle in the lane and 3.613 at
the top, and the patched lane synthesizes to 29,224 cells (1,929 more than the
base). `make hash-lane` lays out the patched lane in the base's floorplan
(47.2% utilization on the plan's basis, 0 router violations); its sign-off
fails on rtl, ir (1.28% on VDD), clocks (60.5 ps) and record
([tenth pass](runs/top_tenth_pass.rst)). The final top, the comparison page
and the release are not yet made.
