Channel run 29: the ACK's ring read ahead of queued writes, from synthesis
==========================================================================

Run 29 builds the channel partition from synthesis on the RTL of commit
e2702c5, where an ACK's descriptor read yields only to a full write queue
and is made again in the next cycle when it loses, with the flow of
channel-28, at 6 threads, in a build folder of its own beside top-21.
Synthesis to the three timing views took 1 h 23 min, beside top-21's
stages. Synthesis gives 16,217 cells (16,121 in channel-28), and the
netlist starts at 53.12% on the fixed outline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - -1.1
     - +10.3 / +1.3
   * - clock tree
     - -3.4
     - +32.5 / +19.7
   * - global routing, repaired
     - -0.2
     - +6.1 / +1.5
   * - clock and hold ECO, routed
     - -46.6
     - +19.4 / +3.3
   * - closing stage, routed and extracted
     - -2.3
     - +7.6
   * - second closing pass, routed and extracted
     - -17.5
     - +8.4
   * - slew ECO, final
     - +2.5
     - +21.3 / +8.5

The second closing pass swapped and buffered to +0.2 ps on its estimates
and ended at -17.5 ps once routed. The slew ECO, which buffers five nets
with a load over 280 ps, took setup back to +2.5 ps::

    slew: before setup -17.5 ps, hold 8.5 ps, 30 slew misses over 280 ps
    slew: after setup 2.5 ps, hold 8.5 ps, 11 slew misses over 280 ps

Its sign-off (``--record``, 6 threads, on the bench of e2702c5) gave
SIGNOFF PASS with 28 checks: setup +1.0 ps at an output (``rxq_data[6]``)
and +15.0 ps inside at SS, hold +8.3 ps, every slew under 320 ps (269 ps
at worst), IR drop 0.53% (VDD) and 0.61% (VSS), 58.8 mW, DRC and LVS
clean. Lines 723 of 726 and branches 283 of 286: the branch of
``replay_ctrl`` that makes an ACK read again (lines 133 to 135) is never
taken on the bench, so the full write queue at an ACK's read is not
exercised. Mutants 27 of 30 and 20 of 20. Three survive: ``ack_retry_seq``
bit 5 stuck at 0 and ``write_full`` stuck at 0, both on that untaken
branch, and ``!link_init`` stuck at 1 in ``nack_read``, equivalent as
traced in the verification plan.

The project's checks on the final database: hold buffers 8.45% of the cell
area (3,983 cells), SLVT 2.77% of cells, and the scan shift simulation
passes 4 chains with 74,143 checks. A make of the check with 4 threads started the stages
again from synthesis, since the thread count is one of their settings; it
was stopped at the floorplan, the stamps were written again at 6 threads
and set back behind their outputs, and the final database, views and GDS
are those of the run.

A second sign-off (``--record``, 5 threads) ran in the build folder of
top-22 on the bench of 73b58b1, which adds the six-ACK retry rounds. It gave
SIGNOFF PASS with 28 checks in 13 min and the same figures (setup +1.0 ps,
hold +8.3 ps, 58.8 mW). The retry branch is now reached: lines 726 of 726,
branches 285 of 286 (the NACK repeat count's saturated arm), and mutants 29 of
30 and 20 of 20, with the equivalent ``!link_init`` mutant the only
survivor.

A clean clone at 73b58b1 with an empty build folder, built with
``make gds-llr_channel THREADS=6`` in 77 min beside the top's run, gave the
same synthesized netlist, final netlist and DEF, the same SPEF but for its
date line, and a GDS that KLayout's layout comparison finds identical.
