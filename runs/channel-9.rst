Channel run 9: chains stitched again after the tree
===================================================

Run 9 took the placement of run 8 and rebuilt the clock tree with the scan
chains stitched again after it, in order of falling clock arrival (commit
d9df0cf, 6 threads). On run 8's tree the same reordering had taken the
scan inputs that miss hold from 851 to 78 at the fast corner. In the tree
stage of run 9 the hold repair then needed far fewer buffers::

    scan: chains in order of clock arrival, 3836 scan inputs rewired, 0 buffers removed
    [INFO RSZ-0046] Found 1586 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1894 hold buffers.

What was left failing hold were the partition's inputs (256 each of
``pcs_rx_data`` and ``host_tx_data``, the configuration inputs), whose
registers are clocked up to 100 ps after the mean arrival that their
budget counts from, and 78 scan inputs.

The chains grew from 7.6 mm to 17.8 mm of estimated wire, 3% of the
partition's 367 mm. Taking the flops in groups of 64 neighbours before
sorting would have saved only 4 mm and left 66 hops captured more than
10 ps after launch instead of 14, so the sort stays over the whole chain.

Global routing still overflowed, by 747, all of it horizontal and mostly
in the middle logic column beside the host and PCS bands::

    M2              219809         80816           36.77%             1 /  0 / 458
    M4              339114         88585           26.12%             3 /  0 / 252
    Total          1326522        537214           40.50%             5 /  2 / 747

A count of the tree stage's cells by origin showed where the cells went.
Of 25,700 cells, 4,286 are flops and 8,970 logic. 1,196 buffers came from
buffering every port, although sign-off had asked for buffers on only six
ports that meet logic, and 2,424 from placement repair, 1,365 of them
kept from the timing-driven placer's first pass at an overflow of 0.63,
when the cells were still spread out. Run 7, which routed without
overflow, had neither. The run was stopped during repair at global
routing. Run 10 buffers only the ports that meet logic and keeps none of
the placer's interim repairs.

.. list-table:: slow corner, tree stage after repair
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Hold buffers
     - Global route overflow
   * - channel-8
     - -9.3
     - +24.5 / +17.7
     - most of 12,038 repair buffers
     - 860 before repair, 1,331 after
   * - channel-9
     - -5.7
     - +24.4 / +18.6
     - 1,894
     - 747 before repair
