Killinite-FEC physical design
=============================

The block is a 2:1 rectangle of 482.112 x 241.056 um. Four column slices
stand in two rows on either side of a horizontal spine, and the frame
manager takes a strip of the full core height along the east edge. The
logic of the top is placed in the spine and in the plain channels between
partitions.

Sizes, positions, pins and grids are given as built by the flow of the
first routed pass (run record: First route of every level), and the results of the first
placement are in section First placement. Figures marked (est.) are
estimates from the kit's LEF and Liberty files and the layer RC of the
platform.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at 482.112 x 241.056 um for RTL freeze. Its width is
the sum of the partitions, three plain channels and a 3.8 um margin east
of the frame manager, which holds the 146 egress port buffers and carries
the egress routes to the east pins. At 2 um the rows beside the frame
manager's halo took one buffer each, the column ran 20 um past the pins at
both ends and global routing overflowed there. Its
height is half the width, and the spine takes what the two slice rows leave.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts (um)
     - Total
   * - west to east
     - channel 10.032, slice 202.284, channel 10.068, slice 202.284,
       channel 10.120, frame manager 43.524, margin 3.800
     - 482.112 um
   * - south to north
     - margin 3.000, slice 88.020, spine 59.016, slice 88.020, margin 3.000
     - 241.056 um

The three channels share the 30.22 um that the partitions and the margin
leave. Each is 10.073 um before the partitions are moved onto the top's
routing tracks (section Partitions). Because a channel must be 10 to 12 um
wide, the combined width of the two slices and the frame manager
(448.092 um) can grow by 0.22 um or shrink by 5.78 um before the outline
has to change. The spine is 59.016 um
high against the 43.5 um that its routes need at 70% track demand
(section Spine).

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
     - (10.032, 150.036)
     - 202.284 x 88.020
     - R0
   * - u_slice1
     - kfec_slice
     - (222.384, 150.036)
     - 202.284 x 88.020
     - R0
   * - u_slice2
     - kfec_slice
     - (10.032, 3.000)
     - 202.284 x 88.020
     - MX
   * - u_slice3
     - kfec_slice
     - (222.384, 3.000)
     - 202.284 x 88.020
     - MX
   * - u_fmgr
     - kfec_fmgr
     - (434.788, 0.192)
     - 43.524 x 240.300
     - R0

The south row is mirrored about x, which turns the pin edge of every slice
towards the spine. The spine spans y = 91.02 to 150.04 and reaches from the
west edge of the block to the frame manager. The rows of the top stop 1 um
short of every partition. The plain channels are 10.032 to 10.120 um wide,
below the 12 um limit.

Every partition stands on the top's routing tracks, so that its pins lie on
them. The slices' pins are on M5, and their x is a multiple of the 48 nm M5
pitch. The frame manager's pins are on M4 and M6, and its y is a multiple
of 192 nm, the common multiple of the 48 nm and 64 nm pitches. Off the
tracks, the router found no access point for some pins.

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
pins towards a shared channel. Because both macros put bit k at the same
height, the bank select, XOR, R1 and R2 of that bit are placed in the
channel directly between its two pins. The macros are flipped to bring
their address, control and clock pins to the end nearest the spine. In
slice coordinates (spine-facing edge at y = 0) pair p starts at
x = 50.558p.

.. list-table::
   :header-rows: 1

   * - Pair
     - Contents
     - Even macro (left)
     - Channel
     - Odd macro (right)
   * - 0
     - set 0, lanes 0 and 1
     - x = 0, R180
     - 16.720 to 33.838
     - x = 33.838, MX
   * - 1
     - set 1, lanes 0 and 1
     - x = 50.558, R180
     - 67.278 to 84.396
     - x = 84.396, MX
   * - 2
     - set 0, lanes 2 and 3
     - x = 101.116, R180
     - 117.836 to 134.954
     - x = 134.954, MX
   * - 3
     - set 1, lanes 2 and 3
     - x = 151.674, R180
     - 168.394 to 185.512
     - x = 185.512, MX

