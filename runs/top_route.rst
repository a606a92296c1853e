Top route and the partitions' second repair stage
=================================================

This pass took the top from its clock tree through routing, repair, fill,
GDS and views to `signoff run`, and ran the partitions' repair stage again
with the faults that the first routed pass (run record: First route of every level) left in
it. Figures of the final state are in the table of runs and in the README;
this record gives what each run found and what was changed for it.

Partition views at the top
--------------------------

The top had built its tree on the views of the partitions' clock tree
stage (BLOCK_VIEWS=clocked). Their insertion delay, as the Liberty
min_clock_tree_path and max_clock_tree_path of the clock pin give it, was
well over that of the routed views:

.. list-table::
   :header-rows: 1

   * - View
     - kfec_fmgr SS
     - kfec_fmgr FF
     - kfec_slice SS
     - kfec_slice FF
   * - clock tree stage
     - 241.9 to 320.9 ps
     - 155.4 to 223.0 ps
     - 257.5 to 383.4 ps
     - 160.1 to 275.8 ps
   * - routed
     - 172.6 to 239.9 ps
     - 102.4 to 144.3 ps
     - 184.3 to 263.6 ps
     - 108.8 to 157.9 ps

The trunk's taps were therefore balanced 75 ps (frame manager) and 96 ps
(slice) too early at SS. A first global route of that tree, timed with
the routed views, had 788 hold misses down to -82.8 ps at FF on the paths
from the partitions into the spine, and the 1,341 hold cells of the route
stage overflowed it. The top's tree, routing and repair now read the
routed views (flow/backend.mk), and the tree stage gave:

.. code-block:: text

   trunk 10 buffers, top tree delayed by 2 buffers, 14 tap pads
   top register mean arrival 593.3 ps at SS
   u_fmgr     pin  389.8 ps + insertion  206.2 ps =  596.1 ps,   +2.7 ps from the top's mean
   u_slice0   pin  366.3 ps + insertion  223.9 ps =  590.2 ps,   -3.2 ps from the top's mean

Taps on global routes
---------------------

The taps are balanced on placement estimates. Timed on the global routes,
the trunk (BUFx24 every 120 um) came out about 25 ps faster at FF and the
top tree's run from the clock pin to its root about 35 ps slower, so every
partition was clocked early (flow/taps.tcl, reports/taps.rpt):

.. code-block:: text

   on global-route parasitics, as the clock tree stage left them
     u_fmgr      -69.9 ps at SS,  -19.5 ps at FF from the top's mean
     u_slice0    -53.9 ps at SS,  -29.0 ps at FF from the top's mean
     u_slice1    -75.3 ps at SS,  -25.9 ps at FF from the top's mean
   after 9 pads
     u_fmgr      -39.8 ps at SS,   -5.0 ps at FF from the top's mean
     u_slice0     +5.6 ps at SS,   +0.4 ps at FF from the top's mean
     u_slice1    -26.5 ps at SS,   -1.4 ps at FF from the top's mean

The taps stage (4_1_taps) routes the top globally, pads each tap at FF,
where hold binds the paths between partitions and spine, and writes the
database that the route stage starts from. In the route stage's own
session, repair_timing stopped on the estimated parasitics after the pads'
incremental route (EST-0104), even after a second full global route, so
the balance became a stage of its own. At SS the partitions then stand up
to 40 ps before the top's mean; the paths across have hundreds of
picoseconds of setup.

Hold cells at the top's tree stage
----------------------------------

Hold repair at the tree stage put 3,270 cells in (2,293 endpoints, down to
-115.1 ps at SS). Most are for the ingress: the s_axis inputs change at
the mean arrival's early edge while the ingress's port registers take the
late edge 130 ps after it, and the register tree of the top spreads from
521 to 659 ps at SS. Adopted into the spine regions, two of them had no
site in the matrix broadcast's region (DPL-0036); none adopted, they
crowded the channel west of the frame manager and the first global route
ended 968 over after 50 extra iterations (25 minutes). They are now
adopted, and legalized within 1000 sites and 100 rows, which placed all of
them; a region's hold cells would be released to settle beside it only
where its members fill more than 85% of it, and none did.

Frame manager outputs
---------------------

With the taps balanced, the route stage's hold repair still met 743 hold
misses, down to -42.4 ps at FF: 604 of them from the frame manager's
spine outputs into the spine stages beside it, 33 from the slices' ``rec_``
outputs into the gather stage (-20 ps), the rest inside the top. Their
1,199 hold cells went into the 10 um channel west of the frame manager,
and the global route after repair was still in its fifth extra iteration
after 15 minutes; the run was stopped. The frame manager's spine outputs
now stay unchanged for 50 ps after its mean clock arrival (its functional
SDC), and its repair stage put 509 delay cells at those outputs.

Repair stage
------------

Two faults in the repair stage (flow/eco.tcl) were found and fixed:

* The shift-mode hold pass ran on the placement estimates that
  repair_design had left. In the slice it found 697 hold misses (down to
  -33.7 ps) that the extracted wires do not have (+8.7 ps in both modes at
  FF), put 656 hold cells into the pin strip, and their wires cost 232 ps
  of setup at SS. The extracted parasitics are now read again before that
  pass. The slice's repair stage run again added 4 buffers, and its setup
  at SS is +8.4 ps.
* On the extracted frame manager, repair_timing in shift mode wanted a
  buffer at the scan_en port, whose wire buffer is held, failed
  (RSZ-3009) and left a net that crashed the session later
  (setNonDefaultRule). The shift pass now puts one HB2xp67 in front of the
  short loads of each net, by odb, for up to five rounds (13 cells in the
  frame manager, none in the slice). Its first run named each cell and its
  net alike, and Yosys could not read the final netlist; the nets are now
  named apart.

