Bimini-SPU design review
========================

The plan of Bimini-SPU was reviewed against the requirements before any
design work, by working concrete cases through it step by step and
recomputing its budgets. Each finding below came with a failing case, and the
plan was fixed as stated before the RTL was written. The last column names
the run that covers the finding. Testbench runs are given by bench and
plusargs, so ``spu_lane_tb +test=r2`` is the run of ``tb/spu_lane_tb.sv``
with ``+test=r2``. ``make model`` runs the model tests and
the scheduler model (``model/scheduler.py``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 28

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Output credit loop too short. With a two-entry output FIFO, pair 0,
       whose merge stands 360 um or more from the notch floor, has a 5-cycle
       credit round trip and sends 0.4 lines per cycle, 1.6 tuples per cycle
       per lane. Even a 3-cycle loop gives only 2.67.
     - serious
     - Each output FIFO holds at least its pair's round trip in lines (2, 2,
       2 and 3 for pairs 0 to 3 from the haul registers in the top RTL, since
       the output pins moved above the merges, R12). An
       entry stores a tuple count in place of TKEEP. The top's estimate grows
       by about 5,000 cells.
     - ``bimini_spu_tb +test=workload`` on all four pairs, with ``FIGURE
       lane_tuples_per_cycle`` (3.605 for the slowest lane on the first run
       of ``make sim-top``). ``bimini_spu_tb +test=backpressure``, with
       TREADY held low for long stretches and checked recovery windows after
       each release. Assertions in ``output_merge`` and ``output_fifo`` on
       every credit.
   * - R2
     - Retirement out of order. Batch A puts four tuples on macro 1, one of
       them slot 1 of partition 9. Batch B, three tuples of ID 9 in slots 5
       to 7 on idle macros, finishes first and reports line {9, 0} complete.
       The emitter reads it before slot 1 is written, so a stale tuple leaves
       and the real one is lost. About 1 batch in 2,000 on uniform keys.
     - serious
     - Batches retire in order, and a line is reported complete only at
       retirement.
     - ``spu_lane_tb +test=r2`` builds exactly this case, also with output
       stalls. ``make model`` checks every tuple of long runs with short and
       empty batches, and its control run with retirement out of order must
       fail. ``spu_lane_retire_tb +test=retire`` checks that a younger batch
       finishing with the older one retires at the same edge.
   * - R3
     - Pass boundary. Pass N leaves ``wp[3]`` at 13, so line 1 is partial.
       The first batch of pass N+1, assigned back to back, takes slots 13 to
       20, and line 1 leaves as a full line holding tuples of two passes, or,
       if the flush has emptied it first, its stale slots leave again.
     - serious
     - The first batch of a new pass waits at the fill-pointer stage until
       the read of the previous pass's last beat starts, and every pointer is then
       rounded up to the next line.
     - ``spu_lane_tb +test=r3``: back-to-back passes whose last batches leave
       partial lines in several partitions, passes whose last half beat is
       empty, empty passes and an ``out_last`` on an empty beat.
       ``make model`` control run without the pass barrier must fail.
   * - R4
     - Apply misfires on a reset of one domain alone. With a toggle
       synchronizer, a ring reset after an odd number of applies flips the
       toggle and the core captures reset values in mid-traffic. A core reset
       clears the reference, so the core captures old values again on
       release.
     - serious
     - Level request and acknowledge. The core acts only on a rising
       synchronized request, its edge detector follows the request during a
       core reset, and the synchronizer is not cleared by the core reset.
     - ``spu_lane_tb +test=reset_core`` and ``spu_lane_tb +test=reset_ring``,
       each after an odd and an even number of applies, in mid-traffic and
       between passes. ``bimini_spu_tb +test=reset_core`` and
       ``bimini_spu_tb +test=reset_ring`` at the top.
   * - R5
     - The ring input has no ready. The top's ring logic leaves reset two
       ring cycles after ``ring_rst_n`` rises, so a byte sent in the first
       cycle after the reset is lost, although no port may accept a transfer
       while the logic behind it is in reset.
     - serious
     - ``ring_in_ready`` is added, low while the ring logic is in reset. No
       lane's ring reset ends later than the ring data can reach it (all
       lanes leave ring reset with node 0).
     - ``bimini_spu_tb +test=reset_ring`` offers the next ring byte in the
       first cycle after each ring reset ends and checks that it is held off
       and then taken. ``bimini_spu_tb +test=reset_core`` does the same for
       ``s*_axis_tready`` after each core reset. ``bimini_spu_reset_tb
       +test=release`` checks that each ready rises on exactly the fifth edge
       after power-up and after each reset alone in mid-traffic.
   * - R6
     - Utilization basis. With macros counted, a lane at 44% on the base
       netlist reaches only about 46% with the final revision's 2,000 more
       cells, not the required 48%, and the frozen outline cannot move.
     - serious
     - Utilization is standard-cell area over the core area outside the
       macros. The lane shrinks to about 122 um x 81 um and the top to about
       700 um x 250 um on the cell estimate. With BATCH 4, set after the first
       synthesis, the lane is 132.5 um x 88.3 um and the top about 751 um x
       258 um.
     - The lane floorplan script (``flow/spu_lane/floorplan.py``) reports
       utilization on this basis (44.0% on the floorplan). ``make
       lane-check`` (``scripts/check_lane_floorplan.py``) holds the placed
       base lane to 40% to 54% on this basis (50.1% on the placed lane),
       and ``make lane-check-bad`` shows that the check fails on a
       turned macro. The placement run is recorded in ``runs/lane_place_batch4.rst``. The check of the
       placed final lane is planned with the final revision.
   * - R7
     - Pair TLAST. Lane 2i sends ``out_last`` while lane 2i+1 still drains
       the pass, then completes a line of the next pass, which round robin
       grants ahead of the pair's TLAST.
     - minor
     - After one lane's ``out_last``, the merge grants only the other lane
       until the pair's TLAST is out.
     - ``bimini_spu_tb +test=skew``: in each of two pairs, one lane writes
       one macro per batch and its pass tail is held back, while the other
       lane runs ahead into the next pass.
   * - R8
     - An apply in mid-pass reaches the two lanes of a pair at least one ring
       cycle apart, so beats of one pass can be split under two radix
       fields.
     - minor
     - An apply takes effect in a lane at the start of its next pass, and the
       specification tells software to apply between passes.
     - ``spu_lane_tb +test=apply`` (an apply in mid-pass, and two applies in
       one pass). ``bimini_spu_tb +test=apply`` (a broadcast apply in
       mid-pass, and an apply to one lane of a pair). Both check that the
       running pass keeps its field.
   * - R9
     - Admission bubble. If a batch gets its fill pointers only when a
       scheduler place frees, BATCH 4 drops from 3.65 to 2.8 tuples per cycle
       per lane.
     - minor
     - One assigned batch waits ahead of the two scheduler places.
     - ``make model``, at the RTL's admission timing for BATCH 4, 8 and 16:
       3.69 with the waiting place and 2.83 without it at BATCH 4, the size
       that is built, and 4.00 (the input limit) at BATCH 8. The workload
       runs of both testbenches measure 3.690 (``spu_lane_tb``) and 3.605
       (``bimini_spu_tb``) at BATCH 4.
   * - R10
     - Spine height. With the notch floor at 60% of the height and a south
       strip and a lane below it, a 265 um high top left a spine under the
       plan's own 60 um.
     - minor
     - The height is derived from the south strip, a lane and a 60 um spine,
       divided by 0.6.
     - The top floorplan script (``flow/bimini_spu/floorplan.py``) derives
       the height this way (257.85 um, with a spine of 60.21 um under the
       notch floor, on its first run). ``make top-check``
       (``scripts/check_top_floorplan.py``) checks the spine and the notch
       floor against 60 um on the placed top, and ``make top-check-fails``
       shows that it fails on a damaged copy. A review of the top's global
       route congestion map is planned.

