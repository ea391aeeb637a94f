Verification plan
=================

The block is verified against the Interface specification at three levels
of detail. A reference model states the line format and the protocol rules in
executable form, two Murphi models check the retry protocol and the replay
pipeline exhaustively at a small size, and a self-checking testbench runs the
RTL and the netlists of the whole block. Sign-off then checks each level and
the flat design. The function checks of every level have been run on the
RTL, and their results are given in section Function results. The other
checks are planned, and their results will be recorded in runs/ and in the
README.

Reference model
---------------

``model/llr_ref.py`` is written from the Interface specification before the
RTL. It holds the control word and preamble formats with their CRC-8, the
sequence comparison modulo 4096, the transmit slot pattern, the ACK and NACK
acceptance ranges, the receiver's admission against block credit, the INIT
exchange and the PFC timers. It gives the expected outcome of a sequence of
events at the ports: which frames reach each host, in which order, and how
every statistics counter moves. The testbench's checkers follow the same
rules, and a disagreement between the two is settled against the Interface
specification.

Protocol models
---------------

Two Murphi models are run by ``make model`` with Rumur (C compiled with
``-O2 -mcx16``), outside CI. Each is checked for ownership of frames and
replay space, data, order and deadlock, at the smallest size at which
requests collide. Fields that a state does not use are undefined, to keep the
state count down. A model that runs for more than five minutes is cut down,
and the Block specification then says what it leaves out.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Properties
   * - ``model/retry.m``
     - two endpoints exchanging frames, ACK, NACK and INIT over a link that
       corrupts and loses beats in both directions, a replay timer, and a core
       reset of one side alone
     - every frame reaches the far host once and in order, no frame is freed
       before the far end accepts it, no unexpected message in any state, and
       no deadlock
   * - ``model/replay_pipeline.m``
     - the replay pipeline cycle by cycle with its ring pointers and the
       ring's single port, which grants the ACK and NACK reads first, then
       the transmit read, the buffered write and the tail read, and forces
       the buffered write ahead of every read when a first beat would
       overflow the write buffer
     - the replayed frames and pointers agree with the protocol state, and no
       ACK or NACK is lost or applied twice

Each counterexample becomes a case in the bench run that fits it. The bench
is limited to twelve runs, so a new case is added to an existing run, never
as a thirteenth.

Testbench
---------

``llr_tb`` instantiates the whole block as ``dut`` and drives all four
channels. On the PCS side of each channel it places a far end, a model of the
same protocol, whose turnaround is derived from the block's own cycles so
that the ACK round trip is 717 cycles. Between the two, the bench can flag
codewords as uncorrectable and flip bits in them. On the host side it offers
frames and takes received frames with a programmable ready pattern. Every run
checks that each frame reaches the host on the other side exactly once, with
its data, in order within its priority, and that the statistics agree with
the events the bench caused. It prints ``BENCH PASS`` as its last line only
when every check has passed, and a watchdog ends a run that stops making
progress. All twelve runs together must finish within 40 seconds.

Every run is functional operation, and a concurrent assertion in ``llr_tb``
(``scan_ports_low``) checks at every rising edge of ``core_clk`` that
``scan_en`` and ``test_mode`` are 0. The top's constraints time the scan
ports in ``func`` on that basis, so a run that drives either port fails.
The bench also checks the AXI ports in every AXI cycle of every run. They are
idle in an AXI reset from the first rising edge of ``axi_clk_out`` after
``axi_rst_n`` falls, and from the fourth core edge while both resets are
asserted, and ``awready``, ``wready`` and ``arready`` are 1 whenever no
response waits and no half of a write is held, before any valid is
presented. The AXI handshake outputs change only in the half core period
after a rising edge of ``core_clk``, and, once the divider's registers are
known from the fourth core edge of the first reset of both domains, never
in the core cycle before a rising edge of ``axi_clk_out``. That is the
condition of the top's two-period paths from the divider's ``running``
register to those ports. From its power-up state the divider can stop and
start again within those four edges. The check fails in the ``core_reset``
and ``registers`` runs on a version whose AXI handshake outputs are also
gated by the core reset synchronizer's output, a register of ``core_clk``,
and the old RTL, whose outputs followed ``axi_rst_n`` between edges, fails
the first part in the ``registers`` and ``axi_reset`` runs.

