Killinite-FEC physical design
=============================

The block is a 2:1 rectangle of about 464 x 232 um. Four column slices stand
in two rows on either side of a horizontal spine, and the frame manager
takes a strip of the full height along the east edge. The logic of the top
is placed in the spine and in the plain channels between partitions. The
outline is fixed at RTL freeze, after the first synthesis has set the
channel width of the slices and the width of the frame manager.

No layout has been run yet. Figures marked (est.) are estimates from the
cell counts of the architecture document and from the kit's LEF and Liberty
files (macro LEF, technology LEF, track definitions and layer RC of the
platform, RVT cells at the slow corner). The runs will replace them with
measured figures.

Floorplan
---------

Partitions
~~~~~~~~~~

Coordinates are in um from the lower-left corner of the block.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Lower-left corner
     - Size
     - Orientation
   * - u_slice0
     - kfec_slice
     - (10, 141)
     - 196 x 88
     - R0
   * - u_slice1
     - kfec_slice
     - (216, 141)
     - 196 x 88
     - R0
   * - u_slice2
     - kfec_slice
     - (10, 3)
     - 196 x 88
     - MX
   * - u_slice3
     - kfec_slice
     - (216, 3)
     - 196 x 88
     - MX
   * - u_fmgr
     - kfec_fmgr
     - (422, 0)
     - 40 x 232
     - R0

The spine spans y = 91 to 141 and reaches from the west edge of the block to
the frame manager. The south row is mirrored about x, which makes the south
edge of the slice abstract its spine-facing edge in both rows. From west to
east the widths are 10 um (west channel), 196, 10, 196, 10, 40 and 2 um, 464
um in all. The last 2 um carry the egress routes from the frame manager to
the east pins. From south to north the heights are 3, 88, 50, 88 and 3 um,
232 um in all. The plain channels between partitions are 10 um wide, below
the 12 um limit.

Because the outline must stay 2:1, a change of d in the combined width of
the partitions at freeze changes the height by d/2. That difference goes to
the spine, which needs at least 44 um (section Spine).

Column slice
~~~~~~~~~~~~

The macro LEF gives fakeram_256x128 as 16.72 x 84 um. All of its signal pins
are on M4 along the west long edge of the unflipped macro: rd_out[127:0]
from y = 0.05 to 36.6, wd_in[127:0] from 39.2 to 75.8, addr_in[7:0] from
78.4 to 80.4, then we_in, ce_in and clk between y = 83.0 and 83.6. The data
pins are on a 0.288 um pitch, which is six M4 tracks. The obstruction covers
M1 to M4 over the whole macro. The supply pins are horizontal M4 stripes
0.096 um high across the full width, 109 for VDD and 110 for VSS on a 0.768
um pitch.

A slice places its eight macros side by side in four pairs. In each pair the
even-bank and the odd-bank macro of one set and one lane pair turn their
pins towards a shared 15 um channel. Because both macros put bit k at the
same height, the bank select, XOR, R1 and R2 of that bit are placed in the
channel directly between its two pins. The macros are flipped to bring their
address, control and clock pins to the end nearest the spine. In slice
coordinates (spine-facing edge at y = 0) the pair p, for p = 0 to 3, starts
at x = 1.12 + 48.44p.

.. list-table::
   :header-rows: 1

   * - Pair
     - Contents
     - Even macro (left)
     - Channel
     - Odd macro (right)
   * - 0
     - set 0, lanes 0 and 1
     - x = 1.12, R180
     - 17.84 to 32.84
     - x = 32.84, MX
   * - 1
     - set 1, lanes 0 and 1
     - x = 49.56, R180
     - 66.28 to 81.28
     - x = 81.28, MX
   * - 2
     - set 0, lanes 2 and 3
     - x = 98.00, R180
     - 114.72 to 129.72
     - x = 129.72, MX
   * - 3
     - set 1, lanes 2 and 3
     - x = 146.44, R180
     - 163.16 to 178.16
     - x = 178.16, MX

