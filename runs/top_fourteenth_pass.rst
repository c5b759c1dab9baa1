ECO stage trials on the whole run of commit 4037c1c (top, fourteenth pass)
==========================================================================

This pass works on the ECO stage (``flow/bimini_spu/eco.tcl``), which is to
repair the routed top on extracted wires and route the repairs, and on the
``tool:`` rows. Every trial below starts from the routed top of the whole run
of commit 4037c1c (``build/bimini_spu/6_route.odb``, record "Whole run of
commit 4037c1c (top, thirteenth pass)"), with 4 threads for repair and the
detailed router's 20 iterations; the trials ran by hand with the stage's
script, on 23 December. No whole run was made in this pass.

.. image:: pictures/bimini_spu_fourteenth_eco_small.png

The image is trial C's final database (``flow/bimini_spu/stage_image.tcl``, reduced
with ``convert -resize 800x -colors 64 -strip``).

The routed top before repair
----------------------------

The stage reads the routed top with extracted wires, at SS and FF. It reads
what that run's sign-off read, within a picosecond:

::

  eco_before: SS setup WNS -15.2 ps, TNS -153.8 ps
  eco_before: SS hold WNS -8.1 ps, TNS -8.1 ps
  eco_before: FF hold WNS -18.0 ps, TNS -1014.7 ps
  eco_before: 109 slew, 0 capacitance, 0 fanout violations

(sign-off: setup -16.0 ps at SS, hold -19.0 ps at FF, 109 pins over the slew
limit at SS).

The clock pin over the slew limit
---------------------------------

The one clock pin over the 60 ps limit at TT,
``u_ring_node0.g_status[2].u_status_sync.q/CLK`` (66.9 ps), sits on net
``net7692``. A BUFx16f repair buffer (``wire7696``, x = 163.4 um) drives it,
21 um away, and a copied leaf driver (``leaf_split_417698``) 142 um further
west, at x = 21.3 um. Among the 2,672 clock nets of the routed top it is the
one net that has a register among its loads and reaches more than 100 um from
its driver. The stage now gives such a net's loads beyond 40 um a BUFx12 of
their own beside the driver (``eco_clock_split_0``), so that the register
sees a short net.

Trials of the ECO stage
-----------------------

