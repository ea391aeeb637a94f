Top run 13: north branches, lockups on their predecessor's clock, ECO
=====================================================================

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

``signoff run --record`` on the final database:

.. list-table:: sign-off of top-13 against top-11
   :header-rows: 1

   * - Check
     - top-11 (no hold repair)
     - top-13
   * - slack, setup
     - -127.6 ps (scan input into channel 3), outputs -143.8 ps
     - -127.7 ps (24 endpoints, the same scan inputs), outputs -127.6 ps
       (9, channel 3's scan outputs)
   * - slack, hold
     - -340.4 ps (SS), -224.6 ps (FF)
     - -6.0 ps (SS, 1 endpoint), -30.5 ps (FF, 6, ``s_axi_bready`` into
       the AXI registers); output hold up to -22.3 ps
   * - clocks
     - open, port registers up to 64.8 ps from the mean
     - pass
   * - ir
     - VSS 885%
     - pass, VDD 0.95%, VSS 0.82%
   * - electrical
     - 581 ps slew at the test clock mux
     - 722 ps slew at the test clock mux's select inverter (19 pins)
   * - DRC, LVS
     - pass, pass
     - pass (4,784 s on 12 jobs), pass

Its verdict was ``SIGNOFF FAIL llr_top (not signed off): 24 passed;
failed: ir, clocks; open: slack, electrical, levels``. The two failures are
the pending rows of checks that now pass, which were removed, so the same
results give SIGNOFF OPEN with 26 checks passed. Levels stays open because
neither partition's own run passed. Sign-off recorded 3,662.5 um2 of cell
area and 19.2 mW.

The scan shift simulation passes through all 24 chains with the
partitions (180,632 checks). Flat timing over the sign-off outputs of
top-13, channel-16 and rxbuf-12:

.. list-table:: flat timing (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold FF
   * - func
     - -213.0 (scan inputs into channel 3)
     - -204.4
     - -215.5
   * - shift
     - +803.5
     - -32.0
     - -131.8

Nearly all flat hold misses end in the buffer partition: ``host_rx*_ready``
into its host receive registers in func, and the configuration registers
into its PFC thresholds in shift, whose routed tree clocks those registers
late against its view. The flat clock check gives an insertion of 1,065.4
ps at SS at such a register (limit 595 ps), 748.4 ps through the divider
(limit 714 ps, 788.6 ps in top-11), and a skew of 337.4 ps at SS and
297.2 ps at FF. The top's own core clock registers spread over 53.8 ps at
SS (112.6 ps in top-11).
