Buffer partition run 23: a threshold copy a slice, host_rx_ready hold budget, kept extraction
=============================================================================================

Run 23 built ``llr_rxbuf`` in a fresh clone, on 6 threads: synthesis at
commit 7de02ad (each slice registers its own copy of the PFC thresholds and
refresh period), floorplan to routing at 038cd05 (host_rx_ready's hold
budget 30 ps before the mean arrival), and the closing stage at 9b56221,
with the extraction given back to unchanged nets between setup rounds
(CLOSE_KEEP_EXTRACTION 4), but without the doubled estimate resistance of
49f6b95. Synthesis kept the four copies (56 bits of each threshold a slice)
and gave 51,912 cells (rxbuf-22: 51,457).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - rxbuf-22
   * - placement
     - -9.1
     - -6.7
     - -23.9 / -6.7
   * - tree stage
     - -24.6
     - +13.5
     - +0.1 / +14.1
   * - global routing, before repair
     - -251.5
     - +4.7
     - 
   * - global routing, repaired
     - -40.5 (slice 3's queue manager into its refresh timers)
     - +8.3
     - -190.2 / +1.6
   * - detailed routing
     - 0 violations
     - 
     - 0 violations
   * - first closing pass, before (routed, extracted)
     - -55.1
     - -6.0
     - -97.7 / -0.0
   * - first closing pass, routed
     - -82.2 (slice 1's host output stage)
     - +5.5
     - -245.4 / +3.1
   * - second closing pass, routed
     - -30.9 (``rst_n`` into slice 2's reset stage)
     - +5.5
     - -193.4 / +7.9

The worst path at global routing is still from slice 3's queue manager into
its PFC controller, but at -40.5 ps against -190.2 ps, and the long path out
to the west half and back is gone.

The first closing pass::

    close: before setup -55.1 ps, tns -3257.5 ps, hold -6.0 ps
    close: after swaps setup -2.9 ps, tns -3.6 ps, hold -6.0 ps
    close: 73937 nets on their own pins take their extraction again, 1201 nets on estimates
    close: on kept extraction setup 6.0 ps, tns 0.0 ps, hold -34.5 ps
    close: after hold setup 6.0 ps, tns 0.0 ps, hold 6.0 ps
    close: after electrical repair setup 1.6 ps, tns 0.0 ps, hold 6.0 ps
    close: after second swaps setup 20.0 ps, tns 0.0 ps, hold 6.0 ps
    close: after second swaps, on kept extraction setup 8.0 ps, tns 0.0 ps, hold -15.9 ps
    close: after hold on kept extraction setup 8.0 ps, tns 0.0 ps, hold 6.0 ps
    close: 618 cells added, 674 cells placed again, 1370 nets to route again
    close: after setup -82.2 ps, tns -4595.6 ps, hold 5.5 ps
    close: 74 slew and 0 capacitance misses once routed

With the extraction given back the stage read +6.0 ps where its estimates
read -2.9 ps, so it needed no further setup round; its hold reading of
-34.5 ps and -15.9 ps (against +6.0 ps on estimates) was repaired there.
Routed, the pass ended at -82.2 ps, on a path from slice 1's slot flags into
its host output stage through a wire buffer that the pass's electrical
repair put in (``wire25148``, 130.6 ps) and ``R`` cells whose nets routed
to 8 to 10 fF (slews of 133 and 154 ps). On the routed database before the
pass, the same path read -18.3 ps: there ``place7498`` drove its 47.9 fF
net to ``place7494`` (195.1 ps), and with the pass's wire buffer on that
net the two stages take 247.0 ps. The wire buffer cost 52 ps that the pass,
which timed its new nets on estimates, did not see, and the ``R`` cells
further on were not swapped because the path read as met. The router stopped three times on
a pin without an access point (DRT-1231: ``u_slice0.beat_data[186]/D``,
``[188]/D``, ``u_slice2.occupancy_decrement[35]/SI``), and each retry cost a
routing run of 10 to 15 minutes: the pass took 2 h 10 min.

The second closing pass, on the first pass's routed database and
extraction, routed 95 changed nets without a stop::

    close: before setup -82.2 ps, tns -5074.3 ps, hold -5.5 ps
    close: after swaps setup -17.9 ps, tns -25.4 ps, hold 5.5 ps
    close: on kept extraction setup -32.4 ps, tns -91.0 ps, hold 5.5 ps
    close: setup round 1 on kept extraction setup -32.4 ps, tns -56.1 ps, hold 5.5 ps
    close: after second swaps, on kept extraction setup -32.4 ps, tns -51.5 ps, hold 5.5 ps
    close: 28 cells added, 42 cells placed again, 95 nets to route again
    close: after setup -30.9 ps, tns -144.4 ps, hold 5.5 ps
    close: 48 slew and 0 capacitance misses once routed

Here the reading on kept extraction (-32.4 ps) and the routed figure
(-30.9 ps) agree. The worst path is ``rst_n`` into slice 2's reset stage:
the input budget of 503 ps outside leaves 340 ps for the eight buffers of
the 250 um from the west edge, where the closing stage could not gain.
Next come slice 3's queue manager into its refresh timers (-17.6 ps) and
its beat register into an XOFF request (-6.0 ps), paths inside the slice.

A race in the first closing pass
--------------------------------

The run was made by ``make -j 2 gds-llr_top``, whose views target and GDS
target of the buffer partition were two makes of one level. Both ran the
first closing pass: one from 16:45, the other from 16:57, each with 6
threads, writing one log and one temporary extraction file
(``5_4_kept.spef``), until the kernel killed the second for memory at
about 17:50, before it wrote a database. The pass's lines above may
therefore come from either copy, and whether a copy read the other's
temporary extraction was not checked. The first pass's database and
extraction, from the copy that finished, are what the second pass and
sign-off read; the second pass and the stages after it ran alone. The
Makefile now writes a level's views only after its GDS make has ended.

Trials of the closing stage on rxbuf-22's routed database
---------------------------------------------------------

Two trials (4 threads, in folders of their own) of the first closing pass,
from rxbuf-22's routed database, which still has the long path::

    extraction given back (9b56221):   read +3.0 ps before routing, -241.3 ps routed, 86 slew misses
    and twice the estimate resistance: read +2.3 ps before routing, -213.7 ps routed, 65 slew misses

rxbuf-22's own first pass read +20.3 ps on estimates and routed at
-245.4 ps. In both trials the routed worst path is the long path through
the wire buffers that the pass had added on 100 um nets; with doubled
resistance the repair saw them cost 27 ps before routing and made their
drivers stronger, which gained 27.6 ps routed, but the reading before
routing still missed the routed figure by over 200 ps on that path. Commit
49f6b95 takes the doubled resistance into the flow and writes the worst
path at each reading on kept extraction, to find what the routing changes.

Sign-off
--------

``signoff run signoff/llr_rxbuf.toml --record`` on the GDS (3 threads,
beside the top's run, 3,737 s to DRC)::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 61.153 ps (at most 60), u_slice0.xon_threshold[42]$_DFF_P_/CLK; 3 of 16484 pins over
            fail slew/shift/TT: the same
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.031573 ns (at least 0), rst_n to u_slice2.reset_n$_DFF_P_/D; 19 of 36026 endpoints miss, by 0.1457 ns in all
    figures: ... cell_area_um2=11537 wire_length_um=8.2138e+05 power_mw=156.1
      setup_slack_ns=-0.031573 hold_slack_ns=0.004883 timed_endpoints=74332
    SIGNOFF FAIL llr_rxbuf (not signed off): 26 passed; failed: clocks; open: slack

Setup at SS misses by 31.6 ps, against -193.4 ps in rxbuf-22; hold passes
(+4.9 ps); electrical, DRC, LVS, IR, routing, the bench and the mutants
pass. Three clock pins exceed the clocks check's 60 ps at TT by 1.2 ps,
which the closing stage's limit of 72 ps at SS had left: the partition now
steps up leaf drivers from 68 ps, as the top does. The netlist starts at
51.96% on the partition's fixed outline (51.73% in rxbuf-22).