The line monitor of each channel flags an idle beat between frames in a
replay while the frame after the last one started (or the newest tail, once
the tail has passed it) has been sent before and is not released, at any
cycle of the ACK or NACK that moved the tail. A NACK of a frame below the
newest makes its replay pending from cycle 9 of the NACK, one past the
latency table's 8, until a replayed frame starts. The monitor allows the
one idle beat that a NACK cancelled by an accepted frame leaves, five
cycles after that frame's last beat. It sees only frames that a replay has
sent once, so the skip of new frames rests on the directed cases of the
``nack`` run, and only that run brings the condition about.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Prints
   * - ``+test=workload``
     - sustained traffic on all four channels with 4096-byte, 103-beat and
       random lengths, the host offering frames continuously, replayed data
       checked against the original. It gives the activity for power.
     - ``FIGURE channel_gbps``
   * - ``+test=nack``
     - a NACK at every phase of the transmit slot, with an idle transmitter,
       the NACK repeat interval, an ACK during a replay, a frame lost whole
       on the line, ACKs and NACKs sent back to back so that the descriptor
       ring is kept reading, and a NACK of each new frame in the cycles
       around its arrival from the host. An ACK four cycles behind a NACK
       releases five of eight frames, on an idle ring and behind a 128-beat
       frame with ignored NACKs on the ring, and the same with minimum host
       frames queueing descriptor writes while 3 to 8 ignored NACKs come
       ahead of the ACK, and with six ACKs in consecutive cycles that fill
       the ring's write queue, so that an ACK read is made again. The next
       frame must follow the replayed one with no idle beat, and NACKs of
       the frames after the ACKs then replay each from its own descriptor.
       ACK(s + 1) comes 1 to 12 cycles behind NACK(s) with eight 3-beat
       frames outstanding, and ACK(s) 1 or 2 cycles behind NACK(s) that
       comes 2 to 13 cycles before the last beat of frame s + 1 (82 beats)
       on its first sending. A NACK comes in the cycle in which the replay
       timer expires after an ACK, and one and two cycles later, at
       ``REPLAY_TIMEOUT`` 400, 180 and 250, and again while its replayed
       frame is on the line, where it must be ignored. An ACK of the tail
       comes two or three cycles after a time-out at 14 far-end phases a
       channel, so that it overtakes the replay's read of the tail, and no
       idle beat may follow cycle ``REPLAY_TIMEOUT`` + 11 of the ACK that
       restarted the timer. At ``REPLAY_TIMEOUT`` 120 the count also expires
       while a 128-beat frame is on the line for the first time, after a first
       time-out has replayed the two 3-beat frames ahead of it. The ACK of the
       tail comes ``REPLAY_TIMEOUT`` + 3 to ``REPLAY_TIMEOUT`` + 8 cycles
       after the ACK that restarted the count, and the long frame's last beat
       2 to 20 cycles after the expiry (cycle ``REPLAY_TIMEOUT`` + 3 of that
       ACK) on each channel. The time-out must replay the long frame from the
       new tail with no idle beat after cycle ``REPLAY_TIMEOUT`` + 11 of the
       restarting ACK, the released frame may start only up to cycle 10 of the
       ACK that released it, and ``REPLAY_TIMEOUTS`` must count both
       time-outs. A time-out's read of the tail made in the cycle in which
       the ACK is accepted names the released frame. Redirected by that
       read, the transmitter leaves an idle beat in cycle 10 of the ACK
       wherever that is the first valid beat after the long frame. The
       count also expires as the ACK of the only outstanding frame s + 1 is
       read, with the host's next first beat taken as that ACK is accepted.
       At ``REPLAY_TIMEOUT`` 120 the ACK of s + 1 comes ``REPLAY_TIMEOUT``
       + 1 to ``REPLAY_TIMEOUT`` + 5 cycles after ACK(s), and the first beat
       of s + 2 is taken from 1 cycle before to 3 cycles after it, 25 pairs
       with the exact race on all four channels, and two trials follow at
       ``REPLAY_TIMEOUT`` 896. Frame s + 2 must then be sent once with the
       host's data and with no malformed beat on the line. With fifty
       3-beat frames outstanding and the host streaming more, 8 to 20 ACKs
       reach ``pcs_rx`` in consecutive cycles during a NACK's replay, 40
       bursts in all, so that their reads fill the ring's write queue. From
       the first ACK until the frame at the final tail starts, no idle beat
       may stand between frames, a released frame may start only up to
       cycle 10 of the first ACK that released it, and the final tail and
       the frames after it follow once each in order. With
       ``+release_to_head``, which the channel and top levels pass, also a
       NACK followed by an ACK of every frame.
     - ``FIGURE nack_replay_cycles``
   * - ``+test=xoff``
     - an XOFF crossing at every phase of the slot, on an idle link
     - ``FIGURE xoff_pfc_cycles``
   * - ``+test=mixed``
     - lengths from 72 to 4096 bytes with ordered sets and PFC beats between
       frames, and random uncorrectable codewords in both directions. A
       standalone channel then takes beats presented in the grace after
       ``host_tx_ready`` falls, and a frame whose first beat came in the
       grace must be taken and sent once an ACK frees room for 133 beats
       beyond the beats taken, with ready rising within 12 cycles
     -
   * - ``+test=hold_host_rx``
     - ``host_rx<c>_ready`` held low under line-rate traffic, two 3-beat
       frames of different priorities arriving with one free block, and the
       drain of the 507 beats then buffered, with a beat in each of the
       first 400 cycles after ready rises, and then 60 frames of 72 to 200
       bytes a channel collected with ready low and drained with ready high,
       with a beat in every cycle until the last
     -
   * - ``+test=lost_acknack``
     - flagged codewords carrying a NACK and the last ACK, a corrupted ACK
       with flipped bits, a 128-beat frame with its fifth codeword flagged
       under ACK coalescing of 1, and an ACK of every frame in the cycles
       around a replay time-out
     -
   * - ``+test=core_reset``
     - core resets alone in mid-traffic, an AXI read in flight across one,
       accesses in the first cycle after each release, and a reset while a
       PFC beat waits behind a maximum frame (section Resets)
     -
   * - ``+test=axi_reset``
     - AXI resets alone in mid-traffic, and accesses in the first cycle
       after the release (section Resets)
     -
   * - ``+test=pause``
     - one priority paused by the far end while another flows
     -
   * - ``+test=drop_race``
     - a frame dropped while the scheduler drains the same priority
     -
   * - ``+test=registers``
     - the register map, AXI corner cases (unmapped and read-only addresses,
       byte strobes, a read and a write to one address in one cycle, writes
       whose address and data come in different cycles in either order) and
       every statistics counter
     -
   * - ``+test=init_race``
     - repeated INIT requests with one tag, then a new tag, and far end
       resets whose first frame follows the far end's last INIT request in
       the next cycle at ``pcs_rx``, with ``FRAMES_DROPPED`` unchanged
       across each
     -

