Buffer partition run 14: hold ECO on the routed database of rxbuf-13, stopped
==============================================================================

Run 14 ran the hold ECO of commit 2a2766d's flow on the routed database of
run rxbuf-13, on 6 threads, to see whether halving the hold misses with the
macro-aware clone split had made the ECO possible. The buffer partition's
final database is otherwise taken from detailed routing.

The repair read global-route parasitics and found::

    [INFO RSZ-0046] Found 10347 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -99.481 | -45411.113 | u_slice0.u_pfc_ctrl.xoff_threshold[49]$_DFF_P_/D

Its first pass, in func mode, had not finished after 2 h 13 min and was
stopped. No database was written. The misses come from the skew of the
routed tree (197.8 ps in rxbuf-13), so the next attempt follows the
partition's scripted upper tree, which cuts them at their source.
