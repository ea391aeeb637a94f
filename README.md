# Fuengirola-LLR

Fuengirola-LLR is the link-level retry (LLR) and priority flow control (PFC)
subsystem of one 4x200G breakout port of an AI scale-out NIC. It sits between
the RS(544,514) PCS of four 200GbE channels and the host datapath. Every
channel numbers its frames, keeps each one in a replay buffer until the far
end acknowledges it, and replays from a negatively acknowledged sequence.
Frames that overlap an uncorrectable codeword are dropped and replayed.
Received frames wait in a receive buffer shared by eight priorities, which
pauses the far end's priorities as their share fills. The block is built in
ASAP7 at 1.09375 GHz (914 ps) as four channel partitions (`llr_channel`), one
buffer partition (`llr_rxbuf`) and a top (`llr_top`).

![merged GDS of run top-23: the top with four channel partitions (below) and the buffer partition (above), SRAM macros in gold, M4 in green, M5 in blue, power straps in red](runs/top-23.png)

The design is **not signed off**, and release 1.0 has not been made. The
channel partition of run channel-32, on the current RTL (4c10271), gives
SIGNOFF PASS (`runs/channel-32.rst`). The buffer partition's last sign-off
is rxbuf-26 (SIGNOFF PASS on the bench of 7cbfda4, `runs/rxbuf-26.rst`);
its rebuild beside channel-32 had not finished, and it has not been signed
off on the bench of 4c10271. The top has not yet been built on them. The
last top, run top-23 on the channel of channel-30 and the buffer partition
of rxbuf-25, has the RTL before the fourth round of channel repairs. It
meets setup (+14.2 ps) and hold (+2.65 ps) in every mode and corner on the
partitions' views, and its sign-off gives SIGNOFF OPEN with 27 checks
passed, clocks, electrical, crossings, DRC, LVS and levels among them,
open only on the IR check's `tool:` row and on the throughput goal
(section Sign-off status). Flat timing across its levels, insertion delay
and skew pass. The top's hold-cell share stays over its limit. See
`runs/top-23.rst`.

