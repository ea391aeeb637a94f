Buffer partition runs 5 and 6: scan and clock tree
==================================================

``llr_rxbuf`` was taken from synthesis through its clock tree twice, on 6
threads. Scan swapped 12,737 flops and stitched four chains of 3,185,
3,184, 3,184 and 3,184 flops. The 204 clock gates were cloned into 408.

Run 5 (LVT tree, commits ddeb623 to 8ff3789) gave the partition a tree whose leaves lay
702 to 985 ps apart in slow and fast latency added before balancing, so 541
to 680 ps at the slow corner from the pin after it. Hold repair after the
tree then inserted 22,855 and 4,187 buffers in func and shift, most of them
on configuration inputs and scan inputs of flops far from the pin::

    [INFO RSZ-0046] Found 8545 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22855 hold buffers.

Its first placement crashed in repair_design after scan stitching in the
same session (SIGSEGV in dbITerm::getInst), which is why global placement
and stitching now have a session of their own.

The host receive output gates failed their enable check by 206 ps and then
111 ps, because a gate is clocked ahead of its registers and its enable
followed ``host_rx_ready`` within the cycle. The RTL was changed so that
the gate opens for any beat on offer and the port only selects the load
(commit d105d96), and in run 6 the worst path after the tree was no longer
a gate.

Run 6 (SLVT tree, repeaters every 50 um, hold margin 20 ps, commit
7cf6b04) brought the leaves to 532 to 826 ps before balancing and 788 to
863 ps after it, slow and fast added, and needed 14,504 and 4,850 hold
buffers. Global routing finished without overflow in 18 minutes, but on its
parasitics setup read -999.0 ps and hold -379.4 ps (SS) before repair, the
pattern of channel run 8: the hold buffers crowd the logic beside the
macros and the detours stretch the paths. Electrical repair then fixed 1,249
slew violations with 2,277 buffers, and the run was stopped during the
incremental routing that follows, to free the machine at the end of the
session.

.. list-table:: slow corner, after the tree's repair
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - rxbuf-5, before the RTL change
     - -110.7 (an output gate's enable)
     - -1,689.5
     - -5.2 / -23.6
   * - rxbuf-5, after it
     - -41.3
     - -12,303.8
     - +11.3 / -31.0
   * - rxbuf-6
     - -25.9
     - -1,383.8
     - -17.9 / -58.6
