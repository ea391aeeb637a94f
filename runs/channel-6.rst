Channel run 6: first clock tree
===============================

``llr_channel`` was taken from the placement of run 5 (no scan yet) through
the new clock tree stage on 6 threads, with the tree builder's defaults
apart from LVT buffers, clock wires estimated on M5, and clusters of 20
sinks within 40 um. The SRAM clock pins were taken off before the tree and
hung on the nearest leaf buffer afterwards.

Three faults showed in the tree, read from the latency of every register at
the slow corner (placement parasitics):

- The 13 clock gates (ICGx1) each drive 128 to 257 registers. The tree
  builder puts the gates on a tree of their own and builds a subtree below
  each, then delays the ungated registers to match. Registers came out at
  349 to 476 ps from the pin, 127 ps apart, and the gated data registers
  were the latest.
- The first SRAM hook walked through the gates' tree and hung the SRAMs on
  its leaves, 207 ps from the pin against 438 ps at their registers, so that
  setup into the replay banks failed by 205 ps and hold by 157 ps. Hold
  repair then ran out of buffers::

      [INFO RSZ-0032] Inserted 4298 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

- A gate's clock pin sits at the root of its subtree, about 150 ps ahead of
  its registers, so its enable path loses that time. In the buffer
  partition the enable of the host receive output gate failed by 94 ps for
  that reason alone.

Fixes, in the clock tree stage:

- SRAM clock pins are hung only on leaves of the ungated tree, on a copy of
  the nearest leaf buffer placed beside it (the first copy was placed at the
  macro and the wire to it read 605 ps of slew).
- Clock gates are upsized to ICGx4 and cloned by location until each copy
  drives at most 32 registers, so that the gates become leaves of the main
  tree (95 clones in the channel).
- After the tree, every leaf buffer whose registers lie more than 10 ps ahead
  of the latest leaf gets delay buffers in front of it (BUFx4, up to three
  rounds, 718 buffers in the channel).

.. list-table:: register clock latency at SS from the pin, placement parasitics
   :header-rows: 1

   * - Tree
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - tree builder alone
     - 349.2
     - 398.3
     - 476.1
     - 126.9
   * - with leaf balancing
     - 401.9
     - 441.8
     - 495.5
     - 93.6
   * - with gate cloning and leaf balancing
     - 368.5
     - 400.3
     - 444.0
     - 75.5

The latencies include the input port, whose sign-off driver (BUFx2) takes
about 100 ps at the pin. The partition's own tree from the pin is therefore
about 300 ps, against the plan's 270 ps, and its spread of 76 ps is over the
plan's 60 ps within a partition. Both stand as open items until the top is
timed flat. After the tree's own repair, setup was +1.7 ps and hold +27.8 ps
(SS) and +10.2 ps (FF) with 418 hold buffers.
