Block specification
===================

Fuengirola-LLR is the link-level retry (LLR) and priority flow control (PFC)
subsystem of one 4x200G breakout port. It sits between the PCS and RS-FEC of
four 200GbE channels on its south side and the host datapath on its north
side, and is built in ASAP7 for a core clock of 1.09375 GHz (914 ps). The
ports, the line format, the protocol rules and the registers are given in the
Interface specification. This document describes how the block is built and
derives its sizes and budgets. Every figure in it is a planned estimate unless
it names the run that measured it.

Function and data flow
----------------------

The four channels are independent apart from the shared register block.

On the transmit side, host frames enter at the north edge, pass a pipeline
station in the top and reach their channel partition. The channel numbers each
frame, writes it into its replay buffer with a descriptor in its descriptor
ring, and sends it to the PCS at the south edge in codewords of 20 beats. A
frame stays in the replay buffer until the far end acknowledges it. It is sent
again when the far end returns a NACK, when the replay timer expires, or when
the far end restarts the link with an INIT request.

On the receive side, PCS beats enter the channel partition at the south edge.
The channel follows frame boundaries, checks sequence numbers, marks frames
that share a codeword with an uncorrectable flag and admits frames against the
free-space credit of its buffer slice. It returns ACK and NACK ordered sets on
its own transmit side. Admitted frames go through a station to the buffer
partition, which stores them per priority and delivers them to the host at the
north edge in strict priority order. Occupancy counters in the buffer request
PFC beats, which travel back through a station to the channel and leave on
the PCS transmit side.

Levels and instances
--------------------

The block is hardened as two partitions under a top and signed off flat.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells (estimate)
     - Macros per instance
   * - ``llr_channel``
     - ``u_channel0`` to ``u_channel3``
     - 21,000 each
     - 6 ``fakeram_256x128`` (replay buffer), 1 ``fakeram7_256x32``
       (descriptor ring)
   * - ``llr_rxbuf``
     - ``u_rxbuf``
     - 22,000
     - 16 ``fakeram_256x128`` (four per channel slice)
   * - ``llr_top``
     - top
     - 10,000 of its own
     - none

The block holds about 116,000 cells as placed, of which about 53,000 are
unique, and 4 x (6 + 1) + 16 = 44 macros. The replay buffer has
``REPLAY_DEPTH/256`` banks of two ``fakeram_256x128`` side by side (256 rows
of 256 bits), so the default depth of 768 beats gives three banks and six
macros per channel. A depth of 512 would give 36 macros in all.

Every SRAM is reached through a wrapper (``sram_256x128``, ``sram_256x32``).
Clock gates (``clock_gate``, an ICG with its SE pin on ``scan_en``), reset
synchronizers (``reset_sync``), the clock divider (``clock_divider``) and the
test clock mux (``clock_mux``) are wrappers as well.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - input port at the south-west corner
     - 914 ps (func), 10 ns (shift)
     - every partition, the stations, ``retry_stats``
   * - ``axi_clk``
     - ``core_clk`` divided by two in ``clock_divider``, declared on the
       buffer after the divider register
     - 1828 ps
     - ``axi_regs``
   * - ``axi_clk_out``
     - generated on the output port, a forwarded copy of ``axi_clk``
     - 1828 ps
     - the AXI master outside the block

The clock enters at the south-west corner because the PCS sits there.
``axi_clk`` is synchronous to ``core_clk``, and its rising edges fall on
alternate rising edges of ``core_clk``. Paths between the two domains are
therefore timed in one core period in either direction. The one exception
is the divider's ``running`` register, described under resets below.

There are two modes at every level. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift``, both are 1 by case analysis and
``clock_mux`` puts ``core_clk`` on the AXI domain, so every chain shifts on
one clock at 100 MHz. Clock uncertainty is 25 ps for setup and 8 ps for hold
in both modes.

