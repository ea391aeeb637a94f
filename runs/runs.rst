Runs
====

Figures are at the slow corner (SS, 0.63 V, 100 C). Runs up to channel-5
have ideal clocks and parasitics estimated from placement, or from global
routing where the stage reached says so, and their hold is shown before any
hold repair, which follows the clock tree. Later runs have propagated
clocks, and a sign-off figure reads the layout with extracted parasitics.
Until commit fc6a19d the flow's own final report timed the routed design
without wire parasitics, because ``extract_parasitics`` keeps its result in
the database and the report never read it back. Those rows give the sign-off
figure where one was run, and the flow's figure only in parentheses. Overflow is the global router's total over M2 to M5,
or the global placer's estimate where noted. The DRC column counts the
detailed router's own violations. Every run used a pinned thread count, and
the channel gave the same figures on 1 and 6 threads.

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
   * - channel-6
     - ``llr_channel``
     - clock tree trials on the placement of run 5, no scan
     - +1.7 after the tree's repair
     - 0.0
     - +27.8 (SS), +10.2 (FF)
     - not measured
     - not routed
     - about 12,000 (57%)
     - 4 to 6, 3 to 20 min a trial
   * - channel-7
     - ``llr_channel``
     - GDS with scan, clock tree and routing; sign-off run
     - -21.4 at sign-off (+69.5 on the flow's extraction, -0.8 after global routing)
     - -339.9 at sign-off
     - -53.7 (SS), -75.7 (FF) at sign-off
     - 0
     - 0 (detailed router)
     - 12,359 (59%)
     - 6, 2 h 10 min from synthesis
   * - top-4
     - ``llr_top``
     - H-tree and padded branches; hold repair stopped by legalization
     - -371.5 after the tree, before repair
     - -24,080
     - -405.6 (SS), -333.9 (FF) before repair
     - not measured
     - not routed
     - 149,585 (87%) with the partitions
     - 6, 43 min to the tree stage
   * - channel-8
     - ``llr_channel``
     - global routing; stopped on overflow
     - -679.8 after global routing and repair (-9.3 after the tree)
     - -67,133
     - -240.8 (SS), -255.3 (FF)
     - 1,331
     - not routed
     - 12,824 (61%), 32,400 cells
     - 6, 55 min to global routing
   * - rxbuf-5
     - ``llr_rxbuf``
     - clock tree, LVT; views written from it for the top
     - -41.3 after the tree's repair
     - -12,303.8
     - +11.3 (SS), -31.0 (FF)
     - not measured
     - not routed
     - not reported
     - 6, 1 h 10 min from synthesis
   * - rxbuf-6
     - ``llr_rxbuf``
     - global routing, SLVT tree; stopped during repair
     - -25.9 after the tree's repair, -999.0 on global-route parasitics
     - -624,095 on global-route parasitics
     - -17.9 (SS), -58.6 (FF) after the tree; -379.4 (SS) on global-route parasitics
     - 0 before repair
     - not routed
     - not reported
     - 6, 1 h 15 min to global routing
   * - channel-9
     - ``llr_channel``
     - global routing; stopped on overflow
     - -5.7 after the tree's repair
     - -43.5
     - +24.4 (SS), +18.6 (FF) after the tree's repair
     - 747 before repair
     - not routed
     - not reported, 25,700 cells at the tree
     - 6, 35 min from the tree to global routing
   * - rxbuf-7
     - ``llr_rxbuf``
     - global routing; stopped on overflow
     - -17.6 after the tree's repair
     - -216.8
     - +24.4 (SS), +7.4 (FF) after the tree's repair
     - not reached, still in extra iterations
     - not routed
     - 34,218 (58%) at the tree
     - 6, 1 h from the tree
   * - channel-10
     - ``llr_channel``
     - global routing; stopped on overflow
     - -16.9 after the tree's repair (-35.4 placed)
     - -119.8
     - +24.5 (SS), +19.9 (FF) after the tree's repair
     - 5,219 before repair (894 with the later layer adjustments)
     - not routed
     - not reported
     - 6, 45 min to global routing
   * - channel-11
     - ``llr_channel``
     - GDS and views
     - -47.5 sign-off (+51.0 in the flow's report without wires, -33.8 at global routing)
     - not read at sign-off
     - -21.6 (FF) sign-off, SS met (-43.7 and -37.2 in the flow's report)
     - 0
     - 0
     - 12,484 (59%)
     - 6, 1 h 20 min from placement to views
   * - rxbuf-8
     - ``llr_rxbuf``
     - GDS; views from the tree stage
     - -208.4 sign-off (-37.1 in the flow's report without wires, -207.1 at global routing)
     - -74,990 sign-off
     - -164.5 (SS), -189.4 (FF) sign-off (-69.4 and -40.0 in the flow's report)
     - 0
     - 1
     - 33,978 (58%)
     - 6, 3 h 40 min from placement to GDS
   * - top-5
     - ``llr_top``
     - placement; failed four times (legalization, kept cells)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reported
     - 6, about 15 min an attempt
   * - top-6
     - ``llr_top``
     - clock tree; legalization after hold repair failed
     - -63.9 placed, ideal clocks
     - -183.5
     - not reached
     - not reached
     - not routed
     - 149,691 (87%) placed
     - 6, 40 min from placement
   * - top-7
     - ``llr_top``
     - GDS, on partition views; sign-off recorded (fails), flat checks run
     - -277.5 sign-off, -373.3 flat (-64.2 in the flow's report without wires, -299.2 at global routing)
     - -139.9
     - -246.7 (SS), -269.0 (FF) in the flow's report without wires
     - 0
     - 0
     - 150,057 (87%), partitions included
     - 6, 2 h 50 min from the tree to GDS
   * - channel-12
     - ``llr_channel``
     - GDS, in a build folder of its own
     - -42.4 sign-off, and the same in the flow since fc6a19d (+59.4 in its report without wires, -9.2 at global routing)
     - -1,621.7
     - -16.6 (SS), -31.2 (FF) sign-off (-60.0 and -43.7 in the flow's report)
     - 0
     - 0
     - 12,477 (59%)
     - 6 at low priority, 2 h from synthesis to GDS
   * - channel-13
     - ``llr_channel``
     - GDS after the hold ECO; sign-off recorded
     - -45.1 sign-off (-49.9 routed, -27.9 at global routing)
     - -1,391 sign-off
     - met at sign-off (+36.9 SS, +9.2 FF in the flow's final report; -33.4 FF before the ECO)
     - 0
     - 0 in the router; sign-off routing and DRC fail (ECO routing without minimum-area patches)
     - 12,600 (60%), 28,045 cells
     - 6, 2 h 20 min from the tree to GDS
   * - channel-14
     - ``llr_channel``
     - GDS after the hold ECO of run 13's routed database, without extraction before routing; sign-off OPEN, recorded
     - -57.2 sign-off
     - -2,076 sign-off
     - met at sign-off in both modes at SS, TT and FF
     - 0
     - 0; sign-off routing, DRC and LVS pass
     - 12,600 (60%), 28,045 cells
     - 6, 45 min for the ECO and GDS
   * - rxbuf-9
     - ``llr_rxbuf``
     - global routing, stopped
     - -26.9 after the tree; -580.7 at global routing before repair
     - -2,590.5 after the tree
     - +15.9 (SS), +7.6 (FF) after the tree
     - 0
     - not routed
     - not reported
     - 6, 1 h 50 min from the floorplan
   * - top-8
     - ``llr_top``
     - tree stage, failed (see record)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reported
     - 6, 1 h 40 min
   * - rxbuf-10
     - ``llr_rxbuf``
     - detailed routing; lost with its machine before the ECO ended
     - -132.5 at global routing, repaired (-25.2 after the tree)
     - -84,584 at global routing
     - -150.2 (SS), -140.4 (FF) at global routing
     - 0
     - not finished
     - not reported
     - 6 at low priority, 2 h 10 min from placement to global routing
   * - top-9
     - ``llr_top``
     - global routing (restarted after a legalization stop); lost with its machine before it ended
     - -345.9 after the tree
     - -47,231.4 after the tree
     - +20.2 (SS), +20.1 (FF) after the tree
     - not reached
     - not routed
     - not reported
     - 6
   * - channel-15
     - ``llr_channel``
     - GDS from synthesis with split leaves and the hold ECO; sign-off OPEN, recorded
     - -57.3 sign-off (-29.8 inside, -1.0 at global routing)
     - not read at sign-off
     - +9.6 at sign-off, worst of both modes at SS, TT and FF
     - 0
     - 0 in routing, 3 after the ECO's routing; sign-off routing and DRC pass
     - 3,820 um2 of cells, 28,103 cells
     - 6, 36 min from synthesis to GDS
   * - rxbuf-11
     - ``llr_rxbuf``
     - ECO stopped on congestion (``GRT-0232``) after 11,103 hold misses
     - -132.5 at global routing, repaired (-25.2 after the tree)
     - -84,584 at global routing
     - -150.2 (SS), -140.4 (FF) at global routing
     - 0
     - routed; no final database
     - not reported
     - 6, 1 h 20 min from synthesis to detailed routing
   * - top-10
     - ``llr_top``
     - tree stage, stopped on the hold buffer bound (``RSZ-0060``)
     - -148.2 placed, -324.2 after the tree's setup repair
     - -40,175 after the tree's setup repair
     - -81.1 (FF) placed; 2,137 endpoints up to -192.0 before hold repair
     - not reached
     - not routed
     - not reported
     - 6, 35 min from the floorplan
   * - channel-16
     - ``llr_channel``
     - GDS from synthesis on a new machine, ECO again after a script edit broke it; sign-off OPEN, recorded
     - -48.2 sign-off (-27.1 inside, -1.0 at global routing)
     - not read at sign-off
     - +13.7 at sign-off, worst of both modes at SS, TT and FF
     - 0
     - 0 after the ECO's routing; sign-off routing and DRC pass
     - 3,820 um2 of cells, 28,103 cells
     - 6, 48 min from synthesis to the first ECO, 32 min for the second
   * - rxbuf-12
     - ``llr_rxbuf``
     - hold repair at global routing stopped after 40 min; again without it, routed, final database without the ECO
     - -132.5 at global routing, repaired (-25.2 after the tree)
     - -84,584 at global routing
     - -150.2 (SS), -140.4 (FF) at global routing
     - 0
     - see its record
     - not reported
     - 6
   * - top-11
     - ``llr_top``
     - tree stage stopped on the hold buffer bound again; then routed without hold repair or ECO, partial sign-off
     - -164.4 placed, -268.5 at global routing, -127.6 at partial sign-off
     - -2,476 at global routing
     - -340.4 (SS), -224.6 (FF) at partial sign-off, unrepaired
     - 0
     - 0 after detailed routing
     - not reported
     - 6
   * - top-12
     - ``llr_top``
     - SLVT padding, grid halo fix; stopped in detailed routing after two faults were traced on the tree stage
     - -215.8 after the tree (flow, both corners)
     - -2,905 after the tree
     - -110.6 (FF, core clock, one corner), before repair
     - 0
     - not routed
     - not reported
     - 6
   * - top-13
     - ``llr_top``
     - north branches, lockups on their predecessor's clock, ECO; GDS and full sign-off, recorded
     - -127.7 at sign-off (-215.8 after the tree)
     - not read at sign-off
     - -6.0 (SS), -30.5 (FF) at sign-off, after the ECO
     - 0
     - 0 after the ECO's routing
     - 3,662.5 um2 of cells; 9,875 hold buffers from the ECO
     - 6, 10 min tree stage, 30 min routing, 40 min ECO
   * - channel-17
     - ``llr_channel``
     - from channel-16's placement, gate clones kept to one side of a macro; GDS, sign-off FAIL on two stale items (not recorded), clocks pass
     - -78.3 sign-off (-15.0 on outputs)
     - -2,429 at sign-off
     - +8.7 at sign-off
     - 0
     - 0 after the ECO's routing; DRC and LVS pass
     - 3,784 um2 of cells
     - 6, 40 min from the tree to GDS
   * - rxbuf-13
     - ``llr_rxbuf``
     - from rxbuf-12's placement, gate clones kept to one side of a macro; detailed routing
     - -257.2 at global routing, repaired
     - -138,400 at global routing
     - -56.9 (SS), -90.5 (FF) at global routing
     - 0
     - 0 after detailed routing
     - not reported
     - 6
   * - top-14
     - ``llr_top``
     - from top-13's placement, branches tuned again after the restitch, test mode fan-out split, spaced H-tree; detailed routing
     - not read
     - not read
     - not read
     - 0
     - 0 after detailed routing
     - not reported
     - 4, 20 min tree stage, 40 min routing
   * - top-15
     - ``llr_top``
     - from synthesis on the views of channel-23 and rxbuf-17, rxbuf-18 from the closing stage on; ECO, closing stage, GDS; sign-off
     - -9.4 on the flow's extraction (a scan path into an AXI register); met at sign-off
     - -10.7
     - -8.7 (FF, AXI address inputs, sign-off)
     - 0
     - 0 after the closing stage's routing
     - 16.77% hold cells
     - 6, about 4 h to GDS
   * - channel-18
     - ``llr_channel``
     - hold ECO of channel-17 with HB cells allowed
     - not read
     - not read
     - -2.6 in repair, margin 25
     - 0
     - 0 after the ECO's routing
     - 13.80% hold cells
     - 4, 36 min
   * - rxbuf-14
     - ``llr_rxbuf``
     - hold ECO of rxbuf-13, stopped in its first repair pass after 2 h 13 min
     - not read
     - not read
     - -99.5 before repair (10,347 endpoints)
     - not routed
     - not routed
     - not reported
     - 6, stopped
   * - channel-19
     - ``llr_channel``
     - from channel-16's placement, upper tree by region; global routing (trials)
     - 0.0 after repair at global routing
     - not read
     - +17.9 (SS), +8.5 (FF) at global routing
     - 0
     - not routed
     - not reported
     - 1 to 6
   * - rxbuf-15
     - ``llr_rxbuf``
     - from rxbuf-12's placement, upper tree by region; global routing (trials)
     - -91.5 after repair at global routing
     - not read
     - +18.3 (SS), -4.9 (FF) at global routing
     - 0
     - not routed
     - 9,851 hold buffers from the tree stage
     - 4 or 5
   * - channel-20
     - ``llr_channel``
     - from synthesis, closure RTL, upper tree by region, clock and hold ECO; GDS and full sign-off, recorded
     - -28.6 at sign-off (-23.5 on outputs)
     - not read
     - -2.4 (FF, 1 endpoint) at sign-off
     - 0
     - 0 after the ECO's routing; DRC and LVS pass
     - 3,463 um2 of cells; 10.28% hold cells
     - 6, about 90 min to GDS
   * - channel-21
     - ``llr_channel``
     - closing ECO on channel-20's ECO database; GDS and full sign-off, recorded
     - +8.4 at sign-off
     - 0
     - +5.4 (FF) at sign-off
     - 0
     - 0; DRC and LVS pass
     - 3,465 um2 of cells; 10.30% hold cells
     - 6, about 25 min for the stage
   * - channel-22
     - ``llr_channel``
     - closing ECO with hold buffer recovery and a second routing round; sign-off stopped
     - +3.6 on the flow's extraction
     - 0
     - +4.8 (FF) on the flow's extraction
     - 0
     - 0 by the router; sign-off routing and LVS fail (7,892 minimum-area on M2)
     - 3,395 um2 of cells; 8.45% hold cells
     - 6, about 30 min for the stage
   * - channel-23
     - ``llr_channel``
     - from synthesis, skip fix RTL, closing stage and a separate reroute of its violation nets; GDS and full sign-off, recorded
     - +4.5 on the flow's extraction
     - 0
     - +9.2 (FF) on the flow's extraction
     - 0
     - 74 after the stage's full reroute, 0 after the separate reroute
     - 3,391 um2 of cells; 8.73% hold cells
     - 6, about 2 h 40 min to GDS with two restarts
   * - rxbuf-16
     - ``llr_rxbuf``
     - from synthesis, new host receive output, upper tree by region; detailed routing
     - -97.7 at global routing, repaired
     - -14,291 at global routing
     - +19.1 (SS), +6.9 (FF) at global routing
     - 0
     - 0 after detailed routing
     - 10,527 um2 of cells; 8.09% hold cells
     - 6, about 3 h to detailed routing
   * - rxbuf-17
     - ``llr_rxbuf``
     - from synthesis, pin stage registers, closing stage from the routed database with a full reroute; GDS and views, not signed off
     - -159.7 on the flow's extraction (configuration inputs through hold chains)
     - -801.2
     - +5.9 (FF)
     - 0
     - 0 after the closing stage's routing
     - 10,936 um2 of cells; 5.73% hold cells
     - 6, about 4 h 40 min to GDS with the stopped ECO
   * - rxbuf-18
     - ``llr_rxbuf``
     - closing stage of commit 13f0b19 on rxbuf-17's routed database: changed nets estimated, setup repaired with every move, no hold buffer recovery, full reroute; signed off
     - +2.8 (sign-off)
     - 0.0
     - +9.4 (SS), +5.8 (FF)
     - 0
     - 0 after the closing stage's routing
     - 11,029 um2 of cells; 6.42% hold cells; 36 pins over the slew limit
     - 6, about 1 h 20 min for the closing stage
   * - rxbuf-19
     - ``llr_rxbuf``
     - trial second closing pass on rxbuf-18, routing only its 56 changed nets; not kept, not signed off
     - +7.8 on the flow's extraction
     - 0.0
     - +5.8 (FF)
     - 0
     - 0 after routing the changed nets
     - 50 pins still over the slew limit
     - 6, about 55 min for the pass
   * - channel-24
     - ``llr_channel``
     - from synthesis in an empty build folder of a fresh clone, tree target 270 ps, electrical repair with the test inputs let go; GDS and full sign-off (``make signoff-llr_channel``)
     - +10.0 (sign-off)
     - 0.0
     - +8.5 (sign-off, worst of SS, TT and FF in both modes)
     - 0
     - 0 after the closing stage's routing; DRC and LVS pass
     - 3,390 um2 of cells; 8.61% hold cells
     - 6, 53 min from synthesis to GDS
   * - rxbuf-20
     - ``llr_rxbuf``
     - from synthesis in the same folder, electrical repair with the test inputs let go; first closing pass with a full reroute, second pass routing 62 changed nets; GDS and full sign-off, recorded
     - -6.4 (sign-off; -15.1 after the first pass)
     - -6.8
     - +5.6 (FF) on the flow's extraction
     - 0
     - 0 after each closing pass's routing
     - 7 pins over the slew limit at SS
     - 6, 1 h 46 min to the first closing pass, 30 min for the second
   * - top-16
     - ``llr_top``
     - from synthesis on the derated views of channel-24 and rxbuf-20 (first pass); AXI hold at the fast corner alone, HB cells in the hold ECO; GDS, sign-off, flat checks
     - -11.6 (sign-off, ``host_rx0_ready`` through HB cells); -18.8 flat
     - -18.4 (sign-off)
     - met at sign-off and flat, both modes
     - 0
     - 0 after the closing stage's routing
     - 12.33% hold cells
     - 6, 2 h from synthesis to GDS beside two partition runs
   * - rxbuf-21
     - ``llr_rxbuf``
     - from synthesis, one reset stage a slice, closing stage with a 100 um wire limit; second closing pass not finished at this record
     - -224.0 after the first closing pass (-190.2 at global routing, repaired)
     - -14,579.9
     - -1.3 (FF) after the first closing pass
     - 0
     - 0 after the first closing pass's routing
     - 110 nets over the stage's slew limit
     - 6, 2 h 28 min to the first closing pass beside other runs
   * - channel-25
     - ``llr_channel``
     - from synthesis in a fresh clone (release-style ``make signoff``); GDS and full sign-off, recorded
     - +10.0 (sign-off, SIGNOFF PASS)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0 after the closing stage's routing
     - 3,390 um2 of cells; 8.61% hold cells
     - 6, about 50 min from synthesis to GDS
   * - rxbuf-22
     - ``llr_rxbuf``
     - from synthesis in the same clone; both closing passes route only their changed nets, with the DRT-1231 retry; GDS and full sign-off, recorded
     - -193.4 (sign-off; +20.0 on the closing stage's estimates)
     - -5,952.9
     - +7.9 (sign-off)
     - 0
     - 0 after the second pass's routing
     - 11,245 um2 of cells; 6.55% hold cells
     - 6, 3 h 15 min from synthesis to GDS
   * - top-17
     - ``llr_top``
     - from synthesis in the same clone on channel-25 and rxbuf-22; GDS and full sign-off, recorded
     - +9.0 (sign-off)
     - 0
     - -12.8 (FF, sign-off, ``host_rx0_ready``)
     - 0
     - 0 after the closing stage's routing
     - 3,646 um2 of cells; 11.83% hold cells
     - 6, 1 h 42 min from synthesis to GDS
   * - channel-26
     - ``llr_channel``
     - channel-25's folder in a fresh clone at 9b56221: closing stage, finish and GDS again; full sign-off, recorded
     - +10.0 (sign-off, SIGNOFF PASS)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0 after the closing stage's routing
     - equal to channel-25
     - 6, about 25 min from the closing stage
   * - rxbuf-23
     - ``llr_rxbuf``
     - from synthesis: a threshold copy a slice (7de02ad), host_rx_ready hold budget (038cd05), closing stage with extraction given back (9b56221); both closing passes routed
     - -31.6 (sign-off; -30.9 after the second closing pass, -82.2 after the first, -40.5 at global routing, repaired)
     - -144.4
     - +5.5 (FF) after the second pass
     - 0
     - 0 after detailed routing
     - 48 nets over the stage's slew limit after the second pass
     - 6, 1 h 10 min to detailed routing, 2 h 10 min for the first closing pass (three DRT-1231 retries), 35 min for the second
   * - top-18
     - ``llr_top``
     - from synthesis on channel-26 and rxbuf-23, wire limit 90 um; closing stage routed and extracted, no sign-off
     - +5.9 after the closing stage (-41.9 after the ECO)
     - 0
     - +4.5 after the closing stage (+2.5 at FF after the ECO)
     - 0
     - not read
     - 25 nets over the stage's slew limit
     - 6, 2 h from synthesis to the closing stage's end
   * - channel-27
     - ``llr_channel``
     - from synthesis on the repaired RTL (4dd8144); two closing passes and the slew ECO (b9fa079); GDS
     - +9.7 (sign-off, SIGNOFF PASS)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - 0
     - 3384.0 standard cells
     - 6, 58 min to the first GDS, 50 min for the second pass and the slew ECO
   * - rxbuf-24
     - ``llr_rxbuf``
     - from synthesis, reset pin beside the clock pin (806b62f); two closing passes; GDS
     - +9.4 after the second closing pass (-24.6 after the first, 0.0 at global routing, repaired)
     - 0
     - +6.3 (FF) after the second pass
     - 0
     - 0 after detailed routing
     - 11551.2 standard cells
     - 6, 1 h 17 min to detailed routing, 1 h 56 min and 1 h 18 min for the closing passes
   * - rxbuf-25
     - ``llr_rxbuf``
     - rxbuf-24's build with the slew ECO (eee1003): two clock leaves split, two nets buffered; finish and GDS
     - +9.2 (sign-off, SIGNOFF PASS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 11553 standard cells
     - 6, 49 min for the slew ECO
   * - top-19
     - ``llr_top``
     - from synthesis on the repaired RTL (4dd8144), on channel-27 and rxbuf-24; GDS
     - +18.4 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF, shift)
     - 0
     - 0
     - see the record
     - 6, 1 h 45 min from floorplan to GDS
   * - top-20
     - ``llr_top``
     - from synthesis on the RTL of 638d066, on channel-27 and rxbuf-25, with the slew and hold ECOs (5424408); GDS
     - -79.5 (sign-off, SS)
     - -312.1
     - -3.4 (sign-off, FF, func)
     - 0
     - 0
     - 27,646 standard cells before the hold ECO
     - 6, 1 h 55 min from floorplan to GDS, then 30 min for the hold ECO
   * - channel-28
     - ``llr_channel``
     - from synthesis on the second round of channel repairs (538fbb9); two closing passes and the slew ECO; GDS
     - +10.1 (sign-off, SIGNOFF PASS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 3423.0 standard cells
     - 6, 67 min from synthesis to the views
   * - channel-29
     - ``llr_channel``
     - from synthesis on the ACK read ahead of queued writes (e2702c5); two closing passes and the slew ECO; GDS
     - +1.0 (sign-off, SIGNOFF PASS)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0
     - 3435.0 standard cells
     - 6, 1 h 23 min from synthesis to the views, beside top-21
   * - top-21
     - ``llr_top``
     - from synthesis on the RTL of 538fbb9, on channel-28 and rxbuf-25, with a second closing pass, the slew ECO and the split hold ECO (afd4fe6); GDS
     - +6.0 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF, shift)
     - 0
     - 0
     - 3849.0 standard cells
     - 6, 2 h 50 min from synthesis to the final GDS, with two restarts of late stages
   * - top-22
     - ``llr_top``
     - from synthesis on the RTL of 73b58b1, on channel-29 and rxbuf-25, with the second closing pass routing every wire again (802aa46); GDS
     - +25.6 (sign-off, SS)
     - 0
     - +0.75 (sign-off, FF, both modes)
     - 0
     - 0
     - 3910.6 standard cells
     - 6, 3 h 07 min from synthesis to the final GDS, 40 min of it in a stopped second closing pass
   * - channel-30
     - ``llr_channel``
     - from synthesis on the hold below the tail after a redirect (be33af1); two closing passes and the slew ECO, split on wide nets (f067ab2); GDS
     - +8.5 (sign-off, SIGNOFF PASS)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 3465.9 standard cells
     - 6, 1 h 24 min from synthesis to the views, and two more slew ECO passes
   * - top-23
     - ``llr_top``
     - from synthesis on the RTL of be33af1, on channel-30 and rxbuf-25, with the slew ECO's access retries (33eab7e); GDS
     - +14.2 (sign-off, SS)
     - 0
     - +2.65 (sign-off, FF, shift)
     - 0
     - 0
     - 3887.1 standard cells
     - 6, 2 h 42 min from floorplan to the final GDS, with a failed slew ECO pass
   * - channel-31
     - ``llr_channel``
     - from synthesis on a time-out's replay read overtaken by an ACK (7cbfda4); two closing passes, the slew ECO and the setup ECO; GDS
     - +11.4 (sign-off, SIGNOFF PASS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 3490.3 standard cells
     - 6, 1 h 12 min from synthesis to GDS, 13 min for the setup ECO
   * - rxbuf-26
     - ``llr_rxbuf``
     - from synthesis at 0a38240, rxbuf-25's RTL and flow; GDS
     - +9.2 (sign-off, SIGNOFF PASS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 11553 standard cells
     - 6, 4 h 18 min from synthesis to GDS

The pictures are drawn by ``make picture-LEVEL``, which draws the placed
database unless ``PICTURE_DATABASE`` names another: ``channel-4.png`` shows
the placed channel of run 4, ``top-2.png`` the floorplan
(``2_1_floorplan.odb``) of top run 2 and ``top-3.png`` the placed top of
run 3, ``top-7.png`` the top of run 7 after global routing, ``top-11.png`` the top of run 11 after detailed routing, ``top-13.png`` the top of run 13 after the ECO's routing, ``top-15.png`` the final top of run 15, and ``top-16.png`` the merged GDS of run 16 with the partitions' contents (``make gds-picture-llr_top``), ``top-17.png`` the final top of run 17, ``channel-27.png`` the merged GDS of channel run 27, ``top-19.png`` to ``top-23.png`` the merged GDS of top runs 19 to 23 with the partitions' contents; ``channel-20-clock.png`` and ``channel-23-clock.png`` draw the routed clock nets over the final channel. Each record
names the commit that its run used. The
top's figures rest on the partitions' abstracts and on typical-only SRAM
views, so they are estimates.

``signoff.csv`` holds the main figures of each level's last full sign-off
run. It is written by ``signoff run --record``, and sign-off's record check
compares later runs with it.

``throughput.rst`` records two changes to the channel's transmit admission
that were tried on the bench alone, with their patches, and the cycle
budget of the ACK loop at the stated round trip.
