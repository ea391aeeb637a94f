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

![top level with scan and its clock tree, on the partitions' views, run top-4](runs/top-4.png)

The design is **not signed off**. This is the first pass through the whole
flow: the channel partition has been taken from RTL to GDS with scan, its
clock tree and detailed routing, and run through `signoff`; the buffer
partition and the top are on their way through the same stages. The figures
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
| setup at SS, `llr_channel`, routed and extracted | slack 0 or more | not met: -21.4 ps, 39 endpoints (outputs -54.2 ps, 72 endpoints) | sign-off of channel-7, b57912f |
| hold at SS and FF, `llr_channel` | slack 0 or more | not met: -53.7 ps (SS), -75.7 ps (FF), mostly scan inputs | sign-off of channel-7, b57912f |
| setup and hold, `llr_rxbuf` and `llr_top` | slack 0 or more | not routed yet | |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 2.0 ps (SS), 1.2 ps (FF), pin to tap 287 ps (SS), placement parasitics | `checks/tap_arrival.tcl` on top-4, 62bb100 |
| insertion delay | 595 ps or less (714 ps through the divider) | not met on the partition alone: 322 to 415 ps from the channel's clock pin and 541 to 680 ps from the buffer partition's, with about 287 ps of H-tree ahead of them | channel-7, rxbuf-5 views, 8ff3789 |
| skew | 100 ps or less | not met inside the channel alone: 121 ps over its registers and SRAMs, mean arrival 452 ps (SS) from its pin with the sign-off driver; flat figure not run | sign-off of channel-7, b57912f |
| hold buffers | 10% of cell area or less | 9.35% in the channel (4,473 buffers, 326 um2); buffer partition and top not measured | `checks/layout_shares.tcl` on channel-7, b57912f |
| SLVT | 28% of cells or less | 0.90% in the channel | `checks/layout_shares.tcl` on channel-7, b57912f |
| starting utilization | 53% channel, 50% buffer | 53%, 50% (floorplan settings, held by the floorplan check) | `flow/` |
| channels between partitions | 12 um or less | 11.772 um between channels, 10.8 um station channel | top-3 |
| static IR drop | 3% per rail or less (1.0% a partition, 2.0% the top) | 0.80% in the channel | sign-off of channel-7, b57912f |
| power (sustained workload, TT) | none | 61.6 mW a channel, 46.9 mW of it SRAM | sign-off of channel-7, b57912f |
| DRC and LVS | clean | channel clean (LVS traces metal to the cells' pins, the kit has no LVS deck) | sign-off of channel-7, b57912f |
| coverage, lines and branches | 90% each | 100% and 100% at every level (one exclusion in the buffer partition, with its reason) | function checks, b28e42d |
| mutants caught, general and control | survivors get better tests | top 30/30 and 19/20, channel 28/30 and 20/20, buffer 30/30 and 18/20; survivors traced in the verification plan | function checks, b28e42d |
| scan, shift through every chain | every chain passes | pass on the placed databases of all three levels (24 chains at the top) and on the channel's final database (72,934 checks) | `tests/scan/run.sh`, 243935a and channel-7 |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

The channel's GDS of run channel-7 was signed off twice. The first run read
the bench and configuration of the working tree at the time, which were
committed afterwards. The second, at commit 0c4d82a with `--record`, passed
every check but slack, clocks and electrical, which stand in
`signoff/pending` with their figures, and the record check, whose row it had
just written into `runs/signoff.csv`. With that row in place the channel's
verdict is SIGNOFF OPEN, not a pass.

`REPLAY_DEPTH` is 768 beats, inside the specification's range of 256 to
1,024. With whole-frame admission the replay buffer must hold one round trip
of 512 beats and a waiting frame of up to 127 beats, so 512 beats would hold
103-beat frames to 161 Gb/s. The block therefore has six replay macros a
channel and 44 in all. The Block specification derives this.

## RTL freeze

The RTL is frozen at commit d105d96, whose last change gave the buffer
partition's host receive output gate an enable that does not follow the
late `host_rx_ready`. A later RTL change needs a reason from a report, a
review row or a failing test, named in its commit message. Coverage runs in
CI from the freeze on.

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
`floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish`,
`gds`). Each stage is saved under `build/` and is redone only when the
content of its inputs or its settings changes. The top is built on the
partitions' timing views (`make abstracts`). `make signoff` rebuilds every
level to GDS, runs `signoff` on the partitions and then the top, and runs the
project's own checks: flat timing across the levels, insertion delay and skew
over the flat design, hold-buffer and SLVT shares, the tap arrival report at
SS and FF, the scan shift simulation through every chain and the four-state
reset check. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and
SDC of every level. `make model` runs the Murphi models, outside CI.

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the four-state reset check with its bad input, each level's
lock, design, bench, coverage and mutant checks, the channel partition
through placement with the floorplan and scan chain checks, the scan shift
simulation of the placed channel and its bad inputs, and early sign-off of
every level. In a clean clone with an empty HOME it passed in 27 min 48 s on
15 cores at commit d5fd9b9, while flow and sign-off runs shared the machine;
the scan steps and coverage took it past the 20 minutes it aims at.

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; KLayout with Python for the GDS; Python 3 with pytest; Rumur
and a C compiler for `make model`; xvfb for `make picture-LEVEL`; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- The channel misses hold on scan inputs and a few setup and output paths,
  and its clock tree misses the port skew and clock slew bars (sign-off of
  channel-7). The hold repair on the routed database (eco stage) did not
  converge: after it moved the neighbours of 375 hold buffers, 9,124 nets
  lost their wires and the detailed router stood at 308,057 violations.
- The buffer partition's own clock tree is 240 ps slower than a channel's,
  so the block misses insertion (595 ps) and skew (100 ps) across the
  partitions (design review F2, run top-4). The fix changes the plan and is
  not made yet.
- The top stops at its clock tree: hold repair needed more buffers than the
  station channel holds. The buffer partition and the top are therefore not
  routed, have no GDS and no sign-off run, and flat timing, the flat
  insertion and skew check, the hold-buffer share and the hand-off views of
  the whole block have not been run.
- Pin to tap is 287 ps at the slow corner against the plan's 270 ps, with
  658 um of wire where the plan assumed 575 um.
- At the top, the scan outputs of channels 2 and 3 run about 400 um to the
  west pins and miss the func budget of half a period that the top's
  configuration gives the scan ports.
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
