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

![top level of run top-15, routed, with the partitions drawn as their abstracts](runs/top-15.png)

The design is **not signed off**. The channel partition is: run channel-23
(RTL of commit f89ccfb) gives SIGNOFF PASS, with hold buffers at 8.73% of
its cell area. The buffer partition of run rxbuf-18 meets setup (+2.8 ps)
and hold (+5.8 ps at FF) at sign-off and passes every check but one: 36
pins over the slew limit, so its verdict is SIGNOFF OPEN. The top of run
top-15 is built on those two partitions. Its sign-off (commit 62f7b58)
passes 25 checks, clocks, IR, DRC and LVS among them. Slack (hold -8.7 ps
at FF), electrical and levels are open, and crossings failed on the scan
inputs, which commit 07d5ac0 lists. Across the three
levels, flat timing misses setup by 13.8 ps and hold by 9.7 ps, and the
clock reaches 619.6 ps of insertion and 127.7 ps of skew at SS. `make
handoff` wrote the views of all three levels from this set and read each
back clean (run top-15). The figures below say
which run gave them, and every target without a figure is open.

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. They rest on typical-only SRAM views, so they
are estimates. Runs are described in `runs/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput per channel, sustained run | 200 Gb/s | 200.06 Gb/s (slowest channel) | bench `workload` in CI, c24976d |
| NACK at PCS receive to first replayed beat, idle transmitter | 10 cycles or fewer | 8 (worst of 28 phases) | bench `nack` in CI, c24976d |
| XOFF crossing to first PFC beat, idle link | 12 cycles or fewer | 11 (worst of 28 phases) | bench `xoff` in CI, c24976d |
| setup at SS, `llr_channel`, routed and extracted | slack 0 or more | +3.7 ps (output `rxq_data`), +7.2 ps inside; SIGNOFF PASS, 28 checks | sign-off of channel-23 (3aff6b4, RTL f89ccfb), recorded |
| hold at SS and FF, `llr_channel` | slack 0 or more | +28.4 ps (SS), +8.0 ps (FF), both modes, with routing, DRC and LVS clean | sign-off of channel-23 |
| setup and hold, `llr_rxbuf`, routed and extracted | slack 0 or more | +2.8 ps setup (SS), hold +9.4 ps (SS) and +5.8 ps (FF), both modes; slack and clocks pass at sign-off, with routing, DRC and LVS clean; 36 pins over the slew limit keep the level from SIGNOFF PASS | sign-off of rxbuf-18 (0940dbb, RTL 125c03d, closing stage 13f0b19), recorded |
| setup and hold, `llr_top` | slack 0 or more | setup met at SS in both modes; hold not met: -8.7 ps at FF in func (11 endpoints) and shift (9), `s_axi_awaddr` into the AXI write register, which the closing stage leaves to sign-off; partitions as views | sign-off of top-15 (62f7b58) |
| flat timing, every level's netlist and parasitics | slack 0 or more | not met: setup -13.8 ps (SS, func, 13 endpoints, `host_rx*_ready` into the buffer partition's host output registers); hold -9.7 ps (FF, func, 13 endpoints, configuration registers into the partitions and AXI address inputs) and -8.7 ps (FF, shift); hold at SS +20.5 ps; every driver annotated | `checks/flat_timing.tcl` on the sign-off outputs of top-15, channel-23 and rxbuf-18 |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 14.7 ps (SS), 12.5 ps (FF) on the routed top with extraction; pin to tap 272 to 287 ps (SS) against a budget of 260 ps; top registers' mean -3.1 ps (SS) and -8.3 ps (FF) from the partitions' | `checks/tap_arrival.tcl` on the final top of top-15, with the partition views the flow wrote for it |
| insertion delay | 595 ps or less (714 ps through the divider) | not met: 619.6 ps (SS) at a channel register (1,065.4 ps in top-13); 419.7 ps at FF; 556.9 ps through the divider | `checks/clock_tree.tcl` on the sign-off outputs of top-15, channel-23 and rxbuf-18 |
| skew | 100 ps or less | not met at SS: 127.7 ps (337.4 ps in top-13); 57.8 ps at FF. Sinks from the chip pin at SS: channels 548.6 to 619.6 ps, buffer partition 491.9 to 590.7 ps, the top's own 542.0 to 591.9 ps | same runs |
| hold buffers | 10% of cell area or less | 8.73% in the channel (channel-23, 4,059 cells), 6.42% in the buffer partition (rxbuf-18, 9,712 cells); not met in the top: 16.77% (top-15, 8,424 cells; 19.66% in top-13) | `checks/layout_shares.tcl` on channel-23, rxbuf-18 and top-15 |
| SLVT | 28% of cells or less | 2.10% in the channel (channel-23), 2.08% in the buffer partition (rxbuf-18), 2.07% in the top (top-15) | `checks/layout_shares.tcl` on channel-23, rxbuf-18 and top-15 |
| starting utilization | 53% channel, 50% buffer | 53%, 50% (floorplan settings, held by the floorplan check) | `flow/` |
| channels between partitions | 12 um or less | 11.772 um between channels, 11.88 um station channel | floorplans of top-10 to top-13 |
| static IR drop | 3% per rail or less (1.0% a partition, 2.0% the top) | within each level's share: the channel 0.55% (channel-23), the buffer partition 0.67% (rxbuf-18), the top's VDD 0.92% and VSS 0.75% (6.4 and 5.3 mV, top-15) | sign-offs of channel-23, rxbuf-18 and top-15 |
| power (sustained workload, TT) | none | 61.1 mW a channel (channel-23), 153.4 mW in the buffer partition (rxbuf-18, 116.5 mW of it in the SRAM views); 18.4 mW in the top's own cells (top-15), with the partitions only as far as their views state | sign-offs of channel-23, rxbuf-18 and top-15 |
| DRC and LVS | clean | clean in the channel (channel-23), the buffer partition (rxbuf-18) and the top (top-15, and top-11 and top-13 before it). Channel-22's second routing round broke routing and LVS (5 wires missing from the GDS). LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-offs of channel-23, rxbuf-18, top-13 and top-15 |
| coverage, lines and branches | 90% each | 100% and 100% at every level (one exclusion in the buffer partition, with its reason) | function checks, 6ebdf7b (CI) |
| mutants caught, general and control | survivors get better tests | top 30/30 and 20/20, channel 28/30 and 20/20 (both survivors shown equivalent), buffer 30/30 and 18/20 (94 and 110 shown unobservable); survivors traced in the verification plan | channel-23 sign-off (3aff6b4); function checks at f89ccfb (top) and f93e255 (buffer) |
| scan, shift through every chain | every chain passes | pass on the channel of channel-23 (4 chains, 73,478 checks), the buffer partition of rxbuf-18 (4 chains, 271,547 checks) and the top of top-15 with both partitions (24 chains, 216,506 checks); chains in clock arrival order | `tests/scan/run.sh` on the final databases of channel-23, rxbuf-18 and top-15 |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

## Sign-off status

Each level's last full `signoff run` with `--record` is in
`runs/signoff.csv`, and every miss stands in `signoff/pending` with its
figure.

| level | run | verdict | passed | open |
| --- | --- | --- | --- | --- |
| `llr_channel` | channel-23 | SIGNOFF PASS | 28, every check that applies | none |
| `llr_rxbuf` | rxbuf-18 | SIGNOFF OPEN | 27, slack, clocks, routing, DRC and LVS among them | electrical (36 pins over the slew limit at SS) |
| `llr_top` | top-15 | SIGNOFF FAIL on crossings (the scan inputs, listed since and passing alone) | 25, clocks, IR, DRC, LVS and routing among them | slack (hold -8.7 ps at FF on `s_axi_awaddr`), electrical (2 pins over the slew limit), levels (no partition run matched to the GDS it holds) |

The top's crossings check passes alone (`signoff run --only crossings`) with
the scan inputs listed. Its levels check found no partition run that judged
the GDS the top holds, and the buffer partition is open on slew in any case.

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

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench `llr_tb` with far-end, host and PCS models |
| `model/` | Murphi models of the retry protocol and the replay pipeline, Python reference model |
| `tests/` | tests of the reference model, the four-state reset check, the scan shift simulation, bad inputs for the project's own checks |
| `checks/` | the project's own checks: flat timing, insertion and skew, hold-buffer and SLVT shares, tap arrival |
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
routed database and routes only what it changes. Each stage is saved under `build/` and is redone only when the
content of its inputs or its settings changes. The top is built on the
partitions' timing views (`make abstracts`). `make signoff` rebuilds every
level to GDS, runs `signoff` on the partitions and then the top, and runs the
project's own checks: flat timing across the levels, insertion delay and skew
over the flat design, hold-buffer and SLVT shares, the tap arrival report at
SS and FF, the scan shift simulation through every chain and the four-state
reset check. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and
SDC of every level; the partitions' Liberty views carry the OCV derates
that `write_timing_model` leaves out. `make gds-picture-LEVEL` draws a
level's merged GDS. `make model` runs the Murphi models, outside CI.

The test command is `make -j 4 -O ci`, which `.ci/run` calls. It runs the reference
model's tests, the four-state reset check with its bad input, each level's
lock, design, bench, coverage and mutant checks, the channel partition
through placement with the floorplan and scan chain checks, the scan shift
simulation of the placed channel and its bad inputs, and early sign-off of
every level. In a clean clone with an empty HOME it passed in 7 min 55 s
on 15 cores at commit 91676c3, beside two flow runs.

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; KLayout with Python for the GDS; Python 3 with pytest; Rumur
and a C compiler for `make model`; xvfb for `make picture-LEVEL`; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- Clock budget. On the final set (top-15 with channel-23 and rxbuf-18)
  insertion is 619.6 ps at SS against 595 and skew 127.7 ps against 100.
  The H-tree takes 272 to 287 ps from the chip pin to a tap against 260 ps,
  and the buffer partition's sinks spread over 98.8 ps (491.9 to 590.7 ps
  from the chip pin) against the channels' 56.2 ps. The channel's root
  carries three pad buffers (about 68 ps), which now put the channels'
  latest sinks at the top of the window; taking them out needs the channel
  rebuilt from its tree stage. The H-tree's nine BUFx12f stages run about
  36 ps each on M6 and M7 at minimum width.
- Flat timing on the final set misses setup by 13.8 ps at SS
  (`host_rx*_ready` into the buffer partition, whose early sinks there
  shorten the path) and hold by up to 9.7 ps at FF (configuration registers
  into the partitions, and AXI address inputs). The partition budget table
  in the integration notes still gives top-13's figures; run top-15 lists
  the new worst groups.
- Buffer partition (rxbuf-18): 36 pins over the 320 ps slew limit at SS
  (45 at FF), the worst a configuration input into slice 0 at 526 ps and
  the inputs of the clock gates' scan enable buffers up to 494 ps. They are
  long nets that the closing stage timed from placement and then routed
  again in full. A second closing pass on that database (rxbuf-19) repaired
  47 other nets and left these, for a reason not yet found. Every other
  check of the level passes.
- Hold cells: 8.73% in the channel (channel-23) and 6.42% in the buffer
  partition (rxbuf-18); 16.77% in the top (top-15), where the closing stage
  took 1,796 of them out. The top's AXI domain keeps its hold to sign-off,
  which misses by 8.7 ps at FF on `s_axi_awaddr`, because the ECO and the
  closing stage read constraints without the clock script's AXI exceptions.
- Input hold at the top: OpenSTA gives an input delay with a reference pin
  no clock reconvergence credit, so 5% OCV on both clock paths falls on every
  input, which the top's ECO answered with 9,875 buffers in top-13 and
  4,624 in top-15.
- `scan_en` is constant in both modes, so its paths to the scan flops and
  clock gates are timed in neither (design review D9).
- The buffer partition's design file still runs plain `nack`, without
  `+release_to_head`, because it is among the inputs of that partition's
  synthesis, which was rebuilding when the skip fix landed; its bench runs
  the same RTL, and the channel and top design files run the option.
- The closing stage's own runs differ from what channel-23 got: its
  database had the nets of 74 leftover routing violations routed again by a
  separate script, which the stage does itself only since commit f265731,
  and its changed nets were timed without wire, which commit 75c43b6
  corrected.
- The scan shift simulation has no delays and two signal states. It checks
  connectivity, order, inversion and the clock gates in shift, not hold or
  lockup timing.
- `make handoff` has run on the set of top-15, which is not signed off,
  and release 1.0 has not been made.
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
