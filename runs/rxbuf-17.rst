Buffer partition run 17: pin stage registers and the closing stage, from synthesis
==================================================================================

Run 17 built ``llr_rxbuf`` from synthesis with the RTL of commit 125c03d
(two stage registers at the host pins), on 6 threads, in the main build
folder. Synthesis to detailed routing ran with the flow of commit c4893f5,
and the closing stage with commit 461ac3b, which starts it from the routed
database and routes every wire again. The layout was finished, streamed and
given its views. It was not signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - -3.7 (-45.5 with the slot multiplexer, in a placement trial)
     - not read
   * - tree stage
     - +0.1
     - +15.5
   * - global routing, repaired
     - -0.6
     - +9.2
   * - routed, extracted (closing stage's start)
     - -59.9
     - +5.1
   * - final, extracted
     - -159.7 (30 endpoints, -801.2 in all)
     - +5.9

The routed clock, by region (``flow/lib/clock_regions.tcl`` on the routed
database and its extraction), runs from 237.9 to 335.3 ps after the pin at
SS, mean 299.2 ps and spread 97.4 ps; the regions with the SRAMs (middle)
hold the earliest sinks, up to 67 ps apart inside a region. The worst clock
pin slew was 82.6 ps at SS.

The clock and hold ECO was tried first and stopped. The clock ECO listed 366
leaves to delay by a cell towards the latest, and the hold repair after it
read 8,248 misses on global-route parasitics that had lost pins of many nets::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _12734_. ...
    [INFO RSZ-0046] Found 8248 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -65.884 | -350.446 | u_slice3.beat_last$_DFF_P_/D

Commit 41bcf06 therefore starts the partition's closing stage from the
routed database. Routing only the changed nets stopped after about 20
minutes on a pin without access (DRT-1231), so the partition routes every
wire again (commit 461ac3b). The stage::

    close: before setup -59.9 ps, tns -689.6 ps, hold 5.1 ps
    close: 26 clock leaf drivers stepped up, 0 leaves still over 72 ps
    close: after swaps setup 10.0 ps, tns 0.0 ps, hold -12.0 ps
    close: 1142 hold buffers taken out
    close: after recovery setup 10.0 ps, tns 0.0 ps, hold -69.1 ps
    close: after hold setup 10.0 ps, tns 0.0 ps, hold 5.2 ps
    close: -995 cells added, 176 cells placed again, 1489 nets to route again
    close: after setup -154.0 ps, tns -795.5 ps, hold 5.9 ps
    close: 247 slew and 0 capacitance misses once routed

Detailed routing ended with 0 violations, but setup fell from +10.3 ps to
-154.0 ps once routed and extracted. The worst path is a configuration
input into a register of slice 0 through six hold buffers, two of them on
wires of 22 to 25 fF with 184 to 208 ps of slew::

     1   25.1  207.7   87.8  948.1 ^ hold23930/Y (BUFx2_ASAP7_75t_R)
     1   21.7  183.5   68.7 1201.0 ^ hold23931/Y (BUFx2_ASAP7_75t_R)
                             -154.0   slack (VIOLATED)

The buffer recovery took buffers out of such chains, the hold repair put new
ones back (hold -69.1 ps after recovery), and legalization of 176 cells in
the dense partition moved some of them far from their nets. The next
endpoints (-30 ps) run from ``slots_valid`` and ``rows_issued`` into the
bank address and slot logic, on wires the full reroute lengthened. Neither
was repaired here: the stage meets setup only by threshold voltage swaps,
before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - rxbuf-16
     - rxbuf-17
   * - hold cells (``checks/layout_shares.tcl``)
     - 8.09% before any ECO
     - 5.73% (8,590 cells)
   * - SLVT
     - 13.46%
     - 2.16%
   * - standard cells
     - not read
     - 67,388, 10,936 um2

The scan shift simulation passes on the final database, 4 chains and
271,547 checks.

Still open: the configuration inputs' hold chains and the routed slew (247
pins), a setup repair after routing that buffers rather than swaps, and
sign-off.
