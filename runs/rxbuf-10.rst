Buffer partition run 10: split leaves with repeaters
====================================================

Run 10 rebuilds ``llr_rxbuf`` from placement with the flow at commit
9a36657: wide leaves split, then repeaters on clock nets longer than
80 um, then leaf balancing. It runs at low priority on 6 threads. Its make
began before the final database went back to routing (commit e7cbaf8), so
its finish stage will have to be run again from routing.

The tree stage matched the tree-only trial of run rxbuf-9's record: latest
leaves at 835.0 ps (slow and fast added), setup -25.2 ps and hold +26.9 ps
(SS) and +10.2 ps (FF) after repair, with 22,089 hold buffers (18,818 in
run 8, 23,336 in run 9). Global routing found no overflow (33.9% of the
tracks).

.. list-table:: slow corner unless noted, 5% OCV
   :header-rows: 1

   * - Global routing, repaired
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - run 8
     - -207.1
     - -86,818.7
     - -166.5 / -202.4
   * - run 10
     - -132.5
     - -84,584.2
     - -150.2 / -140.4

Detailed routing was running when this record was written, so neither its
result nor sign-off is recorded here.
