Top run 14: branches tuned after the restitch, test mode fan-out, spaced H-tree
===============================================================================

Run 14 rebuilt the clock stage of ``llr_top`` on the placed database of run
top-13 (views of runs channel-16 and rxbuf-12), on 4 threads, in a separate
build folder, and took it through global and detailed routing. It carried
the three changes of commit 3a0eac5:

- The branch tuning runs a second time after the scan chains are stitched
  again. The restitch changes the load on the divider register's output,
  and in run top-13 the branches had been tuned on the old load.
- The partitions' ``test_mode`` pins get a buffer of their own beside the
  port buffer, so that the held test clock mux keeps a short select net.
- The H-tree nets carry a routing rule with twice the spacing on M6 and M7.

The first attempt stopped in repair at the clock stage::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_mux.u_mux/A2' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net port_buffer_test_mode_net

The repair, with ``test_mode`` released from case analysis, tried to buffer
the net of the held mux. The split of the net into the mux's part and the
partitions' part came from that.

Results
-------

The second tuning moved the divider's branch from 11 to 13 delay cells::

    clock: branch divider     11 delay cells, +1.0 ps from its target
    ...
    clock: branch divider     13 delay cells, +0.1 ps from its target

.. list-table:: tree stage, tap report one corner a session (ps)
   :header-rows: 1

   * - Figure
     - top-13, SS
     - top-14, SS
     - top-14, FF
   * - tap spread
     - 8.8
     - 8.8
     - 5.5
   * - AXI registers from the partitions' mean
     - -41.7
     - -0.5
     - -49.3
   * - top registers from the partitions' mean
     - -0.3
     - -0.3
     - -11.9
   * - slew at the test clock mux select
     - 722 (sign-off)
     - 25.7
     - not read

At FF the AXI registers still sit 49.3 ps early, because the divider's
clock-to-output and the gate behind it shrink less from SS to FF than the
SLVT padding does. Global routing had no overflow, and detailed routing
ended with 0 violations in 40 min, so the router kept the spaced rule
without a violation of its own.

Still open
----------

The partitions' ``test_mode`` pins are now reached with up to 854 ps of
slew at SS, on one long net from the new buffer. The pins are inputs of the
partitions' views, which carry no slew limit, and the signal is static in
both modes, so neither repair nor sign-off at the top sees it. The run was
not taken through the ECO or sign-off, and the tap arrival figures are
estimates from placement parasitics on the partitions' tree-stage views.
