Channel run 5: repair after global routing
==========================================

``llr_channel`` was rebuilt from the tree at commit 5899625 on 3 threads.
Synthesis and placement gave the figures of run 4 again (+33.8 ps, 21,077
cells). Global routing then reached the same -188.4 ps as in run 4, and this
run adds the repair that follows global routing.

The failing paths cross the south row of macros. The worst is
``rx_data[97]`` into ``rxq_last``, 1,047.6 ps long, where two x1 gates drive
single loads about 38 um away::

     2   27.5  184.7   62.0  132.6 ^ place5120/Y (BUFx2_ASAP7_75t_L)
     1   27.1  436.1  217.4  494.9 ^ _23256_/Y (AND5x1_ASAP7_75t_R)
     1    1.4   39.2  172.2  667.1 ^ _23261_/Y (AND3x1_ASAP7_75t_R)
                            -188.4   slack (VIOLATED)

``_23256_`` stands in the west logic column at x = 36 um and its load in
the east column at x = 74 um, both at y = 66 um. Between them is the back to
back pair of bank 2 (x = 38.0 to 71.5 um, y = 10.8 to 94.8 um), which blocks
M1 to M4. A horizontal wire can cross it on M2 or M4 only in the 6.7 um gap
between the macro rows, so the global route runs about 29 um north, across
and back. Placement estimates a straight Steiner tree through the macro, so
it read 7.0 fF on that net where the route gives 27.1 fF, and the slew of
436 ps at the x1 output is over the library's limit. The second path,
``link_init_state`` into ``u_descriptor_ring.bypass_word[16]``, has the same
pattern at y = 54 um (-185.0 ps).

Fix: the global routing stage now repairs on global-route parasitics, as a
flow normally does there. ``repair_design`` buffers and resizes against slew
and capacitance, ``repair_timing -setup`` follows, and each is legalized and
routed again incrementally. The stage keeps the report before repair as
``5_1_groute_unrepaired``.

::

    [INFO RSZ-0034] Found 43 slew violations.
    [INFO RSZ-0038] Inserted 71 buffers in 43 nets.
    [INFO RSZ-0094] Found 136 endpoints with setup violations.
    [INFO RSZ-0051] Resized 85 instances: 3 up, 0 up match, 0 down, 82 VT
    Total          1337331        412009           30.81%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - global route, no repair
     - after repair_design
     - after repair_timing
   * - WNS
     - -188.4 ps
     - -118.7 ps
     - +1.2 ps
   * - TNS
     - -18,093 ps
     - -10,421 ps
     - 0.0 ps
   * - failing endpoints
     - not counted
     - 136
     - 0
   * - global routing overflow
     - 0
     -
     - 0
   * - wire length
     - 264,732 um
     -
     - 266,937 um
   * - cells, area
     - 21,077, 11,439 um2 (54%)
     -
     - 21,148, 11,457 um2 (54%)
   * - cells by threshold voltage
     - RVT 87.8%, LVT 12.2%
     -
     - RVT 87.3%, LVT 12.2%, SLVT 0.5%

Fast-corner setup stays at +130.4 ps, and hold before hold repair at
-19.7 ps (slow) and -15.6 ps (fast). The worst path after repair is
``tail_seq[5]`` into ``release_stamp[1]`` (+1.2 ps), followed by
``link_init_state`` into ``bypass_word[16]`` (+4.0 ps). The whole run took
6 min 45 s, of which the global routing stage took 2 min 15 s.

The margin is thin because repair stops at zero slack. Nets that run east
and west past a macro pair are underestimated at placement, so a floorplan
change that lets the cross-row logic of the receive path stay in one
column would be more robust than repair. Not checked: detailed routing,
the clock tree, hold repair, and the effect of this repair on the
partition's views, which are still written from the placed database.
