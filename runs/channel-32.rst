Channel run 32: the fifth round of channel repairs, from synthesis
==================================================================

Run 32 builds the channel partition from synthesis on the RTL of commit
4c10271, with the flow of channel-31 (c6aae12) and 6 threads. The mend
changes ``replay_ctrl``'s ACK read retry, the hold below the tail and the
redirect of a replay read behind an ACK, so it is laid out by a new run:
no routed database of channel-31 was on this machine. A first start on an
earlier version of the mend was stopped in its closing stage once the
bench showed that version leaving idle beats in two ACK bursts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - -6.9
     - +11.7 / +1.2
   * - clock tree
     - -4.4
     - +32.0 / +19.9
   * - global routing, repaired
     - -37.1
     - +18.4 / +5.7
   * - clock and hold ECO, routed
     - -80.0
     - +24.7 / +1.6
   * - first closing pass, routed and extracted
     - -17.9
     - +17.9 / -0.6
   * - second closing pass, routed and extracted
     - +5.9
     - +5.9 (FF)
   * - slew ECO
     - +4.0
     - +8.5 (FF)
   * - setup ECO, routed and extracted
     - +11.0
     - +5.8 (FF)

The worst path through the ECO and first closing pass ran from
``u_replay_ctrl.replay_behind_ack[1]`` through the redirect multiplexer to
a replay macro's address, with the macros' clock 61 ps earlier than the
launching register's. The setup ECO swapped three cells.

Sign-off of the final database (``--record``, 8 threads, on the bench of
4c10271) gave SIGNOFF PASS with 28 checks: setup +11.0 ps at SS, hold
+6.2 ps, 58.79 mW, cell area 3476.1 um2, 16,411 cells after synthesis::

    SIGNOFF PASS llr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the final database: hold buffers 8.68% of the cell
area (4,139 cells), SLVT 3.50% of cells, the scan shift simulation passes
4 chains with 74,755 checks, and the four-state check of the netlist
passes. CI's function checks on 4c10271 give lines 744 of 744, branches
291 of 291, mutants 29 of 30 (the equivalent ``!link_init`` survivor) and
20 of 20. The top has not been built on this channel.