All macros span y = 4 to 88. R180 puts the pins on the east edge and MX
keeps them on the west edge, and both bring the control end to y = 4. The
backs of neighbouring pairs abut. The product and drain logic of a lane pair
spreads over the two channels of its pairs. The slice has no logic band of
its own. All cells go into the channels and into a 4 um strip along the
spine-facing edge, with a 1 um halo to the macros, and the strip takes the
port registers next to the pins.

The width follows from the macros: 8 x 16.72 + 4 x 15 = 193.76 um, which
leaves 2.24 um for the two outer edges in a 196 um slice. The height is the
macro height plus the strip, 84 + 4 = 88 um.

Utilization is counted as the standard-cell area divided by the core area
without the macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - core area
     - 17,248 um2
     - 196 x 88
   * - macro area
     - 11,236 um2
     - 8 x 16.72 x 84
   * - free area
     - 6,012 um2
     - core less macros
   * - cell area for 52%
     - 3,126 um2
     - 0.52 x 6,012
   * - cell area (est.)
     - 2,890 um2, 48%
     - 3,000 scan flops (SDFHx1, 0.365 um2) and 18,000 logic cells at an
       average of 0.10 um2 (NAND2xp5 0.058, AND2x2 0.087, XOR2xp5 0.131)
   * - density in the rows at 52% (est.)
     - 63%
     - 3,126 um2 over 4,977 um2 of rows (four channels of 13 x 88, strip
       of 3 x 133.76)

A 15 um channel holds rows 13 um long between its halos, with a tap cell at
each end. No cell is then more than 30 um from a tap.

The channel width w follows from the cell area A of the first synthesis.
Each um of channel adds 4 x 88 = 352 um2 of free area, and the strips and
edges add 732 um2, which gives w = (A / 0.52 - 732) / 352. An area of 2,890
um2 (est.) gives w = 13.7 um and a slice 191 um wide. An area of 3,450 um2
gives w = 16.8 um and a slice 203 um wide.

Frame manager
~~~~~~~~~~~~~

The frame manager is a 40 x 232 um strip. Its two macros stand against the
east edge, macro A (even words) at the north end in MX and macro B (odd
words) at the south end in R0. Both face west with their control ends
towards the middle. The logic fills the 23.28 um beside the macros and the
middle band from y = 84 to 148.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - core area
     - 9,280 um2
     - 40 x 232
   * - free area
     - 6,471 um2
     - less 2 x 1,404.5
   * - cell area for 54%
     - 3,494 um2
     - 0.54 x 6,471, or 0.175 um2 for each of 20,000 cells
   * - cell area (est.)
     - 3,240 um2, 50%
     - 4,700 scan flops (erasure maps, solver rows, matrix and egress
       registers) and 15,300 logic cells at 0.10 um2

In the frame manager coordinates, macro A is placed at (23.28, 148) and
macro B at (23.28, 0). The first synthesis fixes the width as
(A / 0.54 + 2,809) / 232, which gives 38 um for the estimate.

Spine
~~~~~

Because partitions block M1 to M6 and M7 runs north to south, the east-west
routes of the top run in the spine on M4 and M6. The busiest cut lies
between the two slice columns. There the matrix, coefficients and drain
commands pass westwards to u_slice0 and u_slice2, and the ingress lanes
eastwards to u_slice1 and u_slice3. One copy of each bundle runs along the
spine and feeds all slices that use it. The widths come from the port lists
of kfec_slice and kfec_fmgr.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Direction
     - Routes
   * - mtx_valid, mtx_value
     - frame manager to west slices
     - 513
   * - ``coef_`` to the slices
     - frame manager to west slices
     - 70
   * - coefficient tags (coef_tag_valid, coef_discard, coef_group,
       coef_index)
     - frame manager to ingress
     - 13
   * - ``drn_``
     - frame manager to west slices
     - 17
   * - ``ing_`` data and beat control
     - ingress to east slices
     - 64 + 9
   * - ``sb_``
     - ingress to frame manager
     - 17
   * - ``rec_`` of two slices
     - west slices to gather
     - 66
   * - ``cfg_``, ``sts_``
     - registers and frame manager
     - 17
   * - scan chains (slice 0 to 1, 1 to 2, 2 to 3)
     - between columns
     - 24
   * - scan_en, test_mode, rst_n, clk
     - to all partitions
     - 4
   * - total
     -
     - 814