``core_rst_n`` and ``axi_rst_n`` are active low and asserted asynchronously.
Each passes a two-stage ``reset_sync`` in the top, on ``core_clk`` and
``axi_clk`` respectively. No ASAP7 scan flop has an asynchronous reset, so the
logic below the synchronizers resets synchronously. The reset pin clears the
first stage at once, so that a reset is caught while ``axi_clk`` is stopped,
and the second stage is an ordinary register. The synchronizer's output, and
so every synchronous reset behind it, therefore changes only at a clock edge,
and no register sees a reset that falls in its setup window. Each first
stage feeds its second stage alone. The core
reset is released to the partitions three cycles after its synchronizer and
reaches each partition's ``rst_n`` through a pipelined reset tree on
``core_clk``. The divider stops two core edges after its own synchronizer
has taken a reset of both domains, so that ``axi_clk`` still rises a whole
core period after the assertion and the AXI synchronizer takes the reset
before its clock stops. The AXI registers then take their defaults at the
first ``axi_clk`` edge after the divider starts again, the third core edge
after the release; from power-up, when the AXI synchronizer may hold any
value, at the second, the fifth core edge. The buffer partition passes its
thresholds through two registers before its PFC controllers compare with
them, and the partitions run from the eighth edge.

The AXI handshake outputs take the reset from the AXI synchronizer's second
stage, and from the divider's ``running`` register, which samples the
divider's reset at each core edge at which ``axi_clk`` rises or is held low.
It holds the outputs idle while the clock is stopped and at its first rising
edge after it starts again, whatever the AXI registers were left with or
powered up with. Since it changes only at such an edge, its paths to the AXI
ports have two core periods, a multicycle path of the top's constraints that
the testbench asserts at the ports in every run.

* A core reset alone clears the channels, the buffer partition, the stations
  and ``retry_stats``. The AXI domain keeps answering, and the statistics read
  as their reset value while the reset is asserted. No host or PCS port
  accepts or presents a beat. After the release every channel starts link
  initialization.
* An AXI reset alone returns ``axi_regs`` to its defaults and holds the AXI
  ports idle from the first ``axi_clk`` edge after it. The core domain sees the default values from the next core
  cycle and keeps passing traffic.
* ``clock_divider`` runs through either reset alone. It has its own
  ``reset_sync`` on ``core_clk`` and is reset only while both resets are
  asserted, so every phase of ``axi_clk`` lasts a whole core cycle and no
  short pulse reaches ``axi_clk_out``. An AXI read in flight across a core
  reset therefore completes.

The port behaviour under each reset is stated in the Interface specification,
section Clocks and resets.

Channel partition
-----------------

Channel units
~~~~~~~~~~~~~

``tx_framer``
   Takes host beats from the station. It raises ``host_tx_ready`` for a new
   frame only when the whole frame fits in the replay buffer and the ring has
   a free entry, counting the beats that may still arrive in the four cycles
   after ``host_tx_ready`` falls. It fills the preamble fields, writes every
   beat into the replay buffer and a descriptor (start address, length,
   priority) into the ring. It also owns the transmit slot. The slot counter
   runs phases 0 to 27 from the release of the core reset, and the output
   multiplexer picks INIT, PFC, NACK, ACK, frame or idle beats in the order
   of the Interface specification, section Order on the line.

``replay_buffer``
   ``REPLAY_DEPTH`` beats in ``REPLAY_DEPTH/256`` banks, with the bank
   multiplexer and the output register. Every macro is single-ported. At line
   rate the framer writes and the transmitter reads about 0.71 beats a cycle
   each, 1.43 accesses a cycle in all, while one bank serves one access a
   cycle. The writes and the reads must therefore fall in different banks in
   most cycles, and a read on the NACK path must never wait behind a write.

   The write data comes from the framer's eight-beat FIFO through a
   multiplexer whose select is four one-hot copies of the pop pointer, one
   for each 64-bit group of the data. With the 3-bit pointer decoded in
   front of 2,048 multiplexer inputs, the path from the pointer to the
   macros' write data took five buffer stages and missed setup by 78.3 ps
   in run channel-17. The copies carry a keep attribute, so that synthesis
   does not merge them. Writes keep their cycles, so the NACK path below is
   unchanged.

