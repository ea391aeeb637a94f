Buffer partition run 19: a second closing pass for slew, routing only its changes
=================================================================================

Run 19 tried to mend the 36 pins over the slew limit of run rxbuf-18 by a
second pass of the closing stage on rxbuf-18's closed and extracted
database, on 6 threads, in a separate build folder. It used the flow of
commit 0940dbb with a trial patch that ran ``flow/lib/close.tcl`` with
``CLOSE_SOURCE=5_4_close`` into a stage of its own and routed only the nets
it changed. The trial stage was not kept. Its access point fix was, and lands with
this record.

Routing only changed nets had stopped on a pin without an access point
(DRT-1231) in channel-23 and in rxbuf-18's second trial. Pins that repair
moves to a new net lose their access points, so the stage now runs
``pin_access`` on every pin before such a route. Here the router went
through with it::

    close: before setup -1.3 ps, tns -1.3 ps, hold 5.8 ps
    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0038] Inserted 21 buffers in 47 nets.
    close: after swaps setup 20.1 ps, tns 0.0 ps, hold 5.8 ps
    close: 23 cells added, 29 cells placed again, 56 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    close: after setup 7.8 ps, tns 0.0 ps, hold 5.8 ps
    close: 132 slew and 0 capacitance misses once routed

The route of 56 nets took 19 minutes and ended with 0 violations, and setup
rose from +2.8 ps to +7.8 ps on the flow's extraction (+12.3 ps after
filler). The slew misses did not move, though: 50 pins stayed over 320 ps
at SS in a separate timing session on the pass's extraction, the worst the
same configuration input at 505.5 ps and the inputs of the clock gates'
scan enable buffers (``enable_slice3_west_49/A`` at 484.4 ps). Repair found
47 nets over 270 ps and buffered them, but not these. Why repair passes
over them was not found in this session. The run was not signed off, and
rxbuf-18 stays the partition's result.