Second review of the plan
-------------------------

A second reading of the plan against the requirements found the cases below.
Each was given a directed test or check and run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 28

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - An apply near a pass boundary. All lanes use shift 0, and shift 4 is
       written and applied while stream 0 ends a pass. The frame reaches lane
       0 at least one ring cycle before lane 1, and in that window the stream
       delivers TLAST and the first beats of the next pass. Lane 0 starts the
       pass with shift 4 and lane 1 with shift 0, so key 0x12 leaves the pair
       under TDEST 1 and TDEST 2 in one pass. R8's rule, that software
       applies between passes, does not prevent it.
     - serious
     - An apply only stages the lane's pending copy. When the apply frame
       comes back to the top unrefused, the top marks the first beat of each
       stream's next pass, and both lanes of the pair commit on that mark
       (``in_apply``, added to the lane's ports, and ``apply_notice`` at the
       top). A second apply captured while one lane of a pair is held back
       before its marked pass can still split that pass. The specification
       states this, and it is listed as open.
     - ``bimini_spu_tb +test=boundary``: eight broadcast applies that
       alternate shift 0 and 4 at swept delays after a pass end on each
       stream, with random pass lengths. Every line of a pass must carry one
       field in both lanes, and passes that start 20 cycles or more before or
       after the frame's return must use the old or the new field.
       ``spu_lane_tb +test=apply`` checks the mark rules at the lane. The
       run fails with the bench fault ``late_return`` (``make sim-faults``).
   * - R12
     - Output pins facing the wrong block. The requirements give the notch to
       the decompression engine and put the outputs north, beside the notch,
       with a 500 ps output delay because the DMA fabric is adjacent. The plan
       put all four output streams, 2,332 pins, on the notch floor, which
       faces the engine, so their nets would have to cross or go round it at
       integration. The pin-side check, written from the plan, passed.
     - serious
     - The output pins stand on the north edge of the die west of the notch:
       streams 0 to 2 on M7 over the upper lanes 1, 3 and 5, stream 3 in the
       free column between lane 5 and the notch. The output FIFOs of pairs 0
       to 2 sit beside their merges and need no haul register, pair 3 keeps
       one, and the FIFOs shrink to 2, 2, 2 and 3 lines. A 13.5 um strip
       along the north edge holds the port buffers; the die is unchanged.
     - ``make top-check`` (``scripts/check_top_floorplan.py``) requires the
       outputs on the north edge west of the notch and over a lane on M7. It
       fails on the old floorplan (3 failures) and passes the new one (82 of
       82) on the placement of 20 December, with setup at -1.5 ps WNS at SS.
   * - R13
     - A core reset that overlaps an apply. The core is in reset when the
       request rises, so it captures nothing. If it also returned no
       acknowledge, the ring node would hold its values and refuse every
       later write and apply to that lane until a ring reset.
     - serious
     - Already handled: the acknowledge follows the synchronized request
       with no reset, so the handshake completes during a core reset too.
       The specification states that such an apply is discarded, and that
       one whose request reaches a lane in the last two clk cycles of its
       reset may be captured instead.
     - ``spu_lane_tb +test=reset_core`` (phases 8 and 9) and
       ``bimini_spu_tb +test=apply_reset``: a reset held over an apply, and
       resets that start 0 to 100 cycles after the apply's header, each
       followed by a write and an apply that must not be refused, and a
       marked pass that must use the right field.
   * - R14
     - Ready semantics at the lane. If ``in_ready`` were registered but the
       input slice held one beat, a beat taken while the lane's ready falls
       would be overwritten. If the lane registered ``out_ready``, a merge
       granting the same lane twice would take one line twice.
     - minor
     - Already handled: both are ordinary handshakes. The input slice holds
       two beats and raises TREADY only with room for both lanes, and the
       lane's ``out_ready`` is not registered, so the port never shows a
       taken line again. The specification now says so, and assertions in
       ``input_slice`` and ``lane_input`` check that no entry is overwritten.
     - ``bimini_spu_tb +test=handshake``: 120 beats followed by a falling
       TREADY, and 61 lines taken from one lane on consecutive cycles, with
       the line scoreboard. ``spu_lane_tb +test=fullpart`` (phase 4) at the
       lane. Bench faults ``lost_line`` and ``duplicate_line`` must fail.

