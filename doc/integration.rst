Killinite-FEC integration notes
===============================

The kfec block is a hard macro of 482.112 x 241.056 um in ASAP7. It
contains four kfec_slice partitions, one kfec_fmgr partition and 34
fakeram_256x128 SRAMs, all inside the outline, and has one supply pair
(VDD and VSS), two asynchronous clocks and two resets. The ingress stream
enters on the west edge, the egress stream leaves on the east edge, and
APB4, scan, the resets and the clocks are on the south edge. The north edge
has no signal pin. Signals are routed up to M7 inside the block, and M8 and
M9 carry only its power grid. The LEF obstructs M1 to M9 over the whole
outline, so no chip route can cross the block. Ports, registers and their
behaviour are given in Killinite-FEC interface.

Coordinates are in um from the lower-left corner of the block in R0 and
are pin or strap centres.

Pins
----

Pin positions are those of the current floorplan, read from the top's
placed database. The pin placer sets the order of the pins within each
window, so the position of a single pin is taken from the LEF of the
revision delivered. The ECO revision keeps the pins of the base.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layers
     - Span
   * - west
     - ``s_axis_*`` (tdata, tuser, tvalid and tlast in, tready out)
     - 146
     - M4
     - y = 113.052 to 128.028, inside the spine (y = 91.02 to 150.04)
   * - east
     - ``m_axis_*`` (tdata, tuser, tvalid and tlast out, tready in)
     - 146
     - M4, M6
     - y = 112.208 to 125.628, level with the frame manager's egress pins
   * - south
     - ``apb_*``
     - 88
     - M5, M7
     - x = 212.316 to 222.300, over the channel between u_slice2 and
       u_slice3
   * - south
     - scan_en, scan_in[0] to scan_in[7], test_mode
     - 10
     - M7
     - x = 212.560 to 213.712, in that order
   * - south
     - scan_out[7] to scan_out[0], rst_n, presetn, pclk
     - 11
     - M7
     - x = 219.600 to 220.880, in that order
   * - south
     - clk
     - 1
     - M7
     - x = 5.072, in the west channel

Pins stand at least two routing tracks apart on their layer, which is
0.096 um on M4 and M5 and 0.128 um on M6 and M7, and edges with two layers
interleave them. They keep 0.2 um clear of every M5, M6 and M7 supply
strap that reaches their edge. A pin is 0.024 um wide and 0.084 um deep on
M4 and M5, and 0.032 um wide and 0.069 um deep on M6 and M7. The clk pin is
0.032 x 0.256 um.

Clocks
------

clk and pclk are asynchronous to each other. Every path between them
enters a synchronizer or a register held while its request crosses, so the
chip needs no phase relation between them. Both are timed with 25 ps of
setup and 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional, base
     - Functional, ECO
     - Shift
   * - clk
     - south edge, x = 5.072, M7
     - 980 ps
     - 943 ps
     - 10 ns
   * - pclk
     - south edge, x = 220.880, M7
     - 10 ns
     - 10 ns
     - 10 ns

clk enters at the southwest corner. A trunk of BUFx24_ASAP7_75t_SL
stages, one every 100 um and the first 1 um inside the pin, runs north
through the west channel to the spine at the height of the frame
manager's clock pin and then east along the spine to a branch point. The
branch point stands where the longest of the five partition branches is
shortest. Each partition's clock pin gets a branch of like stages from
there, a branch buffer on the spine and a landing buffer 4 um outside the
pin, and every branch is as long as the longest. A branch whose partition
is early at SS is lengthened until every partition's registers meet one
arrival. The top's own registers hang on the branch point behind as many
like stages as they need, and each partition builds its own tree from its
clock pin. Trunk and branch nets are routed at the default width, and
the taps are trimmed once more on the extracted wires of the first two
repair runs.
pclk clocks only the APB side of the top (71 flops) and has an ordinary
tree of its own. The trial figures of this structure are in Killinite-FEC
physical design, section Clock tree.

The targets across the hierarchy are at most 595 ps of clock insertion and
at most 100 ps of skew. The block misses both (section Figures
below).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. rst_n feeds three
synchronizers on clk (main, ingress and egress), presetn one on pclk. Every
other register takes its reset synchronously, so each reset must be held
for its minimum length with its clock running. At power-up both resets
must be asserted for their lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
   * - rst_n
     - clk
     - 16 clk cycles
   * - presetn
     - pclk
     - 4 pclk cycles

The release needs no timing from the chip. The constraints bound each
reset pin to its synchronizers within one clk period and drop the hold
check. s_axis_tready and m_axis_tvalid are low from the assertion of rst_n
until its synchronized release, and apb_pready is low likewise for
presetn. What each reset clears is given in Killinite-FEC interface,
section Resets.

Scan and test mode
------------------

test_mode must be held at 0 in functional use, and scan_en too. With
test_mode at 1 every clock gate is open and each reset synchronizer passes
its reset pin straight to the registers, and the functional constraints
time neither case. scan_out is 0 while test_mode is 0. In functional mode
the constraints also hold scan_in at 0, and the scan pins carry no
functional path, so they should be tied or held static there.

