Top run 8: routed channel views, stopped three times
====================================================

Run 8 was to rebuild ``llr_top`` from placement on the views of run
channel-12, written again with extracted parasitics read back (the views
of run channel-11 had no wires), and the views of run rxbuf-8's tree stage.
Its floorplan and power grid were those of run top-7, held with ``make -o``
because only an unused procedure in the shared Tcl and the partitions'
timing had changed in their inputs.

The channel's view with wires gives the clock pin a mean clock tree path of
510 ps at SS (439.5 to 581.3 ps), and a PCS output 717 ps after the clock
pin, against 543 ps in the view without wires.

It stopped three times:

- Placement: two station registers found no site within 27 um after timing
  repair (``DPL-0036``). Legalization at placement may now move a cell as
  far as after the tree (``PLACE_LEGALIZE_ARGS``, commit 754ee0e).
- Tree stage: ``CTS-0056``, because the list of leaf nets still named the
  branch roots' nets after their buffers, which commit 0752e06 had renamed
  (fixed in commit 6169673).
- Tree stage again, after hold repair (9,132 buffers in func and 631 in
  shift, worst -255.1 ps on scan inputs of the retry counters) and the
  legalization that followed (mean displacement 11.7 um, 137.4 um at most,
  HPWL +40%): ``invalid command name "air_tns"``. The shared tree stage
  script had been edited in the repository while this stage was running, and
  the session read the rest of the changed file. No stage input is edited
  now while a run of that level is pending.

The top's power grid then changed (commit 721499a, the via stacks that
sign-off of run top-7 failed), so run top-9 starts from the power grid.
