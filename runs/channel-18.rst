Channel run 18: HB delay cells in the hold ECO
==============================================

Run 18 repeated the hold ECO of run channel-17 on its routed database, on 4
threads, with the kit's HB1xp67 to HB4xp67 (RVT) released from the don't-use
list (``ECO_HOLD_CELLS``, commit 3a0eac5's flow with that setting). The HB
cells give about 34 ps at FF for 0.102 um2 (HB4xp67) against 13 ps for
0.073 um2 from BUFx2, but the platform keeps them out for pin access, which
the detailed router had to show.

Results
-------

The repair chose HB4xp67 for every buffer it placed::

    final |       0 |      52 |            0 |    +1.7% |  -2.630 |  -3.400 | u_replay_buffer.g_bank[0].u_high.u_macro/wd_in[26]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 2022 cells added, 24669 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-17 (BUFx2)
     - channel-18 (HB allowed)
   * - ECO hold cells
     - 2,307 BUFx2
     - 2,022 HB4xp67
   * - repair's final hold WNS, margin 25 ps (ps)
     - +13.0
     - -2.6
   * - hold cells in all, area
     - 6,713, 489.4 um2
     - 6,428, 527.6 um2
   * - hold-buffer share (``checks/layout_shares.tcl``)
     - 12.93%
     - 13.80%
   * - detailed routing after the ECO
     - 0 violations
     - 0 violations

The HB cells routed without a violation, so their pin access holds in this
layout. They did not lower the share. At the ECO each endpoint needs about
one cell, and one HB4xp67 takes 40% more area than the BUFx2 it replaces.
The larger part of the hold cells, 4,406, comes from the tree stage, where
some endpoints take chains of buffers, and there one HB cell could replace
two or three. That was not tried. The run was not signed off.
