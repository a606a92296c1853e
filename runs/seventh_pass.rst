Seventh pass: leaves, slew buffers half way, and the rebuilt slice
==================================================================

The sixth pass left the slice at SIGNOFF FAIL (setup -28.1 ps, hold
-27.3 ps, clock slew 118.5 ps, port skew 56.2 ps, 16 data slew pins, one
marker) and named three causes in its record: the leaf split skipped the
leaves that also drive an inverter, the slew pass's buffer beside the
driver added delay without shortening the wire, and the slice's port
registers were not balanced against its mean. This pass fixed each in
the flow and rebuilt every level from the stage that changed: the slice
from its clock tree stage, the frame manager from its repair stage, the
top from its clock tree stage. Threads: seven a stage (the flow's
BACKEND_THREADS), four for sign-off.

Changes
-------

- Clock leaf split (flow/cts_leaves.tcl, commit 8a91d43): a leaf is any
  buffer that drives register clock pins and no clock buffer, clock gate
  or macro; other loads (the inverters on the drain's next_clk and
  current_clk leaves) stay on the leaf buffer. The slice's tree stage
  split 57 leaves (26 in the sixth pass) and added 110 leaf buffers (47).
- Clock leaf balance at the slice (flow/cts.tcl, commits 8a91d43 and
  84f7502): every leaf more than 15 ps before the registers' mean at SS on
  placement estimates gets up to three delay stages in front of its leaf
  buffer. The first trial also counted an inner buffer of g_set[1]'s
  r2_clk tree as a leaf, because a few registers hang on it directly; its
  three delay stages made that buffer's subtree 100 ps late (spread 134.1
  ps on estimates, max 381.9 ps). That run's route stage was stopped; a
  leaf now drives no clock buffer or gate. The balance also times every
  size on all early leaves together, a stage at a time: one leaf at a
  time it had taken 40 minutes for 79 leaves, together it took under
  two.
- Slew pass (flow/eco_slew.tcl, commit 8a91d43): where no stronger cell
  of the same family meets 290 ps at SS on the extracted wires, the
  buffer now stands half way between the driver and the far loads, not
  beside the driver.
- Repair stage (flow/eco.tcl): the partitions' hold margin is 10 ps (5 at
  the top), for the slice's scan link that the repair had met before its
  wires were routed again (commit 8a91d43). On DRT-1231 the stage takes
  up the wires of the nets on the instance named in the error and routes
  again, up to four times, before it takes up every signal wire
  (flow/eco_route.tcl, commit 7516c3c).

Frame manager
-------------

Rebuilt from its repair stage with commit 8a91d43 (its tree and route
stages are unchanged by this pass's changes; their make dates were
brought forward with `make -t` after the content was checked). The
repair stage resized one driver for slew, put two shift-mode hold cells
in, and routed to 0 markers; setup +6.0 ps at SS, hold +8.8 ps at FF on
its own extraction.

- `signoff run signoff/kfec_fmgr.toml --out build/signoff/kfec_fmgr -j 4
  --record` at commit 7516c3c: SIGNOFF PASS, 27 checks; setup +6.0 ps,
  hold +9.1 ps.
- ECO round at 943 ps (`make eco-kfec_fmgr`): 23 RVT-to-LVT swaps on the
  solver's table paths, setup -31.0 to +7.1 ps at SS, 0.08% of instances
  touched, SLVT 4.2%. `signoff run signoff/kfec_fmgr_eco.toml --out
  build/signoff/eco/kfec_fmgr -j 4 --record`: SIGNOFF PASS, 28 checks;
  setup +7.1 ps, hold +9.1 ps. `make check-frozen-kfec_fmgr`: FROZEN
  CHECK PASS.

Slice
-----

Rebuilt from its clock tree stage at commit 84f7502.

- Clock tree stage: 57 leaves split (110 leaf buffers), 83 leaves
  delayed by the balance (8 of them by two stages). On placement
  estimates at SS: setup +87.8 ps, hold +41.9 ps; registers clocked 215.8
  to 314.2 ps after the pin (spread 98.4 ps, mean 279.0 ps); the port
  registers' leaves from -7.7 to +18.3 ps of the mean (sixth pass: -43.0
  to +29.5 ps). The earliest registers are two that the tree builder hung
  directly on inner buffers (g_set[1] r2_data[200]_reg at -63.2 ps,
  g_set[0] r1_data[225]_reg at -33.0 ps), which the balance does not
  take, since those buffers are no leaves.
