Channel run 14: the hold ECO without extraction before routing
==============================================================

Run 14 is run channel-13's routed database taken through the ECO stage
again, in a scratch folder on 6 threads, with the stage as committed in
1c9e324 apart from its final timing report, then finish and GDS
(``FINISH_SOURCE`` 5_3_eco). It was signed off with ``--record``.

Run 13's ECO had read the extracted parasitics into its session before
routing, and its router then wrote no minimum-area patch at all. Routing in
a session of its own gave the same result, and keeping the untouched wires
left the router at 758,448 violations before it crashed
(``checkConnectivity break``). Without the extraction before routing the
router wrote 39,556 patches, as many as a plain routing stage does::

    eco: 2435 cells added, 20034 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Routing took 36 minutes. Sign-off's routing, DRC and LVS checks pass again,
and hold passes in both modes at SS, TT and FF. Setup misses by 57.2 ps
(154 endpoints, write data into the replay SRAMs) and 41.5 ps on outputs;
the clock slew bar is still exceeded on 67 clock pins (156.6 ps at TT) and
the scan enable on 11 gate enables (340 ps), as in run 13, whose tree this
run keeps.

Hold buffers take 12.38% of the cell area (6,490 buffers, 2,435 of them
from the ECO), over the 10% target, because the ECO repairs to a 25 ps
margin on global-route parasitics. SLVT is 4.27% of the cells, and the
shift simulation passes on the final database (4 chains, 72,934 checks).
