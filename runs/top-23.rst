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

Before its sign-off, the partitions' slew stages ran again on the script of
33eab7e in a copy of their build folders, and gave byte-identical netlists,
DEF and views, the SPEF but for its date line, and GDS that KLayout finds
identical. Those outputs were copied into the build folder. The GDS bytes
differ in their date fields, so the partitions' sign-off reports no longer
matched their GDS, and the first sign-off of the top gave the partitions no
power (its ir check read 0.65%). It was stopped. The signed GDS files were
restored byte for byte: the buffer partition's from rxbuf-25, the
channel's by writing the date of 14:49:23 back into its 288 date fields,
checked against the SHA-256 in its report. The top's GDS was streamed
again.

Sign-off
--------

``signoff run signoff/llr_top.toml --record`` on the final database (10
threads, in the same build folder, 42 min, DRC 2,329 s of it) gave SIGNOFF
OPEN with 27 checks passed and two open::

    SIGNOFF OPEN llr_top (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=16090 cell_area_um2=3887.1 wire_length_um=3.8598e+05 power_mw=388.63
      setup_slack_ns=0.014195 hold_slack_ns=0.002653 timed_endpoints=23463

- slack passes every item: setup +14.2 ps at SS in func
  (``host_tx0_data[11]`` into its station register, behind two hold
  cells), hold +2.65 ps at FF in shift and +4.6 ps in func
  (``host_rx3_ready`` into ``u_rxbuf``);
- levels finds the sign-offs of channel-30 and rxbuf-25 in the same build
  folder, both SIGNOFF PASS on the bench of be33af1;
- clocks (port register skew 20.8 ps against 45.7, clock pin slew 58.2 ps
  at TT), electrical, crossings, DRC (258 rules), LVS, routing,
  equivalence, gate simulation, power (388.6 mW), coverage (lines 1,198 of
  1,198, branches 502 of 502) and mutants (30 of 30, 20 of 20) pass;
- ir stays under its ``tool:`` row (4.04% VDD and 8.56% VSS at the
  partition nodes), and the goal of 200 Gb/s under its row (197.76 Gb/s).

Checks of the project
---------------------

On the sign-off outputs of top-23, channel-30 and rxbuf-25 (all at 6
threads, in the same build folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Top-22
   * - flat timing, func
     - met: setup +5.8 ps at SS (``host_tx0_data[11]`` into its station
       register), hold +24.7 ps at SS and +6.8 ps at FF
     - setup +9.2 ps, hold +0.7 ps at FF
   * - flat timing, shift
     - met: hold +24.7 ps at SS and +6.8 ps at FF
     - hold +0.7 ps at FF
   * - clock tree
     - met: insertion 590.5 ps at SS (a buffer partition register,
       ``u_slice0.g_bank[1].u_sram.wdata[126]``), 420.3 ps at FF; skew
       82.6 ps at SS, 65.3 ps at FF
     - insertion 585.2 ps, skew 82.6 ps
   * - tap arrival (``make handoff``)
     - spread 7.0 ps at SS and 5.8 ps at FF, pin to tap 270.2 to 277.2 ps
     - 2.6 ps and 1.9 ps
   * - boundary slack (``make handoff``)
     - every port group meets setup and hold, ``pcs_rx_*`` tightest at
       9.0 ps of setup
     - every group met
   * - read-back (``make handoff``)
     - clean
     - clean
   * - shares
     - hold cells 12.19% of the cell area (5,065 cells), over the 10%
       limit; SLVT 2.19%
     - 12.08%, 2.98%
   * - scan shift simulation
     - 24 chains, 222,069 checks pass
     - 222,069 checks
   * - four-state on the three netlists
     - pass (46, 34 and 83 s)
     - pass
   * - ``make top-ir``
     - 0.98% (VDD) and 0.97% (VSS), both at the buffer partition, 0.87%
       at the top's own cells
     - 0.98%, 0.97%

Open: the hold-cell share, the IR check's ``tool:`` row and the throughput
goal.
