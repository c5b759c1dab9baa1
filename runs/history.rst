Results outside the pass records
================================

These results were measured on builds that have a record of their own, after
that record was written, or by the function checks, which have none. Each
names the run or commit that gave it. The pass records and the run table hold
everything else.

RTL freeze
----------

RTL freeze is declared at commit e3ca27b, the RTL with the pass-aligned apply,
on which the lane was first taken to GDS. Every later RTL change names its
reason in its commit message. Two changes followed, neither in a lane file.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9bb42c3
     - The top's reset distribution registers clear at once from their
       synchronizers.
     - The failing gate-level simulation of build B (top, fourth pass).
   * - 86903c0
     - Each lane's ``out_ready`` is driven from a register in the output
       merge, and the output FIFOs' slot clock gates ignore TREADY.
     - Build C's setup report (top, fifth pass).

Lane measurements on the fourth pass
------------------------------------

``make measure-lane`` ran on the lane's fourth pass (flow of commit 09ac294)
after its record was written, and passed 7 of 7 steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Utilization on the plan's basis, at floorplan
     - 44.3%
     - 44%
   * - SLVT share, synthesized
     - 13.1%
     - at most 32%
   * - SLVT share, routed
     - 5.3%
     - at most 32%
   * - Port register clock offset from the mean, SS
     - 39.0 ps
     - at most 50 ps
   * - Port register clock offset from the mean, FF
     - 24.1 ps
     - at most 50 ps

Top measurements on build C
---------------------------

``make measure-top`` on build C (top, fourth pass) counted the top's own cells
at 25,503 after synthesis and 32,435 after placement, and their SLVT share at
13.7% after placement. The routed figures (45,675 cells with 5,692 hold
buffers, SLVT 9.9%) are in the fourth pass's record.

Function checks
---------------

Both testbenches pass all their runs (12 at the lane, 12 at the top), and
``make sim-faults`` catches all five faults planted in the benches. The
four-state simulation (``make xsim``, the top's RTL with the synthesized lane
netlist, 63 s on 20 December) found 46 of 46 control outputs known after each
reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
     - Bar
     - Run
   * - Line coverage
     - 99.3%
     - 99.5%
     - 90%
     - lane, first full pass; top, ``signoff ... --only coverage,mutants``
       with the configuration of commit fbebc92
   * - Branch coverage
     - 98.9%
     - 98.9%
     - 90%
     - the same
   * - Mutants killed, first set
     - 27 of 30
     - 27 of 30
     - 26 of 30
     - lane, ``signoff ... --only mutants`` at commit 9a2ca08; top, fifth
       pass
   * - Mutants killed, second set
     - 20 of 20
     - 19 of 20
     - 14 of 20
     - the same

The surviving mutants change nothing that the interface constrains. At the
lane they are a reset value that no output reads (``report_valid``) and a
clock gate held open on idle macro pins. At the top they are pointers rounded
to other buffer lines, a haul clock gate held open, and empty half beats that
the top already drops. The plan gives, beside the logic that each one
changes, the reason why no test can catch it.

Two earlier survivors are now caught by directed benches of commit c5b5850: a
younger batch retiring a cycle later (``spu_lane_retire_tb``) and the ring
reset synchronizer's first flop left unreset (``bimini_spu_reset_tb``). In the
lane's sign-off of the whole run of commit af2b340 the design's own bench kills
90.0% of all mutants and 100.0% of the control set, and the survivors it names
are the two above.

A sequential key pattern (ID = row mod 16) puts a whole batch on one macro and
halves the lane's rate. Only uniform keys are specified.
