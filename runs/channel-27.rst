Channel run 27: the repaired RTL, from synthesis
=================================================

Run 27 builds the channel partition from synthesis on the RTL of commit
4dd8144 (the error event at an acceptance, the NACK repeat count, the end of
a replay, the skip of released frames and the grace after ``host_tx_ready``
falls), 6 threads, beside the buffer partition's run 24. Synthesis to GDS
took 58 min. The netlist starts at 53.00% on the fixed outline (53.22% in
channel-25).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - +1.3
     - +11.7 / +1.2
   * - clock tree
     - -6.1
     - +36.2 / +18.2
   * - global routing, repaired
     - -40.7
     - +20.1 / +8.1
   * - clock and hold ECO, routed
     - -12.0
     - +27.8 / +6.1
   * - closing stage, routed and extracted
     - +4.3
     - +6.5
   * - second closing pass
     - +6.2
     - +6.7
   * - slew ECO
     - +11.3
     - +27.4 / +8.7

First closing pass::

    close: before setup -10.5 ps, tns -114.0 ps, hold 2.1 ps
    close: 36 clock leaf drivers stepped up, 0 leaves still over 72 ps
    close: 1089 hold buffers taken out
    close: after second swaps setup 10.9 ps, tns 0.0 ps, hold 6.5 ps
    close: -1065 cells added, 41 cells placed again, 1151 nets to route again
    close: after setup 4.3 ps, tns 0.0 ps, hold 6.5 ps
    close: 34 slew and 0 capacitance misses once routed

Its sign-off (``--record``, 8 threads) gave SIGNOFF FAIL, 27 passed, on
electrical alone: 15 pins at SS, 19 at TT and 22 at FF over the 320 ps
slew limit, up to 330.3 ps at SS on the 11 loads of a ``BUFx16f`` wire
buffer (``net13071``) and on the loads of two placement buffers. Setup
+4.5 ps (output) and +9.8 ps inside, hold +6.9 ps, DRC, LVS and IR
(0.52% VDD, 0.47% VSS) passed, 58.6 mW.

The closing stage repairs slew on placement estimates. ``net4589`` runs
55 um east from a ``BUFx10`` to 11 loads, 24.9 fF of wire on the lower
layers, and the extraction gives 106 ps of wire delay and 318.5 ps of slew
at its far load, where the estimates showed none over the stage's 270 ps.

A second closing pass on the first one's routed database (commits b76a9ae and d535b60)
first stopped on a segmentation fault in ``repair_design``: it had taken
out 7 hold buffers whose loads moved onto ``net13071`` while the extraction
it read back still had them on the old nets (STA-1651). With hold buffer
recovery off in that pass it ran through, buffered two nets and gained
setup, but left 7 pins at SS (up to 324.5 ps) and 22 at FF (up to
341.1 ps) over the limit.

The slew ECO (``flow/lib/slew_eco.tcl``, commits f5189fc and b9fa079) then buffered the three nets with
loads over 280 ps at either corner, each with one ``BUFx12f`` halfway
between the driver and its loads, and routed only their nets::

    slew: before setup 6.2 ps, hold 8.7 ps, 33 slew misses over 280 ps
    slew: _14470_, 11 loads, buffered at 62.368 108.848
    slew: net13095, 11 loads, buffered at 63.067 66.224
    slew: net4589, 11 loads, buffered at 62.606 61.278
    slew: after setup 11.3 ps, hold 8.7 ps, 11 slew misses over 280 ps

On the final database the sign-off's electrical and slack checks pass
(setup +9.7 ps, hold +7.0 ps).

Sign-off
--------

``signoff run signoff/llr_channel.toml --record`` on the final GDS (8
threads, beside the buffer partition's closing stage; DRC took 458 s)::

    SIGNOFF PASS llr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=15938 cell_area_um2=3384 wire_length_um=2.7489e+05 power_mw=58.592
      setup_slack_ns=0.009733 hold_slack_ns=0.007048 timed_endpoints=20504

Setup +9.7 ps at an output (``rxq_data[136]``) and +11.3 ps inside, hold
+7.0 ps at FF, worst data slew 265.4 ps at SS, clock pin slew 53.9 ps at
TT, port skew 15.7 ps, IR drop 0.52% (VDD) and 0.47% (VSS). The mutant
check leaves survivor 21, traced in the verification plan.
