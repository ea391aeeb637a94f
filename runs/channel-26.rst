Channel run 26: closing stage again under commit 9b56221
========================================================

Run 26 is channel-25's build folder, copied into a fresh clone at commit
9b56221 (6 threads). That commit adds two settings to the closing stage
(CLOSE_KEEP_EXTRACTION, empty for the channel) and so changes the stage's
inputs: the closing stage, finish and GDS ran again on channel-25's ECO
database, and every other stage was kept.

Every line of the closing stage equals channel-25's::

    close: before setup -28.8 ps, tns -258.3 ps, hold 3.2 ps
    close: after second swaps setup 12.5 ps, tns 0.0 ps, hold 9.4 ps
    close: -885 cells added, 45 cells placed again, 967 nets to route again
    close: after setup 10.0 ps, tns 0.0 ps, hold 8.8 ps
    close: 6 slew and 0 capacitance misses once routed

Sign-off
--------

``signoff run signoff/llr_channel.toml --record`` on the GDS (3 threads,
beside the buffer partition's run; DRC took 1,220 s)::

    SIGNOFF PASS llr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3390.3 wire_length_um=2.7617e+05 power_mw=61.063
      setup_slack_ns=0.010038 hold_slack_ns=0.00851 timed_endpoints=20434

The figures are channel-25's.