Resets
~~~~~~

Each reset is tested alone in mid-traffic, with frames flowing both ways on
every channel, and with an access in the first cycle after it ends. The
outcomes are those of the Interface specification, section Clocks and
resets. Every run starts from both resets asserted together, and the checks
of the first group below hold in every core reset of every run.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - Ports during a core reset
     - every run, ``+test=core_reset``
     - ``host_tx<c>_ready`` is 0 from the first rising edge after
       ``core_rst_n`` falls, ``pcs_tx<c>_valid`` and ``host_rx<c>_valid``
       from the third
   * - Core reset with an AXI read in flight, host and far end sending on
       all four channels
     - ``+test=core_reset``
     - the read is answered OKAY, every statistics counter and ``STATUS``
       read 0 during the reset, and a register written during it reads back
   * - AXI read issued in the first ``axi_clk`` cycle after the core reset
     - ``+test=core_reset``
     - ``STATUS[0]`` reads 0 with OKAY
   * - Host frames offered through the core reset and in the first cycle
       after it
     - ``+test=core_reset``
     - no beat is taken until the far end's INIT answer has reached the
       block, and every frame cut by the reset is offered again whole
   * - PCS receive beats in the last cycle of a core reset and in the first
       cycle after it
     - ``+test=core_reset``
     - ACKs reach ``pcs_rx<c>`` in every cycle around the release. The
       beats from the fourth cycle after ``core_rst_n`` rises are counted in
       ``ACKNACK_IGNORED``, exactly, and those before are not
   * - Core reset while each channel's PFC beat waits behind a maximum
       frame on ``pcs_tx<c>``, 20 cycles after the far end's one-block frame
       of priority c reached ``pcs_rx<c>`` under an XOFF threshold of 1; the
       far end then sends the first 20 phases of each slot
     - ``+test=core_reset``
     - no PFC beat passes the frame before the reset. After it, every PFC
       beat names priority c + 4 alone, the one priority that requests a
       beat then (the thresholds of priority c return to their defaults
       during the reset). The far end's replay reaches ``pcs_rx<c>`` in the
       cycle after the INIT answer that ends link initialization, on all
       four channels, and ``FRAMES_DROPPED`` reads 0 once the line is quiet
   * - AXI reset with a read answer waiting and a write address held alone
     - ``+test=axi_reset``
     - ``rvalid``, ``bvalid`` and every ready keep their values when
       ``axi_rst_n`` falls, between clock edges, and are 0 after the first
       rising edge of ``axi_clk_out``; the held address writes nothing
   * - AXI write and read offered through the AXI reset
     - ``+test=axi_reset``
     - neither is taken at the first two ``axi_clk`` edges after
       ``axi_rst_n`` rises, both are taken at the third, the read returns
       the default and the write lands, and every other register reads its
       default
   * - Core domain after an AXI reset
     - ``+test=axi_reset``
     - priority 5 holds 32 blocks under an XOFF threshold of 100 on an idle
       link. The reset lowers it to the default 24, and the XOFF beat must
       reach ``pcs_tx<c>`` exactly 8 cycles after ``axi_rst_n`` falls, or 9
       when the eighth is an invalid phase
   * - Traffic across an AXI reset
     - ``+test=axi_reset``
     - every frame is delivered once and in order, and the statistics agree