Top route
---------

With the frame manager's new views and the hold cells kept in the spine
regions, the route stage (commit of this record) ran as follows, at 7
threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - first global route
     - no overflow, 27 extra passes, 1 min 44 s
   * - setup repair on global routes
     - 2 endpoints; m_axis_tvalid from -316.9 to -15.7 ps at SS
   * - hold repair, margin 5 ps
     - 445 endpoints, 451 cells, none released from a region (with a
       15 ps margin, 672 endpoints and 791 cells)
   * - global route after repair
     - no overflow, 1 min 45 s
   * - detailed route, passes 0 to 3
     - 19,318, 10,654, 9,636 and 6,350 markers, 5 to 19 minutes a pass
   * - after extraction (route stage summary)
     - setup +48.3 ps at SS; hold -14.3 ps at SS and -9.6 ps at FF
       (TNS -182.3 ps)

An earlier run of the same stage (same result pass by pass), stopped in
its sixth pass, had 5,763 markers after pass 4, at up to 15 minutes a
pass: twenty passes would have taken about three more hours. The top's
detailed route now ends after pass 3 (KFEC_DROUTE_ITERS = 3, set for the
top in flow/backend.mk), and the top goes on to sign-off with its markers.
The top's repair stage was not run in this pass: its 5_1_eco.odb is a
copy of the route stage's database, so the hold misses above stand.

The markers are not spread over the top. After pass 1, 10,158 of the
10,654 lie at x = 400 to 436 um (after pass 3, 5,618 of the 5,621 items of
the router's report) and y = 90 to 105 and 135 to 150 um: the
spine_east region (30 um long, beside the frame manager), where the
coefficient path's, the matrix broadcast's and the gather's spine stages
are bound, at its north and south edges, where their buses turn to the
slices' pin edges. The nets named most are the matrix broadcast's east
stage outputs, mtx_value and matrix_value (the frame manager's 512-bit
matrix bus), gat_data and the gather's middle stage. Global routing,
without the platform's 25% layer reduction, saw no overflow there; the
detailed router cannot fit those buses and the stage registers into 30 um
of spine. The region has to grow, or the matrix broadcast's east stage
move out of it, which changes the top's floorplan and everything after it.

Names in the final netlist
--------------------------

The top's first final netlist could not be read by Icarus: the tree
stage's tap pads (insert_buffer with the same -buffer_name and -net_name)
and the tap stage's pads (made by odb) gave a cell and its output net one
name. The final stage (flow/final.tcl) now renames every net that bears an
instance's name, with the suffix _net: 25 nets at the top, none in the
partitions.

Top sign-off
------------

The top's sign-off ran as three runs with --only, so that each part ended
within the pass: every check but drc and lvs (-j 8); drc and lvs (-j 4),
stopped after lvs had reported, since drc had finished 24 of its 245
windows in ten minutes; and drc alone (-j 14), 1,300 s. Their verdicts:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed      (partitions' scan_in pins)
   FAIL  rtl          5 of 6 items passed      (the same pins)
   FAIL  routing      3 of 37 items passed     (6,207 markers, 1,637 shorts)
   FAIL  ir           0 of 2 items passed      (11.42% VDD, 11.94% VSS)
   FAIL  slack        28 of 36 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  levels       0 of 2 items passed
   FAIL  lvs          6 of 7 items passed      (116 shorts)
   FAIL  drc          3 of 18 items passed     (spine_east, and four markers at slice pin edges)
   PASS  lock design bench coverage mutants gatesim size structure
         crossings placement macros grid power corners parasitics sdc
         constrained exceptions goals

Setup at SS is +69.4 ps in the functional mode; hold is -13.9 ps at SS and
-8.3 ps at FF (the route stage's leftovers, with no repair stage run), and
in shift mode -98.1 ps from scan_en to the SE pins of the synchronizers'
first stages, with setup -179.8 ps at scan_out[2].

Own checks on the final netlists
--------------------------------

make flat-timing, clock-report, four-state-6_final, scan-shift-final-kfec
and flow/signoff_own/ir_sum.py ran on the final netlists of all three
levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup +8.5 ps at SS; hold -96.0 ps at SS, -90.6 ps at TT, -87.2 ps
       at FF, u_distribution/ing_data[10]_reg (clock 470.8 ps at SS) to
       u_slice0/ing_data_q[10]_reg (712.3 ps)
   * - flat timing, shift
     - hold -56.2 ps at SS; 15,916 registers behind clock gates without a
       clock in the script (OpenSTA and an ICG whose SE is held at 1)
   * - clock report
     - insertion 721.7 / 557.1 / 463.8 ps at SS / TT / FF, skew 218.6 /
       168.2 / 138.1 ps over 22,703 sinks; SLVT 1.6%, 3.0%, 1.6%;
       channels 10.07 to 10.12 um
   * - IR sum
     - VDD 12.20%, VSS 12.73% against 3% (the top's own drop)
   * - four-state, final netlists
     - pass
   * - scan shift, the top's final netlist
     - pass: 8 chains, 2,902 cycles

The flat hold misses lie at the slices' port registers, which their own
tree clocks late (up to 712 ps at SS), against the top's distribution
stage at the west end of the spine, which the top's tree clocks early
(471 ps). The partition views carry the partition's mean insertion, so the
top's own timing does not see them. Flat hold here differs from the
top's block-level figure by far more than a few picoseconds: the top
tree's own spread (521 to 659 ps at SS at the tree stage) and the slices'
65 ps both count.
