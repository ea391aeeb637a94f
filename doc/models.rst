Protocol models
===============

The retry protocol and the channel's replay pipeline are model-checked with
Rumur. A Python reference model of the
interface specification serves the testbench as a golden model. The Murphi
models are in ``model/retry.m`` and ``model/replay_pipeline.m`` and are run
by ``model/run.sh``, outside CI. The script builds each model
with ``rumur --threads 2`` and ``cc -O2 -mcx16``, runs it with a limit of
300 s, prints its state count and verdict, and exits non-zero when a model
fails, times out or cannot be built. Build output goes to
``build/model`` unless ``MODEL_BUILD`` names another directory.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (2 threads)
     - Verdict
   * - ``retry.m``
     - 5,594,591
     - 125 s
     - no error, liveness holds
   * - ``replay_pipeline.m``
     - 1,870,472
     - 200 s
     - no error, liveness holds

Both models hold the rules listed below. Each rule can be switched back to
its first form by a constant at the top of the model, which reproduces the
counterexample listed for it.

Retry model
-----------

``retry.m`` models two endpoints joined by a link that carries one beat in
flight in each direction. Every endpoint has the full transmitter, receiver
and link initialization of the interface specification: tail and head, the
replay pointer, the NACK replay in progress with its sequence and end, the
replay timer, the expected sequence E, the error state with its NACK repeat
interval, coalesced and duplicate ACKs, admission with refusal, delimiting
with the lost-boundaries state, INIT request and answer with tags, and the
line priority (frame in progress, INIT request, INIT answer, NACK, ACK,
frame). A frame is two beats, a preamble and a body beat.

The link can flag any beat, which marks a frame, makes a control word
unusable or makes the receiver lose the frame boundaries. It can also lose
any beat but a body beat. Either endpoint can take a core reset at any time,
twice in total, and the tag steps by one, modulo two, at every reset.

Sizes: sequences modulo 4, at most 2 outstanding frames, one beat in flight
per direction, two tags, two resets. Modulo 4 with a window of 2 is the least
size at which every value that a frame, ACK or NACK can carry is either
expected, a duplicate or out of sequence without aliasing. Idle fields are
undefined (frame fields outside a frame, NACK value without a pending NACK,
replay fields without a replay, beat fields that a beat kind does not
carry).

Checks:

* Ownership. A frame is released only when the far end has accepted it.
* Data. No frame is accepted twice, and an accepted frame contains only its
  own beats.
* Order. Frames are accepted in the order that the host gave them.
* Unexpected messages. An ACK outside [tail - 1, head - 1] or a NACK outside
  [tail, head] while the link is up is an error, although the specification
  ignores them, because in a correct protocol neither can arrive.
* Progress. From every reachable state a state can be reached in which both
  links are up, nothing is outstanding and nothing is in flight (a Rumur
  liveness property). Rumur's deadlock check is on as well.

Frames carry a ghost number for the data and order checks. It is kept
relative to the next frame that the receiving host expects, so it needs no
unbounded counter. After a core reset of the receiving side, frames that it
delivered before the reset may be delivered again from the tail of the far
end's transmitter, in order. After a core reset of the sending side, the
frames that it had taken and the far end had not accepted are lost, and the
next frame accepted may be the first one taken after the reset. The checks
allow exactly these two cases.

The model leaves out the following:

* Host frames flow from one side only. The other side returns ACK, NACK and
  INIT beats. Frames in the return direction only delay those beats, which
  the model already delays without limit. Both kinds of reset remain, so the
  INIT answer carries a non-zero tail when the receiving side is reset.
* Idle beats and PFC beats, which change no retry state.
* Times. The replay timer, the ACK delay, the NACK repeat interval and the
  INIT interval can expire at any step. Safety therefore holds for every
  register value, and progress is shown for the order in which the timers
  fire that is most favourable.
* The receive buffer. A frame is delivered to the host when it is accepted,
  so the loss of buffered frames at a core reset, which the specification
  allows, does not appear.
* Beat loss inside a frame. A PCS flags a bad codeword and never drops one of
  its beats, and without a frame check sequence a dropped body beat cannot
  be detected by any rule.
* Host data that forms a well-formed control word. See the weaknesses below.

A run with both directions carrying frames, two beats in flight and two
resets passed 53 million states without a verdict in ten minutes, so the
model was cut down to the sizes above.

Replay pipeline model
---------------------

``replay_pipeline.m`` models one channel's transmit side cycle by cycle. One
rule firing is one core cycle, and its parameters are that cycle's inputs:
the host offering a frame of one or two beats, the far end's ACK or NACK
reaching the decode register, whether the line takes a beat (a frame may not
meet two invalid cycles in a row), whether the far end accepts the frame that
ends, and whether the replay timer expires.

