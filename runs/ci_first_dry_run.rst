First run of the CI script
==========================

``.ci/run`` on a clean clone of commit c2dca01 took 15.5 minutes of wall time
on this machine and stopped at its last step.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 73 s        (spu_lane)
   PASS  mutants      2 of 2 items passed, 343 s       (bimini_spu)
   lane: 4_1_global_quick       86 s
   ci: the lane floorplan check failed on a turned macro, as it must
   FAIL  exceptions   2 of 3 items passed, 102 s
           fail paths: 2 of 16 exceptions match no path in any mode:
           set_max_delay at constraints/bimini_spu/func.sdc:91,
           set_false_path at constraints/bimini_spu/func.sdc:92

The two exceptions bound the paths from ``ring_clk`` registers to ``clk``
registers at the top. In the top's own logic such paths exist only through the
scan chains' lockup latches, which the flow adds at placement, so the early run
on the synthesized netlist finds nothing for them to match. The exceptions are
now applied only where lockup latches exist, so they match their paths in the
placed and final databases and are left out of a netlist without scan.
