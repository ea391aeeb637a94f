Design review
=============

The architecture was checked before design work by working concrete cases
through it step by step and recomputing its budgets. Rows R1 to R13 are faults
found by reading the plan against the requirements. Rows S1 to S6 are faults
found by working cases through the retry and buffer rules once they were
written out in full. Rows F1 and F2 came from flow runs. Every fix below is
part of the current design, as stated in the Block specification and the
Interface specification, except in F2, which has none yet.

The last column names the bench run, model or flow report that must show each
fix. A row's coverage is planned until that run has passed, and none is
claimed here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the far end turning ACKs round in 655 ns port to port, the
       block's own decode and pointer update come on top, and 512 beats then
       last about 660 ns of traffic. The sustained rate falls to 198 to
       199 Gb/s.
     - high
     - The round trip is counted where the replay buffer sees it, from the
       write of a frame's first beat to the release of its space. The block's
       own cycles on each side are measured, and the bench derives the far
       end's delay from them.
     - ``workload`` (``FIGURE channel_gbps``)
   * - R2
     - Host receive held off, far end at line rate and the PFC beat waiting
       behind an outgoing maximum frame: about 519 to 646 beats arrive after
       XOFF against 512 beats of storage, and acknowledged frames are lost.
     - high
     - The slice returns a free-space credit and the channel admits a frame
       only when it fits, counting frames in flight. A refused frame is
       dropped, NACKed and replayed by the far end. ACK covers only admitted
       frames. The credit counts blocks (see S2).
     - ``hold_host_rx``
   * - R3
     - The preamble held no length or priority and the host port had no byte
       count, so frames could not be delimited, and a stalled frame would need
       filler that the far end cannot tell from data.
     - high
     - The host writes the length into the preamble slot, and the framer adds
       start code, sequence, priority and check byte. A frame's first beat is
       taken only when the whole frame fits, and the host holds valid through
       the frame.
     - ``mixed``
   * - R4
     - The far end's only NACK arrives in an uncorrectable codeword. The
       block keeps sending, the far end drops everything as out of sequence,
       and the ring and replay buffer fill until reset.
     - high
     - A replay timer replays from the tail when it has not moved for the
       round trip plus one maximum frame. NACKs repeat while the error stands,
       ACKs repeat for duplicates, and ACKs or NACKs outside the window are
       ignored and counted.
     - ``model/retry.m``, ``lost_acknack``
   * - R5
     - With one codeword start every 28 cycles and 20 consecutive beats, an
       ACK codeword opened just before a NACK delays the replay to cycle 29
       (bound 10), and the PFC beat after an XOFF crossing to cycle 18
       (bound 12).
     - high
     - Codewords run back to back with the eight invalid cycles spread over
       the slot, never adjacent, and idle beats fill empty slots. A replay or
       PFC frame takes the next free beat. Worst cases become 8 and 11
       cycles.
     - ``nack``, ``xoff`` (every phase of the slot)
   * - R6
     - A core reset alone mid-traffic returns the sequence, ring pointers and
       expected sequence to 0 while the far end keeps its state. Both sides
       then NACK into stale ring entries and replay stale data.
     - high
     - Link initialization with INIT ordered sets after a core reset, holding
       host transmit until it ends. Frames buffered at the reset are discarded
       and counted.
     - ``model/retry.m`` (one-sided reset), ``core_reset``
   * - R7
     - With the divider on the raw core reset, an AXI read in flight never
       completes because ``axi_clk_out`` stops, an assertion just after an
       ``axi_clk`` edge cuts a short pulse, and the release picks an unknown
       phase.
     - high
     - The divider runs through either reset alone and is reset only while
       both are asserted, through its own synchronizer on ``core_clk``.
     - ``core_reset``, four-state simulation
   * - R8
     - Stations clocked straight from the channel taps sit 60 to 90 ps after
       the tap while the buffer partition's sinks sit 170 to 300 ps after
       it, giving 105 to 260 ps of skew against 100 and about 110 ps of hold
       repair on 2,160 station bits.
     - high
     - Stations and the top's own ``core_clk`` registers are fed from
       branches padded to the partitions' mean latency, with means within
       15 ps and a spread of 60 ps in each partition. Skew budget 90 ps.
     - flat insertion and skew script, tap arrival report
   * - R9
     - The far end pauses priority 2, and a priority-2 frame at the head of
       the single host transmit stream either breaks the pause or holds
       every other priority too.
     - medium
     - ``host_tx<c>_pause`` reports the pause per priority to the host (an
       addition to the listed host interface). Replays ignore pause. The
       holding of a paused frame was later removed (see S6).
     - ``pause``
   * - R10
     - F1 fills block 7 and F2 is linked into block 12. The scheduler frees
       block 7, then F2 is dropped and the tail is restored to 7, leaving head
       and tail on free blocks and the queues cross-linked.
     - medium
     - A frame is linked into its queue only when its last beat arrives
       without the drop flag, and a dropped frame returns its blocks.
     - ``drop_race``
   * - R11
     - The replay buffer's full flag reaches ``host_tx_ready`` two to three
       cycles after the last free beat is written, so beats in flight
       overwrite unacknowledged data.
     - medium
     - Admission is per frame at its first beat and counts beats taken but
       not yet written.
     - ``workload`` (replayed data checked against the original), ``nack``
   * - R12
     - One feed point per bump at a 50 um pitch gives about 2.7% static drop
       at a similar power density, against the top's share of 2.0%.
     - medium
     - Each bump is given as feed points on the M9 straps under its pad.
     - ``signoff`` ir check at the top level
   * - R13
     - A delay matched with cells at SS drifts about 10 ps at FF against the
       branches' wire delay, using most of the 15 ps tap spread.
     - medium
     - The buffer partition's tap stub uses the same wire and buffers as the
       branches.
     - tap arrival report at SS and FF
   * - S1
     - A frame could be acknowledged before its later codewords were
       checked. A 128-beat frame whose fifth codeword is flagged was then
       freed at the far end and dropped here.
     - high
     - E and the acknowledged sequence move only after the last beat of an
       admitted frame with no flagged beat.
     - ``lost_acknack`` (fifth codeword flagged, ACK coalescing 1),
       ``model/retry.m``
   * - S2
     - Admission counted rows while the buffer allocates blocks of four rows.
       An admitted 3-beat frame of another priority could find no free block,
       and occupancy undercounted.
     - high
     - Credit, reservations and occupancy count blocks of eight beats, and
       every frame starts on a block boundary.
     - ``hold_host_rx`` (two 3-beat frames of different priorities with one
       free block)
   * - S3
     - A corrupted ACK whose sequence still fell inside the window freed
       frames that the far end never received.
     - high
     - Every ordered set in a flagged codeword is ignored. Recovery is by the
       replay timer, repeated INIT requests and PFC refresh.
     - ``lost_acknack`` (corrupted ACK with flipped bits),
       ``model/retry.m``
   * - S4
     - Repeated INITs each reset the expected sequence and started a replay,
       so frames were delivered twice and the exchange never ended.
     - high
     - INIT request and answer are separate. Requests carry a tag that
       differs between resets and answers echo it. Only an answer with the
       current tag is accepted, and only in link initialization, and an answer
       is never answered. Repeated requests are all applied, which is harmless
       because they arrive before any frame of the new link (the retry model
       showed that skipping a request by its tag could leave E stale).
     - ``init_race``, ``model/retry.m``
   * - S5
     - With whole-frame admission and 512 beats of replay buffer, four
       103-beat frames fill 412 beats and the fifth needs 515, so the channel
       sends 412 beats per 655 ns, which is 161 Gb/s.
     - high
     - ``REPLAY_DEPTH`` is 768, within the legal 256 to 1024, giving 44
       macros instead of 36.
     - ``workload`` (103-beat frames)
   * - S6
     - A paused frame at the head held ``host_tx_ready`` low, so pausing one
       priority stopped all eight.
     - medium
     - The block never holds a frame back for pause. The host must stop
       starting frames of a paused priority within 16 cycles of the pause
       bit, and the headroom rule includes that frame.
     - ``pause``
   * - F1
     - With each replay bank as a back-to-back pair, bit i of the three banks
       faced three different logic columns, so every write bit and read-mux
       input crossed a macro, which blocks M1 to M4. Global routing of the
       channel partition overflowed by 18,666 (run channel-3).
     - high
     - The low halves of all banks face one logic column and the high halves
       another. Outline, utilization and pin order are unchanged.
     - run channel-4 (no overflow)
   * - F2
     - The buffer partition spans 436 um from a tap at the middle of its south
       edge, and its own tree took 541 to 680 ps at the slow corner against
       322 to 415 ps in a channel (LVT buffers). With the taps matched, its
       sinks arrive 240 ps after the channels', over the 100 ps skew limit,
       and padding the channel taps by that much puts insertion near 900 ps,
       over the 595 ps limit. Hold repair on the stations then needed more
       buffers than the station channel holds (run top-4).
     - high
     - In part. The partition trees use SLVT buffers, and the SRAM leaves
       are balanced on their own goal, which brought the buffer partition's
       sinks to 382 to 508 ps (mean 477 ps) at the slow corner from its pin
       (run rxbuf-8). The channel's root is padded to that mean, as the
       plan's clock budget provides, so that the skew between partitions
       closes; run channel-11 aimed at a figure read with a higher wire
       resistance and came out 77 ps late. Insertion stays over 595 ps,
       because 287 ps of H-tree come ahead of the partitions' trees.
       Feeding each of the four buffer slices from a tap of its own would
       shorten the partition's tree to about a channel's, and changes the
       plan.
     - tap arrival report and flat insertion and skew, not yet passed

Besides these faults, the plan's NACK and XOFF pipelines at SS, the PCS, host
and AXI port budgets, the outline and partition areas at their stated
utilizations, pins per edge, M7 tracks over the buffer partition, the station
channel and the buffer's row bandwidth were worked through and found to close
at 512 beats of replay buffer. The outline and the channel partition area are
checked again in the Floorplan document for the six replay macros of 768
beats.
