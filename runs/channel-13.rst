Channel run 13: split leaves and hold repair after routing
==========================================================

Run 13 took ``llr_channel`` from run channel-12's placement (held with
``make -o``, since only an unused procedure in the shared Tcl had changed
in its inputs) through the tree stage with wide leaves split (commit
0752e06, without the repeaters of commit 9a36657), global and detailed
routing, the new ECO stage (commit 5fdc7c2, hold margin 25 ps), finish and
GDS, on 6 threads. It was then signed off with ``--record``.

The tree split 40 leaves and added 75 leaf buffers. Root padding ended at a
mean sink latency of 495.4 ps (target 477 ps), and hold repair after the
tree needed 2,185 buffers. Global routing had no overflow, and detailed
routing ended with no violation. On extracted parasitics (read back since
commit fc6a19d) the routed database read setup -49.9 ps and hold +10.9 ps
(SS) and -33.4 ps (FF).

The ECO repaired hold on global-route parasitics (2,242 endpoints within
the margin; the estimate missed routes to over 1,000 pins, EST-0026) and
routed all 20,034 signal nets again in the same session, with no violation
in the router's count::

    eco: 2435 cells added, 20034 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: extracted parasitics, SS setup, 5% OCV
   :header-rows: 1

   * - Database
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
   * - routed
     - -49.9
     - +10.9 / -33.4
   * - after the ECO (flow)
     - -47.1
     - +28.2 / +11.1
   * - final, sign-off
     - -45.1 (outputs -47.2)
     - met in both modes at SS, TT and FF

Sign-off failed on layout alone. Hold passes everywhere for the first time,
and setup misses by 45.1 ps (127 endpoints, write data into the replay
SRAMs) and 47.2 ps on outputs. But routing (11,000 rule hits, mostly M2
minimum area and corner spacing), DRC (10,272 V1 enclosure by M2, 904 M3
corner spacing and others) and LVS (four M2 shapes of the database missing
from the GDS) fail. The routed database before the ECO carried about 38,000
minimum-area patches in its DEF, this one none. The cause was the
extracted parasitics read into the ECO's session before routing; run
channel-14 records the trials and the fix.

Clock slew still exceeds 60 ps on 67 of 4,286 clock pins (156.7 ps at TT),
because the split leaves hang on their parents' nets (repeaters came with
commit 9a36657, after this run's tree). The scan enable reaches 14 gate
enables at up to 351 ps. Hold buffers take 12.38% of the cell area (6,490
buffers, ``checks/layout_shares.tcl``), over the 10% target, and SLVT 4.27%
of the cells. The shift simulation passes on the final database (4 chains,
72,934 checks).
