Throughput at the stated round trip: two admission changes on the bench
=======================================================================

With maximum frames back to back and the far end acknowledging each frame
532 cycles after its last beat, the channel carries 197.76 Gb/s against
200 (sign-off of channel-27). Two changes to the transmit path were tried
on the RTL of commit 523322e with the channel level's twelve runs, seed 1,
and neither is in the design. Their patches are kept beside this record
(``throughput/``) and apply to that commit.

A sweep of the far end's turnaround in a copy of the bench gives the
budget: 200.06 Gb/s at 519 cycles, 199.53 at 520, 198.51 at 528 and 197.76
at 532, so 13 cycles must leave the loop. One loop with maximum frames,
from one frame's first read to the first read of the frame five later,
measures 906 cycles against the 896 that full rate allows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - read start to the first beat at ``pcs_tx``
     - 2
   * - frame on the line
     - 177
   * - far end
     - 532
   * - ACK input register and decode
     - 2
   * - decode to release (acceptance, tail, ring read, stamps)
     - 7
   * - release to ``host_tx_ready``
     - 1
   * - ready to the first beat at the framer
     - 3
   * - write of 128 beats, paced by the line's reads
     - about 180
   * - last write to the next read
     - 2 to 3

.. list-table::
   :header-rows: 1

   * - Change
     - Gb/s, maximum frames
     - Runs
   * - none
     - 197.76
     - all pass
   * - room for 128 beats instead of 133 when no ready was given in the
       last four cycles and no first beat or reservation is pending
       (``admission_128.patch``)
     - 198.06
     - ``mixed`` fails: the grace channel holds 769 beats in 768, since a
       first beat presented in the cycle after ready falls finds no room
   * - the acknowledged frame's end stamp read from its descriptor at
       decode, so that its space is released four cycles sooner
       (``release_from_descriptor.patch``)
     - 198.51
     - all pass; 54 further runs over seeds 2 to 7 pass

The first change breaks the port rule and is dropped. The second holds
every rule and brings ``host_tx_ready`` up 8 cycles after the ACK instead
of 12, but the write of a maximum frame runs at the line's pace, so the
ready path alone can give back at most about 11 cycles. Full rate at 532
cycles needs a write that is not held to the line's pace (another bank
arrangement) or a ``REPLAY_DEPTH`` of 1024. The second change has not been
timed or laid out: it adds an 11-bit add from the host length into the
descriptor word and a compare into the release stamp, and uses the last
spare descriptor bits.