The block has eight chains, from scan_in[k] to scan_out[k]. In shift mode
test_mode is 1, both clocks run at 10 ns and scan_en is left free, so that
shift and capture are both timed at 10 ns. The reset pins then drive the
registers directly, and the tester must hold them steady around each
capture. No mode times capture at the functional period.

Chain k runs through the partitions first and the top's own segment last:

.. list-table::
   :header-rows: 1

   * - Order
     - Segment
     - Exit
   * - 1
     - scan_in[k] port buffer
     - an AND with test_mode ahead of u_slice0
   * - 2 to 5
     - chain k of u_slice0, u_slice1, u_slice2 and u_slice3
     - a lockup latch in each, then an AND with test_mode ahead of the next
       partition
   * - 6
     - chain k of u_fmgr
     - a lockup latch, launching on the falling edge
   * - 7
     - the top's own flops (in chain 3 the 71 pclk flops first, closed by
       a lockup latch, then clk flops)
     - the top's clk flop nearest scan_out[k]
   * - 8
     - an AND with test_mode
     - scan_out[k]

The frame manager's exit latch gives its path to the top's first flop half
a shift period. Every chain then leaves the block from a rising-edge flop
beside its scan_out pin. Each partition gates its own scan_out with
test_mode, and the top gates every partition scan_in, so that both are
constant outside test. The chains of the fifth pass's top hold 2,832 to 2,838 flops each, and
shift through every chain of the final netlists passes (run record: Fifth
pass, section Flat timing and clock figures).

Power
-----

The block has one supply domain, VDD and VSS, at 0.7 V typical. Its grid
runs M1 and M2 rails on the cell rows, M5 and M6 straps over the spine and
channels, and M7, M8 and M9 straps across the whole block. The M9 straps
are the supply pins, and the chip feeds them through bumps placed on them.
The straps above M6 are listed below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, VDD to VSS spacing, pair pitch
     - Positions
     - Reaches
   * - M7, spine and channels
     - vertical
     - 0.544, 4.856, 10.8
     - VSS at x = 2.0 + 10.8k, VDD at x = 7.4 + 10.8k
     - the north and south edges in the channels
   * - M7, over the partitions
     - vertical
     - 0.544, 2.156, 5.4
     - across each partition, joined to its M6 supply straps
     - no edge
   * - M8
     - horizontal
     - 2.0, 1.0, 6.0
     - VSS at y = 12.77 + 6k, VDD at y = 15.77 + 6k (38 each)
     - the east and west edges
   * - M9
     - vertical
     - 2.0, 23.0, 50.0
     - VSS at x = 12.5 + 50k (10 straps), VDD at x = 37.5 + 50k (9 straps)
     - the north and south edges

V8 arrays (M8 to M9) use a cut pitch of 114 nm and V6 arrays (M6 to M7) one
of 78 nm. Besides the M9 straps, the LEF shows as supply pins the ends of
the rails and of the M6 and M8 straps on the east and west edges, and of the
M7 straps in the channels on the north and south edges, because those
straps run to the die edge.

Bumps sit on the M9 straps, one of each rail every 50 um along its strap,
with the rails offset by 25 um so that the nearest bumps of a bump are of
the other rail. Sign-off's IR check feeds each 16 um pad at its centre and
6 um either side along the strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps
     - Bumps along each strap
     - Bumps
   * - VDD
     - x = 37.5 to 437.5, every 50
     - y = 12.5 to 212.5, every 50
     - 45
   * - VSS
     - x = 12.5 to 462.5, every 50
     - y = 37.5 to 187.5, every 50
     - 40

The static drop limit of 3% per rail is counted from these bumps and shared
as 2.5% in the top and 0.5% in each partition. The drop in the bumps, the
package and the chip's grid is outside it. A bump map that differs from the
one above needs the IR check run again.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers at
each corner. The budgets therefore assume that the chip clocks its own
interface registers in step with the block's registers. The SDCs measure
that arrival with a procedure of the sign-off installation
(/opt/signoff/sdc.tcl), so a tool outside this flow needs that file or the
delays written against a fixed latency. Every input, clk included, is
taken as driven by BUFx2_ASAP7_75t_R, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside, in and out
     - At 980 ps
     - At 943 ps
     - Load
   * - ``s_axis_*``
     - clk
     - 40% of the period
     - 392 ps
     - 377.2 ps
     - 5 fF on s_axis_tready
   * - ``m_axis_*``
     - clk
     - 50% of the period
     - 490 ps
     - 471.5 ps
     - 10 fF on the outputs
   * - ``apb_*``, both modes
     - pclk
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
     - 5 fF
   * - scan_en, scan_in, scan_out and the stream ports, shift mode
     - clk
     - 4.5 ns of 10 ns
     - 4.5 ns
     - 4.5 ns
     - 5 fF, 10 fF on the m_axis outputs
   * - scan_in, functional mode
     - clk
     - 4.5 ns in, held at 0
     -
     -
     -