The RTL carries the repairs of the NACK and replay rules, the channel's
grace and the resets, and four rounds of channel repairs (section RTL
freeze). The first three are laid out in top-23 and its partitions. The
fourth, a replay time-out overtaken by an ACK, changes the channel alone and
is laid out in channel-31, so the top's layout figures below are of the RTL
before it.
With maximum frames back to back at the stated ACK round trip the
channel carries 197.76 Gb/s, short of the 200 Gb/s target: a listed miss.
The figures below say which run gave them, and every target without a
figure is open.

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. They rest on typical-only SRAM views, so they
are estimates. Runs are described in `runs/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput per channel, sustained run | 200 Gb/s | not met: 197.76 Gb/s on the channels with maximum frames back to back, each ACK 532 cycles after its frame's last beat (the stated round trip); 200.06 Gb/s with 103-beat and 72-byte frames, 199.97 with random lengths | bench `workload` in the sign-offs of channel-31 (RTL and bench 7cbfda4) and top-23 (RTL and bench be33af1); frame kinds by hand with `+workload_frames` at d72f715 |
| NACK at PCS receive to first replayed beat, idle transmitter | 10 cycles or fewer | 8 (worst of 28 phases) | bench `nack` in the sign-offs of channel-31 and top-23 |
| XOFF crossing to first PFC beat, idle link | 12 cycles or fewer | 11 (worst of 28 phases) | bench `xoff` in the sign-offs of channel-31 and top-23 |
| setup at SS, `llr_channel`, routed and extracted | slack 0 or more | +11.0 ps; SIGNOFF PASS, 28 checks | sign-off of channel-32 (RTL 4c10271, flow c6aae12 with the setup ECO), recorded |
| hold at SS and FF, `llr_channel` | slack 0 or more | +6.2 ps, both modes, with routing, DRC and LVS clean | sign-off of channel-32 |
| setup and hold, `llr_rxbuf`, routed and extracted | slack 0 or more | met: setup +9.2 ps at SS (rxbuf-23: -31.6 ps), hold +7.4 ps at FF, both modes, with every data slew under 320 ps and clock pin slew 58.7 ps at TT; SIGNOFF PASS, 28 checks | sign-off of rxbuf-26 (rebuilt from synthesis at 0a38240 with the figures of rxbuf-25), recorded on the bench of 7cbfda4 |
| setup and hold, `llr_top` | slack 0 or more | met on the partitions' views: setup +14.2 ps at SS (`host_tx0_data[11]` into its station register), hold +2.65 ps at FF in shift and +4.6 ps in func (`host_rx3_ready` into `u_rxbuf`), every corner | sign-off of top-23 (RTL be33af1, flow 33eab7e, on channel-30 and rxbuf-25), recorded; not yet run on channel-31 |
| flat timing, every level's netlist and parasitics | slack 0 or more | met: setup +5.8 ps (SS, func, `host_tx0_data[11]` into its station register); hold +24.7 ps at SS and +6.8 ps at FF in func and in shift; every driver annotated | `checks/flat_timing.tcl` on the sign-off outputs of top-23, channel-30 and rxbuf-25; not yet run on channel-31 |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 7.0 ps (SS), 5.8 ps (FF) on the routed top with extraction; pin to tap 270.2 to 277.2 ps (SS) against a budget of 260 ps; top registers' mean -5.7 ps (SS) and -12.4 ps (FF) from the partitions' | `checks/tap_arrival.tcl` (`make tap-arrival-final`) on the final top of top-23, with the hand-off views of channel-30 and rxbuf-25 |
| insertion delay | 595 ps or less (714 ps through the divider) | met: 590.5 ps (SS) at a buffer partition register (585.2 ps in top-22, 604.1 ps in top-21); 420.3 ps at FF; 536.2 ps on the AXI clock | `checks/clock_tree.tcl` on the sign-off outputs of top-23, channel-30 and rxbuf-25 |
| skew | 100 ps or less | 82.6 ps at SS, 65.3 ps at FF. Sinks from the chip pin at SS: channels 526.3 to 581.7 ps, buffer partition 507.8 to 590.5 ps, the top's own 519.7 to 565.5 ps | same runs |
| hold buffers | 10% of cell area or less | 8.83% in the channel (channel-31, 4,228 cells), 6.93% in the buffer partition (rxbuf-26, 10,987 cells); not met in the top: 12.19% (top-23, 5,065 cells; 12.08% in top-22) | `checks/layout_shares.tcl` on channel-31, rxbuf-26 and top-23 |
| SLVT | 28% of cells or less | 3.20% in the channel (channel-31), 2.52% in the buffer partition (rxbuf-26), 2.19% in the top (top-23) | `checks/layout_shares.tcl` on channel-31, rxbuf-26 and top-23 |
| starting utilization | 53% channel, 50% buffer | 53.23% in the channel; not met in the buffer partition: 51.96% on its fixed outline (the floorplan check allows 1%) | floorplan of channel-31 and rxbuf-26 |
| channels between partitions | 12 um or less | 11.772 um between channels, 11.88 um station channel | floorplans of top-10 to top-13 |
| static IR drop | 3% per rail or less (1.0% a partition, 2.0% the top) | the channel 0.52% (channel-31), the buffer partition 0.68% (rxbuf-26); the top with every partition's current at its joins and each partition's own drop added 0.98% (VDD) and 0.97% (VSS); the sign-off's check reads 4.04% and 8.56% at the five partition nodes (a `tool:` row) | sign-offs of channel-31 and rxbuf-26; `make top-ir` and the sign-off of top-23 |
| power (sustained workload, TT) | none | 59.05 mW a channel (channel-31), 136.2 mW in the buffer partition (rxbuf-26); 388.6 mW for the block on the set of top-23 (58.9 mW a channel there), with the top's own cells | sign-offs of channel-31, rxbuf-26 and top-23 |
| DRC and LVS | clean | clean in the channel (channel-31), the buffer partition (rxbuf-26) and the top (top-23). LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-offs of channel-31, rxbuf-26 and top-23 |
| coverage, lines and branches | 90% each | lines 100% in the channel (739 of 739), the buffer partition (339 of 339) and the top (1,209 of 1,209); branches 100% in the channel (290 of 290), the top (505 of 505) and the buffer partition (141 of 141, one exclusion, with its reason) | sign-offs of channel-31 and rxbuf-26; the coverage check of CI on the top at 7cbfda4 |
| mutants caught, general and control | survivors get better tests | top 30/30 and 20/20; channel 29/30 and 20/20 (the one survivor equivalent); buffer 30/30 and 18/20 (94 and 110 shown unobservable); survivors traced in the verification plan | same runs |
| scan, shift through every chain | every chain passes | pass on the channel of channel-31 (4 chains, 74,551 checks), the buffer partition of rxbuf-26 (4 chains, 280,296 checks) and the top of top-23 with its partitions (24 chains, 222,069 checks); chains in clock arrival order | `tests/scan/run.sh` on the final databases of channel-31, rxbuf-26 and top-23 |
| cells | about 116,000 | 133,539 after synthesis: 4 x 16,383, 51,912, 16,095 | synthesis reports of channel-31, rxbuf-26 and top-23 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

## Sign-off status

Each level's last full `signoff run` with `--record` is in
`runs/signoff.csv`. The partitions' are channel-31 and rxbuf-26, on the
RTL and bench of 7cbfda4, in one build folder. The top's is top-23, on the
RTL and bench of be33af1, with channel-30 and rxbuf-25 in its build folder
so that its levels check found the partitions' reports. Every miss stands
in `signoff/pending` with its figure. On the bench of 7cbfda4, the design,
bench, coverage and mutant checks of CI pass on the top with the figures
of the table above, and the lock check passes in a checkout beside the
lock (CI's clean clone finds it not applicable). The top's full sign-off
has not been run on it.

| level | run | verdict | passed | open |
| --- | --- | --- | --- | --- |
| `llr_channel` | channel-32 (RTL 4c10271, flow c6aae12) | SIGNOFF PASS | 28, every check that applies | none |
| `llr_rxbuf` | rxbuf-26 (rxbuf-25 rebuilt from synthesis), on the bench of 7cbfda4 | SIGNOFF PASS | 28, every check that applies | none |
| `llr_top` | top-23, on channel-30 and rxbuf-25 (RTL be33af1, flow 33eab7e) | SIGNOFF OPEN | 27: slack, clocks, electrical, crossings, DRC, LVS, levels, routing, equivalence, power, gate simulation, coverage, mutants among them | ir under a `tool:` row, the goal of 200 Gb/s |

The top's configuration names each partition's own sign-off report, so its
ir check counts the partitions' power (388.6 mW in all). It gives each
partition that power as one node on M1, though a partition draws it
through the top grid's 360 to 1,044 joins to its pins, and those five
nodes alone exceed 2% (4.04% VDD, 8.56% VSS in top-23). Signoff 1.6d gave
the same figures on top-21 and top-22. The item stays open under a `tool:` row, and
`make top-ir` (`checks/top_ir.tcl`), the project's own check with each
partition's current at its joins and its own drop added, stands in: 0.98%
at worst, at the buffer partition, and 0.87% at the top's own cells
(top-23).

`REPLAY_DEPTH` is 768 beats, inside the specification's range of 256 to
1,024. With whole-frame admission the replay buffer must hold one round trip
of 512 beats and a waiting frame of up to 127 beats, so 512 beats would hold
103-beat frames to 161 Gb/s. The block therefore has six replay macros a
channel and 44 in all. The Block specification derives this.

## RTL freeze

The RTL was frozen at commit d105d96. A later RTL change needs a reason
from a report, a review row or a failing test, named in its commit message.
Commit 5f5c5f5 is such a change: the buffer partition's host receive output
from slot registers, registered AXI readies and one-hot pointer copies in
the framer, each with its report. Commit 125c03d replaced the buffer
partition's slot multiplexer with two stage registers at the host pins
(setup -97.7 ps at global routing in rxbuf-16). The skip of frames that an ACK releases
when the tail reaches the head is another, answering the failing `nack` run
with `+release_to_head`. A replay started by its own redirect now sets the
next frame, and a replay read still in the descriptor ring forces the skip.
The channel and the top now pass that option by default, and the
`lost_acknack` run races an ACK of every frame with a replay time-out.
Coverage runs in CI from the freeze on.

Four later commits mend seven breaches of the Interface specification, each
shown by a testbench case that failed before the change and passes since: an error event in
the cycle of a frame's acceptance now sends its NACK, and the NACK repeat
count runs on past a raised `NACK_REPEAT` (1b6bcaf); a replay ends only with
its own last frame, and no frame below the tail starts (f7b0b18); a frame
whose first beat came in the channel's grace waits for room (4dd8144); and
the reset synchronizers change their outputs only at a clock edge, with the
partitions released three cycles later so that the register defaults reach
them first (0842017). Commit 4dd8144 also restores the channel's four
assertions (write FIFO room, descriptor ring hits and pending room, replay
reads of busy banks) as clocked, simulation-only checks. Commits 5098449
and 638d066 take the AXI handshake outputs' reset from the AXI
synchronizer's second stage, as the crossing check requires (top-19). The
divider now stops two core edges after its synchronizer takes a reset of
both domains, so that the AXI synchronizer always sees an edge first, and
its `running` register holds the AXI outputs idle while the clock is stopped
and at its first edge after it starts again, from any power-up state. The
bench's new port check fails the old RTL in the `registers` and `axi_reset`
runs, and the four-state check fails a version with `running` tied to 1.

Five commits mend three more breaches in the channel, each with a bench case
that fails before and passes after. A frame whose first beat came in the
grace waits only for room beyond its own first beat, where it had counted
its own reservation and could wait for good at a depth of 256 (f59d1f9 and
4ab7d8d, `mixed` run). Every ACK reads the descriptor of the frame after it
at the ring's first grant, and yields only to a full write queue, so a
transmitter behind the new tail skips the released frames within the
latency table's 10 cycles, with no idle beat in place of the next frame
(f59d1f9 and e2702c5, `nack` run and the line monitor). The
replay timer no longer expires while its restart by an acceptance is
pending, and a NACK's replay drops a time-out's replay read still in the
ring, so a repeat NACK is ignored and no frame goes out twice in a row
(f59d1f9 and 538fbb9, `nack` run).

Commit be33af1 mends one more breach in the channel. The hold that keeps a
frame below the tail from starting was a register of the compare made on
the previous next frame, so after a redirect to the new tail, or a step
from the last released frame, it held the start in the next read slot and
an idle beat went out in place of the next frame. The hold now compares
the next frame as it stands after the edge. The line monitor checks idle
beats at every cycle of a replay, and the `nack` run's new sweeps (an ACK
1 to 12 cycles behind a NACK, a NACK and an ACK as a long frame ends, and
a replay time-out overtaken by an ACK) fail the old RTL with 27 errors.

Commit 7cbfda4 mends a breach in the channel that the hold of be33af1
left in one race. A replay time-out's read of the tail that was granted in
the cycle in which an ACK of the tail frame is accepted named the frame
that the ACK released. Its redirect came after the ACK's own skip, so the
transmitter fell back below the tail, the hold stopped the next start and
an idle beat went out in place of the time-out's replay. Such a read's
redirect now takes the result of the ACK's own read, the new tail's
descriptor, one cycle earlier. The `nack` run's new sweep (a time-out at
`REPLAY_TIMEOUT` 120 decided as the ACK of the tail is accepted, with a
128-beat frame on the line) fails the old RTL on all four channels.

Commit 4c10271 mends two more. Where the new tail's first beat is taken in
the cycle in which its ACK is accepted, the ACK's own read found the ring
entry not yet written, and a time-out's replay read redirected with that
stale word, so the host's next frame went out from an old address. Such a
redirect now takes the descriptor that the host side gives with the first
beat. An ACK read held back by a full write queue was made a cycle late
with every newer ACK of a burst waiting behind it, and the hold below the
tail left idle beats until the burst ended. A newer ACK's read now takes
the held read's place, and a frame is held only from the third cycle of
the tail that passed it. The `nack` run's new sweeps (a time-out raced by
the ACK of the only outstanding frame, and 40 bursts of 8 to 20 ACKs one a
cycle during a replay) fail the old RTL, 16 of the 40 bursts and the race
on all four channels.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench `llr_tb` with far-end, host and PCS models |
| `model/` | Murphi models of the retry protocol and the replay pipeline, Python reference model |
| `tests/` | tests of the reference model, the four-state reset check, the scan shift simulation, bad inputs for the project's own checks |
| `checks/` | the project's own checks: flat timing, insertion and skew, hold-buffer and SLVT shares, tap arrival, the top's IR drop with the partitions' current at their pins |
| `constraints/` | SDC of each level, functional and shift modes |
| `flow/` | the Tcl flow: `lib/` for shared stages (scan, clock tree, routing, ECO, finish), a folder a level with its setup, floorplan and power grid, and the top's H-tree |
| `designs/` | design descriptions for the sign-off command |
| `signoff/` | sign-off configurations; `*.limits.toml` hold the specification's limits |
| `doc/` | Block specification, Interface specification, Floorplan, protocol models, verification plan, design review, integration notes |
| `runs/` | table and records of the flow runs, layout pictures |

## Building and testing

`make gds-llr_channel` (likewise `llr_rxbuf`, then `llr_top`) runs synthesis,
floorplan, power grid, placement with scan, clock tree, global and detailed
routing, filler and GDS; `make STAGE-LEVEL` stops at a stage (`synth`,
`floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `close`,
`finish`, `gds`). The `eco` stage corrects clock leaves and repairs hold on
the routed database, and `close` reads the extraction of the routed
database, with the nets it makes or changes estimated from placement: it
steps up clock gates and buffers whose leaves are over the clock slew limit,
meets setup by threshold voltage swaps that keep the wires, takes out hold
buffers that their slack no longer needs, repairs the last hold misses and
routes only the nets that changed. The top's hold to and from the AXI
clocks is repaired before `eco`, in a session that reads the fast corner
alone, because a two-corner session mixes the corners in a generated clock's
latency. The buffer partition skips `eco`, and its `close` sizes and buffers
for setup, buffers every data net over 100 um, keeps its hold buffers and
routes every wire again; a second pass of the stage then works on that
routed database and routes only what it changes. The channel also runs a
second pass, without hold buffer recovery, and then a slew ECO
(`flow/lib/slew_eco.tcl`), which reads the routed database's extraction and
puts a buffer halfway to the loads of every net with a load over 280 ps,
since the closing stage repairs slew on placement estimates that give long
wires on the lower layers about half their resistance. A setup ECO
(`flow/lib/setup_eco.tcl`) on the slew ECO's extraction then swaps
threshold voltages to a margin of 10 ps and routes the swapped cells'
nets again. The buffer
partition runs the slew ECO after its second pass as well, at 300 ps, and
there it also gives a clock gate that cannot be stepped up a clone for the
half of its flops beyond the median, where they see more than 68 ps at SS.
The top runs a second closing pass as well, which routes every wire
again, the slew ECO at 280 ps and 68 ps, and then a hold ECO (`flow/lib/hold_eco.tcl`) in sessions that read
the fast corner alone. It repairs the AXI domain's hold in both modes to
10 ps, puts one buffer before each core clock endpoint that still misses
hold on the extraction, and routes only the new buffers' nets, with a
second round in a new session when the first still misses once routed. Each stage is saved under `build/` and is redone only when the
content of its inputs or its settings changes. The top is built on the
partitions' timing views (`make abstracts`). `make signoff` rebuilds every
level to GDS, runs `signoff` on the partitions and then the top, and runs the
project's own checks: flat timing across the levels, insertion delay and skew
over the flat design, hold-buffer and SLVT shares, the tap arrival report at
SS and FF, the scan shift simulation through every chain, the four-state
reset check and the top's IR drop (`make top-ir`), all of them once the
top's sign-off has run, since flat timing and the IR check read its outputs. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and
SDC of every level; the partitions' Liberty views carry the OCV derates
that `write_timing_model` leaves out. `make gds-picture-LEVEL` draws a
level's merged GDS. `make model` runs the Murphi models, outside CI.

