Interface specification
=======================

Fuengirola-LLR adds link-level retry (LLR) and priority flow control (PFC)
to the four 200GbE channels of one 4x200G breakout port. Each channel sends
host frames over its PCS, keeps every frame until the far end acknowledges
it, and replays from a negatively acknowledged sequence. Received frames are
checked, acknowledged and stored per priority in a receive buffer, which asks
the far end to pause a priority when its share of the buffer fills.

This document states everything that is seen at the ports and registers of
the block and of its two partitions. All times are in cycles of ``core_clk``
(914 ps) unless stated otherwise. Bit 0 is the least significant bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Legal values
     - Meaning
   * - ``REPLAY_DEPTH``
     - 768
     - 256, 512, 768, 1024
     - Replay buffer size per channel in beats. It sets the number of replay
       banks, ``REPLAY_DEPTH/256``, each two ``fakeram_256x128`` macros.

The default of 768 beats is set by the throughput requirement. A frame is
taken from the host only when all of it fits, so at line rate the buffer must
hold one round trip of 512 beats plus one frame of up to 127 beats that waits
for space (639 beats). 512 beats would limit 103-beat frames to 161 Gb/s.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``core_clk``
     - in
     - Core clock, 914 ps. Every partition runs on it.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asserted asynchronously.
   * - ``axi_rst_n``
     - in
     - AXI domain reset, active low, asserted asynchronously.
   * - ``axi_clk_out``
     - out
     - Forwarded AXI clock, ``core_clk`` divided by two. The AXI master is
       clocked by it.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - Scan chains. Chains 4c to 4c+3 belong to channel c, 16 to 19 to the
       buffer partition and 20 to 23 to the top.

``axi_clk`` is ``core_clk`` divided by two inside the block. Its rising edges
fall on alternate rising edges of ``core_clk``, and ``axi_clk_out`` is the same
clock at the port. AXI inputs are sampled, and AXI outputs change, on rising
edges of ``axi_clk_out``.

Each reset passes a two-stage synchronizer on its own clock, whose output
changes only at a rising edge of that clock. The AXI domain leaves reset two
or three ``axi_clk`` edges after ``axi_rst_n`` rises. The core reset is held
for three more cycles, so that after a reset of both domains the register
defaults reach the partitions before they run, and then passes one pipeline
register in the top and the partitions' input registers. Channels and buffer
leave reset seven core clock edges after ``core_rst_n`` rises, and a core
reset of any length holds them for at least four cycles. On assertion,
``host_tx<c>_ready`` falls at the second core clock edge after ``core_rst_n``
falls, and ``pcs_tx<c>_valid`` and ``host_rx<c>_valid`` by the fourth. The
AXI handshake outputs are idle from the first rising edge of ``axi_clk_out``
after ``axi_rst_n`` falls (the second when it falls within a register's setup
time of that edge), and the registers take their defaults at the next edge. A
transfer at that first edge is taken before the reset. While both resets are
asserted the outputs are idle from the fourth core clock edge, and they stay
idle at the first rising edge of ``axi_clk_out`` after the clock starts again.

* A core reset alone returns the channels, the receive buffer and the
  statistics to their reset state. The AXI domain keeps answering, and
  statistics read as 0 while the core reset is asserted. While in reset the
  block accepts no beat on a host transmit port (``host_tx<c>_ready`` is 0),
  presents no beat on a host receive port (``host_rx<c>_valid`` is 0), and
  sends no beat on a PCS transmit port (``pcs_tx<c>_valid`` is 0). PCS receive
  beats are ignored. After the release every channel starts link
  initialization.
* An AXI reset alone returns every register to its default and holds the AXI
  ports idle (``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
  are 0). Every register takes its default at the same ``axi_clk`` edge, so
  the core domain sees each value either as written or as its default, from
  the next core cycle, and keeps passing traffic.
* The clock divider runs through either reset alone. It is reset only while
  both resets are asserted, so ``axi_clk_out`` never has a short pulse. It
  stops two core clock edges after its own synchronizer has taken the reset,
  so that ``axi_clk_out`` still rises at least once a whole core period after
  both resets are asserted, and stays low until the third core clock edge
  after either reset is released.

