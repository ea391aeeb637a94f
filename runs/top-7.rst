Top run 7: first global routing of the top
===========================================

Run 7 took ``llr_top`` from the placement of run 6 on 6 threads, on the
views of runs channel-11 (final) and rxbuf-8 (tree stage), with the AXI
domain left out of the two-corner hold repair (commit 9f518c8 and the
settings after it). Its tree stage ran twice. With the legalization
after hold repair free to move cells 150 um across and 30 um up, 3 of
3,004 hold buffers found no legal site::

    [INFO RSZ-0046] Found 1429 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3004 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 3 instances:

With the whole core allowed (commit 34926ac), the stage passed, at -283.8
ps of setup (SS) and +25.4 ps (SS) and +20.0 ps (FF) of hold, and
global routing then found no overflow after 50 extra passes (M7 8.0% and
M6 5.4% used, M2 to M5 10 to 17%). On its parasitics, though, setup read
-707.5 ps at SS before repair, worst on the PCS inputs into the channels'
pins::

    slow setup_wns_ps -707.5   slow hold_wns_ps -364.9   fast hold_wns_ps -334.1
    0* | ... | -685.153 | -74793.6 | -40338.6 | 320 | u_channel3/pcs_rx_data[...]

The PCS inputs lead straight from the south edge to the channels' pins,
where no row lies, so their hold buffers were legalized far from the net,
and the detours cost the input budget of 410 ps. Their hold misses come
from the channel of run channel-11, whose root padding put its sinks 77 ps
after the buffer partition's and so after the top's mean arrival. A
channel padded to the buffer partition's mean (run channel-12) should
remove most of them, and the legalization limit then goes back.

The repair at global routing ended at -299.2 ps of setup (SS) and
-364.9 ps (SS) and -331.5 ps (FF) of hold, without overflow. Detailed
routing was started on that database so that the first pass reaches GDS,
with ``make -o`` holding the placement and tree stages' stamps, whose
inputs had changed since. The placement change (no buffer on supply ports)
does not touch the top. The tree stage change does in one point: the head
flow also repairs the scan enable net after the tree, which this run's
tree stage did not, so a rebuild from the committed files gives a
different top. Detailed routing ended without violations after 1 h 13
min (8,535 after its first pass), and the finish and GDS stages followed,
with the partitions' GDS merged in. On the flow's extraction, with the
partitions as their views, the final top reads -64.2 ps of setup (SS,
TNS -139.9 ps) and -246.7 ps (SS) and -269.0 ps (FF) of hold, at 150,057
um2 (87% of the core, partitions included). Neither sign-off nor flat
timing was run on it in the session that built it. That final report had no
wires, as explained in run rxbuf-8's record.

Flat timing and the flat clock check
------------------------------------

The project's flat checks ran on the sign-off outputs of this top and of
runs channel-11 and rxbuf-8 (``make flat-timing check-clock-tree`` with
``CHECK_SIGNOFF`` on those outputs, 2 threads a session). Every session
failed. 132 drivers were only partly annotated, the H-tree's among them,
whose nets shared their buffers' names in this netlist (fixed for the next
top in commit 0752e06), so the top's own tree is read short here::

    flat func SS setup wns   -373.3 ps  tns  -219202.2 ps  violating endpoints 2405
    flat func SS hold  wns   -164.5 ps  tns    -7597.9 ps  violating endpoints 207
    flat func FF hold  wns   -210.0 ps  tns  -170023.7 ps  violating endpoints 4242
    flat shift SS hold wns   -164.5 ps  violating endpoints 62
    flat shift FF hold wns   -185.6 ps  violating endpoints 1471

    place        clock         sinks      min      max     mean   spread   (SS)
    top          core_clk       3566    413.4    538.3    487.0    124.9
    u_channel0   core_clk       4293    632.6    745.0    704.0    112.4
    u_rxbuf      core_clk      12753    534.1    858.5    619.0    324.4
    insertion core_clk 858.5 ps at u_rxbuf/u_slice1.write_slot$_SDFFE_PN0P_/CLK, limit 595 ps
    skew core_clk 445.1 ps, limit 100 ps

The worst setup paths are PCS inputs into channel 3 and ``host_rx2_ready``
into the buffer partition's load selects. The latest clock pin is the
buffer partition's wide leaf of run rxbuf-8, and the channel's sinks lie
85 ps after the buffer partition's mean, because the channel's root was
padded on an estimate that had no wires.


Sign-off
--------

``signoff run signoff/llr_top.toml --record`` ran on this top's GDS, with
the partitions of runs channel-11 and rxbuf-8, and took 2 h 16 min, most
of it in DRC. LVS passed (7 of 7), and so did placement, routing, grid,
macros, design, bench, coverage, mutants, sdc, constrained and exceptions.
It failed::

    rtl, structure, crossings, equiv, gatesim, power, ir
        yosys: Cannot add cell `\axi_port' because a signal with the same name was already created
    drc       M6.W.2 (max. vertical width of M6, 640 nm) 1,218; V6.S.1-2-3 (V6 spacing, 45 nm) 76,259
    parasitics  2,268 of 25,935 loaded nets with no or partial parasitics (port_buffer_host_tx1_data[254]_net, ...)
    slack     setup -277.5 ps (SS, pcs_rx3_data[246] into u_channel3); hold -121.1 ps (SS),
              -78.5 ps (FF), 755 to 848 endpoints, retry counters into s_axi_rdata; output hold
              -15.3 ps on s_axi_arvalid to s_axi_arready
    clocks    port registers 67.2 ps from the mean (limit 45.7 ps), 107 of 1,084
    electrical  scan enable slew 0.91 ns at the station registers; 2,158 ports that meet a
              partition's pin with no buffer at the top
    levels    both partitions' own sign-off failed

The netlist named the H-tree's nets after their buffers, and the netlist
reader stops on that, so seven checks did not run; the nets are renamed
since commit 0752e06. The nets without parasitics are the scripted port
buffers' nets, whose names kept the bus index and came out of extraction
unescaped (fixed in commit a10289f). Both DRC rules fall in the power
grid's M5 to M8 via stacks: their M6 landing is as tall as the 1.6 um M8
strap, and pdngen packs the V6 cuts 34 nm apart. The scan enable was not
repaired after this top's tree (see above). The ports on the north and
south edges lead straight to partition pins, which stand one halo inside
the core with no row between them and the edge, so they have no buffer at
the top; each meets a port buffer inside its partition.