``descriptor_ring``
   256 entries in one ``fakeram7_256x32``, with 9-bit head, tail and replay
   pointers so that 256 outstanding frames are told apart from none. Because
   a frame has at least three beats, the ring never fills before the replay
   buffer does.

``replay_ctrl``
   Applies accepted ACKs and NACKs to the tail, starts replays from the NACK's
   descriptor, runs the replay timer and counts ignored ACKs and NACKs. A
   replay starts after the frame now on the line and ignores pause. Every ACK
   and NACK reads, at the ring's first grant and before its window check, the
   descriptor of the frame that it would leave at the tail. An ACK's read
   comes first, and a queued descriptor write goes ahead of it only when the
   ring's four-entry write queue is full, which first beats three cycles
   apart leave for one cycle at most. An ACK read that loses is made again in
   the next cycle, unless a newer ACK arrives then, and the newer ACK's read
   takes its place. A NACK's read comes next, and a write goes ahead of it
   once the queue is nearly full. A NACK's result starts its replay, and an
   ACK's result moves a transmitter that is behind the new tail to it, so
   released frames are skipped within the latency table's 10 cycles. A read
   made again gives its result in the second cycle of the new tail, and a
   tail whose read a newer ACK took over gets none. A frame below the tail
   is therefore held back only from the third cycle of the tail that passed
   it, and until then a released frame may still start. A replay read from
   the tail, for a replay time-out or for a NACK whose own read lost the
   ring, that is granted in the cycle in which an ACK is accepted names a
   frame that the ACK releases. Its redirect therefore takes the new tail's
   descriptor from the ACK's own read, which came one cycle earlier. Where
   the new tail's first beat is taken in the acceptance cycle itself, that
   read found the entry not yet written, and the descriptor comes from the
   host side with the first beat. The tail read that follows every accepted
   ACK, at the ring's last grant, releases the ACK's space.

``rx_checker``
   Follows frame boundaries from preamble lengths, flags beats with
   ``pcs_rx_uncorr``, holds the expected sequence E and the error state, and
   admits frames against the free-space credit in blocks. It drives ``rxq``
   with the drop flag on the last beat of a marked frame, decodes ordered sets
   for the local transmitter, and runs the per-priority pause timers that
   drive ``host_tx_pause``.

``ack_gen``
   Coalesces ACKs and schedules NACKs under the rules of the Interface
   specification, sections ACK and Error state and NACK.

``link_init``
   Sends INIT requests with the partition's ``init_tag`` after a reset,
   answers and applies every request, and ends link initialization on an
   answer that carries its own tag.

NACK path
~~~~~~~~~

The path is counted from the cycle in which the NACK beat is at
``pcs_rx_data`` to the cycle in which the first replayed beat is at
``pcs_tx_data``, with the transmitter sending idle beats. Every stage is
registered, and no SRAM output feeds another SRAM in the same cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - PCS receive input register
   * - 2
     - ordered-set decode and range check, NACK sequence register
   * - 3
     - ring address captured by the ``fakeram7_256x32``
   * - 4
     - descriptor word registered
   * - 5
     - bank select and row address captured by the replay bank
   * - 6
     - replay data through the bank multiplexer, registered
   * - 7
     - transmit output register, first replayed beat at ``pcs_tx_data``
   * - 8
     - worst case, when cycle 7 falls on an invalid phase of the slot

The worst case of 8 cycles is within the specification's bound of 10, which
leaves two cycles for timing repair. Invalid phases are never adjacent, so
the slot adds at most one cycle. A codeword slot does not delay the replay
because the transmitter runs codewords back to back and a replayed frame takes
the next free beat.

Buffer partition
----------------

Slice units
~~~~~~~~~~~

Each channel has its own ``rxbuf_slice``, which holds the channel's storage
and three units.

