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

![top level after global routing, on the views of runs channel-11 and rxbuf-8, run top-7](runs/top-7.png)

The design is **not signed off**. This is the first pass through the whole
flow. Both partitions and the top have been taken from RTL to GDS with
scan, their clock trees and detailed routing, and both partitions have been
run through `signoff`; the top's sign-off and flat timing have not been run. The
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
| setup at SS, `llr_channel`, routed and extracted | slack 0 or more | not met: -42.4 ps, 97 endpoints, SRAM write data (outputs -34.2 ps, 60 endpoints) | sign-off of channel-12 (flow f4e8892), recorded |
| hold at SS and FF, `llr_channel` | slack 0 or more | not met: -31.2 ps (FF), 56 endpoints, scan inputs; -16.6 ps (SS), 2 endpoints | sign-off of channel-12 |
| setup and hold, `llr_rxbuf`, routed and extracted | slack 0 or more | not met: setup -208.4 ps, 1,454 endpoints (host receive ready into the load selects), outputs -107.1 ps; hold -189.4 ps (FF), 2,032 endpoints, and -164.5 ps (SS) | sign-off of rxbuf-8, recorded |
| setup and hold, `llr_top` | slack 0 or more | not met in the flow's final report (partitions as views): setup -64.2 ps, hold -246.7 ps (SS) and -269.0 ps (FF); routed without violations, GDS written, sign-off not run | top-7 |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 2.0 ps (SS), 1.2 ps (FF), pin to tap 287 ps (SS), placement parasitics | `checks/tap_arrival.tcl` on top-4, 62bb100 |
| insertion delay | 595 ps or less (714 ps through the divider) | not met on the partitions alone: the buffer partition's sinks lie 382.5 to 507.8 ps from its clock pin and the channel's are padded to the same mean, with about 287 ps of H-tree ahead of them; flat figure not run | rxbuf-8 and channel-12 tree stages |
| skew | 100 ps or less | not measured flat. The channel's root is padded to the buffer partition's mean sink latency, 477.4 ps at SS by the tree stage's estimate (run channel-12; run channel-11 came out 77 ps late), but the buffer partition's routed tree puts port registers up to 256 ps from its mean | channel-12 and rxbuf-8 |
| hold buffers | 10% of cell area or less | 9.25% in the channel (4,575 buffers); not met in the buffer partition, 12.24% (18,926 buffers); top not measured | `checks/layout_shares.tcl` on channel-12 and rxbuf-8 |
| SLVT | 28% of cells or less | 4.35% in the channel, 5.98% in the buffer partition | `checks/layout_shares.tcl` on channel-12 and rxbuf-8 |
| starting utilization | 53% channel, 50% buffer | 53%, 50% (floorplan settings, held by the floorplan check) | `flow/` |
| channels between partitions | 12 um or less | 11.772 um between channels, 10.8 um station channel | top-3 |
| static IR drop | 3% per rail or less (1.0% a partition, 2.0% the top) | within the partition's share in the channel (sign-off ir passes); 1.0036% on VDD in the buffer partition, just over its 1.0% share | sign-offs of channel-11 (9d7db13) and rxbuf-8 |
| power (sustained workload, TT) | none | 63.1 mW a channel | sign-off of channel-12 |
| DRC and LVS | clean | clean in both partitions (LVS traces metal to the cells' pins, the kit has no LVS deck); the buffer partition's router left one M4 short, which sign-off's routing check counts | sign-offs of channel-11 (9d7db13) and rxbuf-8 |
| coverage, lines and branches | 90% each | 100% and 100% at every level (one exclusion in the buffer partition, with its reason) | function checks, b28e42d |
| mutants caught, general and control | survivors get better tests | top 30/30 and 19/20, channel 28/30 and 20/20, buffer 30/30 and 18/20; survivors traced in the verification plan | function checks, b28e42d |
| scan, shift through every chain | every chain passes | pass on the placed databases of all three levels (24 chains at the top) and on the channel's final database of channel-12 (72,934 checks, chains in clock arrival order); the buffer partition's final database of rxbuf-8 does not compile, since its netlist drives the input `scan_en` from its port buffer (placement fixed since 0e9a9b6) | `tests/scan/run.sh` on channel-12 and rxbuf-8 |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

The channel's GDS was signed off twice with `--record`. Run channel-11
passed 23 checks and failed structure, because the scripted port buffer of
`scan_en` left the port's name on its inner net. Run channel-12, built
from synthesis with the flow at commit f4e8892, which fixes that, passed
the same 23 checks and structure too, apart from the stale pending row of
that fault, which was then removed. Its slack, clocks and electrical stand
in `signoff/pending` with their figures. Its verdict was SIGNOFF FAIL on
that stale row alone; with the row gone every remaining miss is pending,
which would make it SIGNOFF OPEN, not a pass, but the run was not repeated. The figures in
`runs/signoff.csv` are those of run channel-12.

The buffer partition's GDS of run rxbuf-8 was signed off with `--record`
too. It passed 21 checks and failed structure (the same port buffer fault),
routing (one short), IR drop (1.0036% against 1.0%), slack, clocks and
electrical, all of which stand in `signoff/pending` with their figures.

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
every level. In a clean clone with an empty HOME it passed in 31 min 29 s
on 15 cores at commit f696a1f, while flow runs shared the machine, past the
20 minutes it aims at.

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; KLayout with Python for the GDS; Python 3 with pytest; Rumur
and a C compiler for `make model`; xvfb for `make picture-LEVEL`; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- The channel misses setup on SRAM write data (-42.4 ps), on outputs
  (-34.2 ps) and hold on 56 scan inputs (-31.2 ps at FF), 86 clock pins
  behind the cloned gates exceed the clock slew bar, and 17 gate enables
  the slew bar (sign-off of channel-12). The stages after the tree repair
  setup only, and the hold repair on the routed database (eco stage) stops
  in the detailed router with broken guides, so hold misses that routing
  adds stay.
- The buffer partition of run rxbuf-8 was placed before the port buffer
  fix: its netlist drives the input `scan_en` from its buffer, which fails
  sign-off's structure check and the shift simulation's compile. A rebuild
  from the committed flow has the fix, as run channel-12 shows for the
  channel.
- The top was built on the views of run channel-11, not channel-12.
- The buffer partition misses setup from `host_rx*_ready` to the 256 load
  selects of each slice's host receive register, and hold on its inputs,
  whose registers are clocked later than the mean arrival that the input
  budget counts from (run rxbuf-8).
- The partitions' trees are slower than the plan's 270 ps from tap to sink
  (the buffer partition's mean 477 ps, the channel's own about 370 ps), so
  the block misses insertion (595 ps) whatever the H-tree does. The
  channel's root padding aimed at 536 ps and overshot the buffer
  partition's mean by 77 ps (run channel-11); the next channel run aims at
  477 ps.
- The top (run top-7) is routed without violations and has a GDS, but it
  has not been through `signoff`, and flat timing, the flat insertion and
  skew check and the hand-off views of the whole block have not been run.
  Its hold misses (-269 ps at FF in the flow's report) and the PCS
  inputs' setup come from the channel of run channel-11, which is clocked
  late, and from hold buffers legalized far from their nets.
- The flow at the head of the repository (channel padded to 477 ps, SRAM
  leaves balanced 60 ps ahead, scan enable repaired after the gate clones)
  has been run on the channel through global routing (run channel-12,
  setup -9.2 ps, no overflow), not yet to sign-off.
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
