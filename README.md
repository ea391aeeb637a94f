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

![top level after the ECO's routing, on the views of runs channel-16 and rxbuf-12, run top-13](runs/top-13.png)

The design is **not signed off**. The channel partition is: run channel-23
(RTL of commit f89ccfb) gives SIGNOFF PASS, with hold buffers at 8.73% of
its cell area. The buffer partition of run rxbuf-17 is routed with its new
host output and the closing stage, but misses setup by 159.7 ps on the
flow's extraction and has not been signed off. The top has not been rebuilt
on the new partitions, so the top's sign-off, flat timing and the flat
insertion and skew check rest on top-13, channel-16 and rxbuf-12. The
figures below say which run gave them, and every target without a figure is
open.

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
| setup and hold, `llr_rxbuf`, routed and extracted | slack 0 or more | not met: setup -159.7 ps at SS (30 endpoints, configuration inputs through hold chains on long wires, then about -30 ps from `slots_valid` and `rows_issued`); hold +5.9 ps (FF), on the flow's extraction, not signed off. Last sign-off: rxbuf-12, setup -151.2 ps and hold -185.1 ps | run rxbuf-17 (RTL 125c03d, closing stage 461ac3b); sign-off of rxbuf-12 (69ecb88), recorded |
| setup and hold, `llr_top` | slack 0 or more | not met: setup -127.7 ps (SS, 24 endpoints, scan inputs into channel 3) and outputs -127.6 ps (channel 3's scan outputs); hold -6.0 ps (SS, 1 endpoint) and -30.5 ps (FF, 6 endpoints, AXI inputs) after the hold ECO; partitions as views | sign-off of top-13 (1bed1b9), recorded |
| flat timing, every level's netlist and parasitics | slack 0 or more | not met: setup -213.0 ps (SS); hold -204.4 ps (SS) and -215.5 ps (FF) in func, -131.8 ps (FF) in shift, nearly all into the buffer partition's late-clocked host receive registers; every driver annotated | `checks/flat_timing.tcl` on the sign-off outputs of top-13, channel-16 and rxbuf-12 |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 8.8 ps (SS), 5.5 ps (FF), pin to tap 284 to 293 ps (SS); top registers' mean -0.3 ps (SS) and -11.8 ps (FF) from the partitions', placement parasitics | `checks/tap_arrival.tcl` on the tree stage of top-13 |
| insertion delay | 595 ps or less (714 ps through the divider) | not met: 1,065.4 ps (SS) at a host receive register of the buffer partition, whose routed sinks spread over 337 ps; 748.4 ps through the divider | `checks/clock_tree.tcl` on the sign-off outputs of top-13, channel-16 and rxbuf-12 |
| skew | 100 ps or less | not met: 337.4 ps (SS), 297.2 ps (FF); the channels' sinks spread over 127.5 ps (SS), the buffer partition's over 337.4 ps, the top's own over 53.8 ps. With the upper trees by region the channel's routed sinks spread over 49.6 ps (282.3 to 331.9 ps from its pin at SS) and the buffer partition's over 77.2 ps on global-route parasitics (275.4 to 352.7 ps) | same run; runs channel-20 and rxbuf-16 (`flow/lib/clock_regions.tcl`) |
| hold buffers | 10% of cell area or less | 8.73% in the channel (channel-23, 4,059 cells), 5.73% in the buffer partition (rxbuf-17, 8,590 cells); not met in the top: 19.66% (top-13, 9,875 buffers from its ECO) | `checks/layout_shares.tcl` on channel-23, rxbuf-17 and top-13 |
| SLVT | 28% of cells or less | 2.10% in the channel (channel-23), 2.16% in the buffer partition (rxbuf-17), 2.48% in the top (top-13) | `checks/layout_shares.tcl` on channel-23, rxbuf-17 and top-13 |
| starting utilization | 53% channel, 50% buffer | 53%, 50% (floorplan settings, held by the floorplan check) | `flow/` |
| channels between partitions | 12 um or less | 11.772 um between channels, 11.88 um station channel | floorplans of top-10 to top-13 |
| static IR drop | 3% per rail or less (1.0% a partition, 2.0% the top) | within the partition's share in the channel (channel-16) and the buffer partition (rxbuf-12); the top's VDD 0.95% and VSS 0.82% (6.7 and 5.8 mV), after the grid fix that joins the north port strip's bottom rail to its M5 straps (top-11 had read 885% on VSS there) | sign-offs of channel-16, rxbuf-12 and top-13 |
| power (sustained workload, TT) | none | 61.1 mW a channel (channel-23); 19.2 mW in the top's own cells, with the partitions only as far as their views state | sign-offs of channel-23 and top-13 |
| DRC and LVS | clean | clean at every level: the channel (channel-23, and channel-12 to channel-21), the buffer partition (rxbuf-12) and the top (top-11 and top-13, whose grid via stacks failed DRC in top-7). Channel-22's second routing round broke routing and LVS (5 wires missing from the GDS). LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-offs of channel-23, rxbuf-12, top-11 and top-13 |
| coverage, lines and branches | 90% each | 100% and 100% at every level (one exclusion in the buffer partition, with its reason) | function checks, 6ebdf7b (CI) |
| mutants caught, general and control | survivors get better tests | top 30/30 and 20/20, channel 28/30 and 20/20 (both survivors shown equivalent), buffer 30/30 and 18/20 (94 and 110 shown unobservable); survivors traced in the verification plan | channel-23 sign-off (3aff6b4); function checks at f89ccfb (top) and f93e255 (buffer) |
| scan, shift through every chain | every chain passes | pass on the channel of channel-23 (4 chains, 73,478 checks) and the buffer partition of rxbuf-17 (4 chains, 271,547 checks); the top last on top-13 (24 chains, 180,632 checks); chains in clock arrival order | `tests/scan/run.sh` on channel-23, rxbuf-17 and top-13 |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

## Sign-off status

Each level's last full `signoff run` with `--record` is in
`runs/signoff.csv`, and every miss stands in `signoff/pending` with its
figure.

| level | run | verdict | passed | open |
| --- | --- | --- | --- | --- |
| `llr_channel` | channel-23 | SIGNOFF PASS | 28, every check that applies | none |
| `llr_rxbuf` | rxbuf-12 | SIGNOFF FAIL on three stale pending rows, since removed | 24, DRC and LVS among them | slack (setup and hold, no hold ECO), clocks, electrical |
| `llr_top` | top-13 | SIGNOFF FAIL on two stale pending rows (clocks, IR), since removed | 24, DRC and LVS among them, and now clocks and IR | slack (setup on channel 3's scan ports, hold misses on up to 6 endpoints a corner, at most -30.5 ps), electrical, levels |

Run rxbuf-17 is routed with 0 violations and has views, but misses setup by
159.7 ps on the flow's extraction and has not been signed off. The top has
not yet been built on the new partitions' views.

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
database: it steps up clock gates and buffers whose leaves are over the
clock slew limit, meets setup by threshold voltage swaps that keep the
wires, takes out hold buffers that their slack no longer needs, repairs the
last hold misses and routes only the nets that changed. The buffer partition
skips `eco`. Each stage is saved under `build/` and is redone only when the
content of its inputs or its settings changes. The top is built on the
partitions' timing views (`make abstracts`). `make signoff` rebuilds every
level to GDS, runs `signoff` on the partitions and then the top, and runs the
project's own checks: flat timing across the levels, insertion delay and skew
over the flat design, hold-buffer and SLVT shares, the tap arrival report at
SS and FF, the scan shift simulation through every chain and the four-state
reset check. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and
SDC of every level. `make model` runs the Murphi models, outside CI.

The test command is `make -j 4 -O ci`, which `.ci/run` calls. It runs the reference
model's tests, the four-state reset check with its bad input, each level's
lock, design, bench, coverage and mutant checks, the channel partition
through placement with the floorplan and scan chain checks, the scan shift
simulation of the placed channel and its bad inputs, and early sign-off of
every level. In a clean clone with an empty HOME it passed in 19 min 24 s
(1,164 s) on 15 cores at commit 6ebdf7b, niced beside two flow runs.

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; KLayout with Python for the GDS; Python 3 with pytest; Rumur
and a C compiler for `make model`; xvfb for `make picture-LEVEL`; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- Clock budget. With the upper trees by region the partitions' sinks lie
  282 to 332 ps (channel-20, routed) and 238 to 335 ps (rxbuf-17, routed)
  after their pins at SS, against 240 to 330 ps, and the H-tree takes about
  285 ps from the chip pin to a tap against 260 ps, so flat insertion would
  still be about 620 to 640 ps against 595. The channel's root carries
  three pad buffers (about 68 ps) to meet the buffer partition's mean, so a
  faster buffer partition tree would shorten both; the H-tree's nine
  BUFx12f stages run about 36 ps each on M6 and M7 at minimum width.
- The top has not been rebuilt on the new partitions, so flat timing, the
  flat clock check, the top's levels and `make handoff` still rest on
  top-13, channel-16 and rxbuf-12. The next top is to be built on the views
  of channel-23 and of a signed-off buffer partition.
- Buffer partition (rxbuf-17, not signed off): setup -159.7 ps at SS on
  configuration inputs into slice 0 through chains of hold buffers that the
  closing stage's recovery and repair left on long wires, and about -30 ps
  from `slots_valid` and `rows_issued` on wires the full reroute lengthened;
  247 pins over the slew limit once routed. The closing stage meets setup
  only by threshold voltage swaps before routing, so a setup repair after
  routing, and recovery that leaves input chains alone, are the next steps.
- Hold cells: 8.73% in the channel (channel-23) and 5.73% in the buffer
  partition (rxbuf-17) since the closing stage takes out hold buffers that
  extraction shows as unneeded; 19.66% in the top (top-13), which has not
  run that stage.
- Input hold at the top: OpenSTA gives an input delay with a reference pin
  no clock reconvergence credit, so 5% OCV on both clock paths falls on every
  input, which the top's ECO answered with 9,875 buffers (top-13).
- `scan_en` is constant in both modes, so its paths to the scan flops and
  clock gates are timed in neither (design review D9).
- The four-state check fails on the final netlists: the last register of
  each chain, which drives `scan_out`, has no reset.
- The buffer partition's design file still runs plain `nack`, without
  `+release_to_head`, because it is among the inputs of that partition's
  synthesis, which was rebuilding when the skip fix landed; its bench runs
  the same RTL, and the channel and top design files run the option.
- The closing stage's own runs differ from what channel-23 got: its
  database had the nets of 74 leftover routing violations routed again by a
  separate script, which the stage does itself only since commit f265731.
- The scan shift simulation has no delays and two signal states. It checks
  connectivity, order, inversion and the clock gates in shift, not hold or
  lockup timing.
- `make handoff` has not been run on a signed-off set.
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
