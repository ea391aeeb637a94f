Top run 23: channel-30 and rxbuf-25
===================================

Run 23 builds the top from synthesis on the RTL of be33af1 (16,095 cells
after synthesis, the same netlist as top-22, since the channel is a black
box there), on the views of channel-30 and rxbuf-25, at 6 threads, in the
build folder of both partitions. Its flow is that of top-22 with one
change, made while the run went on:

- the slew ECO routes again after a stop on a pin without access, as the
  closing stage does (33eab7e).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - placement
     - +0.6
     - -36.0 (AXI domain in a two-corner session)
   * - clock tree
     - +0.9
     -
   * - global routing, repaired
     - -0.1
     -
   * - ECO, routed
     - -49.5
     - -34.9
   * - first closing pass, routed and extracted
     - +7.3
     - -11.2
   * - second closing pass, every wire routed again, extracted
     - +14.2
     - +4.1

The first closing pass ended at -11.2 ps of hold at FF. The second pass,
which routes every wire again, buffered the nets longer than 90 um and
repaired hold::

    close: after second swaps setup 25.0 ps, tns 0.0 ps, hold 4.9 ps
    close: 1608 cells added, 1609 cells placed again, 35399 nets to route again
    close: after setup 14.2 ps, tns 0.0 ps, hold 4.1 ps
    close: 10 slew and 0 capacitance misses once routed

The slew ECO's detailed routing then stopped on a pin without an access
point, which the stage did not handle::

    [ERROR DRT-1231] Pin channel_tx_data\[536\]$_DFF_P_/SE does not have access point

Commit 33eab7e gives the slew ECO the closing stage's handling of such a
stop, and the stages from the slew ECO on ran again.

With the retry, the router's first stop led to one more round on the five
nets of the instances named, which routed::

    slew: detailed routing stopped (DRT-1231), 5 nets of the instances without access routed again
    slew: after setup -3.1 ps, hold -208.8 ps, 0 slew misses over 280 ps

The slew ECO buffered five one-load nets over 280 ps at the east edge. Its
session reads -3.1 ps of setup at SS on ``host_tx0_data[11]`` into its
station register, behind two hold cells, where the second closing pass had
read +14.2 ps. The hold of -208.8 ps is the two-corner session's reading of
the AXI domain, which the hold ECO takes at the fast corner alone::

    hold: round 1, func fast hold 2.6 ps before, 10.3 ps after, 17 cells added
    hold: round 1, fast hold of the AXI domain 10.3 ps (func) and 35.9 ps (shift) after routing
    hold: round 2 not needed

Floorplan to GDS took 2 h 42 min, the failed slew ECO pass and its repair
included.

The project's checks on the final database so far: hold cells 12.19% of
the cell area (5,065 cells), over the 10% limit, and SLVT 2.19%. Its
sign-off was started on the final database.
