Fifth pass: the slice's pin strip and the rebuilt levels
=========================================================

The fourth pass left the slice's detailed route stalled in its pin strip,
the frame manager with a short at its west edge pins, and the top placed
but not routed. This pass found what the slice's route needed, moved the
frame manager's first strap pair, and rebuilt every level with the
committed flow.

The slice's pin strip
---------------------

Four routes of the slice's tree-stage databases, each stopped after its
first passes, separated the suspects that the fourth pass had left open.
Each ran at four threads on a copy of the flow.

.. list-table::
   :header-rows: 1

   * - Route
     - Database and constraints
     - Route stage
     - Markers after passes 1, 2, 3 ...
   * - fourth pass, second placement
     - fourth pass
     - committed
     - 10,687, 3,796, 3,666
   * - LVT trial (fourth pass)
     - fourth pass, every SLVT cell as LVT
     - committed
     - 11,818, 4,586
   * - second pass's database
     - second pass, its own constraints (no rec_ hold budget)
     - committed
     - 10,018, 3,095
   * - no slew repair on global routes
     - fourth pass
     - without repair_design on global routes
     - 10,207
   * - strip reduction
     - fourth pass
     - M2 to M4 at 70% in the pin strip for the global router
     - 7,712, 1,162, 785, 20, 3, 3, 0

The second pass's own database, routed by the current route stage, stalled
as the fourth pass's did, so neither the new placement, pins, grid and
clock tree nor the rec_ hold budget was the cause. The slew repair on
global routes added 26 buffers and was not the cause either. The strip
under the macros holds ten rows at 85 to 90% after the tree stage, and 627
of its cells are hold cells, 454 of them on scan links (SI pins). Without
a reduction the global router counted the strip's full track count and
sent through-routes between the two halves along it on M2 and M4, where
the detailed router then had no room for the pins of that many cells.

With 70% of M2 to M4 kept there, the route cleared in seven passes. The
global router then reports about 15.5 million M3 and M4 resources against
0.29 million at the full count: the reduction wraps in the gcells at the
macros' lower edge, which the macros already block. The demand on M5 and M6
rose from 8.3% and 34.9% to 11.5% and 37.3%, which is the shift of
through-routes out of the strip. A reduction of M2 alone gives the
expected resources (214,873 on M2, the rest unchanged), but no detailed
route was run with it. The route stage now applies the three-layer
reduction to the slice (commit 2f901f0).

A tree stage with the scan links' hold repaired at 5 ps of margin instead
of 15 ps (first pass at 15 ps with the SI pins excluded) inserted 2,935
hold cells against 3,133, so the margin is not what fills the strip: the
scan links' hold at FF was down to -41.4 ps before repair. That change
was not taken.

Frame manager's west edge
-------------------------

The first M5 strap pair now stands 0.96 um in from the west edge (strap
offset 1.02 um, 0.3 um before), so that the M2 to M5 via stacks with their
M4 pads leave the west pins' way in clear (commit 5c1976f).

Its route and repair stages of this pass at the old strap offset left
five and then four markers, all M3 spacing and shorts at the via stacks
of the pair at 0.96 um beside the scan pins (y = 90.2 to 93.2 um), where
the lockup latches, the scan_out gates and the port buffers of scan_en and
test_mode stood between the pins and the pair (87 cells west of 1.62 um
between y = 80 and 90.8 um alone). A placement blockage now keeps every
cell but the row-end taps west of 1.62 um over the whole height of the
core (commit ce1057b), and the frame manager was rebuilt from its
floorplan with it: its route cleared in ten passes (11,186, 1,824, 1,528,
27, 5, 4, 4, 1, 1, 0 markers) and its repair stage's route in two (34, 0).

The slice's sign-off and its repair stage
-----------------------------------------

The slice was rebuilt from placement with the route stage's strip
reduction. Its route cleared in seven passes (8,112, 1,308, 844, 38, 3, 3,
0 markers) and its repair stage's route in four (1,263, 98, 54, 0). The
first sign-off of that build (SIGNOFF FAIL, flow of commit 2f901f0)
passed routing, DRC, LVS and IR, whose pending rows from the third pass
now fail only because nothing fails under them, and left two misses:

- 35 pins over the 0.32 ns slew limit at SS, worst 0.375 ns at
  u_drain/_12832_/A2, on the drain's select nets and on long scan links
  from an SDFHx1 QN pin. The repair stage repairs slew on placement
  estimates, which undercount those wires.
- 46 clock pins over 60 ps at TT, worst 105.9 ps at
  g_set[0].u_set/iss_data[29]_reg/CLK. They hang on three leaves of
  gated subtrees: a BUFx24 leaf 38 um from its 11 registers
  (clknet_3_7__leaf of iss_clk) and two BUFx16f leaves of 31 registers
  each spread over 59 um (next_clk and current_clk of the drain).

A repair stage that split such leaves behind new buffers and repaired slew
on the extracted wires (commit c59525e) made both worse, and was reverted
(commit ee98599): repair_design on the extracted wires estimates the new
nets by wire load, so a BUFx2 that it added was legalized 97 um from its
load (0.52 ns of slew at u_drain/_12891_/B1); one split leaf moved
u_drain/s3_last_reg to 403 ps of clock arrival; a hold miss of -7.0 ps at
FF appeared on a scan link; and at the top the same repair stopped on
incremental global routes (RSZ-0074). The two misses stand in
signoff/pending with these causes.

The second sign-off of the rebuilt levels, with the pending rows of the
partitions restated (commit 5cb3ea0), gave SIGNOFF PASS for the frame
manager (27 checks passed; setup +6.0 ps at SS, hold +5.3 ps at FF, clock
slew 42.6 ps at TT, IR drop 0.34% and 0.35%) and SIGNOFF OPEN for the
slice (25 passed; setup +31.2 ps at SS, hold +5.6 ps at FF, IR drop 0.44%
and 0.47%, open: the clock slew and slew rows).

Top
---

The top was placed again with the current place stage and the slices'
and the frame manager's placed views of this pass (their pins and LEF
were unchanged), and its tree, tap stage, route and repair stage run
against the routed views of the slice's first build and the frame
manager's first build of this pass. The trunk report of the tree stage:

::

    trunk and branches 21 buffers, branch point at x 258.1 um on the spine at y 121.3 um
    target 541.0 ps, top register mean arrival 541.0 ps at SS
    u_fmgr     branch  222.0 um, 1 added stages, pin  395.1 ps + insertion  145.7 ps =  540.8 ps
    u_slice0   branch  224.9 um, 0 added stages, pin  365.2 ps + insertion  176.6 ps =  541.8 ps

The route stage stopped after its five passes with 108 markers, 105 of
them 'rect only' on M5 along the spine, on the trunk's double-width
wires. The repair stage now routes every net that carried a non-default
rule again without it (commit 91a02d7), and its route cleared in two
passes (35, 0). A first run of that repair stage stopped in the slew
repair on extracted wires of commit c59525e (RSZ-0074 on incremental
global routes) and was run again after the revert.

The frame manager's rebuild then replaced the build that the top had
been repaired against. The top's sign-off (commit 5cb3ea0 with the
partitions' final builds) found:

- hold -8.0 ps at FF from u_gather/gat_data[2]_reg to u_fmgr/gat_data[2]
  (4 endpoints), the rebuilt frame manager's hold need at its gat_data
  pins;
- port skew 55.7 ps against 49 ps at SS at the top's ingress port
  registers by the west pins (4 of 150);
- 4 pins over the slew limit at SS, worst 0.338 ns at place6259/Y;
- equivalence and RTL proof still failing on the 40 partition scan_in
  pins: in the synthesised netlist and the RTL they are the top's
  scan_in ports, which are free inputs there, while the layout holds them
  at 0 through the test_mode gates;
- the rows of the third pass for the scan exits' shift setup, the top's
  clock slew and the slice's short had nothing under them: the chain
  order, the port buffers and the slice's pins fixed them.

The functional constraints hold scan_in at 0 by case analysis, so the
sign-off configuration now holds scan_in at 0 for the comparison as well
(hold = scan_en, test_mode and scan_in at 0 under [[inserted]]). A run of
the equivalence check with it passed (SIGNOFF PARTIAL, equiv 6 of 6).

