Design review
=============

The architecture was checked before design work by working concrete cases
through it step by step and recomputing its budgets. Rows R1 to R13 are faults
found by reading the plan against the requirements. Rows S1 to S6 are faults
found by working cases through the retry and buffer rules once they were
written out in full. Rows F1 to F3 came from the flow and the kit's rules.
Every fix below is part of the current design, as stated in the Block
specification and the Interface specification, except in F2, which the
partitions' upper trees of the clock revision answer.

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
   * - F3
     - The plan asks for clock wires at double width and double spacing.
       The kit's rules forbid an M4 or M5 width that is an even multiple of
       the minimum (M4.W.3, M5.W.3) and ask for a via as wide as the wire
       it lands on (V4.M5.AUX.2), so a 48 nm clock wire fails DRC.
     - medium
     - The clock rule doubles the spacing and keeps the minimum width, on
       M4 and M5 in the partitions and on M6 and M7 in the H-tree.
     - sign-off DRC of every level

Besides these faults, the plan's NACK and XOFF pipelines at SS, the PCS, host
and AXI port budgets, the outline and partition areas at their stated
utilizations, pins per edge, M7 tracks over the buffer partition, the station
channel and the buffer's row bandwidth were worked through and found to close
at 512 beats of replay buffer. The outline and the channel partition area are
checked again in the Floorplan document for the six replay macros of 768
beats.

Clock and closure revision
--------------------------

After the first full pass the clock budget was revised to one window for
every ``core_clk`` sink, each partition got a scripted upper tree, and the
closure changes to the RTL and constraints were planned. The revision was
read against the budgets and at mode changes before work started. Rows C1
to C4 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Host transmit data at FF needs about 50 ps of hold on the hop from
       the port to the station (5% OCV on two clock paths of about 340 ps
       with no reconvergence credit, 8 ps uncertainty and about 9 ps of
       hold time). Clocking the station 30 ps early (about 18 ps at FF)
       launches the next hop 18 ps earlier, so that hop loses what the first
       gains. At 10 to 15 ps a buffer, 1,020 bits need 3,400 to 5,100 hold
       buffers against about 4,480 that 10% of the top's cell area allows.
     - high
     - Both hops' hold are counted together, and a port register is clocked
       early only where its next hop has that much hold slack to give. Hold
       delay is taken from the cell with the best delay per area, after its
       pin access has been tried in the detailed router.
     - hold-buffer share of each level, ``checks/layout_shares.tcl`` on the
       final databases, not yet passed
   * - C2
     - Spreads of 60 ps inside each partition and partition means within
       15 ps allow 60 + 15 + 60 = 135 ps of skew, not 90. An SRAM clock led
       45 ps at SS in the buffer partition and a channel tail 60 ps late give
       105 ps. The top's own registers had no spread bound (53.8 ps in run
       top-13), and a top mean 15 ps late with half that spread reaches
       602 ps of insertion.
     - high
     - One window for every ``core_clk`` sink of every level, flops, SRAM
       clock pins and the top's registers alike: T ± 45 ps at SS with T at
       most 545 ps, and the same window scaled at FF.
     - flat insertion and skew check, ``checks/clock_tree.tcl``, at SS and
       FF, not yet passed
   * - C3
     - Leading the channel's replay macros by about 45 ps at SS to save
       write-data hold buffers turns the framer's setup slack of -27.1 ps
       (run channel-16) and -78.3 ps (run channel-17) into about -72 and
       -123 ps, and the NACK path's row address capture loses the same.
     - medium
     - An SRAM clock is led only where its write side has at least the lead
       as positive setup slack. Otherwise the macro stays at its region's
       latency and the write hold is taken as delay on the data nets.
     - sign-off setup of ``llr_channel`` at SS and its hold-buffer share,
       not yet passed
   * - C4
     - A full false path on the scan ports in func removes their hold check,
       and sign-off keeps a clocked port's hold check, so an unconstrained or
       fully false scan port fails the constrained-endpoint check at the top
       in every run.
     - medium
     - In func the scan inputs and outputs, and the scan input pins of the
       top's flops, get a setup-only exception, with its written reason
       (``scan_en`` is held low by case analysis and the chains carry no
       function), and their hold is kept, at the ports against a zero
       delay. The testbench asserts that ``scan_en`` stays low in functional
       operation.
     - ``signoff run`` of the top in func, early and full, and the
       testbench's ``scan_en`` assertion

