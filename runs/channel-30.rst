Channel run 30: the hold below the tail after a redirect, from synthesis
========================================================================

Run 30 builds the channel partition from synthesis on the RTL of commit
be33af1, where the hold that keeps a frame below the tail from starting
compares the next frame as it stands after the edge, with the flow of
channel-29, at 6 threads, in the build folder of the top that follows it.
Synthesis to the three timing views took 1 h 24 min, and the slew ECO and
the stages after it ran twice more, about 15 min each, as below. Synthesis
gives 16,383 cells
(16,217 in channel-29), and the netlist starts at 53.20% on the fixed
outline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - -0.8
     - +9.5 / +1.2
   * - clock tree
     - -1.1
     - +37.8 / +20.0
   * - global routing, repaired
     - -1.5
     - +16.6 / +1.9
   * - clock and hold ECO, routed
     - -36.2
     - +5.0 / -10.2
   * - closing stage, routed and extracted
     - -6.1
     - +25.9 / +7.2
   * - second closing pass, routed and extracted
     - -17.9
     - +25.4 / +7.3
   * - slew ECO, final
     - +8.5
     - +25.4 / +8.1

The second closing pass ended at -17.9 ps on paths from
``u_replay_ctrl.skip_known`` to the tx_framer's select registers. The last
net of those paths runs from a BUFx16f, beside one near load, to 16 select
registers in two groups about 50 um east, whose far loads read up to
320.2 ps. The slew ECO as it stood put one BUFx12f halfway to the
centroid of all 17 loads and gave it every load, the near one too::

    slew: before setup -17.9 ps, hold 8.2 ps, 30 slew misses over 280 ps
    slew: after setup -79.1 ps, hold 8.1 ps, 11 slew misses over 280 ps

The worst path then crossed the new buffer (97.5 ps) and the near load
behind it (84.9 ps). Two buffers at the centroids of the two halves, still
taking every load, gave -119.4 ps, since the near load went with the first
half. Commit f067ab2 gives the channel's slew ECO a setting,
``SLEW_ECO_SPLIT`` (8), under which only the loads over the limit move and
a net with at least that many gets a buffer halfway to each half's
centroid. The buffers at the centroids themselves gave -5.3 ps, and
halfway to them::

    slew: net13358, 16 loads over the limit, split: 8 at 56.938 133.853, 8 at 57.471 144.383
    slew: after setup 8.5 ps, hold 8.1 ps, 11 slew misses over 280 ps

The buffer partition has no such setting and takes the same path as
before. Its slew stage ran again on the changed script and gave the same
figures as rxbuf-25.

The project's checks on the final database: hold buffers 8.66% of the cell
area (4,117 cells), SLVT 2.21% of cells, and the scan shift simulation
passes 4 chains with 74,143 checks.

Its sign-off (``--record``, 5 threads, 14 min, on the bench of be33af1)
gave SIGNOFF PASS with 28 checks: setup +8.5 ps and hold +25.4 ps at SS,
+6.7 ps at FF, both modes, IR drop 0.53%, 58.9 mW, DRC and LVS clean.
Lines 728 of 728 and branches 287 of 287. Mutants 29 of 30 and 20 of 20,
the survivor the equivalent ``!link_init`` stuck at 1 in ``nack_read``.