Review of the final revision
----------------------------

The specification's section Final revision and the interface's final revision
registers were reviewed against the requirements by working cases through them
and by recomputing their timing and size from the kit's SS Liberty tables.
Each finding came with a failing case, and the specification was fixed as
stated before the final revision's RTL was written. A run marked planned
belongs to the final revision's testbenches and does not exist yet. The model
tests named here are in ``tests/test_hash.py`` and run with ``make
model-test``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 28

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The select of the flagged pass (``take_pending``) also picks the 129
       mode and mask bits, so the radix path passes the select's buffer tree
       for 134 loads, which the path table left out. On the table's own cell
       figures that path takes 818 ps of the stage's 840 ps. The cell figures
       were read at one slew and load, XOR2 from its fall arc only, so the
       claim that an XOR2 level is faster than a mux level did not hold.
     - moderate
     - The select is a register, loaded with the batch's apply flag and
       equal to ``pass_start & batch_apply`` whenever a batch is valid, and it
       is held in 18 copies that drive at most 16 mux selects each. The path
       table was redone with propagated transitions and wire load: worst path
       534 ps of 900 ps, against 629 ps with the AND2 select and 492 ps in
       the base. The XOR2 argument is removed.
     - ``scripts/hash_stage_paths.py`` (estimate). The assertion on the
       copies in ``lane_config`` in every run on the ``hash`` variant
       (planned). Setup at SS in the ``hash`` variant's synthesis and
       sign-off (planned).
   * - H2
     - On stream 1, a broadcast apply A comes back while lane 3 is held back
       by its output. The input slice takes TLAST of pass P and the marked
       first beat of P+1, and lane 2 commits A. The stream has started a
       pass, so the rule allowed a second apply B, which lane 3 captures and
       commits at P+1. Pass P+1 then leaves in hash mode from lane 2 and on
       SHIFT 4 from lane 3 under the same TDEST values.
     - moderate
     - PENDING (LANE_STATUS, 0x02) in every lane, set at a capture, cleared
       at the commit, read through ``sync_2ff``. A second apply waits until
       PENDING reads 0 in both lanes of every stream in use. The interface's
       meeting case states the split that an earlier second apply gives. The
       base has no flag and keeps the gap.
     - ``bimini_spu_tb +test=hash_pending`` and ``spu_lane_tb
       +test=hash_apply`` (planned). Model tests
       ``test_second_apply_before_pending_clears_splits_the_pair`` and
       ``test_second_apply_after_pending_clears_keeps_the_pair``.
   * - H3
     - A ring reset falls while a broadcast apply with hash masks is between
       lanes 2 and 3, so lanes 0 to 2 hold a captured copy and lanes 3 to 7
       none. An apply to lane 5 alone then comes back and marks every stream.
       Lanes 0 to 2 switch to hash mode and lane 3 stays in radix mode, while
       MODE reads 0 in every lane. The interface said only that the pending
       apply is dropped.
     - moderate
     - The interface states that a lane which captured before the ring reset
       keeps the copy pending (PENDING stays 1) and that the next apply that
       comes back unrefused, for any node, commits it. After a ring reset,
       software writes every lane's configuration and sends a broadcast
       apply, again until it comes back unrefused, before it applies to a
       single lane.
     - ``bimini_spu_tb +test=hash_ring_reset`` and ``spu_lane_tb
       +test=hash_reset_ring`` (planned). Model tests
       ``test_ring_reset_leaves_captured_copies_pending`` and
       ``test_broadcast_apply_after_ring_reset_brings_lanes_together``.
   * - H4
     - No bench writes MODE, so every run stays in radix mode. No parity tree
       reaches a port, a mutant that swaps two mask bits passes every bench,
       no run measures the throughput in hash mode, and the IR-drop check
       would take its activity from a run in which the trees never switch.
     - moderate
     - The specification lists the runs that the final revision's tests must
       cover: register access and reset values, the apply and PENDING, each
       reset alone in hash mode with an access in the first cycle after it,
       the held-back pair, the ring reset during an apply, and hash
       workloads with independent masks that print the throughput figure and
       give the activity for power and IR drop. Every base run must pass on
       the final revision as it stands.
     - ``spu_lane_tb`` and ``bimini_spu_tb`` with ``+test=hash_ring``,
       ``hash_apply``, ``hash_reset_core``, ``hash_reset_ring`` and
       ``hash_workload``, and ``bimini_spu_tb +test=hash_pending`` and
       ``+test=hash_ring_reset`` (planned). The ``hash`` variant's mutants,
       power and IR-drop runs (planned).
   * - H5
     - The revision probe wrote 1 to MODE, read it back and wrote 0. Hash-mode
       software that runs the probe again clears MODE, and its next apply,
       even one that changes a mask only, captures radix mode. A core reset
       does not clear MODE, so base software that starts after hash-mode
       software without a ring reset captures hash mode.
     - minor
     - REVISION (0x03), read-only, reads 1 on the final revision and 0 on the
       base, so the probe is one read that changes nothing. The
       specification states that only a ring reset or a write of 0 clears
       MODE, and that base software then starts after a ring reset. The base
       testbenches access only the unused lane addresses 0x05, 0x1F, 0x21,
       0x37 and 0x3C, so no base vector changes.
     - ``spu_lane_tb`` and ``bimini_spu_tb`` with ``+test=hash_ring``, and
       every base run on the final revision (planned). Model tests
       ``test_revision_tells_the_revisions_apart``,
       ``test_revision_read_leaves_hash_mode_alone`` and
       ``test_base_bench_addresses_stay_unused``. ``make cases`` writes the
       same 44 files as before.
   * - H6
     - The section gave three synthesized utilization figures (about 47%,
       46.9% and 47.2%), all from the 4,123.3 um2 of the netlist before the
       freeze, although the patch applies to the frozen netlist of 27,295
       cells at 44.3%. The placed estimate of 53.3% rested on the same early
       netlist.
     - minor
     - One synthesized figure on the frozen netlist, (4,151 + 273.5) / 9,371
       = 47.2%, with the select copies, PENDING and REVISION in the size
       table. The placed estimate is (4,151 + 574 + 273.5 + 29.7) / 9,371 =
       53.7%, 0.3 points under the placed check's 54%. Section Lane outline
       refers to this figure.
     - ``make measure-lane`` and ``make lane-check`` on the placed final
       lane (planned).
