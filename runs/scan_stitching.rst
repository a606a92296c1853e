Scan chains at every level
==========================

The chains were stitched by location after global placement (commit
75a6c91): eight a level, each a serpentine over a slab of flops along the
edge with the scan pins, ending at a DLLx1 lockup latch beside the exit. At
the top all 71 pclk flops lead chain 3 behind one more latch, and every
chain then runs through u_slice0 to u_slice3 and u_fmgr.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chain lengths
   * - kfec_slice
     - 3,518
     - 439 to 440
   * - kfec_fmgr
     - 5,601
     - 700 to 701
   * - kfec, own segment
     - 3,013
     - 376 to 377
   * - kfec, through the partitions
     -
     - 2,832 to 2,838

The Icarus shift simulation of the placed netlists passed at every level and
failed on a copy with one flop cut out of slice chain 0 (33 of 64 bits
wrong on that chain, the other seven clean).

Stitching first broke two of the top's checks. The partitions' views were
written with scan_en held at 0, so they had no arc to scan_out and the top
saw 32 unconstrained partition scan inputs; the views now leave scan_en
free. The SDFH view checks setup at SI whatever scan_en is, so the 4.5 ns
budget on scan_in reached the first flop of each top chain in the
functional mode (-3,895.9 ps); the functional SDC now holds scan_in at 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Func setup at SS, before
     - After
     - Shift setup at SS, after
   * - kfec_slice
     - +118.2 ps
     - +113.4 ps
     - -661.4 ps
   * - kfec_fmgr
     - +35.7 ps
     - +35.5 ps
     - -676.7 ps
   * - kfec
     - +126.9 ps
     - +117.6 ps
     - -832 ps

The shift misses are one path each: scan_en through the AND at the chain
exit to scan_out, where the 6 ns input budget (4.5 ns at the top) and the
4.5 ns output budget leave no room in the 10 ns period. They stay open.
Not run: crossings and structure on the stitched netlists.