Tables and registers: the descriptor ring of four entries with three-bit
head, tail and replay pointers (the nine-bit pointers of a 256-entry ring,
scaled), the replay buffer of four beats with its write address, the start
of held space and the held count, and the one-entry descriptor write buffer.
The single-ported ring takes one access a cycle in this order: ACK read,
NACK read, transmit read, buffered write, tail read. A first beat taken while
the write buffer is full forces the buffered write ahead of every read in
that cycle, as the channel forces a queued write when its queue is full. A
read's word is registered and used in the next cycle. An accepted ACK that
leaves frames outstanding asks in the same cycle for the ACK read and the
tail read, both of the new tail's descriptor. The ACK read only skips
released frames, and it is dropped if it loses the port to a forced write,
where the channel makes it again in the next cycle. The tail read skips
them as well and gives the point to which space is released. The NACK read
gives both the replay start and that point. A transmit or NACK read whose
result no longer matches the replay pointer is discarded. Every descriptor
and every buffer beat carries the sequence that wrote it, so a read of the
wrong entry is caught.

An accepted NACK(s) below the head redirects the transmitter to s in the
cycle of its acceptance and records the head as the replay's end. The replay
is in progress until the next frame reaches that end, which happens when the
replay's own sending of the last frame is read out. A frame that was on the
line at the redirect does not move the next frame when it ends, so neither
the first sending of the newest frame nor the last frame of an earlier
replay ends the replay. An expired replay timer also ends it, and so does a
tail that reaches the head.

An ACK or NACK that moves the tail past the replay pointer leaves the
pointer where it is. The skip comes with the first result of the ACK read or
the tail read that still names the current tail. Until then no frame below
the tail starts, whether it is loaded already or not. When the tail reaches
the head, the pointer moves to the head at once.

The far end is abstract. It accepts a frame only when that frame ends on the
line with the expected sequence, and it sends ACK(E - 1) or NACK(E) at any
cycle. Ownership and the far end's own rules are checked in the retry model.

Checks:

* An ACK, NACK, transmit or tail read returns the descriptor of the frame
  asked for, and never an entry that was never written.
* Every beat sent belongs to the frame on the line and is at its index.
* No write lands on a beat of a frame that is still outstanding or on the
  line.
* Pointers never cross: head - tail at most the ring size, the replay
  pointer between tail and head, the start of held space at or behind tail,
  and the far end's E never beyond head. The replay pointer may lie below
  the tail, by at most the ring size, only while the tail read of the tail's
  descriptor is waiting for the ring port or in its result register.
* A NACK(s) that arrives while the replay started by an earlier NACK(s) is
  in progress is ignored (interface specification, Acknowledgment and
  replay). The model keeps that replay as the rule defines it, from the
  accepted NACK until this replay has sent frames s to the old head - 1 or
  they have been released, ended early only by the replay timer. While it
  lasts, the transmitter's replay in progress must carry the same s, so a
  repeated NACK(s) cannot restart it.
* No frame below the tail starts.
* Space is never released past the write address or under a frame still
  being written.
* Progress. From every reachable state the transmitter can drain, with
  nothing outstanding, nothing on the line and no space held.

The model leaves out bank conflicts in the replay buffer (one read and one
write a cycle are allowed), the exact stage count of the NACK path (decode,
ring read and first beat read are four cycles here against seven in the
plan), the 28-cycle slot, ordered sets sent by the channel itself (the line
may be busy between frames for any number of cycles), link initialization
and reset, and frames longer than two beats. It reads the ring only for the
ACKs and NACKs that it accepts, where the channel reads for every one before
its window check, so the port time of an ignored ACK or NACK is not
modelled. With the reads of ignored ACKs the model took 2,357,860 states and
267 s, too close to the limit. Because the NACK redirects the transmitter in
the cycle of its acceptance, a replay read granted just before
the acceptance, which the channel must not count as the redirect, has no
counterpart here. The hold below the tail compares with the tail of the same
cycle. The channel's compare is registered, so a released frame can still
start in the cycle after the tail register moves, within the latency that
the interface specification allows for released frames.

Rules decided by the models
---------------------------

Each rule below was found by a model and is now part of the section of the
Interface specification or the Block specification that it names.

