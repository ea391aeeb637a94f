Channel run 3: global routing of the bank-wise floorplan
========================================================

The placed ``llr_channel``, on the floorplan of run 2 and the current RTL, went through global routing for the
first time, on M2 to M5, with M2 derated to half its tracks and M3 to M5 to
three quarters. The router used all 50 of its extra iterations and finished
with overflow on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              230503        136466           59.20%             7 /  1 / 12396
    M3              444125        302598           68.13%             1 /  6 / 4203
    M4              339195         86786           25.59%             6 /  0 / 1917
    M5              325249         94517           29.06%             0 /  2 / 150
    Total          1339072        620367           46.33%            14 /  9 / 18666
    [INFO GRT-0018] Total wirelength: 436073 um
    [INFO GRT-0303] Global routing runtime = 00:23:42

Horizontal overflow made up 12,600 of the 18,666 and lay on top of the
macros, in grid cells whose horizontal capacity is zero, because every
macro blocks M1 to M4::

    violation type: Horizontal congestion
        srcs: net:_03637_ net:u_replay_buffer.g_bank\[0\].u_high.wdata\[99\]
        comment: capacity:0 usage:2 overflow:2

The cause was the order of the macros. Each bank was a back-to-back pair, so
bit i of the three banks faced three different logic columns: the low half
of bank 0 the west column, of bank 1 the middle column, and of bank 2 the
south row. Every bit of the shared write register and every input of the
three-way read mux therefore had to run east and west across a macro, and
the only horizontal tracks for that were in the host band, the 7.9 um gap
between the rows and the PCS band. The logic columns themselves were
uncongested, and M4 and M5 stayed under a third used.

Fix (run 4): the low halves of the three banks now face one logic column and
the high halves another. Bank 0 stands at the two edges of the north row
with its pins facing inwards (MY in the west, R0 in the east), and banks 1
and 2 stand back to back in the middle of the north and south rows. Outline,
utilization (53%), pin order and the descriptor ring are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (bank-wise)
     - Run 4 (by half)
   * - logic columns, north row (um)
     - 10.0, 20.1, 10.0
     - 20.0, 19.7
   * - HPWL after detailed placement
     - 229,921 um
     - 202,824 um
   * - WNS and TNS after placement, slow corner
     - +7.8 ps, 0
     - +33.8 ps, 0
   * - global routing overflow
     - 18,666 (M2 12,396)
     - 0
   * - global route wire length
     - 436,073 um
     - 264,732 um
   * - global routing time
     - 23 min 42 s
     - 51 s
   * - WNS and TNS after global routing, slow corner
     - -788.9 ps, -77,564 ps
     - -188.4 ps, -18,093 ps

Not checked: detailed routing, and timing with any repair after global
routing.
