Top placement runs
==================

The top was placed with the lane as a macro from its placed abstract, on the
L-shaped floorplan of ``make top-floorplan``: 750.870 x 257.850 um, the notch
from x = 500.58 um and y = 154.71 um to the northeast corner, lanes 0, 2, 4, 6
and 7 in R0 along the south strip, lanes 1, 3 and 5 in MX above lanes 0, 2 and
4, channels of 10.77 to 10.82 um. The run of 01:20 used the first committed
flow (commit c2dca01); the run of 02:04 used the flow between that commit and
the next top flow commit. The run of 03:10 used the top flow of commit b1e8c81:
its files were last changed before that commit and before the run started,
and no file of the top flow changed during the run. Its stamps were later
overwritten by another run, so this rests on the files' times. The run of
03:31 used the flow of commit f4dcd56, whose files match that run's content
stamps, and gave the same figures. The database of the run of 03:10 is the
one pictured below.

.. image:: pictures/bimini_spu_place.png

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - TNS
     - Own cells placed
     - SLVT share
   * - 01:20
     - -580.7 ps
     - -7,135.8 ps
     -
     -
   * - 02:04
     - -266.1 ps
     - -3,031.9 ps
     - 53,367 (10,040.6 um2)
     - 7.3%
   * - 03:10
     - +8.7 ps
     - 0
     - 49,827 (9,584.6 um2)
     - 7.2%
   * - 03:31
     - +8.7 ps
     - 0
     - 49,827 (9,584.6 um2)
     - 7.2%

In the first two runs every failing path starts at an output stream's TREADY, which
arrives 450 ps after the clock, and ends at the output FIFO's output
register. The worst of the 02:04 run:

.. code-block:: text

                          450.0  450.0 v input external delay
         1    3.7   26.7   12.5  462.5 v m1_axis_tready (in)
         1   23.3  127.7   42.0  525.2 ^ _39410_/Y (NOR2x2_ASAP7_75t_SL)
         1   13.1   80.2   46.6  679.5 ^ _39443_/Y (AO21x2_ASAP7_75t_SL)
         2   31.3   23.4   29.1  724.1 ^ wire14858/Y (BUFx12f_ASAP7_75t_SL)
         1    2.7   19.9   47.7  991.8 v _39812_/Y (AND3x4_ASAP7_75t_SL)
         1   27.0   24.0   61.3 1107.4 v wire18272/Y (BUFx16f_ASAP7_75t_R)
         1    1.4   67.2   37.9 1197.7 ^ _39813_/Y (AOI211x1_ASAP7_75t_SL)
                                 931.8   data required time
                                -266.1   slack (VIOLATED)

Two causes add up. TREADY steers the load of the flops that are not behind the
output register's clock gate (``m_tdest``, ``m_tlast`` and the TKEEP flops) and
the FIFO's slot selects through about six gates. And those flops are spread
along the stream's pins on the notch floor, so the nets between the gates
carry 20 to 30 fF of wire each. The first run was a further 315 ps worse. Its
worst path ran through eight repeaters in a row between the FIFO's gates; the
changes between the two runs were to the floorplan and placement settings
of the top flow.

In the run of 03:10 these paths meet timing, and the worst path runs from a
credit register of pair 0's haul through the merge's grant into the lane's
``out_ready``, whose setup in the lane's abstract is 443.2 ps:

.. code-block:: text

         7    5.7   79.7   87.2   87.2 ^ u_haul0.g_return[0].credit_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         1    5.8   69.4   62.5  150.3 ^ _22373_/Y (AND4x1_ASAP7_75t_SL)
         2    1.2   32.9   28.1  270.1 v _37663_/Y (NOR3x1_ASAP7_75t_R)
        10   33.4   81.0   53.0  452.7 v _37666_/Y (BUFx4f_ASAP7_75t_L)
                   206.5   65.4  518.1 v u_lane1/out_ready (spu_lane)
                                 526.8   data required time
                                   8.7   slack (MET)

The TREADY paths still have little margin. A change in the RTL would give
them more: put ``m_tdest``, ``m_tlast`` and the TKEEP flops behind the same
clock gate as ``m_tdata``, with the reset folded into its enable, so that
TREADY reaches only clock-gate enables and the few flops of the FIFO's state.
It has not been made.

The run also shows slew and capacitance misses of 8.5 ns and 9.4 pF on the
nets that drive each lane's ``scan_en`` pin. The lane's abstract gives that
pin the load of all 7,900 scan enables of the lane, since the lane flow holds
``scan_en`` at 0 by case analysis and leaves the net unbuffered. It does not
move functional timing, but the electrical check of both levels will fail
until the lane buffers ``scan_en``.
