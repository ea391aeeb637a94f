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

![merged GDS of run top-16: the top with four channel partitions (below) and the buffer partition (above), SRAM macros in gold, M4 in green, M5 in blue, power straps in red](runs/top-16.png)

The design is **not signed off**, and release 1.0 has not been made. The
channel partition is: run channel-24, built from synthesis in a fresh clone,
gives SIGNOFF PASS with hold buffers at 8.61% of its cell area. The buffer
partition of run rxbuf-20 misses setup by 6.4 ps, on a reset path from one
register into which synthesis had merged the four slices' reset stages, and
has 7 pins over the slew limit; its sign-off verdict is SIGNOFF FAIL.
Commits abd7cf1 and 83a9ba6 answer both, and their run (rxbuf-21) was not
finished. The top of run top-16 is built on those two partitions' views,
which now carry the OCV derates that the timing model writer leaves out.
Across the three levels (top-16, channel-24, rxbuf-20) flat hold passes at
SS and FF in both modes, and insertion (585.2 ps) and skew (99.4 ps) pass;
flat setup misses by 18.8 ps on the host receive ready inputs and by 6.6 ps
on PCS receive data inputs. The figures
below say which run gave them, and every target without a figure is open.

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. They rest on typical-only SRAM views, so they
are estimates. Runs are described in `runs/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput per channel, sustained run | 200 Gb/s | 200.06 Gb/s (slowest channel) | bench `workload` in CI, c24976d |
| NACK at PCS receive to first replayed beat, idle transmitter | 10 cycles or fewer | 8 (worst of 28 phases) | bench `nack` in CI, c24976d |
| XOFF crossing to first PFC beat, idle link | 12 cycles or fewer | 11 (worst of 28 phases) | bench `xoff` in CI, c24976d |
| setup at SS, `llr_channel`, routed and extracted | slack 0 or more | +10.0 ps; SIGNOFF PASS, 29 checks | sign-off of channel-24 (fresh clone, flow 91676c3) |
| hold at SS and FF, `llr_channel` | slack 0 or more | +27.1 ps (SS), +8.5 ps (FF), both modes, with routing, DRC and LVS clean | sign-off of channel-24 |
| setup and hold, `llr_rxbuf`, routed and extracted | slack 0 or more | setup not met: -6.4 ps at SS (2 endpoints, a merged reset register, answered by abd7cf1); hold +10.6 ps (SS) and +5.8 ps (FF), both modes; clocks, routing, DRC and LVS pass | sign-off of rxbuf-20 (6ee68b5), recorded |
| setup and hold, `llr_top` | slack 0 or more | setup not met: -11.6 ps at SS (4 endpoints, `host_rx0_ready` through two HB hold cells); hold met at SS, TT and FF in both modes, the AXI domain's included; partitions as their derated views | sign-off of top-16 (6ee68b5) |
| flat timing, every level's netlist and parasitics | slack 0 or more | setup not met: -18.8 ps (SS, func, 34 endpoints, `host_rx*_ready` into the buffer partition, and `pcs_rx*_data` into the channels at -6.6 ps); hold met: +7.5 ps (FF) and +22.2 ps (SS) in both modes; every driver annotated | `checks/flat_timing.tcl` on the sign-off outputs of top-16, channel-24 and rxbuf-20 |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 9.9 ps (SS), 8.4 ps (FF) on the routed top with extraction; pin to tap 269.5 to 279.4 ps (SS) against a budget of 260 ps; top registers' mean -0.3 ps (SS) and -7.7 ps (FF) from the partitions' | `checks/tap_arrival.tcl` on the final top of top-16, with the partition views the flow wrote for it |
| insertion delay | 595 ps or less (714 ps through the divider) | 585.2 ps (SS) at a buffer partition register (619.6 ps in top-15); 411.0 ps at FF; 581.3 ps through the divider | `checks/clock_tree.tcl` on the sign-off outputs of top-16, channel-24 and rxbuf-20 |
| skew | 100 ps or less | 99.4 ps at SS (127.7 ps in top-15), 54.0 ps at FF. Sinks from the chip pin at SS: channels 525.2 to 583.5 ps, buffer partition 485.8 to 585.2 ps, the top's own 530.0 to 564.6 ps | same runs |
| hold buffers | 10% of cell area or less | 8.61% in the channel (channel-24, 4,002 cells), 6.42% in the buffer partition (rxbuf-18, 9,712 cells); not met in the top: 12.33% (top-16, 4,440 cells, mostly HB4xp67; 16.77% in top-15) | `checks/layout_shares.tcl` on channel-24, rxbuf-18 and top-16 |
| SLVT | 28% of cells or less | 2.02% in the channel (channel-24), 2.08% in the buffer partition (rxbuf-18), 2.47% in the top (top-16) | `checks/layout_shares.tcl` on channel-24, rxbuf-18 and top-16 |
| starting utilization | 53% channel, 50% buffer | 53%, 50% (floorplan settings, held by the floorplan check) | `flow/` |
| channels between partitions | 12 um or less | 11.772 um between channels, 11.88 um station channel | floorplans of top-10 to top-13 |
| static IR drop | 3% per rail or less (1.0% a partition, 2.0% the top) | within each level's share: the channel 0.55% (channel-24), the buffer partition 0.67% (rxbuf-20), the top 1.01% (7.1 mV, top-16) | sign-offs of channel-24, rxbuf-20 and top-16 |
| power (sustained workload, TT) | none | 61.1 mW a channel (channel-24), 153.4 mW in the buffer partition (rxbuf-20, 116.5 mW of it in the SRAM views); 17.5 mW in the top's own cells (top-16), with the partitions only as far as their views state | sign-offs of channel-24, rxbuf-20 and top-16 |
| DRC and LVS | clean | clean in the channel (channel-24), the buffer partition (rxbuf-20) and the top (top-16, DRC on 375 of 1,872 windows). LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-offs of channel-24, rxbuf-20 and top-16 |
| coverage, lines and branches | 90% each | 100% and 100% at every level (one exclusion in the buffer partition, with its reason) | function checks, 6ebdf7b (CI) |
| mutants caught, general and control | survivors get better tests | top 30/30 and 20/20, channel 28/30 and 20/20 (both survivors shown equivalent), buffer 30/30 and 18/20 (94 and 110 shown unobservable); survivors traced in the verification plan | channel-23 sign-off (3aff6b4); function checks at f89ccfb (top) and f93e255 (buffer) |
| scan, shift through every chain | every chain passes | pass on the channel of channel-24 (4 chains, 73,478 checks), the buffer partition of rxbuf-20 (4 chains, 271,547 checks) and the top of top-16 with both partitions (24 chains, 216,506 checks); chains in clock arrival order | `tests/scan/run.sh` on the final databases of channel-24, rxbuf-20 and top-16 |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

## Sign-off status

The buffer partition's and the top's last full `signoff run` with
`--record` are in `runs/signoff.csv`; the channel's rows there are
channel-23's, because channel-24 was signed off before `make signoff`
recorded its runs, and its figures lie within the record check's 2% of
them. Every miss stands in `signoff/pending` with its figure.

| level | run | verdict | passed | open |
| --- | --- | --- | --- | --- |
| `llr_channel` | channel-24 | SIGNOFF PASS | 29, every check that applies | none |
| `llr_rxbuf` | rxbuf-20 | SIGNOFF FAIL on slack (setup -6.4 ps) | 26, clocks, routing, DRC and LVS among them | electrical (7 pins over the slew limit at SS) |
| `llr_top` | top-16 | SIGNOFF FAIL on clocks (2 clock pins 0.1 ps over 60 ps at TT) | 25, hold, IR, DRC, LVS and routing among them | slack (setup -11.6 ps on `host_rx0_ready`), electrical (2 pins over the slew limit), levels |

The top's levels check finds no run of either partition that judged the
GDS the top holds, because top-16 was built in a folder of its own and
rxbuf-20 is not signed off.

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
on 15 cores at commit 91676c3, and in 9 min 44 s at commit 7fbc1d4, each
time beside flow runs.

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; KLayout with Python for the GDS; Python 3 with pytest; Rumur
and a C compiler for `make model`; xvfb for `make picture-LEVEL`; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- Buffer partition (rxbuf-20): setup -6.4 ps at SS from `u_slice0.reset_n`
  into slice 3, because synthesis had merged the four slices' reset stages
  into one register (commit abd7cf1 keeps one a slice), and 7 pins over the
  320 ps slew limit, the worst a hold buffer's 103 um net to a
  configuration register at 502.5 ps, which the closing stage's repair left
  (commit 83a9ba6 buffers data nets over 100 um). Run rxbuf-21, which has
  both, stopped its repair at global routing at -104.3 ps where rxbuf-20's
  reached 0.0 ps, and its first closing pass met setup on its estimates and
  ended at -224.0 ps once every wire was routed again. Commit 3d18b42 has
  the stage route only the nets it changes, but on rxbuf-21's database the
  router stopped on a pin without access (DRT-1231) although pin access was
  found again first, and the stage fell back to routing every wire; that
  run was not finished.
- Setup on `host_rx*_ready` into the buffer partition: -11.6 ps at the
  top's sign-off and -18.8 ps flat. The derated views now show the input's
  narrow window, and the top's hold ECO fills it with HB4xp67 cells, which
  take about 105 ps each at SS against about 34 ps at FF. The top's budget
  of 455 ps outside and the partition's 503 ps leave the hop between them
  about 48 ps.
- Hold cells: 12.33% of the top's cell area (top-16, with HB cells), 8.61%
  in the channel (channel-24) and 6.42% in the buffer partition (rxbuf-18).
  Most of the top's are on input ports, where an input delay against a
  reference pin gets no clock reconvergence credit, so 5% OCV on both clock
  paths falls on every input.
- Clock budget. Insertion (585.2 ps) and skew (99.4 ps) pass on the set of
  top-16 with 10 ps and 0.6 ps to spare. The skew is the buffer
  partition's own spread (485.8 to 585.2 ps from the chip pin), and the
  H-tree takes 269.5 to 279.4 ps from the chip pin to a tap against 260 ps.
- The top: 2 pins over the slew limit (346.8 ps on a 137 um net from a
  north port register into channel 3), and its levels check, since top-16
  was built in a folder of its own on the first closing pass of rxbuf-20.
- Release 1.0 and a clean-checkout `make signoff` of all three levels have
  not been made. Channel-24 and rxbuf-20 were built from synthesis in a
  fresh clone; the top was not built there. The integration notes' budget
  table still gives top-13's figures, and `make handoff` last ran on the
  set of top-15.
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
