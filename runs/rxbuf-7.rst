Buffer partition run 7: chains stitched again, hold on SRAM inputs
===================================================================

Run 7 rebuilt the tree of run 6's placement with the scan chains stitched
again after it in order of clock arrival (commit d9df0cf, 6 threads). Leaf
balancing took the leaves from 531.6-825.7 ps to 788.1-862.6 ps (slow and
fast added) with 3,359 delay buffers, and the chains were rewired::

    scan: chains in order of clock arrival, 11308 scan inputs rewired, 0 buffers removed
    [INFO RSZ-0046] Found 4617 endpoints with hold violations.
        0 |  ... | -79.845 | -148608.469 | u_slice1.beat_data[226]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 24218 hold buffers.

The tree stage ended at -17.6 ps setup and +24.4 ps (SS) and +7.4 ps (FF)
hold, at 34,218 um2 and 58% utilization, against 14,504 and 4,850 hold
buffers in run 6. Scan inputs were no longer the cause. The hold misses of
the tree before repair, read by endpoint group with the platform's clock
wire estimate (which is higher than the stage's M5 estimate, so the
figures are pessimistic), were these at the fast corner:

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Endpoints
     - Worst (ps)
   * - wrapper write registers into the SRAMs (``g_bank``)
     - 2,050
     - -140.7
   * - ``rxq*_data`` inputs into the write-gather registers
     - 1,024
     - -122.7
   * - threshold inputs into ``pfc_ctrl``
     - 104
     - -159.4
   * - host receive outputs, slot registers
     - about 150
     - -38.7

The worst SRAM path shows why. The write register is clocked through its
gate at 324 ps, and the SRAM through a copy of a leaf buffer that balancing
had delayed to 461 ps, so the SRAM's 50 ps hold time comes on top of 137
ps of skew. Leaf balancing now passes over the SRAM leaves (commit
0818fb9), which leaves an SRAM ahead of the gated registers that write it.

Global routing ran into overflow and was still in its 24th of 50 extra
iterations after 25 minutes, with no final figure. The run was stopped,
and run 8 starts from placement with the flow of commit 0818fb9.
