Integration notes
=================

Fuengirola-LLR is delivered as one hard block for one 4x200G breakout port,
with the PCS of its four channels on the south edge, the host datapath on the
north edge and the register port on the west edge. The chip has two ports and
takes one instance of the block for each. The pins are placed for the R0
orientation. A mirrored placement moves the clock entry to the south-east
corner and reverses the channel order along the south edge.

The signals, the line format and the registers are given in the Interface
specification. The sizes and budgets behind the figures below are derived in
the Block specification.

Port groups
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Timed against
     - External delay
   * - PCS receive
     - ``pcs_rx<c>_*``
     - south, channel 0 at the west end
     - ``core_clk``
     - 410 ps
   * - PCS transmit
     - ``pcs_tx<c>_*``
     - south, channel 0 at the west end
     - ``core_clk``
     - 365 ps
   * - host transmit
     - ``host_tx<c>_*``
     - north, above channel c
     - ``core_clk``
     - 455 ps each way
   * - host receive
     - ``host_rx<c>_*``
     - north, above channel c
     - ``core_clk``
     - 455 ps each way
   * - AXI4-Lite
     - ``s_axi_*``, ``axi_clk_out``
     - west
     - ``axi_clk_out``
     - 730 ps each way
   * - clock
     - ``core_clk``
     - south-west corner
     -
     -
   * - resets and test
     - ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[23:0]``, ``scan_out[23:0]``
     - west
     -
     -

External delays count from the clock edge at the block's pin, with a minimum
of 0 ps on every port. Every port is timed with a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load, so a longer route on the chip side must be buffered
there.

Clocks
------

``core_clk`` (1.09375 GHz, 914 ps) comes from the port's SerDes PLL and
enters at the south-west corner pin, next to the PCS. It is the only clock
input, and there are no asynchronous clocks. Inside the block an H-tree
carries it to every partition, with an insertion delay of up to 595 ps from
the pin.

``axi_clk_out`` is ``core_clk`` divided by two inside the block (1828 ps),
forwarded on the west edge. The AXI master must be clocked by
``axi_clk_out``, and its clock insertion from that pin counts within its
730 ps budget in each direction. ``axi_clk_out`` runs through either reset
alone and stays low only while both resets are asserted. It is not a timed
clock in shift mode, and the AXI master must be idle then.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may be asserted
asynchronously, at any time and in either order. Each is released inside the
block through a two-stage synchronizer on its own clock, and the core reset
then passes a register pipeline to the partitions. The logic below the
synchronizers resets synchronously, so ``core_clk`` must run while a reset is
asserted, and the reset must stay asserted long enough to pass the
synchronizer and that pipeline.

Either reset alone may be asserted in mid-traffic. A core reset alone leaves
the register port answering, discards the frames held in the block and
restarts link initialization with the far end, which must run the same
protocol. An AXI reset alone returns the registers to their defaults while
traffic continues. At power-up both resets must be asserted together.

Scan
----

The block has full scan in 24 chains, with every clock gate transparent while
``scan_en`` is 1. Chains 4c to 4c+3 belong to channel c, chains 16 to 19 to
the buffer partition and chains 20 to 23 to the top. In shift mode
``test_mode`` and ``scan_en`` are 1 and ``core_clk`` runs at 100 MHz. It then
clocks the AXI domain too, so all 24 chains shift on one clock. In functional
operation ``test_mode`` and ``scan_en`` must be tied or driven to 0.

The order of the flops along a chain follows the clock tree. Once the tree
is built, the flops of each run between lockup latches are put in order of
falling clock arrival, so that shift hold is met on nearly every hop without
a hold buffer. Only a chain's first and last flop keep their places, because
the scan ports drive and load them. A lockup latch is clocked with the flop
before it and stands beside it, so a run's ends beside a latch are free,
and the flop after the latch has half a cycle of hold. The order of every
chain is handed off with the layout, one file a level
(``LEVEL.scan_chains.txt``, one line a flop or lockup latch from scan input
to scan output).

The scan flops are SDFH cells, which have only an inverted output, so a chain
with an odd number of flops gives its pattern back inverted. The six reset
synchronizer flops of the top have asynchronous set and reset, for which the
library has no scan flop, and are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops a chain
     - Lockup latches
   * - 0 to 15
     - ``llr_channel``, four a channel
     - 1,072, 1,072, 1,071, 1,071
     - none
   * - 16 to 19
     - ``llr_rxbuf``
     - 3,185, 3,184, 3,184, 3,184
     - none
   * - 20 to 23
     - ``llr_top``
     - 954, 954, 954, 953
     - one a chain, where it passes from ``core_clk`` into the AXI domain

Host duties
-----------

The host side must keep these rules, which the block does not check beyond
counting length errors:

* Once a frame's first beat has been taken, ``host_tx<c>_valid`` stays 1 until
  its last beat has been taken.
* The first beat carries the frame length in bytes, preamble included (72 to
  4096), in bits 36 to 24 of the 8-byte preamble slot (bits 63 to 0). The
  block overwrites the rest of the slot. ``host_tx<c>_last`` must agree with
  the length, and a beat that disagrees is counted as a host length error.
* ``host_tx<c>_prio`` is sampled with the first beat.
* The host must not start a frame of priority p later than 16 cycles after
  ``host_tx<c>_pause[p]`` rises, and must wait until it falls. The block never
  holds a frame back for pause, so other priorities keep flowing.
* ``host_rx<c>_ready`` may fall at any beat and for any time. A frame arrives
  with its preamble as received. The block refuses frames from the far end
  while its buffer is full and has them replayed, so holding ready low loses
  no frame.

``host_tx<c>_ready`` is 0 during a core reset and during link
initialization.

Hand-off views
--------------

``make handoff`` collects the hand-off views of every level under
``build/handoff`` from the final databases. They have not been built for the
whole block yet, because the buffer partition and the top are not routed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with both partitions merged, and each partition on its own
   * - LEF
     - the abstract of the block and of each partition
   * - Liberty
     - timing models of the block and of each partition at the SS, TT and FF
       corners, one corner per file, each written in a session of its own
   * - netlist
     - the final Verilog netlist of every level
   * - SPEF
     - extracted parasitics of every level, from the flow's extraction rules
   * - SDC
     - the block's constraints for each mode, ``func`` and ``shift``

The H-tree script and the tap arrival report at both corners are copied with
them. The partition budgets are in the constraints and the Block
specification, and the flat timing report is written by ``make
flat-timing``.

Power
-----

The block has one supply, VDD with VSS. The top's grid runs on M8 and M9 and
is fed from bumps, VDD and VSS each on a 50 um pitch over the block. Each
bump lands on the M9 straps under its 16 um pad, and the block's IR analysis
models it as feed points along those straps. The chip's bump map must keep
that pitch and pad size over the block, because the top's share of the static
drop (2.0% of the 3% per rail) depends on it. The macro power used for the
analysis is 4 mW per ``fakeram_256x128`` and 1.2 mW per ``fakeram7_256x32``,
164.8 mW in all. The logic's power is taken from the sustained workload on
the final netlist.
