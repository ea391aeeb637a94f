Channel run 19: scripted upper tree by region, trials to global routing
=======================================================================

Run 19 is a series of trials of the channel's clock stage and global
routing on the placed database of run channel-16, each with a frozen copy
of the flow, on 1 to 6 threads, in a separate build folder. The flow of its
last trial is commit 2bc33c5 with a clock target of 270 ps.

Cause
-----

In runs channel-16 and channel-17 the tree builder built one tree over the
whole partition. Its upper nets joined buffers across the macro columns,
and the router, with no horizontal layer over a macro up to M5, took them
round the macros. The routed sinks spread over 127.5 ps (74.7 ps on
global-route parasitics in channel-17), and the root was padded to 477 ps.

Structure
---------

The macro-free rectangles of the core, cut at the clock pin (x 54.6 um),
give ten regions: the north band, the logic column, the gap between the
macro rows, the south-row block and the south band, on each side. From a
root at the pin two arms of 26.6 um run along the north band to the column
centre lines (x 28.0 and 81.3 um), and an M5 spine runs down each column to
the south band, with a repeater every 62 um. Each region has a BUFx12f
branch point on its spine, and its registers, gate copies and SRAM clock
pins are moved onto that branch net before the tree builder builds the leaf
trees. The 17 upper-tree buffers are BUFx16f SLVT, and the 21 upper nets
carry twice the spacing on M4 and M5 at minimum width.

``flow/lib/clock_regions.tcl`` on global-route parasitics, last trial, SS::

    clock: region      sinks  min    mean   max    spread
    north_west          487   270.4  277.5  287.4  17.0
    column_west         874   250.1  278.6  300.3  50.2
    column_east        1030   274.1  286.2  301.2  27.1
    south_west          165   269.0  274.7  279.3  10.3

Results
-------

Latency from the clock pin over all 4,293 sinks, SRAM clock pins included
(ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-17
     - first trial
     - last trial (target 270)
   * - tree stage SS, min/mean/max
     - not read
     - 230.5 / 250.9 / 269.4
     - 244.4 / 272.3 / 293.6
   * - global route SS, min/mean/max
     - 478.7 / not read / 553.4
     - 234.5 / 259.1 / 277.1
     - 250.1 / 280.7 / 301.2
   * - global route SS spread
     - 74.7
     - 42.5
     - 51.1
   * - global route FF, min/mean/max
     - not read
     - 153.0 / 165.6 / 188.8
     - 162.4 / 178.5 / 195.6
   * - worst clock pin slew SS
     - 175.4 at TT (sign-off)
     - 154.0 (SRAM)
     - 104.5
   * - hold WNS SS / FF at global routing
     - not read
     - +13.8 / +2.8
     - +17.9 / +8.5
   * - overflow
     - 0
     - 0
     - 0

The first trial's SRAM clock copy stood beside its twin in the middle of a
column and reached the macro's clock pin at the end of its 84 um pin edge
at 154 ps of slew. The copy now stands at the pin. One replay macro of
seven (bank 1 low, 61.4 ps of setup slack on its inputs) is led by 60 ps of
slow and fast latency added; the others keep their region's latency. The
scan enable reaches the gate copies at 110.7 ps of slew at SS (429 ps at
sign-off in channel-17), because each region's copies have their own
buffer. The padding of 477 ps is gone, and every sink lies within 240 to
330 ps of the pin.

The channel's mean lay 36 ps under the buffer partition's (run rxbuf-15),
so the target was raised to the buffer partition's tree-stage mean of
300 ps (commit 72516e4).

Not checked
-----------

No detailed routing, extraction or sign-off was run in these trials. The
clock pin slew at TT was not read.
