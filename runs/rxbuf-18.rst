Buffer partition run 18: closing stage that estimates its changes and repairs setup in full
===========================================================================================

Run 18 took the routed database of run rxbuf-17 (``5_2_route``, RTL of
commit 125c03d) through the closing stage again, with the flow of commit
13f0b19, on 6 threads, in a separate build folder. Synthesis to detailed
routing is unchanged from run 17.

Cause
-----

Run 17's closing stage reported +10.3 ps before routing and -154.0 ps once
routed and extracted. The stage read the routed extraction and never
estimated a net, so every net that it made or changed was timed on its pins
alone. A repair buffer on a select net drove 35 fF once routed, and the
hold chain buffers left by the recovery drove 22 to 25 fF. The stage also
met setup by threshold voltage swaps only, which cannot mend a weak buffer
on a 30 to 45 fF net.

Fix
---

- Nets that the stage makes or touches are estimated from their placement
  and the rest keep their extraction (commit 75c43b6). The estimate comes
  after the clock leaves' swaps, because repair stopped on an inconsistent
  parasitics state (EST-0104) when it came before them (commit 13f0b19).
- Nets that take the loads of a removed hold buffer drop their extraction.
- ``CLOSE_SETUP_MOVES`` empty lets the buffer partition size and buffer for
  setup, to a 20 ps margin, since it routes every wire again.
- ``CLOSE_HOLD_RECOVERY_MARGIN`` empty keeps the partition's hold buffers.

A second trial routed only the changed nets. It stopped after 20 minutes on
a pin without an access point (DRT-1231) and was ended, because its
fallback is the same full reroute.

Results
-------

::

    close: before setup -59.9 ps, tns -689.6 ps, hold 5.1 ps
    close: 26 clock leaf drivers stepped up, 0 leaves still over 72 ps
    [INFO RSZ-0038] Inserted 127 buffers in 161 nets.
    [INFO RSZ-0051] Resized 103 instances: 15 up, 0 up match, 0 down, 88 VT
    close: after swaps setup 20.3 ps, tns 0.0 ps, hold -6.6 ps
    close: after hold setup 20.3 ps, tns 0.0 ps, hold 5.2 ps
    close: 130 cells added, 173 cells placed again, 71646 nets to route again
    close: after setup 2.8 ps, tns 0.0 ps, hold 5.8 ps

Routing took 17.5 ps of the stage's 20 ps margin, against 164 ps in run 17.

.. list-table:: sign-off of run 18 (``signoff run --record``, commit 0940dbb)
   :header-rows: 1

   * - Figure
     - rxbuf-17 (flow's extraction)
     - rxbuf-18 (sign-off)
   * - setup, SS
     - -159.7 ps
     - +2.8 ps
   * - hold, SS and FF
     - +5.9 ps (FF)
     - +9.4 ps and +5.8 ps
   * - clock mean and skew, SS
     - 299.2 ps, 97.4 ps
     - 298.9 ps, 68.7 ps
   * - port skew, clock slew at TT
     - not read
     - 30.7 ps, 55.3 ps
   * - pins over the slew limit, SS
     - 247 over 270 ps
     - 36 over 320 ps
   * - IR drop, power
     - not read
     - 0.67%, 153.4 mW
   * - hold cells, SLVT
     - 5.73%, 2.16%
     - 6.42%, 2.08%

Sign-off gave SIGNOFF FAIL with 25 passed. Slack and clocks failed only on
their stale pending rows, which now go. Routing, DRC and LVS are clean.
Electrical stays open on 36 pins at SS (45 at FF), the worst
``u_slice0.u_pfc_ctrl.xoff_threshold[52]/D`` at 526 ps and the inputs of
the clock gates' scan enable buffers (``enable_slice1_west_5/A`` at 494 ps).
These are long nets that repair timed from placement and that the full
reroute made longer: the scan enable net from ``load_slew12785`` reaches 38
loads across two slices with 55.6 fF of wire. Run rxbuf-19 repairs them in
a second pass.
