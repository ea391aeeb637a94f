Top run 9: fixed via stacks, renamed tree nets
==============================================

Run 9 rebuilds ``llr_top`` from its power grid (M5 to M8 stacks of six
cuts at 78 nm, commit 721499a), with the floorplan of run top-7 held by
``make -o`` (its inputs changed only in the partitions' timing and an unused
procedure), on the views of runs channel-12 (with wires) and rxbuf-8 (tree
stage). It has the H-tree nets renamed and the port buffer names without
brackets. Its placement came out as run top-8's, the grid change touching
no row, and so did its tree stage: the padded branches within 1.1 ps of
their targets, 9,132 hold buffers in func and 631 in shift, and after
repair setup -345.9 ps (SS) and hold +20.2 ps (SS) and +20.1 ps (FF), on
placement parasitics.

Global routing stopped on a wire buffer from repair that found no site
within 27 um (``DPL-0036``), like the station registers of run top-8 at
placement. The legalization at global routing may now move a cell up to
320 rows at the top (``GROUTE_LEGALIZE_ARGS``), and the run went on from
global routing. It was still running when this record was written.
