Top run 2: power grid and placement on the partitions' views
=============================================================

``llr_top`` (15,804 cells of its own after synthesis) was placed with the
partitions as abstracts: each partition's LEF and its slow, typical and fast
Liberty, written from its placed database, one corner to a session, from its
SDC without a driving cell. The channel views come from channel run 4. The
buffer partition's views come from rxbuf run 3, on its RTL as it stood before
the change that registers every output at its pin. That partition was
127.44 um high, 2.16 um more than the current RTL gives, so the die of this
run was 510.9 x 341.3 um. Every figure here is an estimate. The SRAM views inside the partitions are
typical only. Clocks are ideal.

Three faults stopped the first attempts, each in the flow or its settings:

- The grid stopped with ``[ERROR PDN-0179] Unable to repair all channels``.
  The partitions stood 4.32 um from the die edge, which left a strip of rows
  1.08 um high between each partition's halo and the core edge, and no M5
  strap reaches those rails because the partitions block M5. The partitions
  now stand 2.16 um from the die edge (the core margin and one halo), so no
  row is left there.
- Placement stopped at ``Warning: There are 21 unconstrained endpoints``:
  ``axi_clk_out``, a generated clock on its port, and the 20 ``scan_out``
  ports, which the partitions tie low until the chains are stitched, so that
  their views have no arc to them. The constraint check now passes over the
  ports that ``PLACE_UNTIMED_PORTS`` names, each with its reason in the top's
  settings. Every other unconstrained endpoint still stops the flow.
- Setup repair stopped at ``[ERROR RSZ-0025] max utilization reached``,
  because the partitions fill 85% of the top's core and the limit was the
  partitions' 70%. The top's limit is now 95%.

With the flow running, the worst path after global placement went from the
``scan_en`` port in the west across the die into ``u_channel3`` (-158.1 ps
against the channel's 149 ps setup at its pin). ``scan_en`` is 0 by case
analysis in func at sign-off, and this path exists only in shift, at 10 ns.
The top's SDC now holds ``scan_en`` in the flow too, so hold on shift paths
needs a pass of its own in shift mode after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - after global placement
     - after repair
   * - WNS
     - -106.4 ps
     - -154.3 ps
   * - TNS
     - -164.1 ps
     - -358.3 ps
   * - failing endpoints
     - 3
     - 3
   * - hold WNS (before hold repair)
     - -17.2 ps
     - +17.9 ps
   * - fast corner setup WNS
     - +77.8 ps
     - -38.9 ps
   * - area, cells and partitions
     -
     - 149,314 um2 (87%), 24,107 cells
   * - cells by threshold voltage
     -
     - RVT 93.8%, LVT 6.1%, SLVT 6 cells

The three failing endpoints are ``host_tx1_ready`` to ``host_tx3_ready``, and
their cause is in the RTL::

    Startpoint: core_rst_n_pipe$_DFF_P_
    Endpoint: host_tx3_ready (output port clocked by core_clk)
         55.6 v core_rst_n_pipe$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
        428.8 v place2982/Y (BUFx12f_ASAP7_75t_SL)
        479.2 ^ _25168_/Y (NOR2x1_ASAP7_75t_SL)
        588.3 ^ host_tx3_ready (out)
                             -154.3   slack (VIOLATED)

Each ``host_tx<c>_ready`` is the station register ``host_tx_ready_station[c]``
gated with ``core_rst_n_pipe``, one register for the whole top, placed in the
west strip beside the reset synchronizers. The path runs about 450 um east
through four buffers to the gate in the station channel, then 127 um across
the buffer partition to the north pin, where no buffer can stand. That takes
588 ps against the 434 ps that the 455 ps output budget leaves. A copy of the
reset pipeline register for each channel, beside its station, with the gate
folded into the station register's input, so that the port is driven
straight from a register, removes the path. The fast corner misses on the
same two ports.

Everything else meets at the slow corner. The AXI ports leave +35.7 ps on
``s_axi_awvalid`` to ``s_axi_awready``, a combinational path through the
register block (two gates) that uses the whole of both 730 ps budgets. Reads
into ``s_axi_rdata`` leave +195 ps. The worst station paths leave +129.2 ps
(``host_tx_ready_station[0]`` to ``host_tx0_ready``) and +205.9 ps into
``channel_tx_valid``. The worst path between registers leaves +98.9 ps, in
the ``u_retry_stats`` counters.

Not checked: paths inside the partitions, which the views leave out, flat
timing, hold repair, the clock tree, and global routing of the top.
