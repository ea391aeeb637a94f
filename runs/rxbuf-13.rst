Buffer partition run 13: clock gate clones kept to one side of a macro
======================================================================

Run 13 built ``llr_rxbuf`` from its placed database (that of run rxbuf-12)
on 6 threads with the flow of commit deb4bb5, in a build folder of its own,
so that the top kept the views of run rxbuf-12.

Cause
-----

In run rxbuf-12 the buffer partition's routed sinks spread over 337.4 ps
at the slow corner, and its latest host receive register was clocked
331 ps later than the tree stage estimated. Its clock path, timed on the
routed database and on the tree stage with the same placement:

.. list-table:: clock path of ``host_rx3_data[105]``, slow corner (ps)
   :header-rows: 1

   * - Stage
     - Tree stage
     - Routed
   * - ``clkdelay_101`` into the gate clone, wire
     - 4.6
     - 45.0
   * - gate clone's buffer into ``clkleaf_74``, wire
     - 13.1
     - 69.4
   * - arrival at the register
     - 534.9
     - 866.3

The host receive gate clone ``u_slice3.u_output_gate.u_icg_clone203``
drove registers on both sides of a replay bank. It was placed at their
centre, over the macro, and legalized to x = 463.2 um, east of the bank,
while the four delay cells in front of it went to x = 426 um, west of it.
Every wire of that chain crosses the 33 um bank, where no horizontal layer
up to M5 passes, and the router took them around it: 122 um of wire for
``clkdelay_101_net`` between cells 37 um apart, 140 um for the clone's own
buffer net.

Commit deb4bb5 splits a clock gate's registers, and a leaf's, across any
macro that lies between them, before the copies are placed.

Result at global routing
------------------------

.. list-table:: tree stage and global routing, against run rxbuf-12
   :header-rows: 1

   * - Figure
     - rxbuf-12
     - rxbuf-13
   * - gate clones, wide leaves split
     - 204, 67
     - 312, 30
   * - latest leaf after balancing, slow and fast added (ps)
     - 835.0
     - 766.9
   * - hold buffers from the tree stage
     - 22,089
     - 20,991
   * - sinks at SS on global-route parasitics (ps)
     - 510.7 to 791.5 (281)
     - 474.6 to 665.9 (191)
   * - global route against estimate at SS (ps)
     - +42.8 to +289.5
     - +42.5 to +220.9
   * - hold before repair, SS and FF (ps)
     - -188.4, -164.2
     - -56.8, -108.4
   * - setup after repair, SS (ps)
     - -132.5
     - -257.2
   * - overflow
     - 0
     - 0

The latest sink came 126 ps earlier and the spread fell by 90 ps, but the
routed tree still departs from its estimate by up to 221 ps. The latest
sink of run 13 (``u_slice0.g_slot[0].row_data[69]``, at the west edge of
the core) shows the next cause: the tree's upper nets join buffers across
the macro columns, and ``wire11727`` (x = 100.3 um) into
``clkbuf_leaf_7_core_clk`` (x = 45.5 um) took 145.9 ps with its wire,
and that leaf buffer into the delay cells of the gate clone at x = 3.3 um
another 81.9 ps. Clock nets are routed on M4 and M5 only, and neither
crosses a macro horizontally, so such nets detour through the bands. The
tree stage estimates them as straight Steiner trees.

Setup is worse because the host receive registers are no longer clocked
late. The worst path, ``host_rx2_ready`` into ``host_rx2_data`` at
-257.2 ps, fans the ready input out to the 512 registers of its slice in
the time that its budget leaves, and the late clock of run rxbuf-12 had
hidden part of it.

After detailed routing
----------------------

Detailed routing ended with no violation. The final database was written
from it without the ECO, as the buffer partition's settings ask, on
4 threads. The flow's extracted figures, and the clock sinks timed on the
final SPEF of both runs:

.. list-table:: final database, extracted
   :header-rows: 1

   * - Figure
     - rxbuf-12
     - rxbuf-13
   * - setup, SS (ps)
     - -130.2
     - -243.9
   * - hold, SS and FF (ps)
     - -203.5, -191.1
     - -73.3, -105.8
   * - clock sinks at SS (ps)
     - 476.3 to 813.4 (337.1)
     - 446.8 to 644.6 (197.8)
   * - clock sinks at FF (ps)
     - 306.6 to 575.3 (268.7)
     - 284.3 to 448.9 (164.6)

The latest routed sink came 169 ps earlier at SS. The spread is still
three times the plan's 60 ps. No GDS, views or sign-off were made of run
13, so the top kept run rxbuf-12.
