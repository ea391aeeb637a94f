Top run 18: on rxbuf-23 and channel-26, wire limit 90 um (not finished)
=======================================================================

Run 18 builds ``llr_top`` from synthesis in rxbuf-23's clone at commit
2acc865 with the closing stage's files of 9b56221 (so that the partitions'
stages stayed as built), 6 threads, on the views of channel-26 and rxbuf-23.
Against top-17 it has the buffer partition's new views, whose
``host_rx_ready`` pins now carry hold delay inside (038cd05), and a wire
limit of 90 um in the closing stage. It started at 19:59; this record was
written once its closing stage had routed and extracted, and the run did
not reach sign-off before the session's stop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - top-17
   * - placement
     - +17.2
     - -32.0
     - +3.5 / -32.0
   * - tree
     - +6.8
     - -60.4
     - +0.2 / -56.6
   * - global routing, repaired
     - +2.9
     - -218.3 (both corners in one session)
     - +0.5 / -211.4
   * - AXI hold session, fast corner alone
     - not read
     - -37.2 before, +25.0 after (159 cells)
     - -33.7 / +25.0
   * - ECO, on its extraction
     - -41.9
     - +2.5
     - -52.5 / -23.9

The ECO put in 3,587 cells (top-17: 3,767), and its hold at FF is positive
where top-17's was -23.9 ps. The closing stage, before its routing::

    close: before setup -41.9 ps, tns -925.9 ps, hold -203.7 ps
    close: no larger driver for clock leaf clkbuf_1_0_1_axi_root_net (BUFx16f_ASAP7_75t_SL)
    close: 1 clock leaf drivers stepped up, 1 leaves still over 68 ps
    close: after swaps setup 13.7 ps, tns 0.0 ps, hold -203.7 ps
    close: 21 hold buffers taken out
    close: after hold setup 5.0 ps, tns 0.0 ps, hold 7.1 ps
    close: after electrical repair setup -44.9 ps, tns -1353.8 ps, hold 10.0 ps
    close: after second swaps setup 14.3 ps, tns 0.0 ps, hold 9.4 ps
    close: 1649 cells added, 1687 cells placed again, 3145 nets to route again
    close: after setup 5.9 ps, tns 0.0 ps, hold 4.5 ps
    close: 25 slew and 0 capacitance misses once routed

Hold repair ended at +7.1 ps on the stage's parasitics, where top-17's left
``host_rx0_ready`` at -10.4 ps. The electrical repair with the 90 um limit
took setup to -44.9 ps on estimates, which the second swaps brought back.
One clock leaf of the AXI domain stayed over 68 ps at SS with no larger
driver in its family. Routed and extracted, the stage reads setup +5.9 ps and
hold +4.5 ps on its two-corner session, with 25 nets over its own slew limit
of 270 ps; sign-off, which times one corner a session and the 320 ps limit,
has not run.