The technology LEF and the track definitions of the platform give M4 a
48 nm pitch and M6 a 64 nm pitch. The capacity of a 50 um spine is derived
below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Tracks
     - Derivation
   * - M4
     - 1,041
     - 50 / 0.048
   * - M6
     - 781
     - 50 / 0.064
   * - M6 less the top's supply straps
     - 726
     - 12 tracks in every 10.8 um
   * - usable by the global router
     - 1,325
     - 75% of M4 and M6, the platform's layer adjustment
   * - demand
     - 61%
     - 814 / 1,325

A spine of 25 um would offer 663 usable tracks, less than the demand. At
70% demand the spine needs 814 / 0.70 / 26.5 = 44 um, since 1 um of spine
offers 26.5 usable tracks. The 12,000 cells of the top take about
1,800 um2 (est.), under 10% of the spine, and do not limit its height.

The ingress logic sits at the west end beside the ingress pins. The register
block sits above the channel between u_slice2 and u_slice3, which brings the
APB and scan pins up from the south edge.

The count above holds only if each bundle passes along the spine once. The
last top register stage of the coefficient path, the matrix broadcast and
the drain commands is therefore placed at the east end of the spine, beside
the frame manager, and the first stage of the gather likewise. The stages of
the ingress distribution are placed at the west end. The floorplan script
binds these stages to regions at the two ends. A last matrix stage placed
between the columns would send the matrix back over the east column and put
1,026 matrix routes alone on that stretch. From the east end, the longest
route of a bundle is about 440 um, which fits in one cycle (section Timing
budgets).

Pins
~~~~

Pins sit on alternate tracks of their layer, which is a pitch of 0.096 um
on M4 and M5 and 0.128 um on M6 and M7. Pins on the east and west edges use
horizontal layers, and pins on the north and south edges vertical ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Interface
     - Pins
     - Layers
     - Span
   * - kfec
     - west
     - ``s_axis_*``
     - 146
     - M4, M6
     - within the spine, y = 91 to 141
   * - kfec
     - east
     - ``m_axis_*``
     - 146
     - M4, M6
     - y = 84 to 148, level with the frame manager's egress pins
   * - kfec
     - south
     - ``apb_*``, ``scan_*``, test_mode, pclk, presetn, rst_n
     - 109
     - M5, M7
     - x = 206 to 216, on the channel between u_slice2 and u_slice3, 60%
       of the slots
   * - kfec
     - south
     - clk
     - 1
     - M7
     - x = 5, in the west channel
   * - kfec_slice
     - south (spine-facing)
     - all ports, clk at x = 98
     - 694
     - M5
     - about 67 um of the 196 um edge, each bus near the channels that use
       it
   * - kfec_fmgr
     - west
     - all ports except ``m_axis_*``, clk at y = 116
     - 796
     - M4, M6
     - y = 81 to 151, 62% of the slots
   * - kfec_fmgr
     - east
     - ``m_axis_*``
     - 146
     - M4, M6
     - y = 84 to 148

The frame manager's west pins extend 10 um beyond the spine on each side.
The routes to them turn in the 10 um channel at x = 412 to 422, which offers
208 M5 and 156 M7 tracks.

Clock tree
----------