All macros span y = 3.72 to 87.72, a height that puts their M4 pins on the
48 nm track grid. R180 puts the pins on the east edge and MX keeps them on
the west edge, and both bring the control end to the spine side. The backs
of neighbouring pairs abut, the first macro touches the west edge and the
last one ends 0.052 um short of the east edge. The product and drain logic
of a lane pair spreads over the two channels of its pairs. The slice has no
logic band of its own. All cells go into the channels and into a strip of
nine full-width rows along the spine-facing edge, with a 1 um halo to the
macros. A channel row is 15.066 um (279 sites) long between the halos and
has a tap cell at each end.

The height is the macro height plus a 4 um strip, rounded up to whole rows,
which gives 88.02 um (326 rows). The core stands one row inside the north
and south edges (section Power grid) and is 87.48 um high. The channel
width w follows from the cell area A after scan flop replacement, with the
tap cells counted as cells (eight per core row). Each um of channel adds
4 x 87.48 = 349.92 um2 of free area, and the strip under the macros adds
8 x 16.72 x 3.48 = 465.5 um2, which gives w = (A / 0.52 - 465.5) / 349.92.
Utilization is the standard-cell area divided by the core area less the
macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cell area after scan
     - 3,272.2 um2
     - netlist of commit 9c7f521, each flop counted as its scan twin
   * - planned area A
     - 3,347.8 um2
     - plus 2,592 taps of 0.029 um2
   * - free area for 52%
     - 6,438.0 um2
     - A / 0.52
   * - channel
     - 17.068 um
     - (6,438.0 - 465.5) / 349.92
   * - channel as built
     - 17.118 um
     - rounded up to 317 sites of 0.054 um
   * - width
     - 202.284 um
     - 8 x 16.72 + 4 x 17.118 = 202.232, rounded up to 3,746 sites
   * - free area as built
     - 6,460.0 um2
     - 202.284 x 87.48 less 11,235.8 um2 of macros
   * - utilization as built
     - 51.8%
     - 3,272.2 um2 of cells and 2,582 taps (75.3 um2)

The strip under the macros holds ten rows across the whole width, with
every port register, the hold cells of the inputs and the scan links
between them, at 85 to 90% after the clock tree stage. Signals between
the two halves also pass through it. The global router therefore keeps
70% of M2 to M4 there, which sends the through-routes over the macros on
M5 and M6 and leaves the strip's tracks to the pins of its own cells.

Frame manager
~~~~~~~~~~~~~

The frame manager is a strip of 43.362 x 240.300 um, as tall as the core of
the top. Its two macros stand against the east edge, macro A (even words,
u_even) at the north end in MX and macro B (odd words, u_odd) at the south
end in R0. Both face west and turn their control ends towards the middle.
In frame manager coordinates, macro A is placed at (26.642, 156.024) and
macro B at (26.642, 0.288), which puts their M4 pins on the 48 nm track
grid. The logic fills the 25.64 um west of the macro halos and the middle
band from y = 84.29 to 156.02.

The core is 239.76 um high (888 rows). The width W follows from the cell
area A after scan, with three taps per core row counted as cells, as
W = (A / 0.54 + 2 x 1,404.48) / 239.76.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cell area after scan
     - 4,015.3 um2
     - netlist of commit 9c7f521, each flop counted as its scan twin
   * - planned area A
     - 4,093.0 um2
     - plus 2,664 taps of 0.029 um2
   * - free area for 54%
     - 7,579.6 um2
     - A / 0.54
   * - width
     - 43.329 um
     - (7,579.6 + 2,809.0) / 239.76
   * - width as built
     - 43.362 um
     - rounded up to 803 sites
   * - free area as built
     - 7,587.5 um2
     - 43.362 x 239.76 less 2,809.0 um2 of macros
   * - utilization as built
     - 53.8%
     - 4,015.3 um2 of cells and 2,222 taps (64.8 um2)

No cell but the row-end taps stands west of x = 1.62 um, over the whole
height of the core. The west edge carries a pin on every other track, and
the first M5 strap pair stands 0.96 um in from it. With lockup latches,
scan gates and port buffers packed between the pins and that pair, the
router left shorts and spacing markers at the pair's via stacks. The
keep-out takes 363 um2 of the free area.

Spine
~~~~~