The partitions' upper trees and the RTL changes of the revision were then
read once more, against the requirements and the plan alone, before they
were built. Rows D1 to D9 are the faults found there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The tap-to-sink range of 240 to 330 ps assumes every tap at 260 ps.
       With taps 15 ps apart, a sink at 485 ps in one partition and one at
       590 ps in another are 105 ps apart, outside the window and over the
       skew limit.
     - medium
     - The window is checked on every sink of the flat design, not per
       partition. Each partition's tree is aimed at the window less its own
       measured tap arrival.
     - flat insertion and skew check at SS and FF, not yet passed
   * - D2
     - T + 45 ps = 590 ps leaves 5 ps to the 595 ps limit, and the clock
       ECO after routing leaves leaves alone within its tolerance, so a leaf
       at 600 ps can pass the ECO and fail the limit.
     - medium
     - Insertion is read midway between early and late arrival, so the
       5% derates do not count. The clock ECO works to a goal at the latest
       leaves less 20 ps (slow and fast latency added), and T is aimed at
       535 ps.
     - flat insertion and skew check after the clock ECO, not yet passed
   * - D3
     - An SRAM clock pin lies on the macro's pin edge, inside the macro
       outline, so a test for the region that holds it finds none. The area
       above the ring macro and the strip east of it lie in no region, and
       the ring's clock pin lies outside the south-east block.
     - high
     - Each SRAM clock pin joins the region its pin edge faces. The regions
       cover the core less the macros, and the clock stage stops unless every
       sink is on exactly one branch net.
     - clock stage log of each partition (sinks by region against the
       netlist's count)
   * - D4
     - The channel holds six replay macros, three banks, where the plan
       names four, so the block has 44 macros, not 36, and the channel is
       198.72 um tall, not about 170 um.
     - medium
     - None. ``REPLAY_DEPTH`` is 768 so that the channel keeps full rate
       with whole-frame admission (row S5); 768 lies within the legal 256 to
       1,024.
     - ``workload`` (103-beat frames)
   * - D5
     - With two slots of two beats and registered free flags, the host
       receive output cannot offer a beat in every cycle after a stall. With
       writes taking 10 of 28 row cycles, it gives about 0.70 beats a cycle
       against the 0.714 of line rate.
     - high
     - Three slots of two beats behind a 6:1 mux with a one-hot select
       register, and a read issued only while fewer than three rows are held,
       in the macro or the slots.
     - ``hold_host_rx`` and ``workload``
   * - D6
     - With one idle state for the whole write port, an address handshake
       drops both ``s_axi_awready`` and ``s_axi_wready``, and write data that
       comes two cycles later is never taken, so the port deadlocks. A ready
       that rises when idle also accepts transfers in reset.
     - high
     - Address and data are each held until the other arrives, each ready
       falls only after its own handshake, and every ready is low while the
       synchronized reset is asserted.
     - AXI cases of the testbench (data before, with and after the address,
       reset with every valid high)
   * - D7
     - Copies of a select register with the same inputs are merged by
       synthesis unless kept, and the slow path returns unseen. A copy that
       missed an update would stay wrong with nothing to show it.
     - medium
     - Every copy is written in one generate loop from the same next value
       and reset, so the copies cannot differ in the RTL, and each carries a
       keep attribute so that synthesis keeps them apart.
     - the copies in the synthesized netlists (eight select copies a buffer
       slice, four pointer copies in the framer)
   * - D8
     - At FF a launch register at the early edge of the window is about
       26 ps early, so a station hop needs about 54 ps of hold, about two
       hold cells a bit, 27% of the top's own cell area for some 2,300 hop
       endpoints.
     - medium
     - Hold on the station hops is counted with the port hop (row C1), and
       the skew that causes it is cut first. The share is measured on every
       level's final database.
     - ``checks/layout_shares.tcl``, not yet passed
   * - D9
     - ``scan_en`` is constant in both modes, so its paths to every scan
       flop and clock gate are timed in neither, and the change from shift to
       capture is never checked.
     - low
     - None yet. Timing ``scan_en`` in shift as an input with the tester's
       delay is open.
     - open
