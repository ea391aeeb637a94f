Runs
====

Placement figures are at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks and parasitics estimated from placement. Hold is shown before any hold
repair, which follows the clock tree. Overflow is the global placer's routing
estimate, and no level has been routed, so no DRC count exists yet. Every run
used a pinned thread count, and the channel gave the same figures on 1 and 6
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area, cells and macros (um2)
     - Threads, time
   * - channel-1
     - ``llr_channel``
     - global placement, routability mode
     - not reported
     - not reported
     - not reported
     - 40.5% of tiles, congestion 1.33
     - not routed
     - 11,186 after synthesis
     - 6, 17 min
   * - channel-2
     - ``llr_channel``
     - placement
     - +13.1 (-22.6 after global placement)
     - 0.0 (-76.2)
     - -19.7
     - not measured
     - not routed
     - 11,447 (54%)
     - 6 and 1, 4 min
   * - rxbuf-1
     - ``llr_rxbuf``
     - setup repair, stopped
     - -240.2 after global placement
     - -190,215
     - -19.7
     - not measured
     - not routed
     - 28,504 after synthesis
     - 6, stopped after 5 min of repair
   * - rxbuf-2
     - ``llr_rxbuf``
     - placement without setup repair
     - -240.3 (register to register -120.3)
     - -190,112
     - -19.9
     - not measured
     - not routed
     - 29,081 (51%)
     - 6, 9 min
   * - top-1
     - ``llr_top``
     - floorplan, with both partitions' placed views
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 2,075 own cells after synthesis
     - 6, 1 min
