Channel run 2: first timing-driven placement
============================================

``llr_channel`` from the first complete RTL (16,635 cells after synthesis,
REPLAY_DEPTH 768) was placed timing-driven with the 914 ps clock, followed by
electrical repair, setup repair and detailed placement. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - after global placement
     - after repair
   * - WNS, slow corner
     - -22.6 ps
     - +13.1 ps
   * - TNS, slow corner
     - -76.2 ps
     - 0.0 ps
   * - WNS, fast corner
     - +148.8 ps
     - +143.7 ps
   * - hold WNS, slow and fast (before hold repair)
     - -19.6, -15.5 ps
     - -19.7, -15.5 ps
   * - area, cells and macros
     - 11,186 um2
     - 11,447 um2 (54%)
   * - cells by threshold voltage
     -
     - RVT 87.2%, LVT 12.8%, SLVT 4 cells

Repair inserted 155 buffers and fixed 10 setup endpoints. The three worst
paths all start at a partition input register and end in the same cycle
after 17 to 21 levels of logic::

    Startpoint: rx_data[9]$_DFF_P_
    Endpoint: u_rx_checker.blocks_left[3]$_SDFFE_PN0P_
        121.1 ^ rx_data[9]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
        309.5 ^ _22262_/Y (XOR2x2_ASAP7_75t_R)
        651.9 ^ _22429_/Y (AND3x4_ASAP7_75t_R)
        847.5 ^ u_rx_checker.blocks_left[3]$_SDFFE_PN0P_/D
                              13.1   slack (MET)

- ``rx_data[9]`` to ``u_rx_checker.blocks_left[3]``: 20 levels, 847.5 ps. The
  check byte of the control word (an XOR tree) and the admission compare
  against the credit are evaluated in the cycle after the input register.
- ``host_data[27]`` to ``u_tx_framer.reserve_beats[5]``: 20 levels, 839.0 ps.
  The frame length is taken from the preamble and turned into beats and a
  reservation in one cycle.
- ``rx_data[70]`` to ``u_rx_checker.refused_or_cut``: 16 levels, 864 ps.

These paths meet with ideal clocks, but 13 to 25 ps will not cover the clock
skew and the routed wires. Registering the check-byte result before the
admission compare, and the decoded length before the reservation, would give
each path a cycle of its own. The NACK and XOFF latency budgets leave two
cycles of margin, but whether these two stages fall on those paths is for
the RTL owners to decide.

Not checked in this run: hold (repaired after the clock tree), routing
congestion, the clock tree and the port budgets against a real clock arrival.