clk enters at the southwest corner, runs north through the west channel on
M7 to the middle of the spine, and then east along the spine on M6. One tap
reaches the clock pin of each partition at the centre of the edge that faces
the spine. Tap delays are matched to the longest, which is that of the frame
manager, at 116 + 417 = 533 um of trunk. The registers of the top are
balanced to the same mean arrival as the partition registers. Macro clock
pins are leaves of the register tree. Each presents 25 fF, as much as about
55 register clock pins (SDFHx1, 0.45 fF), and is driven by a separate leaf
buffer. pclk has a small local tree in the register block and is not
balanced against clk.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Estimate at SS
     - Basis of the estimate
   * - clk pin to partition clock pin
     - 300 ps
     - 272 ps (est.)
     - BUFx12f every 105 um on double-width M7 and M6, 533 um (309 ps at
       minimum width)
   * - partition clock pin to register
     - 270 ps
     - 229 ps (est.)
     - root buffer, 74 um of M6, 86 um of M5 up a channel, ICGx2, leaf
       BUFx12f with 32 registers, farthest register about 160 um away
   * - skew inside a partition
     - 50 ps
     -
     -
   * - mismatch between partitions
     - 40 ps
     -
     -
   * - insertion delay
     - 570 ps of the 595 ps limit
     - 501 ps (est.)
     - sum of the first two rows
   * - skew across the hierarchy
     - 90 ps of the 100 ps limit
     -
     - sum of the two skew rows

Because the trunk would take about 309 ps at minimum width, it is routed at
double width and double spacing. The estimates take the layer RC of the
platform (M6 11.9 ohm/um and 0.176 fF/um, M7 12.5 ohm/um and 0.147 fF/um at
minimum width) and the slow-corner tables of BUFx12f and ICGx2. The slowest
slew at a register clock pin is 31 ps (est.) at SS, below the 60 ps that
sign-off allows at the typical corner.

Inside the partitions the tree uses strong buffers and M5 and M6 wire, and
the top trunk and taps use M5 to M7. Sign-off measures latency and skew at
each level separately, and the flat timing script measures them across the
hierarchy.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch
     - Where
     - Role
   * - M1, M2
     - horizontal
     - followpins on the 0.27 um rows
     - partitions and top
     - cell rails
   * - M5
     - vertical
     - 0.12 um, a VDD and VSS pair every 5.4 um
     - partitions, spine and channels
     - joins the rails to M6 and lands on the macros' M4 stripes
   * - M6
     - horizontal
     - 0.288 um, a pair every 5.4 um in partitions and every 10.8 um in
       the spine
     - partitions (as supply pins), spine and channels
     - carries current from M7 to M5
   * - M7
     - vertical
     - 0.576 um, a pair every 10.8 um (starting value)
     - top, over everything
     - joined to the partitions' M6 at every crossing
   * - M8, M9
     - horizontal, vertical
     - 2.0 um (the maximum width of the layer), under the bump rows and
       columns of each rail (starting value)
     - top
     - bump connection

Since the macro supply pins are M4 stripes across the full macro width, any
M5 strap over a macro connects to all of them. A 16.72 um macro is crossed
by at least three straps of each rail. Bumps of one rail are spaced 50 um or
less, and sign-off feeds each bump at several points spread over its pad on
M9.

The static drop limit of 3% per rail is shared as 2.5% at the top and 0.5%
in each partition, because the drops of the two levels add. At the typical
supply of 0.7 V these are 17.5 mV and 3.5 mV. Each SRAM is taken as 4 mW.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - SRAM power density over a slice
     - 1.86 W/mm2
     - 8 x 4 mW over 196 x 88 um
   * - SRAM power density over the frame manager
     - 0.86 W/mm2
     - 2 x 4 mW over 40 x 232 um
   * - SRAM current of the block
     - 194 mA
     - 34 x 4 mW at 0.7 V
   * - bumps of one rail over the block
     - about 43
     - 464 x 232 um over 50 x 50 um
   * - SRAM current of one bump over a slice
     - 6.6 mA
     - 50 x 50 um at 1.86 W/mm2 and 0.7 V
   * - resistance from a bump to a partition's M6
     - below 2.6 ohm (est.)
     - 17.5 mV / 6.6 mA, less the share of the logic current

The logic current comes from the power check on the workload, and the
widths of M7 to M9 are confirmed by the first IR run. Sign-off checks the
drop of each level against its share, and the IR sum script adds the top
drop and the worst partition drop of each rail and compares the sum with 3%.

