Sixth pass: the partitions' views, the clock across the hierarchy, slew on routed wires
=======================================================================================

The fifth pass left the slice open on clock slew and data slew, the top
open on port skew and data slew, and the flat clock report at 625.3 ps of
insertion and 194.0 ps of skew at SS. This pass looked for the causes in
the routed databases of the fifth pass and rebuilt the slice from its
clock tree stage, the frame manager from its repair stage, and the top
from its clock tree stage.

Causes found
------------

Every figure in this section was measured on the fifth pass's final
databases with sign-off's parasitics (build/signoff/<level>/parasitics),
in OpenROAD or sta sessions of their own.

**The partitions' timing views had no wires.** flow/views.tcl extracted
the routed partition and wrote its SPEF, but never read it back before
write_timing_model, and extraction alone does not annotate the timer. Every
view since the first routed pass was therefore written with pin
capacitances only. The slice's registers are clocked 265.9 ps after its
clock pin at SS with its wires and 202.9 ps without them (mean of 3,526
registers, the pin driven by a BUFx24); the view's clock_tree_path span
was 133.1 to 220.2 ps without wires and 198.2 to 314.6 ps with them. The
frame manager's mean is 219.3 ps with wires, against the 145.7 ps that the
top's trunk took from its old view. The top's clock tree, tap stage,
routing and repair stage all read these views, which is why the flat
timing found hold misses at the slices' ing_data_q port registers that the
views did not show. The views stage now reads its SPEF before writing the
model (commit 4b58425).

**The trunk balanced the partitions by the wrong figure.** It took the
midpoint of each view's min and max clock_tree_path. It now takes the mean
late arrival of the partition's registers (the mean early arrival at FF in
the tap stage), which the views stage writes beside each view
(build/<level>/views/<level>_<corner>_clock.txt, flow/partition_clock.tcl).
In the flat timing of the fifth pass, with sign-off's parasitics, the
slices' registers were clocked 258.5 ps after their pins on average (216.9
to 327.9 ps), the top's registers from 431.3 to 564.2 ps, the slices' from
513.0 to 625.3 ps and the frame manager's from 575.8 to 605.4 ps.

**The slice's clock slew misses sat on wide leaves.** Measured at TT with
sign-off's parasitics, the three leaves over 60 ps were a BUFx24 leaf of
g_set[0] iss_clk (100.6 ps, 11 registers over 37 um, the buffer at one end),
the BUFx16f leaf 4 of the drain's next_clk (102.3 ps, 31 registers over
59 um) and leaf 5 of its current_clk (63.9 ps, 31 registers over 61 um).
On placement estimates every clock pin of the slice stood under 60 ps at
SS. The tree builder's sink clustering (30 registers, 30 um) did not bound
these leaves below the clock gates. The clock tree stage now splits every
leaf whose registers spread over more than 20 um in x or y by bisection,
each part getting a copy of the leaf buffer at its centre, fed from the
same net (flow/cts_leaves.tcl, at the slice).

**The top's port skew sat on one early leaf.** On the fifth pass's clock
tree stage database, the top's leaf clkbuf_leaf_2_clk_regs, which clocks
seven ingress port registers by the west pins, stood 63.0 ps before the
mean of the top's registers at SS on placement estimates (45.0 ps on the
routed database with sign-off's parasitics). The clock tree stage now
gives every leaf more than 20 ps early up to three delay stages in front
of its leaf buffer, each of the size that brings it nearest the mean (at
the top).

**Data slew was repaired on estimates only.** The route stage repairs
slew on global-route parasitics and the repair stage on placement
estimates, and both undercount the routed wires: the fifth-pass slice had
42 nets over 290 ps at SS on its extracted wires, 18 of them QN nets of
scan flops that run to the next flop's SI pin. The repair stage now
takes every net over 290 ps at SS on the extracted wires and gives it a
stronger driver of the same function, Vt and kind, timed on those wires,
or, where there is none (scan flops are barred from sizing, or the
largest size is reached), a BUFx4f beside the driver for the loads within
40 ps of the target (flow/eco_slew.tcl). On the fifth-pass slice that
resized 20 drivers and buffered 22 nets (a trial on its repair-stage
database, not written).

**An extraction in the ECO round's own session broke its route.** The
fifth pass's ECO round extracted its input in the round's session and its
detailed route began at about 400,000 markers. An incremental route of
five swapped cells (ten nets) on the frame manager's fifth-pass final
database, at four threads (a script of its own, not committed), gave 0
markers after its first pass without an extraction in the session, and
386,688 at 30% of the first pass with one; that run was stopped there.
The round now reads parasitics extracted in a session of their own
(eco/extract.tcl, commit 0fd3dad), as the dry run of the fourth pass did
with sign-off's. See runs/eco_rounds.rst.

Slice
-----

Rebuilt from its clock tree stage with commit 4b58425 (and 7df29ce for
its route stage), seven threads a stage.

