# Bimini-SPU

Bimini-SPU is the tuple partitioning unit of an analytics accelerator, in ASAP7
at 1.0 GHz. It splits 64-bit key and row-ID tuples into 16 partitions per pass,
from four 512-bit AXI4-Stream inputs to four 512-bit AXI4-Stream outputs.
Eight copies of the hardened lane `spu_lane` sort batches of four tuples by a
radix field of the key and write each run into a line buffer of eight
`fakeregfile_128x64` macros. The top `bimini_spu` feeds the lanes, merges their
lines onto the outputs and carries the configuration ring. The final revision
adds hash partitioning in the lane, in the same outline and pins
([revisions](doc/revisions.rst)).

![The routed top](runs/pictures/bimini_spu_sixteenth_final_small.png)

The base top after the ECO stage of commit f7ed660, built by hand on the
routed top of the whole run of commit fc1eacc, 750.9 x 257.9 um less the
northeast notch, with lanes 1, 3 and 5 above the spine and lanes 0, 2, 4, 6
and 7 below it (reduced with `convert -resize 800x -colors 64 -strip`).

**The design is not signed off.** The base lane is signed off. Both tops are
routed to GDS (whole run of commit 8a06b22) and were signed off again at
commit e18f2e4 against its lane views: each misses hold at FF by 19.4 ps (5
endpoints) and at TT by 0.9 ps, has slew over the limit at 100 pins, 12 of
them lane inputs, and one router marker; setup, LVS, clock pins and the
`scan_en` tree of both levels pass. Their IR reading is a fault of the
sign-off command (a `tool:` row), for which the project's own check stands
in. The final revision's lane misses IR drop and clock slew. Release 1.0 is
not declared.

## Targets and results

The Lane and Top columns are the whole `make signoff` run of commit 4037c1c on
a clean clone, the first whose every step reported, in 2 h 37 min
([record](runs/top_thirteenth_pass.rst)). The final revision's columns are its
sign-off runs and `make hash-checks` on the same machine, with the lane of
`make hash-lane` at commit 4037c1c and the top of `make hash-top` as it was
then, which kept the base top's database byte for byte. Figures marked (e)
rest on the register file's typical-only timing model or on the lane's
abstract views. The ECO stage that commit e270980 puts on the way to GDS is
not in these columns; its figures follow the table.