- Route stage: no global-route overflow after the repair (full reroute);
  the detailed route went 9,052, 1,387, 939, 11, 3, 3, 0 markers and
  ended clean in its seventh pass (sixth pass: 16 left after 20 passes in
  the pin strip). On its extraction: setup -1.9 ps at SS, hold -53.6 ps at
  FF before the repair stage; registers clocked 235.3 to 388.6 ps, mean
  287.6 ps.
- Repair stage, first run: the slew pass read 56 nets over 290 ps (13
  drivers resized, 43 buffers half way); hold repair met 110 endpoints
  with 167 cells; 223 cells changed, 466 nets routed again, 1,765, 174,
  130, 8, 0 markers. On its extraction: setup -2.0 ps at SS, hold +7.5
  ps at FF.

  `signoff run signoff/kfec_slice.toml --out build/signoff/kfec_slice -j 4
  --record` at commit 34f62e3 on that build: SIGNOFF FAIL, 23 checks
  passed. Clock slew, port skew, hold, routing, DRC, LVS and the rest
  pass (the pending rows of the sixth pass for clock slew, port skew and
  routing were then removed, as sign-off asked). Left:

  - setup -2.0 ps at SS at one endpoint (g_set[1] iss_coef[4]_reg to
    r1_data[194]_reg), a path that met the repair's 5 ps margin before its
    nets were routed again;
  - 42 pins over 0.32 ns of slew at every corner (0.618 ns at SS), all
    loads of one net, u_drain/net3320 (a BUFx6f over 54 by 18 um). The
    repair stage took it up for a changed load and routed it again: its
    extraction went from 30.5 fF and 6.6 kohm (route stage) to 48.5 fF and
    9.1 kohm. Nothing after the stage's route looks at slew.

  The repair stage now runs a second time on its own extraction (5_2_eco,
  commit 3b5f3e5).
- Repair stage, second run (5_2_eco, commits 3b5f3e5 and 6fb9427): the
  first attempt stopped on ODB-0440, since odb gives no new cell a name
  that the first run had used; the second run now names its cells with
  an eco2\_ prefix. The slew pass read 5 nets over 290 ps (net3320 at
  621.6 ps behind a buffer half way to its 42 loads, one driver resized);
  setup repair met the one endpoint, hold repair 8 endpoints with 8
  cells; its route went 223, 30, 21, 14, 14, 0 markers. On its
  extraction: setup +44.2 ps at SS, hold +9.2 ps at FF. (Its make date
  of the first run was brought forward with `make -t` after the scripts
  gained the second run's parameters, which leave the first run's
  behaviour and names unchanged.)

Top
---

Rebuilt from its clock tree stage at commit 84f7502, against the
frame manager's final views and the slice's views of its first repair
stage.

- Clock tree stage: 11 early leaves delayed (the balance now delays them
  together). Trunk report: 25 buffers, the top's tree behind six like
  stages, target 649.9 ps at SS (the slice's registers now 285.5 ps after
  its pin, 265.9 ps in the sixth pass; the balance delayed its early
  leaves); every partition within -3.5 and +0.6 ps of it on placement
  estimates.
- Tap stage, on global routes: the partitions stood 33.9 to 45.7 ps
  before the top's mean at SS; after six pads, -1.7 ps (frame manager)
  and -11.6 to -18.5 ps (slices) at SS, -5.0 to +6.4 ps at FF.
- Route stage: 6,630, 856, 632, 156, 136 markers in its five passes (all
  of the sixth pass's were double-width trunk wires, which the repair
  stage routes again); on its extraction setup +66.2 ps at SS, hold
  +5.6 ps at FF, the top's registers (clk) clocked up to 659.9 ps.
- Repair stage, first run: the slew pass read 565 nets over 290 ps (253
  drivers resized, 312 buffers half way); no setup or hold endpoint was
  left to repair; the route went 7,635, 143, 65, 0 markers, without
  DRT-1231. The stage wrote its database and then stopped with STA-0341
  (incomplete command at end of file): flow/eco.tcl had been edited for
  the second repair run while this session was reading it. The database
  (312 slew buffers, no cell left locked) was extracted in a session of
  its own with eco/extract.tcl into build/kfec/5_1_eco.spef; the stage's
  change list and summary were not written for this run.