Storage
   256 rows of 512 bits in four ``fakeram_256x128`` side by side, two beats a
   row. A write-gather register writes one row for every two beats, and a read
   register returns two beats from every row read. One single-ported row
   therefore serves both directions at line rate (10 row writes and at most
   14 row reads in 28 cycles). Writes take priority, and reads use the other
   cycles.

``queue_manager``
   Allocates blocks, keeps the free list, the next-block table and one queue
   per priority in flip-flops, and returns freed blocks to the channel as
   credit.

``pfc_ctrl``
   Holds the per-priority occupancy counters and the XOFF and XON comparisons,
   and requests PFC beats on a crossing and at every refresh interval.

``sp_sched``
   Starts the frame at the head of the highest priority with a linked frame
   whenever the host port is free, and reads it to its end.

Host output
~~~~~~~~~~~

Three read slots of one row each are filled in turn from the macro output.
Beats are loaded one at a time from the slots into two stage registers of 256
bits, which are used in turn, and ``host_rx_data`` shows the stage that holds
the oldest beat through a 2:1 multiplexer with a registered select.
``host_rx_valid``, ``host_rx_last`` and ``host_rx_prio`` are registers of
their own.

A stage is loaded when its registered valid flag is clear and the next beat
is in a slot, so neither the load nor the clock gate of a stage depends on
``host_rx_ready``. A row whose slot is the next to be read when it leaves the
macro has its first beat loaded into a stage at the same edge as the slot,
from the macro output. The beat is then on offer in the cycle after the row
leaves the macro, as early as it would be from a slot. The stages count a
frame's beats from the length in its first beat when that beat is loaded,
and the count marks the last beat.

A row read is issued only when its row will find a free slot even if the
host takes nothing, counting rows in the macro and at its output as held, so
the read decision never sees ``host_rx_ready``. A slot is freed at the edge
at which the host takes the row's last beat, not when the beat is loaded.
The stages therefore hold copies of beats that are still in slots, and when
a frame's first row is read at most two rows are held ahead of it, as the
interface specification states (section Reading). A read issued in the cycle in which a slot is
freed reaches its slot three edges later (bank registers, macro, slot
register), and the other two slots hold the four beats that cover that time,
which is why there are three. Writes take priority, so a row write in that
cycle delays the read and can delay a beat at the port.

The row's length is registered three cycles after row 0 is read. Every
frame has at least two rows, so ``sp_sched`` issues row 1 at once and only
row 2 and later wait for the length. With three slots the length would
otherwise come too late to stop a read past the end of a two-row frame.

``host_rx_ready`` only chooses between two next values, both formed from
registers, of the flops below. Everything else in the slice is independent
of it.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count per slice
     - Next value after a take
   * - ``host_rx_valid``, ``host_rx_last``, ``host_rx_prio``
     - 5
     - The other stage's beat, or the beat loaded into it at the same edge
   * - Stage valid flags
     - 2
     - The offered stage's flag clears
   * - Slot valid flags
     - 3
     - The slot clears when the beat taken is its row's last
   * - Offered stage and its eight one-hot copies
     - 17
     - The other stage

Each select copy drives the multiplexer of one 32-bit group of the data, so
that a copy has 64 multiplexer inputs and ``host_rx_data`` is one AND-OR
gate after a register. The copies carry a keep attribute, without which
synthesis merges them into one register. The stage registers and the select
copies are the port registers of ``host_rx_data``. They belong in the north
band under the host pins and must be clocked near the partition's mean
arrival, which the clocks check of sign-off judges.

An output register that took a beat only when ``host_rx_ready`` was 1 would
put the port into the enable of 256 flops. With the enable in front of the
flops, that path failed setup by 151.2 ps in run rxbuf-12, and a clock gate
enable that follows the port misses the gate's setup, because the gate is
clocked ahead of the registers it drives. A multiplexer of the three slots
with a one-hot select kept ``host_rx_ready`` to 65 flops but left the output
at -206.2 ps before repair and -39.9 ps after it at placement. The present
structure, placed with ideal clocks at SS, starts the placement repair at
-39.6 ps and leaves ``host_rx_data`` at -1.3 ps, ``host_rx_prio`` at -3.7 ps
(register, inverter and two buffers to the pin) and ``host_rx_ready`` at
+8.6 ps.

