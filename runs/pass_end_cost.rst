Pass end cost at the top
========================

The specification's cost of a pass end came from the scheduler model, which
leaves out the top's input slices and output merge. This run measures it on
the top's RTL. The bench ``bimini_spu_pass_tb`` drives uniform keys in radix
mode on shift 0 (no apply after the reset), offers a beat on every input stream
in every cycle and holds every output ready. Each stream sends one pass of
4,000 beats, whose window of 3,000 cycles from cycle 500 after the first tuple
gives the sustained rate, and then 200 passes of 20 beats back to back, timed
at their input TLAST from the 20th to the 200th. The pass end cost is the
cycles of a short pass less the cycles that its 80 tuples per lane need at the
sustained rate.

With ``+tuples=4`` only tuples 0 to 3 of a beat are kept, so lane 2i takes four
tuples a half beat and lane 2i+1 sees only the TLAST beats. With ``+tuples=8``
both lanes of every pair are busy, and the slower lane's rate is used. The bench
checks that every tuple leaves once, on its own pair's output and in the
partition of its key bits 3:0, and that every pass ends with one TLAST beat.

::

  make sim-top-pass THREADS=2
  make HASH_DIR=/tmp/bimini_hash hash-sim-top-pass THREADS=2

Both ran on commit fc1eacc's RTL with Verilator 5.046, building with 2 jobs
(about 23 s each) and simulating on 1 thread (0.4 to 0.8 s a run). The final
revision's patched copy was made in ``/tmp/bimini_hash`` rather than
``build/hash``. Its logs equal the base's line for line, as radix mode is the
same in both revisions.

::

  stream 0: 3.679 tuples per cycle, 49.51 cycles a short pass against 21.75 at that rate, pass end 27.76 cycles
  stream 2: 3.640 tuples per cycle, 49.35 cycles a short pass against 21.98 at that rate, pass end 27.37 cycles
  FIGURE pass_end_cycles 27.95
  BENCH PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Tuples per cycle, long pass
     - Cycles a short pass
     - At the sustained rate
     - Pass end (cycles)
     - Share of a 2,700-cycle pass
   * - ``+test=pass_end``, lane 2i alone
     - 3.640 to 3.708
     - 49.35 to 49.55
     - 21.57 to 21.98
     - 27.37 to 27.95
     - 1.01% to 1.04%
   * - ``+test=pass_end +tuples=8``, both lanes
     - 3.609 to 3.656 (slower lane)
     - 60.74 to 60.93
     - 21.88 to 22.16
     - 38.74 to 39.01
     - 1.43% to 1.44%
   * - Scheduler model (``make model``, seed 1)
     - 3.685
     -
     -
     - 21
     - 0.78%

A copy of the bench with 40-beat passes, built outside the repository, gave
26.76 to 27.82 cycles for one lane and 40.45 to 40.93 for both, so the cost
changes little with the pass length. The specification now gives about 28
cycles (about 1%) for one busy lane and about 39 (about 1.4%) with both lanes
of a pair busy.

Not run: Icarus, skewed keys, hash mode, output backpressure, a ring clock
other than 100 MHz and the lane's own bench. Where the top spends the cycles
beyond the model's 21, and the 11 more that a second busy lane costs, was not
traced.
