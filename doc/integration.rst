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
asynchronously, at any time and in either order. Inside the block each passes
a two-stage synchronizer on its own clock. The core reset is then held for
three more cycles and passes a register pipeline to the partitions. The logic
below the synchronizers resets synchronously at a clock edge, so ``core_clk``
must run while a reset is asserted. ``core_rst_n`` must stay asserted for at
least four cycles of ``core_clk``, so that every port is idle before the
release, and ``axi_rst_n`` for at least one cycle of ``axi_clk`` (two core
cycles). A shorter core reset still holds the partitions in reset for four
cycles, but its outputs may still move after ``core_rst_n`` rises. The AXI
handshake outputs are idle from the first rising edge of ``axi_clk_out``
after ``axi_rst_n`` falls; a transfer at that edge is still taken, by
registers that reset at the next one.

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
synchronizer flops of the top use a cell with asynchronous set and reset, for
which the library has no scan flop, and are on no chain.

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

``make handoff`` writes the views of every level from its final database
(``6_final.odb``) and the parasitics extracted from it (``6_final.spef``),
one folder a level under ``HANDOFF`` (``build/handoff`` unless it is set).
The stage rules of each level run first, so a level whose database is up to
date is not built again, and a level's views are written again only when the
content of their inputs has changed. The partitions' views are written
before the top's, because the top's timing model and its tap arrival report
are timed on them. Each Liberty view is written in a session of its own
corner, and each SDC file in a session of its own mode.

.. list-table::
   :header-rows: 1

   * - View
     - Files of a level
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the layout as streamed by the flow, with the partitions' cells in the
       top's file
   * - LEF
     - ``LEVEL.lef``
     - the abstract, with the layers the level occupies blocked
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF with propagated clocks and the final
       parasitics, written with no driving cell on the inputs
   * - netlist
     - ``LEVEL.v``
     - the final netlist without fillers, decaps and tap cells, which have no
       timing view
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the final extraction, one file per corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode as read on the final database,
       written back by ``write_sdc``
   * - scan chains
     - ``LEVEL.scan_chains.txt``
     - the order of every chain of the level

The top's folder also holds the H-tree script (``htree.tcl``) and the tap
arrival report on the routed top at both corners. The boundary slack reports
(``boundary_slack_SS.summary``, ``boundary_slack_FF.summary``) are written
into ``HANDOFF`` itself. They are timed on the levels' sign-off outputs, as
flat timing is, so ``make handoff`` needs a sign-off run of every level.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction under the name of each corner. A consumer that
scales wire resistance by corner must do so itself.

``write_timing_model`` adds the delay of an input's driving cell to every arc
of the model, so the Liberty views are written from sessions in which no
driving cell is set. The SDC files keep the ``BUFx2_ASAP7_75t_R`` driver and
the 10 fF load of the constraints. They are resolved for their mode: the
period, the case analysis on ``scan_en`` and ``test_mode``, and one port delay
a line, in ps. A port delay counts from the register clock pin nearest the
level's mean clock arrival (``-reference_pin``), as chosen on the final
database at SS, because that is how the constraints count a budget from the
mean arrival. The files are read on the level's netlist with propagated
clocks.

``write_timing_model`` also leaves the 5% OCV derates out of the model. A
partition's views therefore have each data port's arcs moved by what the
derates cost that port: its setup and hold constraints by the change in its
setup and hold slack at zero delay against ``core_clk``, and its
clock-to-output delays by the change in its late arrival in the SS and TT
views or in its early arrival in the FF view
(``flow/lib/view_derate.tcl``). On the channel of run channel-24 the moves
reach 27.6 ps of setup and 23.6 ps of hold at SS. The top's own views are
left as written, because its AXI ports are timed on the AXI clocks, so a
chip that times the top on its views must add the derate on the top's
internal paths itself.

Read-back
~~~~~~~~~

``make readback``, the last step of ``make handoff``, reads every view with
the tool that consumes it and prints one line for each finding. It fails if
there is any finding, after all levels have been read. It checks that the
views can be consumed, and it judges no slack.

