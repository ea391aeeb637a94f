Floorplan
=========

The block is a rectangle of 510.9 by 351.0 um (about 3:2). The four channel
partitions stand along the south edge in channel order, west to east, each
under the PCS pins of its channel. The buffer partition spans all four
channels above a station channel, and each of its slices stands over its own
channel. A strip along the west edge holds the register block, the
statistics counters, the clock divider and the reset synchronizers, beside
the AXI pins. The core clock enters at the south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Origin (um)
     - Size (um)
   * - west strip
     - 0, 0
     - 25 wide, full height
   * - south port strip
     - 1.080, 1.080
     - core width x 3.24
   * - ``u_channel0`` to ``u_channel3``
     - 36.720 + 120.960 c, 5.400
     - 109.188 x 198.720 each
   * - station channel
     - 36.720, 204.120
     - 472.068 x 11.88
   * - ``u_rxbuf``
     - 36.720, 216.000
     - 472.068 x 127.440
   * - north port strip
     - 1.080, 344.520
     - core width x 5.40

Partition outlines
------------------

Each partition's core was sized from its first synthesis at the starting
utilization, counted as OpenROAD counts it: standard cells and macros over
the core. The channel width is the one free choice. It is set so that the
outline of the whole block comes out at 3:2, and every other size follows
from it and the areas. The outlines were frozen with the RTL at the sizes
below (runs channel-16 and rxbuf-12), and each partition's setup now gives
its core width and height (``FLOOR_CORE_WIDTH``, ``FLOOR_CORE_HEIGHT``), so
that a later netlist change keeps the outline. The floorplan stage reports
the netlist's starting utilization on that outline, and the floorplan check
fails when it lies more than 1% from the specification's figure. The die
areas are 21,698 um2 (channel), 60,160 um2 (buffer partition) and
179,343 um2 (top), within the frozen 21,700, 60,200 and 179,400 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``llr_channel``
     - ``llr_rxbuf``
   * - cells after synthesis
     - 16,777
     - 47,555
   * - standard cell area (um2)
     - 2,424
     - 6,803
   * - macros
     - 6 ``fakeram_256x128``, 1 ``fakeram7_256x32``
     - 16 ``fakeram_256x128``
   * - macro area (um2)
     - 8,778
     - 22,472
   * - starting utilization
     - 53%
     - 50%
   * - core (um)
     - 107.028 x 196.560
     - 469.908 x 125.280
   * - utilization as placed
     - 54%
     - 50%

The core height is rounded to 2.16 um, the common multiple of the row height
(0.27 um) and the M4 pitch (0.048 um), so that macro pins fall on tracks.
Both partitions keep a margin of 1.08 um between core and die for their
pins.

The buffer partition is as wide as the four channels and the three gaps
between them (4 x 109.188 + 3 x 11.772 = 472.068 um). Its height then follows
from its area. With a channel core of width w, the block is

    W = 25 + 11.72 + 4 (w + 2.16) + 3 x 11.772 + 2.16

wide and

    H = 5.40 + 21,136 / w + 2.16 + 11.88 + 58,549 / (4 w + 41.8) + 2.16 + 7.56

high, before the heights are rounded to the 2.16 um grid.
On the east the top keeps 2.16 um between its die edge and the partitions, its core margin of 1.08 um
and one partition halo. On the north and south a strip of rows lies between
the partition halos and the core edge, so that every north and south port
gets its buffer at the top beside its pin. The south strip is 3.24 um high
and holds the first M8 strap of the grid. The north strip is at least
3.24 um high and grows until it holds a whole M8 strap too (5.40 um),
because the strips' M5 straps reach the supply only where an M8 strap
crosses them. A channel core of 107.028 um gives W = 510.9 um and
H = 351.0 um, a ratio of 1.46. A narrower channel grows taller and pushes the ratio down (100 um gives 1.33), and a
wider one leaves no room between its two macro rows.

Channel partition
-----------------

The six replay macros form three banks, each two ``fakeram_256x128`` for the
256 bits of a beat, a low half and a high half. The macros are grouped by
half, not by bank: the low halves of all three banks face one logic column
and the high halves another. Bit i of every bank then lies in the same
column, so the shared write register and the three-way read mux of each bit
need no wire across a macro. This matters because no layer up to M5 runs east
and west over a macro, and the horizontal tracks between the logic columns
are only those of the host band, the gap between the rows and the PCS band.
The first floorplan, with each bank as one back-to-back pair, sent every data
bit across a macro and did not route (channel run 3).