Tag of an applied INIT request (interface specification, Link
initialization). The specification applies a request only when its tag
differs from the tag of the last request applied. The tag counter of the
far end returns to 0 when both of its resets are asserted, and it wraps, so
a request can carry the same tag as the last one applied. The request is
then answered but not applied, E keeps its old value, and the far end's new
frame 0 is taken as a duplicate. The item now reads:

  A received INIT request(r, t) is always applied and answered. Applying it
  sets E to r, ends the error state, cancels a pending ACK and a pending
  NACK, drops a frame in reception and makes the transmitter replay from its
  tail. The answer carries this side's tail and the tag t.

Repeated requests of one initialization carry r = 0 and arrive before any
frame of the new link, so applying them again costs a replay and nothing
else. The tag is still needed to tell a current answer from a stale one.

Receiver during link initialization (interface specification, Link
initialization). The specification ignores received frames, ACKs and NACKs
in link initialization but does not stop the receiver's own NACKs. A flagged
beat then counts as a loss of boundaries and sends NACK(0) from the reset
value of E, which the far end can accept and so release frames that were
never accepted. The last item now says:

  A receiver in link initialization has no error state and sends no ACK or
  NACK.

Pending NACK at an applied request (interface specification, Link
initialization). A NACK taken at an error event and still waiting for the
line when a request is applied carries the old E. It goes out after the
answer and can release the far end's new frames. The wording above cancels
it.

Descriptor write bypass (Block specification, channel partition). A transmit or NACK read
of the ring entry whose descriptor is still in the write buffer returns what
the entry held before. Rule: a ring read of the entry held in the
write buffer takes the buffered descriptor.

First beat while a descriptor write waits (Block specification, channel partition). A
host frame's first beat is never held for a descriptor write. When the write
buffer would overflow, the waiting write takes the ring port ahead of every
read, and a read that loses the port this way is made later or, for an ACK
read, replaced by the tail read.

Space of the frame on the line (interface specification, Acknowledgment and
replay). An ACK can release a frame that is being replayed. If its space is
written by a new frame before its last beat is read, the rest of the frame on
the line carries the new frame's data. The far end discards that copy as a
duplicate, but the line then carries host data under a sequence that is not
its own. The scaled model does not reach this case, because its frames end
before a new frame can be admitted. At full size a host writing one beat a
cycle overtakes a replay that sends 20 beats in 28 cycles within about 20
cycles of the release, well inside a 128-beat frame. Proposed wording, added
to the ACK item:

  The replay buffer space of a frame that is on the line is released only
  after its last beat has been read.

The models also settled these points, which the specification leaves open:

* After an applied request or an expired replay timer, a NACK replay in
  progress ends, so a later NACK of the same sequence is taken.
* An INIT request carries the head, which is 0 during link initialization,
  and no request is sent once the answer has arrived.
* After a core reset, the receiver starts with the frame boundaries lost.
* Every frame with a flagged beat is an error event, whether or not it was
  admitted.
* Frames delivered to the host before a core reset of the receiver, and not
  yet acknowledged, are delivered again after it.

Counterexamples and bench scenarios
-----------------------------------

Each counterexample becomes a directed run of the top-level testbench. The
bench's far end is the protocol model; the block is the device under test.