Block accounting
~~~~~~~~~~~~~~~~

Storage is managed in 64 blocks of four rows, eight beats each. Every frame
starts on a block boundary and takes ``ceil(beats/8)`` blocks, from 1 for a
3-beat frame to 16 for a 128-beat frame. The channel's credit, its
reservations at admission and the occupancy counters all count blocks, so an
admitted frame always finds its blocks, and a partly filled block counts
whole.

A frame is linked into its priority queue only when its last beat arrives
without the drop flag, so the scheduler never sees a frame that may still be
dropped. A dropped frame returns its blocks to the free list at once. A block
returns to the channel as credit when it is freed, by a drop or once its last
beat has been read.

XOFF thresholds cannot prevent overflow by themselves. A PFC beat can wait
behind an outgoing maximum frame, and the far end reacts about one round trip
later. Admission against the credit is what keeps every acknowledged frame
safe, and the thresholds only decide how often frames are refused and
replayed. The headroom rule for the thresholds is given in the Interface
specification, section Headroom rule for the thresholds.

XOFF path
~~~~~~~~~

The path is counted from the PCS receive beat that takes a priority's
occupancy to its XOFF threshold to the first PFC beat at ``pcs_tx_data``, on
an idle link.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - channel PCS receive input register
   * - 2
     - channel ``rxq`` output register
   * - 3
     - top station
   * - 4
     - buffer input register
   * - 5
     - occupancy counter and XOFF flag, compared on the counter's next value
   * - 6
     - buffer ``pfc`` output register
   * - 7
     - top station
   * - 8
     - channel ``pfc`` input register
   * - 9
     - PFC beat selected in ``tx_framer``
   * - 10
     - transmit output register, first PFC beat at ``pcs_tx_data``
   * - 11
     - worst case, when cycle 10 falls on an invalid phase of the slot

The worst case of 11 cycles is within the specification's bound of 12.
Counting from the receive port includes the receive path, which is stricter
than counting from the counter.

Top
---

