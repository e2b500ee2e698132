.. ===========================================================================
.. first_synthesis.rst  Cell counts and the monitor counter choice
.. ===========================================================================

===============================
Run synth-1: Cell Counts
===============================

The whole RTL of commit 174e4dc was read with Yosys (read_slang), flattened
per level, mapped to the slow sg13g2 library with dfflibmap and ABC, and
counted with the SRAMs as black boxes. No buffering, clock gating or scan was
applied, so the counts are logic cells before the flow's repairs.

The partition was synthesized at three values of MON_COUNTERS.

============  ============  ==========  =================
MON_COUNTERS  jrx_link      Flip-flops  Area (um2)
============  ============  ==========  =================
4             7,153         1,693       138,084
8             9,066         2,217       179,348
10            10,065        2,473       200,261
============  ============  ==========  =================

The top's own logic (clocking, SYSREF and counter, PHY capture, DDR output
and register interface) came to 2,327 cells with the partitions as black
boxes. With four partitions the total is 4 x 10,065 + 2,327 = 42,587 cells at
MON_COUNTERS = 10, the value of the allowed range (4 to 10) nearest the
planned 57,000. MON_COUNTERS is therefore 10. Counters 8 and 9 count buffer
overflows and underflows in the core domain, and each counter index adds
about 480 cells to a partition.

The design is about 14,000 cells under the planned total. The estimate of
12,000 cells per partition and 9,000 for the top came from the requirements;
the top in particular holds far less logic than estimated. No logic was added
to reach a size.

The flow's own synthesis (clock gates, ABC area script, buffers removed) and
placement of the same RTL gave 10,724 placed logic cells per partition and
2,246 in the top, 45,142 in all (run place-1).