.. list-table::
   :header-rows: 1

   * - Counterexample (constant set to false)
     - Bench scenario
     - Expected outcome
   * - Repeated tag (``APPLY_EVERY_REQUEST``). Side 0 sends frame 0, side 1
       accepts it (E = 1). Side 0 is reset twice; the request of the middle
       reset never arrives and the last one carries the tag that side 1
       applied before. Side 1 answers without applying, and its ACK(0)
       reaches side 0, whose tail and head are 0.
     - Link up on channel 0. The far end sends INIT request(0, 0x0005) and
       completes initialization, then sends frames 0 to 9, which the block
       accepts and acknowledges. The far end then sends INIT request(0,
       0x0005) again, as after a full reset of its tag counter, and sends
       frames 0 to 3 once its answer arrives.
     - The block answers the second request with INIT answer(tail, 0x0005),
       replays from its tail, delivers the second frames 0 to 3 to
       ``host_rx0`` in order and acknowledges them with ACK(3).
       ``FRAMES_DROPPED`` does not count them.
   * - NACK in link initialization (``QUIET_DURING_INIT``). Side 0 sends
       frames 0 and 1, side 1 accepts frame 0 and acknowledges it. Side 1 is
       reset, flags frame 1's body beat while in link initialization, and
       sends NACK(0).
     - The far end sends 20 frames to channel 1 and keeps 4 of them
       outstanding. The block takes a core reset alone. While it sends INIT
       requests, the far end sends a frame whose second codeword is flagged
       (``pcs_rx1_uncorr``), then idle beats.
     - No NACK or ACK leaves ``pcs_tx1`` before the block's link comes up.
       ``NACK_SENT`` stays 0 until then.
   * - Stale NACK (``CANCEL_ON_APPLY``). Side 1 accepts frame 0, refuses
       frame 1 for credit and holds NACK(1). Side 0 is reset; its request is
       applied (E = 0), the answer goes out, then NACK(1) reaches side 0 with
       tail and head 0.
     - Channel 2 with ``host_rx2_ready`` held low until the credit is used
       up, so that the next in-sequence frame is refused, while the PCS
       transmit side is busy sending a maximum frame. In the cycle after the
       refusal the far end sends INIT request(0, new tag).
     - The block sends INIT answer and no NACK with the old E. When the far
       end's new frames 0 and 1 arrive after the answer, they are accepted
       and acknowledged.
   * - Stale descriptor (``WRITE_BYPASS``). Frame 0 is taken and written;
       frame 1 is taken in the cycle in which NACK(0) is decoded. The NACK
       read of entry 0 and then the transmit read of entry 1 win the ring
       port over the buffered write of entry 1, which is read before it is
       written.
     - Channel 3, idle transmitter, host offering back-to-back 72-byte
       frames. The far end sends NACK(s), where s is the sequence of the
       frame whose first beat the block takes in the same cycle, at every
       cycle offset from 0 to 4 around that first beat.
     - The frame replayed after each NACK carries sequence s and its own
       data, checked against the host's copy.
   * - Space of the frame on the line (``HOLD_LINE_SPACE``). Found by
       analysis, not reached in the scaled model.
     - Channel 0 with a full replay buffer of 4,096-byte frames. The far end
       sends NACK(t) for the tail t, and while frame t is being replayed
       sends ACK(t), with the host offering frames continuously.
     - Every beat of the replayed frame t on ``pcs_tx0`` equals the
       original beat.

Reference model
---------------

``model/llr_ref.py`` follows the interface specification at the level of
beats and cycles. It contains the line format with the check byte, the
transmitter (admission by replay space and ring entries, ACK and NACK
windows, replay in progress, replay timer, statistics), the receiver
(delimiting, flag marking, admission with block credit, acceptance at the
last beat, error state with NACK repeat, coalesced and duplicate ACKs),
link initialization with the rules above, PFC pause timers, and a
buffer slice with block accounting, occupancy, XOFF and XON requests with
refresh, and strict-priority reading. Stages and register delays are not
modelled, so latencies and the order of events within one cycle are
approximate.

``tests/test_llr_ref.py`` holds 47 pytest cases, among them the check byte
vectors below, a check of the CRC against polynomial division, two endpoints
over a link of 40 cycles that flags 8% of the codewords in each direction
(every frame delivered once and in order, with NACKs and replays seen), and a
core reset of one endpoint in mid-traffic.

.. list-table:: Check byte vectors (control word, bits 63 to 0)
   :header-rows: 1

   * - Beat
     - Control word
   * - Preamble, sequence 0, priority 0, 72 bytes
     - ``0xAE000000480000FB``
   * - Preamble, sequence 5, priority 3, 1,500 bytes
     - ``0xCF000005DC3005FB``
   * - Preamble, sequence 4095, priority 7, 4,096 bytes
     - ``0x40000010007FFFFB``
   * - ACK(0)
     - ``0xAB0000000000019C``
   * - NACK(100)
     - ``0xCF0000000006429C``
   * - INIT request, sequence 0, tag ``0xBEEF``
     - ``0x4A0000BEEF00039C``
   * - PFC, class enable ``0x05``
     - ``0x880005000000059C``

Known weaknesses
----------------

* Framing is in band. An INIT beat is recognized inside a frame, and after a
  loss of boundaries the receiver resynchronizes on any well-formed control
  word. Host data that contains a well-formed INIT request therefore cuts
  its own frame and re-initializes the receiving side's sequence, and the
  replay repeats it. Neither model covers host data that looks like a
  control word.
* A frame cut by a core reset of the far end is dropped only if the first
  beat after the reset arrives, flagged or not. If the PCS lost that beat,
  idle beats would complete the frame unflagged.
* Progress is shown with the timers firing when it suits, not with their
  register values.
* The pipeline model's scale hides hazards that need frames longer than the
  pipeline latency, as the space of the frame on the line shows.
* The replay check covers one direction only: the transmitter's replay may
  not end before the rule's. A replay that lasts longer and so ignores a
  NACK(s) after every frame has been sent would not be caught.
* The retry model ends a NACK replay when the preamble of its last frame goes
  out, the channel and the pipeline model after the last beat of that frame
  is read. A NACK(s) between the two is taken in the retry model and ignored
  by the channel.
