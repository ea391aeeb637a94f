Channel run 31: a time-out's replay read overtaken by an ACK, from synthesis
============================================================================

Run 31 builds the channel partition from synthesis on the RTL of commit
7cbfda4, where a replay read granted in the cycle of an ACK's acceptance
redirects to the new tail with the ACK's own read result. The change adds
two registers of the ring result (22 bits) and a 2-bit pipeline to
``replay_ctrl``, so it is laid out by a new run and not by an ECO: the
routed databases of channel-30 and of the top above it were not at hand
on this machine, and an ECO would first have had to rebuild them. The
flow is that of channel-30, 6 threads, with a setup ECO added after the
slew ECO (below). Synthesis to GDS took 1 h 12 min, and the setup ECO
13 min. Sign-off counts 16,376 cells after synthesis, and the netlist
starts at 53.23% on the fixed outline.

An earlier start on a first version of the mend, which held replay reads
out of an ACK's acceptance step, was stopped in its second closing pass
once that version had been dropped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - -6.1
     - +11.7 / +1.2
   * - clock tree
     - -8.5
     - +32.7 / +19.2
   * - global routing, repaired
     - -0.3
     - +13.3 / -0.9
   * - clock and hold ECO, routed
     - -36.3
     - +22.9 / -2.9
   * - closing stage, routed and extracted
     - +8.2
     - +18.1 / +5.8
   * - second closing pass, routed and extracted
     - +10.7
     - +18.2 / +5.8
   * - slew ECO, as its session read it
     - -1.9
     - +8.0 / +1.0
   * - slew ECO, sign-off of that database
     - +0.2
     - +16.6 / +5.2
   * - setup ECO, routed and extracted
     - +10.6
     - +18.2 / +5.8

The slew ECO buffered three nets and split one, and its session then read
-1.9 ps at SS on ``rxq_data[4]`` and +1.0 ps of hold at FF, where the
second closing pass had ended at +10.7 ps and +5.8 ps on the same wires.
The port budgets count from the mean clock arrival, which the SDC finds
when it is read, and the slew session reads it before the extraction. It
then took ``u_pause_timers.timer[32]`` (296.0 ps) as the reference where
the closing pass had taken ``rxq_data[108]`` (308.6 ps). Sign-off of that
database (``--record``, 8 threads) gave SIGNOFF PASS with 28 checks, but
setup only +0.2 ps, from ``u_replay_ctrl.skip_known`` to the address of a
replay macro, the redirect's path that the change lengthens::

    setup/func/SS 0.0002 ns (at least 0), u_replay_ctrl.skip_known$_SDFF_PN0_/QN
      to u_replay_buffer.g_bank[0].u_low.u_macro/addr_in[6]
    output_setup/func/SS 0.012503 ns (at least 0), rxq_data[4]$_DFF_P_/QN to rxq_data[4]

Flat timing of a top reads a partition's internal paths with the top's
own clock tree, so 0.2 ps leaves no margin for it. The setup ECO
(``flow/lib/setup_eco.tcl``) reads the slew ECO's database, reads the SDC
again after the extraction, and swaps threshold voltages alone to a
margin of 10 ps::

    setup: before setup 0.2 ps, tns 0.0 ps, hold 5.8 ps
    setup: after setup 10.7 ps, tns 0.0 ps, hold 5.8 ps
    setup: 32 cells swapped
    setup: 64 nets to route again
    setup: routed setup 10.6 ps, tns 0.0 ps, hold 5.8 ps

Its first version kept every wire. Sign-off then found the 64 nets of the
swapped cells open where their wires met the pins, after the incremental
global route, and failed routing, LVS and parasitics on them::

    fail opens: 64 of 25805 signal nets open: _13450_ (_24157_/A1 on M1 at
      79.623 43.893 um does not reach _15385_/Y), ...

The stage now routes those nets again. The finishing stage's own report
still reads the SDC before the extraction and gives -1.8 ps.

Sign-off of the final database (``--record``, 8 threads, 14 min, on the
bench of 7cbfda4) gave SIGNOFF PASS with 28 checks: setup +11.4 ps at SS
(``rx_data[68]`` into ``u_rx_checker.refused_or_cut``), ports +12.4 ps,
hold +16.6 ps at SS and +5.2 ps at FF (``pcs_rx_data[21]``), both modes,
every data slew under 320 ps (311 ps at worst), IR drop 0.52% (VDD) and
0.48% (VSS), 59.05 mW, DRC and LVS clean. Lines 739 of 739 and branches
290 of 290. Mutants 29 of 30 and 20 of 20, the survivor the equivalent
``!link_init`` stuck at 1 in ``nack_read``.

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-30
     - channel-31
   * - setup, SS (ps)
     - +8.5
     - +11.4
   * - hold, FF (ps)
     - +6.7
     - +5.2
   * - cell area (um2)
     - 3465.9
     - 3490.3
   * - power, TT (mW)
     - 58.9
     - 59.05
   * - hold buffers
     - 8.66% (4,117)
     - 8.83% (4,228)
   * - SLVT cells
     - 2.21%
     - 3.20%

The project's checks on the final database: hold buffers 8.83% of the cell
area (4,228 cells), SLVT 3.20% of cells, and the scan shift simulation
passes 4 chains with 74,551 checks. The top has not yet been built on
this channel, so flat timing, insertion delay and skew are not measured on
it.
