Channel run 25: release build
=============================

Run 25 built ``llr_channel`` from synthesis in an empty build folder of a
fresh clone at commit 6091d42, on 6 threads, as the channel of the release
set. The stages before closing read the same files as in channel-24, and
the closing stage's only change (commit 6091d42, a retry where the router
stops on a pin without an access point) did not come into play. Synthesis
to GDS took about 50 minutes beside the buffer partition's run.

Every line of the closing stage equals channel-24's::

    close: before setup -28.8 ps, tns -258.3 ps, hold 3.2 ps
    close: after second swaps setup 12.5 ps, tns 0.0 ps, hold 9.4 ps
    close: -885 cells added, 45 cells placed again, 967 nets to route again
    close: after setup 10.0 ps, tns 0.0 ps, hold 8.8 ps
    close: 6 slew and 0 capacitance misses once routed

Sign-off
--------

``signoff run signoff/llr_channel.toml --record`` on the GDS (3 threads,
20 minutes)::

    SIGNOFF PASS llr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3390.3 wire_length_um=2.7617e+05 power_mw=61.063
      setup_slack_ns=0.010038 hold_slack_ns=0.00851 timed_endpoints=20434

The figures are channel-24's, apart from 207 um more wire.
