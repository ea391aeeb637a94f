Buffer partition run 16: new host receive output and upper tree, from synthesis to detailed routing
===================================================================================================

Run 16 built ``llr_rxbuf`` from synthesis on 6 threads with the RTL of
commit 5f5c5f5 (host receive output from slot registers) and the flow of
commit 402a141 (upper tree by region, clock target 300 ps), in the main
build folder, to detailed routing. The final database is still taken from
detailed routing, without the hold ECO, and no sign-off was run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rxbuf-13
     - rxbuf-16
   * - tree stage SS, from the clock pin, min/mean/max (spread)
     - not read
     - 262.0 / 308.3 / 332.3 (70.3)
   * - global route SS, min/mean/max (spread)
     - 474.6 / not read / 665.9 (191)
     - 275.4 / 324.5 / 352.7 (77.2)
   * - global route FF, min/mean/max (spread)
     - not read
     - 197.8 / 224.5 / 258.2 (60.5)
   * - worst clock pin slew SS on global-route parasitics
     - not read
     - 92.6
   * - setup WNS / TNS at global routing, SS
     - -257.2 / -138,400
     - -97.7 / -14,291
   * - hold WNS at global routing, SS / FF
     - -56.9 / -90.5
     - +19.1 / +6.9
   * - hold buffers, all from the tree stage (``checks/layout_shares.tcl``)
     - 20,991 (13.90% in rxbuf-12)
     - 11,685, 8.09% of cell area
   * - SLVT
     - 5.85% (rxbuf-12)
     - 13.46%
   * - detailed routing
     - 0 violations
     - 0 violations

The worst setup path is still ``host_rx<c>_ready``, now into the select
copies of the new output::

    Startpoint: host_rx0_ready (input port clocked by core_clk)
    Endpoint: u_slice0.beat_select[44]$_SDFFE_PN0P_
                             -97.7   slack (VIOLATED)

At placement the new output started at -206.2 ps on ``host_rx_data`` before
repair, so the structure moves the miss from the ready fan-out onto the
output multiplexer without closing it. An output stage with registers at
the pins is the next attempt.

Hold at global routing is met at both corners, which makes the hold ECO of
this partition feasible for the first time; it was not run. The latest
sinks lie 23 ps beyond the 330 ps that the budget allows a partition, and
the spread of 77.2 ps leaves 13 ps of the 90 ps window for the channel and
the top.

Not checked
-----------

No extraction of the routed database, hold ECO, GDS or sign-off was run.
