Fourth pass: the clock structure, the partitions' grids and pins, scan order
==========================================================================

The third pass left every level open (run record: Third pass: the frame
manager's ports, the top's grid and taps). This pass changed the clock
structure of every level, the partitions' power grids, the slice's pins,
the top's grid at the die edges, the top's scan chain order and the
port buffers of scan_en and test_mode, and added slew repair on global
routes. The two partitions were rebuilt and signed off. The top was placed
with the new chain order and its new tree was tried, but it was not
routed in this pass; its figures in the README remain the third pass's.

Partition grids and the slice's pins
------------------------------------

The slice's short (VSS to mtx_value[71] on M5 at 27.24, 0.25 um) and its
M4.S.1 and M5.AUX.3 markers came from its pins: the pin placer took no
notice of the M5 straps, and 33 of the 694 pins lay under a strap pair, 14
touched one. mtx_value[71] spanned x = 27.216 to 27.240 and the VSS strap
started at 27.240, so the router's exit north merged with the strap. The
slice's floorplan now passes the straps to the pin placer as keep-outs of
one track, as the other levels did, and sizes its windows around them.

The partitions' static drop came from row ends far from a strap pair (rows
stop 1 um short of every macro, and the east edge of the frame manager was
5.2 um past its last pair). Sign-off's own IR script, run again on the
third pass's final layouts with only the grid replaced, reproduced the
sign-off figures exactly and gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - Slice VDD / VSS
     - Frame manager VDD / VSS
   * - third pass
     - 0.61% / 0.51%
     - 0.69% / 0.77%
   * - pairs at the die edges only
     - 0.61% / 0.51%
     - 0.56% / 0.58%
   * - a pair inside every row end without one (as built)
     - 0.33% / 0.38%
     - 0.29% / 0.30%

The frame manager's sign-off of this pass measured 0.42% (sign-off run of
the frame manager, fourth pass).

The top's four M8 spacing markers along the north and south die edges were
repair straps of the grid generator: the core M7 straps between the slices
and the die edges were stubs that reached no M8, and the generator joined
them with a VDD and a VSS strap on M8 0.06 to 0.12 um apart over 420 um.
M7 is now blocked there while the grid is built; on a floorplan run the
smallest M8 gap became 1.0 um and the 152 M7 stubs and four repair straps
were gone. No DRC has been run on the new top grid yet.

The slice's first route, and the scan_en tree
---------------------------------------------

The slice's first route of this pass did not converge. Its markers fell
from 10,185 to 2,013 in four passes and then stayed between 1,300 and
1,800 for eight more, all in the pin strip under the two middle macros
(x = 84 to 119 um, y under 3.7 um), where the third pass's route had
cleared:

.. list-table::
   :header-rows: 1

   * - Pass of the detailed route
     - Second pass's slice (markers, under the middle macros)
     - This pass's first route
   * - 1
     -
     - 3,565 (2,087)
   * - 5
     - 1,429 (461)
     - 1,791 (1,791)
   * - 10
     - 597 (116)
     - 1,499 (1,450)
   * - 11
     -
     - 1,297 (1,257)

The cells in that strip were the same kinds and the same area (72 um2 in
the 77.8 um2 of its nine rows) as in the second pass, and its grid and
pins were the same. A second tree with clusters 60 um across and no clock
wire buffering, on the same placement, gave 3,147 markers after the first
pass, 1,837 of them in the strip, so the tree was not the cause. Among the
nets of the markers was the scan_en tree: its leaves had 30 to 59 SE pins
each (84 leaf nets), against 10 to 19 (326 leaf nets) in the second pass.
The new port buffer of scan_en had been upsized to BUFx8 by the electrical
repair, which then hung long leaves across the strip; in the second pass
the port's own BUFx2 driving cell had bounded them. The port buffers of
scan_en and test_mode are now held at BUFx2 while the trees are built,
which gave 325 leaf nets of 10 to 19 pins again. The route was stopped
and the slice rebuilt from placement (commit 5787835). The second route
did no better: 10,687, 3,796 and 3,666 markers after its first three
passes, 2,352 of the 3,796 under the middle macros. The scan_en tree was
therefore not the cause either. The floorplan, grid and cell mix of that
strip match the second pass's, and its placement density (93% of its nine
rows) too; what differs there is not yet found. The cells of the slice's
clock tree and clock gates are SLVT now and were LVT and RVT in the second
pass, and the kit's SLVT cells can have other pin shapes than their RVT
twins. A third route, of the second tree stage's database with every SLVT
cell (741) swapped to LVT, gave 11,818 markers after its first pass and
4,586 after its second, 2,272 of them under the middle macros, so the
SLVT cells are not the cause either. Left to test are the route stage's
new slew repair on global routes, the slice's new pins and the recovered
lanes' hold budget. A route of the second pass's tree-stage database with
this pass's route stage and constraints, which would have separated the
route stage from the floorplan, stopped in its hold repair (RSZ-3009,
insert_buffer with no loads, at u_drain/_13091_/Y, after 1,264 hold
endpoints down to -74.8 ps were found) and gave no figure.

