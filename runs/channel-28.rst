Channel run 28: the second round of channel repairs, from synthesis
===================================================================

Run 28 builds the channel partition from synthesis on the RTL of commit
538fbb9: a frame that waits after a first beat in the grace judged without
its own reservation, every ACK reading its descriptor at the ring's first
grant so that released frames are skipped within 10 cycles, and the replay
timer held off an expiry while a restart by an acceptance is pending. The
flow is that of channel-27 (two closing passes and the slew ECO), at 6
threads, beside the rebuild of the buffer partition's slew stage. Synthesis
to GDS and the three timing views took 67 min. Synthesis gives 16,121 cells
(15,945 in channel-27), and the netlist starts at 53.08% on the fixed
outline.

Two earlier starts of this run were stopped at the ECO stage, each when a
further RTL change came (the waiting frame's room counting its own first
beat, then the drop of a time-out's replay read behind a NACK).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
   * - placement
     - -0.1
     - +9.8 / +1.2
   * - clock tree
     - -6.4
     - +36.9 / +19.7
   * - global routing, repaired
     - -10.7
     - +18.2 / +3.1
   * - clock and hold ECO, routed
     - -33.3
     - +31.7 / +5.8
   * - closing stage, routed and extracted
     - +3.8
     - +4.9
   * - second closing pass
     - +10.4
     - +5.8
   * - slew ECO, final
     - +6.9
     - +25.2 / +5.4

First closing pass::

    close: before setup -33.8 ps, tns -1128.7 ps, hold -3.0 ps
    close: 48 clock leaf drivers stepped up, 0 leaves still over 72 ps
    close: 1099 hold buffers taken out
    close: after second swaps setup 10.2 ps, tns 0.0 ps, hold 5.8 ps
    close: -1073 cells added, 47 cells placed again, 1176 nets to route again
    close: after setup 3.8 ps, tns 0.0 ps, hold 4.9 ps

Slew ECO::

    slew: before setup 6.9 ps, hold 5.3 ps, 28 slew misses over 280 ps
    slew: _14646_, 11 loads, buffered at 63.151 113.033
    slew: net4734, 24 loads, buffered at 50.595 158.496
    slew: after setup 6.9 ps, hold 5.4 ps, 11 slew misses over 280 ps

(nine nets buffered in all).

Its sign-off (``--record``, 6 threads, in the top's build folder, on the
bench of commit e3856ef) gave SIGNOFF PASS with 28 checks: setup +10.1 ps
at an output (``rxq_data[211]``) and +11.3 ps inside at SS, hold +5.8 ps,
every slew under 320 ps (272 ps at worst), IR drop 0.54% (VDD) and 0.59%
(VSS), 58.6 mW, DRC and LVS clean. Lines 711 of 711, branches 278 of 279
(the else at ``ack_gen.sv:72``). Mutants 29 of 30 and 20 of 20: number 31,
a forced descriptor write from two pending writes instead of three, survives
and is traced in the verification plan.

The project's checks on the final database: hold buffers 8.72% of the cell
area (4,095 cells), SLVT 2.89% of cells, and the scan shift simulation
passes 4 chains with 73,901 checks.
