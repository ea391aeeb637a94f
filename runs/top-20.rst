Top run 20: the AXI reset from the synchronizer's second stage, on channel-27 and rxbuf-25
==========================================================================================

Run 20 builds the top from synthesis on the RTL of commit 638d066, in which
the AXI handshake outputs take the reset from the AXI synchronizer's second
stage and the divider's ``running`` register, on the views of channel-27
and rxbuf-25 (the views of rxbuf-25 were written again from its final
database, since rxbuf-24's had stood in the build). It ran with 6 threads
in one build folder that holds both partitions and their own sign-off
runs. The flow is that of commit 5424408: the slew ECO of top-19's
clocks and electrical misses, and a new hold ECO at the fast corner alone.

The run was started three times. In the first, the multicycle path from
``u_running`` to the AXI ports counted the capturing clock, two AXI periods,
and put the hold check an AXI period early (-1062.9 ps at FF at global
routing); it now counts ``core_clk`` (``-start``). The same start showed
-189.6 ps of setup at global routing on a scan input, from a falling-edge
lockup latch by the station channel to the AXI registers in the west strip,
so the scan inputs of the top's flops now have no setup in func, as the
scan ports had. The second start stopped at the floorplan on that
exception's warning, since the synthesized netlist has no scan flops yet.
The third ran from floorplan to GDS in 1 h 55 min (18:51 to 20:46).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - +14.6
     - +11.4 / -30.2
   * - clock tree
     - +0.1
     - -313.9 / -239.3
   * - global routing, repaired
     - +0.9
     - -318.0 / -242.3
   * - AXI hold in a fast-corner session (225 cells), then the clock and
       hold ECO (3,683 cells), routed
     - -59.5
     - -12.7 / -29.9
   * - closing stage, routed and extracted
     - +4.1
     - -0.5
   * - slew ECO: 13 nets over 280 ps buffered, no clock leaf over 68 ps
     - -6.1 (both corners in one session)
     - 

The closing stage's figures come from two-corner sessions, in which the AXI
clock takes part of the slow corner's latency. Sign-off of the slew ECO's
database found setup met and hold at FF -10.0 ps in func, on 21 paths from
the AXI registers into the partitions' configuration pins, and -1.6 ps in
shift on ``host_rx3_ready``::

    FAIL  slack        34 of 36 items passed, 60 s
      fail hold/func/FF: -0.009994 ns (at least 0), cfg_xoff_threshold[17]$_SDFFE_PN1P_/QN to u_rxbuf/cfg_xoff_threshold[17]; 21 of 11501 endpoints miss
      fail hold/shift/FF: -0.001622 ns (at least 0), host_rx3_ready to u_rxbuf/host_rx3_ready; 2 of 11501 endpoints miss

That sign-off was stopped there, and a hold ECO (``flow/lib/hold_eco.tcl``)
now follows the slew ECO. It reads the fast corner alone, which gives the
same -10.0 ps, repairs both modes to 10 ps, legalizes the new buffers alone
and routes only their nets::

    hold: round 1, func fast hold -10.0 ps before, 10.4 ps after, 115 cells added
    hold: round 1, shift fast hold 8.0 ps before, 10.1 ps after, 62 cells added
    hold: round 1, fast hold -3.8 ps (func) and 9.8 ps (shift) after routing
    hold: round 2, func fast hold -3.8 ps before, 10.5 ps after, 0 cells added
    hold: round 2, fast hold -3.4 ps (func) and 10.0 ps (shift) after routing

One endpoint, ``u_rxbuf/cfg_xoff_threshold[48]``, stays short: at the start
of each round the repair reads it on its own estimates at +10.5 ps and
leaves it, in a session of its own as well. The first hold ECO of the run
ran all rounds in one session, and one start was made with eight threads by
mistake, which rewrote the stage stamps and the floorplan database before
it was stopped; the stamps were written again at six threads, the
synthesized netlist was the same, and no later stage was redone.

Sign-off
--------

``signoff run signoff/llr_top.toml --record`` (12 threads) on the hold
ECO's GDS, with the partitions' own sign-off runs of this build named in
the configuration:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - fails: setup -79.5 ps at SS in func on 4 endpoints, ``host_rx1_ready``
       into ``u_rxbuf/host_rx1_ready`` and the like, through the hold
       buffers that the ECO put on ``host_rx<c>_ready`` for -1.6 ps of hold
       in shift, in a session that does not see SS; hold -3.4 ps at FF in
       func on ``u_rxbuf/cfg_xoff_threshold[48]``, met in shift
   * - crossings
     - passes: the AXI synchronizer's first stage feeds its second alone
   * - electrical
     - passes: the slew ECO buffered the 13 nets over 280 ps; the pending
       row of top-19 is removed
   * - clocks
     - the AXI clock pin of top-19 passes; one port register
       (``channel_tx_data[825]``) is 47.9 ps from the mean at SS against
       45.7 ps
   * - ir
     - fails at the five partition nodes only: each partition's power
       stands as one node on M1 (4.02% VDD, 8.52% VSS), while the top's own
       cells read 1.09% and 0.71%; a ``tool:`` row, and ``make top-ir``
       reads 0.98% with each partition's current at its joins
   * - gate simulation
     - fails on the final netlist, every run at cycle 3 from its power-up
       state, on the bench's new check of the AXI outputs, which commit
       c772860 starts once the divider's registers are known; the
       sign-off's gate simulation then passes all 24 runs on the same
       netlists (``--only gatesim``)
   * - levels
     - both partitions pass, their own runs of this build named; the item
       fails only on the stale pending row of top-19, now removed, as does
       electrical
   * - DRC, LVS
     - pass, DRC on 375 of the die's 1,872 windows
   * - bench, coverage, mutants, equivalence, exceptions, SDC, power,
       routing, placement, grid, macros
     - pass

The run's last lines::

    SIGNOFF FAIL llr_top (not signed off): 22 passed; failed: gatesim, ir, slack, electrical, levels; open: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=16090 cell_area_um2=3661.7 wire_length_um=3.8452e+05 power_mw=386.52 ... setup_slack_ns=-0.079452 hold_slack_ns=-0.003411

The project's own checks on this set:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``checks/flat_timing.tcl``)
     - setup -90.2 ps at SS in func on 112 endpoints, the same inputs into
       the buffer partition; hold met, +6.7 ps (func) and +7.4 ps (shift)
       at FF, +24.7 ps at SS
   * - flat clock tree (``checks/clock_tree.tcl``)
     - insertion 607.5 ps at SS against 595 ps, at
       ``u_rxbuf/u_slice0.g_bank[1].u_sram.wdata[126]``; skew 97.4 ps at
       SS, 83.7 ps at FF
   * - hold and SLVT shares (``checks/layout_shares.tcl``)
     - hold cells 11.27% of the top's cell area (10.83% before the hold
       ECO), SLVT 2.31%
   * - scan shift (``tests/scan/run.sh``)
     - 24 chains, 222,193 checks pass
   * - top IR (``make top-ir``)
     - 0.98% (VDD) and 0.97% (VSS) at the buffer partition, its own drop
       included