Timing budgets
--------------

Setup sign-off uses the SS corner (0.63 V, 100 C) with a 5% OCV derate on
cells and nets, and hold is checked at SS and FF. The uncertainty is 25 ps
for setup and 10 ps for hold. The macros have only a typical view and take a
10% derate, which turns their 218 ps read into 240 ps. The period is 980 ps
for the base revision and 943 ps for the ECO.

Accumulation loop
~~~~~~~~~~~~~~~~~

The single-cycle step of the loop runs from the macro clock through rd_out,
the bank select and the XOR to R1. In the estimate the first-frame select is
folded into the bank select (both enables low for a first frame), and the
path holds two gates.

.. list-table::
   :header-rows: 1

   * - Step
     - Delay
   * - clk to rd_out, with the 10% derate
     - 240 ps
   * - rd_out to the gates in the channel (under 10 um)
     - 3 ps (est.)
   * - bank select, AO22x1
     - 57 ps (est.)
   * - XOR with the product, XOR2x1
     - 49 ps (est.)
   * - R1 setup, SDFHx1
     - 40 ps (est.)
   * - 5% OCV on the gates and wires
     - 6 ps (est.)
   * - setup uncertainty
     - 25 ps
   * - skew inside the partition
     - 50 ps
   * - total
     - 470 ps (est.)
   * - slack at 980 ps and at 943 ps
     - 510 ps and 473 ps (est.)

Partition ports and the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All partition ports are registered inside their partition. Each partition is
constrained with 75% of the period outside its ports, which leaves a port
path inside a partition 220 ps after the uncertainty. A path from one
partition to another then has 980 - 2 x 220 - 25 - 40 = 475 ps for the route
between them (456 ps at 943 ps). The longest such route runs from the frame
manager to the far end of u_slice0 and u_slice2, about 440 um. Repeated M6
wire with BUFx6f every 100 um takes 0.64 ps/um at SS, and the route about
280 ps (est.).

Block ports
~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside
     - Left inside at 980 ps
     - Left inside at 943 ps
   * - ``s_axis_*`` (west)
     - 40% of the period
     - 563 ps
     - 541 ps
   * - ``m_axis_*`` (east)
     - 50% of the period
     - 465 ps
     - 447 ps
   * - ``apb_*`` (south)
     - 4.5 ns of pclk
     - 5.5 ns
     - 5.5 ns
   * - all ports in shift mode
     - 4.5 ns of 10 ns
     - 5.5 ns
     - 5.5 ns

The inside figures are the period less the port delay and the setup
uncertainty. Each input is driven by BUFx2_ASAP7_75t_R, each output drives
5 fF, and the m_axis outputs drive 10 fF.

ECO headroom
~~~~~~~~~~~~

The 943 ps ECO leaves the outline, pins, macros, power grid, clock tree and
scan order as they are, and may change at most 5% of the instances in each
partition. The base revision keeps the margins below so that the ECO fits.

.. list-table::
   :header-rows: 1

   * - Margin
     - Base revision
     - What the ECO needs
   * - setup slack at SS
     - at least 40 ps at each level
     - 37 ps on internal paths (980 - 943), 22 ps on ingress ports (60% of
       37) and 19 ps on egress ports (50% of 37)
   * - SLVT cells
     - at most 20% at each level
     - 25% if every touched instance becomes SLVT, under the 28% limit
   * - free placement area
     - at least 5% of each partition
     - room to upsize or buffer 5% of the instances

Hold checks do not change with the period.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal and clock routes
     - Supply
     - Blocked for the level above
   * - kfec_slice, kfec_fmgr
     - M1 to M6
     - M1, M2, M5, M6
     - M1 to M6
   * - kfec
     - M1 to M7
     - M1, M2, M5, M6 in the spine and channels, M7 to M9 over the block
     -

Over the partitions the top has M7 alone for signals, and it carries the few
routes that cross a slice from north to south.
