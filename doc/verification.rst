Verification plan
=================

The block is verified against the Interface specification at three levels
of detail. A reference model states the line format and the protocol rules in
executable form, two Murphi models check the retry protocol and the replay
pipeline exhaustively at a small size, and a self-checking testbench runs the
RTL and the netlists of the whole block. Sign-off then checks each level and
the flat design. This document is a plan, and none of the checks below has
been run yet. Results are recorded in runs/ and in the README once they
exist.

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
     - the replay pipeline cycle by cycle with its ring pointers and
       descriptor reads, with only the stalls and bypasses that the Block
       specification states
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
     - a NACK at every phase of the transmit slot, with an idle transmitter
     - ``FIGURE nack_replay_cycles``
   * - ``+test=xoff``
     - an XOFF crossing at every phase of the slot, on an idle link
     - ``FIGURE xoff_pfc_cycles``
   * - ``+test=mixed``
     - lengths from 72 to 4096 bytes with ordered sets and PFC beats between
       frames, and random uncorrectable codewords in both directions
     -
   * - ``+test=hold_host_rx``
     - ``host_rx<c>_ready`` held low under line-rate traffic, and two 3-beat
       frames of different priorities arriving with one free block
     -
   * - ``+test=lost_acknack``
     - flagged codewords carrying a NACK and the last ACK, a corrupted ACK
       with flipped bits, and a 128-beat frame with its fifth codeword
       flagged under ACK coalescing of 1
     -
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic, an AXI read in flight across it,
       and accesses in the first cycle after its release
     -
   * - ``+test=axi_reset``
     - an AXI reset alone in mid-traffic, and an access in the first cycle
       after its release
     -
   * - ``+test=pause``
     - one priority paused by the far end while another flows
     -
   * - ``+test=drop_race``
     - a frame dropped while the scheduler drains the same priority
     -
   * - ``+test=registers``
     - the register map, AXI corner cases (unmapped and read-only addresses,
       byte strobes, a read and a write to one address in one cycle) and
       every statistics counter
     -
   * - ``+test=init_race``
     - repeated INIT requests with one tag, then a new tag
     -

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

CI runs ``signoff run --only lock,design,bench`` on every landing, with
mutants once the bench passes and coverage from RTL freeze, and ``signoff
run --early`` on every level. ``make signoff`` rebuilds every level from a
clean checkout and runs the whole command and the scripts below. A miss stands
in signoff/pending with its figure until it is fixed.

Project checks
--------------

The project's own scripts cover what the command does not judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass condition
   * - scan shift simulation
     - a pattern shifted through each of the 24 chains on the final netlist in
       ``shift`` mode comes out unchanged, after the chain's length in cycles
   * - four-state simulation (Icarus)
     - no control output is unknown after either reset, including the
       divider's output and ``axi_clk_out``
   * - flat timing
     - setup and hold across the hierarchy at SS and FF on each level's
       final netlist and parasitics, so that the partition budgets are
       confirmed
   * - insertion delay
     - 595 ps or less from the pin to any flop or SRAM clock pin, 714 ps
       through the divider
   * - skew
     - 100 ps or less across the ``core_clk`` domain
   * - tap arrival spread
     - 15 ps or less over the five taps, at SS and FF
   * - hold-buffer share
     - 10% of cell area or less
   * - SLVT share
     - 28% of cells or less
   * - starting utilization
     - 53% for the channel partition and 50% for the buffer partition
   * - channel widths
     - 12 um or less between partitions
   * - NACK and XOFF cycles
     - 10 and 12 cycles or fewer, from the ``nack`` and ``xoff`` figures,
       which the goals check of the top-level run also judges

A short CI script also holds the placed design and the flow settings to the
floorplan and scan targets: utilization, keep-outs, pin sides, macro
orientation, the 24 chains and the routing layers.

Design review coverage
----------------------

Each fault in the Design review names the run or report above that covers
it. That coverage is planned until the named run has passed.
