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
5 above the spine and lanes 0, 2, 4, 6 and 7 below it (seventh pass, reduced
with `convert -resize 800x -colors 64 -strip`).

**The design is not signed off.** The lane is signed off. The top is routed to
GDS and misses timing, slew and routing. Its IR reading is a fault of the
sign-off command, listed as a `tool:` row, and the project's own check stands
in for it.

## Targets and results

The Top, tenth pass column is the latest whole `make signoff` run, on a clean
clone of commit f936920 ([record](runs/top_tenth_pass.rst)). Its top sign-off
was killed for lack of memory, so its slack and electrical groups were run
again alone on the same build, and the cells it could not fill are empty. The
Lane and Top columns are the last complete runs (lane of commit 327fc7f, top of
commit c78a98f, [seventh pass](runs/top_seventh_pass.rst)). Figures marked (e)
rest on the register file's typical-only timing model or on the lane's
abstract views.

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

## What is closed and what is open

Closed: the documents in `doc/`, the RTL (frozen at commit e3ca27b, with two
top changes that name their report), both testbenches with coverage, mutants,
equivalence, crossings and gate-level simulation, the lane (`SIGNOFF PASS
spu_lane: 27 passed` in every run since its fourth pass), the top's placement,
grid, macro, power, DRC and constraint groups, scan shift, four-state
simulation, and CI (passed on a clean clone of commit
f936920 in 26 minutes).

Open, each with its figure in `signoff/pending`:

- Top timing: setup -23.5 ps at SS, hold -25.4 ps at FF and -13.8 ps at TT;
  flat timing -12.5 ps and -25.9 ps. The lane views agree with flat timing
  within 4.9 ps.
- Slew: 91 pins over the limit at SS, worst 0.427 ns.
- Routing: 5 router violations after 20 iterations, and 4,134 of global-route
  overflow at the top of FIFO 3's free column.
- One clock pin at 67.7 ps of slew at TT (ninth pass; not read on the tenth).
- Top IR: a `tool:` row; `make measure-ir-top` reads at most 0.770% on VDD and
  0.942% on VSS at the lanes ([record](runs/top_ir_grid.rst)).
- The ECO stage on the routed database does not route its changes.
- The lane's hold slack of +6.4 ps is short of the specification's 10 ps.
- No whole run has completed the top's sign-off or written its record row.
- Final revision: the lane is laid out (47.2% utilization, 0 router
  violations) and its sign-off fails on rtl, ir (1.28%) and clocks (60.5 ps).
  The final top, the comparison page and the release are not made.

## Building and checking

You need `signoff` (the installed sign-off command, which the project needs and
does not provide), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make, bc and ImageMagick. The ASAP7
platform is read in place from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | The test command that `.ci/run` calls |
| `make sim`, `make sim-faults` | The testbenches, and the planted faults, which must fail |
| `make lane-final lane-abstract`, `make top-gds`, `make views` | Each level to GDS, and the hand-off views |
| `make signoff` | Every level to GDS, the sign-off command and the own checks, estimated at 5 hours ([schedule](runs/signoff_time.rst)); needs the machine to itself |
| `make hash-sim`, `make hash-lane` | The final revision (`eco/hash/`) on a patched copy: benches, and the lane's layout |

The project's own checks are `make scan-sim-lane`, `scan-sim-top`, `xsim`,
`measure-lane`, `measure-top`, `measure-ir-top` and `flat-sta`, each with a
`-bad` target that must fail on a damaged input. `THREADS` pins the flow's
thread count. The run table and records are in `runs/`.