Frame manager
-------------

The frame manager was rebuilt from its floorplan with the flow of commit
36191df to 83315d4 (the place stage before the port buffer hold). Its
first sign-off (SIGNOFF FAIL, commit 83315d4) found:

- 28 SE pins over the 0.32 ns slew limit, worst 0.380 ns at
  u_solver/rows[195]_reg/SE. The repair stage's shift-mode hold pass puts
  one HB2xp67 before all short loads of a net, and one drove 13 SE pins.
  A delay cell now takes at most four loads, and the repair stage was run
  again.
- The clock pin's driver, BUFx24_ASAP7_75t_SL in the constraints and
  BUFx2_ASAP7_75t_R in the configuration. Named in the configuration too,
  BUFx24 failed the early run ("no mid-size cell (drive 8 at most)"), so
  the constraints and the configuration now take BUFx8_ASAP7_75t_SL, the
  strongest that sign-off accepts, for the trunk's BUFx24 landing buffer.
  The frame manager was built with BUFx24 in its constraints and signed
  off with BUFx8.
- One short, VSS to mtx_value[162] on M4 at (0.300, 115.833 um), one M3
  spacing marker (VDD to scan_in[0] at 0.538, 91.800 um) and two M4.AUX.3
  markers at the short, at the west edge pins.
- The pending rows for clock slew and IR drop failed because nothing
  failed under them: clock slew at most 50.5 ps at TT (111.9 ps in the
  third pass) and IR drop 0.42% (0.77%).

After the repair stage was run again (commit 5787835) the second sign-off
(commit dccb1da, with --record) passed timing in both modes, clocks, IR,
electrical and sdc; it gave SIGNOFF FAIL only because the pending rows of
clock slew, slew and IR drop had nothing left under them, and the short
and its markers at the west edge pins were not yet listed. Those rows were
then replaced, and a run of the checks concerned (--only ir, clocks,
electrical, lvs, routing, drc, at commit 25ff3f3) passed ir, clocks and
electrical and left routing, drc and lvs open under the new rows (SIGNOFF
PARTIAL); the whole run was not repeated. The short's cause: mtx_value[162] sits on M4 at y =
115.833 um, the height of a row rail, and the first M5 strap pair stands
at x = 0.3 um with its M2 to M5 via stacks on every rail, across the pin's
only way in; scan_in[0]'s spacing marker is at the VDD strap of the same
pair. The pins of the west edge need a keep-out at those via stacks, or
the first pair must stand further in.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Third pass
     - Fourth pass, first sign-off
     - Fourth pass, second sign-off
   * - setup slack at SS
     - +6.5 ps
     - +20.7 ps
     - +20.5 ps
   * - hold slack (worst of modes and corners)
     - +7.0 ps
     - +7.6 ps
     - +8.0 ps
   * - clock latency and skew
     - 259 ps, 49 ps
     - 200 ps, 55 ps
     - 201 ps, 55 ps
   * - clock slew at TT
     - 111.9 ps
     - 50.5 ps
     - 50.5 ps
   * - IR drop
     - 0.77%
     - 0.42%
     - 0.42%
   * - placed cells
     - 27,986
     - 27,221
     - 27,227

Top
---

The top was synthesized and placed with the new chain order: every chain
runs through the four slices and the frame manager and ends in the top's
own segment on the flop nearest its scan_out pin, every partition scan_in
is behind an AND with test_mode, and scan_en and test_mode each enter
through a port buffer (chain 3 holds the 71 pclk flops behind a lockup
latch; no other chain has one at the top). The new trunk was tried on the
third pass's placement with the third pass's views, then on this pass's
placement with the partitions' views of their tree stages. The first try
moved the top's tree onto the branch point but left the clock net
repair's buffers on the old wire from the clock pin, so the top's
registers came 825 ps after the edge; the trunk now takes those buffers
out. A branch point chosen for the earliest latest partition had no single
answer and left the branches unbuffered over 420 um; it now stands where
the longest branch is shortest. The last trial is in the physical design
document, section Clock tree. The top was not routed in this pass.

Not run in this pass
--------------------

- The top's clock tree, routing and sign-off with the new partitions, and
  so flat timing, the clock report and the IR sum.
- DRC on the new top grid.
- The frame manager with the place stage of commit 5787835 (its port
  buffers of scan_en and test_mode are BUFx8 and BUFx2, and its scan_en
  leaves have 20 to 59 pins).