Because partitions block M1 to M6 and M7 runs north to south, the east-west
routes of the top run in the spine on M4 and M6. The busiest cut lies
between the two slice columns. There the matrix, coefficients and drain
commands pass westwards to u_slice0 and u_slice2, and the ingress lanes
eastwards to u_slice1 and u_slice3. One copy of each bundle runs along the
spine and feeds all slices that use it. The widths come from the port lists
of kfec_slice and kfec_fmgr. The top drives coef_value[7:0] of every slice
with the constant a^0 = 1, so that byte does not run along the spine.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Direction
     - Routes
   * - mtx_valid, mtx_value
     - frame manager to west slices
     - 513
   * - ``coef_`` to the slices, less coef_value[7:0]
     - frame manager to west slices
     - 62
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
   * - ``sb_``, ``cfg_``
     - ingress to frame manager
     - 27
   * - ``rec_`` of two slices
     - west slices to gather
     - 66
   * - ``sts_``
     - frame manager to counters
     - 6
   * - scan chains (slice 0 to 1, 1 to 2, 2 to 3)
     - between columns
     - 24
   * - scan_en, test_mode, rst_n, clk
     - to all partitions
     - 4
   * - total
     -
     - 806

The technology LEF and the track definitions of the platform give M4 a
48 nm pitch and M6 a 64 nm pitch. The capacity of the 59.016 um spine is
derived below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Tracks
     - Derivation
   * - M4
     - 1,229
     - 59.016 / 0.048
   * - M6
     - 922
     - 59.016 / 0.064
   * - M6 less the top's supply straps
     - 856
     - 12 tracks in every 10.8 um
   * - usable by the global router
     - 1,563
     - 75% of M4 and M6, the platform's layer adjustment
   * - demand
     - 52%
     - 806 / 1,563

One um of spine offers 26.5 usable tracks, so 70% demand needs a spine of
at least 806 / 0.70 / 26.5 = 43.5 um. The top's own cells and taps take
1,950 um2 after placement, 5.7% of the core area outside the partitions,
and do not limit the spine.

The count above holds only if each bundle passes along the spine once. The
last top register stage of the coefficient path, the matrix broadcast and
the drain commands is therefore kept at the east end of the spine, beside
the frame manager, and the first stage of the gather likewise. The stages
of the ingress distribution are kept at the west end. A last matrix stage
placed between the columns would send the matrix back over the east column
and put 1,026 matrix routes alone on that stretch. From the east end, the
longest route of a bundle is about 440 um, which fits in one cycle (section
Partition ports and the spine).

The floorplan binds the units that hold these stages (u_coefficient_path,
u_matrix_broadcast and u_gather at the east end, u_distribution at the west
end) to two regions inside the spine, both from y = 92.02 to 149.04. The
east region spans x = 388.79 to 433.79 (45 um) and the west region x = 1 to
31 (30 um). The east region was 30 um long in the second pass, where its
4,534 cells (1,409 of them hold cells) filled 46% of it and the top's route
left 1,033 markers at x = 400 to 420 um, along its spine edges above the
east slices' pins at x = 390 to 410 um (run record: Top route and the partitions' second repair
stage).

Note that scan flop replacement creates every scan flop outside the region
of the flop that it replaces. At the first placement the regions held 1,491
and 280 of the 2,963 and 555 instances bound at floorplan, all of them
gates, inverters and clock gates, and no stage flop was placed inside a
region. The flops of u_matrix_broadcast were placed between x = 377.7 and
434.3, those of u_coefficient_path between x = 399.5 and 434.3, and those
of u_distribution between x = 0.9 and 121.3. Without a global route the
effect on the demand of the spine is not known.

At the first placement the ingress logic lies mostly in the western part of
the spine, and the register block in the channel between u_slice2 and
u_slice3, beside the APB and scan pins.

Pins
~~~~

