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

Flat timing and the flat clock check
------------------------------------

``make flat-timing check-clock-tree`` on the sign-off outputs of runs
top-15, channel-23 and rxbuf-18 (every driver annotated)::

    flat func SS setup wns    -13.8 ps  tns      -69.6 ps  violating endpoints 13
         -13.8 ps  host_rx2_ready -> u_rxbuf/host_rx2_last$_SDFFE_PN0P_/D
    flat func FF hold  wns     -9.7 ps  tns      -65.7 ps  violating endpoints 13
          -9.7 ps  cfg_xon_threshold[8]$_SDFFE_PN0P_/QN -> u_rxbuf/u_slice0.u_pfc_ctrl.xon_threshold[8]$_DFF_P_/D
          -8.7 ps  s_axi_awaddr[6] -> u_axi_regs.held_word[4]$_DFFE_PP_/D
    flat func SS hold  wns     20.5 ps  tns        0.0 ps  violating endpoints 0
    flat shift FF hold  wns     -8.7 ps  tns      -46.7 ps  violating endpoints 9

    place        clock         sinks      min      max     mean   spread
    top          core_clk       3566    542.0    591.9    570.2     49.9
    u_channel0   core_clk       4325    563.5    619.6    592.2     56.2
    u_rxbuf      core_clk      15985    491.9    590.7    552.7     98.8
    insertion core_clk 619.6 ps at u_channel0/u_tx_framer.fifo_data[1364]$_DFF_P_/CLK, limit 595 ps
    skew core_clk 127.7 ps, limit 100 ps

At FF insertion is 419.7 ps and skew 57.8 ps, both within their limits, and
``axi_clk`` insertion is 556.9 ps at SS against 714 ps. Against top-13 on
channel-16 and rxbuf-12, flat setup went from -213.0 ps to -13.8 ps, hold
at FF from -215.5 ps to -9.7 ps, insertion from 1,065.4 ps to 619.6 ps and
skew from 337.4 ps to 127.7 ps. The scan shift simulation passes on the
final databases of all three levels (24 chains, 216,506 checks), and the
four-state check passes on their netlists.

Hand-off
--------

``make handoff`` (with the stage rules of the three levels held as made)
wrote the views of all three levels from this set, ran the tap arrival and
boundary reports on them, and read every view back clean::

    readback: every view of llr_channel llr_rxbuf llr_top read back clean

Worst flat slack across each partition's port groups against its own
budgets (ps), from ``checks/boundary_slack.tcl``; every other group has
positive slack at both corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, SS
     - Hold, FF
   * - ``llr_rxbuf`` ``host_rx<c>_*`` inputs
     - -13.8
     - +9.3
   * - ``llr_rxbuf`` ``cfg_*`` inputs
     - +283.6
     - -9.7
   * - ``llr_channel`` ``cfg_*`` inputs
     - +162.1
     - -6.7
   * - ``llr_channel`` ``pcs_rx_*`` inputs
     - +130.2
     - +6.3

Sign-off
--------

``signoff run --record`` at commit 62f7b58::

    SIGNOFF FAIL llr_top (not signed off): 25 passed; failed: crossings; open: slack, electrical, levels

Clocks, IR (VDD 0.92%, VSS 0.75%), routing, DRC (5,172 s) and LVS pass,
setup is met, and the top's own cells take 18.4 mW. Hold misses by 8.7 ps
at FF on ``s_axi_awaddr`` into the AXI write register in both modes, 2 pins
are over the slew limit at SS (364.7 ps), and the levels check found no
run of either partition that judged the GDS the top holds. Crossings
failed on the scan inputs, which the setup-only false path in ``func``
makes asynchronous; commit 07d5ac0 lists them, and ``--only crossings``
then passes (4 of 4).
