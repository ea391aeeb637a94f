Buffer partition run 11: ECO stopped on congestion
==================================================

Run 11 took ``llr_rxbuf`` from synthesis through detailed routing on 6
threads with the flow of commit 3be9898, in a fresh build folder. The
tree stage ended at -25.2 ps of setup and +26.9 ps (SS) and +10.2 ps (FF)
of hold, global routing without overflow at -132.5 ps of setup and
-150.2 ps (SS) and -140.4 ps (FF) of hold after repair, as in run rxbuf-10.
Detailed routing finished in 29 minutes.

The hold ECO on the routed database then found 11,103 endpoints that miss
hold, and the incremental global routing after its buffers stopped::

    [INFO RSZ-0046] Found 11103 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

No final database, GDS or sign-off came of this run. The hold misses come
from the routed tree, whose leaves arrive far apart (see run rxbuf-8), so
the next step is the tree and not a larger ECO.