Pins sit on alternate tracks of their layer, which is a pitch of 0.096 um
on M4 and M5 and 0.128 um on M6 and M7, except the frame manager's, which
may stand on neighbouring tracks. Pins on the east and west edges use
horizontal layers, and pins on the north and south edges vertical ones.
Spans are given between pin centres, in the coordinates of the level.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Interface
     - Pins
     - Layers
     - Span (um)
   * - kfec
     - west
     - ``s_axis_*``
     - 146
     - M4
     - y = 113.53 to 127.45, within the spine
   * - kfec
     - east
     - ``m_axis_*``
     - 146
     - M4, M6
     - y = 111.95 to 128.41, level with the frame manager's egress pins
   * - kfec
     - south
     - ``apb_*``, ``scan_*``, test_mode, pclk, presetn, rst_n
     - 109
     - M5, M7
     - x = 212.3 to 222.4, over the channel between u_slice2 and u_slice3
   * - kfec
     - south
     - clk
     - 1
     - M7
     - x = 5.072, in the west channel
   * - kfec_slice
     - south (spine-facing)
     - all ports except clk and rst_n
     - 692
     - M5
     - x = 15.90 to 186.01, in four windows over the channels
   * - kfec_slice
     - south (spine-facing)
     - clk, rst_n
     - 2
     - M5
     - x = 101.052 and 101.148
   * - kfec_fmgr
     - west
     - all ports except ``m_axis_*``
     - 795
     - M4, M6
     - y = 91.84 to 145.55, clk at 121.12, within the spine
   * - kfec_fmgr
     - east
     - ``m_axis_*``
     - 146
     - M4, M6
     - y = 113.17 to 124.62

Pins keep 0.2 um clear of every strap that reaches their edge, because the
pin placer keeps them off a strap's own tracks but not out of its
wide-metal spacing. At the frame manager's west edge the M6 straps (pairs
of 0.288 um every 5.4 um) take about a fifth of the edge this way. At the
top's south edge the M5 and M7 straps take their share, and the pin placer
now uses M7 for some of the south pins.

The slice splits its ports between its two lane pairs. Lanes 0 and 1 and
half of each shared bus use the windows over channels 0 and 1, and lanes 2
and 3 with the other half use channels 2 and 3. Within each half the pins go
in interface order. Each M5 strap pair that reaches the edge is kept clear
by one track, as at the other levels. In the third pass the slice's pins
were placed without those keep-outs, and 33 of its 694 pins lay under a
strap, 14 touched one: mtx_value[71] at x = 27.216 to 27.240 touched the
VSS strap at 27.240, and the router's exit north merged with it, which gave
the slice's short and its M4 and M5 markers in the pin strip. Each window
holds its pins on alternate tracks with 5% to spare, and grows by every
keep-out it crosses and one pin pitch more at each cut.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins
     - Span of the pins (um), fourth pass
   * - 0
     - 177
     - x = 15.42 to 35.87
   * - 1
     - 177
     - x = 66.97 to 85.21
   * - 2
     - 169
     - x = 116.89 to 134.94
   * - 3
     - 169
     - x = 167.48 to 186.88

The frame manager's west ports all face the spine. In its own
coordinates the spine meets the west edge between y = 90.8 and 149.8 um,
and the ports stand between 91.8 and 148.8. One window for each interface
is sized so that the ports take the same share of the slots of M4 and M6
that the strap keep-outs leave, on neighbouring tracks, with 0.5 um
between windows: 57% of them. From the middle northwards are one half of
mtx_value, ``coef_`` with mtx_valid, ``sb_``, ``cfg_`` and ``sts_``; from
the middle southwards the other half of mtx_value, ``drn_``, ``gat_``,
test_mode and ``scan_*``; clk and rst_n sit at the middle. The east
``m_axis_*`` window keeps its former length, 62% of the slots of alternate
tracks. In the second pass the west ports took windows from y = 64.02 to
161.92 (coordinates of the top), and the routes of those beyond the spine
turned round the east slices in the 10 um channel (x = 424.668 to
434.788), where the top's route left 5,309 of its 6,350 markers (run
record: Top route and the partitions' second repair stage). The top's
floorplan now stops on a frame manager port outside the spine.

Power grid
----------

