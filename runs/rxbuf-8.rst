Buffer partition run 8: first routed buffer partition
======================================================

Run 8 took ``llr_rxbuf`` from placement to GDS on 6 threads, with the flow
of commits 0db0dc7 to 46726dc (the timing-driven placer's repairs kept,
ports buffered, scan chains stitched again after the tree, SRAM leaves left
out of balancing, 70% of M2 and 90% of M4 for global routing). The stamp of
its tree stage was written again by hand after the stage had run, because
the file with the root padding changed between the start of the make and
the start of the stage, which then read the new file. The partition sets no
padding target, so the padding code did not run.

Leaf balancing took the leaves from 531.6-793.9 ps to 750.0-825.5 ps (slow
and fast added) with 2,667 delay buffers. Read with the tree stage's clock
wire estimate, its sinks arrive between 382.5 ps (an SRAM) and 507.8 ps at
the slow corner from the pin, with a mean of 477.4 ps, and between 243.3 ps
and 338.7 ps at the fast corner. Hold repair after the tree needed 18,926
buffers, against 24,218 in run 7::

    [INFO RSZ-0046] Found 4419 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18818 hold buffers.

With the SRAMs ahead of their write registers, the hold misses before
repair were mostly inputs (read with the stage's estimate, slow corner):
the 1,024 ``rxq*_data`` inputs by up to 78 ps, because the write-gather
registers are clocked later than the mean arrival that the input budget
counts from, the threshold inputs by up to 77 ps, and 214 SRAM inputs of
slice 3 by up to 14 ps.

Global routing found no overflow (34.0% of the tracks). On its parasitics
setup read -325.9 ps before repair and -207.1 ps after, and hold -166.5 ps
(SS) and -202.4 ps (FF), since the stages after the tree repair setup only.
The worst setup path runs from ``host_rx2_ready``, which the input budget
gives 411 ps, through a chain of repair buffers to the 256 load selects of
the slice's host receive register. Detailed routing was let run all the
same, so that the first pass reaches GDS and sign-off.

Detailed routing took 1 h 24 min and ended with one violation, which its
last passes did not clear. On extracted parasitics the final database
reads -37.1 ps of setup (TNS -425.3 ps) and -69.4 ps (SS) and -40.0 ps
(FF) of hold, at 33,978 um2 (58% of the core).

.. list-table:: slow corner unless noted, 5% OCV
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - tree, repaired
     - -21.8
     - -534.6
     - +20.0 / +14.2
   * - global route, repaired
     - -207.1
     - -86,818.7
     - -166.5 / -202.4
   * - final, extracted
     - -37.1
     - -425.3
     - -69.4 / -40.0

The partition's views for the top were written from the tree stage
(``ABSTRACT_SOURCE`` 4_cts), so that the top could start before routing
ended; the top's figures are estimates until the views come from the
routed database.


Sign-off and the re-read with wires
-----------------------------------

Sign-off found setup at -208.4 ps and hold at -164.5 ps (SS) and -189.4 ps
(FF), far from the flow's final report. The report had called
``extract_parasitics`` and then timed the design, but that command keeps its
result in the database, so the timer saw pin loads and no wire (a leaf of
21 registers read 7.2 fF, against 70.6 fF at sign-off). Since commit fc6a19d
the flow writes the extracted parasitics to a SPEF and reads it back for
each corner, with the platform's cut resistances. Re-read so, the final
database gives hold -164.5 ps at SS, as sign-off does, and setup -177.1 ps
(sign-off -208.4 ps, with its own input budget reference).

The worst clock pins explain most of the rest. The tree builder sizes its
leaf regions by sink count, and where ungated registers are sparse one leaf
net reached from x = 1 um to 118 um and from y = 59 um to 120 um. The router
takes leaf nets like signals, and 177 um of that net ran on M3::

    clknet_leaf_25_core_clk_regs  M2 21 um  M3 177 um  M4 110 um
    u_slice1.write_slot/CLK  slew 484.8 ps (TT), arrival 160 ps after its leaf buffer

Over the whole partition 29,600 um of the clock's 51,600 um were on M2 and
M3. Leaf nets wider than 30 um are split since commit 0752e06 (run rxbuf-9).
