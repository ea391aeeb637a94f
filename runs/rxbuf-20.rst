Buffer partition run 20: release build from a clean checkout, and a second closing pass
=======================================================================================

Run 20 built ``llr_rxbuf`` from synthesis in the empty build folder of a
fresh clone, with the flow of commit 6555b73 up to the closing stage, on 6
threads: the electrical repair that lets ``scan_en`` and ``test_mode`` go at
global routing and in the closing stage, and repairs again after hold
buffering (commit 732a795), and the design file's ``nack`` test with
``+release_to_head``. Synthesis to the first closing stage took 1 h 46 min
on this machine, of which the full reroute of the closing stage took 35
minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - -3.7
     - -6.7
   * - tree stage
     - +0.1
     - +15.5
   * - global routing, repaired
     - 0.0
     - +1.2
   * - first closing pass, on its extraction
     - -15.1 (-67.9 total)
     - +3.9
   * - second closing pass, on its extraction
     - -6.4 (-6.8 total)
     - +5.6

At the tree stage the sinks lie 263.0 to 343.8 ps after the clock pin at SS
(mean 317.5 ps, spread 80.8 ps); the regions around the macros hold the
earliest ones. The first closing pass::

    close: before setup -61.2 ps, tns -787.6 ps, hold 5.3 ps
    close: after swaps setup 20.1 ps, tns 0.0 ps, hold -4.4 ps
    close: after hold setup 20.1 ps, tns 0.0 ps, hold 5.6 ps
    close: 145 cells added, 188 cells placed again, 71668 nets to route again
    close: after setup -15.1 ps, tns -67.9 ps, hold 3.9 ps
    close: 92 slew and 0 capacitance misses once routed

It met setup with 20 ps to spare on its estimates and lost 35 ps to the
full reroute. Commit 6ee68b5 therefore adds a second pass, in a folder of
its own, on the first pass's routed database and extraction, routing only
the nets it changes::

    close: before setup -15.1 ps, tns -67.9 ps, hold 3.9 ps
    close: after swaps setup 20.0 ps, tns 0.0 ps, hold 3.9 ps
    close: after hold setup 20.0 ps, tns 0.0 ps, hold 5.8 ps
    close: 25 cells added, 31 cells placed again, 62 nets to route again
    close: after setup -6.4 ps, tns -6.8 ps, hold 5.6 ps
    close: 66 slew and 0 capacitance misses once routed

Its electrical repair found 45 nets over the stage's limit of 270 ps and
buffered them, and after hold buffering found 31 that it left as they
were. The worst setup path runs from ``u_slice0.reset_n`` across the
partition into slice 3::

     2   15.0   50.3   57.1  395.3 v u_slice0.reset_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     ...
    12   19.9   45.1  131.8  977.3 v place9718/Y (BUFx6f_ASAP7_75t_SL)
                16.4    0.0 1114.9 ^ u_slice3.stage_free[0][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              -6.4   slack (VIOLATED)

launched at 338.2 ps of clock latency and captured at 255.4 ps. Synthesis
had merged the four slices' reset tree stages into one register, so the
whole partition's reset came from slice 0. Commit abd7cf1 keeps one stage
a slice (run rxbuf-21).

Sign-off
--------

``signoff run signoff/llr_rxbuf.toml --record`` on the second pass's GDS
(commit 6ee68b5, 4 threads)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006406 ns (at least 0), u_slice0.reset_n$_DFF_P_/QN to
            u_slice3.stage_free[0][1]$_DFFE_PP_/D; 2 of 34923 endpoints miss, by 0.006849 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 7 pins over; worst u_slice0.u_pfc_ctrl.xoff_threshold[52]$_DFF_P_/D
            0.5025 ns (at most 0.32), _69534_/C 0.338 ns (at most 0.32)
    SIGNOFF FAIL llr_rxbuf (not signed off): 26 passed; failed: slack; open: electrical

Hold, clocks, routing, DRC and LVS pass; power is 153.4 mW. The slew misses
fell from 36 pins (rxbuf-18) to 7, but the configuration input of rxbuf-18
is still among them at 502.5 ps. Its net is a hold buffer from the tree
stage (``hold16934``, BUFx4f at the west edge) driving 48.1 fF to slice 0,
103 um away. The closing stage's repair counted it among its slew
violations and left it, so commit 83a9ba6 gives the partition a limit of
100 um on data wires in that repair (``CLOSE_MAX_WIRE``). On this database
the limit buffers 407 nets with 409 cells and splits the net at 56 um.