The grid is built by the floorplan step of each level. At every level the
core stands one row (0.27 um) inside the die at the north and south edges,
because the grid generator drops every via of a rail that crosses the die
edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, spacing and pitch (um)
     - Where
     - Role
   * - M1, M2
     - horizontal
     - 0.018, followpins on the 0.27 um rows
     - every level
     - cell rails
   * - M5
     - vertical
     - 0.12 wide, VDD and VSS 0.072 apart, a pair every 5.4
     - partitions, spine and channels
     - joins the rails to M6 and lands on the macros' M4 stripes
   * - M6
     - horizontal
     - 0.288 wide, 0.096 apart, a pair every 5.4 in the partitions and
       every 10.8 at the top
     - partitions (as supply pins), spine and channels
     - carries current from M7 to M5
   * - M7
     - vertical
     - 0.544 wide (the widest in the kit's width table), a pair every 10.8
       over the spine and channels and every 5.4 over the partitions
     - top, to the die edge
     - joined to the partitions' M6 at every crossing
   * - M8
     - horizontal
     - 2.0 wide (the kit's widest), 1.0 apart, a pair every 6.0
     - top, to the die edge
     - spreads each bump's current over the rows
   * - M9
     - vertical
     - 2.0 wide, 23.0 apart, a pair every 50
     - top, to the die edge
     - one strap under every column of bumps of its rail; the supply pins

Vias join M1 to M2, M2 to M5 and M5 to M6 at every level, M4 to M5 over the
macros, and M6 to M7, M7 to M8 and M8 to M9 at the top. The V6 arrays (M6
to M7, at the top and over the partitions) use a cut pitch of 78 nm,
because the grid generator's default arrays place cuts 34 nm apart where the
rules ask for 45 nm. The V8 arrays (M8 to M9) use a cut pitch of 114 nm,
because the default arrays fail the layout check.

Since the macro supply pins are M4 stripes across the full macro width, any
M5 strap over a macro connects to all of them. A 16.72 um macro always lies
under at least three whole straps of each rail. A strap that crosses a macro
edge gets no via to that macro, which happens to two VDD straps in the slice
(x = 16.632 and 151.632, 218 vias in all).

The top's grid stops 0.9 um from each partition (the partition grid's
halo). With 1 um the top's M5 straps ended 0.05 um short of the rail of the
first row beside a partition, and that rail got no via.

Sign-off checks the grid's connectivity and its static drop at every
level, and its layout with the rest of the layout. The top's grid of the
second pass had M7 0.576 um wide every 10.8 um and M8 only under the bump
rows, every 50 um, and its drop was 11.42% on VDD and 11.94% on VSS
(sign-off run of the second pass). The grid above was chosen by running
sign-off's own IR script on that pass's final layout with the grid
replaced (power and feed points unchanged):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - second pass, as built
     - 11.42%
     - (11.94% in sign-off)
   * - M7 2.0 um wide, M8 every 50 um
     - 9.37%
     -
   * - M7 0.544 um every 10.8 um, M8 every 6 um
     - 2.95%
     - 5.69%
   * - and M7 every 5.4 um over the partitions
     - 1.78%
     - 5.77%
   * - and the core grid 0.9 um from the partitions (as built now)
     - 1.78%
     - 1.41%

Widths over 2 um on M8 and M9, and over 0.64 um on M7, break the kit's
layout rules, and M8 straps need 1 um between them.

Static drop (est.)
~~~~~~~~~~~~~~~~~~

The static drop limit of 3% per rail is shared as 2.5% at the top and 0.5%
in each partition, because the drops of the two levels add. At the typical
supply of 0.7 V these are 17.5 mV and 3.5 mV. Each SRAM is taken as 4 mW.
Bumps of one rail are spaced 50 um or less, and sign-off feeds each bump at
several points spread over its pad on M9.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - SRAM power density over a slice
     - 1.80 W/mm2
     - 8 x 4 mW over 202.284 x 88.02 um
   * - SRAM power density over the frame manager
     - 0.77 W/mm2
     - 2 x 4 mW over 43.362 x 240.3 um
   * - SRAM current of the block
     - 194 mA
     - 34 x 4 mW at 0.7 V
   * - bumps of one rail over the block
     - about 46
     - 482.112 x 241.056 um over 50 x 50 um
   * - SRAM current of one bump over a slice
     - 6.4 mA
     - 50 x 50 um at 1.80 W/mm2 and 0.7 V
   * - resistance from a bump to a partition's M6
     - below 2.7 ohm (est.)
     - 17.5 mV / 6.4 mA, less the share of the logic current

The logic current comes from the power check on the workload. Sign-off
checks the drop of each level against its share, and the IR sum script
adds the top drop and the worst partition drop of each rail and compares
the sum with 3%. The top is fed at its bumps: flow/bumps.tcl puts one bump
of each rail every 50 um on the M9 straps, the rails 25 um apart, and gives
sign-off three feed points along the strap under each 16 um pad
(signoff/kfec_power.toml, 45 VDD and 40 VSS bumps).

In the first routed pass both partitions were over their 0.5% share, with
their own M6 straps taken as ideal supplies:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Worst place
     - Power on the workload
   * - kfec_slice
     - 0.62%
     - 0.51%
     - SRAM clock buffers at the macros' pin ends
     - 62.4 mW
   * - kfec_fmgr
     - 0.78%
     - 0.80%
     - clock buffers 5 um beyond the last M5 strap pair
     - 22.4 mW

The M5 straps stand every 5.4 um from an offset of 0.3 um, so a row end
can lie up to 5 um from the nearest pair, and cells there draw their
current along the 18 nm M2 rails. Rows stop 1 um short of every macro, and
at the east end of the slice's channel 0 the VDD strap started exactly where
the rails end and got no via. The partitions' grids now add an M5 pair
0.5 um inside every row end that has no regular pair in its last 2.5 um,
kept 0.3 um from the regular pairs and on the half-track grid: four in the
slice (x = 18.264, 32.016, 133.104 and 169.896) and two in the frame
manager (24.936 beside its macros and 42.720 at its east edge). Sign-off's
IR script, rerun on the third pass's final layouts with only the grid
replaced, gave 0.33% and 0.38% in the slice and 0.29% and 0.30% in the frame
manager; the fourth pass's sign-off figures are in the README.

In the seventh pass the slice's ECO revision at 943 ps missed 0.5% (0.505%
VDD) at an SRAM clock buffer 0.7 um inside the west row end of channel 1
(x = 68.310 um): its nearest pair stood 2.2 um in, within the 2.5 um rule,
so the buffer's current reached the grid through one via stack 1.7 um to
its east. The slice's rule now asks for a pair in the last 1.5 um of each
row end (flow/pdn_kfec_slice.tcl), which adds three pairs (x = 68.808 and
82.560 at both ends of channel 1, 201.480 at the east edge of the pin
strip) to the four above. The frame manager keeps 2.5 um (0.35% at the
seventh pass's sign-off).

Between the slices and the north and south die edges the top's core M7
straps were stubs of about 2 um that reach no M8, and the grid generator
joined them with M8 repair straps, a VDD and a VSS strap 0.06 to 0.12 um
apart over 420 um, which broke M8.S.6, M8.S.7 and M8.S.8 at four places
(third pass). M7 is now blocked there while the grid is built, and the rows
of those strips are fed through M6 from the full-height M7 straps beside
the partitions.

Clock tree
----------

Each partition builds its own tree (flow/cts.tcl) from SLVT buffers,
BUFx24 at the root and BUFx12f and BUFx16f below, with wires estimated on
M5, in clusters of at most 30 sinks within 30 um. Its clock gates are
swapped to SLVT first. Every clock wire over 65 um is then buffered.
The SRAM clock pins are taken off the net before the tree is built and
each is then hung on a leaf buffer of its own, fed from the net of the
nearest register leaf, so that the SRAMs are clocked with the registers.
Every branch (the registers behind one clock gate, or the ungated ones) is
then brought within about 10 ps of the mean register arrival by removing a
delay buffer, changing the gate's size or adding a buffer ahead of the
gate. The partitions' constraints take the clock pin as driven by
BUFx24_ASAP7_75t_SL, the top's landing buffer beside it.

With LVT buffers, RVT gates and clusters 60 um across, the slice's
registers were clocked 347 to 405 ps after its pin at SS on placement
estimates (mean 368 ps), and 176 of its clock pins were over 60 ps of slew
at TT. The same placement with SLVT buffers and gates and the strong pin
driver gave 211 to 271 ps (mean 238 ps). Buffering every clock wire over
65 um took the pins over 60 ps at TT from 170 to 47, and widened the spread
from 60 to 81 ps; at 50 um none was over and the spread was 105 ps, because
the buffers fall on some branches of a net and not on others. The trials
ran the tree stage alone on the third pass's slice placement. The frame
manager's tree of the fourth pass is clocked 200 ps after its pin at SS,
with 55 ps of skew and 50.5 ps of clock slew at most at TT (sign-off run of
the fourth pass, against 259 ps, 49 ps and 111.9 ps in the third).

The top takes the partitions' clock pins off its net in the same way and
builds the tree of its own registers. A trunk of BUFx24_ASAP7_75t_SL
stages (flow/cts_trunk.tcl) then runs from the clock pin at the southwest
corner (x = 5.072 on M7) north through the west channel to the spine at
the height of the frame manager's clock pin (y = 121.3) and east along it
to a branch point, with a stage every 100 um. The branch point stands
where the longest of the five branches is shortest (x = 258.1). Each
partition pin gets a branch of the same stages from there: a branch buffer
on the spine and a landing buffer 4 um outside the pin. Every branch starts
at the length of the longest, about 173 um; a near partition's runs past
its landing point along the spine and back. A partition that is early at
SS (pin arrival plus the mean insertion of its view) has its branch
lengthened, by moving its branch buffer, until all meet within 5 ps; one
that would need more than 60 um over the longest length gets another
stage. The top's own tree hangs on the branch point behind as many like
stages as it needs, and the buffers that the clock net repair had put on
the wire from the clock pin to its root are taken out. Trunk and branch
nets are routed at the default width, as every repair run routes them
again. The tap stage
(flow/taps.tcl) then measures each partition again on global routes at SS
and FF, and may add at most two like stages at a partition's pin. In the
third pass the taps were balanced by ten delay pads of BUFx2 to BUFx12f,
which delay about twice as much at SS as at FF, and the partitions came
13 to 27 ps early at FF and 41 to 76 ps early at SS on global routes.
Each of the first two repair runs measures the taps once more on the
extracted wires of the stage before (flow/tap_trim.tcl) and takes stacked
stages out of a late partition's branch, adds pads in front of an early
partition's pin, or adds or removes a stacked stage in front of the top's
own tree; the third run only reports. The costs are those of the tap
stage. A register that the tree builder left on an upper net of the tree
moves to the nearest leaf below it within 25 um (flow/cts_early.tcl).

.. list-table::
   :header-rows: 1

   * - Item
     - Plan's budget
     - Trial tree stage of the fourth pass (SS, estimates)
   * - clk pin to partition clock pin
     - 300 ps
     - 358 to 363 ps to the slices, 398 ps to the frame manager, with two
       added stages on its branch
   * - partition clock pin to register, slice
     - 250 ps
     - 266 ps mean (the view of the slice's tree stage)
   * - partition clock pin to register, frame manager
     - 250 ps
     - 228 ps mean (the view of its tree stage)
   * - top registers
     -
     - 620.5 ps mean, behind 5 like stages at the branch point
   * - partitions' registers
     -
     - 623.9 to 628.6 ps, within 6 ps of the target of 622.6 ps

The trial ran the top's tree stage (up to the timing repair) on the fourth
pass's top placement with the partitions' views of their tree stages,
which on placement estimates came 75 to 96 ps over the routed views in
earlier passes, and with the trunk estimated on minimum-width M5. The top
of the fourth pass was not routed in this pass, so no routed or flat
figure of the new tree exists yet.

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
the bank select and the XOR to R1. The worst such path of the first
placement is given below, timed on the placed slice with the flow's
constraints and derates and with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - Delay
   * - clk to rd_out, with the 10% derate
     - 239.8 ps
   * - bank select, AO22x1
     - 44.8 ps
   * - buffer added by placement repair, BUFx2
     - 49.9 ps
   * - XOR with the product, five XNOR2x2 levels
     - 286.0 ps
   * - wire to R1
     - 0.1 ps
   * - R1 setup, SDFHx1
     - 40.7 ps
   * - setup uncertainty
     - 25.0 ps
   * - total
     - 686.3 ps
   * - slack at 980 ps
     - 293.7 ps

In the placed netlist the read data passes five XNOR2 levels on its way to
R1. The 50 ps of skew inside the partition is not in the ideal-clock
figure, and with it the slack is 243.7 ps at 980 ps and 206.7 ps at 943 ps.

Partition ports and the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All partition ports are registered inside their partition (the architecture
document, section Partition interfaces), and each meets a spine register of
the top 200 to 400 um away. Each partition is constrained with 60% of the
period outside its spine ports. That leaves 367 ps inside after the setup
uncertainty (352 ps at 943 ps) for the pin buffer and the port register.
The top's 588 ps (566 ps at 943 ps) covers the clock to output of the spine
register, the repeated wire, setup and 40 ps of tree mismatch. The longest
route runs from the east end of the spine to the far end of u_slice0 and
u_slice2, about 440 um. Repeated M6 wire with BUFx6f every 100 um takes
0.64 ps/um at SS, and the route about 280 ps (est.).

The egress outputs of the frame manager are constrained with 65% of the
period outside, because the top's reset gate, port buffer and short wire
take 15% of the period before the 50% outside the east pins.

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
     - At first placement
   * - setup slack at SS
     - at least 40 ps at each level
     - 37 ps on internal paths (980 - 943), 22 ps on ingress ports (60% of
       37) and 19 ps on egress ports (50% of 37)
     - +118.2, +75.6 and +128.6 ps with ideal clocks
   * - SLVT cells
     - at most 20% at each level
     - 25% if every touched instance becomes SLVT, under the 28% limit
     - 1.9%, 3.1% and 1.8%
   * - free placement area
     - at least 5% of each partition
     - room to upsize or buffer 5% of the instances
     - 45.7% and 44.5% of the free area

The last column gives the slice, the frame manager and the top in that
order (the partitions only for free area). Hold checks do not change with
the period.

First placement
---------------

The figures below come from the first placement of every level at commit
9c7f521, run from a clean build. They use ideal clocks and wires estimated
from placement. The macros have a typical view only and the top is timed
with the partitions' abstracts, so the timing figures are estimates until
the clock tree is built and the levels are routed.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - After synthesis
     - Flops
     - Clock gates
     - SLVT after synthesis
     - After placement
   * - kfec_slice
     - 21,000
     - 21,644
     - 3,518
     - 14
     - 8.2%
     - 22,844
   * - kfec_fmgr
     - 20,000
     - 24,849
     - 5,601
     - 6
     - 9.4%
     - 25,158
   * - kfec
     - 12,000
     - 7,697
     - 3,021
     - 24
     - 4.2%
     - 9,863

The counts after placement leave out the tap cells and include the port
buffers and the buffers of electrical repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Target utilization
     - After scan
     - After placement
   * - kfec_slice
     - 52%
     - 51.8%
     - 54.3%
   * - kfec_fmgr
     - 54%
     - 53.8%
     - 55.5%
   * - kfec
     -
     - 4.9%
     - 5.7%

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS, func
     - Setup at SS, shift
     - Hold at SS
     - Hold at FF
     - SLVT after placement
   * - kfec_slice
     - +118.2 ps
     - +1,501.5 ps
     - +10.7 ps
     - -1.3 ps (TNS -46.6 ps)
     - 428 of 22,844 (1.9%)
   * - kfec_fmgr
     - +75.6 ps
     - +2,013.1 ps
     - +10.8 ps
     - +0.8 ps
     - 792 of 25,158 (3.1%)
   * - kfec
     - +128.6 ps
     - +3,893.4 ps
     - +23.4 ps
     - +8.7 ps
     - 174 of 9,863 (1.8%)

The worst setup path of the slice runs from the issue data through the
product logic into R1. In the frame manager it lies in the solver
(solve_set to table_value), and at the top it runs from the egress reset
synchronizer to m_axis_tvalid. The slice misses hold at FF in the
functional mode at the macros' write-data pins, which R2 drives directly.
These paths are left to hold repair after the clock tree.

The scan chains are not stitched yet, so all scan inputs of a level share
one tie-low net. The slew and capacitance report of placement is therefore
not meaningful for those nets, and scan shift timing through the chains has
not been measured.
