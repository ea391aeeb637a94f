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

![top level placed on the partitions' views, run top-3](runs/top-3.png)

The design is **not signed off**. Every level has been synthesized and placed
with the real clock. Scan stitching, clock trees, routing, GDS and the full
sign-off runs of each level are the next work. Every target below that has no
measured figure is open.

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, after placement with ideal clocks and
parasitics estimated from placement, so they are estimates. They rest on
typical-only SRAM views as well. Runs are described in `runs/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput per channel, sustained run | 200 Gb/s | 200.06 Gb/s (slowest channel) | bench `workload` in CI, c24976d |
| NACK at PCS receive to first replayed beat, idle transmitter | 10 cycles or fewer | 8 (worst of 28 phases) | bench `nack` in CI, c24976d |
| XOFF crossing to first PFC beat, idle link | 12 cycles or fewer | 11 (worst of 28 phases) | bench `xoff` in CI, c24976d |
| setup at SS, `llr_channel` | slack 0 or more | +33.8 ps placed; +1.2 ps after global routing and repair | channel-5, 5899625 |
| setup at SS, `llr_rxbuf` | slack 0 or more | +10.5 ps placed | rxbuf-4, 5899625 |
| setup at SS, `llr_top` (partitions as views) | slack 0 or more | +45.0 ps placed | top-3, 5899625 |
| hold at SS and FF | slack 0 or more | not met: -19.9 ps and -15.6 ps before hold repair, which follows the clock tree | rxbuf-4, 5899625 |
| clock uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| H-tree on M6 and M7, tap arrival spread | 15 ps or less | not built | |
| insertion delay | 595 ps or less (714 ps through the divider) | not built | |
| skew | 100 ps or less | not built | |
| hold buffers | 10% of cell area or less | not built | |
| SLVT | 28% of cells or less | 0.5% (`llr_channel`), 0.0% (`llr_rxbuf`), 0.0% (`llr_top`) | channel-5, rxbuf-4, top-3 |
| starting utilization | 53% channel, 50% buffer | 53.2%, 50.1% | channel-4, rxbuf-4 |
| channels between partitions | 12 um or less | 11.772 um between channels, 10.8 um station channel | top-3 |
| static IR drop | 3% per rail or less | not run | |
| cells | about 116,000 | 130,386 after synthesis: 4 x 16,777, 47,555, 15,723 | synthesis, 5899625 |
| SRAM macros | 36 | 44 | `REPLAY_DEPTH` 768 |

The placement runs used the tree of commit 5899625 with the flow changes that
were then committed as c7d289f. The RTL changed after them only in the AXI
response valids and the removal of simulation assertions.

`REPLAY_DEPTH` is 768 beats, inside the specification's range of 256 to
1,024. With whole-frame admission the replay buffer must hold one round trip
of 512 beats and a waiting frame of up to 127 beats, so 512 beats would hold
103-beat frames to 161 Gb/s. The block therefore has six replay macros a
channel and 44 in all. The Block specification derives this.

In the CI run of commit c24976d the bench's mutant check caught 27 of 30
general and 20 of 20 control mutants on `llr_channel`, 30 and 17 on
`llr_rxbuf`, and 29 and 17 on `llr_top`. The survivors left in the partitions
were traced and change nothing seen at the ports; those of the top have not
been traced yet. The sign-off command's gate simulation of the synthesized
netlists of `llr_channel` and `llr_rxbuf` passes all twelve runs from three
random starts and from all ones (commit 99a69fc). The four-state reset check
(Icarus) finds no control output unknown after reset. RTL coverage
at the top passed the 90% bars of lines and branches (commit c8b30f4).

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
