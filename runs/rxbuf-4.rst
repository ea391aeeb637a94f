Buffer partition run 4: scan_en held in the flow, setup repair on
=================================================================

``llr_rxbuf`` was placed from the tree at commit 5899625, whose RTL drives
the SRAM controls from registers and registers every output at its pin
(commit 200e523), with the constraint and setting changes of this record.
The run used 3 threads and took 11 min 26 s from synthesis to the placed
database.

The same RTL placed without setup repair, with ``scan_en`` free in the flow,
had missed by 34.9 ps at the slow corner. Every failing endpoint was the SE
pin of one of the 276 clock gates, reached from the ``scan_en`` port, which
carries the 55% input budget and fans out across all four slices. That path
exists only in shift, at 10 ns, and sign-off already holds ``scan_en`` and
``test_mode`` by case analysis in each mode. The flow ran without them,
because the SDC applied the case analysis only under ``SIGNOFF_MODE``.

Fix: the SDC now holds both ports in the flow as well, 0 in func and 1 in
shift, as the top's SDC does, with the reason beside it. Sign-off's shift
mode is unchanged. Hold on shift paths is then no longer seen by the flow
and needs a pass of its own in shift mode after the clock tree. The reset
has been registered at the partition edge since run 3, so setup repair
(``PLACE_REPAIR_TIMING``) is on again.

::

    slow setup_wns_ps 10.5
    slow setup_tns_ps 0.0
    slow hold_wns_ps -19.9
    fast setup_wns_ps 169.1

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - scan_en free, no setup repair
     - run 4, after global placement
     - run 4, placed
   * - WNS
     - -34.9 ps
     - -1.1 ps
     - +10.5 ps
   * - TNS
     - not kept
     - -1.1 ps
     - 0.0 ps
   * - worst functional path
     - +13.8 ps
     - -1.1 ps
     - +10.5 ps
   * - hold WNS, before hold repair
     - not kept
     - -19.7 ps
     - -19.9 ps
   * - area, cells and macros
     - not kept
     -
     - 29,709 um2 (50%), 57,338 cells
   * - cells by threshold voltage
     - not kept
     -
     - RVT 91.6%, LVT 8.4%, SLVT 1 cell

The worst paths now lie in slice 3's PFC control. The worst starts at the
occupancy counter of priority 0 and ends in the refresh timer of priority 1,
through 17 cells, two of them XOR stages of the threshold compare::

    Startpoint: u_slice3.u_pfc_ctrl.occupancy[0][50]$_SDFF_PN0_
    Endpoint: u_slice3.u_pfc_ctrl.refresh_timer[1][48]$_DFFE_PP_
        111.2 ^ u_slice3.u_pfc_ctrl.occupancy[0][50]$_SDFF_PN0_/QN
        520.4 v _71962_/Y (XOR2x2_ASAP7_75t_R)
        713.8 ^ place5322/Y (BUFx2_ASAP7_75t_L)
        848.5 ^ u_slice3.u_pfc_ctrl.refresh_timer[1][48]$_DFFE_PP_/D
                                10.5   slack (MET)

The next are the same start into ``refresh_timer[1][63]`` (+11.5 ps) and
``xoff_request[7]`` (+19.0 ps), then ``u_slice3.read_slot`` into the
registered ``host_rx3_data`` outputs (+19.3 ps) and
``u_slice2.u_queue_manager.in_frame`` into slice 2's refresh timers
(+20.0 ps).

Early sign-off on the synthesized netlist passes with the changed SDC (lock,
sdc, constrained and exceptions, each case analysis with its comment), and
the floorplan check of the placed partition is clean.

Not checked: hold repair, the clock tree, global routing of this partition,
and shift mode, which the flow does not time. The figure with ``scan_en``
free comes from a placement of commit 200e523 outside the project's build
folder, and only its WNS and worst functional path were kept.
