Runs
====

Placement figures are at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks and parasitics estimated from placement, or from global routing where
the stage reached says so. Hold is shown before any hold repair, which
follows the clock tree. Overflow is the global router's total over M2 to M5,
or the global placer's estimate where noted. No level has been detail-routed,
so no DRC count exists yet. Every run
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
   * - channel-3
     - ``llr_channel``
     - global routing, bank-wise floorplan
     - -788.9 (+7.8 placed)
     - -77,564 (0.0 placed)
     - -19.7
     - 18,666 (M2 12,396)
     - not routed
     - 11,447 (54%)
     - 6, 4 min placement, 24 min routing
   * - channel-4
     - ``llr_channel``
     - global routing, macros grouped by half
     - -188.4 (+33.8 placed)
     - -18,093 (0.0 placed)
     - -19.7
     - 0
     - not routed
     - 11,439 (54%), 21,077 cells
     - 3, 5 min placement, 1 min routing
   * - rxbuf-3
     - ``llr_rxbuf``
     - placement without setup repair, registered reset, outputs not yet registered
     - -37.8
     - -2,982
     - -19.9
     - not measured
     - not routed
     - 29,728 (50%), 57,623 cells
     - 3, 11 min
   * - top-1
     - ``llr_top``
     - floorplan, with both partitions' placed views
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 2,075 um2 of its own cells after synthesis
     - 6, 1 min
   * - top-2
     - ``llr_top``
     - placement on the partitions' views
     - -154.3 (-106.4 after global placement)
     - -358.3 (-164.1)
     - +17.9
     - not measured
     - not routed
     - 149,314 (87%) with the partitions, 24,107 cells
     - 3, 6 min
   * - rxbuf-4
     - ``llr_rxbuf``
     - placement with setup repair, ``scan_en`` held in the flow, outputs registered
     - +10.5 (-1.1 after global placement)
     - 0.0 (-1.1)
     - -19.9
     - not measured
     - not routed
     - 29,709 (50%), 57,338 cells
     - 3, 11 min
   * - channel-5
     - ``llr_channel``
     - global routing with repair after it
     - +1.2 (-188.4 before repair, +33.8 placed)
     - 0.0 (-18,093)
     - -19.7
     - 0
     - not routed
     - 11,457 (54%), 21,148 cells
     - 3, 7 min from synthesis, 2 min routing
   * - top-3
     - ``llr_top``
     - placement on views written again, clock tree path removed from them
     - +45.0 (+55.6 after global placement)
     - 0.0 (0.0)
     - -17.9
     - not measured
     - not routed
     - 149,304 (87%) with the partitions, 23,928 cells
     - 3, 8 min

The pictures are drawn by ``make picture-LEVEL``, which draws the placed
database unless ``PICTURE_DATABASE`` names another: ``channel-4.png`` shows
the placed channel of run 4, ``top-2.png`` the floorplan
(``2_1_floorplan.odb``) of top run 2 and ``top-3.png`` the placed top of
run 3. Each record names the commit that its run used. The
top's figures rest on the partitions' abstracts and on typical-only SRAM
views, so they are estimates.
