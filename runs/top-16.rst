Top run 16: derated partition views, AXI hold at the fast corner, HB hold cells
===============================================================================

Run 16 built ``llr_top`` from synthesis with the flow of commit 6ee68b5, on
6 threads, in a build folder of its own, on the views of channel-24 and of
rxbuf-20's first closing pass (the second pass changed 25 cells and no
port). It is the first top built on partition views that carry the OCV
derates (commit 0957b69), with the AXI domain's hold repaired in a session
of the fast corner alone before the ECO (commit 2168156), and with the kit's
HB delay cells released to the hold ECO (commit 0d239ee). It took 2 h from
synthesis to GDS beside two partition runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - +1.6
     - -32.2
   * - global routing, repaired
     - -94.0 (one scan path into an AXI register)
     - -220.2 (AXI inputs, both corners in one session)
   * - AXI hold session, fast corner alone
     - not read
     - -39.5 before, +25.0 after (97 cells)
   * - ECO, on its extraction
     - -184.9
     - -18.0
   * - closing stage, on its extraction
     - -53.8 (the scan path into an AXI register)
     - +5.3

The AXI hold session::

    untimed hold: func fast hold -39.5 ps before, 25.0 ps after, 97 cells added
    untimed hold: shift fast hold 26.0 ps before, 26.0 ps after, 0 cells added

The ECO put in 3,691 cells, every one an ``HB4xp67_ASAP7_75t_R``. At SS that
cell takes about 105 ps, three times its delay at FF, and two of them on
``host_rx0_ready`` brought the path into the buffer partition to -184.9 ps::

     1    0.7   34.2  105.2 1158.4 v hold13196/Y (HB4xp67_ASAP7_75t_R)
     1    1.0   11.5   29.7 1188.1 v input4457/Y (BUFx2_ASAP7_75t_L)
     1    1.1   40.5  110.4 1298.5 v hold13197/Y (HB4xp67_ASAP7_75t_R)
                40.5    0.2 1298.7 v u_rxbuf/host_rx0_ready (llr_rxbuf)
                            -184.9   slack (VIOLATED)

The closing stage's threshold voltage swaps brought it back to -11.6 ps at
sign-off. The closing stage also put 721 BUFx2 hold buffers on top
registers that capture channel outputs (``channel_tx_data``), whose
clock-to-output the derated fast view now gives up to 16.2 ps earlier.
Hold cells end at 12.33% of the top's cell area (4,440 cells), against
16.77% in top-15, and SLVT at 2.47%.

The flow's own final report reads the AXI paths with both corners loaded
(-220.8 ps of hold, -53.8 ps of setup on a scan path into an AXI register);
sign-off times one corner a session.

Tap arrival
-----------

``checks/tap_arrival.tcl`` on the final database and its extraction::

    u_channel0      279.4    557.4  view
    u_channel1      276.2    554.2  view
    u_channel2      277.4    555.3  view
    u_channel3      269.5    547.4  view
    u_rxbuf         273.2    534.7  view
    tap arrival spread 9.9 ps, limit 15 ps
    partitions' mean sink arrival 549.8 ps
    top core_clk registers 3568, mean 549.5 ps, -0.3 ps from the partitions' mean

At FF the spread is 8.4 ps and the top's registers sit 7.7 ps before the
partitions' mean. Pin to tap is 269.5 to 279.4 ps at SS against 260 ps.

Flat timing and the flat clock check
------------------------------------

``make flat-timing check-clock-tree`` on the sign-off outputs of top-16,
channel-24 and rxbuf-20 (second pass; the top's netlist meets it at the
same ports)::

    flat func SS setup wns    -18.8 ps  tns     -192.1 ps  violating endpoints 34
         -18.8 ps  host_rx0_ready -> u_rxbuf/u_slice0.slots_valid[1]$_SDFF_PN0_/D
    flat func FF hold  wns      7.5 ps  tns        0.0 ps  violating endpoints 0
    flat func SS hold  wns     22.2 ps  tns        0.0 ps  violating endpoints 0
    flat shift FF hold  wns      7.5 ps  tns        0.0 ps  violating endpoints 0

    place        clock         sinks      min      max     mean   spread
    top          core_clk       3566    530.0    564.6    549.5     34.6
    u_channel0   core_clk       4325    535.5    583.5    560.6     47.9
    u_rxbuf      core_clk      15985    485.8    585.2    547.1     99.4
    insertion core_clk 585.2 ps at u_rxbuf/u_slice1.g_slot[2].row_data[406]$_DFF_P_/CLK, limit 595 ps
    skew core_clk 99.4 ps, limit 100 ps
    clock_tree SS: clean

Hold now passes flat in both modes at SS and FF (top-15's set: -9.7 ps),
and insertion and skew pass at SS (top-15's set: 619.6 and 127.7 ps) and
FF (411.0 and 54.0 ps); ``axi_clk`` insertion is 581.3 ps against 714.
Setup misses by 18.8 ps on the host receive ready inputs, the paths that
the HB cells lengthened, against -11.6 ps on the views at the top's own
sign-off, and by up to 6.6 ps on ``pcs_rx*_data`` into the channels, which
the top's sign-off on the views meets. The skew of 99.4 ps is the buffer
partition's own spread.

The scan shift simulation passes on the final databases of top-16,
channel-24 and rxbuf-20's first pass (24 chains, 216,506 checks), and the
four-state check passes on the final netlists of the three levels, alone
and together.

Sign-off
--------

``signoff run signoff/llr_top.toml --record`` on the GDS (commit 6ee68b5,
6 threads, 1 h 21 min, of which DRC took 4,873 s)::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 60.113 ps (at most 60), g_station[0].u_rxq_station.q[255]$_DFF_P_/CLK; 2 of 3854 pins over
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _14979_/A 0.3468 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.011564 ns (at least 0), host_rx0_ready to u_rxbuf/host_rx0_ready; 4 of 11465 endpoints miss
    OPEN  levels       0 of 2 items passed
    SIGNOFF FAIL llr_top (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels

Hold passes at SS, TT and FF in both modes (+6.2 ps at FF in func), the
AXI domain's included, where top-15 missed by 8.7 ps. DRC, LVS, routing,
IR (1.01%, 7.1 mV) and crossings pass; the top's own cells take 17.5 mW.
Two station register clock pins exceed the clocks check's 60 ps at TT by
0.1 ps, below the closing stage's own limit of 72 ps at SS, and so fail
the check. The slew pins are the end of a 137 um net from a north port
register into channel 3. Levels is open, because the partitions' runs were
made on other copies of their GDS and rxbuf-20 is not signed off.
