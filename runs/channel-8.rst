Channel run 8: buffered scan enable, 20 ps hold margin, SLVT tree
=================================================================

Run 8 took the fixes that the sign-off of run 7 called for: port buffers
and a buffered ``scan_en`` at placement, scan flops free to be upsized, an
SLVT clock tree, and hold repaired after the tree with a margin, first of
40 ps and then, after the first attempt failed the host inputs' setup by
102 ps, of 20 ps (commit 7cf6b04). Placement ended at -0.7 ps, and the tree
stage at -9.3 ps setup and +24.5 ps (SS) and +17.7 ps (FF) hold.

Global routing then overflowed, and timing fell apart::

    Total          1326514        529785           39.94%             7 /  5 / 860     (before repair)
    Total          1326514        540458           40.74%             9 /  5 / 1331    (after repair)
    slow setup_wns_ps -679.8   slow hold_wns_ps -240.8   fast hold_wns_ps -255.3

The repair margin put 12,038 repair buffers into the partition, most of
them on scan inputs, and took it to 32,400 cells against 24,233 in run 7.
The added cells sit in the logic columns between the replay macros, whose
only horizontal tracks on M2 and M4 run through the 6.7 um gap between the
macro rows, and the detours there stretched the failing paths (one buffer
took 516 ps on a detoured net). The run was stopped before detailed
routing, and run 7 stays the best routed channel.

.. list-table:: slow corner
   :header-rows: 1

   * - Stage
     - Run 7 setup / hold SS (ps)
     - Run 8 setup / hold SS (ps)
   * - placed
     - -11.8 / -4.9
     - -0.7 / +11.6
   * - tree, repaired
     - -0.2 / -2.5
     - -9.3 / +24.5
   * - global route, before repair
     - -223.3 / -66.2 (overflow 0)
     - -404.8 / -243.2 (overflow 860)
   * - global route, repaired
     - -0.8 / -66.2 (overflow 0)
     - -679.8 / -240.8 (overflow 1,331)

Hold on scan inputs is the cause of both runs' trouble: the chains are
stitched by location before the tree, so neighbours on a chain often sit on
different leaves, and each such hop needs a hold buffer. Stitching again
after the tree, within each leaf's cluster and with one hop between
clusters, would leave few hops to repair, and is the next change.
