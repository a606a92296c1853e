Fourteenth pass: CONFIG carried with each frame, and a new run of every level
============================================================================

A group took n and p from the frame manager's cfg ports when the start
event of its first frame reached the frame manager. The ingress keeps a
beat 0 that it has accepted in its queue until the frame's coefficients
have landed, and the packet of a frame that opens a group waits until the
other memory set is free, so that start event can come a whole drain
after the beat was accepted at the pins. A CONFIG write or presetn in
that wait changed the group. At n = 9, p = 8 with a write of n = 5, p = 2,
group 2 closed at index 39 and frames 40 to 71 were discarded.

Fix (commit 15a8c11): every accepted beat takes the clk domain's copy of
n and p from the pin register into its queue entry (34 control bits a
slot instead of 23), the start event carries its beat 0's copy through
the event path's two spine stages (24 data bits instead of 13), and the
frame manager's cfg_n and cfg_p are driven from the event path beside
sb_start. The frame manager registers cfg_n and cfg_p in the same cycle
as sb_start, so its RTL, ports and netlist are unchanged, as are the
slice's. The top's synthesis grows by 182 cells and 77 flops (7,873 cells,
3,096 flops).

Test
----

The bench case ``config_midgroup`` (commit dc3aea8) runs the failing
sequence twice: with a CONFIG write taken 115 cycles after beat 0 of the
waiting frame, and with presetn alone, whose defaults were taken 175
cycles after it. Runs with `signoff run signoff/kfec.toml --only
design,bench`:

.. list-table::
   :header-rows: 1

   * - RTL
     - TERMS 8
     - TERMS 4 (tests/run_terms.py)
   * - before the fix (65a6d50)
     - fails: FRAMES_RECEIVED 51 against 83
     - fails the same way
   * - with the fix (15a8c11)
     - 16 of 16 bench items pass
     - passes

With more errors allowed, the old RTL also fails the presetn part
(GROUPS_COMPLETED 2 against 3, then 21 uncorrectable codewords against
13). Mutants and coverage of the top on the fixed RTL and the new bench
pass (`signoff run signoff/kfec.toml --only
lock,design,bench,mutants,coverage`, outside the lock's reach, so the
lock check was not applicable there).

Run
---

A new run of every level from a clean clone (build folder under
/var/cache, HOME empty, seven threads a backend stage) was under way at
this commit and is recorded here when it ends. The slice and the frame
manager were started at 65a6d50, whose slice and frame manager inputs
equal the head's, and the clone was moved to 15a8c11 before the top's
synthesis, with the three changed RTL files dated before the partitions'
synthesis so that make did not rebuild the partitions.
