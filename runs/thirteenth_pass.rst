Thirteenth pass: the top's input hold budget against the flat mean (failed attempt)
===================================================================================

The closing run (Twelfth pass) left one flat-timing miss: func hold
-2.2 ps at FF from s_axis_tuser[1] to u_ingress/pin_user[1]_reg, where
the top's sign-off read +6.7 ps on the same path. This pass made one
attempt at it, in the top's repair stages only, and rebuilt the top from
its route stage on the closing run's databases. The attempt met the
hold budget in the flow's own view but broke input setup at SS, and was
reverted (commit f258970). No sign-off run was made on its result.

Cause of the miss, corrected
----------------------------

The closing run's record and the README gave the slice's later r2_clk
branch as the cause. That was wrong in its direction: a later branch
moves the flat mean later, which helps an input's hold. Measured in a
scratch session on the closing run's top (6_final.odb, sign-off's SS and
FF parasitics, both corners loaded, as the top's repair stage loads
them):

- The port budgets count from the mean clock arrival of the registers
  that a session sees (sign-off's sdc.tcl). At the top those are its own
  2,946 registers, since the partitions are views; flat timing sees all
  22,659.
- The top's own registers are clocked later than the block's mean:
  430.7 ps against 425.2 ps estimated over all registers at FF, and
  612.0 ps against 585.4 ps at SS (midpoints of early and late). The
  estimate adds, for each partition instance, the arrival at its clock pin
  and its views' mean (flow/views.tcl), weighted by the views' register
  count.
- Flat timing's budget therefore starts 8.9 ps earlier at FF than the
  top's (394.1 ps early arrival at the flat reference against about
  403 ps), which takes the path from +6.7 ps to -2.2 ps.

The attempt (commit 019ca6d, reverted by f258970)
-------------------------------------------------

flow/partition_hold.tcl gained port_hold_raise and port_hold_lower,
called in flow/route.tcl and flow/eco.tcl around the top's functional
hold repairs: the -min input delay of the clk inputs (the SDC's ingress
and egress sections) was set to minus the largest difference over the
corners between the top's register mean and the estimated flat mean,
then back to 0. On the closing run's top the scratch session read the
path at -21.4 ps at FF with the shift in place and +5.1 ps without it,
so the mechanism did what it was written for.

Run: a clone of 019ca6d with the closing run's build folder copied in
(every level's databases and sign-off runs of the closing run), sources
dated before the build and flow/partition_hold.tcl after it, so that
make rebuilt the top from its route stage only (`make -j3
build/kfec/6_final.gds ...`, HOME empty). The slice and frame manager were
not rebuilt: the changed code runs only where the level has partitions.

.. code-block:: text

   [INFO FLW-0137] corner ss: mean clk arrival 610.5 ps over the top's 2946 registers, 583.5 ps estimated over all 22659
   [INFO FLW-0137] corner ff: mean clk arrival 429.2 ps over the top's 2946 registers, 423.5 ps estimated over all 22659
   [INFO FLW-0138] clk inputs' hold budget moved 27.0 ps earlier for the repair
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 41 hold buffers.

   top, stage summaries at SS (flow's extraction)   closing run   this pass
   first repair run (eco)       setup               +36.4 ps      -46.7 ps (tns -191.1)
   second repair run (eco2)     setup               +37.0 ps      +2.8 ps
   third repair run (eco3)      setup               +37.0 ps      -86.0 ps (tns -141.0)
   third repair run             hold at FF          +5.1 ps       +5.9 ps
   placed cells                                     12,996        13,037

The largest shift was taken over the corners (26 to 27 ps, set by SS),
since one input delay serves every corner. Hold repair at FF then put up
to four HB2xp67 delay cells in series ahead of some ingress port
registers; at SS that chain is slow. The third repair run, after its
reroute, read s_axis_tdata[97] at -86.0 ps of setup (the input's 392 ps
budget, then HB2xp67 cells of 109.0, 165.2, 93.2, 48.5 and 81.3 ps on
their routed wires) and s_axis_tdata[40] at -55.0 ps.

The project's flat timing was run on this build (func, SS and FF) with
the top's parasitics from the flow's own extraction, since the top had
no sign-off run: it read setup -43.8 ps at SS at the same
s_axis_tdata[97] endpoint. Its hold figures (-30.3 ps at FF into the
top's u_gather from the slices) are not comparable with the closing
run's: without sign-off's SPEF of the top, each net across a partition
pin keeps only the top's half of its wire (the session's own note), the
condition under which the seventh pass read -23.6 ps that whole wires
turned into +2.2 ps.

What this leaves: the budget shift is right in kind, but one shift for
every corner costs SS setup wherever FF needs most of it. A next attempt
can give the shift at FF only (5.5 ps here, plus the 2 ps by which the
estimate fell short of flat timing's 7.3 ps) and let the SS hold stand,
which the flat check read at +27.5 ps in the closing run; or move the
top's port-register leaves earlier so that the top's own mean falls
toward the block's.

The first of these was started at the end of the session, uncommitted,
in the same scratch clone: 019ca6d with the shift taken at FF alone, the
top again from its route stage. Its route stage moved the budget 2.2 ps
(one hold cell) and its first repair run 5.7 ps (two endpoints, three
hold cells), and that run's summary read setup +36.4 ps at SS and hold
+5.8 ps at FF on the flow's extraction, as in the closing run. The second
and third repair runs, the final stage, sign-off and flat timing had not
run when the session's work was landed; nothing of it is in the flow.

The slice's clock spread, traced
--------------------------------

Measured on the closing run's slice (6_final.odb, sign-off's SS
parasitics), each branch below a clock gate, arrival at the registers
after the slice's clock pin, ps:

.. code-block:: text

   branch                           registers   min     mean    max
   ungated (port registers)           656       276.4   300.2   322.4
   g_set[0] r1 gate                   265       219.5   288.9   305.9
   g_set[1] r2 gate                   265       267.9   316.7   376.6
   every other branch                 2,340     264.0   ...     331.1

- The earliest register, g_set[0].u_set/r1_data[190]_reg at 219.5 ps,
  hangs on the r1 branch's first-level buffer (clkbuf_1_0__f, which also
  drives two buffers) instead of a leaf, 45 ps before the next register.
  It is also the flat clock report's earliest sink (u_slice3).
- The latest registers sit below net4307 (driver wire4307, BUFx12f at x
  94.7, y 2.4 um in the pin strip). Its route runs up M5 from y 2.8 to
  61.6 um, west on M6 and back down M5 to wire4306 at y 29.4 um, where
  the direct way lies west along the bottom. The slice's global route
  reports horizontal congestion in the pin strip at y 3.4 to 4.0 um
  between x 85 and 117 um (capacity 10, usage 11 to 13).

Without those two, the slice would span about 264 to 331 ps. That is a
cause of part of the flat skew (173.4 ps) and of 45 ps of the
insertion (707.2 ps); the plan's limits (595 ps, 100 ps) would still be
missed by the trunk's depth. No change was made for either.
