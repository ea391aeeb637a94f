Top run 4: scan, H-tree and the first hold repair
=================================================

``llr_top`` was placed with scan on the partitions' timing views written
from their clock tree stage (channel-7 and rxbuf-5 at commit 8ff3789), then
given its H-tree, padded branches and AXI tree by ``flow/llr_top/clock.tcl``
at commit 62bb100, on 6 threads. The station channel is 10.8 um high, and
with SDFH flops the stations filled it so that one flop found no legal site
at a target density of 0.60 (DPL-0036). At 0.50 the placement legalized.
Scan gave four chains of 954, 954, 954 and 953 of the top's own flops, each
with one lockup latch where it passes from ``core_clk`` into the AXI domain,
and twenty chains through the partitions.

The tap arrival report on the tree stage (``4_1_tree.odb``, placement
parasitics) passes at both corners::

    partition         tap    sinks  source
    u_channel0      287.0    655.5  view
    u_channel1      286.6    655.0  view
    u_channel2      286.5    654.9  view
    u_channel3      286.3    654.7  view
    u_rxbuf         285.0    895.3  view
    tap arrival spread 2.0 ps, limit 15 ps
    top core_clk registers 3570, mean 703.8 ps, +0.7 ps from the partitions' mean

At the fast corner the spread is 1.2 ps, but the top's registers come 57.6
ps ahead of the partitions' mean, because their padding is made of cells and
the partitions' latency is mostly wire.

The taps agree, but the partitions do not. The buffer partition's own tree
takes 541 to 680 ps at the slow corner against 322 to 415 ps in a channel,
so its sinks arrive 240 ps after the channels', and the latest sink lies at
895 ps against the 595 ps limit on insertion. Every station between the
buffer partition and a channel then sees 240 ps of skew. Hold repair after
the tree met 3,837 endpoints at up to -405.6 ps and inserted 3,904 buffers,
and 31 of them found no legal site in the full station channel::

    [INFO DPL-0034] Detailed placement failed on the following 31 instances:
    [ERROR DPL-0036] Detailed placement failed.

The top therefore stops at its clock tree in this run. The next step is to
bring the buffer partition's latency to the channels', for example by
feeding each of its four slices from a tap of its own, which changes the
plan and needs a review entry first, and to give the stations room for the
hold buffers that remain.

.. list-table:: slow corner, placement parasitics
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Area (um2), utilization
   * - placed, ideal clocks, partitions with their tree latency
     - -191.2
     - +17.8 / -129.9
     - 149,585, 87%
   * - tree, before repair
     - -371.5
     - -405.6 / -333.9
     - not reported
