Buffer partition run 21: one reset stage a slice, a wire limit in the closing stage
===================================================================================

Run 21 built ``llr_rxbuf`` from synthesis in the clone of run 20 with the
RTL of commit abd7cf1 (one reset tree stage a slice, kept from merging) and
the flow of commit 83a9ba6 (the closing stage buffers every data net over
100 um), on 6 threads, beside a top run and two sign-off runs. It was not
finished at this record: its second closing pass was running.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - -23.9
     - -6.7
   * - tree stage
     - +0.1
     - +14.1
   * - global routing, repaired
     - -190.2 (-25,390.5 total)
     - +1.6
   * - detailed routing, extracted (closing stage's start)
     - -97.7
     - -0.0
   * - first closing pass, on its extraction
     - -224.0 (-14,579.9 total)
     - -1.3

Synthesis now keeps four reset stage registers, one a slice. At the tree
stage the sinks lie 263.4 to 343.0 ps after the clock pin at SS (spread
79.6 ps). The repair at global routing stopped short, where run 20's
reached 0.0 ps on the same paths::

    final |  3 | 1432 |  45 |  9 | 36 | +0.0% | -104.293 | -4634.7 | -12016.6 | 685 | u_slice3.u_pfc_ctrl.xon
    [WARNING RSZ-0062] Unable to repair all setup violations.

The first closing pass met setup with 20.3 ps to spare on its estimates and
ended at -224.0 ps once its full reroute was extracted::

    close: after second swaps setup 20.3 ps, tns 0.0 ps, hold 7.8 ps
    close: 588 cells added, 647 cells placed again, 73650 nets to route again
    close: after setup -224.0 ps, tns -14579.9 ps, hold -1.3 ps
    close: 110 slew and 0 capacitance misses once routed

The worst path is the one that led the unrepaired global route in both runs,
from the queue manager of slice 3 into its PFC controller, here through
eight buffers on wires of 18 to 31 fF::

     1   31.0   60.4  117.1  660.7 v wire25207/Y (BUFx6f_ASAP7_75t_L)
     ...
     1   19.8   42.2   70.9 1307.5 v wire24917/Y (BUFx6f_ASAP7_75t_L)
                37.2    0.0 1349.6 ^ u_slice3.u_pfc_ctrl.xon_request[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                            -224.0   slack (VIOLATED)

The cells that the stage added or moved were timed on placement estimates,
and a full reroute of the dense partition gave them longer wires, as in
rxbuf-17 (-154.0 ps) and rxbuf-20 (-15.1 ps). The logic of that path
spreads across the slice, and how far depends on the placement, which the
three added reset registers changed.

Commit 3d18b42 then ran the closing stage again on the routed database,
routing only the nets it changed. It reached the same estimates (+20.3 ps,
588 cells added, 1,308 nets to route), and after pin access was found again
the router still stopped on a pin of a net the stage had not touched::

    [ERROR DRT-1231] Pin u_slice1.g_slot\[0\].row_data\[3\]$_DFF_P_/D does not have access point
    close: detailed routing stopped (DRT-1231), every wire is routed again

So ``pin_access`` before routing does not end that stop in this partition,
and the stage fell back to routing every wire again. That routing was
running when this record was written.