- The slice's views changed after the top's tree, route and first repair
  stage (its second repair stage); its mean register arrival at SS stayed
  285.50 ps after the pin, which is all that the trunk and tap stages
  read, so the make dates of those top stages were brought forward with
  `make -t`. The top's second repair stage, final stage and sign-off read
  the slice's final views. A clean `make` builds the top's tree against
  those final views and may differ from this build in the tree stage's
  timing repair.
- Repair stage, second run (5_2_eco), against the slice's final views:
  on the first run's extraction setup +84.1 ps at SS and hold -16.7 ps at
  FF (44 endpoints, most at the slices' ports, which the slice's final
  views moved); the slew pass read 81 nets over 290 ps (70 drivers
  resized, 11 buffers); hold repair put 45 cells in; the route went
  2,623, 37, 20, 0 markers. On its extraction: setup +87.4 ps at SS, hold
  -9.3 ps at FF at one endpoint (m_axis_tready into the frame manager's
  pin); one pin at 321 ps of slew at SS.

Sign-off probes of the top (`signoff run signoff/kfec.toml --only
slack,clocks,electrical,routing --out build/signoff/kfec_probe -j 6`, and
the same for signoff/kfec_eco.toml without routing): hold -10.1 ps at FF
in both modes at that one endpoint, data slew 0.3211 ns at
u_gather/u_middle_stage.data_out[42]_reg/D, port skew and clock slew
passing (the fifth pass's port skew row was removed), routing clean. The
pending rows for the top and its ECO revision were written from these
probes before the whole runs.

ECO rounds
----------

`make eco-<level>` on each final database at 943 ps (four threads):

- kfec_fmgr: 23 RVT-to-LVT swaps, setup -31.0 to +7.1 ps at SS, as in the
  sixth pass.
- kfec_slice: no endpoint failed at 943 ps (worst +7.2 ps at SS, hold
  +9.2 ps at FF), so the round changed nothing. Its sign-off (`signoff
  run signoff/kfec_slice_eco.toml --out build/signoff/eco/kfec_slice -j 4
  --record`) gave SIGNOFF FAIL on one check: IR drop 0.505% VDD against
  0.5% (0.496% VSS) at g_set[1] macro_clock_buffer_44315 by the SRAMs'
  pins in the pin strip, where the base reads 0.486% at 980 ps. The drop
  follows the clock rate, and the ECO may change neither the grid nor the
  clock tree: the base's grid needs a strap pair at the SRAM clock
  buffers (issue of the earlier passes' IR class), which means a slice
  rebuild from its floorplan. `make check-frozen-kfec_slice`: pass.
- kfec: no endpoint failed at 943 ps on the partitions' ECO views (worst
  +50.4 ps at SS, hold +4.2 ps at FF on the round's own figures), no
  change.

Project's own checks
--------------------

`make -k -j4 own-signoff scan-shift-final` on the final netlists of this
pass (before the top's sign-off had written its report):

- flat timing, func: setup +6.0 ps at SS; hold +33.4 ps at SS, +4.7 ps at
  TT, -23.6 ps at FF (tns -290.3 ps) into the slices' ing_data_q port
  registers and -13.4 ps into the frame manager's gather_data_in
  registers (fifth pass: -49.0 ps at FF); shift: the sessions fail
  because 15,909 registers behind clock gates have no clock in the
  script (as before);
- clock report: insertion 723.1 ps at SS (605.8 at TT, 546.2 at FF)
  against 595 ps, skew 179.5 ps at SS (159.9, 151.3) against 100 ps
  (fifth pass 625.3 ps and 194.0 ps). The slice's mean rose 20 ps with
  its leaf balance, and the trunk and the top's own tree rose with it;
- layout figures: pass (widest plain channel 10.12 um);
- scan shift on the final netlists: pass on all three levels (504, 765
  and 2,902 cycles), and its fault run fails as it must;
- four-state reset simulation of the RTL, the synthesised and the final
  netlists: pass, with its fault run caught;
- IR sum: failed to run, since the top's sign-off report did not exist
  yet; run again below.

The own checks were not run on the ECO revision's netlists.

Sign-off of the top
-------------------

- `signoff run signoff/kfec.toml --out build/signoff/kfec -j 6 --record`
  at commit f24a8a9: SIGNOFF OPEN, 27 checks passed; open: slack (hold
  -10.1 ps at FF in both modes, one endpoint, m_axis_tready into the
  frame manager's pin) and electrical (one pin at 0.3211 ns at SS,
  u_gather/u_middle_stage.data_out[42]_reg/D). Setup +87.4 ps at SS,
  shift setup +1,067.3 ps, clock slew 50.2 ps at TT, port skew within
  limits, IR drop 1.82% VDD and 1.44% VSS (make ir-sum with the slice:
  2.31% and 1.92%, IR SUM PASS), 0 router markers, DRC passing on the 245
  windows that the deck drew (258 rules), LVS, equivalence, RTL proof and
  levels (both partitions PASS) passing; 12,882 placed cells.
- `signoff run signoff/kfec_eco.toml --out build/signoff/eco/kfec -j 4
  --record` at commit 5afec39: SIGNOFF OPEN, 27 checks passed; open:
  the same hold endpoint and slew pin, and levels (the slice's ECO
  revision fails on IR). Setup +50.4 ps at SS, IR 1.86% VDD, 1.47% VSS.
  `make check-frozen-kfec`: pass.

Top, third repair run
---------------------

The flow then gained a third run of the top's repair stage (5_3_eco,
commit 9c1d099). Its first attempt, read in a session of its own from
the second run's SPEF, showed hold +5.7 ps at FF and repaired nothing,
while the second run's own final report (-9.3 ps) and sign-off (-10.1 ps)
saw the miss. Two causes were found and fixed, and that attempt was
stopped:

- the tap pads share one name between the cell and its output net, and
  OpenSTA read those nets' inner SPEF nodes (name:8) as pins of the
  instance and dropped them (594 STA-1652 warnings in each of the top's
  repair runs); the repair stage now renames those nets as the final
  stage does and reads the SPEF through a copy whose name map is renamed
  alike (commit 6aac714);
- the port budgets follow the registers' mean clock arrival as the
  constraints take it when they are read, and the repair stage (and the
  ECO round) read them before the parasitics. In a session of its own on
  the second run's database, the endpoint read +5.1 ps with the
  constraints read first and -9.5 ps with them read again after the SPEF
  (sign-off: -10.1 ps). Both now read the constraints again after the
  parasitics (commit 7ca5ad1).

With both fixes the third run saw -9.5 ps at FF on its input, put in 3
hold cells, resized 9 drivers and buffered one net for slew, and routed
to 0 markers (512, 4, 3, 0). On its extraction: setup +49.6 ps at SS,
hold +5.7 ps at FF. The one slew pin at 0.3211 ns stays: its net is
driven by a partition's output pin, and the slew pass leaves nets driven
by a macro or a partition to repair_design, which works on placement
estimates.

The partitions' repair stages and ECO rounds ran before these two fixes;
the partitions have no net named as an instance, and their make dates
were brought forward with `make -t`. A clean `make` runs them with the
fixes, which can move their port budgets by a few picoseconds.

Sign-off of the top's third repair run
--------------------------------------

`signoff run signoff/kfec.toml --out build/signoff/kfec -j 8 --record` at
commit 9fbbf45: SIGNOFF OPEN, 28 checks passed; open: electrical (the
one pin at 0.3211 ns). Setup +49.3 ps at SS, hold +5.7 ps at FF in both
modes, shift setup +1,067.3 ps, clock slew 50.2 ps at TT, IR drop 1.82%
VDD and 1.44% VSS (make ir-sum: 2.31% and 1.92%, pass), 0 router
markers, DRC and LVS passing, 12,886 placed cells. The own checks on this
build (make flat-timing clock-report scan-shift-final four-state):
func setup +6.0 ps at SS, hold +33.4 ps at SS, +4.8 ps at TT, -23.6 ps
at FF (tns -260.8 ps); clock report unchanged (723.1 ps, 179.5 ps); scan
shift and four-state pass.

The top's ECO round at 943 ps on this base changed nothing (setup +31.1
ps at SS, hold +5.7 ps at FF on its own figures, now with the constraints
read after the parasitics).
`signoff run signoff/kfec_eco.toml --out build/signoff/eco/kfec -j 4
--record` at commit 2f81cd9 on that round: SIGNOFF OPEN, 28 checks
passed; open: electrical (the base's slew pin) and levels (the slice's
ECO revision fails on IR). Setup +30.8 ps at SS, hold +5.7 ps at FF, IR
1.86% VDD and 1.47% VSS. `make check-frozen-kfec`: pass.
