Channel run 21: closing ECO on the extracted routed database
=============================================================

Run 21 took the ECO database of run channel-20 (5_3_eco, RTL of commit
5f5c5f5) through the new closing stage of commit 630bd4e, on 6 threads in
the main build folder, then through finish, GDS and views, and ran a full
sign-off with ``--record`` (bench files of commit f93e255).

Channel-20 had failed sign-off on three small items. The worst setup path
ran from ``replay_ctrl.skip_address`` through seven RVT gates and two long
buffered wires into the framer's pop select copies::

     24   41.7  109.1   45.9  981.6 ^ place4715/Y (BUFx5_ASAP7_75t_L)
      8    7.7   43.2  159.8 1141.4 ^ place4714/Y (BUFx3_ASAP7_75t_L)
                             -28.6   slack (VIOLATED)

Global routing had read this path at -1.0 ps, so the last 28 ps came from
extraction. The clock pins over 60 ps at TT all sat on leaves driven straight
by ICGx4 gate copies with up to 32 registers each, 96.9 ps at SS and 74.4 ps
at TT on the worst. The one hold miss was a PCS input at FF.

The closing stage reads the ECO's extraction and fixes each at its cause
inside an incremental route. Threshold voltage swaps keep every wire, so
setup is met by them alone. The gate copies step up within their family
(ICGx4 LVT, then SLVT, ICGx5, ICGx6p67DC) until their registers see less
than 72 ps at SS, and only the new and widened cells are legalized and
routed again::

    close: before setup -28.6 ps, tns -511.1 ps, hold 0.7 ps
    close: 64 clock leaf drivers stepped up, 0 leaves still over 72 ps
    close: after swaps setup 10.4 ps, tns 0.0 ps, hold 0.8 ps
    close: after hold setup -2.0 ps, tns -10.0 ps, hold 5.1 ps
    close: after second swaps setup 10.0 ps, tns 0.0 ps, hold 5.1 ps
    close: 15 cells added, 40 cells placed again, 97 nets to route again
    close: after setup 7.7 ps, tns 0.0 ps, hold 4.8 ps

The first trial of the stage had no second round of swaps and ended at
-3.3 ps once routed, because the hold buffers of shift mode took a few ps
from a functional path.

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-20
     - channel-21
   * - setup inside, SS
     - -28.6 ps, 38 endpoints
     - +8.4 ps
   * - outputs, SS
     - -23.5 ps, 20 endpoints
     - met
   * - hold, FF
     - -2.4 ps, 1 endpoint
     - +5.4 ps
   * - clock pin slew at TT (limit 60 ps)
     - 74.4 ps, 127 pins
     - 54.2 ps
   * - port register skew, SS (limit 45.7 ps)
     - not read
     - 19.6 ps
   * - slew over 320 ps
     - 5 pins at SS
     - 3 pins at SS and TT, 4 at FF (enable of three widened gate copies,
       359 ps)
   * - hold cells (``checks/layout_shares.tcl``)
     - 10.28%
     - 10.30% (4,894 cells)
   * - SLVT
     - 1.62%
     - 2.25%
   * - power, sustained workload, TT
     - 61.4 mW
     - 61.4 mW

The verdict was SIGNOFF FAIL with 25 checks passed. Slack and clocks
failed only because their pending rows no longer had a miss to cover.
Electrical stayed open on the enable net of the widened gate copies, which
the detailed router took on a longer path than its global route, so the
repair before routing had not seen it. Commit 04592ca repairs slew once
routed, in a second round if needed.

Hold buffers
------------

Read on this run's extraction, all but 13 of the 4,894 hold buffers keep more
than 10 ps of hold slack, and 2,800 keep 30 to 40 ps, because the tree stage
and the ECO repaired with margins on estimated and global-route parasitics.
A trial that took out every buffer whose slack in both modes exceeds its
own delay at SS by 8 ps, one a chain per round, removed 968 of them and left
hold unchanged at both corners. Commit 5bb445a makes that a step of the
closing stage.
