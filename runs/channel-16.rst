Channel run 16: rebuilt on a new machine, ECO routing after repair
==================================================================

Run 16 rebuilt ``llr_channel`` from synthesis on 6 threads with the flow of
commit e1c292a, because the build folder was lost with the machine. Its
stages up to detailed routing repeat run channel-15 exactly.

The first ECO failed at its end::

    Error: eco.tcl, 80 invalid command name "::env(ROUTE_ITERATIONS)"

``eco.tcl`` had been edited in the repository (commit a1ce5f8) while the
stage was running, and OpenROAD reads a script as it goes, so the session
read the rest of the changed file from the wrong place. This is the fault of
run top-8 again. The ECO was then run on the same routed database with the
new script, which starts the incremental routing after hold repair instead
of before it, with ``make -o`` holding global and detailed routing, whose
outputs that commit does not change for the channel.

The ECO found 2,054 endpoints that miss hold, added 2,152 cells, routed
25,065 nets again in 19 minutes and ended with no violation (channel-15
left three). Sign-off with ``--record`` gives SIGNOFF OPEN with the same 24
checks passed.

.. list-table:: sign-off, slow corner unless noted
   :header-rows: 1

   * - Run
     - Setup, outputs (ps)
     - Setup, inside (ps)
     - Hold (ps)
     - Clock slew, TT (ps)
     - Data slew over 320 ps
   * - channel-15
     - -57.3 (64 endpoints)
     - -29.8 (50)
     - +9.6
     - 178.3 (67 pins)
     - 30 pins
   * - channel-16
     - -48.2 (62)
     - -27.1 (48)
     - +13.7
     - 175.4 (67 pins)
     - 32 pins, 372 ps at most

On the final database ``checks/layout_shares.tcl`` gives 6,841 hold buffers,
13.05% of the cell area (limit 10%), and 4.30% SLVT cells, as in run
channel-15, and the scan shift simulation passes (4 chains, 72,934
checks).

A trial in a separate build folder measured the leaves on a global route
during leaf balancing, instead of on the tree stage's estimate, because the
router takes leaf clock nets on M2 and M3 while the estimate puts every
clock wire on M5. On this channel's tree stage the two differed by 3 to
71 ps a sink at the slow corner, and the sinks' spread grew from 63 to
108 ps. The trial diverged: on the unbalanced tree the leaves under the
framer's entry gates read 1,569.5 ps (slow and fast added, against 580.7 ps
estimated), and the three rounds climbed to 2,318.8 ps with 9,705 delay
buffers. It was stopped, and the flow keeps the estimate.
