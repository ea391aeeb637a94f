Channel run 24: release build from a clean checkout, tree target 270 ps
=======================================================================

Run 24 built ``llr_channel`` from synthesis in an empty build folder of a
fresh clone, with the flow of commit 91676c3 up to GDS (the channel's stage
rules read no file that later commits changed), on 6 threads. It is the
first channel built with the electrical repair that lets ``scan_en`` and
``test_mode`` go at global routing and in the closing stage, with a second
repair after hold buffering (commit 732a795), and with a tree target latency
of 270 ps instead of 300 ps (commit 91676c3). The whole run took 53 minutes
from synthesis to GDS on this machine.

The target came down because, on the routed set of top-15, channel-23 and
rxbuf-18, the channels' sinks averaged 592.2 ps after the top's clock pin
at SS and the buffer partition's 552.7 ps, and the latest channel sink set
the block's insertion at 619.6 ps against 595.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - -0.0
     - +1.2
   * - tree stage
     - -3.4
     - +20.0
   * - global routing, repaired
     - +0.1
     - +9.1
   * - ECO, on its extraction
     - -21.1 (-35.1 total)
     - +9.7
   * - closing stage, on its extraction
     - +10.0
     - +10.0

At the tree stage the channel's sinks lie 271.4 to 312.2 ps after its clock
pin at SS (mean 290.3 ps, spread 40.8 ps). The closing stage::

    close: before setup -28.8 ps, tns -258.3 ps, hold 3.2 ps
    close: 67 clock leaf drivers stepped up, 0 leaves still over 72 ps
    close: after swaps setup 11.4 ps, tns 0.0 ps, hold 4.8 ps
    close: 906 hold buffers taken out
    close: after recovery setup -3.7 ps, tns -3.7 ps, hold 2.1 ps
    close: after hold setup -3.7 ps, tns -3.7 ps, hold 8.7 ps
    close: after electrical repair setup -3.7 ps, tns -3.7 ps, hold 9.4 ps
    close: after second swaps setup 12.5 ps, tns 0.0 ps, hold 9.4 ps
    close: -885 cells added, 45 cells placed again, 967 nets to route again
    close: after setup 10.0 ps, tns 0.0 ps, hold 8.8 ps
    close: 6 slew and 0 capacitance misses once routed

The changed nets routed with 0 violations and without the DRT-1231 stop
of channel-23. The 6 slew misses are against the stage's own limit of
270 ps, and sign-off's electrical check passes.

Sign-off
--------

``make signoff-llr_channel`` (``signoff run signoff/llr_channel.toml``, 6
threads) gave::

    SIGNOFF PASS llr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3390.3 ... power_mw=61.063 period_ns=0.914
      setup_slack_ns=0.010038 hold_slack_ns=0.00851 timed_endpoints=20434

``checks/layout_shares.tcl`` on the final database::

    llr_channel hold buffers 4002, 291.7 um2, 8.61% of cell area, limit 10%
    llr_channel SLVT cells 475, 2.02% of cells, limit 28%

The views for the top were written with the derates that
``write_timing_model`` leaves out (commit 0957b69)::

    view derate: slow, 1848 port arcs moved, largest 27.62 ps (setup) and 23.59 ps (hold)
    view derate: fast, 1848 port arcs moved, largest 13.29 ps (setup) and -16.24 ps (hold)
