Channel run 23: the skip fix and the closing stage, from synthesis
==================================================================

Run 23 built ``llr_channel`` from synthesis with the RTL of commit f89ccfb
(skip of frames that an ACK releases at the head), on 6 threads, in a build
folder of its own. Synthesis to detailed routing ran with the flow of that
commit, the clock and hold ECO with commit 6a55b66 (leaf names with escaped
brackets), and the closing stage with commit 62775bb, which is the first to
route once and only then extract. The layout was then finished, streamed,
given its views and signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - -0.0
     - not read
   * - global routing, repaired
     - +0.1
     - not read
   * - ECO, on its extraction
     - -17.9 (-95.1 total)
     - +2.9
   * - closing stage, on its extraction
     - +4.5
     - +9.2

The closing stage::

    close: before setup -24.2 ps, tns -194.3 ps, hold 1.8 ps
    close: 70 clock leaf drivers stepped up, 0 leaves still over 72 ps
    close: after swaps setup 10.3 ps, tns 0.0 ps, hold 2.9 ps
    close: 891 hold buffers taken out
    close: after hold setup 10.3 ps, tns 0.0 ps, hold 8.9 ps
    close: -873 cells added, 42 cells placed again, 954 nets to route again
    close: detailed routing stopped (DRT-1231), every wire is routed again
    close: after setup 4.5 ps, tns 0.0 ps, hold 9.2 ps
    close: 5 slew and 0 capacitance misses once routed

Routing only the changed nets stopped on a pin of a net the stage had not
touched::

    [ERROR DRT-1231] Pin u_tx_framer.fifo_data\[242\]$_DFF_P_/D does not have access point

The stage then routed every wire again on the guides, as it does since
commit 62775bb, and the router ended with 74 violations that did not move
over its last 20 iterations (30 shorts, 22 end-of-line keep-outs, 11 metal
spacing, 6 end-of-line spacing, 5 cut spacing), beside three widened gate
copies at about (81, 121) um and along the north edge. A script run
separately on that database destroyed the wires of the 67 nets named in
the violations and routed again, which gave 0 violations in about 10
minutes. Commit f265731 makes that a step of the closing stage; the
database of this run got it from the separate run, not from the stage.

Sign-off
--------

``signoff run`` with ``--record`` on commit 3aff6b4 (the RTL and bench of
f89ccfb) gave ``SIGNOFF PASS llr_channel: 28 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-21
     - channel-23
   * - verdict
     - SIGNOFF FAIL, 25 passed (stale pending rows, electrical open)
     - SIGNOFF PASS, 28 passed
   * - setup, SS
     - +8.4 ps
     - +3.7 ps (``rxq_data[180]`` output); +7.2 ps inside
   * - hold
     - +5.4 ps (FF)
     - +28.4 ps (SS), +8.0 ps (FF)
   * - clock pin slew at TT (limit 60 ps)
     - 54.2 ps
     - 57.6 ps
   * - port register skew, SS (limit 45.7 ps)
     - 19.6 ps
     - 28.7 ps
   * - slew, worst pin at SS (limit 320 ps)
     - 359 ps, 3 pins over
     - 288.1 ps
   * - hold cells (``checks/layout_shares.tcl``)
     - 10.30%
     - 8.73% (4,059 cells)
   * - SLVT
     - 2.25%
     - 2.10%
   * - power, sustained workload, TT
     - 61.4 mW
     - 61.1 mW
   * - IR drop
     - not read
     - 0.55%
   * - mutants, general and control
     - not read
     - 28/30 (5 and 21 equivalent), 20/20

The scan shift simulation (``tests/scan/run.sh``) passes on the final
database, 4 chains and 73,478 checks, once the clock gate models cover the
masters the closing stage steps up to (commit 7214e16). The routed clock
over the final layout is drawn in ``channel-23-clock.png``. The top was not
built on this channel's views, so flat timing was not run.
