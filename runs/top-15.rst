Top run 15: the top on the views of channel-23 and rxbuf-18, with the closing stage
====================================================================================

Run 15 built ``llr_top`` from synthesis on 6 threads in the main build
folder, with the channel partition of run channel-23 and the buffer
partition of run rxbuf-17, whose views have the same LEF as rxbuf-18's.
Synthesis to detailed routing ran with the flow of commit ca4bc65, the ECO
with commit 0940dbb. The views of rxbuf-18 replaced those of rxbuf-17 while
the ECO ran, so the closing stage, the filler and the GDS read rxbuf-18.
The closing stage stopped once on a hold buffer without an arrival (domain
error in the recovery), which commit 62f7b58 fixes. It then ran from that
commit as a script in the level's environment, and so did the finish stage
and the GDS merge, because the changed partition views would otherwise
have made the stage rules rebuild the top from its floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, SS / FF (ps)
   * - tree stage
     - -70.6
     - -80.3 / -58.5, no hold repair at this stage
   * - global routing, repaired (0 overflow)
     - -2.2
     - not repaired
   * - ECO (4,624 hold buffers)
     - -9.7
     - -5.9 / -28.3
   * - closing stage, routed and extracted
     - -9.4 (one scan path into an AXI register)
     - +5.1, AXI domain left out

The AXI domain's hold is left to sign-off by the ECO and the closing stage,
whose constraints lack the clock script's AXI exceptions, so the flow's own
report reads about -259 ps there. The closing stage::

    close: before setup -15.4 ps, tns -31.6 ps, hold -265.7 ps
    [INFO RSZ-0038] Inserted 223 buffers in 130 nets.
    close: 1796 hold buffers taken out
    close: 1777 of 1777 nets that took loads estimated again
    [INFO RSZ-0032] Inserted 831 hold buffers.
    [INFO RSZ-0032] Inserted 158 hold buffers.
    close: -584 cells added, 1217 cells placed again, 3925 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    close: after setup -9.4 ps, tns -9.4 ps, hold 5.1 ps

Routing the 3,925 changed nets took 28 minutes with ``pin_access`` before
it, and ended with 0 violations. Hold cells are 16.77% of the top's cell
area (8,424 cells), against 19.66% in run top-13, and SLVT cells 2.07%.

``top-15.png`` draws the final top with the partitions as their abstracts.

Tap arrival
-----------

``checks/tap_arrival.tcl`` on the final database with its extraction, one
corner a session, with the partitions' sink latency taken from the timing
views that the flow writes for the top (not yet the hand-off views)::

    partition         tap    sinks  source
    u_channel0      286.9    589.4  view
    u_channel1      283.4    585.9  view
    u_channel2      272.2    574.7  view
    u_channel3      273.0    575.5  view
    u_rxbuf         279.3    540.5  view
    tap arrival spread 14.7 ps, limit 15 ps
    partitions' mean sink arrival 573.2 ps
    top core_clk registers 3568, mean 570.2 ps, -3.1 ps from the partitions' mean

At FF the spread is 12.5 ps and the top's registers sit 8.3 ps before the
partitions' mean (395.7 ps); the AXI registers are 68.9 ps early there.
Pin to tap is 272 to 287 ps at SS against the budget's 260 ps, and the
buffer partition's sinks come 33 to 49 ps before the channels'.
