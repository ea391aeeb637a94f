Top run 12: SLVT padding, grid fix, stopped in detailed routing
===============================================================

Run 12 built ``llr_top`` from its power grid on 6 threads with the flow of
commit a89894a, on the views of runs channel-16 and rxbuf-12. It carried
three changes from run top-11:

- The partitions' power grid halo is kept on the east and west only
  (commit 68c2294). In run top-11 the top's M5 straps over the north port
  strip started 0.52 um above the rail beside the buffer partition, so the
  cells in the strip's bottom row reached VSS only along 470 um of M1 and
  M2 rails from the west strip, and sign-off read a VSS drop of 885% at a
  clock buffer there. With the halo gone on the north and south, the straps
  reach 344.497 um, below that rail at 344.52 um.
- The scan chains' runs are put in order of clock arrival up to a lockup
  latch, where run top-11 kept the last flop before each latch, and the
  divider register, the earliest flop of its run, then fed a station
  register 340 ps later at the slow corner.
- The padded branches, their roots and leaf trees are SLVT, like the
  partitions' trees (commit a89894a).

Tap arrival
-----------

``make tap-arrival`` on the tree stage (one corner a session):

.. list-table:: tap arrival, tree stage (ps)
   :header-rows: 1

   * - Corner
     - Tap spread
     - Partitions' mean
     - Top registers' mean
     - Stations
     - AXI registers' mean, offset
   * - SS
     - 8.8
     - 777.8
     - 777.5 (-0.3)
     - -0.7 to +0.7
     - 927.9, +150.0
   * - FF
     - 5.5
     - 523.3
     - 516.4 (-7.0)
     - -2.7 to -0.1
     - 526.0, +2.6

In SLVT the top's registers follow the partitions to the fast corner
within 7.0 ps, where run top-11's LVT padding left them 35.9 ps early. The
AXI registers, however, lay 150 ps late at the slow corner.

Two faults
----------

A session with the slow corner alone traced the AXI registers' clock::

    410.4 ^ u_clock_divider.toggle$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
    648.6 v u_clock_divider.toggle$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)

The scan chains are put in order after the clock script has tuned the
divider's branch. The divider register was now the last flop before the
lockup latch ``scan_lockup_22_1``, which had stayed 190 um away on the
clock of its old predecessor. The register's output load put 238 ps into
its clock to output at the slow corner. After the repair at global routing
buffered that net, the AXI registers still lay 77 ps behind the divided
clock that the branch was tuned to. The same latch, still on the clock of
its old predecessor and so clocked far later than the divider register,
missed hold on its input by 176 ps at the fast corner.

The hold misses of the core clock on the tree stage, timed in a session of
one corner with the AXI domain left out, were nearly all host transmit
inputs:

.. list-table:: hold misses on the tree stage, core clock
   :header-rows: 1

   * - Corner
     - Endpoints
     - ``channel_tx_data``
     - Worst (ps)
   * - FF
     - 1,046
     - 1,020
     - -110.6
   * - SS
     - 1,053
     - 1,025
     - -178.7

The PCS inputs into the channels no longer miss at the fast corner. The
host transmit registers stand in the north port strip beside their pins,
but belong to the station branch of their channel, whose leaf tree reached
them from the station channel across the buffer partition. Its last buffer
took 81.4 ps at the fast corner::

    508.4 ^ clkbuf_2_3_0_branch_station0_root_net/Y (BUFx12f_ASAP7_75t_SL)
    589.9 ^ clkbuf_leaf_12_branch_station0_root_net/Y (BUFx8_ASAP7_75t_SL)
    590.4 ^ channel_tx_data[169]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)

against 482.9 ps at the station register that the input budgets count from.

Fixes
-----

Commit 1bed1b9 gives the registers north of the buffer partition padded
branches of their own (``north0`` to ``north3``), and moves a lockup latch
onto the clock of its new predecessor and beside it, as the chains were
stitched. Hold at the top goes to the ECO on the routed database, which
leaves the AXI domain's hold to sign-off as the clock script does. The run
was stopped in detailed routing and followed by run top-13.