| Target | Specification | Lane | Top | Final lane | Final top |
|---|---|---|---|---|---|
| Setup slack at SS, 30 ps uncertainty | >= 0 | +3.1 ps (e) | -16.0 ps (e) | +16.2 ps (e) | -16.0 ps (e) |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +6.4 ps (e) | -19.0 ps (e) | +0.6 ps (e) | -23.3 ps (e); -29.5 ps at SS |
| Flat timing across both levels, setup SS / hold FF | >= 0 | | +0.8 / -27.4 ps (e) | | -0.0 / -29.4 ps (e) |
| Port register clock arrival from the mean | <= 50 ps | 39.0 ps | 46.0 ps | | |
| Sustained rate of the slowest lane, uniform keys | >= 3.0 tuples per cycle | 3.69 | 3.605 | 3.72 (hash) | 3.613 (hash) |
| Cells after synthesis (the top's own) | <= 48,000 lane, 30,000 top | 27,295 | 24,449 | 29,224 | 24,449 |
| Die area | <= 11,696 um2 lane, 193,613 um2 top | 11,695.1 um2 | 193,612 um2 | 11,695.1 um2 | 193,612 um2 |
| Scan chains shifting at 100 MHz | 2 per lane, 20 in all at the top | 2 of 2 | 20 of 20 | 2 of 2 | 20 of 20 |
| Control outputs known after each reset | no X | | pass | | pass |
| Router violations | 0 | 0 | 3 (M3 shorts) | 0 | 3 (the base's) |
| DRC, LVS | no error beyond a stock block's, clean | pass, pass | pass, 2 shorts | pass, pass | pass, 2 shorts |
| Worst slew at SS | <= 320 ps | pass | 405.6 ps, 109 pins (e) | pass | 405.6 ps, 109 pins (e) |
| Clock pin slew at TT | <= 60 ps | 43.3 ps | 66.9 ps | 65.7 ps | 66.9 ps |
| Static IR drop, worst rail, 3 mW per macro | <= 1.0% at each level | 0.915% | `tool:` row; own check 0.943% for lane and top, 0.193% the top's share | 1.271% | `tool:` row (1.87%) |
| Power at TT, bench workload | | 82.3 mW | 696.8 mW | 81.9 mW (hash) | 688.6 mW (hash) |

The whole run of commit 8a06b22, with the ECO stage in place, was stopped in
phase 3 ([record](runs/top_seventeenth_pass.rst)). Its tops were signed off
again at commit e18f2e4, with lane views that carry arcs on `scan_en` and a
slew limit on every lane input ([record](runs/top_eighteenth_pass.rst)):
setup met at every corner (+5.0 ps at SS in func, +3,779.2 ps in shift on
`scan_en` into lane 6), hold -19.4 ps at FF (5 endpoints into the ring node)
and -0.9 ps at TT, LVS clean, clock pins within their limits, one M2 router
marker, and 100 pins over the slew limit at SS. Flat timing, scan shift and
the final revision's own checks did not run on these tops.

## What is closed and what is open

Closed: the documents in `doc/`, the RTL (frozen at commit e3ca27b, with two
top changes that name their report), both testbenches with coverage, mutants,
equivalence, crossings and gate-level simulation, the base lane (`SIGNOFF PASS
spu_lane: 28 passed` at commit e18f2e4, and 29 passed under `--release` at
commit 843cdf9), the top's placement,
grid, macro, power, DRC and constraint groups, scan shift, four-state
simulation, the measurements, the top IR check, the final revision's patch,
benches, lane layout (its `[frozen]` pins, pin order and outline pass) and
own checks, the hand-off views of both revisions, and CI. Both levels time
`scan_en` in shift (commits fc1eacc, d60580d), the top up to each lane's pin
through arcs in the lane views (commit e18f2e4), and the views' SDCs load
without the sign-off command's Tcl (commit 3ffaba5), in both revisions
([record](runs/top_eighteenth_pass.rst)).

Open, each with its figure and cause in `signoff/pending`:

- The tops at commit e18f2e4 are not built: their stages read the lane
  views, which commits 4162e38 and e18f2e4 changed, so `make` rebuilds both
  tops from synthesis. The figures below are of the tops of the whole run of
  commit 8a06b22, signed off against the views of commit e18f2e4.
- Top timing: hold -19.4 ps at FF (5 endpoints into
  `u_ring_node0.frame_address[4]`, made late by the ECO stage's clock net
  split, whose routed delay its repair did not see) and -0.9 ps at TT; flat
  timing not run on these tops.
- Slew at 100 pins at SS: 88 cell pins (long lane output nets detoured
  beside slice 3) and 12 lane inputs, the worst lane 7's `scan_in[0]` at
  1.84 ns, which the top was built without a limit on; one M2 router marker.
- Top IR: a `tool:` row (tried again on signoff 1.6d: 1.88%, the same
  reading); `make measure-ir-top` stands in.
- The lane's hold slack of +6.4 ps is short of the specification's 10 ps.
- Final lane: IR drop (1.28%) and one clock pin (60.5 ps). Its rtl group is a
  `tool:` row (tried again: the same 549 registers), for which
  `make hash-rtl-match` stands in.
- The block's own Liberty views carry no arc on `scan_en` (they are written
  in the functional mode); the integration notes give its budget instead.
- Release 1.0 is not declared, since neither top is signed off, and
  `--release` was run on the base lane only.
- No whole `make signoff` has finished with the final revision and the ECO
  stage in it: the run of commit 8a06b22 was stopped in phase 3, after its
  scan enable step rebuilt the top on one thread (mended in `mk/signoff.mk`,
  not yet run), so the schedule's 6 h is not shown.

## Building and checking

You need `signoff` (the installed sign-off command, which the project needs and
does not provide), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make, bc and ImageMagick. The ASAP7
platform is read in place from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | The test command that `.ci/run` calls |
| `make sim`, `make sim-faults` | The testbenches, and the planted faults, which must fail |
| `make lane-final lane-abstract`, `make top-gds`, `make views` | Each level to GDS, and the hand-off views in `build/views` |
| `make hash-sim`, `make hash-lane`, `make hash-top`, `make hash-views` | The final revision (`eco/hash/`) on a patched copy: benches, layout, and its views in `build/hash/views` |
| `make sim-top-pass` | The pass-end cost bench of the top ([record](runs/pass_end_cost.rst)) |
| `make signoff` | Both revisions to GDS, every sign-off run and the own checks ([schedule](runs/signoff_time.rst)); needs the machine to itself |

The project's own checks are `make scan-sim-lane`, `scan-sim-top`, `xsim`,
`measure-lane`, `measure-top`, `measure-ir-top`, `flat-sta`,
`hash-rtl-match`, `scan-enable-lane` and `scan-enable-top`, each with a `-bad`
target that must fail on a damaged input (`scan-enable-bad` serves the last
two). `make hash-checks` runs `scan-sim-lane`, `scan-sim-top`, `xsim`,
`measure-lane`, `flat-sta`, `scan-enable-lane`, `scan-enable-top` and
`hash-rtl-match` on the final revision. `make views` checks each SDC that it
writes by reading it back, and `make view-sdc-bad` shows that check refusing
the sign-off SDC. `THREADS` pins the flow's thread count. The run table and records are in `runs/`.
