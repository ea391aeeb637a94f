Buffer partition run 25: slew ECO on rxbuf-24
=============================================

Run 25 is rxbuf-24's build folder, copied into a fresh clone at commit
eee1003 (6 threads). That commit adds the slew ECO to the buffer
partition (``SLEW_ECO_CLOCK_LIMIT`` 68 ps, ``SLEW_ECO_LIMIT`` 300 ps) and
makes it the source of the finish stage, so the slew ECO, finish and GDS
ran on rxbuf-24's second closing pass and every other stage was kept. It
answers rxbuf-24's one failing check: 23 clock pins at 77.1 ps at TT
behind ``u_slice0.g_slot[2].u_slot_gate.u_icg_clone46``, an ``ICGx8DC``
that the closing stage could not step up.

The ECO split two clock leaves, each ``ICGx8DC`` with 31 flops, and
buffered two data nets (49 min, most of it in pin access and detailed
routing of the whole partition)::

    slew: before setup 9.4 ps, hold 6.3 ps, 2 slew misses over 300 ps
    slew: _11127_, 2 loads, buffered at 182.736 52.65
    slew: net19107, 1 loads, buffered at 323.865 61.56
    slew: clock leaf u_slice0.g_slot\[0\].u_slot_gate.u_icg_clone8, 31 sinks up to 68.2 ps, 15 moved to ..._split
    slew: clock leaf u_slice0.g_slot\[2\].u_slot_gate.u_icg_clone46, 31 sinks up to 82.5 ps, 15 moved to ..._split
    slew: after setup 9.2 ps, hold 7.4 ps, 1 slew misses over 300 ps

The top's run 19 was started on rxbuf-24's views before this run, so its
views and GDS do not include these changes.

Sign-off
--------

``signoff run signoff/llr_rxbuf.toml --record`` on the final GDS (8
threads, beside the top's run; DRC took 1,305 s)::

    SIGNOFF PASS llr_rxbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=51896 cell_area_um2=11553 wire_length_um=8.2958e+05 power_mw=136.25
      setup_slack_ns=0.009188 hold_slack_ns=0.007383 timed_endpoints=74310

Setup +9.2 ps inside and +18.7 ps at an output, hold +7.4 ps at FF, worst
data slew 305.9 ps at SS, clock pin slew 58.7 ps at TT
(``u_slice0.xon_threshold[55]``; the split leaves are no longer the
worst), port skew 25.4 ps, IR drop 0.68% (VDD) and 0.66% (VSS), 136.2 mW.
Hold buffers are 6.93% of cell area and SLVT cells 2.52%. The mutant check
leaves survivors 94 and 110, traced in the verification plan.

The same database was signed off again on the bench of 73b58b1, in the
build folder of top-22 (``--record``, 4 threads, 41 min): SIGNOFF PASS with
28 checks and the same figures, lines 339 of 339, branches 141 of 141,
mutants 30 of 30 and 18 of 20 with the same two survivors.

It was signed off a third time on the bench of be33af1, which adds the
idle-beat sweeps of the ``nack`` run, in the build folder of top-23
(``--record``, 4 threads, 49 min): SIGNOFF PASS with 28 checks and the same
figures, lines 339 of 339, branches 141 of 141, mutants 30 of 30 and 18 of
20 with the same two survivors. The slew ECO's script changed at f067ab2
for the channel, so the stage ran again here on the unchanged second
closing pass. Its netlist, DEF, SPEF, views and abstract are byte for byte
those of rxbuf-25, and KLayout's layout comparison finds the GDS identical.