- Clock tree stage: 26 leaves wider than 20 um split, 47 leaf buffers
  added; branch offsets at SS on placement estimates within -9.3 and
  +9.1 ps of the mean (cts_branches.rpt); setup +71.2 ps and hold +40.1 ps
  at SS on estimates.
- Route stage: the first global route had no overflow. After the repair,
  the incremental global route maze-routed single-threaded for 55 minutes
  and was stopped; the stage now routes the slice in full there, as the
  top (commit 7df29ce), which left an overflow of 28. The detailed route
  went 10,562, 2,879, 2,142, 965, 672, 472, 458, 392, 388, 363, ... 20, 17,
  16 markers in its 20 passes, all of the last 16 in one spot of 6 by
  2.5 um (x 18.5 to 24.2 um, y 8.3 to 10.7 um) where the first channel
  meets the pin strip: shorts and spacing on M2 to M4 between signal nets
  and the rails. The cells there (x 18 to 32 um, y 3 to 12 um) cover 117
  of its 126 um2, 135 of them hold cells.
- Repair stage, first run: the slew pass on the extracted wires found 92
  nets over 290 ps at SS, resized 25 drivers and buffered 67 nets; its
  route went 2,738, 217, 156, 37, 16, 15, 15, 5, 4, 4, 4 markers and was
  stopped in its eleventh pass. The repair stage now takes up the nets
  under the router's last markers and routes them again, up to twice
  (flow/reroute_markers.tcl), and was run again.
- Repair stage, second run (with the marker reroute): its route ended at
  one marker after 20 passes (an M2 spacing between the net of a new
  slew buffer, eco_slew_buffer_53, and the SRAM g_set[0] bank 0 half 0 at
  x 16.72 um, y 11.0 um); the reroute of that net left two.
  Sign-off of that build (`signoff run signoff/kfec_slice.toml --out
  build/signoff/kfec_slice -j 4 --record` at commit 8a73a49, on the build
  of the second run) gave SIGNOFF FAIL with these misses:

  - hold -31.9 ps at FF (-1.5 ps at TT) from g_set[0] r1_data[202]_reg/QN to
    g_set[1] r2_data[83]_reg/SI, a scan link whose hold cell the repair had
    met before the slew pass put a buffer beside the QN pin;
  - clock slew 118.6 ps at TT (29 of 3,526 pins): the drain's next_clk
    leaf 6 (31 registers over 57 um, 118.0 ps) and current_clk leaf 13
    (31 registers over 56 um, 102.8 ps) were not split, because each also
    drives an inverter's input, and the split takes a leaf only when every
    load is a register;
  - port skew 56.5 ps against 49 ps at SS, 42 of 677 port registers
    (mtx_value_q[237]_reg at 214.6 ps against the mean of 271.1 ps);
  - data slew: 16 pins over 0.32 ns at SS, worst 0.531 ns, and now also 12
    at TT and 3 at FF: a BUFx4f beside the driver does not carry wires of
    40 to 110 um (eco_slew_buffer_56 drove 440 ps into a load 95 um away),
    and a scan flop's QN net of 40 um still read 531 ps;
  - routing: the M2 spacing marker at the SRAM above.

  Equivalence, RTL proof, LVS, DRC, IR drop, bench, coverage and the other
  checks passed. The slew pass had run after repair_design, on nets that
  its buffers had split but that still carried the whole wire's
  parasitics, and hold was not repaired after it.
