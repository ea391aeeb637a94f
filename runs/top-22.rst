Top run 22: channel-29 and rxbuf-25, every wire routed again in the second closing pass
=======================================================================================

Run 22 builds the top from synthesis on the RTL of 73b58b1 (16,095 cells
after synthesis), on the views of channel-29 (the channel RTL of e2702c5)
and rxbuf-25, at 6 threads, in a clone of the repository with those
partitions' final databases. Its flow is that of top-21 with one change,
made while the run went on:

- the second closing pass routes every wire again (802aa46), where it had
  routed only the nets it changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - placement
     - +14.8
     - -30.7 (AXI domain in a two-corner session)
   * - clock tree
     - +0.7
     -
   * - ECO, routed
     - -89.0
     - -93.6
   * - first closing pass, routed and extracted
     - +11.2
     - -19.9
   * - second closing pass, every wire routed again, extracted
     - +23.0
     - +0.7
   * - slew ECO
     - +9.2
     -

The first closing pass ended at -19.9 ps of hold at FF on the station
registers of channel 3's host transmit data (``host_tx3_data[163]`` to
``channel_tx_data[931]``). The second pass buffered 1,118 nets that were
longer than 90 um once routed and repaired hold with 422 buffers::

    close: before setup 4.0 ps, tns 0.0 ps, hold -195.0 ps
    close: after hold setup 23.6 ps, tns 0.0 ps, hold 3.3 ps
    close: 1542 cells added, 1542 cells placed again, 3072 nets to route again

The hold of -195 ps in the first line is the two-corner session's reading
of the AXI domain, which the stage leaves to the hold ECO.

Routing only the 3,072 changed nets first stopped on a pin without access
(DRT-1231) and then stayed at 1,850 violations through all 61 iterations,
and again through a second round on the 624 nets in them::

    [INFO DRT-0199]   Number of violations = 1850.
    close: 624 nets in routing violations routed again

The violations were shorts, end-of-line and spacing on M2 to M6, all in two
corridors that the new wire buffers went into: the west strip along the
buffer partition's west edge (x 30 to 37 um, y 205 to 345 um) and the
station channel above channel 0. The run was stopped in its third routing
round. With every wire routed again on the same placement (802aa46), the
router reached 0 violations, and the pass ended at +23.0 ps of setup and
+0.7 ps of hold::

    close: 1542 cells added, 1542 cells placed again, 35307 nets to route again
    close: after setup 23.0 ps, tns 0.0 ps, hold 0.7 ps
    close: 17 slew and 0 capacitance misses once routed

The slew ECO buffered six nets over 280 ps. The hold ECO, at the fast corner
alone, added 44 cells for the AXI domain and found no core clock endpoint
that missed hold, so no buffer was put before a partition pin this time::

    hold: round 1, fast hold of the AXI domain -8.0 ps (func) and 18.4 ps (shift) before
    hold: round 1, func fast hold -8.0 ps before, 10.1 ps after, 44 cells added
    hold: round 1, fast hold of the AXI domain 10.4 ps (func) and 18.4 ps (shift) after routing
    hold: round 2 not needed

Floorplan to GDS took 3 h 07 min, 40 min of it in the stopped pass.

Sign-off
--------

``signoff run signoff/llr_top.toml --record`` on the final database (9
threads, in the same build folder, 46 min, DRC 2,692 s of it) gave SIGNOFF
OPEN with 27 checks passed and two open::

    SIGNOFF OPEN llr_top (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=16090 cell_area_um2=3910.6 wire_length_um=3.9628e+05 power_mw=388.64
      setup_slack_ns=0.025632 hold_slack_ns=0.00075 timed_endpoints=23463

- slack passes every item: setup +25.6 ps at SS in func
  (``host_rx0_ready`` into ``u_rxbuf``), hold +0.75 ps at FF in both modes
  (``g_station[1].u_rxq_station.q[173]`` to ``u_retry_stats.event_q[36]``'s
  scan input);
- levels finds the sign-offs of channel-29 and rxbuf-25 in the same build
  folder, both SIGNOFF PASS on the bench of 73b58b1;
- clocks (port register skew 22.3 ps against 45.7, clock pin slew 45.4 ps
  at TT), electrical, crossings, DRC (258 rules), LVS, routing,
  equivalence, gate simulation, power (388.6 mW), coverage (lines 1,196 of
  1,196, branches 500 of 501, the NACK repeat count's saturated arm) and
  mutants (30 of 30, 20 of 20) pass;
- ir stays under its ``tool:`` row (4.04% VDD and 8.55% VSS at the
  partition nodes), and the goal of 200 Gb/s under its row (197.76 Gb/s).

Checks of the project
---------------------

On the sign-off outputs of top-22, channel-29 and rxbuf-25 (all at 6
threads, in the same build folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Top-21
   * - flat timing, func
     - met: setup +9.2 ps at SS (``u_rxbuf/u_slice0.slots_valid[0]`` to a
       stage register), hold +21.3 ps at SS and +0.7 ps at FF
       (``g_station[1].u_rxq_station.q[173]`` to
       ``u_retry_stats.event_q[36]/SI``)
     - setup -5.7 ps, hold -0.6 ps at FF
   * - flat timing, shift
     - met: hold +24.7 ps at SS and +0.7 ps at FF
     - hold +7.4 ps at FF
   * - clock tree
     - met: insertion 585.2 ps at SS (a buffer partition register,
       ``u_slice0.g_bank[1].u_sram.wdata[126]``), 416.5 ps at FF; skew
       82.6 ps at SS, 66.9 ps at FF
     - insertion 604.1 ps, skew 98.2 ps
   * - shares
     - hold cells 12.08% of the cell area (4,953 cells), over the 10%
       limit; SLVT 2.98%
     - 11.28%, 2.09%
   * - scan shift simulation
     - 24 chains, 222,069 checks pass
     - 222,125 checks
   * - ``make top-ir``
     - 0.98% (VDD, at channel 3 and the buffer partition) and 0.97% (VSS,
       at the buffer partition and channel 0), 0.87% at the top's own
       cells
     - 0.98%, 0.97%

Every driver in the flat sessions was annotated. The flat check's tightest
hold path runs from a station register to a scan input in the top's
statistics block, at 0.7 ps. In top-21 the hold ECO's buffer before
``u_rxbuf/host_rx3_ready`` cost flat setup, and this run has none there.
The buffer partition's sinks arrive from the chip pin between 502.6 and
585.2 ps at SS, 18.9 ps earlier than in top-21, and the top's own
registers between 513.5 and 555.3 ps, so both insertion and skew now pass
with the buffer partition's own spread of 82.6 ps unchanged.
