Buffer partition run 1: unregistered reset
==========================================

``llr_rxbuf`` (41,410 cells after synthesis, 16 macros) was placed
timing-driven with the 914 ps clock. After global placement the slow corner
missed by far more than the channel did, and every one of the worst paths
starts at the partition's ``rst_n`` port::

    slow setup_wns_ps -240.2
    slow setup_tns_ps -190215.4

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_slice3.u_queue_manager.frame_mask[44]$_SDFFE_PN0P_
         503.0  503.0 v input external delay
     1    550.0 v rst_n (in)
     2    601.5 v wire526/Y (BUFx12f_ASAP7_75t_R)
    19    914.2 ^ place11532/Y (BUFx5_ASAP7_75t_L)
    21   1087.2 ^ place9001/Y (BUFx6f_ASAP7_75t_L)
     1   1118.3 v _49425_/Y (AOI21x1_ASAP7_75t_R)
                            -240.2   slack (VIOLATED)

``rst_n`` reaches the synchronous reset logic of all four slices without a
register at the partition edge. Its pin is on the west edge, and slice 3
lies 350 to 470 um to the east. The path takes 615 ps inside the partition
(11 cells, six of them buffers) against the 411 ps that the input budget
leaves. Setup repair ran for five minutes at 1,895 violating endpoints
without finishing its first pass, so the run was stopped.

This is an RTL fault: the interface specification registers every partition
port at the edge except ``host_rx_ready``. A register on ``rst_n`` at the
partition edge, and one more stage in each slice, would give the reset tree a
whole cycle from each register. Until then the buffer partition is placed
without setup repair, which the setting ``PLACE_REPAIR_TIMING`` records, and
its slack is reported as it stands.

Not checked: whether other paths than the reset tree miss, beyond the 20
worst, which were all reset paths. The placement report now lists the worst
register-to-register paths on their own.

The second run placed the partition without setup repair. It passes the
early sign-off run (lock, placement taps, sdc, constrained, exceptions), and
its figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - rxbuf-2
   * - WNS and TNS, slow corner
     - -240.3 ps, -190,112 ps
   * - worst register-to-register path, slow corner
     - -120.3 ps
   * - WNS, fast corner
     - +2.9 ps
   * - area, cells and macros
     - 29,081 um2 (51%)
   * - cells by threshold voltage
     - RVT 87.2%, LVT 12.8%, SLVT none

The worst register paths, still without repair, lie in slice 3:
``u_slice3.u_sp_sched.active`` to the address pins of
``u_slice3.g_bank[3].u_sram.u_macro`` (18 cells, 959 ps), and
``u_slice3.beat_valid`` to ``u_slice3.u_pfc_ctrl.refresh_timer[0][16]``
(29 cells, 973 ps). The scheduler decision drives the SRAM read address in
the same cycle, and the refresh timer update waits on the beat valid
through a long chain. Both want a register stage or a simpler next-state
function in the RTL before repair can be judged.