Each trial repairs slew, setup and hold on the extracted wires, legalizes the
new and resized cells with every other cell locked, takes up every signal
wire, routes globally with CUGR and routes in detail on 10 threads. Routing
only the changed nets into the kept wires had not converged in earlier passes
(records "Top, fourth pass: full sign-off of build B, reset fix, root delay",
"Whole run of commit f936920 (top, tenth pass)" and "Whole run of commit
af2b340 (top, eleventh pass)").

.. list-table::
   :header-rows: 1

   * - Trial
     - Margins (hold, setup, slew; buffer cap)
     - Cells added
     - Guides given back
     - Global route overflow
     - Router violations by iteration
   * - A
     - 12 ps, 5 ps, 20%; 10%
     - 4,258
     - every unchanged net (55,907)
     - 5,634 (CUGR's own, before the first guides were given back)
     - 49,667, 23,795, 21,132, 10,485, 8,672, 7,822, 7,098; stopped
   * - B
     - 12 ps, 5 ps, 20%; 10%
     - 4,258
     - every unchanged clock net (2,664)
     - 5,634
     - 37,013, 17,505, 15,725, 6,936, 5,482, 5,062; stopped
   * - C
     - 5 ps, 5 ps, 10%; 2%
     - 998
     - every unchanged clock net (2,668)
     - 4,565
     - 30,804, 11,690, 10,095, 2,339, 1,049, 791, 584, 373, 249, 187, 141,
       109, 103, 100, 94, 91, 91, 91, 88, 88; 85 left after 20
   * - route stage of the whole run
     - (none)
     -
     - (its own)
     - 4,151
     - 28,801, 10,018, 8,340, 1,287, 399, 190, 105, ... 3 after 20

Trials A and B both repaired the extracted top to setup +5.6 ps at SS and
hold +8.1 ps at FF, with 2 slew pins left, on estimates for the changed nets.
A probe run of the stage's script cut after legalization (not in the
repository), which wrote the legalized database,
counted what was added: 3,877 BUFx2 hold buffers, 374 slew buffers (310 of
them BUFx16f), 9 load buffers and the clock net's BUFx12, 4,261 cells, of
which 3,572 stand between y = 100 and 150 um, in the spine. The repair's own log line (``Inserted 312 hold buffers``) counts
only its last round. With a 12 ps margin, 3,334 endpoints were under the
margin at FF, against 196 under 0 ps at sign-off.

In trial A the guides of the 8,195 changed nets came from CUGR's new route,
and those of every other net from the first route; the router still had 7,098
violations after its seventh iteration, where the route stage had 105. In
trial B only the clock nets kept their first guides, and the signal nets took
CUGR's new ones, which fit each other; the router still stalled, at 5,062
after its sixth iteration. The added cells in the spine are therefore taken as
the cause, and trial C repairs hold to 5 ps with at most 2% more buffers and
slew with a 10% margin:

::

  [INFO RSZ-0038] Inserted 187 buffers in 190 nets.
  eco: 998 cells added by repair in 42 s
  eco_repaired: SS setup WNS 5.0 ps, TNS 0.0 ps
  eco_repaired: SS hold WNS 10.9 ps, TNS 0.0 ps
  eco_repaired: FF hold WNS 5.0 ps, TNS 0.0 ps
  eco: 1009 cells new, resized or moved, 1939 nets new or with other pins, 1960 nets changed

Trial C ran to its end (4,023 s, of which 3,281 s in the detailed router)
and is the stage of commit e270980. Its figures on extracted wires before
repair and after routing again, and the final stage's on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After routing again
     - Final stage
   * - Setup at SS, WNS (TNS)
     - -15.2 (-153.8) ps
     - -6.9 (-15.3) ps
     - -3.2 (-3.2) ps
   * - Hold at SS
     - -8.1 ps
     - -10.2 ps
     - -10.2 ps
   * - Hold at FF, WNS (TNS)
     - -18.0 (-1,014.7) ps
     - -8.6 (-22.4) ps
     - -12.3 (-32.3) ps
   * - Slew pins over the limit
     - 109
     - 58
     -
   * - Router violations
     - 3
     - 85
     -

Routing again moved slack by more than the repair's 5 ps margins: the worst
hold paths after it are ``m1_axis_tready`` and ``m2_axis_tready`` into the
FIFOs' ``credit_return`` (-8.6 and -6.6 ps at FF), a scan hop inside haul 3
(-10.2 ps at SS), and the worst setup path ``s2_axis_tkeep[23]`` into slice
2 (-6.9 ps at SS). The 85 router violations are 73 M3 shorts, 72 of them to
VDD or VSS, and 12 spacing markers, all between x = 500 and 580 um at y = 100
um, where the route stage had left its three shorts: slice 3's row beside
FIFO 3's column. There the supply's via stacks from the M2 rails to the M7
straps stand at x = 520.7 um (VSS) and 521.2 um (VDD), one at every rail
(read from the routed database), and the signal wires' M3 shapes cross the
stacks' M3 enclosures. Such stacks stand under every M7 strap; the added
cells raise the demand in the one place that was already short of M3 tracks.

Sign-off groups on trial C's top
--------------------------------

``signoff run signoff/bimini_spu.toml --only slack,electrical,clocks -j 8``
(signoff 1.6d, its own folder) on trial C's final database and GDS:

::

  OPEN  slack   fail setup/func/SS: -0.003421 ns, s2_axis_tkeep[23] to u_slice2.g_entry[1].keep[23]; 1 of 22902 endpoints miss
                fail hold/func/SS: -0.010183 ns, u_haul3.g_stage[0].line_q[27] to u_haul3.g_stage[0].line_q[11]/SI; 1 endpoint
                fail hold/func/TT: -0.005262 ns, the same hop; 2 endpoints
                fail hold/func/FF: -0.012608 ns, m1_axis_tready to u_fifo1.credit_return/D; 6 of 22915 endpoints miss
  OPEN  electrical  fail slew/func/SS: 58 pins over; worst _16186_/C1 0.4417 ns (at most 0.32)
                    fail slew/func/TT: 6 pins over; fail slew/func/FF: 3 pins over

(the whole run of commit 4037c1c: setup -16.0 ps over 27 endpoints, hold
-19.0 ps at FF over 196, 109 slew pins at SS, worst 0.406 ns). Shift mode
reads the same hold misses. The worst slew pin is worse than before: the
repair fixed slew on estimates for the changed nets, and the wires of the
second route differ. The clocks group passed all 16 of its own items on this
top, the clock pin slew at TT and the port register skew among them, and
failed only on its pending row (``nothing fails under the pending row
bimini_spu:clocks: remove the row``); the row is removed. The group took
3,082 s, slack and electrical 1,143 s.

Flat timing on trial C's top
----------------------------

``make flat-sta`` (2 jobs, 1 thread each) on trial C's final stage and the
lane of the whole run of commit 4037c1c:

::

  flat: FAIL flat_func_FF hold WNS -20.9 ps
  flat: PASS flat_func_SS setup WNS 2.1 ps, TNS 0.0 ps
  flat: PASS flat_shift_SS setup WNS 4432.8 ps, TNS 0.0 ps
  flat: FAIL flat_shift_FF hold WNS -14.8 ps
  flat: FAIL abstract_func_SS setup WNS -3.1 ps
  flat: FAIL abstract_func_FF hold WNS -12.8 ps

(the whole run of commit 4037c1c: -27.4, +0.8, -18.0 ps flat). Every path
across a lane pin holds at FF in flat timing, the worst at +0.4 ps
(``u_slice2.g_entry[1].data[229]`` into lane 4); so the flat -20.9 ps lies on
a path that crosses no lane pin, which this pass did not trace. The views
again read hold at the inputs of lanes 0 to 2 7.3 to 7.7 ps better than flat
timing, and agree within 1.4 ps elsewhere.

A trial of the final revision's top with trial B's settings (5 threads for
the router) reached 35,685 and 16,076 violations in its first two iterations
and was stopped with trial B.

The ``tool:`` rows tried again
------------------------------

``signoff run signoff/spu_lane_hash.toml --only rtl`` (signoff 1.6d) on the
final lane of the whole run of commit 4037c1c reads as before: 549 of 8,081
registers' next states differ, from the same packed words; the row stands.
The sign-off command is still version 1.6d, the version on which the ir
rows were last read (1.8819% and 1.8651% at the top), and no top sign-off ran
in this pass, so the ir rows and the final top's frozen row were not read
again.

What was not run
----------------

No whole ``make signoff`` ran in this pass, so the phases of commit e270980
(the top's route in phase 1, both ECO stages side by side in phase 2) have
not been timed. On trial C's top only the slack, electrical and clocks groups
and flat timing ran; routing, drc, lvs, ir and the other groups, the top's
scan shift, four-state simulation and measurements did not. The final
revision's top was not built with the ECO stage of commit e270980, so its
sign-off, its frozen group and ``make hash-checks`` were not run on it. The
flat hold miss of -20.9 ps and the views' 7.3 to 7.7 ps of optimism at the
inputs of lanes 0 to 2 were not traced. The trial stage's database is in the
build folder of the whole run of commit 4037c1c, whose ``6_final`` files it
replaced.
