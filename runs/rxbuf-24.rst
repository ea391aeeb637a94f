Buffer partition run 24: the reset pin at the middle of the south edge
======================================================================

Run 24 builds the buffer partition from synthesis at commit 806b62f, 6
threads, beside the channel's run 27. Its RTL is that of rxbuf-23: the
repairs of this round touch only the channel and the top. The reset pin
moved from the west edge to the south edge beside the clock pin, in the gap
between slices 1 and 2 (x = 238.5 um), so that no slice's reset register is
more than half the partition from it. In rxbuf-23 slice 2's register, 250 um
from the west edge, missed setup by 31.6 ps within the 503 ps input budget.
The flow is that of HEAD at the time: clock leaf drivers stepped up from
68 ps and new nets estimated with twice the platform's wire resistance
(both set after rxbuf-23, not run before). The netlist starts at 51.96% on
the fixed outline, as in rxbuf-23.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
     - rxbuf-23, setup
   * - placement
     - +1.3
     - +13.1 / -6.7
     - -9.1
   * - clock tree
     - +0.2
     - +38.4 / +14.5
     - -24.6
   * - global routing, repaired
     - 0.0
     - +25.5 / +7.1
     - -40.5
   * - detailed routing, extracted (closing stage's first reading)
     - -86.1
     - -0.3
     -
   * - first closing pass, routed and extracted
     - -24.6
     - +7.4
     - -82.2
   * - second closing pass
     - see below
     -
     - -30.9

First closing pass (1 h 56 min, one DRT-1231 retry and two rounds on 396
nets in routing violations)::

    close: before setup -86.1 ps, tns -1642.9 ps, hold -0.3 ps
    close: 117 clock leaf drivers stepped up, 1 leaves still over 68 ps
    close: after swaps setup 20.1 ps, tns 0.0 ps, hold 0.8 ps
    close: on kept extraction setup -10.0 ps, tns -19.2 ps, hold -29.8 ps
    close: setup round 1 on kept extraction setup 10.8 ps, tns 0.0 ps, hold -29.8 ps
    close: after electrical repair setup -8.4 ps, tns -81.1 ps, hold 5.2 ps
    close: after second swaps setup 20.3 ps, tns 0.0 ps, hold 5.2 ps
    close: after hold on kept extraction setup 16.1 ps, tns 0.0 ps, hold 5.2 ps
    close: 597 cells added, 716 cells placed again, 1441 nets to route again
    close: after setup -24.6 ps, tns -90.1 ps, hold 7.4 ps
    close: 62 slew and 0 capacitance misses once routed

Second closing pass::

    close: before setup -24.6 ps, tns -90.5 ps, hold 7.4 ps
    close: 13 clock leaf drivers stepped up, 1 leaves still over 68 ps
    close: on kept extraction setup 2.0 ps, tns 0.0 ps, hold 7.4 ps
    close: after second swaps, on kept extraction setup 5.8 ps, tns 0.0 ps, hold 7.4 ps
    close: 19 cells added, 36 cells placed again, 80 nets to route again
    close: after setup 9.4 ps, tns 0.0 ps, hold 6.3 ps
    close: 30 slew and 0 capacitance misses once routed

The second pass stepped up 13 more clock leaf drivers and found no larger
driver for one, ``u_slice0.g_slot[2].u_slot_gate.u_icg_clone46``, already
an ``ICGx8DC``. Its gated clock net has 31 flops within 14 um by 14 um.

Sign-off
--------

``signoff run signoff/llr_rxbuf.toml --record`` on the final GDS (8
threads, beside the top's run; DRC took 1,328 s)::

    SIGNOFF FAIL llr_rxbuf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=51896 cell_area_um2=11551 wire_length_um=8.2956e+05 power_mw=136.23
      setup_slack_ns=0.009414 hold_slack_ns=0.006253 timed_endpoints=74306

Setup +9.4 ps inside (``u_slice0.slots_valid[0]`` to a stage register)
and +20.4 ps at an output, hold +6.3 ps at FF; every data slew under
320 ps (worst 316.6 ps at SS); IR drop 0.68% (VDD) and 0.66% (VSS); DRC,
LVS, routing, gate simulation and the mutants (30/30 and 18/20) pass;
136.2 mW. The clocks check fails on 23 clock pins at TT, up to 77.1 ps
against 60 ps, all on the gated clock of that ``ICGx8DC``
(``u_slice0.g_slot[2].row_data[383]`` the worst); its worst pulse width is
on the same pins. rxbuf-23 failed the same item at 61.2 ps on three pins.
The rst_n path that failed rxbuf-23 is no longer among the worst.

Scan shift through the final database (``tests/scan/run.sh``) passes: 4
chains, 280,296 checks.

Not done: the leaf needs its clock gate split in two (a clone for half of
its flops) or its net routed again on upper layers. Either changes the
partition's views, on which the top's run 19 was started.
