Eleventh pass: the top built with the tap trim
===============================================

The tenth pass changed the top's clock steps and tried them on the release
databases only. In this pass the top was built from its floorplan with
the committed flow (commit 83ad24d; 3707e3b changed records only) on the
release partitions, signed off, and timed flat with the release
partitions. Two ways to take the slice's ECO revision under the IR limit
were tried and not carried on.

Top build
---------

The top was built from its floorplan in a clean folder with the release
slice and frame manager databases and views, seven threads for the tree,
routing and repair runs (as the release build). The tap trim in the
first repair run took three steps (two pads out of the frame manager's
branch, one stage in front of the top's own tree), the second found
nothing worth a step:

.. code-block:: text

   on the extracted wires of 5_route
     u_fmgr      +66.3 ps at SS,  +62.2 ps at FF from the top's mean
     u_slice0     +0.3 ps at SS,  +10.2 ps at FF from the top's mean
     u_slice3    +18.7 ps at SS,  +23.7 ps at FF from the top's mean
   after 3 steps: trim_remove_pad u_fmgr, trim_remove_pad u_fmgr, trim_add_top_stage
     u_fmgr       -2.5 ps at SS,  +20.5 ps at FF from the top's mean
     u_slice0    -20.4 ps at SS,   -2.3 ps at FF from the top's mean
     u_slice2    -26.4 ps at SS,   -7.6 ps at FF from the top's mean

The first repair run put in 3 hold cells (release build: 295) and 366
slew buffers. The final database reads +7.9 ps of setup at SS and +8.1
ps of hold at FF on the flow's own extraction.

Sign-off of the top (signoff 1.6d, four jobs, --record):

.. code-block:: text

   SIGNOFF PASS kfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/clk   0.036979 ns (at most 0.049), u_ingress/pin_data[2]_reg/CLK
   slew/func/TT            49.527 ps (at most 60), u_ingress/pin_user[4]_reg/CLK
   drop/VDD                1.8289 % (at most 2.5), 12.8 mV at u_slice2 (110.927, 54.161)

The same database with the release bars (signoff run --release, a
folder of its own): SIGNOFF PASS kfec: 29 passed.

.. list-table::
   :header-rows: 1

   * - Top, 980 ps
     - Release 1.0
     - Eleventh pass
   * - Setup at SS (sign-off)
     - +23.1 ps
     - +9.9 ps
   * - Hold at FF (sign-off)
     - +2.8 ps
     - +8.6 ps
   * - Hold cells of the first repair run
     - 295
     - 3
   * - Placed cells
     - 13,290
     - 12,989
   * - Flat func setup at SS
     - -35.5 ps (m_axis_tready)
     - +10.4 ps
   * - Flat func hold at SS, TT, FF
     - +43.1, +20.9, +5.4 ps
     - +35.6, +18.4, +6.8 ps
   * - Flat insertion, skew at SS
     - 692.4 ps, 176.2 ps
     - 663.4 ps, 166.3 ps

Setup at the top's own sign-off fell by 13 ps. Its worst path is now the
ingress input s_axis_tdata[38] into u_ingress/pin_data[38]_reg, whose
budget counts from the register at the mean clock arrival and which
carries five hold cells (423 ps at SS) for that input's hold
budget: two from the tree stage and three from the first repair run. At
943 ps the ECO round read -14.3 ps on it before its changes. Flat timing now passes in every mode and corner, at 980 ps and at
943 ps, because the frame manager's registers stand within 3.4 ps of
the top's mean at SS instead of 88 ps after it, and the hold cells on
m_axis_tready are gone. Scan shift through the top's eight chains and
the four-state run pass on the final netlists (make scan-shift-final,
four-state, by hand in the build folder), and so does the IR sum
(2.31% VDD, 1.83% VSS).

The ECO round at 943 ps changed two cells (one swap to SLVT, one
resize) and read +7.9 ps at SS after its route. Its sign-off
(--record) read SIGNOFF OPEN kfec_eco (28 passed; open: levels), setup
+9.9 ps at SS and hold +8.6 ps at FF, the frozen items unchanged, IR
1.86% of VDD. The levels check fails only on the slice's ECO revision,
which is the release's and still misses IR.

The clock report still fails: insertion 663.4 ps at SS at a top
register (u_ingress/each_slot[1].control[17]_reg), skew 166.3 ps at SS,
124.9 ps at TT and 111.5 ps at FF. The earliest sink is
u_slice2/u_drain/s2_matrix[55]_reg (497.1 ps), a register that the
release slice's tree left on an upper net and that the head's flow
moves to a leaf.

Slice ECO revision: cells moved off the crowded rail
----------------------------------------------------

The requirements let the ECO move cells, but freeze the grid and the
clock tree. A step in the ECO round (not committed) summed the clock
power of the free-running part of the tree (clock gates' branches left
out, data activity at zero, SS) on each stretch of cell rail between two
M5 straps, and moved every other cell (registers excepted) off the
stretches at 60 uW or more and their neighbouring rails. It found the
two stretches that the base's sign-off drop map reads highest (VDD at y
1.62 um, 3.51 mV; VDD at y 4.86 um, 3.41 mV) and one VSS stretch, with
39 cells on them.

The rows around the slice's clock root are 97% full (6.3 um of filler
and decap in a 30 x 8 um window), so the nearest free sites lay 2.5 to
85 um away. After the detailed route the round read -788.8 ps of setup
at SS on a path through one of the moved buffers (u_drain/place3344,
moved 82.5 um), and the moved cells carried about 4% of the current on
the hot stretch, too little to matter. The step was dropped.

Slice: large clock buffers a strap pitch apart
----------------------------------------------

The base fix was tried in a slice rebuild from its placement (four
threads): every clock buffer of drive 16 and up got placement padding of
35 sites on each side during one legalization after the tree, so that
two in a row would stand 5.4 um apart. The legalizer could not place 11
cells (DPL-0036; six after rip-up) and the tree stage stopped. Padding
every large clock buffer is too coarse for the slice's density; only the
root's seven buffers need spreading. Not carried on.

Not run
-------

The slice's ECO revision is the release's, so its IR miss (0.502% of VDD)
stands, and with it the top ECO revision's levels check. The clock
structure (insertion and skew) was not changed in this pass.
