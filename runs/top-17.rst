Top run 17: shift hold at the functional period, release-style build
=====================================================================

Run 17 built ``llr_top`` from synthesis with the flow of commit 09e585e, on
6 threads, inside a clean-checkout ``make -k -j 3 signoff`` (commits a548b47
to 09e585e), on the views of channel-25 and rxbuf-22. Against top-16 it
repairs shift-mode hold at the functional period, swaps to a setup margin of
25 ps, steps up clock leaf drivers over 68 ps and buffers data nets over
130 um in the closing stage. The top took 1 h 42 min from synthesis to GDS
(10:00 to 11:42) beside the buffer partition's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement
     - +3.5
     - -32.0
   * - tree
     - +0.2
     - -56.6
   * - global routing, repaired
     - +0.5
     - -211.4 (both corners in one session)
   * - AXI hold session, fast corner alone
     - not read
     - -33.7 before, +25.0 after (123 cells)
   * - ECO, on its extraction
     - -52.5
     - -23.9
   * - closing stage, on its extraction
     - +11.4
     - -11.5 (``host_rx0_ready``)

The ECO put in 3,767 cells; its setup of -52.5 ps compares with top-16's
-184.9 ps. The closing stage's log::

    close: before setup -52.5 ps, tns -1484.9 ps, hold -210.2 ps
    close: 0 clock leaf drivers stepped up, 0 leaves still over 68 ps
    close: after swaps setup 17.7 ps, tns 0.0 ps, hold -210.2 ps
    close: 68 hold buffers taken out
    close: after hold setup 19.3 ps, tns 0.0 ps, hold -10.4 ps
    close: after second swaps setup 19.3 ps, tns 0.0 ps, hold -10.4 ps
    close: 1830 cells added, 1903 cells placed again, 3689 nets to route again
    close: after setup 11.4 ps, tns 0.0 ps, hold -11.5 ps
    close: 22 slew and 0 capacitance misses once routed

Hold repair left ``host_rx0_ready`` 10.4 ps short: the buffer partition's
fast view asks 142.6 ps of hold at that pin, and the path has no setup to
give for more delay.

Tap arrival (the own check on the tree stage, placement estimates): spread
2.9 ps at SS and 2.0 ps at FF; the top's registers sit +0.1 ps from the
partitions' mean at SS and -10.4 ps at FF.

Layout picture: ``top-17.png``.

Sign-off
--------

``signoff run signoff/llr_top.toml --record`` on the GDS, 4 threads::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst wire13432/A 0.3744 ns (at most 0.32)
            fail slew/func/TT: 11 pins over; fail slew/func/FF: 3 pins over (the same in shift)
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.01083 ns (at least 0), host_rx0_ready to u_rxbuf/host_rx0_ready; 2 of 11489 endpoints miss
            fail hold/shift/FF: -0.012797 ns, the same path
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.193 % (at most 2), 29.4 mV at u_channel3 (452.472, 104.76)
            fail drop/VSS: 8.8787 % (at most 2), 62.2 mV at u_channel0 (89.4, 104.76)
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row llr_top:clocks: remove the row
    OPEN  levels       llr_rxbuf's run (rxbuf-22) says FAIL
    SIGNOFF FAIL llr_top (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical, levels

Setup passes at every corner (+9.0 ps at SS in func), and so do clock pin
slew and every other clocks item: the pending row from top-16 is stale and
is removed. DRC (4,965 s into the run), LVS, routing, crossings, power
(416.58 mW, 398.40 mW of it in the partitions) and the bench pass. Cell area
3,646.4 um2 of the top's own.

The 13 slew pins are inputs of ``BUFx6f`` wire buffers at the end of
130 um vertical nets from ``BUFx3`` drivers by the north ports, down the
east side to channel 3: the closing stage's wire limit of 130 um split those
nets exactly at the limit, which a ``BUFx3`` cannot drive within 320 ps.

IR drop
-------

Read from the check's own network (``write_pg_spice`` of the same database):
the solver gives each partition one node, joined by 1 mohm to each of the
partition's supply pin shapes at that shape's centre. A channel's 20 VSS pins
are M5 stripes the partition's full height, so its 61 mW enter each stripe
at y = 104.76 um, midway between two of the top's M6 straps (99.28 and
110.08 um), through 21.2 and 20.5 ohm of stripe, about 4.3 mA a stripe:
some 45 mV of the 62 mV at channel 0. In silicon the current enters along
each stripe from the partition's own rails, whose drop the partition's own
sign-off measures (0.55% for the channel, 0.68% for the buffer partition).
Top-16, on the same grid and the same partition outlines, read 1.01% under
the earlier machine. The item is listed as a tool limitation
(``llr_top:ir``), and ``checks/top_ir.tcl`` stands in for it.

``make top-ir`` on this run's database and sign-off power, with each
partition's power on a stand-in whose pins are the vias from the top's M6
straps to the partition's M5 pins, plus the partition's own drop::

    VDD u_channel3: 2.73 mV at its 380 joins + 3.86 mV of its own = 6.60 mV (0.94%)
    VDD u_rxbuf: 2.33 mV at its 1044 joins + 4.75 mV of its own = 7.07 mV (1.01%)
    VSS top cells: worst 6.44 mV (0.92%) at place3393
    VSS u_channel0: 2.63 mV at its 360 joins + 3.86 mV of its own = 6.49 mV (0.93%)
    VSS u_rxbuf: 2.26 mV at its 1044 joins + 4.75 mV of its own = 7.01 mV (1.00%)
    PASS top ir: every rail within 2.0% of 0.7 V

Its bad input (``make test-top-ir``, each rail fed at one point) fails it
with 974 mV of drop at the top's cells.

Own checks in the same make
---------------------------

The scan shift simulation passes on the final databases (24 chains, 216,503
checks at the top), the four-state check passes on the final netlists of the
three levels, and the tap report runs clean. Hold cells take 11.83% of the
top's cell area (4,388 cells, 431.3 um2; limit 10%), SLVT 2.21% of its cells. The floorplan check of the buffer partition
fails: its netlist starts at 51.73% on the fixed outline, against the
specification's 50% with 1% of tolerance. Flat timing and the flat clock
check stopped at once: ``make signoff`` started them beside the top's
sign-off, before its outputs existed (the own checks now wait for it). Run
afterwards on the same sign-off outputs (``make flat-timing
check-clock-tree``, 2 threads)::

    flat func SS setup wns   -193.4 ps  tns    -5090.7 ps  violating endpoints 183
    flat func SS hold  wns     10.0 ps  tns        0.0 ps  violating endpoints 0
    flat func FF hold  wns     -0.2 ps  tns       -0.2 ps  violating endpoints 1
          -0.2 ps  host_rx0_ready -> u_rxbuf/u_slice0.offer_stage$_SDFFE_PN0P_/D
    flat shift SS hold  wns      8.1 ps  tns        0.0 ps  violating endpoints 0
    flat shift FF hold  wns     -2.2 ps  tns       -2.2 ps  violating endpoints 1
    insertion core_clk 592.0 ps at u_channel0/host_tx_pause[6]$_SDFF_PN0_/CLK, limit 595 ps
    skew core_clk 94.1 ps, limit 100 ps
    clock_tree SS: clean
    insertion core_clk 414.5 ps (FF), skew 53.7 ps; axi_clk 573.0 ps at SS against 714

Flat setup is the buffer partition's own miss. Flat hold on
``host_rx0_ready`` is 10.6 ps better than on the views (-10.8 ps), and
misses by 0.2 ps.