- Repair stage, third run: the slew pass now runs first, on the route
  stage's parasitics before any netlist change (commit 60c014e). It read
  95 nets over 290 ps (26 drivers resized, 69 buffered), about the same as
  the second run's 92, so the split nets were not the cause there either.
  Its route went 2,602, 282, 193, 18, 15, 7, 7, 1 ... 1 marker in 20
  passes; the reroute of the net under the last marker (again a new slew
  buffer's net against the SRAM at x 16.72 um, y 11.07 um) left 2. On its
  own extraction the stage ended at setup -28.1 ps at SS and hold -27.3 ps
  at FF, with the registers' clock arrivals spread over 140.8 ps at SS.
  The worst setup path shows what the buffer beside the driver does: on
  g_set[0] place2338's net, eco_slew_buffer_31 (a BUFx4f) now drives the
  same long wire, adds 64.5 ps, and the NOR2x1 at its end still takes
  233.0 ps for its slow input. Buffering at the driver is wrong for a long
  wire; resizing alone, or a buffer part-way along the routed wire, is
  what the pass should do.

Top
---

Rebuilt from its clock tree stage at commit 7df29ce (the leaf balance,
the trunk on the partitions' mean arrival), against the frame manager's
final views of this pass and the slice's fifth-pass final database with
views written again by the corrected views stage (its registers' mean
at 265.9 ps after the pin at SS). The slice was being rebuilt meanwhile;
its repair stage and views were not ready when the top's tree was built,
and `make` would rebuild the top's tree stage against the slice's final
views. The top's repair stage was run against the rebuilt slice's views.

- Clock tree stage: 12 leaves more than 20 ps early got delay stages
  (clkbuf_leaf_11_clk_regs, 30 registers, -45.8 ps to +1.1 ps with two;
  the ingress port registers' leaf among them). The trunk report::

      trunk and branches 24 buffers, branch point at x 258.1 um on the spine at y 121.3 um, top tree delayed by 5 stages
      target 628.5 ps, top register mean arrival 628.5 ps at SS
      u_fmgr     branch  192.1 um, 2 added stages, pin  405.6 ps + insertion  219.3 ps =  624.9 ps,   -3.7 ps from the target
      u_slice0   branch  209.2 um, 0 added stages, pin  360.6 ps + insertion  265.9 ps =  626.5 ps,   -2.0 ps from the target
      u_slice1   branch  224.6 um, 0 added stages, pin  362.7 ps + insertion  265.9 ps =  628.6 ps,   +0.1 ps from the target
      u_slice2   branch  173.3 um, 0 added stages, pin  362.2 ps + insertion  265.9 ps =  628.1 ps,   -0.4 ps from the target
      u_slice3   branch  223.9 um, 0 added stages, pin  362.7 ps + insertion  265.9 ps =  628.7 ps,   +0.1 ps from the target

  These are placement estimates. The top's registers are delayed by five
  like stages to meet the partitions; insertion rises with them.
- Tap stage, on global routes: the partitions stood 34 to 41 ps before
  the top's mean at SS; after six pads the frame manager was +7.5 ps and
  the slices -12.3 to -17.2 ps (tap_balance.tcl allows two pads a tap).
- Route stage: the detailed route went 6,207, 857, 563, 134, 108 markers
  in its five passes (the repair stage routes again). On the route's
  extraction: setup +77.5 ps at SS, hold -7.6 ps at FF, the top's
  registers clocked from 87.6 ps (pclk) to 642.3 ps, mean 561.8 ps, and
  the partition pins at 303.0 to 373.0 ps.
- Repair stage, first run (slew pass after repair_design): the pass read
  588 nets over 290 ps and was stopped with the stage. The second run
  takes the pass first (commit 60c014e), on the route stage's parasitics
  before any change, and read the same 588 nets (271 drivers resized, 317
  buffered): the count is the route's own, not an effect of split nets as
  the commit message supposed. The fifth pass's top had 4 pins over the
  limit at sign-off after its repair stage's repair_design. Its
  detailed route of the changed nets went 9,819 and 234 markers, then
  stopped on DRT-1231 (no access point at
  u_counters/each_counter[2].high[7]_reg/SE); the stage then took up every
  signal wire and routed again from the guides: 5,346, 702, 433, 188 and
  then 184 markers in each of the next 17 passes. It was stopped there for
  this landing, so the top has no sixth-pass final database or sign-off.

Sign-off of the rebuilt slice
-----------------------------

`signoff run signoff/kfec_slice.toml --out build/signoff/kfec_slice -j 6
--record` at commit 09acad0, on the third run of the repair stage: SIGNOFF
FAIL, 23 checks passed; failed: routing, slack, clocks; open: electrical.

- setup -28.1 ps at SS (g_set[0] iss_data[25]_reg to r1_data[200]_reg, 3
  endpoints); hold -27.3 ps at FF and -2.1 ps at TT (scan links, 2
  endpoints at FF);
- clock slew 118.5 ps at TT at u_drain/next_matrix[341]_reg/CLK, 29 of
  3,526 pins over 60 ps (fifth pass: 105.9 ps, 46 pins);
- port skew 56.2 ps against 49 ps at SS, 36 of 677 port registers: the
  registers' mean arrival is 270.6 ps (252.6 ps in the fifth pass) while
  the port registers stand at 214.4 ps (212.2 ps); clock skew 128.2 ps
  (107.8 ps);
- data slew 16 pins over 0.32 ns at SS (worst 0.478 ns at
  u_drain/_12769_/A), 11 at TT and 11 at FF (fifth pass: 35 at SS, none
  at TT or FF);
- one M2 spacing marker between eco_slew_buffer_55's net and the SRAM
  g_set[0] bank 0 half 0 at x 16.73 um, y 10.99 um;
- IR drop 0.430% VDD and 0.418% VSS; equivalence, RTL proof, LVS, DRC,
  bench, coverage, gate simulation and the rest passed; 27,486 placed
  cells.

The rebuild is worse than the fifth pass on every figure that it set out
to fix. Its misses stand in signoff/pending as the sixth pass's. What the
next rebuild changes, from what this one showed:

- the leaf split takes every leaf that drives no buffer and no clock gate
  (an inverter or a lockup latch on a leaf is a sink like a register);
- the slew pass resizes only, and where no stronger cell meets the target
  it leaves the net to a buffer placed part-way along the routed wire, or
  to repair_design;
- the slice's port registers' leaves are balanced against its mean as the
  top's early leaves now are.

Top, flat figures, ECO rounds of the slice and the top, and a clean
`make signoff` were not run in this pass.
