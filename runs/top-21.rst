Top run 21: channel-28 and rxbuf-25, a second closing pass and the split hold ECO
===================================================================================

Run 21 builds the top from synthesis on the RTL of commit 538fbb9 (16,095
cells after synthesis), on the views of
channel-28 and rxbuf-25, at 6 threads. Its flow is that of top-20 with
three changes, each made while the run went on and each restarting it from
the stage it changed:

- the hold ECO repairs, at the fast corner alone, only paths to and from
  the AXI domain's clocks (c0b75c0), so that it puts no buffer on the core
  clock's shift-mode paths, which cost top-20 79.5 ps of func setup;
- a second closing pass on the first one's routed database (09ed7b6);
- the hold ECO gives one buffer to each core clock endpoint that still
  misses hold on the extraction (afd4fe6).

It is built in a clone of the repository at fb13ac3 with those flow
commits picked onto it, so that its RTL, bench and constraints are those
of channel-28;
the channel RTL of e2702c5 is laid out in channel-29 and not yet in a top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - placement
     - +10.0
     - -35.5 (AXI domain in a two-corner session)
   * - clock tree
     - +0.1
     -
   * - ECO, routed
     - -32.2
     - -54.4
   * - first closing pass, routed and extracted
     - -9.9
     - -1.9
   * - second closing pass, routed and extracted
     - +20.5
     - -1.4
   * - slew ECO
     - +24.9
     -

The first closing pass ended 9.9 ps short of setup on a path inside
``u_retry_stats`` (``event_q[36]`` to ``count[3][104]``), whose launch clock
came 83 ps after its capture clock, where its estimates had read +24.4 ps.
The second pass, on that routed database and its extraction, swapped cells
to +25.1 ps and ended at +20.5 ps once routed::

    close: before setup -9.9 ps, tns -26.2 ps, hold -187.0 ps
    close: after swaps setup 25.1 ps, tns 0.0 ps, hold -187.0 ps
    close: 1161 cells added, 1161 cells placed again, 2322 nets to route again
    close: after setup 20.5 ps, tns 0.0 ps, hold -1.4 ps

The hold of -187 ps in these lines is the two-corner session's reading of
the AXI domain, which the stage leaves to the hold ECO.

The hold ECO, AXI domain at the fast corner alone::

    hold: round 1, fast hold of the AXI domain -19.4 ps (func) and 28.9 ps (shift) before
    hold: round 1, func fast hold -19.4 ps before, 10.2 ps after, 124 cells added
    hold: round 1, shift fast hold 28.9 ps before, 28.9 ps after, 0 cells added
    hold: round 1, fast hold of the AXI domain 10.0 ps (func) and 28.7 ps (shift) after routing

A first sign-off of this database, stopped once its timing checks had run,
passed setup in both modes at every corner and the clocks check in every
item, port register skew included, and missed hold on one endpoint alone:
``host_rx3_ready`` into ``u_rxbuf`` at FF, -1.8 ps in func and -3.8 ps in
shift, with 33.8 ps of setup at SS. The closing stage had left it at
-1.4 ps, since its repair keeps 25 ps of setup. The hold ECO then found the
same endpoint at -1.8 ps on its own extraction and put a ``BUFx2`` before
it::

    hold: round 1, func, core clock endpoint u_rxbuf/host_rx3_ready at -1.8 ps

The hold ECO's second round found no miss and left the database.

The sign-off of the final database (``--record``, 11 threads, in the
clone at afd4fe6) gave SIGNOFF OPEN with 27 checks passed and two open:

- slack passes every item: setup +6.0 ps at SS in func
  (``host_rx3_ready`` into ``u_rxbuf``, through the new buffer), hold
  +3.7 ps at FF in shift and +5.6 ps in func (``host_tx0_data[32]`` into
  its station register);
- clocks, electrical, crossings, DRC (258 rules), LVS, levels (channel-28
  and rxbuf-25), routing, equivalence, gate simulation, power (387.4 mW),
  coverage (lines 1,181 of 1,181, branches 493 of 494) and mutants (30 of
  30, 20 of 20) pass;
- ir stays under its ``tool:`` row (4.03% VDD and 8.53% VSS at the five
  partition nodes), and the goal of 200 Gb/s under its row (197.76 Gb/s).

The project's checks on the sign-off outputs of top-21, channel-28 and
rxbuf-25:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup -5.7 ps at SS on 5 endpoints, ``host_rx3_ready`` into
       ``u_rxbuf/host_rx3_last`` and ``host_rx3_prio`` through the ECO's
       buffer; hold -0.6 ps at FF on ``u_axi_regs.data_held`` to
       ``scan_out[20]``, +24.7 ps at SS
   * - flat timing, shift
     - setup met, hold +7.4 ps at FF and +24.7 ps at SS
   * - clock tree
     - insertion 604.1 ps at SS against 595 (a buffer partition register),
       432.7 ps at FF; skew 98.2 ps at SS, 86.7 ps at FF
   * - shares
     - hold cells 11.28% of the cell area (4,264 cells), SLVT 2.09%
   * - scan shift simulation
     - 24 chains, 222,125 checks pass
   * - ``make top-ir``
     - 0.98% (VDD) and 0.97% (VSS) at the buffer partition, 0.79% at the
       top's own cells

The view-based sign-off times ``host_rx3_ready`` to the buffer partition's
pin, where flat timing follows it to the registers inside, 5.7 ps short.
The delay that the hold check at the pin needs (3.8 ps at FF in shift) and
the setup inside the partition leave less room than one ``BUFx2``.
