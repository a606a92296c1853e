Fourteenth pass: CONFIG carried with each frame, and a new run of every level
=============================================================================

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

A new run of every level was made from a clean clone (build folder under
/var/cache on a replaced machine with no earlier build, HOME empty, seven
threads a backend stage, four a sign-off run) and stopped unfinished at
landing. The slice and the frame manager were started at 65a6d50 at
21:20 (the clock of this machine), since their RTL and flow equal the
head's. The clone was moved to 15a8c11 before the top's synthesis, with
the three changed RTL files dated before the partitions' synthesis so
that make did not rebuild the partitions, and to 419fa92 (documents and
bench only) before any sign-off run. The steps of `make signoff` were run
as separate makes of the same targets, each as soon as its inputs
existed, with SIGNOFF_RUN_JOBS="4 --record".

A launcher script with a wrong wait pattern started a second make on the
same targets at 22:49 while the first still ran. It was stopped within
seconds, and its duplicate route (slice) and repair (frame manager)
sessions were killed before they wrote a database. They truncated those
two stages' log files, whose full text is in the first make's output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Frame manager
     - Top
   * - synthesis to placement
     - 21:20 to 21:24
     - 21:20 to 21:25
     - 21:30 to 21:40 (7,873 cells, 3,096 flops)
   * - tree
     - 21:34
     - 21:30
     - 02:14 to 02:35 (setup +12.7 ps at SS, hold +10.5 ps at FF after
       its repair, flow's extraction); route running at landing
   * - route
     - 23:14 (closing run 41 min, here 100)
     - 22:39
     -
   * - repair runs
     - 00:35, 02:11 (the second left 47 markers after its first detailed
       route and cleared them in a second pass)
     - 23:04, 23:09
     -
   * - final, GDS, views
     - 02:14
     - 23:11
     -
   * - sign-off, base
     - 02:15 to 02:40, SIGNOFF PASS
     - 00:50 to 01:18, SIGNOFF PASS
     -

.. code-block:: text

   SIGNOFF PASS kfec_fmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's sign-off figures equal the closing run's (setup +56.9 ps at
SS, hold +5.3 ps at FF, IR drop 0.304% of VDD). Both runs were made with
--record, so runs/signoff.csv now holds the frame manager's figures of
this run; the slice's rows did not change.

The frame manager's rebuild is not bit for bit the closing run's, although
its inputs are the same: one cell fewer (27,528), wire length 187,554 um
against 187,552, setup +6.0 ps at SS against +10.4, hold +10.2 ps at FF
against +10.3 (sign-off). The slice's final database has the closing
run's cell count (27,956), and its second repair run read setup +56.8 ps
at SS and hold +5.3 ps at FF on the flow's extraction (closing run's
sign-off +56.9 and +5.3), and sign-off read the same figures. The run was made on a replaced machine under
a different load, with the thread counts fixed as before, so the earlier
records' note that runs repeat exactly was not borne out across machines.

The top's early checks on its new placement pass (`signoff run
signoff/kfec.toml --early build/kfec/3_place.odb -D views=abstract`:
placement, exceptions, constrained, sdc), as do its stage and floorplan
checks (8 chains of 386 flops, 3,088 scan flops).

At landing the top's route and the partitions' ECO rounds were running.
Not run: the top's repair runs and final stage, sign-off of the top in either
revision, the ECO rounds and ECO sign-off runs of every level, and the
own checks across the hierarchy (flat timing, clock report, IR sum, scan
shift and four-state on the final netlists). The four-state run on the
head's RTL and its fault run pass (`make four-state-rtl four-state-fault`).

CI (.ci/run with HOME empty) on a clean clone of 8e40bda passed in
17.1 minutes beside the run.

What the pass decided
---------------------

- The top's RTL is mended, with a bench case that fails without the mend.
- The documents state when a group takes CONFIG and the other rules that
  a verifier had to guess.
- The top at the head still needs its run: about five and a half hours
  from a clean clone here, and about seven on this machine at the pace of
  this pass's slice, longer than the time left in this pass after the
  RTL change and its test.