The reset falls just before a rising edge of ``axi_clk``. The 8 cycles are
the default taking effect at that edge, the buffer partition's threshold
register at the next, the slice's own copy of it at the third, its XOFF flag
at the fourth, and four registers from there to ``pcs_tx`` (buffer output,
station, channel input, transmit output). A default that reached the core
domain a cycle later, or earlier, fails the case.

The figures are defined as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``channel_gbps``
     - the smallest over the four channels of non-idle PCS transmit beats
       times 256 bits per ns, over whole codewords of the sustained run
     - 200 or more
   * - ``nack_replay_cycles``
     - the worst case over every phase of the slot, counted as in the
       Interface specification, section Order on the line
     - 10 or fewer
   * - ``xoff_pfc_cycles``
     - the worst case over every phase of the slot, idle link
     - 12 or fewer

The line rate is 200.06 Gb/s, so ``channel_gbps`` passes only if the
measured window begins after the first frames are written and holds very
few idle beats.

Sign-off
--------

The installed ``signoff`` command is configured in signoff/ for
``llr_channel``, ``llr_rxbuf`` and ``llr_top``. Each partition is run whole
before the top. The partitions are tested where they stand, by the top's
bench, and each copy of ``llr_channel`` is tested.

.. list-table::
   :header-rows: 1

   * - Group
     - What is checked
   * - function
     - Every bench run passes on the RTL. All runs together cover 90% of
       lines and branches, and catch 26 of 30 mutants over all modules and
       14 of 20 in control logic. Every run passes on the synthesized and
       final netlists from three random starts and from all ones.
   * - logic
     - size against the planned cells, equivalence of the final and the
       synthesized netlist and of the netlist to the RTL, structure, and
       clock-domain crossings
   * - timing
     - setup and hold in ``func`` and ``shift`` at SS and FF with extracted
       parasitics and 5% OCV, port budgets from the mean clock arrival, clock
       propagation and port register skew, slew, capacitance, fanout, and
       the written reason of every exception
   * - layout
     - placement, macros, supply grid, routing, power on the sustained
       workload, and static IR drop against each level's share
   * - decks
     - DRC and LVS, with no class of error beyond a stock block's
   * - project
     - the locked limits, the bench figures against their goals, and the
       levels