Flat timing and clock figures
-----------------------------

``make flat-timing clock-report`` on the final netlists of all three
levels (partitions by sign-off's extraction, the top by the flow's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fifth pass
   * - setup, func, SS
     - +2.7 ps
     - +6.0 ps
   * - hold, func, TT / FF
     - -59.8 / -72.5 ps
     - -22.7 / -49.0 ps
   * - clock insertion, SS
     - 663.1 ps
     - 625.3 ps
   * - clock skew, SS / TT / FF
     - 167.8 / 133.3 / 112.3 ps
     - 194.0 / 162.5 / 146.7 ps

The hold misses are still on the paths from the top's u_distribution
ing_data registers into the slices' ing_data_q port registers. The
insertion and skew misses have one cause that the records had not named:
the trunk balances each partition by the midpoint of the earliest and the
latest register in its view (slice 133.1 and 220.2 ps rise at SS, 176.6 ps),
while most of the slice's registers arrive late in that span (its mean
register arrival is 252.6 ps after the clock port at SS by sign-off). The
slices' registers therefore land about 75 ps after the top's own
registers, which the trunk put at 541 ps. The partition's mean arrival,
not the midpoint, is what the trunk must balance.

Scan shift through every chain of the final netlists passed at all three
levels (2,832 to 2,838 flops a chain at the top), and failed on the
faulty netlist as it should. The four-state reset simulation of the final
netlists passed.

The top's repair stage was run again against the rebuilt frame manager's
views (four hold cells) and the top streamed and signed off again at
commit 14dbb85: 24 checks passed, with equivalence, RTL proof, LVS,
routing and IR among them. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, fifth pass
   * - setup at SS, func / shift
     - +100.1 ps / +1,478.5 ps
   * - hold at SS / FF
     - +46.1 ps / +2.4 ps
   * - clock slew at TT
     - 49.4 ps
   * - IR drop, VDD / VSS
     - 1.79% / 1.42% (with the slice's: 2.24% / 1.89%, make ir-sum passes)
   * - router markers, DRC, LVS
     - 0, 0 on the 245 of 1,225 windows drawn, pass
   * - placed cells
     - 12,584 (the whole block 147,739)

Its verdict was SIGNOFF FAIL only because the rows for hold and DRC had
nothing under them. With those rows removed, the third run at commit
5634ffc gave SIGNOFF OPEN (26 passed; open: clocks, electrical, levels):
port skew at the ingress port registers (55.7 ps against 49 ps), four
slew pins (0.338 ns at place6259/Y) and the slice's open level.

The flat timing and clock figures above were first taken on the top's
first repair-stage build with the flow's own extraction of the top, and
again on the final build with sign-off's extraction of all three levels:
the same figures to 0.3 ps, with hold -25.4 ps at FF in shift mode into
the slices' ing_valid_q registers.

What was not run: `make signoff` from a clean checkout. `signoff run
--release` on the frame manager, the one level with nothing open, gave
SIGNOFF PASS (28 checks passed, the record check among them).

ECO round at 943 ps, stopped
----------------------------

One ECO round (make eco-kfec_fmgr eco-kfec_slice, eco/round.tcl, four
threads each) was started on the fifth pass's final databases. Its edits,
on the flow's extraction of each base at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Before, at 943 ps
     - Edits
     - After the edits, before routing
   * - frame manager
     - -31.0 ps, 15 endpoints (u_solver/solve_set_reg to table_value)
     - 23 cells RVT to LVT of 29,747 (limit 1,487), SLVT 4.2%
     - +6.2 ps; hold +5.3 ps at FF
   * - slice
     - -5.8 ps, 2 endpoints (iss_data[25] to r1_data[200])
     - 5 cells RVT to LVT of 29,498 (limit 1,474)
     - +22.7 ps; hold +5.6 ps at FF

The round's detailed route then started at 382,589 markers on the frame
manager and 428,870 on the slice in its first pass, where the dry run on
the third pass's databases had started at 0 to 6. Both were stopped; the
cause was not found. No ECO database, view or sign-off exists.
