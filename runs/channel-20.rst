Channel run 20: upper tree by region and the closure RTL, to GDS and sign-off
=============================================================================

Run 20 built ``llr_channel`` from synthesis on 6 threads with the RTL of
commit 5f5c5f5 (one-hot pop pointer copies in the framer) and the flow of
commit 72516e4 (upper tree by region, clock target 300 ps, clock ECO ahead
of the hold ECO), in the main build folder, through GDS, and ran a full
sign-off. The ECO was then run again with commit 402a141 and signed off once
more with ``--record``.

The first sign-off failed routing, LVS and parasitics on two nets::

    fail opens : 2 of 25405 signal nets open: clkdelay_eco_5_net (clkdelay_eco_5/Y on M1 at 105.713 69.696 um does not reach u_rx_data_gate.u_icg_clone55/CLK), ...

The clock ECO had put two delay cells in front of gate copies outside an
incremental route, so the global router never saw their nets. Commit
402a141 makes those changes inside one, and the second run routed clean.

Clock tree
----------

``flow/lib/clock_regions.tcl``, latency from the clock pin (ps):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SS min/mean/max
     - SS spread
     - FF min/mean/max
     - FF spread
   * - tree stage estimate
     - 298.0 / 316.3 / 335.7
     - 37.7
     - 187.5 / 197.9 / 212.4
     - 24.9
   * - global route
     - 306.8 / 327.2 / 343.3
     - 36.5
     - 192.7 / 206.0 / 222.2
     - 29.5
   * - routed, extracted (before the ECO)
     - 282.3 / 313.7 / 331.9
     - 49.6
     - 184.8 / 197.0 / 211.0
     - 26.2

Channel-16's routed sinks spread over 127.5 ps with 477 ps of root padding.
The clock ECO listed 6 leaves to delay and 7 to upsize on the routed tree.
The picture ``channel-20-clock.png`` shows the routed clock nets over the
placement of the ECO's database.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-16
     - channel-20
   * - verdict
     - SIGNOFF OPEN, 24 passed
     - SIGNOFF OPEN, 24 passed (routing, DRC, LVS, IR pass)
   * - setup inside, SS
     - -27.1 ps, 48 endpoints
     - -28.6 ps, 38 endpoints (``replay_ctrl.skip_address`` into the pop select copies)
   * - outputs, SS
     - -48.2 ps, 62 endpoints
     - -23.5 ps, 20 endpoints (``host_tx_pause``, ``rxq_data``)
   * - hold, FF
     - met
     - -2.4 ps, 1 endpoint (``pcs_rx_data[7]``)
   * - clock pin slew at TT (limit 60 ps)
     - 175.4 ps, 67 pins
     - 74.4 ps, 127 pins
   * - slew over 320 ps at SS
     - 32 pins (scan enable into the gate copies up to 372 ps)
     - 5 pins (a data wire and ``rxq_data`` D pins, 357 ps)
   * - hold cells (``checks/layout_shares.tcl``)
     - 13.05%
     - 10.28% (4,883 cells); 9.16% after the first ECO, whose two nets were open
   * - SLVT
     - 4.30%
     - 1.62%
   * - power, sustained workload, TT
     - 64.3 mW
     - 61.4 mW
   * - scan shift simulation
     - pass
     - pass, 4 chains, 73,478 checks (first ECO's database)

Not checked
-----------

The top was not rebuilt on this channel's views, so flat timing and the
flat clock check were not run.