Top-level ports
---------------

``c`` is the channel number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``pcs_rx<c>_data``
     - in
     - 256
     - Received beat.
   * - ``pcs_rx<c>_valid``
     - in
     - 1
     - The beat is valid.
   * - ``pcs_rx<c>_cw_start``
     - in
     - 1
     - First beat of an RS(544,514) codeword. A codeword has 20 valid beats.
   * - ``pcs_rx<c>_uncorr``
     - in
     - 1
     - The codeword could not be corrected. Valid on every beat of it.
   * - ``pcs_tx<c>_data``
     - out
     - 256
     - Transmitted beat.
   * - ``pcs_tx<c>_valid``
     - out
     - 1
     - The beat is valid.
   * - ``pcs_tx<c>_cw_start``
     - out
     - 1
     - First beat of a codeword.
   * - ``host_tx<c>_data``
     - in
     - 256
     - Frame beat from the host.
   * - ``host_tx<c>_valid``
     - in
     - 1
     - The host presents a beat.
   * - ``host_tx<c>_ready``
     - out
     - 1
     - The block takes the beat in this cycle if valid is 1.
   * - ``host_tx<c>_last``
     - in
     - 1
     - Last beat of the frame.
   * - ``host_tx<c>_prio``
     - in
     - 3
     - Priority of the frame, sampled with its first beat.
   * - ``host_tx<c>_pause``
     - out
     - 8
     - Bit p is 1 while the far end pauses priority p.
   * - ``host_rx<c>_data``
     - out
     - 256
     - Frame beat to the host.
   * - ``host_rx<c>_valid``
     - out
     - 1
     - A beat is presented.
   * - ``host_rx<c>_ready``
     - in
     - 1
     - The host takes the beat in this cycle if valid is 1.
   * - ``host_rx<c>_last``
     - out
     - 1
     - Last beat of the frame.
   * - ``host_rx<c>_prio``
     - out
     - 3
     - Priority of the frame, on every beat.
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data: ``awaddr``, ``awvalid``,
       ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``,
       ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``,
       ``rdata``, ``rresp``, ``rvalid``, ``rready``.

Host and PCS ports are timed against ``core_clk``, AXI ports against
``axi_clk_out``.

Transmit slot
-------------

Each channel transmits codewords back to back. A slot is 28 cycles, numbered
by a phase from 0 to 27, and carries 20 valid beats. ``pcs_tx<c>_valid`` is 0
at phases 3, 6, 10, 13, 17, 20, 24 and 27 and 1 at every other phase.
``pcs_tx<c>_cw_start`` is 1 at phase 0 only. The phase counts from the
channel's own reset release, and ``pcs_tx<c>_cw_start`` is the only mark of it
at the port. Every valid beat carries a frame beat, an
ordered set or an idle beat, so the line rate is 20 x 256 bits per 28 cycles,
200.06 Gb/s at 914 ps.

The receive side does not assume this pattern. The far end may place its
invalid cycles anywhere, provided that each codeword has 20 valid beats and
starts with ``cw_start``.

Line format
-----------

A beat that starts a frame, an ordered set or an idle beat carries a 64-bit
control word in bits 63 to 0. Its first byte is the code.

.. list-table::
   :header-rows: 1

   * - Code
     - Beat
   * - ``0xFB``
     - First beat of a frame (preamble)
   * - ``0x9C``
     - Ordered set: ACK, NACK, INIT request, INIT answer or PFC
   * - ``0x07``
     - Idle beat; every other bit is 0

