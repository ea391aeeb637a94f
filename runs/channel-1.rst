Channel run 1: routability-driven placement
===========================================

The first placement of ``llr_channel`` ran the global placer in timing- and
routability-driven mode at a target density of 0.60. It went through 13
routability iterations in 17 minutes without lowering its congestion
estimate, and each iteration ended by inflating cells and reverting to the
snapshot::

    [INFO GPL-0040] Routability iteration: 12
    [INFO GPL-0042] Number of overflowed tiles: 26952 (40.55%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3254
    [INFO GPL-0040] Routability iteration: 13
    [INFO GPL-0042] Number of overflowed tiles: 26946 (40.54%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3373

The cause is the partition's wiring, not its cell density. The partition
routes on M2 to M5, and every macro blocks M1 to M4, so no wire runs east or
west over a macro. The 256-bit buses to and from the six replay macros, the
receive data on its way to the ``rxq`` pins and the 768 read bits into the bank
mux all meet in the logic columns, the gap between the macro rows and the two
bands. Inflating cells at 21% cell density frees no track there.

The run then stopped in its first report (``report_cell_usage`` took no
redirection), so no slack was recorded.

Fix: the placer runs timing-driven only, and the report writes through a file
redirection. The congestion estimate is kept as an open point for global
routing, which has not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - global placement time
     - 17 min
     - 2 min
   * - overflowed tiles (placer's estimate)
     - 40.5%
     - not estimated
   * - WNS after placement, slow corner
     - not reported
     - +13.1 ps
