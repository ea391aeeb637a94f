Top run 19: the repaired RTL, on channel-27 and rxbuf-24
=========================================================

Run 19 builds the top from synthesis on the RTL of commit 4dd8144 (the
reset synchronizers and the partitions' release of 0842017 are the top's
own changes), 6 threads, on the views of channel-27 and of rxbuf-24. The
buffer partition's slew ECO (rxbuf-25) came after the run had started, so
the top's views and merged GDS hold rxbuf-24's database. Synthesis ran at
12:23, and floorplan to GDS took 1 h 45 min (14:40 to 16:25).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
     - top-18, setup
   * - placement
     - -1.4
     - +10.3 / -29.5
     - +17.2
   * - clock tree
     - +0.9
     - -78.7 / -56.3
     - +6.8
   * - global routing, repaired
     - +7.4
     - -346.9 / -263.6
     - +2.9
   * - AXI hold in a fast-corner session (205 cells), then the clock and
       hold ECO (3,756 cells), routed
     - -226.9
     - -36.6 / -21.2
     - -41.9
   * - closing stage, routed and extracted
     - +11.3
     - +2.1
     - +5.9

After the ECO the worst setup path ran from ``s_axi_araddr[3]`` to the
read data register through three ``HB4xp67`` hold buffers of 114 to
117 ps each, which the fast-corner hold pass on the AXI inputs had put in
a path that has no setup to spare at SS. The closing stage took 164 hold
buffers out and met setup again::

    close: before setup -226.9 ps, tns -5387.1 ps, hold -230.3 ps
    close: no larger driver for clock leaf clkbuf_1_0_1_axi_root_net (BUFx16f_ASAP7_75t_SL)
    close: 164 hold buffers taken out
    close: after hold setup 10.8 ps, tns 0.0 ps, hold 3.5 ps
    close: after electrical repair setup -33.5 ps, tns -162.2 ps, hold 3.5 ps
    close: after second swaps setup 25.0 ps, tns 0.0 ps, hold 3.5 ps
    close: 2043 cells added, 2213 cells placed again, 4240 nets to route again
    close: after setup 11.3 ps, tns 0.0 ps, hold 2.1 ps
    close: 24 slew and 0 capacitance misses once routed

Sign-off
--------

``signoff run signoff/llr_top.toml --record`` on the GDS (12 threads),
read while it ran (the partitions as their Liberty views):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every timing item passes: setup +18.4 ps at SS, hold +22.4 ps at
       SS and +2.1 ps (func) and +1.1 ps (shift) at FF. The item fails only
       on the stale pending row of top-17's hold miss, now removed.
   * - crossings
     - fails: the AXI reset synchronizer's first stage feeds the AXI
       handshake outputs (``rst_n_early`` of 0842017) besides its second
       stage, and the reset scheme allows a stage to feed the next flop
       alone.
   * - clocks
     - fails on one pin: ``s_axi_rdata[2]``'s clock at 241.9 ps at TT
       against 60 ps, behind the AXI clock leaf
       ``clkbuf_1_0_1_axi_root_net``, a ``BUFx16f`` that the closing stage
       could not step up.
   * - ir
     - passes, 0.66% (VDD) and 0.68% (VSS) at the worst node, with the
       current at the 546 and 543 points of the bump map. Sign-off 1.6d
       notes that nothing fails under the ``tool:`` row of top-17, which
       goes.
   * - bench, coverage, mutants, equivalence, gate simulation, routing,
       placement, grid, power, SDC, exceptions, constrained
     - pass

The run's last lines::

    SIGNOFF FAIL llr_top (not signed off): 23 passed; failed: crossings, slack, clocks; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=16186 cell_area_um2=3687.2 wire_length_um=3.993e+05 power_mw=16.302

DRC passes. Electrical stays open: 17 pins over 320 ps at SS (worst
``wire13902/A`` at 365.5 ps), 9 at TT and 2 at FF, at the inputs of the
closing stage's wire buffers (top-17: 13 pins). Levels stays open: the
check finds no run of each partition's own that judged the GDS merged here.
The goal of 200 Gb/s stays open at 197.76 Gb/s.
