Channel run 10: placer repairs as estimates only
=================================================

Run 10 (commit 0818fb9, 6 threads) placed the channel again with the
timing-driven placer's slew repairs kept as estimates only
(``-keep_resize_below_overflow 0``), after run 9 had found 1,365 buffers
kept from the placer's first pass. It did not save cells. Placement
repaired the final placement with about as many::

    [INFO RSZ-0038] Inserted 2017 buffers in 598 nets.

so that 6,795 buffers stood after placement against 6,629 in run 9, and
setup after placement was -35.4 ps against -0.7 ps. The tree stage ended
at -16.9 ps setup and +24.5 ps (SS) and +19.9 ps (FF) hold, with 2,442 and
46 hold buffers. Global routing overflowed by 5,219, against 747 in run 9,
on a demand 12% higher::

    M2              219733        104317           47.47%             3 /  1 / 3082
    M4              339114        103517           30.53%             4 /  1 / 1715
    Total          1326446        603273           45.48%             9 /  6 / 5219

Of that, 4,879 lay in gcells without capacity, over the middle macro pair:
horizontal nets between the west and east logic columns, which can cross
only in the bands and in the gap between the macro rows, because M2 and M4
are the only horizontal layers below M6. The top's placement with the same
option failed legalization on its port buffers (DPL-0036).

The same database was routed again globally in a scratch folder with 70%
of M2 and 90% of M4 kept, in place of 50% and 75%::

    M2              307798        110294           35.83%             2 /  0 / 415
    M4              381355         96989           25.43%             3 /  1 / 406
    Total          1456752        590393           40.53%             6 /  4 / 894

The option was removed (commit 0db0dc7) and the layer adjustments changed
(commit feb9b08), and the channel's mean sink latency was measured for the
root padding: 370.0 ps at the slow corner from the pin (326.4 to 405.4)
and 253.3 ps at the fast corner, against the buffer partition's 535.9 ps
and 357.8 ps (run rxbuf-7). The run was stopped at global routing.
