Top run 10: port strips, stopped at the tree stage
==================================================

Run 10 built ``llr_top`` from its floorplan on the views of runs
channel-15 (final, with wires) and rxbuf-11 (tree stage), with the flow of
commit 3bf5d12. The floorplan adds a strip of rows between the partitions
and the north and south core edges for the port buffers, which run top-7
could not place::

    outline: die 510.948 x 351.000 um, station channel 11.88 um, port strips 3.24 and 5.40 um

The north strip is 5.40 um high, so that it holds a whole M8 strap of the
grid, and the die grew from 341.3 to 351.0 um in height. Every port now
has a buffer at the top. Placement ended at -148.2 ps of setup (SS) and
-81.1 ps of hold (FF), on ideal clocks.

The tree stage placed the padded branches within 1.8 ps of their targets,
but its setup repair ended at -324.2 ps on ``s_axi_wready``, and hold repair
reached the bound on buffers::

    [INFO RSZ-0046] Found 2137 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12094 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The run stopped there. Its hold misses (up to -192.0 ps, on scan inputs of
the host pause registers) are far above those of run top-9 (+20 ps after
repair with 9,763 buffers), and were not traced within the session.
