Channel run 17: clock gate clones kept to one side of a macro
=============================================================

Run 17 built ``llr_channel`` from the placed database of run channel-16 on
6 threads with the flow of commit deb4bb5, through the ECO, GDS and views,
in a build folder of its own. The tops built beside it (runs top-12 and
top-13) kept the views and GDS of run channel-16, so run 17 was signed off
without ``--record``.

The change is the one of run rxbuf-13: a clock gate's registers, and a
leaf's, are split across any macro between them before the copies are
placed. The channel's gates took 144 clones (95 before) and 22 wide leaves
were split (40 before).

Clock tree against its estimate
-------------------------------

Both runs' global-route databases were timed twice, once with the tree
stage's placement estimate of the clock wires and once on global-route
parasitics:

.. list-table:: clock sinks at SS (ps)
   :header-rows: 1

   * - Run
     - Estimate
     - Global route
     - Global route minus estimate
   * - channel-16
     - 444.2 to 507.1
     - 461.1 to 568.8 (107.7)
     - +3.5 to +71.1
   * - channel-17
     - 456.0 to 524.4
     - 478.7 to 553.4 (74.7)
     - +13.3 to +43.5

Sign-off
--------

.. list-table:: sign-off, slow corner unless noted
   :header-rows: 1

   * - Figure
     - channel-16
     - channel-17
   * - setup inside (ps)
     - -27.1 (48 endpoints)
     - -78.3 (148, framer pop pointer into the replay macros' write data)
   * - setup on outputs (ps)
     - -48.2 (62)
     - -15.0 (22, ``host_tx_pause``)
   * - hold, both modes, SS to FF
     - met
     - met (+8.7 ps)
   * - clocks (port skew, clock slew)
     - open, clock slew 175.4 ps at TT on 67 pins
     - pass
   * - electrical
     - 32 pins over 320 ps
     - 72 pins over, scan enable into the gate clones at 429 ps
   * - hold buffers, share of cell area
     - 13.05% (6,841)
     - 12.93% (6,713)
   * - SLVT cells
     - 4.30%
     - 3.67%
   * - DRC, LVS, routing, IR
     - pass
     - pass

The verdict was SIGNOFF FAIL on two items that are no misses of run 17:
the pending row of the clocks check, which nothing fails any longer, and
the record check, which compares with run channel-16's recorded figures.
Slack and electrical stay open. The scan enable reaches more clones over
the one net each gate shares with its copies, so its slew rose, and the
setup paths from the framer's pointers into the replay macros got longer.
