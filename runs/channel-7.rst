Channel run 7: scan, clock tree and routing to GDS
==================================================

``llr_channel`` was built from synthesis to GDS on 6 threads, the first run
of the partition through every stage. Scan came in at the floorplan (4,286
flops swapped to SDFH) and after global placement (four chains of 1,072,
1,072, 1,071 and 1,071 flops, no lockup). The clock tree stage cloned the
13 clock gates into 108 and added 346 delay buffers in three rounds of leaf
balancing (run channel-6 has the method). The flow files are those of
commit b57912f. The stamps of the floorplan and placement stages were
brought up to date by hand twice while the run went on, once for a change
to the scan script that concerns only the top's chains, and once when the
placement stage was split into two sessions, which runs the same commands.

Hold after the tree was repaired in func and then in shift. In func mode the
scan inputs are timed for hold like any data pin, and 2,360 endpoints
failed, most of them scan inputs::

    [INFO RSZ-0046] Found 2360 endpoints with hold violations.
        0 |  ... | -77.115 | -32687.354 | rx_data[190]$_DFF_P_/D
    final |  ... | -17.565 |  -3086.232 | rx_data[181]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The remaining misses are PCS receive inputs into ``rx_data``, whose flops sit
at the south edge, far from the clock pin on the north edge, and are clocked
later than the mean that the input budget counts from.

Global routing found no overflow. Setup read -223.3 ps on global-route
parasitics before repair and -0.8 ps after. The hold repair that followed
ran over half an hour without finishing a round (-83.1 ps on scan inputs,
1,027 endpoints) and was taken out of the stage. Detailed routing ended with
no violation after 25 min 42 s.

The hold repair on the routed database (eco stage) then inserted 375 hold
buffers on placement parasitics, but legalization moved their neighbours,
9,124 nets lost their wires, and the detailed router stood at 308,057
violations halfway through its first round. The run was stopped, and the
final database was taken from routing.

.. list-table:: slow corner unless noted, 5% OCV
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
     - Area (um2), utilization
   * - placed (ideal clocks)
     - -11.8
     - -161.0
     - -4.9 / -6.5
     - 11,750, 56%
   * - tree, before repair
     - -117.6
     - -6,779.9
     - -81.4 / -54.6
     - 12,003, 57%
   * - tree, repaired
     - -0.2
     - -0.2
     - -2.5 / -17.5
     - 12,339, 59%
   * - global route, repaired
     - -0.8
     - -1.1
     - -66.2 / -83.1
     - 12,359, 59%
   * - final, extracted
     - +69.5
     - 0.0
     - -60.5 / -45.7
     - 12,359, 59%

Setup improves by 70 ps from global routing to extraction. Hold is the open
item: the partition
leaves about 1,500 hold misses, mostly scan inputs, for an ECO that keeps
the placement of every other cell.

Sign-off
--------

``signoff run signoff/llr_channel.toml`` on this GDS (22 minutes on 8
threads) passed placement, grid, macros, routing, DRC, LVS, IR drop, power,
equivalence, crossings, the bench, gate simulation, coverage and mutants, and
failed on timing and the clock tree::

    FAIL  structure    fail listed: 2 [[allow]] names that match no finding: unread_input scan_in, constant_output scan_out
    FAIL  electrical   fail slew/func/SS: 4395 pins over; worst u_descriptor_ring.bypass$_DFF_P_/SE 153.5 ns (at most 0.32)
                       fail port_buffers: 6 ports meet logic with no buffer or pad between
    FAIL  slack        fail output_setup/func/SS: -0.054234 ns, rxq_data[56]$_DFF_P_/QN to rxq_data[56]; 72 of 544 endpoints miss
                       fail setup/func/SS: -0.021408 ns; 39 of 9539 endpoints miss
                       fail hold/func/FF: -0.075677 ns, u_tx_framer.fifo_data[1427]$_DFF_P_/QN to u_tx_framer.fifo_data[403]$_DFF_P_/SI; 803 of 9539 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.053651 ns (at most 0.0457); 164 of 1188 port registers over
                       fail slew/func/TT: 189.25 ps (at most 60), u_tx_framer.fifo_data[1672]$_DFF_P_/CLK; 78 of 4286 pins over
    ERROR record       runs/signoff.csv has no row for llr_channel
    figures: synth_cells=16739 die_area_um2=21698 cell_area_um2=3488.8 power_mw=61.647 setup_slack_ns=-0.054234 hold_slack_ns=-0.075677

The scan enable was left unbuffered because it is held by case analysis in
the flow, and repair_design passes over constant nets. The placement stage
now buffers the ports and lifts the case analysis while it repairs, and the
two stale allowances are removed (commit 3023581).

The scan shift simulation passed on the final database (``SCAN PASS 4
chains, 72934 checks``), through the hold buffers on the scan inputs and the
cloned ICGx4 gates. The chain order file of this placement had been written
over by run channel-8, so the order was traced again from the final
database for this run of the simulation.