The test command is `make -j 4 -O ci`, which `.ci/run` calls. It runs the reference
model's tests, the four-state reset check with its bad input, each level's
lock, design, bench, coverage and mutant checks, the channel partition
through placement with the floorplan and scan chain checks, the scan shift
simulation of the placed channel and its bad inputs, and early sign-off of
every level. In a clean clone with an empty HOME it passed in 7 min 55 s
on 15 cores at commit 91676c3, in 8 min 55 s at commit c772860, in
6 min 22 s at d568ee3, in 9 min 36 s at d71d638, in 9 min 50 s at
dec8f10, in 7 min 36 s at 9f8d1bc, each time beside flow runs, in
10 min 0 s at d7f8c92 with nothing else running, and in 10 min 19 s at
7cbfda4 and 11 min 6 s at 006a17c, beside flow runs.

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; KLayout with Python for the GDS; Python 3 with pytest; Rumur
and a C compiler for `make model`; xvfb for `make picture-LEVEL`; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- Sustained throughput: 197.76 Gb/s with maximum frames back to back at
  the stated ACK round trip (532 cycles from a frame's last beat to its
  ACK), against 200 Gb/s. A maximum frame is written into the replay buffer
  no faster than the line reads the one before it (about 180 cycles), and
  `host_tx_ready` rises about 12 cycles after the ACK, so at 768 beats the
  next frame's write ends after the line has run dry. The channel carries
  full rate with the ACK 519 cycles after the last beat or sooner. Two
  changes were tried on the bench alone (`runs/throughput.rst`): room for
  128 beats when no frame can be in flight gives 198.06 Gb/s and breaks
  the grace rule, and releasing an acknowledged frame's space from its
  descriptor gives 198.51 Gb/s with every run passing and is not built.
  Full rate needs a write that the line's reads do not pace, or a
  `REPLAY_DEPTH` of 1024.
