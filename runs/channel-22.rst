Channel run 22: hold buffer recovery, and a second routing round that broke the layout
======================================================================================

Run 22 ran the closing stage of commit 04592ca on the ECO database of run
channel-20, on 6 threads in the main build folder, through finish, GDS and
views, and a sign-off that was stopped once routing and LVS had failed.

The stage took out hold buffers whose slack in both modes exceeds their own
delay at SS by 8 ps, one a chain per round, ahead of the hold repair on
extraction::

    close: 961 hold buffers taken out
    close: after recovery setup -2.0 ps, tns -10.0 ps, hold -4.1 ps
    close: after hold setup -2.0 ps, tns -10.0 ps, hold 5.1 ps
    close: after second swaps setup 10.0 ps, tns 0.0 ps, hold 5.1 ps
    close: -946 cells added, 40 cells placed again, 1035 nets to route again
    close: routed setup 3.6 ps, tns 0.0 ps, hold 4.8 ps
    close: 4 slew and 0 capacitance misses once routed
    close: 0 cells added, 0 cells placed again, 0 nets to route again

Hold cells fell from 10.30% to 8.45% of cell area (3,933 cells,
``checks/layout_shares.tcl``), with hold met at both corners.

The stage then repaired slew on the routed extraction and routed a second
time in the same session. Repair found nothing, because it estimates the
nets again, but the second detailed route still ran after the extraction,
and sign-off read::

    FAIL  routing      5 of 11 items passed, 374 s
        fail rules/Min_Area/M2: 7892 in .../routing/violations.txt
    FAIL  lvs          6 of 7 items passed, 106 s
        fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

The violations lie on nets that no change touched, as in run channel-13,
where the ECO's detailed router wrote no minimum-area patch once extraction
had run. Slack passed (setup +3.6 ps, hold +4.8 ps on the flow's extraction),
and the electrical check still showed the enable of the widened gate copies
at 331 ps (SS). The sign-off run was stopped after 21 checks.

Commit 51aa8da routes once, saves, and only then extracts, and repairs slew
to 270 ps before routing. A trial of the second round on this run's final
database, with a buffer at the centre of each load over 300 ps, ended in a
segmentation fault of the detailed router.