.. list-table::
   :header-rows: 1

   * - Tool
     - Reads
     - Finding
   * - OpenROAD
     - the kit's LEF, the partitions' abstracts, ``LEVEL.v`` linked against
       them, then ``LEVEL.lef``
     - a warning or error while reading or linking, a port without a pin in
       the abstract or a pin without a port, a pin without shapes or with
       another direction
   * - OpenSTA, one session per corner in ``func`` and one at SS in
       ``shift``
     - the kit's Liberty of the corner, the partitions' Liberty views,
       ``LEVEL.v``, the mode's SDC, the corner's SPEF and the level's own
       Liberty view
     - a warning or error while reading, including a black box at link, a
       loaded driver without parasitics, a partly annotated net, a port
       missing from the level's own view, no constrained path for
       ``report_checks``
   * - KLayout
     - ``LEVEL.gds``
     - a top cell other than the level alone, an empty top cell, and in the
       top a partition cell that is missing, empty or not placed

``make test-readback`` takes one net out of a copy of the channel's slow SPEF
and checks that the read-back names that net.

On the hand-off views of runs top-23, channel-30 and rxbuf-25 the read-back
reported no finding. The netlists linked with 24,134 (``llr_channel``),
72,220 (``llr_rxbuf``) and 29,993 (``llr_top``) instances, and every loaded
driver was annotated. In the top's GDS the channel cell is placed four
times and the buffer partition's cell once. The test removed net
``_00000_`` and the read-back reported ``FAIL llr_channel slow func: net
_00000_ has no parasitics``.

Tap arrival report
------------------

``checks/tap_arrival.tcl`` reports, at one corner a session, the arrival of
``core_clk`` at the clock pin of each of the five partitions, the spread of
those arrivals against the specification's 15 ps, each partition's mean sink
arrival, and the mean arrival at the top's own registers branch by branch. A
partition's mean sink arrival is its tap arrival plus the clock tree path of
its timing view, so it is an estimate from the view, while the top's
registers are timed themselves. The report fails when the spread is over the
limit, when a tap is not reached, or when its parasitics can't be read.

``make tap-arrival`` runs it on the tree stage of the top (``4_cts.odb``) with
parasitics estimated from placement, on the partition views that the top was
built with. ``make tap-arrival-final`` runs it on the routed top
(``6_final.odb``) with its extracted parasitics (``6_final.spef``) and the
partitions' hand-off views, and writes the reports into the top's hand-off
folder. ``make test-tap-arrival-final`` checks that it stops when the
parasitics are missing.

