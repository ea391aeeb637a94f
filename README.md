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
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | 0.9 ps (SS), 0.7 ps (FF) on views modelled as routed partitions; not yet on the real views | H-tree trial, 62bb100 |
| insertion delay | 595 ps or less (714 ps through the divider) | not met on the partition alone: 322 to 415 ps from the channel's clock pin and 541 to 680 ps from the buffer partition's, with about 287 ps of H-tree ahead of them | channel-7, rxbuf-5 views, 8ff3789 |
| skew | 100 ps or less | 37 ps (SS) and 25 ps (FF) over the channel's leaves after balancing; flat figure not run | channel-7, b57912f |
| hold buffers | 10% of cell area or less | not measured on a final database yet | |
| SLVT | 28% of cells or less | 0.9% (`llr_channel`, global route) | channel-7 |
| starting utilization | 53% channel, 50% buffer | 53%, 50% (floorplan settings, held by the floorplan check) | `flow/` |
| channels between partitions | 12 um or less | 11.772 um between channels, 10.8 um station channel | top-3 |
| static IR drop | 3% per rail or less | see the channel's sign-off run | |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

`REPLAY_DEPTH` is 768 beats, inside the specification's range of 256 to
1,024. With whole-frame admission the replay buffer must hold one round trip
of 512 beats and a waiting frame of up to 127 beats, so 512 beats would hold
103-beat frames to 161 Gb/s. The block therefore has six replay macros a
channel and 44 in all. The Block specification derives this.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench `llr_tb` with far-end, host and PCS models |
| `model/` | Murphi models of the retry protocol and the replay pipeline, Python reference model |
| `tests/` | tests of the reference model, the four-state reset check, bad inputs for the project's own checks |
| `constraints/` | SDC of each level, functional and shift modes |
| `flow/` | the Tcl flow: `lib/` for shared stages, a folder a level with its setup, floorplan and power grid |
| `designs/` | design descriptions for the sign-off command |
| `signoff/` | sign-off configurations; `*.limits.toml` hold the specification's limits |
| `doc/` | Block specification, Interface specification, Floorplan, protocol models, verification plan, design review, integration notes |
| `runs/` | table and records of the flow runs, layout pictures |

## Building and testing

`make place-llr_channel` (likewise `llr_rxbuf`, then `llr_top`) runs
synthesis, floorplan, power grid and placement, and `make groute-llr_channel`
adds global routing. Each stage is saved under `build/` and is redone only
when the content of its inputs changes. `make model` runs the Murphi models,
outside CI.

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the four-state reset check with its bad input, each level's
lock, design, bench and mutant checks, the channel partition through
placement with the floorplan check and its bad input, and early sign-off of
every level. In a clean clone it passed in 17 min 4 s on 15 cores (commit
99a69fc).

Tools needed: `signoff`, the project's sign-off command, whose SIGNOFF PASS
alone counts as signed off; Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog; Python 3 with pytest; Rumur and a C compiler for `make model`;
xvfb for `make picture-LEVEL`; and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Open items

- Scan chains are not stitched, so the scan outputs are tied low in the RTL,
  and shift-mode hold is not yet seen by the flow.
- No clock tree, hold repair, detailed routing, GDS, IR analysis, DRC or LVS
  has run, and no level has had a full `signoff run`.
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and flat timing
  across the hierarchy are not produced yet.
- Delivery across a core reset of one side is at least once: frames delivered
  but not yet acknowledged come again, with their original sequence numbers.
- Host data that happens to form a well-formed INIT beat (192 fixed pattern
  bits and a check byte) cuts its own frame at the far end and starts link
  initialization there. Random data does so with a probability of about
  2^-228 a beat, but a crafted payload can, and no model covers it.
- Hold is not repaired at any level, and the top's figures rest on the
  partitions' placed views.
- The Murphi models were written at the same time as the RTL, not before it.
  The rules they found (INIT requests always applied, pending ACK and NACK
  cancelled, a silent receiver during link initialization, the descriptor
  write bypass) were then put into the specification and the RTL.
