Buffer partition run 26: rxbuf-25 rebuilt from synthesis
========================================================

Run 26 builds the buffer partition from synthesis at commit 0a38240, 6
threads, beside the channel's run 31. Its RTL and flow are those of
rxbuf-25, whose build folder was not on this machine, and the top's next
run needs the partition's views and GDS in the same build folder as the
channel's. Every stage gave the figures of rxbuf-24 and rxbuf-25:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
     - Time
   * - placement
     - +1.3
     - +13.1 / -6.7
     - 11 min from synthesis
   * - clock tree
     - +0.2
     - +38.4 / +14.5
     - 6 min
   * - global routing, repaired
     - 0.0
     - +25.5 / +7.1
     - 15 min
   * - first closing pass, routed and extracted
     - -24.6
     - +24.9 / +7.4
     - 1 h 38 min after 29 min of detailed routing
   * - second closing pass, routed and extracted
     - +9.4
     - +24.7 / +6.3
     - 1 h 15 min
   * - slew ECO, final
     - +9.2
     - +24.7 / +7.4
     - 22 min

The slew ECO split the same two clock leaves and buffered the same two
nets as in rxbuf-25. Synthesis to GDS took 4 h 18 min.

Its sign-off (``--record``, 8 threads, 28 min, beside the top's run, on
the bench of 7cbfda4) gave SIGNOFF PASS with 28 checks and every figure
of rxbuf-25, so ``runs/signoff.csv`` did not change::

    SIGNOFF PASS llr_rxbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=51896 cell_area_um2=11553 wire_length_um=8.2958e+05 power_mw=136.25
      setup_slack_ns=0.009188 hold_slack_ns=0.007383 timed_endpoints=74310

IR drop 0.68% (VDD) and 0.66% (VSS). Lines 339 of 339 and branches 141 of
141. Mutants 30 of 30 and 18 of 20, with the survivors 94 and 110 traced in
the verification plan. The project's checks on the final database: hold
buffers 6.93% of the cell area (10,987 cells), SLVT 2.52% of cells, and the
scan shift simulation passes 4 chains with 280,296 checks.
