Buffer partition run 9: split leaves on long parent nets
========================================================

Run 9 rebuilt ``llr_rxbuf`` from its floorplan in a build folder of its
own, with the flow at commit a10289f: port buffers that keep the port on its
net, the scan enable repaired after the tree, extracted parasitics read back
into timing, and wide clock leaves split (``CTS_LEAF_SPAN`` 30 um). It was
stopped during global routing, because the split had made the tree slower.

The tree builder left 67 leaves wider than 30 um, the widest 130 um. Each
was split and every part but the first got a copy of its leaf buffer, on the
leaf's parent net. Those parent nets then ran across the partition, one of
them with 29 loads and 70.6 fF, and its first delay buffer took 128 ps.
Leaf balancing followed the latest leaf up::

    skew: 67 wide leaves split, 168 leaf drivers added
    skew: round 0, leaf means (slow and fast added) from 531.6 to 869.5 ps
    skew: 4325 delay buffers added

Hold repair after the tree then needed 23,336 buffers, against 18,818 in
run 8. Global routing read the launch register of the worst path 214 ps
later than the tree stage had, since the parent net was routed and not
estimated on M5::

    778.9  778.9   clock network delay (propagated)     u_slice1.read_half (launch)
    578.5 1492.5   clock network delay (propagated)     host_rx1_data[50] (capture)
                  -580.7   slack (VIOLATED)

Tree-only trials on the same placement (``CTS_TREE_ONLY``) compared two
fixes. A tighter clustering (12 sinks, 20 um) still left 47 leaves over
30 um, and balancing did not converge (latest leaves 1,120.7 ps after three
rounds). The split followed by repeaters on clock nets longer than 80 um put
31 buffers on 18 nets, left no leaf over 30 um, and the latest leaves at
835.0 ps with 3,055 delay buffers. That went into the flow (commit 9a36657,
``CTS_MAX_WIRE``) and run rxbuf-10 started from it.

.. list-table:: tree stage, slow and fast latency added
   :header-rows: 1

   * - Tree
     - Leaves over 30 um
     - Latest leaf mean (ps)
     - Delay buffers
   * - run 8, no split
     - 67 (not split)
     - 825.5
     - 2,667
   * - run 9, split on parent nets
     - 0
     - 917.6
     - 4,610
   * - trial, tighter clustering
     - 47
     - 1,120.7
     - 10,172
   * - trial, split and repeaters (rxbuf-10)
     - 0
     - 835.0
     - 3,055
