Top, fourth pass: full sign-off of build B, reset fix, root delay
================================================================

Two things were run on 21 December. First, the full sign-off run of the third
pass's build B (the routed top of commit 8e79843 on the lane's fourth-pass
views), which the third pass had stopped, was run again from its start, with
flat timing and the top scan shift simulation on the same database. Second, build C: the
top rebuilt from synthesis on the flow of commit 23fa411, which fixes the reset
distribution that failed gatesim and delays the clock trees' roots so that the
far lanes can be clocked on time (``make top-gds THREADS=4 ROUTE_THREADS=10
ROUTE_END_ITER=10``, in a separate work tree of that commit with the lane's
build linked in).

Build B: the whole sign-off run
-------------------------------

``signoff run signoff/bimini_spu.toml -j 6`` in the work tree of build B, where
``lock`` compared the limits this time. The run reported 28 groups and was then killed by the kernel's out-of-memory
killer at about 02:57, while it read the IR-drop results (its process held
12 GB, beside an ECO trial of 12 GB and build C's sign-off run). It gave no
verdict line, and ``routing``, ``ir``, ``levels``, ``goals``, ``faults`` and
``record`` did not report. Its lines, with the pending rows' reasons cut:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 61 s
  PASS  size         2 of 2 items passed, 104 s
  PASS  structure    7 of 7 items passed, 135 s
  PASS  equiv        6 of 6 items passed, 211 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 276 s
  OPEN  gatesim      0 of 24 items passed, 418 s
  FAIL  crossings    7 of 8 items passed, 668 s
          fail pending/*: nothing fails under the pending row bimini_spu:crossings: remove the row
  FAIL  placement    4 of 5 items passed, 691 s
  PASS  mutants      2 of 2 items passed, 754 s
  FAIL  grid         7 of 8 items passed, 2180 s
  FAIL  parasitics   3 of 4 items passed, 3387 s
  OPEN  electrical   1 of 13 items passed, 3388 s
          fail slew/func/SS: 330 pins over; worst input766/A 0.5489 ns (at most 0.32), input1861/A 0.5159 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst _19618_/Y 26.21 fF (at most 23.04)
  FAIL  corners      11 of 12 items passed, 3390 s
  OPEN  slack        29 of 36 items passed, 3392 s
          fail setup/func/SS: -0.25242 ns (at least 0), u_lane7/out_valid to u_lane6/out_ready; 618 of 22920 endpoints miss, by 23.55 ns in all
          fail hold/func/FF: -0.034548 ns (at least 0), s3_axis_tdata[388] to u_slice3.g_entry[0].data[388]$_DFF_P_/D; 2022 of 22933 endpoints miss, by 17.97 ns in all
  FAIL  macros       7 of 8 items passed, 3467 s
  FAIL  power        4 of 5 items passed, 6748 s
  OPEN  drc          3 of 13 items passed, 9174 s
          fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at (586.50, 102.25) in bimini_spu, ...
          note: the deck ran on 396 of the die's 1976 windows; --seed draws others
          note: 247330 markers lie in 18 rules that stock blocks break too, and are not judged
  FAIL  exceptions   3 of 4 items passed, 9558 s
  OPEN  clocks       11 of 16 items passed, 9558 s
          fail port_skew/func/SS/clk: 0.094189 ns (at most 0.05), u_fifo3.credit_return$_SDFF_PN0_/CLK at 0.6627, mean 0.5686; 1 of 6779 port registers over
          fail slew/func/TT: 265.45 ps (at most 60), u_resets.lane_rst_n[7]$_DFF_P_/CLK; 54 of 10082 pins over
  FAIL  constrained  19 of 20 items passed, 9559 s
  FAIL  sdc          21 of 22 items passed, 9576 s
  OPEN  lvs          6 of 7 items passed, 9890 s
          fail shorts: 34 shorts: VDD to VSS to _00006_ to _00213_, _11221_ to s3_axis_tdata[359], ...

Every ``FAIL`` above is a pending row under which nothing failed (the groups
that had not reported when the third pass wrote its rows): crossings,
placement, grid, parasitics, corners, macros, power, exceptions, constrained
and sdc pass on build B. The DRC markers in rules that stock blocks keep clear
(76 on the 396 windows drawn: M4 to M6 spacing and bends, V3 to V5 spacing)
lie between x 526 and 619 um and y 96 and 116 um, in the east spine under the
notch floor, except three at x 99.7 um. The electrical misses are the stream
input nets, whose port buffers stand at their loads in the spine: the pin's
driver of the limits (BUFx2) then drives the whole wire over the lane. The
IR-drop tool's own logs, written before the kill, read 0.68% on VDD and
23.37% on VSS (0.164 V worst); with VDD shorted to VSS in this GDS, that
figure was not taken further.

Flat timing on real parasitics
------------------------------

``make -j 2 flat-sta THREADS=1`` on build B's netlist and SPEF and the lane's
routed netlist and SPEF (each lane instance reads the lane's SPEF by its path),
at SS and FF in both modes, with propagated clocks. It took about 10 minutes.

.. list-table::
   :header-rows: 1

   * - Session
     - Flat (both netlists)
     - Top on the lane views
   * - func, SS, setup
     - -279.6 ps
     - -252.4 ps
   * - func, FF, hold
     - -42.3 ps
     - -34.7 ps
   * - shift, SS, setup
     - +4,465.4 ps
     - +4,524.4 ps
   * - shift, FF, hold
     - +0.8 ps
     - -9.0 ps

The tool's own comparison lines (``flat-compare``) for the lane pins at SS:

::

  flat-compare:                                    flat lane views difference
  flat-compare: u_lane0 inputs                    -60.6      -19.2      -41.4
  flat-compare: u_lane0 outputs                   -60.6      -32.7      -27.9
  flat-compare: u_lane3 inputs                     -8.7       18.3      -27.0
  flat-compare: u_lane6 inputs                   -279.6     -252.4      -27.2
  flat-compare: u_lane7 outputs                  -279.6     -252.4      -27.2
  flat-compare: drivers without parasitics            0          0       +0.0

Across the hierarchy, setup at every lane's pins is 14 to 50 ps worse in the
flat netlist than on the lane's Liberty views, about 27 ps in most cases. The
views therefore read the lane boundary optimistically by about that much. The
cause was not traced; the 5% OCV on the lane's own 253 ps of clock insertion
at SS, which the views carry as a fixed arc, is of that size. Until it is, the
top needs about 30 ps of setup margin at the lane pins.

Top scan shift
--------------

The top's scan shift in Icarus with all eight lane netlists took 12,744 s on a
placed top, and a Verilator build of the routed netlist wrote 753 MB of C++
and had compiled 3 of its 730 files after ten minutes, so it was stopped. The
top's run now traces every chain through the lane netlist as before, then
simulates each lane as shift registers of its chains' traced lengths and
inversions (commit 673429a); the lane's gates shift in the lane's own run
(``make scan-sim-lane``). On build B:

::

  scan: chain 0 traced: 2519 flops, 2 lockup latches, 2519 inversions, inverting
  scan: spu_lane chain 0 modelled: 3938 flops, non-inverting
  scan: PASS, 20 chains of bimini_spu shift their patterns (1239 s)

``make scan-sim-top-bad``, the same with the scan enable of one flop of chain
2 tied low, failed as it must:

::

  scan: FAIL, 1 of 20 chains did not return their pattern (2), 1560 s
  scan-sim-top-bad: the check failed on the broken chain, as it must

Changes for build C
-------------------

Reset distribution (commit 9bb42c3, an RTL change after freeze)
   Gatesim stopped in its first cycle on the lane assertion at
   ``fill_pointers.sv:164`` on the synthesized and the routed netlist: the
   top's reset distribution registers powered up at 1 and the lanes left reset
   for up to two cycles before it arrived. The registers now clear
   asynchronously from their domain's reset synchronizer and still release on
   clock edges. ``make sim-top`` passes every run. On build C's synthesized
   netlist, ``signoff run ... --only gatesim`` passes all 12 runs on the
   synthesized netlist (``OPEN gatesim 12 of 13 items passed``, the 13th being
   the routed netlist, which did not exist yet).

Root delay for the far lanes (commits 9bb42c3, 23fa411)
   Lane 7's ``clk`` pin is 700 um from the clock port. In build B no tap of
   the tree reached it early enough: 110.9 ps late at the tree stage, 179.8 ps
   on the final database, where the launch from lane 7 made the worst setup
   path (-252.4 ps). The tree stage now puts BUFx4 buffers between each clock
   port and its tree's root until the farthest pin's best tap meets its target
   with 60 ps to spare, and a pin without a tap within 80 um takes the earliest
   tap, with the difference in delay buffers beside the pin. A first try that
   took the latest far tap meeting the target left lane 7 22 ps late with no
   delay buffer to take out, and was stopped.

   ::

     cts: clk root delayed by 7 buffers, for u_lane7 61.9 ps late on the best tap
     cts: ring_clk root delayed by 8 buffers, for u_lane7 89.0 ps late on the best tap
     cts: u_lane7/clk from clk, 700.1 um away through 8 buffers, about 410.0 ps for a target of 511.8 ps
     cts: round 3 u_lane7/clk +0.2 ps from its target, 3 delay buffers

Build C
-------

Build C was made with ``make top-gds THREADS=4 ROUTE_THREADS=10
ROUTE_END_ITER=10`` in a work tree of commit 23fa411, beside other runs, so its
stage times are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build B (third pass)
     - Build C
   * - Tree and repair: SS setup; SS and FF hold; hold buffers; time
     - -161.8 ps; +16.1, +8.5 ps; 8,793; 622 s
     - -86.1 ps; +19.0, +7.0 ps; 5,692; 746 s
   * - Top registers' clk arrival at SS after the tree: mean, skew
     -
     - 786.2 ps, 71.9 ps
   * - Global route (CUGR): overflow; SS setup; FF hold; time
     - 3,297; -196.4 ps; -29.6 ps; 1,225 s
     - 3,285; -103.8 ps; -27.1 ps; 1,354 s
   * - Detailed route: iterations, violations left, time
     - 4 (stopped), 1,500, 3,173 s at 14 threads
     - 10, 34 (24 shorts, 7 metal spacing, 3 end of line), 6,245 s at 10 threads
   * - Final: SS setup WNS and TNS; FF hold WNS and TNS
     - -252.4 ps, -23,531.6 ps; -34.5 ps, -17,643.6 ps
     - -179.6 ps, -7,993.4 ps; -30.7 ps, -18,249.2 ps
   * - Cells (top's own, with taps and fill left out)
     - 43,712
     - 45,675
   * - Stream to GDS
     - 62 s
     - 60 s

The detailed router's iterations on build C:

::

  [INFO DRT-0199]   Number of violations = 26136.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 7669.
  [INFO DRT-0199]   Number of violations = 6775.
  [INFO DRT-0199]   Number of violations = 896.
  [INFO DRT-0199]   Number of violations = 219.
  [INFO DRT-0199]   Number of violations = 112.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 34.      (iterations 8 to 10)

Lane clock pins on the final database, against the top's registers' mean at
SS (the tree stage set every pin within 22 ps of its target on estimated
wires):

::

  final SS clk top registers 716.5 to 805.5 ps, mean 746.8 ps, skew 89.1 ps, 9990 registers
  final SS clk u_lane4 pin 529.7 ps, with the lane's 253.2 ps 783.0 ps, +36.2 ps from the top mean
  final SS clk u_lane5 pin 453.1 ps, with the lane's 253.2 ps 706.3 ps, -40.4 ps from the top mean
  final SS clk u_lane7 pin 554.2 ps, with the lane's 253.2 ps 807.4 ps, +60.7 ps from the top mean

Lane 7 is 60.7 ps late (179.8 ps in build B), and the lanes spread over 101 ps
between lane 5 and lane 7. The worst setup paths follow that spread: lane 7's
``out_valid`` to lane 6's ``out_ready`` (-179.6 ps) and lane 4 to lane 5
(-135.9 ps), both through the output merge's grant, which is the unregistered
``out_ready`` path that flat timing flagged. The worst hold paths are the
``s3_axis`` inputs into slice 3's entry registers (-30.7 ps at FF), which the
tree stage's repair left at +7 ps on estimated wires. Lane 7's pin still has
three delay buffers that a trim on the routed wires can take out.

Flat timing on build C (``make -j 2 flat-sta THREADS=1``):

::

  flat: FAIL flat_func_SS setup WNS -206.6 ps
  flat: FAIL flat_func_FF hold WNS -37.3 ps
  flat: PASS flat_shift_SS setup WNS 4430.2 ps, TNS 0.0 ps
  flat: FAIL flat_shift_FF hold WNS -5.2 ps
  flat: FAIL abstract_func_SS setup WNS -179.6 ps
  flat: FAIL abstract_func_FF hold WNS -30.5 ps
  flat: PASS abstract_shift_SS setup WNS 4461.2 ps, TNS 0.0 ps
  flat: FAIL abstract_shift_FF hold WNS -5.2 ps

The flat netlist again reads setup 17 to 48 ps worse at the lane pins than the
views.

The top scan shift on build C's netlist (``make scan-sim-top``, lanes as shift
registers): ``scan: PASS, 20 chains of bimini_spu shift their patterns (1261 s)``.

``make top-views`` on build C wrote the top's 11 hand-off views (GDS, LEF,
Liberty at SS, TT and FF, each corner in its own session, netlist, SPEF at
each corner, and both SDCs).

``make measure-top`` on build C passes 6 of 6 steps (third pass: the clock
steps missed); the port registers are 42.1 ps (SS) and 46.8 ps (FF) from the
mean after the tree, and on the final database:

::

  measure: PASS top's own cells SLVT share 9.9% (target at most 32%)
  measure: PASS whole block SLVT share 5.9% (target at most 32%)
  clocks: PASS SS clk port register offset 42.5 ps from the mean (target at most 50.0 ps)
  clocks: PASS FF clk port register offset 46.4 ps from the mean (target at most 50.0 ps)
  measure-summary: 6 passed, 0 failed

Build C's sign-off run
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bimini_spu.toml -j 10`` in build C's work tree, started
at 02:41. When the pass was recorded, at 05:30, it had run 2 hours 49 minutes
and had reported every group but routing, levels, goals, faults and record,
and no verdict yet. Its lines, with the pending rows' reasons cut (every
``FAIL`` without a ``fail`` line under it is a pending row under which nothing
failed, left from the third pass):

::

  signoff 1.6d: bimini_spu (block, asap7); logs in build/signoff/bimini_spu
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  size         2 of 2 items passed, 108 s
  PASS  structure    7 of 7 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 224 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 347 s
  FAIL  gatesim      24 of 25 items passed, 419 s
  PASS  mutants      2 of 2 items passed, 575 s
  FAIL  placement    4 of 5 items passed, 583 s
  OPEN  lvs          6 of 7 items passed, 2211 s
          fail shorts: 2 shorts: VDD to _01459_ to _03174_ to _10462_, VSS to _01990_ to _02037_ to _11150_
  FAIL  crossings    7 of 8 items passed, 2298 s
  FAIL  grid         7 of 8 items passed, 3306 s
  FAIL  macros       7 of 8 items passed, 4015 s
  FAIL  power        4 of 5 items passed, 4463 s
  FAIL  drc          3 of 4 items passed, 4693 s
  FAIL  parasitics   3 of 4 items passed, 4723 s
  OPEN  electrical   7 of 13 items passed, 4724 s
          fail slew/func/SS: 296 pins over; worst input1950/A 0.6054 ns (at most 0.32), input1972/A 0.5762 ns (at most 0.32)
          fail slew/func/TT: 58 pins over; worst input1950/A 0.5147 ns (at most 0.32), input1972/A 0.4937 ns (at most 0.32)
          fail slew/func/FF: 27 pins over; worst input1950/A 0.4733 ns (at most 0.32), input1972/A 0.455 ns (at most 0.32)
          fail slew/shift/SS: 296 pins over; worst input1950/A 0.6054 ns (at most 0.32), input1972/A 0.5762 ns (at most 0.32)
          fail slew/shift/TT: 58 pins over; worst input1950/A 0.5147 ns (at most 0.32), input1972/A 0.4937 ns (at most 0.32)
          fail slew/shift/FF: 27 pins over; worst input1950/A 0.4733 ns (at most 0.32), input1972/A 0.455 ns (at most 0.32)
  OPEN  slack        33 of 42 items passed, 4725 s
          fail setup/func/SS: -0.17962 ns (at least 0), u_lane7/out_valid to u_lane6/out_ready; 267 of 22886 endpoints miss, by 8.025 ns in all
          fail hold/func/SS: -0.00959 ns (at least 0), s1_axis_tdata[160] to u_slice1.g_entry[0].data[160]$_DFF_P_/D; 25 of 22899 endpoints miss, by 0.08382 ns in all
          fail hold/func/TT: -0.017699 ns (at least 0), s3_axis_tdata[375] to u_slice3.g_entry[0].data[375]$_DFF_P_/D; 593 of 22899 endpoints miss, by 2.784 ns in all
          fail removal/func/FF: -0.000182 ns (at least 0), u_resets.u_ring_sync.sync_rst_n$_DFF_PN0_/QN to u_resets.lane_ring_rst_n[0]$_DFF_PN0_/RESETN; 1 of 32 endpoints miss, by 0.000182 ns in all
          fail hold/func/FF: -0.030768 ns (at least 0), s3_axis_tdata[375] to u_slice3.g_entry[0].data[375]$_DFF_P_/D; 2166 of 22899 endpoints miss, by 18.32 ns in all
          fail hold/shift/SS: -0.00959 ns (at least 0), s1_axis_tdata[160] to u_slice1.g_entry[0].data[160]$_DFF_P_/D; 25 of 22905 endpoints miss, by 0.08382 ns in all
          fail hold/shift/TT: -0.017699 ns (at least 0), s3_axis_tdata[375] to u_slice3.g_entry[0].data[375]$_DFF_P_/D; 593 of 22905 endpoints miss, by 2.784 ns in all
          fail removal/shift/FF: -0.000182 ns (at least 0), u_resets.u_ring_sync.sync_rst_n$_DFF_PN0_/QN to u_resets.lane_ring_rst_n[0]$_DFF_PN0_/RESETN; 1 of 32 endpoints miss, by 0.000182 ns in all
          fail hold/shift/FF: -0.030768 ns (at least 0), s3_axis_tdata[375] to u_slice3.g_entry[0].data[375]$_DFF_P_/D; 2166 of 22905 endpoints miss, by 18.32 ns in all
  FAIL  corners      11 of 12 items passed, 4725 s
  OPEN  ir           1 of 2 items passed, 5793 s
          fail drop/VSS: 21.602 % (at most 1), 151 mV at clkbuf_1_0_1_clk (261.846, 153.9)
  FAIL  exceptions   3 of 4 items passed, 10066 s
  OPEN  clocks       14 of 16 items passed, 10066 s
          fail slew/func/TT: 155.26 ps (at most 60), u_fifo3.credit_return$_SDFF_PN0_/CLK; 32 of 10082 pins over
          fail slew/shift/TT: 155.26 ps (at most 60), u_fifo3.credit_return$_SDFF_PN0_/CLK; 32 of 10082 pins over
  FAIL  constrained  19 of 20 items passed, 10067 s
  FAIL  sdc          21 of 22 items passed, 10074 s

Against build B: gatesim now passes on the synthesized and the routed netlist
(the reset fix); DRC has no marker in a rule that stock blocks keep clear (76
on build B); LVS traces 2 shorts (34); setup at SS is -179.6 ps on 267
endpoints (-252.4 ps on 618); hold at FF is -30.8 ps on 2,166 endpoints
(-34.5 ps on 2,022). New: a removal miss of 0.18 ps at FF from the ring reset
synchronizer to one of the reset distribution registers that it now clears.

The IR drop is concentrated: of the VSS pins that drop more than 7 mV, all
3,445 lie on two rows across the whole spine, at y 95.58 and 153.9 um, the
spine's first and last rows beside the lanes' keep-outs; 844 drop more than
50 mV. Their VSS rails are not reached well by the grid. The cause was not
traced: the grid stage's only removed vias (``PDN-0195``, 334 of them) are on
one VSS strap at x 321.2 um.

.. image:: pictures/bimini_spu_fourth_final.png
   :width: 100%

Build C's final layout.

Output FIFO 3's slots spread over their band (trial, not kept)
--------------------------------------------------------------

Build B's router left 1,211 of its 1,500 violations in the east spine, where
FIFO 3's slot flops were held packed against the west end of their 100 um band
under the notch floor, since their targets, the registers that they feed in
the free column, all lie within the column's 36 um. A trial (build D, on the
flow of build C with the floorplan's slot targets stretched in order over the
band; ``make top-grt THREADS=4``) was judged at global route against build C:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build C
     - Build D
   * - Hold buffers after the tree
     - 5,692
     - 7,896
   * - Tree stage: SS setup WNS
     - -86.1 ps
     - -116.7 ps
   * - CUGR overflow
     - 3,285
     - 3,679
   * - After global route: SS setup WNS; FF hold WNS
     - -103.8 ps; -27.1 ps
     - -137.4 ps; -19.7 ps

Build D was worse on overflow and setup, and build C's router, with ten
iterations, left only 34 violations, most of them between x 450 and 550 um
around the free column rather than in the east spine. The change was not kept.

ECO stage trials
----------------

An ECO stage on the routed database (``flow/bimini_spu/eco.tcl``, ``make
top-eco``) was tried on build B's detailed route in three forms. Each reads
the routed wires by extraction, trims the delay buffers at every lane clock
pin to the routed arrivals, then repairs setup and hold on those wires. On
build B that part of the stage did what it should:

::

  eco_before: SS setup WNS -252.4 ps, TNS -23531.6 ps
  eco_before: FF hold WNS -34.5 ps, TNS -17643.6 ps
  eco: u_lane7/clk +179.8 ps from its target on routed wires, 0 delay buffers out, 0 in, no more to take out
  eco: 8 lane clock chains changed
  [INFO RSZ-0032] Inserted 2768 hold buffers.
  eco: 3005 cells added by repair

(setup repair reached -198.5 ps at ``u_lane6/out_ready`` on estimated wires for
the new cells; hold repair reached +5.0 ps). Routing the changes again did not
work in any form:

1. Legalization free to move every cell, then a global route of every net with
   CUGR and the detailed router: the detailed router stopped at once with
   ``[ERROR DRT-1231] Pin _29798_/Y does not have access point``. The routed
   wires stay in the database and cover the pins of cells that legalization
   moved under them.
2. The wires of every net on a new, resized or moved cell, and of every net
   whose pins changed, taken up first: legalization had moved 27,001 cells, so
   38,667 nets lost their wires, and CUGR stopped with ``[ERROR GRT-0076] Net
   lane_clkdelay_2_5 does not have route guides``.
3. Every unchanged cell locked during legalization (3,075 cells new, resized or
   moved; 3,140 nets taken up), and each of the 6,150 changed nets given a
   guide over its pins' bounding box instead of a global route: the detailed
   router's first iteration reached ``Completing 30% with 890551 violations``
   after 28 minutes, all around the kept wires, and was stopped.

The same method as the third form, tried on the lane's routed database with 200
nets taken up, went from 176 violations to 1 in two iterations and then
stopped in its third with ``[ERROR DRT-1231] Pin
u_back.u_emitter.skid_line\[238\]$_DFF_P_/SI does not have access point``.

So the detailed router of this OpenROAD does not route an ECO of this size into
a kept route. The stage stays a separate target, ``make top-eco``, off the way
to GDS, and the final stage still reads the detailed route's database. Left
for the next pass: take the repairs before detailed routing (the global route
stage cannot repair on CUGR's parasitics, ``RSZ-0074``), or route the repaired
database again in full.
