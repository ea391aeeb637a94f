Top run 3: placement on the partitions' current views
=====================================================

``llr_top`` was placed from the tree at commit 5899625, on 3 threads, with
the ready ports of the host transmit interface driven straight from their
station registers (commit e51cd7c). The partitions' views were written again
from channel run 5 and buffer partition run 4, which is the first from the
RTL that registers every output at its pin. Each corner was written in its
own session. The buffer partition is 127.44 um high, so the die is
510.9 x 341.3 um. Every figure rests on the partitions' views and on
typical-only SRAM views, so every figure is an estimate. Clocks are ideal.

The first placement on the new views met at the slow corner (+26.3 ps), but
every path out of a partition read impossibly early::

    Startpoint: u_rxbuf (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: host_rx3_data[204] (output port clocked by core_clk)
       0.0    0.0 ^ u_rxbuf/core_clk (llr_rxbuf)
    -1190.8 -1190.8 ^ u_rxbuf/host_rx3_data[204] (llr_rxbuf)
                            1623.8   slack (MET)

The view's arc for that pin is 269 ps at the load it sees, but the clock pin
also carried a clock tree path of 1,473 ps (1,119 ps falling), and with ideal
clocks the top subtracted it from every output arc. The channel's view
carried 746 ps, so ``rxq_valid`` read -535 ps. The figure is the delay of the
largest clock gate into its unbuffered fan-out in the placed database (in
the channel, an ``ICGx1`` in ``u_tx_framer`` driving 257 registers and
114.8 fF). The views are written before the clock tree, so the path was
both wrong for the top and not yet real. The abstract stage now sets the
clock tree path of every view to zero, until the views come from a
database with a clock tree, and checks that it found exactly two.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - top-2 (old buffer views)
     - run 3, clock tree path in the views
     - run 3, views fixed
   * - WNS after global placement
     - -106.4 ps
     - +73.2 ps
     - +55.6 ps
   * - WNS, placed
     - -154.3 ps
     - +26.3 ps
     - +45.0 ps
   * - TNS, placed
     - -358.3 ps
     - 0.0 ps
     - 0.0 ps
   * - ``host_rx3_data[204]``, arrival at the port
     - not reported
     - -1,189.8 ps
     - 283.5 ps
   * - hold WNS, slow and fast, before hold repair
     - +17.9 ps, not reported
     - +18.6 ps, +2.8 ps
     - -17.9 ps, -14.0 ps
   * - setup WNS, fast corner
     - -38.9 ps
     - +217.9 ps
     - +227.3 ps
   * - area, cells and partitions
     - 149,314 um2 (87%), 24,107 cells
     - 149,327 um2 (87%), 24,198 cells
     - 149,304 um2 (87%), 23,928 cells
   * - cells by threshold voltage
     - RVT 93.8%, LVT 6.1%
     - RVT 94.0%, LVT 6.0%
     - RVT 94.4%, LVT 5.6%

The ``host_tx<c>_ready`` ports, the three failing endpoints of top-2, now
leave a register and arrive at 280 ps against the 434 ps that the output
budget leaves (+154.0 ps). The partition outputs arrive at the top's ports
and stations in 200 to 285 ps, so ``host_rx3_data[204]`` leaves +150.5 ps,
the channels' ``rxq`` outputs reach their stations with +595.9 ps and the
buffer partition's ``pfc`` outputs with +656.9 ps.

The worst path at the slow corner is in the statistics counters::

    Startpoint: u_retry_stats.event_q[34]$_DFF_P_
    Endpoint: u_retry_stats.count[3][171]$_SDFFCE_PN0P_
     135.1  135.1 v u_retry_stats.event_q[34]$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_R)
      94.4  386.7 v place2641/Y (BUFx3_ASAP7_75t_L)
      41.7  814.0 ^ _23842_/Y (AND3x1_ASAP7_75t_R)
                              45.0   slack (MET)

``retry_stats`` registers the channels' ``stat_event`` bits once
(``event_q``) and adds each to its 32-bit counter in the next cycle. The
placer puts channel 3's ``event_q`` in the station channel beside that
channel, so the wire to the counters in the west strip (over 330 um, three
buffers, 250 ps) and the counter's increment share one cycle. It meets, and
it is an RTL matter if it stops meeting: a second register stage for
``stat_event`` beside the counters would give the wire its own cycle. The
next paths are ``host_rx<c>_ready`` into the buffer partition (+106.3 ps),
``s_axi_araddr`` into ``s_axi_rdata`` (+113.5 ps) and ``s_axi_wvalid`` to
``s_axi_wready`` (+117.2 ps), which is combinational through the register
block.

Hold, before any hold repair, now misses only where the ``pcs_rx<c>_data``
ports enter the channels straight from the die edge. With a minimum input
delay of 0 ps they arrive in 3 ps, against 17 ps required at the fast corner
(the channel's hold arc and the 8 ps uncertainty).
The views with the clock tree path had hidden these.

Not checked: paths inside the partitions, flat timing, hold repair, shift
mode, the clock tree and global routing of the top. The views are still
written from the placed partitions, not from channel run 5's repaired global
route.