Frame preamble (bits 63 to 0 of a frame's first beat):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Code ``0xFB``
   * - 19:8
     - Sequence number, 12 bits
   * - 22:20
     - Priority
   * - 23
     - 0
   * - 36:24
     - Frame length in bytes, preamble included, 72 to 4096
   * - 55:37
     - 0
   * - 63:56
     - Check byte

A frame of ``L`` bytes has ``ceil(L/32)`` beats, 3 to 128. Its beats follow
each other on the line with no ordered set or idle beat between them, though
invalid cycles may fall between them. Bits 255 to 64 of the first beat and all
bits of the other beats are the host's data.

Ordered set (bits 63 to 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Code ``0x9C``
   * - 11:8
     - Type: 1 ACK, 2 NACK, 3 INIT request, 4 INIT answer, 5 PFC
   * - 23:12
     - Sequence number (ACK, NACK, INIT), else 0
   * - 39:24
     - Tag (INIT request and answer), else 0
   * - 47:40
     - Class enable vector (PFC), else 0
   * - 55:48
     - 0
   * - 63:56
     - Check byte

Bits 255 to 64 of an ACK or NACK beat are 0. In a PFC beat, bits
``64+16p+15`` to ``64+16p`` hold the pause time of priority p in quanta and
bits 255 to 192 are 0. In an INIT request or answer, each of the three 64-bit
words in bits 255 to 64 is ``0x9E3779B97F4A7C15``.

The check byte is a CRC-8 with polynomial x^8 + x^2 + x + 1 (``0x07``), an
initial value of 0, no reflection and no final XOR, over bits 0 to 55 of the
control word taken from bit 0 upwards::

    crc = 0
    for i in 0 .. 55:
        feedback = crc[7] xor word[i]
        crc = (crc << 1) & 0xFF
        if feedback: crc = crc xor 0x07

A control word is well formed when its code is one of the three above, its
zero fields are 0, its type is 1 to 5 for an ordered set, its length is 72 to
4096 for a preamble and, for a preamble or an ordered set, its check byte is
right. An idle beat has no check byte and is well formed when all its bits but
the code are 0. An INIT beat is well formed only with its three pattern words
as well.

Sequence numbers count modulo 4096. ``a`` is below ``b`` when
``(b - a) mod 4096`` is 1 to 2047.

Transmitting
------------

Taking frames from the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is taken when ``host_tx<c>_valid`` and ``host_tx<c>_ready`` are both 1.
The first beat of a frame carries the frame length in bytes in bits 36 to 24
of its data. The block overwrites the other preamble fields of bits 63 to 0.
A length below 72 is taken as 72 and one above 4096 as 4096, and the preamble
carries the length so corrected. The frame has ``ceil(length/32)`` beats and
ends on the last of them, whatever ``host_tx<c>_last`` says. A beat whose
last flag disagrees with this count is a host length error, counted in the
statistics.

Once a frame's first beat has been taken, ``host_tx<c>_valid`` must stay 1
until its last beat has been taken. ``host_tx<c>_ready`` may fall within a
frame. Because ``host_tx<c>_ready`` is a registered output, it cannot depend on
the length in a first beat that has not arrived yet. The block therefore keeps
``host_tx<c>_ready`` at 1 between frames only while the replay buffer has room
for 133 beats (a maximum frame and the five beats that can be in flight)
beyond every beat already taken, and the descriptor ring has a free entry.
Within a frame it stays 1 for the frame's remaining beats, apart from drops
of at most 17 cycles while its input queue is full. Frames are numbered with
consecutive sequence numbers, starting at 0 after a core reset, and a frame's
priority is ``host_tx<c>_prio`` at its first beat.

``host_tx<c>_ready`` is 0 during link initialization.

Pause toward the host
~~~~~~~~~~~~~~~~~~~~~

``host_tx<c>_pause[p]`` is 1 while the pause timer of priority p, set by the
far end's PFC beats, is not 0. The host must not start a frame of a paused
priority later than 16 cycles after the pause bit rises. The block never holds
a frame back because of its priority, so a frame that the host presented
before then is sent and the other priorities keep flowing. Replays ignore
pause.

Order on the line
~~~~~~~~~~~~~~~~~

Between frames, the next valid beat carries the first of these that is
pending:

1. an INIT request or answer;
2. a PFC beat;
3. a NACK;
4. an ACK;
5. the next frame to send (a replayed frame or a new one), once all its beats
   have been written into the replay buffer;
6. an idle beat.

A frame, once started, is sent to its end. Only frames are replayed. A NACK
that an accepted frame cancels after the transmitter has held back the next
frame for it can leave an idle beat in its place.

Latency figures, counted in cycles from the cycle in which the event's beat
is at ``pcs_rx<c>_data`` (cycle 1) to the cycle in which the resulting beat is
at ``pcs_tx<c>_data``:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Cycles
   * - NACK received to first replayed beat
     - transmitter sending idle beats, nothing else pending
     - 7, or 8 when cycle 7 is an invalid phase
   * - Receive beat that takes a priority's occupancy to its XOFF threshold,
       to the first PFC beat
     - idle link
     - 10, or 11 when cycle 10 is an invalid phase
   * - Last beat of the ``ACK_COALESCE``-th accepted frame to its ACK
     - transmitter sending idle beats
     - at most 8
   * - Preamble of a duplicate frame to its ACK
     - transmitter sending idle beats
     - at most 8
   * - Flagged beat that starts an error event to its NACK
     - transmitter sending idle beats
     - 5, or 6 when cycle 5 is an invalid phase
   * - ACK or NACK that releases frames during a replay, to the last cycle
       in which a released frame may still be started
     - any
     - 10
   * - INIT request received to its INIT answer
     - transmitter sending idle beats
     - at most 7, or 8 when cycle 7 is an invalid phase

Acknowledgment and replay (transmit side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps a tail (oldest unacknowledged sequence) and a head
(next sequence to assign). At most 256 frames are outstanding.

* ACK(s) is accepted when s is in [tail, head - 1]. Frames tail to s are
  released, with their replay buffer space and ring entries, and tail becomes
  s + 1.
* NACK(s) is accepted when s is in [tail, head]. Frames tail to s - 1 are
  released and tail becomes s. If s is below head, the transmitter replays
  from s: after the frame now on the line, it sends frames s, s + 1 and so on
  up to head - 1, then goes on with new frames. For a NACK, a frame is
  outstanding from the cycle in which its first beat is taken at
  ``host_tx<c>``. A NACK at ``pcs_rx<c>_data`` in an earlier cycle does not
  replay it, and one in that cycle or later does.
* A NACK(s) that arrives while the replay started by an earlier NACK(s) is in
  progress is ignored. The replay is in progress from the accepted NACK until
  the transmitter has sent every frame that was outstanding when it arrived,
  or until an INIT request is applied or the replay timer expires. A frame
  that an ACK or NACK releases during a replay is skipped.
* An ACK or NACK outside these ranges is ignored. Ignored ACKs and NACKs are
  counted.
* Replay timer: while tail differs from head, a counter runs and restarts
  whenever tail moves, a NACK is accepted or a replay is decided. When the
  count is ``REPLAY_TIMEOUT`` or more, the transmitter replays from tail,
  counts a replay time-out and restarts the counter. On an idle transmitter
  the first replayed beat leaves ``REPLAY_TIMEOUT + 10`` cycles after the ACK
  or NACK beat at ``pcs_rx<c>_data`` that last restarted the counter, or
  ``REPLAY_TIMEOUT + 11`` cycles after it when the beat would fall in an
  invalid phase.

Receiving
---------

Delimiting and checking
~~~~~~~~~~~~~~~~~~~~~~~

The receiver follows frame boundaries from the preamble lengths. Between
frames, it reads the control word of each valid beat. Inside a frame, it
counts beats and reads no control word, except that a well-formed INIT
request or answer is recognized at any beat (the far end may have been reset
in the middle of a frame). The frame then ends there and is dropped.

A beat whose ``pcs_rx<c>_uncorr`` is 1 is flagged. Every frame with a flagged
beat is marked, and every ordered set and idle beat that is flagged is ignored.
When a flagged beat falls where a control word is expected, or a control word
is not well formed, the receiver has lost the frame boundaries. It then
discards beats until a beat that is not flagged carries a well-formed control
word, and starts from there.

Admission and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~

The receiver keeps the expected sequence, E. A frame whose preamble carries
sequence E, and that arrives while the channel is not in link initialization,
is admitted when the buffer's free-space credit covers it, and refused
otherwise. The credit counts blocks of eight beats: the channel holds 64 after
a core reset, subtracts ``ceil(beats/8)`` at each admission and adds the
blocks that the buffer returns.

An admitted frame is passed to the buffer partition beat by beat. On its last
beat:

* if it has no flagged beat, it is accepted: E becomes E + 1 and the frame
  will be acknowledged;
* otherwise it is dropped (``rxq_drop``) and counted.

E therefore moves only after a whole frame has been checked. Frames that are
refused, out of sequence (E below their sequence) or duplicates (their
sequence below E) are not passed to the buffer.

Error state and NACK
~~~~~~~~~~~~~~~~~~~~

An error event is a marked frame (at its first flagged beat), a refused frame,
a loss of frame boundaries, or an out-of-sequence frame while not in the error
state. On an error event outside the error state, the receiver enters the error
state and sends NACK(E). In the error state, a later error event sends NACK(E)
again only if ``NACK_REPEAT`` cycles have passed since the last NACK, counted
from the last NACK beat at ``pcs_tx<c>_data`` to the event's beat at
``pcs_rx<c>_data`` with two cycles of pipeline allowed (a count of
``NACK_REPEAT - 2`` or more repeats). The error state ends when a frame is
accepted. A NACK that still waits for the line when a frame is accepted is
dropped, unless it is at ``pcs_tx<c>_data`` no later than four cycles after
the frame's last beat is at ``pcs_rx<c>_data``. Whether an error event that
comes while a NACK waits gets a NACK of its own is free.

ACK
~~~

ACK carries E - 1, the last accepted sequence. The receiver sends an ACK when
a frame is accepted and ``ACK_COALESCE`` or more frames have been accepted
since the last ACK, when ``ACK_DELAY`` cycles have passed since the first
frame accepted after the last ACK, or when a duplicate frame arrives. A
pending ACK is sent once, with the newest E - 1.

PFC received
~~~~~~~~~~~~

A PFC beat that is not flagged sets, for each priority p whose class enable
bit is 1, the pause timer of p to the pause time in the beat (0 ends the
pause). Timers count quanta of 512 bit times (2.56 ns): each falls by 10,
stopping at 0, at phase 0 of every transmit slot.

Link initialization
~~~~~~~~~~~~~~~~~~~

After a core reset each channel is in link initialization. It sends an INIT
request carrying its head (0) and its tag at the first codeword start after
the release, and a further request every ``INIT_INTERVAL`` cycles counted from
the first, each at the next free valid beat. It holds ``host_tx<c>_ready`` at
0. While in link
initialization the transmitter sends only INIT requests, INIT answers and
idle beats. The tag is a count of core resets modulo 2^16. It is kept in the
clock divider's reset domain and starts from 0 when both resets are asserted
together, so the first link initialization after that carries tag 0, and
every core reset alone adds 1 when it is asserted.

* A received INIT request(r, t) is always applied and answered. Applying it
  sets E to r, ends the error state, cancels a pending ACK and a pending NACK,
  drops a frame in reception and makes the transmitter replay from its tail.
  The answer carries this side's tail and the tag t. While an answer waits to
  be sent (behind a frame on the line), a further request replaces its tag
  with its own, and the one answer then serves every request that arrived
  while it waited. The requester accepts only an answer with its current tag,
  so no answer is lost by this. Repeated copies of one request are harmless,
  because the far end sends them before any of its frames: each resets E to
  the same r, and the frames replayed again arrive as duplicates, which are
  dropped and acknowledged.
* A received INIT answer(a, t) whose tag equals this side's own request tag,
  while in link initialization, ends it: E becomes a and
  ``host_tx<c>_ready`` may rise. Any other answer is ignored. An answer is
  never answered.
* In link initialization, received frames, ACKs and NACKs are ignored. No
  error event is raised and no NACK is sent. ACKs and NACKs received then are
  counted as ignored, and frames are not counted as dropped. ACK, NACK and PFC
  beats that fall due are held until link initialization ends.
* A frame cut by a recognized INIT beat ends at that beat and is dropped. The
  buffer returns the blocks that it used, and the channel takes back the
  blocks that it had reserved for the rest of the frame.

Delivery across a core reset is at least once. Frames that one side had
delivered to its host but not yet acknowledged when its core reset came are
replayed by the far end after link initialization and delivered again, with
their original sequence numbers in the preamble, so the host can discard
them. Frames held in the receive buffer at the reset, and frames that the
host had handed to the reset side but that the far end had not accepted, are
lost.

The tag only matches answers to requests. A delayed INIT answer from before a
reset of both domains together can carry a tag equal to the new one, because
the count then starts again, and the block does not tell such an answer
apart.

``link_up`` in the channel status register is 1 once link initialization has
ended.

Receive buffer
--------------

Storage
~~~~~~~

Each channel has 256 rows of two beats in its buffer slice, managed in 64
blocks of four rows (eight beats). Every frame starts on a block boundary and
takes ``ceil(beats/8)`` blocks. A frame is linked into the queue of its
priority when its last beat arrives without the drop flag. A dropped frame's
blocks return to the free list. A block returns to the channel as credit when
it has been freed, by a drop or once its last beat has been read.

Occupancy and PFC
~~~~~~~~~~~~~~~~~

Each priority has an occupancy counter of the blocks allocated to its frames,
linked or not. It rises when a frame's beat needs a new block and falls when a
block is freed. Each priority has an XOFF state, clear after reset. When the counter's next
value reaches ``XOFF_THRESHOLD[p]`` or more while the XOFF state of p is
clear, the slice sets it and requests a PFC beat that pauses p for
``PAUSE_QUANTA``. When the next value falls to ``XON_THRESHOLD[p]`` or less
while the state is set, the slice clears it and requests a PFC beat with a
pause time of 0 for p. While the state is set, the XOFF request is repeated
every ``PAUSE_REFRESH`` cycles, which is the spacing of the XOFF beats at
``pcs_tx<c>_data`` on an idle link.
Requests of one cycle for several priorities go in one PFC beat. Requests
made while a PFC beat waits for the line join it, and it carries the newest
request of each priority.

Reading
~~~~~~~

Whenever the host port is free, the slice starts the frame at the head of the
highest priority (7 is highest) that has a linked frame, and sends all its
beats to ``host_rx<c>``, first beat (the preamble as received) included. The
choice is made when the frame's first row is read from storage, at which
time at most two rows (four beats) are held ahead of it for the host. A
frame, once started, is sent to its end. Beats are presented with valid and
ready. A beat stays on ``host_rx<c>_data``, ``host_rx<c>_last`` and
``host_rx<c>_prio``, with ``host_rx<c>_valid`` at 1, until it is taken.
``host_rx<c>_ready`` may fall at any beat.

While it holds linked frames and writes no received frame, a slice presents
a beat in every cycle in which ``host_rx<c>_ready`` is 1, with no idle cycle
between frames. A received frame takes one storage cycle for every two of its
beats, and a read that waits for it can delay a beat.

Headroom rule for the thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Admission keeps every acknowledged frame safe whatever the thresholds are.
Thresholds decide only how often frames are refused and replayed. Pause acts
where the far end's host starts frames, so after an XOFF crossing the far end
still sends three kinds of frames: what it sends during the loop of the PFC
beat (the block's own 11 cycles, a wait behind one maximum outgoing frame of
179 cycles, and the wire delay and far-end reaction ``D``), the frames that its
host starts within its 16-cycle reaction time (up to 16 blocks), and the
frames it had already taken into its replay buffer but not yet sent (``Q``
blocks). At line rate a block arrives every 11.2 cycles. Refusals are
therefore avoided when the blocks in use at the crossing, summed over the
priorities that are filling, stay at or below
``64 - 16 - Q - (190 + D) / 11.2``. The far end's queue ``Q`` can reach its
whole replay buffer (96 blocks at 768 beats) when its host sends faster than
the line, and no threshold prevents refusals then. The defaults (XOFF 24, XON
12) suit one or two active priorities with a short far-end queue.

Partition ports
---------------

Every partition port is registered at the partition's edge, with one
exception in the buffer partition. There ``host_rx_ready`` chooses the next
state of a few flops that track the beat on offer, and ``host_rx_data``
leaves through a 2:1 multiplexer of two registers whose select is itself a
register. ``host_rx_valid``, ``host_rx_last`` and ``host_rx_prio`` are
registers.

``llr_channel`` (``u_channel0`` to ``u_channel3``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset, active low. ``rst_n`` is registered once
       inside the channel. Every output except ``pcs_tx_data`` and
       ``rxq_data`` is 0 from the second clock edge after ``rst_n`` falls. The
       channel leaves reset at the first edge after ``rst_n`` rises and runs
       from the second.
   * - ``init_tag``
     - in
     - 16
     - Tag for this reset's INIT requests.
   * - ``pcs_rx_*``, ``pcs_tx_*``
     - 
     - 
     - As at the top.
   * - ``host_tx_data``, ``host_tx_valid``, ``host_tx_last``,
       ``host_tx_prio``
     - in
     - 
     - Beats from the top station. Every beat presented is taken.
   * - ``host_tx_ready``
     - out
     - 1
     - Permission to present beats. Every beat presented while it is 1, or
       in the first cycle after it falls, is taken. Later beats are taken
       only while the beats presented since it last rose, those beats
       included, are no more than its cycles at 1, each no later than two
       cycles after a cycle at 1, as the top's station presents them. A
       frame whose first beat was presented without room for a new frame in
       the buffer waits, with ``host_tx_ready`` at 0, until that room is
       free.
   * - ``host_tx_pause``
     - out
     - 8
     - As at the top.
   * - ``rxq_data``, ``rxq_valid``, ``rxq_last``, ``rxq_drop``, ``rxq_prio``
     - out
     - 256, 1, 1, 1, 3
     - Beats of admitted frames to the buffer; drop on the last beat.
   * - ``pfc_valid``, ``pfc_xoff``, ``pfc_xon``
     - in
     - 1, 8, 8
     - PFC request from the buffer.
   * - ``credit_valid``, ``credit_blocks``
     - in
     - 1, 5
     - Blocks returned by the buffer in this cycle.
   * - ``cfg_ack_coalesce``, ``cfg_ack_delay``, ``cfg_replay_timeout``,
       ``cfg_nack_repeat``, ``cfg_pause_quanta``, ``cfg_init_interval``
     - in
     - 8, 16, 16, 16, 16, 16
     - Register values.
   * - ``stat_event``
     - out
     - 10
     - One-cycle pulses counted by the statistics, bit k for counter k.
   * - ``link_up``
     - out
     - 1
     - Link initialization has ended.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 4, 4
     - Scan.

``llr_rxbuf`` (``u_rxbuf``) has, for each channel c, ``rxq<c>_*`` in,
``pfc<c>_*`` and ``credit<c>_*`` out and ``host_rx<c>_*``, with the widths
above, and ``core_clk``, ``rst_n``, ``cfg_xoff_threshold[55:0]`` and
``cfg_xon_threshold[55:0]`` (7 bits a priority, priority p in bits 7p+6 to
7p), ``cfg_pause_refresh[15:0]`` and the four scan ports.

In the top, a station register stage carries ``rxq``, ``pfc``, ``credit``,
``host_tx_data``, ``host_tx_valid``, ``host_tx_last``, ``host_tx_prio``,
``host_tx_ready`` and ``host_tx_pause`` between the partitions and the ports.
The host transmit path is therefore: port, station register, channel input
register; and ``host_tx_ready``: channel output register, station register,
port.

Registers
---------

The AXI4-Lite slave decodes 12-bit byte addresses of 32-bit words
(``awaddr[1:0]`` and ``araddr[1:0]`` are ignored).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C4C5201``
     - Block identifier.
   * - ``0x004``
     - ``REPLAY_DEPTH``
     - RO
     - 768
     - Replay buffer size in beats.
   * - ``0x010``
     - ``ACK_COALESCE``
     - RW [7:0]
     - 4
     - Frames accepted before an ACK is sent. 0 acts as 1.
   * - ``0x014``
     - ``ACK_DELAY``
     - RW [15:0]
     - 64
     - Longest wait in cycles before an ACK is sent.
   * - ``0x018``
     - ``REPLAY_TIMEOUT``
     - RW [15:0]
     - 896
     - Replay timer limit in cycles (the 655 ns round trip plus one maximum
       frame).
   * - ``0x01C``
     - ``NACK_REPEAT``
     - RW [15:0]
     - 717
     - Least interval in cycles between repeated NACKs (655 ns).
   * - ``0x020``
     - ``PAUSE_QUANTA``
     - RW [15:0]
     - 4096
     - Pause time sent in XOFF requests, in quanta.
   * - ``0x024``
     - ``PAUSE_REFRESH``
     - RW [15:0]
     - 5736
     - Interval in cycles between repeated XOFF requests.
   * - ``0x028``
     - ``INIT_INTERVAL``
     - RW [15:0]
     - 256
     - Interval in cycles between INIT requests.
   * - ``0x040 + 4p``
     - ``XOFF_THRESHOLD[p]``
     - RW [6:0]
     - 24
     - XOFF threshold of priority p in blocks.
   * - ``0x060 + 4p``
     - ``XON_THRESHOLD[p]``
     - RW [6:0]
     - 12
     - XON threshold of priority p in blocks.
   * - ``0x100 + 0x40 c + 4k``
     - ``STAT[c][k]``
     - RO
     - 0
     - Statistics counter k of channel c, k = 0 to 9.
   * - ``0x13C + 0x40 c``
     - ``STATUS[c]``
     - RO
     - 0
     - Bit 0: ``link_up`` of channel c.

Bits of a RW register above its width read as 0 and ignore writes. Statistics
counters are 32 bits, count in ``core_clk``, wrap at 2^32 and clear only at a
core reset.

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counts
   * - 0
     - ``NACK_SENT``
     - NACKs sent
   * - 1
     - ``NACK_RECEIVED``
     - NACKs accepted
   * - 2
     - ``FRAMES_REPLAYED``
     - frames sent whose sequence had been sent before
   * - 3
     - ``BEATS_REPLAYED``
     - beats of those frames
   * - 4
     - ``UNCORR_CODEWORDS``
     - received codewords with the uncorrectable flag (at ``cw_start``)
   * - 5
     - ``FRAMES_DROPPED``
     - received frames not accepted: marked, refused, out of sequence,
       duplicate, or cut by an INIT. A frame counts once its preamble is read,
       so a frame whose preamble falls in a flagged codeword is not counted.
   * - 6
     - ``ACKNACK_IGNORED``
     - ACKs and NACKs ignored by the transmitter
   * - 7
     - ``REPLAY_TIMEOUTS``
     - replays started by the replay timer
   * - 8
     - ``HOST_LENGTH_ERRORS``
     - host beats whose last flag disagrees with the frame length
   * - 9
     - ``FRAMES_SENT``
     - frames sent for the first time

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

* ``awready``, ``wready`` and ``arready`` are driven from the slave's own
  registers and never depend on an input in the same cycle. Each is 1
  whenever its channel can take a transfer, whether or not the master
  presents one.
* ``awready`` is 1 while no write response is waiting and no write address
  is held, and ``wready`` likewise for write data. An address taken without
  its data, or data without its address, is held, and the ready of that
  channel stays 0 until the other half is taken, so the two readies differ
  only then. The write is made in the cycle in which its second half is
  taken, or in which both are taken together, and ``bvalid`` rises in the
  next cycle and stays until ``bready``.
* ``arready`` is 1 while no read response is waiting. A read is taken when
  ``arvalid`` and ``arready`` are both 1, and ``rvalid`` rises with the data
  in the next cycle and stays until ``rready``.
* ``wstrb`` selects the bytes written.
* An unmapped address reads as 0 with ``SLVERR`` (2). A write to an unmapped
  or read-only address changes nothing and answers ``SLVERR``. Every other
  access answers ``OKAY`` (0).
* A read taken in the cycle in which a write to the same address is made
  returns the value from before the write.
* A register write reaches the core domain in the next core cycle. A counter
  read returns its value from the cycle in which the read was taken.