On the routed top of run top-23, with the hand-off views of channel-30 and
rxbuf-25 (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - tap arrival, ``u_channel0`` to ``u_channel3``
     - 276.8, 273.4, 277.2, 270.2
     - 202.8, 199.7, 202.5, 196.9
   * - tap arrival, ``u_rxbuf``
     - 271.0
     - 197.3
   * - tap arrival spread (limit 15)
     - 7.0
     - 5.8
   * - mean sink arrival, channels
     - 547.8 to 554.8
     - 374.9 to 380.8
   * - mean sink arrival, ``u_rxbuf``
     - 550.2
     - 394.9
   * - partitions' mean
     - 551.6
     - 381.8
   * - top's ``core_clk`` registers (3,574), mean
     - 545.9 (-5.7 from the partitions')
     - 369.3 (-12.4)
   * - AXI registers (284), mean
     - 525.8
     - 307.0

The top's registers follow the partitions' mean within 15 ps at both
corners. Pin to tap is 270 to 277 ps at SS, over the budget's 260 ps.

Partition budgets
-----------------

Every partition port is registered at the partition edge. An output must
leave within 35% of the period after the partition's mean clock arrival, and
an input must allow 45% of the period before the capture edge, as derived in
the Block specification (Port budgets). The partitions' constraints therefore
give every port an output delay of 0.65 x 914 = 594 ps or an input delay of
0.55 x 914 = 503 ps, with a minimum of 0 ps, against ``core_clk`` and counted
from the register clock pin nearest the partition's mean arrival. In the
written constraints that reference is
``u_tx_framer.fifo_data[1512]$_DFF_P_/CLK`` in the channel and
``u_slice2.g_slot[0].row_data[184]$_DFF_P_/CLK`` in the buffer partition.

``checks/boundary_slack.tcl`` (``make boundary-slack``) confirms the budgets
in one flat session per corner, built as for flat timing from every level's
final netlist and extracted parasitics in ``func``, as written by each
level's sign-off run (``CHECK_SIGNOFF``). For each port group of
each partition it gives the worst slack of the paths through the group's
pins, over all instances of the partition, setup and hold. It fails when
the partition's constraints are missing, when a delay line of them can't be
read, when a port is in no group or has no delay, or when no path crosses a
group. ``make test-boundary-slack`` checks it against channel constraints
without the ``pfc_*`` delays. The scan ports and ``scan_en`` and
``test_mode`` carry no function in ``func`` and are left to flat timing in
``shift``.

Worst flat slack in ``func`` on runs top-23, channel-30 and rxbuf-25 (ps),
where ``<c>`` stands for the channel:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port group
     - Direction
     - Delay, max and min
     - Rule
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``llr_channel``
     - ``pcs_rx_*``
     - input
     - 503, 0
     - 45% inside
     - 9.0
     - 71.1
     - 197.4
     - 28.2
   * - ``llr_channel``
     - ``pcs_tx_*``
     - output
     - 594, 0
     - 35% inside
     - 220.7
     - 147.3
     - 379.9
     - 66.6
   * - ``llr_channel``
     - ``host_tx_*``
     - input
     - 503, 0
     - 45% inside
     - 325.2
     - 184.1
     - 573.1
     - 77.0
   * - ``llr_channel``
     - ``host_tx_*``
     - output
     - 594, 0
     - 35% inside
     - 439.4
     - 137.6
     - 633.4
     - 58.7
   * - ``llr_channel``
     - ``rxq_*``
     - output
     - 594, 0
     - 35% inside
     - 517.4
     - 72.1
     - 666.2
     - 18.8
   * - ``llr_channel``
     - ``pfc_*``
     - input
     - 503, 0
     - 45% inside
     - 486.2
     - 139.7
     - 694.5
     - 51.0
   * - ``llr_channel``
     - ``credit_*``
     - input
     - 503, 0
     - 45% inside
     - 545.4
     - 118.3
     - 719.9
     - 46.3
   * - ``llr_channel``
     - ``cfg_*``
     - input
     - 503, 0
     - 45% inside
     - 33.5
     - 170.8
     - 481.1
     - 16.0
   * - ``llr_channel``
     - ``stat_*``
     - output
     - 594, 0
     - 35% inside
     - 197.7
     - 109.2
     - 499.6
     - 47.2
   * - ``llr_channel``
     - ``init_tag*``
     - input
     - 503, 0
     - 45% inside
     - 80.9
     - 202.3
     - 449.4
     - 86.9
   * - ``llr_channel``
     - ``link_up``
     - output
     - 594, 0
     - 35% inside
     - 415.5
     - 136.4
     - 638.5
     - 60.5
   * - ``llr_channel``
     - ``rst_n``
     - input
     - 503, 0
     - 45% inside
     - 170.0
     - 237.5
     - 482.5
     - 104.8
   * - ``llr_rxbuf``
     - ``rxq<c>_*``
     - input
     - 503, 0
     - 45% inside
     - 401.7
     - 155.1
     - 679.0
     - 33.2
   * - ``llr_rxbuf``
     - ``host_rx<c>_*``
     - input
     - 503, -30
     - 45% inside
     - 19.0
     - 71.7
     - 188.8
     - 15.5
   * - ``llr_rxbuf``
     - ``host_rx<c>_*``
     - output
     - 594, 0
     - 35% inside
     - 135.8
     - 139.0
     - 242.3
     - 75.5
   * - ``llr_rxbuf``
     - ``pfc<c>_*``
     - output
     - 594, 0
     - 35% inside
     - 557.8
     - 48.5
     - 699.9
     - 26.9
   * - ``llr_rxbuf``
     - ``credit<c>_*``
     - output
     - 594, 0
     - 35% inside
     - 574.8
     - 55.4
     - 710.3
     - 27.8
   * - ``llr_rxbuf``
     - ``cfg_*``
     - input
     - 503, 0
     - 45% inside
     - 257.3
     - 238.1
     - 668.6
     - 20.6
   * - ``llr_rxbuf``
     - ``rst_n``
     - input
     - 503, 0
     - 45% inside
     - 157.1
     - 398.4
     - 447.8
     - 191.6

Setup is judged at SS and hold at both corners, and every group meets both.
The tightest are the channel's ``pcs_rx_*`` inputs at SS (9.0 ps from the
chip's pin into the receive registers) and the ``host_rx<c>_*`` inputs of
the buffer partition (19.0 ps, ``host_rx2_ready`` into its slice's pick
register). The ``host_rx<c>_*`` inputs carry a minimum delay of
-30 ps, the hold budget of the buffer partition's constraints. The reports
list the start and end of every worst path.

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
