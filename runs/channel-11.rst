Channel run 11: padded root, wider routing layers, routed to GDS
===================================================================

Run 11 built the channel from placement to GDS and its views on 6 threads,
with the flow of commits 0db0dc7 to 46726dc: the timing-driven placer's
repairs kept again, scan chains stitched again after the tree, SRAM leaves
left out of leaf balancing, the root padded to a mean sink latency of
536 ps, and global routing keeping 70% of M2 and 90% of M4.

The tree stage balanced the leaves from 448.2-583.1 ps to 538.1-593.3 ps
(slow and fast added) with 288 delay buffers, then padded the root::

    skew: 10 buffers ahead of the root, mean sink latency 549.8 ps (slow)
    scan: chains in order of clock arrival, 3835 scan inputs rewired, 0 buffers removed
    [INFO RSZ-0046] Found 1302 endpoints with hold violations.
        0 |  ... | -77.255 | -33727.781 | ack_coalesce[1]$_DFF_P_/D
    final |  ... |  -4.188 |    -17.493 | u_replay_buffer.g_bank[0].u_high.u_macro/wd_in[49]

Global routing found no overflow, on 34.8% of the tracks, against 747 and
5,219 in runs 9 and 10. Detailed routing ended without violations after
26 minutes (6,744, 1,319 and 905 after its first three passes).

The padding target was wrong. It came from run rxbuf-7 read with the
platform's clock wire resistance, where the padding reads the tree stage's
M5 estimate. Read that way, the buffer partition of run rxbuf-8 reaches a
mean of 477.4 ps (slow) and 298.7 ps (fast), and this channel 554.2 ps and
344.1 ps, so the channel now sits 77 ps (slow) after the buffer partition
instead of 166 ps before it. The next run of the channel should aim at 477.

.. list-table:: slow corner unless noted, 5% OCV
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - placed
     - -1.5
     - -1.8
     - +11.6 / +1.2
   * - tree, repaired
     - -7.4
     - -36.3
     - +27.5 / -4.3
   * - global route, before repair
     - -237.3
     - -25,008.1
     - +9.9 / -36.8
   * - global route, repaired
     - -33.8
     - -320.2
     - +7.2 / -36.8
   * - final, extracted
     - +51.0
     - 0.0
     - -43.7 / -37.2

Setup is met once extracted. Hold is not: the stages after the tree
repair setup only, and the hold repair on the routed database is still
outside the chain, so the misses that routing adds stay. The final area is
12,484 um2 (59% of the core).