rst_n and presetn have no input delay. Each is bounded to one clk period
from its pin, without hold, as above. In functional mode scan_en is held at
0 and scan_out is constant. test_mode is static and set by case analysis
in both modes. What each budget leaves inside the block is derived in
Killinite-FEC physical design, section Block ports.

Hand-off views
--------------

The block is delivered in two revisions. The base runs at 980 ps. The
timing ECO revision runs at 943 ps with the same RTL, outline, pins,
macros, power grid, clock tree and scan order. Its rounds only resize
cells, swap their threshold voltage, add buffers and move cells, and touch
at most 5% of the instances of each partition. Its SDCs are the base SDCs
with the clk period changed to 943 ps by eco/scale_period.py. The port
budgets given as a share of the period and the one-period bounds on the
resets and clock crossings follow it, and the shift SDCs are unchanged.

`make handoff` is the target that builds the views of both revisions under
build/handoff/<revision>/<level>/, one folder for each of kfec_slice,
kfec_fmgr and kfec. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Use
   * - GDS
     -
     - layout for chip assembly. The top's GDS contains the partitions'
       layouts. The 34 fakeram_256x128 instances are empty cells, because
       the kit has no layout for them.
   * - LEF
     -
     - outline, pins and obstructions for the chip's floorplan and routing
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing model of the boundary, from the final database with extracted
       wires and propagated clocks. scan_en and test_mode are left free, so
       the chain arcs are in it. Setup is checked at SS, hold at SS and FF.
       Views written before the sixth pass carried no wires (the views
       stage did not read its own extraction); rebuild them before use.
   * - gate netlist
     -
     - Verilog without tap and filler cells. The top's netlist instantiates
       kfec_slice and kfec_fmgr, so a flat analysis reads their netlists too.
   * - SPEF
     - SS, TT, FF
     - extracted parasitics of the level. ASAP7 has one set of extraction
       rules, so the three files hold the same figures. The top's stops at
       the partitions' pins.
   * - SDC
     - func, shift
     - the constraints that the level was built and signed off with
   * - ECO round record
     - ECO revision only
     - for each level, the round's WNS, TNS and failing endpoints at SS,
       hold at SS and FF before and after, the instances touched against
       the 5% limit, the SLVT share and the round's verdict, and the list
       of changed instances with their old and new cells

Besides these, each partition's build folder holds
views/<level>_<corner>_clock.txt for SS, TT and FF: the mean late and early
clock arrival of its registers after its clock pin, in ps, with a BUFx24
driving the pin. The top's trunk and tap stage balance each partition by
it. It is not part of the hand-off.

Estimates
---------

fakeram_256x128 has one Liberty view, typical (0.7 V, 25 C), which every
corner reads. The constraints derate its arcs by 10% each way (0.90 early,
1.10 late) in place of the 5% taken on the cells, which turns its 218 ps
read into 240 ps. Every figure that rests on the macros is therefore an
estimate:

* setup and hold slack inside the partitions at SS and FF, on which both
  periods (980 ps and 943 ps) and the results of the ECO rounds rest
* the project's own flat timing across the hierarchy
* power on the workload, and the static IR drop at that power, since the
  SRAMs' power comes from the same view

The block's port budgets and the boundary arcs of its Liberty views pass
through no macro. The SRAMs sit inside the partitions, and every partition
port is registered (Killinite-FEC architecture, section Partition
interfaces).

Figures
-------

The figures below are those of the fifteenth pass (run records:
Fourteenth pass and Fifteenth pass; the RTL of commit 15a8c11 with the
flow of commit 003b69e). Every level is signed off in both revisions;
the verdicts are in the README. The clock across the hierarchy is open,
in signoff/pending. Release 1.0's figures are in its run record (Ninth
pass: the closing run from a clean clone), and those of the last run
before the RTL change in the run record Twelfth pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - clock insertion across the hierarchy, SS
     - at most 595 ps
     - 698.1 ps (flat clock report, whole wires)
   * - clock skew across the hierarchy, SS
     - at most 100 ps
     - 166.3 ps (same run)
   * - static IR drop of the top
     - 2.5% per rail
     - 1.83% on VDD, 1.44% on VSS (sign-off)
   * - static IR drop, top and worst partition
     - 3% per rail
     - 2.17% on VDD, 1.79% on VSS (make ir-sum, with the frame manager)
   * - static IR drop of the slice
     - 0.5% per rail
     - 0.304% on VDD, 0.298% on VSS at 980 ps; 0.316% and 0.309% at 943 ps
   * - functional setup of the top, SS
     - 0 ps
     - +45.1 ps (sign-off); flat timing +6.0 ps
   * - hold of the top, FF
     - 0 ps
     - +6.6 ps (sign-off); flat timing +5.3 ps
   * - shift-mode setup of the top, SS
     - 0 ps
     - +724.2 ps (sign-off); flat timing +563.9 ps

The ECO revision at 943 ps has GDS and views at every level (make
eco-views, fifteenth pass). Its rounds changed 23 cells of the frame
manager (RVT to LVT on the solver's table paths) and none in the slice
or the top (run record: Fifteenth pass). The slice's IR drop rises with
the clock rate on the same grid, at its root clock buffer.