- The channel partition's grace after `host_tx_ready` falls covers the
  first cycle at 0 (and the top's station, one beat for each cycle of
  ready). Presented two cycles after ready falls, a 4 or 5-beat frame
  followed by a maximum frame admitted on one room check could overrun the
  replay buffer by two beats, which the port's rule does not allow.
- A replay redirected by the skip of released frames, instead of by its
  own read result, would not end until its time-out or the tail reaching the
  head. The bench's sweep of a NACK around a new frame's first beat shows
  one cycle of margin against it, and no case reaches it.
- The buffer partition's closing stage took 1 h 38 min and 1 h 15 min for
  its two passes in rxbuf-26 (1 h 56 min and 1 h 20 min in rxbuf-24), most
  of it in rounds on routing violations and after DRT-1231 stops.
- The buffer partition's netlist starts at 51.96% on its fixed outline
  (specification 50%, check tolerance 1%).
- Hold cells: 12.19% of the top's cell area (top-23; 12.08% in top-22),
  8.66% in the channel and 6.93% in the buffer partition. Most of the
  top's are on input ports, where an input delay against a reference pin
  gets no clock reconvergence credit, so 5% OCV on both clock paths falls
  on every input.
- Clock budget. Insertion and skew pass on the set of top-23 (590.5 ps,
  4.5 ps inside the limit, and 82.6 ps), but the buffer partition's own
  sinks still spread 82.6 ps from its clock pin, against the plan's window
  of 90 ps for the whole domain, and pin to tap reads 270 to 277 ps at SS
  against the budget's 260 ps.
