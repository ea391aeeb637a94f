Buffer partition run 15: scripted H and risers by region, trials to global routing
==================================================================================

Run 15 is a series of eight trials of the buffer partition's clock stage on
the placed database of run rxbuf-12, each with a frozen copy of the flow, on
4 or 5 threads in a separate build folder, the last taken through global
routing. The flow of the last trial is commit 2bc33c5.

Structure
---------

The free rectangles of the core are cut at the middle of the gaps between
the slices (x 115.07, 236.03 and 356.99 um), which gives each slice a south
band, a north band and west, middle and east columns. The north bands of
slices 2 and 3 hold 2 and 0 registers and join their middle columns, so 18
regions remain. From the pin (x 236.0 um on the south edge) an H runs along
the south band: a root for each arm, arms of 121 um and then of 60.5 um to
the four slice centres. At each slice centre the band and the two side
columns get a branch point, and a riser on M5 climbs the middle column to
the north band. The 38 upper-tree cells are BUFx24 SLVT with BUFx12f branch
points. The gates were cloned region by region (340 copies), and 93 buffers
drive the copies' scan enable.

Faults on the way
-----------------

- The repair of long clock nets, at 80 um and at 130 um, put a repeater into
  one arm of the H and not the other, 27 and 15 ps apart at the arms' ends.
  The H has a root for each arm and repeaters only beyond 150 um, and the
  arms then end within 1 ps (84.2 and 83.3 ps).
- The leaf balancing ran away (latest leaf 541, 609, 661 ps of slow and fast
  latency added over three rounds, 2,519 delay buffers), because drivers
  that also feed clock gates were delayed as leaves. They are no longer
  leaves. Nets with a scan lockup latch then counted as mixed and were left
  unbalanced; latches now count as sinks.

Results
-------

Latency from the clock pin over all 12,753 sinks, SRAM clock pins included
(ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - rxbuf-13
     - last trial
   * - tree stage SS, min/mean/max
     - not read
     - 244.0 / 301.1 / 322.9
   * - global route SS, min/mean/max
     - 474.6 / not read / 665.9
     - 262.8 / 317.0 / 341.2
   * - global route SS spread
     - 191
     - 78.4
   * - global route FF, min/mean/max
     - not read
     - 187.1 / 219.1 / 236.5
   * - hold buffers at the tree stage
     - 20,991
     - 9,851
   * - hold at global routing, SS / FF, after repair
     - -56.9 / -90.5
     - +18.3 / -4.9
   * - setup at global routing, SS
     - -257.2
     - -91.5
   * - overflow
     - 0
     - 0

Region by region on global-route parasitics the means lie between 305.5
and 327.0 ps at SS. The worst setup path is still ``host_rx1_ready`` into
the host receive registers, which the RTL of commit 5f5c5f5 restructures;
this trial ran on the old netlist.

Still open
----------

- The latest sinks, in the middle and east columns of slices 0 to 2, lie
  8 to 11 ps beyond the 330 ps that the budget allows a partition.
- Five SRAMs sat in regions whose registers are all behind clock gates, so
  they had no leaf buffer to copy and hung on the branch net: one came 63 ps
  ahead of its region and one reads 185 ps of clock slew at SS. Such an SRAM
  now gets a buffer of its own at its pin, which in a tree-stage trial took
  the earliest sink from 244.0 to 249.6 ps. That fix has not been routed.
- No detailed routing, extraction or sign-off was run.
