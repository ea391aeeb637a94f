Buffer partition run 22: release build, changed-nets routing with retries
=========================================================================

Run 22 built ``llr_rxbuf`` from synthesis in the fresh clone of channel-25
at commit 6091d42, on 6 threads, as the buffer partition of the release
set. Up to detailed routing it read the same files as rxbuf-21 and repeated
its figures. Both closing passes route only the nets they change, and the
closing stage now answers the router's stop on a pin without an access
point (DRT-1231) by routing the nets of that pin's instance again (commit
6091d42). Synthesis to GDS took 3 h 15 min beside the channel's run and its
sign-off.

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
     - -245.4 (-16,239.4 total)
     - +3.1
   * - second closing pass, on its extraction
     - -193.4 (-5,952.9 total)
     - +7.9

The first pass stopped on the same pin as rxbuf-21 in its third
optimization iteration, and went on after the retry::

    close: 588 cells added, 647 cells placed again, 1308 nets to route again
    [ERROR DRT-1231] Pin u_slice1.g_slot\[0\].row_data\[3\]$_DFF_P_/D does not have access point
    close: detailed routing stopped (DRT-1231) on 1 pins without access, 5 nets of their instances routed again
    close: 260 nets in routing violations routed again
    close: 260 nets in routing violations routed again
    close: after setup -245.4 ps, tns -16239.4 ps, hold 3.1 ps

It left 284 routing violations (shorts, end-of-line and cut spacing beside
new cells), which neither its retries nor the two rounds on the violating
nets changed. The second pass, a new session on that database, routed its
104 changed nets and ended with none.

Both passes met setup with 20 ps to spare on their own figures and lost
about 210 ps once routed. The cause is the placement estimate that the
stage gives every net it touches, including nets whose wires it keeps. On
the second pass's database the worst path, from the queue manager of slice
3 into its PFC controller through eight buffers on wires of 18 to 30 fF,
reads::

    extracted                   -193.4 ps
    placement estimate           +65.9 ps
    global route estimate       -163.7 ps

A swap on a long wire's driver hands that wire to the placement estimate,
which gives about half its resistance, and the repair then believes the
path met. Both passes made that error on the same path. The global route's
estimate is within 30 ps of the extraction.

Sign-off
--------

``make signoff`` in the same clone (``signoff run signoff/llr_rxbuf.toml
--record``, 4 threads, 42 minutes)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row llr_rxbuf:electrical: remove the row
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.19343 ns (at least 0), u_slice3.beat_valid$_SDFF_PN0_/QN to
              u_slice3.u_pfc_ctrl.xon_request[3]$_SDFF_PN0_/D; 189 of 34939 endpoints miss
            fail output_setup/func/SS: -0.001631 ns (at least 0), host_rx0_last$_SDFFE_PN0P_/QN to host_rx0_last
    SIGNOFF FAIL llr_rxbuf (not signed off): 26 passed; failed: electrical; open: slack
    figures: ... cell_area_um2=11245 wire_length_um=8.0941e+05 power_mw=154.15
      setup_slack_ns=-0.19343 hold_slack_ns=0.007883 timed_endpoints=72158

Every slew, capacitance and fanout item passes, so the wire limit of commit
83a9ba6 and the retries cleared rxbuf-20's 7 pins. The failure is the
pending row that still listed them, which has been taken out. Hold passes
in both modes at every corner (+7.9 ps), and clocks, routing, DRC, LVS and
IR (0.68%) pass.

Trial on the estimate
---------------------

A trial of the closing stage on this run's routed database, with the
changed nets estimated from the global route instead of the placement,
stopped in the electrical repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire13162/Y' and net 'net13162'
      at grid (464835, 51015): found route to 1 pins, expected 45

The routed database keeps the guides of global routing, which no longer
match nets that the routing stage's repair changed.

Run again after a fresh ``global_route -allow_congestion`` at the start of
the stage, it stopped at the same net, with 43 of its 45 pins reached::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire13162/Y' and net 'net13162'
      at grid (465405, 51015): found route to 43 pins, expected 45

So global-route estimates do not serve this partition's closing stage as
the stage stands. The trial change was not kept. A swap keeps a cell's
pins and wires, so the nets that only swaps touched can take their
extraction back after each round of repair, which leaves only new and moved
nets on estimates. That has not been tried.