``axi_regs``
   The AXI4-Lite slave in ``axi_clk``. It holds the configuration registers
   and reads the statistics from ``retry_stats`` synchronously. Its ready
   outputs are formed from its own registers (response waiting, address or
   data held, and the synchronizer's stages), so no path runs from an AXI
   input to an AXI output. An address or data beat that comes alone is held in a
   register until the other half arrives.

``retry_stats``
   Forty 32-bit counters in ``core_clk``, ten for each channel, counting the
   partitions' ``stat_event`` pulses.

``station``
   One register stage on every signal between the partitions (``rxq``,
   ``pfc``, ``credit``) and between the host transmit ports and the
   channels. Stations sit in the 12 um channel between the partition
   rows.

``clock_divider`` and ``clock_mux``
   The divide-by-two register and the buffer on which ``axi_clk`` is declared,
   and the shift-mode clock selection for the AXI domain.

Reset tree
   The core and AXI synchronizers, the divider's own synchronizer, the
   three-cycle release delay of the core reset, and the register pipeline
   that carries it to each partition. The top
   also supplies each channel's ``init_tag``, a count of core resets whose
   register is cleared only when both resets are asserted together.

The register map is given in the Interface specification, section Registers.

ACK round trip and throughput
-----------------------------

The line carries 20 beats of 256 bits in every 28 cycles of 914 ps, which is
5,120 bits in 25.592 ns, or 200.06 Gb/s. The margin over 200 Gb/s is 0.03%,
so the sustained run can lose at most about one beat in 3,200 to idle beats.

The ACK round trip is set to 512 beats at line rate, 655.36 ns, which is 717
cycles. It includes the frame's own time on the line (128 beats, 179 cycles
for a maximum frame) and the block's own cycles on each side, taken from the
latency table of the Interface specification (3 from the last beat written
into the replay buffer to the first beat at ``pcs_tx_data``, 3 from the ACK
beat at ``pcs_rx_data`` to the release of the frame's space). The far end is
given what remains, 717 - 3 - 179 - 3 = 532 cycles from a frame's last beat
at ``pcs_tx_data`` to its ACK at ``pcs_rx_data``, which includes a wait
behind one maximum frame of its own. The bench's sustained run acknowledges
every frame exactly 532 cycles after its last beat and measures the loop at
the pins.

A frame is taken from the host only when all of it fits, and is sent only
once all its beats are in the replay buffer. At line rate the buffer holds
the frames of one round trip, 512 beats, and the frame whose first beat ends
that round trip adds up to 127 beats more, so the line can stay busy only
when ``REPLAY_DEPTH`` is at least 639 beats. The smallest legal depth above
that is 768. With 512 beats, frames of 103 beats show the loss: four of them
take 412 beats, the fifth needs 515 and waits until the first is released,
and the channel sends 412 beats in every round trip, 161 Gb/s.

That count leaves out two delays that the sustained run shows with maximum
frames. A frame is written into the replay buffer no faster than the line
reads the one before it, because the write yields to every bank that the
transmitter may read, so a 128-beat frame takes about 180 cycles to write.
And ``host_tx_ready`` rises about 12 cycles after the ACK at ``pcs_rx_data``
(the release passes the descriptor ring's read of the new tail), where the
table allows 3. A new maximum frame needs room for 133 beats, which at 768
beats comes only when the oldest of five frames is released, and its write
then ends after the line has run dry. At 532 cycles the channel carries
197.76 Gb/s with maximum frames back to back (one or two idle beats before
every frame). With the ACK 519 cycles after the last beat or sooner it
carries full rate, and 103-beat, 72-byte and random frames reach 200.06,
200.06 and 199.97 Gb/s at 532 cycles (bench ``workload`` with
``+workload_frames``, commit d72f715). The sustained-throughput target is
therefore not met for maximum frames.

Clock tree
----------

The H-tree is a Tcl script that places its buffers by coordinates and routes
on M6 and M7. The trunk runs from the south-west pin north in the west strip
to the station channel, then east along it to the centre of the channel
partition row. Two levels of H branches lead to the four channel taps, the
clock pins at the middle of each channel partition's north edge. The buffer
partition's tap, at the middle of its south edge, hangs on the centre through
a stub built from the same wire and buffers as the branches, so that it
tracks them across corners. The stations and the top's own ``core_clk``
registers are fed from branches padded to the partitions' mean sink latency,
and never straight from a tap or the trunk.

.. list-table::
   :header-rows: 1

   * - Segment (SS corner)
     - Budget
     - Limit
   * - pin to tap (about 575 um of wire)
     - 260 ps or less
     -
   * - tap arrival spread
     - 15 ps or less
     - 15 ps
   * - tap to sink, every partition and the top's own sinks
     - 240 to 330 ps, all means within 15 ps
     -
   * - every sink, pin to clock pin
     - one window T ± 45 ps, T at most 545 ps
     -
   * - insertion, pin to any flop or SRAM clock pin
     - 590 ps or less (545 + 45)
     - 595 ps
   * - skew across the domain
     - 90 ps or less (the window)
     - 100 ps

Insertion through the divider is limited to 714 ps. The AXI registers
exchange data with ``core_clk`` registers in one core period, so
``axi_clk`` should reach them near the ``core_clk`` mean. The divider
register is therefore clocked from a point early enough that its
clock-to-output and the ``axi_clk`` tree bring the AXI sinks to about the
same insertion as the core sinks. The registers on port paths must also lie
close to their partition's mean arrival, because port budgets count from that
mean (the clocks check allows 5% of the period or 30 ps on ASAP7).

The H-tree itself (``flow/llr_top/clock.tcl``) takes its geometry from the
partitions' clock pins. Its centre is the mean of the four channel taps, the
first level of branches is 120.96 um long and the second 60.48 um. The trunk
has a root buffer at the pin and a repeater about every 120 um. Every H-tree
buffer is a BUFx12f in SLVT, because in LVT the 658 um of wire from the pin
to the far taps took 333 ps at the slow corner. A tap buffer stands at each
partition pin, so that every net of the tree proper reaches no register and
stays on M6 and M7, where the router's clock layer range keeps it. The
stations and the top's own registers hang on padded branches taken off at
the branch points, three equal loads at each, and the west strip on two
halves taken off at the stub's turn. The host transmit registers north of
the buffer partition, beside their pins, hang on four branches of their
own, one a channel, taken off with the stations. Each padded branch holds delay cells
counted against the partitions' mean latency from their timing views. The
delay cells, the branch roots and the leaf trees below them are SLVT, as the
partitions' tree buffers are, so that the padding follows the partitions
from the slow to the fast corner. The
divider register is clocked from a branch off the trunk, early enough that
the AXI registers behind the divider, the test clock mux and their own tree
land near the core mean, and the forwarded clock ``axi_clk_out`` has a
padded branch of its own.

The whole wire from the pin to the far taps is 658 um (206 um north, 271 um
east and 181 um of branches), against about 575 um in the budget, and pin to
tap came out at 287 ps at the slow corner on views modelled as routed
partitions, over the 270 ps budget.

Inside a partition the tree is built in three steps. The clock gates are
upsized to ICGx4 and cloned by location until each copy drives at most 32
registers, so that every gate stands at the leaf level of the main tree and
its enable keeps nearly the whole period. No copy, and no leaf buffer of the
tree, takes registers on both sides of a macro. Such a copy stands at its
registers' centre over the macro and is moved beside it by legalization,
and its wires then cross the macro on M5 alone, where the router takes them
on detours of about three times their length. A gate left at the root of a
subtree of 256 registers is clocked about 150 ps ahead of them, and its
enable path loses that time. The SRAM clock pins are taken off before the
tree builder runs and each is then driven by a copy of the nearest leaf
buffer of the ungated tree, because the builder would otherwise put the
SRAMs on a tree of their own, about 200 ps ahead of their registers. Last,
every leaf that lies ahead of the latest leaves by more than a tolerance gets
BUFx4 delay buffers in front of it. Leaves are compared on their slow and
fast latencies added, since a leaf padded with cells and a leaf delayed by
wire drift apart by tens of picoseconds between the corners.

Receive data into the buffer partition and PFC requests back to each channel
cross between subtrees that share only the trunk. The on-chip variation that
remains on those branches, about 25 to 30 ps at the fast corner, is repaired
on the station hop, where setup has most of a cycle.

Port budgets
------------

A registered partition output must leave the partition within 35% of the
period after the partition's mean clock arrival. A partition input must
allow 45% of the period before the capture edge. Port delays count from the
mean clock arrival at the registers, so the partition constraints state:

.. list-table::
   :header-rows: 1

   * - Partition port
     - Time inside the partition
     - Delay in the partition SDC
   * - output
     - 0.35 x 914 = 320 ps from the mean clock arrival to the pin
     - output delay 594 ps
   * - input
     - 0.45 x 914 = 411 ps from the pin to the capture edge
     - input delay 503 ps

A signal that goes from one partition straight to another has 914 - 320 - 411
= 183 ps in the top. A station hop has 594 ps from a partition pin to the
station register, and 503 ps from the station register to the next partition
pin. The 25 ps of setup uncertainty comes off every path once.

The top-level port budgets are the specification's (external delays, with a
minimum of 0 ps). They divide between the levels as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Inside the block
     - Partition share
     - Top share
   * - ``pcs_rx<c>_*``
     - 410 ps
     - 504 ps
     - 411 ps (channel input)
     - 93 ps
   * - ``pcs_tx<c>_*``
     - 365 ps
     - 549 ps
     - 320 ps (channel output)
     - 229 ps
   * - ``host_tx<c>_*`` inputs
     - 455 ps
     - 459 ps
     - none (station)
     - 459 ps
   * - ``host_tx<c>_ready``, ``host_tx<c>_pause``
     - 455 ps
     - 459 ps
     - none (station)
     - 459 ps
   * - ``host_rx<c>_*`` outputs
     - 455 ps
     - 459 ps
     - 320 ps (buffer output)
     - 139 ps
   * - ``host_rx<c>_ready``
     - 455 ps
     - 459 ps
     - 411 ps (buffer input)
     - 48 ps
   * - ``s_axi_*``, against ``axi_clk_out``
     - 730 ps
     - 1098 ps
     - none
     - 1098 ps

``host_rx<c>_ready`` has no register of its own at the buffer's edge, so its
48 ps in the top is the shortest share. The buffer partition's north band
sits under the host pins to keep that wire short. Inside the buffer it only
selects the next value of 27 flops per channel (section Host output), and
``host_rx<c>_data`` leaves through one AND-OR gate after two stage registers
and a registered select, which must fit the 320 ps of a partition output.

Power
-----

The partitions route M1 to M5 and bring their supply pins out on M5. The top
carries its grid on M8 and M9 and joins the partition straps with via stacks.
The grid is fed at bump sites, VDD and VSS each on a 50 um pitch, and each bump
is given as feed points on the M9 straps under its 16 um pad.

The drops of the two levels add, so the specification's static IR limit of 3%
per rail is shared out as 2.0% for the top and 1.0% for each partition. A
single feed point per bump gives too much drop for the top's share at this
power density, which is why every pad is modelled by the straps under it.

SRAM power for the IR analysis:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeram_256x128``
     - 4 mW
     - 40 (6 per channel, 16 in the buffer)
     - 160 mW
   * - ``fakeram7_256x32``
     - 1.2 mW
     - 4
     - 4.8 mW

Each channel partition's macros draw 25.2 mW and the buffer partition's 64
mW. The logic's power comes from the sustained workload run on the final
netlist.

Floorplan
---------

The outline is a rectangle about 3:2, wider than tall. The four channel
partitions form the south row in channel order from west to east, under their
PCS pins. The buffer partition forms the north row, as four slices each above
its channel and under its host pins. A 12 um channel between the rows holds
the stations, and a strip on the west side holds ``axi_regs``,
``retry_stats``, the divider and the reset synchronizers beside the AXI pins.
Sizes, macro placement and pin placement are derived in the Floorplan
document.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification's value
     - Planned
   * - timing corners
     - setup and hold at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
     - both corners in both modes
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
     - as specified
   * - H-tree
     - scripted on M6 and M7 from the corner pin to a tap at each of the
       five partitions
     - as described above
   * - tap arrival spread
     - 15 ps or less
     - 15 ps or less
   * - insertion delay, pin to any flop or SRAM clock
     - 595 ps or less (714 ps through the divider)
     - about 570 ps
   * - skew across the domain
     - 100 ps or less
     - 90 ps
   * - hold buffers
     - 10% of cell area or less
     - expected to close with the padded station branches
   * - SLVT
     - 28% of cells or less
     - RVT first, then LVT, SLVT for the worst paths only
   * - starting utilization
     - 53% channel partition, 50% buffer partition
     - as specified
   * - channels between partitions
     - 12 um wide or less
     - 12 um
   * - static IR drop
     - 3% per rail or less
     - 2.0% top, 1.0% each partition
   * - NACK at PCS receive to first replayed beat at PCS transmit, idle
       transmitter
     - 10 cycles or fewer
     - 8 cycles worst case
   * - XOFF threshold crossing to first PFC beat at PCS transmit, idle link
     - 12 cycles or fewer
     - 11 cycles worst case
   * - throughput per channel in the sustained run
     - 200 Gb/s
     - 200.06 Gb/s line rate

The last column is the plan. Measured figures, each with the run and commit
that gave it, are in the README's table, and how each target is checked is
given in the Verification plan.