- The top has not been built on channel-32, and the buffer partition has
  not been signed off on the bench of 4c10271, so the top's figures above,
  flat timing, insertion delay, skew, tap arrival and the top's IR check
  among them, are of top-23 on channel-30, whose RTL has the idle beat
  after a replay time-out overtaken by an ACK.
- Hold at FF on the top's views is +2.65 ps in shift, `host_rx3_ready`
  into `u_rxbuf`.
- Release 1.0 has not been made: the clean-checkout `make signoff` at
  09e585e signed off the channel alone. `make handoff` ran on the set of
  top-23, whose read-back, tap arrival and boundary slack figures the
  integration notes give. A clean clone at 73b58b1 rebuilt channel-29 with
  an identical netlist, DEF and GDS (`runs/channel-29.rst`), and the
  partitions' slew stages of channel-30 and rxbuf-25 ran again on the
  script of 33eab7e with byte-identical netlists, DEF and views.
  rxbuf-26 rebuilt the buffer partition from synthesis with every stage
  figure and sign-off figure of rxbuf-25.
- The flow's views of the top's own Liberty leave out the OCV derates (its
  AXI ports are timed on the AXI clocks), so a chip that times the top on
  its views must add them.
- `scan_en` is constant in both modes, so its paths to the scan flops and
  clock gates are timed in neither (design review D9).
- The scan shift simulation has no delays and two signal states. It checks
  connectivity, order, inversion and the clock gates in shift, not hold or
  lockup timing.
- Delivery across a core reset of one side is at least once: frames delivered
  but not yet acknowledged come again, with their original sequence numbers.
- Host data that happens to form a well-formed INIT beat (192 fixed pattern
  bits and a check byte) cuts its own frame at the far end and starts link
  initialization there. Random data does so with a probability of about
  2^-228 a beat, but a crafted payload can, and no model covers it.
- The Murphi models were written at the same time as the RTL, not before it.
  The rules they found (INIT requests always applied, pending ACK and NACK
  cancelled, a silent receiver during link initialization, the descriptor
  write bypass) were then put into the specification and the RTL.
