Channel run 15: rebuilt from synthesis with split leaves and the hold ECO
=========================================================================

Run 15 took ``llr_channel`` from synthesis to GDS on 6 threads with the
flow of commit 3be9898, in a fresh build folder, and was signed off with
``--record``. It is the first channel built through the whole chain with
the split clock leaves, the repeaters on their parents' nets and the hold
ECO on the routed database. The run took 36 minutes to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS, FF (ps)
   * - placement
     - -1.6
     - +11.6, +1.2
   * - tree, after repair
     - -9.7
     - +33.6, -2.5
   * - global routing, repaired
     - -1.0
     - +9.3, -40.9
   * - ECO (flow report, extracted)
     - -53.0
     - +37.5, +12.3
   * - sign-off
     - -57.3
     - +9.6 (worst of every mode and corner)

Detailed routing ended without violations, and the ECO's routing with 3,
which sign-off's routing and DRC checks did not find. Sign-off gave
SIGNOFF OPEN with 24 checks passed::

    fail output_setup/func/SS: -0.057254 ns, rxq_data[88]$_DFF_P_/QN to rxq_data[88]; 64 of 544 endpoints miss
    fail setup/func/SS: -0.029837 ns, host_valid$_SDFF_PN0_/QN to u_tx_framer.g_entry[4].u_entry_gate.u_icg_clone59/ENA; 50 of 9539 endpoints miss
    fail slew/func/TT: 178.33 ps (at most 60), u_tx_framer.fifo_data[1932]$_DFF_P_/CLK; 67 of 4286 pins over
    fail slew/func/SS: 30 pins over; worst _21227_/A 0.3698 ns (at most 0.32)

The clock slew misses sit below the clock gate clones' own trees. The
pin of the report hangs on a leaf net 40 by 21 um across with 10 pins,
driven by a BUFx12f, which the leaf split left whole. Why the split passed
over it was not traced. The data slew misses are on the scan enable
into the gate clones (up to 350 ps) and on a few data pins.

The project's checks on the final database: hold buffers 13.05% of the
cell area (6,841 buffers, limit 10%), SLVT 4.30% of the cells, and the
shift simulation passes (4 chains, 72,934 checks).
