Top run 13: north branches, lockups on their predecessor's clock, ECO
====================================================================

Run 13 built ``llr_top`` from the placed database of run top-12 on 6
threads with the flow of commit 1bed1b9, on the views and GDS of runs
channel-16 and rxbuf-12. It is the first top to go through the ECO. Two
fixes follow run top-12: the registers north of the buffer partition hang
on four padded branches of their own (``north0`` to ``north3``), and a
lockup latch moves onto the clock of its new predecessor and beside it
when the chains are put in order.

Tree stage
----------

Every padded branch came within 2.5 ps of its target at SS. The tap
arrival report (one corner a session, tree stage):

.. list-table:: tap arrival, tree stage (ps)
   :header-rows: 1

   * - Corner
     - Tap spread
     - Partitions' mean
     - Top registers' mean
     - North branches
     - AXI registers' mean, offset
   * - SS
     - 8.8
     - 777.8
     - 777.6 (-0.3)
     - 776.4 to 780.3
     - 736.2, -41.7
   * - FF
     - 5.5
     - 523.3
     - 511.5 (-11.8)
     - 510.8 to 516.0
     - 447.5, -75.8

The divider register now drives a latch beside it, so its clock to output
is short and the AXI registers come early instead of late. The branch is
still tuned before the chains are put in order, and so to the load of the
old chain.

The core clock's hold misses on the tree stage, in a session of one corner
with the AXI domain left out:

.. list-table:: hold misses before repair, core clock
   :header-rows: 1

   * - Corner
     - Endpoints
     - ``channel_tx_data``
     - Worst (ps)
   * - FF
     - 1,091
     - 1,020
     - -66.7
   * - SS
     - 1,037
     - 1,019
     - -96.1

The lockup latch no longer misses, and the host transmit inputs miss by
less, but they still miss with their registers at the mean. The worst
input counts from ``channel_tx_data[512]``, a register of the same north
branch as its capturing register, and still gets no reconvergence credit::

    487.0 ^ channel_tx_data[512]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)    early
    499.0 v channel_tx_data[629]$_DFF_P_/D
    550.9 ^ channel_tx_data[629]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)    late
      0.0   clock reconvergence pessimism
    -66.7   slack (VIOLATED)

The two clock paths are the same down to the branch's leaf buffers, but
OpenSTA does not credit the common path between an input delay's reference
pin and the capture clock, so 5% OCV on both 500 ps paths falls on every
input.

ECO
---

Global routing ended without overflow and detailed routing without a
violation. The ECO found 1,825 endpoints that miss hold in func and 1,183
in shift on global-route parasitics, added 9,875 hold buffers, routed
24,197 nets again and ended with no violation. On the final database
``checks/layout_shares.tcl`` gives 9,875 hold buffers, 19.66% of the top's
cell area (limit 10%), and 2.48% SLVT cells.

Sign-off
--------

SIGNOFF_RESULTS
