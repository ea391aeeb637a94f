Buffer partition run 12: hold repair at global routing, then no ECO
===================================================================

Run 12 rebuilt ``llr_rxbuf`` from synthesis on 6 threads with the flow of
commit e1c292a, on a new machine. Its tree stage repeats run rxbuf-11
exactly: setup -25.2 ps, hold +26.9 ps (SS) and +10.2 ps (FF) after repair.
Its views for the top were written from the tree stage, as before.

Hold repair on global-route parasitics
--------------------------------------

Run rxbuf-11 ended with 11,103 hold misses after routing, which its ECO
could not take. A comparison on the channel's tree stage showed why the
routed tree differs from the estimate: the router takes leaf clock nets on
M2 and M3 like signal nets, while the tree stage estimates every clock wire
on M5. A framer leaf of 10 registers was routed with 45 um of M2 and 79 um
of M3, and its registers arrived 66 ps later than estimated.

Commit a1ce5f8 therefore repaired hold at global routing, in both modes,
before the incremental routing. Global routing read setup -451.8 ps and
hold -188.4 ps (SS) and -164.2 ps (FF) before repair, and found 4,197
endpoints that miss hold after setup repair. Hold repair then ran for
40 minutes on one thread without finishing its first pass. A stack sample
showed why::

    grt::FastRouteCore::getOverflow2Dmaze
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::updateParasitics
    rsz::RepairHold::makeHoldDelay

Every hold buffer routes the design's changed nets again before the next
one goes in. The run was stopped, and commit 69ecb88 took the repair out
again.

Without the ECO
---------------

So that the buffer partition reaches GDS and sign-off in this pass, its
final database is written from detailed routing (``FINISH_SOURCE``
5_2_route), and hold stays open at sign-off. The run went on from global
routing with the flow of that commit.

Global routing repeated run rxbuf-11 (no overflow, setup -132.5 ps, hold
-150.2 ps at SS and -140.4 ps at FF after setup repair), and detailed
routing ended with no violation. The final database, extracted and timed
by the flow, reads setup -130.2 ps and hold -203.5 ps (SS) and -191.1 ps
(FF). On it ``checks/layout_shares.tcl`` gives 22,089 hold buffers, all from
the tree stage, 13.90% of the cell area (limit 10%), and 5.85% SLVT cells.

Sign-off (``--record``) reads setup -151.2 ps at SS on 1,233 endpoints
(``host_rx*_ready`` into the host receive registers), outputs -105.5 ps,
and hold -185.1 ps (SS) and -178.9 ps (FF). The scan enable reaches the
write-gather clock gate clones at 773 ps of slew (233 pins over 320 ps).
Routing now passes, since the short of run rxbuf-8 is gone, and the scan
shift simulation passes on the final database (4 chains, 216,603 checks).
In the flat check the buffer partition's routed sinks spread from 736.8
to 1,074.2 ps at SS, against 703.0 ps for its mean in the tree stage's
view, which is the routed tree's departure from its estimate again.

The verdict was SIGNOFF FAIL, on the pending rows of structure, routing and
IR drop alone, which nothing failed any longer (the port buffer fault of
``scan_en``, the short and the drop of run rxbuf-8). Those rows are gone,
so the same results now leave slack, clocks and electrical open, with
24 checks passed, DRC and LVS among them. The run was not repeated.