The bench runs on netlists in the command's ``gatesim`` check, which repeats
every run on the synthesized netlist and on the final netlist of the level,
each from three random starts and from all ones, with cells taken from
Liberty without delay and the scan inputs held as the configuration's
``[[inserted]]`` table says. It was not part of the function runs below.

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` on every
level (``make function-LEVEL``) and ``signoff run --early`` on every level.
``make signoff`` rebuilds every level from a clean checkout and runs the whole
command and the scripts below. A miss stands in signoff/pending with its
figure until it is fixed.

Function results
----------------

The function checks were last run after the repairs of the error event at
an acceptance, the NACK repeat count, the replay's end, the skip of released
frames, the channel's grace and the resets, with their cases, and with the
sustained run at the stated round trip, with
``signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench,coverage,mutants``
for each level in turn, in a build folder of their own, on commit 4dd8144.
All twelve runs pass at every level. The lock check had no lock to compare
in that clone and gave N/A. One branch is left uncovered in the channel and
the top, the arm of ``ack_gen`` where the NACK repeat count stops at its
maximum, which takes 65,535 cycles in the error state without a NACK.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Time
   * - ``llr_top``
     - 100% of 1,166
     - 488 of 489
     - 30 of 30
     - 20 of 20
     - 1,021 s
   * - ``llr_channel``
     - 100% of 697
     - 273 of 274
     - 29 of 30
     - 20 of 20 (one more proved equivalent)
     - 741 s
   * - ``llr_rxbuf``
     - 100% of 339
     - 100% of 141
     - 30 of 30
     - 18 of 20
     - 776 s

Times are for the whole function run of the level on three threads, with
other jobs on the machine. Coverage takes 194 s to 205 s of each. An earlier
whole
``make ci`` in a clean clone of commit a809475 with these bench changes,
with ``FUNCTION_THREADS=6``, took 2 h 4 min. The function checks of the three
levels took 19 min 12 s of it and ``check-llr_channel``, which now builds the
channel partition through detailed routing and GDS, took 1 h 33 min.

One branch is excluded from coverage in the configurations of the top and
the buffer partition, the first arm of the choice of ``link_first`` in
``queue_manager``. It is taken only by a frame that is linked on its first
beat. The channel never marks a first beat as last, because the shortest
frame has three beats and a frame cut by an INIT beat ends on its second beat
or later and is dropped.

Earlier runs left four mutants of the top and three of the channel
partition. All four of the top's and one of the channel's change what is
seen at the ports, and the five cases below were added to the ``nack`` run to
catch them.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - A frame lost whole on the line (its codeword is dropped), so that the
       next one arrives out of sequence outside the error state
     - exactly one NACK, carrying the lost frame's sequence, and
       ``FRAMES_DROPPED`` moves by one
   * - ACKs held back until the replay buffer is full, then an ACK that frees
       one maximum frame followed at once by five ignored NACKs
     - ``host_tx_ready`` rises within 20 cycles of the ACK at ``pcs_rx``
       (15 measured)
   * - The host streams 72-byte frames while bursts of 12 to 19 ignored
       NACKs keep the descriptor ring reading, so that descriptor writes
       queue up, and an accepted NACK ends each burst
     - the NACKed frame is replayed within 24 cycles of that NACK at
       ``pcs_rx`` (14 at most measured)
   * - NACK of the next new frame at ``pcs_rx`` from 3 cycles before to 8
       cycles after the host's first beat of that frame, each offset with
       four consecutive sequences, in 128-byte frames
     - the frame and any replay of it are sent intact
   * - With the replay buffer full and the line idle, an ACK that frees one
       maximum frame, alone and then followed 1 to 10 cycles later by a
       NACK of the new tail
     - ``host_tx_ready`` rises in the same cycle after the ACK as for the
       ACK alone (12 measured), or one cycle later when the NACK arrives 3
       cycles after the ACK, because its descriptor read then takes the ring
       from the ACK's tail read

The bounds are not stated in the Interface specification. They are the
bench's own, set from the measured figures, until they are stated. The third
case depends on timing that the bench does not control. With the present RTL
the NACK that ends a burst finds its ring read refused for waiting writes in
3 of the 16 bursts on channel 0, and only such a burst tells a lost replay
(mutant 91 of the top). A change in the pipeline can leave none, so the case
must be checked again after one. It has not been counted again since the
ACK reads took the ring's first grant. The far end sends the bursts in codewords
whose 20 valid beats come first, which the specification allows.

The mutants that survive were traced as follows. Numbers are those of the
runs above.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Verdict
   * - ``llr_channel`` 21
     - ``!link_init`` stuck at 1 in ``nack_read``
     - Equivalent at the ports. A NACK received during link initialization
       then reads the ring. Nothing is outstanding then, because the host
       port is held and an INIT answer replays nothing, so no tail, replay
       or descriptor write read waits for the ring. The NACK is not
       accepted, so its result is never used, and only the macro's pins
       change.
   * - ``llr_rxbuf`` 94
     - reset of ``link_pending`` lost in ``queue_manager`` (``u_slice2``)
     - Not observable. The input register's valid is reset, so
       ``link_pending`` is 0 from the second cycle of any reset. A link in
       the first cycle only writes a queue's head and tail, which the first
       link after the reset writes again before they are read.
   * - ``llr_rxbuf`` 110
     - ``bank_write`` stuck at 1 (``u_slice3``)
     - Not observable. Every read of a row then also writes the gather
       registers into that row. The macro model returns the old word, and a
       row is read once and then freed. This rests on the macro reading
       before it writes, which the fakeram model does.

In the sign-off of channel-28 (RTL 538fbb9, bench of e3856ef) the
channel's one survivor was mutant 31, which forces queued descriptor writes
ahead of the ring's reads from two pending writes instead of three. An ACK
read then lost the port while host frames queued writes, and the skip of
released frames waited for the tail read. The ``nack`` run's queued-write
rounds were added for it: on that RTL the mutant starts frame s + 21 in
cycle 18 or 19 of the ACK with idle beats before it, and the unmutated RTL
in cycle 11 or 12. Since e2702c5 a write goes ahead of an ACK read only when
the queue is full, so the same mutant there delays only NACK, replay and
tail reads. Whether the bench catches it there is not known until a
sign-off draws it.

In the sign-off of channel-29 (RTL e2702c5) three mutants survived. Two
sat on the branch that makes an ACK read again after a full write queue,
which no case reached: ``ack_retry_seq`` bit 5 stuck at 0, and
``write_full`` stuck at 0, which lets the queue overflow. Six ACKs in
consecutive cycles now fill the queue in the ``nack`` run (35 ACK reads
met a full queue in a probe). The first mutant then starts a frame at cycle
17 of an ACK with idle beats from cycle 11, the second trips the ring's
``pending_room`` assertion, and a function sign-off of the channel on that
bench catches both. The third, ``!link_init`` stuck at 1 in ``nack_read``,
is the channel's earlier survivor 21 below, equivalent at the ports.

The buffer partition's mutant 27 had also been counted among them. It
holds ``from_macro`` at 0, so that a row's first beat is never loaded from
the macro output in the cycle of its capture. Frames of 3 to 7 beats,
collected while ready is low and drained at full rate, then leave idle
cycles in the drain, which the short-frame drain of ``hold_host_rx``
catches (22 to 31 idle cycles a channel in a drain of about 300 cycles).

The top's mutant 97 had also been counted among them. It sets
``distance != 0`` to 1 in ``seq_below`` where ``tx_scheduler`` forms
``redirect_below_tail`` (``u_channel3``), so that a replay starting from the
tail holds the release of replay space in the cycle of ``replay_start``. An
ACK whose tail read ends in the cycle before a NACK of the new tail starts
its replay then raises ``host_tx_ready`` one cycle late, which the fifth case
above catches with the NACK 4 cycles behind the ACK (13 cycles against 12).

The channel partition's mutant 18 had been counted among the unobservable
survivors. It inverts the next value of ``entry_valid[0]`` in
``descriptor_ring``, so that a ring read in the cycle after a descriptor
write to entry 0 misses the waiting entry and takes the macro's old word.
A NACK of the frame just taken from the host shows it at ``pcs_tx``, and the
fourth case above now catches it. With 96-byte frames the old word was that
of the frame 256 sequences earlier, which had the same address, so the
128-byte frames are needed.

Two one-line faults outside the sign-off draws are caught by cases added
for them:

* the reset of ``pfc_classes`` in ``tx_scheduler`` removed. A request that
  waits at a core reset then joins the first PFC beat after it. The
  ``core_reset`` run's reset behind a maximum frame (section Resets) sees
  that beat name priorities c and c + 4 on channel c;
* ``frame_seq != set_expected_seq`` in place of ``==`` in ``rx_checker``,
  where a preamble is compared in the cycle after an INIT request or a
  matching INIT answer. A frame that comes in that cycle with the expected
  sequence is then taken for a duplicate or an out-of-sequence frame and
  dropped. Two cases reach that cycle on all four channels: in the
  ``core_reset`` run, the far end's replay right after the INIT answer that
  ends the block's link initialization, where with the fault
  ``FRAMES_DROPPED`` reads 1 on every channel; in the ``init_race`` run, far end resets after which each far
  end sends one more INIT request in the cycle before the answer that ends
  its own link initialization arrives, and its first frame in the next
  cycle. The resets go on, with the far end's slot moved against the
  block's each time, until every channel has taken such a frame, 12 at
  most; one to three were needed at seeds 1 to 8. With the fault
  ``FRAMES_DROPPED`` moves by 2 or 3 on every channel there.

Each fault was applied alone to the RTL and failed the runs named for it on
all four channels, and passed the other runs. The unchanged RTL passes all
twelve runs at seeds 1, 2 and 3, the ``core_reset`` run at seeds 4 and 5 and
the ``init_race`` run at seeds 4 to 8.

Frames released at the head
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Interface specification, section Acknowledgment and replay, requires a
frame released during a replay to be skipped. A NACK(s) followed 2 cycles
later by an ACK of every outstanding frame, with the transmitter idle at the
head, made the channel replay frames that the ACK had released. The NACK's
descriptor read returns before the ACK is applied, and the replay of s
starts in that cycle. ``tx_scheduler`` kept ``next_seq`` at the head while it
read a frame started by its own redirect. When the tail then reached the
head, ``replay_ctrl`` found the transmitter at the head and decided no skip,
and frames s + 1 up to the head followed s. A frame started by its redirect
now sets ``next_seq`` like any other frame.

The same replay followed when a replay read (a replay time-out, or a NACK
whose ring read was refused for waiting writes) returned after the tail had
reached the head. ``replay_ctrl`` now keeps the replay reads granted in the
last two cycles (``replay_in_ring``) and decides the skip when the tail
reaches the head with either of them set. Both changes act only on the
loads of the next-frame and skip registers, so the path from
``skip_address`` into the framer's pop select copies is unchanged.

The first case is the last round of ``release_round`` in the ``nack`` run,
enabled by the plusarg ``+release_to_head``. It failed on all four channels
before the change (frames 46 to 49 started long after ACK(49)). The second
is a round of the ``lost_acknack`` run, in which the ACK of every frame is
sent one cycle later in each of 8 tries around a replay time-out of 450
cycles. The two tries that reach ``pcs_rx`` 454 cycles after the ACK that
restarted the timer hit the race, and the round fails on all four channels
without ``replay_in_ring``. Like the busy ring case above, it depends on
timing that the bench does not control, and must be checked again after a
change in the pipeline. The buffer partition's design file still runs
``+test=nack`` without the plusarg.

Logic checks
------------

``structure`` and ``crossings`` read each level's final database. Only the
channel partition has one yet, from run channel-7, and both checks pass on it
(``signoff run signoff/llr_channel.toml --only structure,crossings`` on
commit 7dc34ab with uncommitted changes to the bench and this document). The
netlist has no unlisted latch, loop, constant output, unread input, undriven
net or fighting driver, and no clock-domain crossing without an entry in
``func``. Mode ``shift`` only shifts the scan chains and is not searched. The
buffer partition and the top have no final database, so neither check has
run on them.

``size`` runs on the synthesized netlists and passes at every level
(``signoff run signoff/LEVEL.toml --only size``, same commit, on each level's
last synthesis).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, buffers and ties aside
     - Planned
     - Registers
   * - ``llr_channel``
     - 15,726
     - 42,000
     - 4,286
   * - ``llr_rxbuf``
     - 46,828
     - 44,000
     - 12,737
   * - ``llr_top``
     - 15,056
     - 20,000
     - 3,821

The configurations list the inputs that are known to be unread and the
outputs that are known to be constant, each with its reason.

.. list-table::
   :header-rows: 1

   * - Level
     - Unread inputs
     - Constant outputs
   * - ``llr_channel``, ``llr_rxbuf``
     - ``test_mode``
     -
   * - ``llr_top``
     - ``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]``, ``s_axi_awaddr[1:0]``,
       ``s_axi_araddr[1:0]``
     - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``

The entries of the top are untried until its structure check runs. At the
top, ``test_mode`` drives the select of the AXI clock mux, so it is read
there.

Project checks
--------------

The project's own scripts cover what the command does not judge. Each has
a bad input in tests/cases/ that a make target runs and that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Script and target
     - Pass condition
     - Result so far
   * - scan shift simulation
     - ``tests/scan/run.sh``, ``make scan-sim-LEVEL`` (bad input:
       ``test-scan-sim``)
     - a pattern shifted through every chain in ``shift`` mode comes out
       after the chain's length in cycles, inverted when the length is odd,
       and every flop holds its expected bit during the last 16 shifts
     - pass on the final databases of runs channel-31 (74,551 checks),
       rxbuf-26 (280,296 checks) and top-23 with both partitions of its
       own build (24 chains, 222,069 checks)
   * - four-state simulation (Icarus)
     - ``tests/four_state/run.sh``, ``make four-state`` (bad input:
       ``--unreset``)
     - no control output is unknown after either reset, including the
       divider's output and ``axi_clk_out``
     - pass on the RTL (CI) and on the netlists (section Four-state
       simulation on netlists)
   * - flat timing
     - ``checks/flat_timing.tcl``, ``make flat-timing``
     - setup and hold across the hierarchy at SS and hold at FF, on each
       level's final netlist and parasitics from its sign-off run
     - pass on runs top-23, channel-30 and rxbuf-25: setup +5.8 ps at SS,
       hold +6.8 ps at FF in both modes (top-21 on channel-28 failed by
       5.7 ps of setup and 0.6 ps of hold); not yet run on channel-31
   * - insertion delay and skew
     - ``checks/clock_tree.tcl``, ``make check-clock-tree``
     - 595 ps or less from the pin to any flop or SRAM clock pin, 714 ps
       through the divider, and 100 ps or less of skew over the
       ``core_clk`` domain
     - pass on runs top-23, channel-30 and rxbuf-25: insertion 590.5 ps
       and skew 82.6 ps at SS, 420.3 ps and 65.3 ps at FF (top-21 on
       channel-28 read 604.1 ps of insertion); not yet run on channel-31
   * - tap arrival spread
     - ``checks/tap_arrival.tcl``, ``make tap-arrival``
     - 15 ps or less over the five taps, at SS and at FF, each in a session
       of its own
     - 2.6 ps (SS) and 1.9 ps (FF) on the routed top of run top-22 with
       the hand-off views of channel-29 and rxbuf-25
   * - hold-buffer and SLVT shares
     - ``checks/layout_shares.tcl``, ``make check-shares``
     - hold buffers 10% of cell area or less, SLVT 28% of cells or less
     - channel 8.83% and 3.20% (run channel-31), buffer partition 6.93%
       and 2.52% (rxbuf-26); the top fails at 12.19% of hold buffers, with
       2.19% SLVT (top-23, ``signoff/pending``)
   * - starting utilization, channel widths, pins, macros, chains
     - ``flow/check_floorplan.tcl``, ``make check-LEVEL``
     - 53% channel and 50% buffer partition, 12 um or less between
       partitions, pins on their edges, macros R0 or MY, every flop on a
       chain
     - pass on the placed channel (CI)
   * - NACK and XOFF cycles
     - the bench's ``nack`` and ``xoff`` figures
     - 10 and 12 cycles or fewer, which the goals check of the top-level
       run also judges
     - 8 and 11

Four-state simulation on netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/four_state/run.sh --netlist FILE`` replaces the RTL of each module
that the netlist defines, and the option can be repeated. The cells come from
the kit's Verilog models under ``$FLOW_HOME/platforms/asap7/verilog``, which
cover the RVT cells only, so the netlist is copied into the build folder with
its LVT and SLVT cell names changed to RVT, and the physical-only cells take
the kit's empty modules. The SRAMs use the kit's fakeram models, as in the RTL
run. The simulation has no delays, so it judges unknown values and the
outputs held in reset, not cycle timing. A netlist run may take 600 s of
simulation (``FOUR_STATE_TIME_LIMIT`` sets another limit), the RTL run 120 s.

The scan outputs are reported with the data buses, as the number of checked
cycles in which they are unknown, and are not held to being known. In a
netlist each scan output is the last register of its chain, which in
``func`` can be a data register without a reset, and it carries no control.
In the RTL the partitions tie their scan outputs low until the chains are
stitched. The first netlist runs (channel-16, rxbuf-12 and top-13) failed
on ``scan_out`` alone for that reason, before the check was changed.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
     - Time
   * - ``llr_channel`` (channel-31), four copies
     - FOUR-STATE PASS, ``scan_out`` unknown in 900 of 900 checked cycles
     - 59 s
   * - ``llr_rxbuf`` (rxbuf-26)
     - FOUR-STATE PASS, ``scan_out`` known in all 900 checked cycles
     - 47 s
   * - ``llr_top`` (top-23) with both partitions
     - FOUR-STATE PASS, ``scan_out`` unknown in 900 of 900 checked cycles
     - 83 s

Every control output is known after each of the three resets, and each is
0 where the check requires it. ``--unreset`` still fails as it must, on
``host_rx0_valid``.

A short CI script also holds the placed design and the flow settings to the
floorplan and scan targets: utilization, keep-outs, pin sides, macro
orientation, the 24 chains and the routing layers.

RTL freeze
----------

The RTL is frozen at commit d105d96. From then on an RTL change needs a
reason from a report, a review row or a failing test, named in its commit
message, and coverage runs in CI with the other function checks.

Design review coverage
----------------------

Each fault in the Design review names the run or report above that covers
it. That coverage is planned until the named run has passed.
