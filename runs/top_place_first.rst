Top placement, first runs
=========================

The top was placed with the lane as a macro from its placed abstract, on the
L-shaped floorplan of ``make top-floorplan``: 750.870 x 257.850 um, the notch
from x = 500.58 um and y = 154.71 um to the northeast corner, lanes 0, 2, 4, 6
and 7 in R0 along the south strip, lanes 1, 3 and 5 in MX above lanes 0, 2 and
4, channels of 10.77 to 10.82 um. The run of 01:20 used the first committed
flow (commit c2dca01); the run of 02:04 used the flow between that commit and
the next top flow commit, and its database is the one pictured below. Neither
was repeated on the last committed flow in this session.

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

In both runs every failing path starts at an output stream's TREADY, which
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

The fix that follows is in the RTL: put ``m_tdest``, ``m_tlast`` and the TKEEP
flops behind the same clock gate as ``m_tdata``, with the reset folded into
its enable, so that TREADY reaches only clock-gate enables and the few flops of
the FIFO's state. It has not been made or run yet.
