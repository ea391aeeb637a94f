Top runs 5 and 6: placement and hold repair on the new views
=============================================================

Both runs took ``llr_top`` from its floorplan on 6 threads. Run 5 stood on
the views of the earlier partitions, run 6 on those of runs channel-11 and
rxbuf-8.

Run 5 failed four times before its tree, each time on something that the
partitions' runs had not met:

* With the timing-driven placer's repairs as estimates only (commit
  0818fb9), legalization after the port buffers failed on more than 1,000
  cells (DPL-0036).
* With the placer's repairs kept again, repair_design stopped on
  ``test_mode``, whose load includes the clock mux's select inverter, kept
  as it is (RSZ-3006). test_mode now stays held by case analysis while the
  nets are repaired, and gets its port buffer by script.
* buffer_ports put 4,322 port buffers on the top's edges, where the
  partitions reach down to the core's edge and leave no row. 2,108 of them
  found no legal site (DPL-0036). The top now buffers only the ports that
  meet its own cells, 1,091 of them, and places each buffer beside the cell
  it serves (commits 0e9a9b6 and a130ed6). The other ports lead straight
  to a partition pin, behind which the partition has its own port buffer.
* Moving the loads of test_mode onto its buffer's net stopped on the same
  kept inverter (ODB-0370), which is now let go for the move.

Run 6 then placed (setup -63.9 ps at SS with ideal clocks), built the
H-tree with its padded branches within 3.4 ps of their targets, and
stitched the top's chains again by clock arrival (3,274 scan inputs
rewired, 12 buffers removed). Hold repair found 1,476 endpoints and
inserted 7,825 buffers, and 9 cells found no legal site::

    0     |  ... | -227.211 | -13312.241 | s_axi_rdata[20]$_SDFFCE_PP0P_/D
    final |  ... | -138.611 |  -4090.274 | s_axi_rdata[13]$_DFFE_PP_/D
    [ERROR DPL-0036] Detailed placement failed.

Read by endpoint group, the misses were nearly all in the AXI domain,
including paths from an AXI register to itself (``s_axi_rdata`` to
``s_axi_rdata``, -224.5 ps), which no single corner can show: with both
corners loaded, the divided and forwarded clocks take part of their
latency from the fast corner. A session with the slow corner alone had
found the worst AXI input met by 61 ps (tree of run top-4). The flow now
leaves hold in and out of the AXI domain to sign-off. The rest were the
208 PCS inputs that lead straight to the channels' pins (-31 ps), whose
hold buffers have no row near them; the legalization after repair may now
move them to the gaps between the channels.