In the north row, bank 0 stands at the two edges of the core, its low half
in the west mirrored (MY) with its pins facing east and its high half in the
east in R0 with its pins facing west. Bank 1 stands back to back in the
middle (low half R0, high half MY), which leaves a low column of 20.0 um and
a high column of 19.7 um. Bank 2 stands back to back under bank 1 in the
south row, where the columns widen to the core edges. The descriptor ring
macro stands at the east edge of the south row, in R0, with its pins towards
the replay controller.

Every macro pin lies on M4 along one side edge, read data in the lower 37 um,
write data in the next 37 um and control at the top. The write pins of the
north row therefore face the host band, and the read pins lie nearest the
PCS band. The two rows are 7.9 um apart.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - host band (north)
     - 12.0
     - host transmit input, framer, ``rxq`` output
   * - north macro row
     - 84.0
     - banks 0 and 1, low and high columns
   * - gap
     - 7.9
     - horizontal wiring, bank control
   * - south macro row
     - 84.0
     - bank 2, descriptor ring, receive and replay logic
   * - PCS band (south)
     - 9.7
     - PCS receive input and transmit output registers

Buffer partition
----------------

Each slice holds one 512-bit row in four ``fakeram_256x128``, placed as two
back-to-back pairs in the middle of its 109.188 um span, with logic columns of
10.6, 21.2 and 10.6 um. The macros stand in one row at mid-height, with the
write gather, queue control and PFC logic below them and the read and
scheduler logic above.

Pins
----

Partition pins lie on M5 on the north and south edges and on M4 on the west
edge. The top's pins lie on M7 and M6. The traffic pins over a channel use one
order of slots on every level: 14 host-transmit control pins, 29 control pins
of the other direction, then the two 256-bit data buses interleaved bit by
bit. Unused slots stay free. A wire from a channel pin to its buffer slice,
or from a top pin to its partition, therefore runs straight through the
station channel. The first 18% of a channel's north edge holds its register,
statistics, reset and scan pins, and the clock pin stands at the middle of
the edge, where the clock tree taps the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Length (um)
     - Pitch (um)
   * - ``llr_channel``
     - south
     - 517 (PCS)
     - 109.2
     - 0.21
   * - ``llr_channel``
     - north
     - 126 control, 555 traffic slots, 1 clock
     - 19.7, 89.5
     - 0.16
   * - ``llr_rxbuf``
     - south, each slice
     - 285 in 555 slots, clock at the middle
     - 89.5
     - 0.16
   * - ``llr_rxbuf``
     - north, each slice
     - 262 in 555 slots
     - 89.5
     - 0.16
   * - ``llr_rxbuf``
     - west
     - 139 (registers, reset, scan)
     - 125.3
     - 0.90
   * - ``llr_top``
     - south, each channel
     - 517 (PCS)
     - 109.2
     - 0.21
   * - ``llr_top``
     - north, each channel
     - 532 in 555 slots
     - 89.5
     - 0.16
   * - ``llr_top``
     - west
     - 159 (AXI, resets, test)
     - 203.5
     - 1.28

Channels between partitions
---------------------------

The gap between channel partitions is 11.772 um, so that the channel pitch of
120.960 um is a multiple of 0.432 um (both the site and the M5 pitch) and every
channel's pins fall on the same tracks. The station channel is 11.88 um, 12 um
rounded down so that the buffer partition stands on the 2.16 um grid. Both stay within the
specification's 12 um. The west strip is 25 um, and channel 0 starts 11.72 um
east of it.

Power grid
----------

Each partition has M1 and M2 rails and M5 straps, 0.12 um wide in VDD and VSS
pairs on a 5.4 um pitch. The straps run over the SRAMs and connect to their
M4 supply bars, and they are the partition's supply pins. The top has the same
rails and M5 straps between the partitions, and M8 and M9 straps 1.6 um wide
on a 10.8 um pitch, joined to the partitions' M5 pins by via stacks. The
top's M5 straps stop at the partitions' halos on the east and west only. On
the north and south they run on past the rail beside the partition, because
a strap that stopped at the halo left that rail without a via, and the cells
on it then reached the ground grid only along the rails. The bumps that feed the top are listed in its sign-off configuration.
