Fifteenth pass: the top rebuilt at the RTL of 15a8c11, and every level signed off again
========================================================================================

The top's RTL changed at 15a8c11 (CONFIG carried with each frame; run
record: Fourteenth pass). This pass finished the run of every level
that the fourteenth pass started: the top from its route stage to GDS,
the ECO revision of every level, sign-off of every level in both
revisions with --record, and the project's own checks across the
hierarchy.

Flow change
-----------

Commit 003b69e brings back the top's input hold budget against the flat
mean (flow/partition_hold.tcl, called from the hold repairs of
flow/route.tcl and flow/eco.tcl) with the difference taken at the fast
corner alone, where hold binds. The thirteenth pass took the largest
difference over the corners (26.5 ps, set by SS) and lost 86.0 ps of
setup at SS; it was reverted (f258970). In this run the step moved the
budget 4.3 ps at the route stage, whose hold repair then found no
violation, and 0.0 ps in each of the three repair runs, where the top's
registers were estimated earlier than the whole block's mean at FF
(418.3 to 418.8 ps against 422.4 ps). It therefore changed no cell in
this run: the first clone's route of the top (below), made without the
step, gave the same route stage summary line for line.

Run
---

Clean clones in /work, build folders under /var/cache, HOME empty,
seven threads a backend stage, four a sign-off run, every sign-off run
with --record. The slice, the frame manager and the top up to its tree
stage come from the fourteenth pass's clone at 419fa92 (RTL of 15a8c11;
its flow files equal 003b69e's except the three above, which only the
top's route and repair stages read). The steps were run as separate
makes of `make signoff`'s targets, each as soon as its inputs existed.
That clone's route of the top was restarted at 03:02 and stopped by hand
at 04:44, during its first repair run, once the second clone (below)
had read its budget step as 0.0 ps; its partition steps (ECO rounds,
ECO sign-off, frozen checks) ran to the end.

The top was built from its route stage in a second clone at 003b69e. Its
build folder is a copy of the first clone's partitions and of the top's
databases to its tree stage, with file dates kept and every tracked file
of the clone dated before them, so that make rebuilt only the top from
its route stage. The partitions' ECO results and sign-off runs were
copied over from the first clone once they had passed. The own checks
were started by hand while the top's DRC ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (machine clock, 30 December)
     - Result
   * - partitions' base sign-off (fourteenth pass)
     - to 02:40
     - SIGNOFF PASS slice (27 checks), frame manager (27)
   * - partitions' ECO rounds and views
     - 03:02 to 03:57
     - slice no change; frame manager 23 RVT-to-LVT swaps in u_solver
   * - partitions' ECO sign-off and frozen checks
     - to 04:35
     - SIGNOFF PASS slice (28), frame manager (28); FROZEN CHECK PASS both
   * - top route
     - 03:04 to 04:13
     - setup +60.8 ps SS, hold -19.3 ps FF before the repair runs (flow)
   * - top repair runs
     - 04:56, 05:35, 06:10
     - setup +47.0 ps SS, hold +6.6 ps FF after each (flow)
   * - top final, GDS, ECO views
     - 06:11, 06:17
     - 13,282 cells (the closing run 12,996)
   * - scan shift on the final netlists
     - 06:18
     - pass, 8 chains at every level
   * - top sign-off, base and ECO
     - 06:12 to 08:20, 06:18 to 08:25
     - SIGNOFF PASS both; FROZEN CHECK PASS (ECO)
   * - own checks, base and ECO
     - 07:56 to 08:11; IR sums again after the top's sign-off
     - flat timing passes; clock report misses (below)

CI (.ci/run with HOME empty) on a clean clone of 003b69e passed in 15.8
minutes beside the run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kfec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_fmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_slice_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_fmgr_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kfec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's figures of the top (runs/signoff.csv takes every level's rows
of this run): setup +45.1 ps at SS (the closing run +38.0), hold +6.6 ps
at FF (+5.8), clock slew 40.6 ps at TT, port registers 38.8 ps from the
mean (limit 49), IR drop 1.83% of VDD and 1.44% of VSS, 13,282 placed
cells, 21,317 timed endpoints, bench 16 of 16, mutants 93.3% and 85%,
coverage 99.3% of lines and 97.8% of branches, DRC on 245 of the 1,225
windows. The ECO revision at 943 ps: setup +26.6 ps (+17.2), hold +6.6
ps; its round changed no cell of the top or the slice, and 23 of the
frame manager (RVT to LVT on the solver's table paths; 19 in the closing
run). The frame manager's ECO revision reads setup +7.7 ps at SS (closing
run +3.6), the slice's +19.9 ps.

Own checks
----------

Flat timing (make flat-timing, both netlists of every level with their
sign-off parasitics, every wire whole):

.. code-block:: text

   base, 980 ps   func   setup +6.0 ps SS, +154.6 TT, +212.1 FF; hold +31.6 SS, +21.5 TT, +5.3 FF   PASS
   base, 980 ps   shift  setup +563.9 ps SS, +1,925.1 TT, +2,667.6 FF; hold +37.1 SS, +21.5 TT, +5.3 FF   PASS
   ECO, 943 ps    func   setup +7.7 ps SS, +136.1 TT, +193.6 FF; hold +31.6 SS, +21.5 TT, +5.3 FF   PASS
   ECO, 943 ps    shift  setup +563.9 ps SS, +1,925.0 TT, +2,667.6 FF; hold +37.1 SS, +21.5 TT, +5.3 FF   PASS

The closing run's miss, hold -2.2 ps at FF from s_axis_tuser[1] to
u_ingress/pin_user[1]_reg, is gone in this layout, and the flat-timing
row of signoff/pending is removed. The flow's step above did not act in
this run, so this is the new layout's own clock: the top's registers
are clocked earlier than the block's mean at FF (estimate above), where
the closing run's were later. The flat check's fault run (four drivers
without their whole wire) fails as it must.

The clock report still misses (make clock-report):

.. code-block:: text

   clk insertion 698.1 ps at u_slice0/g_set[1].u_set/r2_data[1]_reg/CLK   (SS; 582.8 TT, 523.8 FF)
   clk earliest 531.8 ps at u_slice2/g_set[0].u_set/r1_data[190]_reg/CLK  (SS)
   clk skew 166.3 ps over 22770 sinks                                    (SS; 146.1 TT, 137.2 FF)
   CLOCK FAIL ss: insertion 698.1 ps over 595, skew 166.3 ps over 100

Its layout figures pass (SLVT 3.6% slice, 4.2% frame manager, 5.2% top).
Four-state reset runs pass on the RTL, the synthesis and the final
netlists (base and ECO), and the fault run catches the removed reset.
The IR sums, run again once the top's sign-off reports existed (the
first own-check runs stopped there for want of them): 2.17% of VDD and
1.79% of VSS with the frame manager (base), 2.22% and 1.83% (ECO), IR
SUM PASS each. The scan shift of every level's final netlists passes in
both revisions, and its fault run fails as it must.

Not run: make handoff.
