Twelfth pass: the clock buffers spread over the rails, and the closing run
===========================================================================

The eleventh pass left the slice's ECO revision 0.502% of VDD against
the partition's 0.5%, at the root clock buffer by the clock pin, after
three attempts. This pass made a fourth, in the slice's tree stage, and
then ran `make signoff` once from a clean clone of the head with it.

Fourth attempt at the slice's IR drop: a rail stretch for each strong clock buffer
----------------------------------------------------------------------------------

Cause, from the ninth pass's sign-off of the slice's ECO revision (its
ir/VDD.tcl and VDD.voltage.csv):

- The drop map peaks on the VDD rail at y 1.62 um between the M5 straps
  at x 97.7 and 103.1 um: 3.52 mV at clkbuf_0_clk_regs, falling to 1.9 mV
  by the strap. The second peak is 3.41 mV at x 128 um, y 4.86 um
  (clkbuf_leaf_11_clk_regs and max_length4330).
- Within 3 um of the root stood clkbuf_0_clk_regs (27.3 uW in sign-off's
  workload), the tree builder's delay chain delaybuf_7 to delaybuf_11 and
  clkbuf_regs_0_clk (about 18.2 uW each), all BUFx24: 137 uW on two rail
  stretches. A gated tree's buffers draw about 0.16 uW each in that
  workload, a free-running one 18 to 44 uW.
- The rails are 18 nm M1 and M2 (1.268 and 0.832 ohm a square in
  sign-off, about 28 ohm/um together), fed only at the M5 straps every
  5.4 um, so the drop grows with the current on one stretch and with its
  distance to the straps.

Fix (commit bbf11f7, flow/cts_spread.tcl, called from flow/cts.tcl for
kfec_slice only): after the tree, its leaf split, branch and leaf balance,
every BUFx16f and BUFx24 on a clock net that shares a VDD or VSS rail
stretch (the rail between two neighbouring M5 straps of its net) with
another is moved to the nearest free stretch, two rows at a time in its
column or one or two strap pitches sideways (at most twelve rows), clear
of macros and fixed cells; all of them are then FIRM, so that the later
legalisations place the other cells around them. The frame manager
(0.35%) and the top (1.83% against 2.5%) keep their trees as built.

A trial of the tree stage on the release's placement (a scratch clone,
the same placement as the closing run's) and the closing run's own tree
stage gave the same lines:

.. code-block:: text

   [INFO FLW-0132] clock buffers on the rails: 124 stretches shared by strong clock buffers,
   103 buffers moved (furthest 12.42 um), 3 without a free stretch nearby,
   6 stretches shared after legalising

   tree stage, SS on placement estimates   release (f787c06)   this pass
   setup / hold at FF                      +78.3 / +8.8 ps     +77.5 / +10.3 ps
   registers after the pin                 206.6 to 320.8 ps   210.0 to 320.9 ps

Result in the closing run's sign-off of the slice: drop/VDD 0.30414%
(2.13 mV, still at clkbuf_0_clk_regs) and drop/VSS 0.29771%, against
0.484% and 0.382% in the ninth pass. The slice's ECO round at 943 ps
touched no cell, so its revision draws the same rails at a 4% higher
clock rate (see the table below).

A weakness seen in the same build: after the route, the slice's
registers span 219.5 to 376.6 ps at SS on its own extraction (ninth
pass: 208.4 to 322.1 ps). The latest are the registers of
g_set[1]'s r2_clk branch: the net net4307, from wire4307 (BUFx12f, x 95
um, y 2 um in the bottom rows) to four buffers up to 28 um above it, was
routed with 119.5 um of M5 against 53.4 um in the release (wire 31.0 fF
against 17.5 fF), and the slew at wire4306/A rose from 62.6 to 180.2 ps
at SS, 78 ps from wire4307 to wire4306 against 38 ps. The net's pins
moved by under 1 um; whether the buffers moved into the bottom rows
pushed the router off its earlier M5 tracks, or the route took another
solution for other reasons, was not established. Sign-off's clock slew
(at the registers' clock pins) still passes at 29.4 ps at TT, but the
slice's internal spread grows by about 40 ps, which the flat clock
report reads.

The closing run
---------------

`make -k -j3 signoff SIGNOFF_RUN_JOBS="4 --record"` ran once from a clean
clone of commit bbf11f7 beside the working copy, with HOME empty and its
build folder linked under /var/cache, from 21:38 (the clock of this
machine); seven threads a backend stage, four an ECO round and a
sign-off run. Nothing of an earlier build folder was read. Sign-off's
lock check ran and passed in every run (the ninth pass's clone stood
elsewhere, and the check was not applicable there).

One commit went into the clone while it ran, read by no build stage:
9f77ad5, which took the slice's ECO IR row and the top ECO's levels row
out of signoff/pending once the slice's base run had read 0.30% (the
rows would have failed as stale in the ECO runs of step 2). The flow
scripts were not changed during the run.

Times from the databases and logs: synthesis to the slice's tree 21:38
to 21:43, the slice's route to 22:24 (8,606, 1,452, 1,140, 17 and 0
markers), its two repair runs to 23:33; the frame manager's final
database at 22:32; the top's tree at 23:40, its route at 00:06, its three
repair runs to 00:54. Sign-off runs: frame manager 22:32 to 22:47, slice
23:35 to 23:46, the partitions' ECO revisions to 01:07 and 01:13, the
top's base 00:55 to 01:55, the top's ECO revision 02:01 to 03:07.

Verdicts, each with --record:

.. code-block:: text

   SIGNOFF PASS kfec_fmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_slice_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec_fmgr_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kfec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kfec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FROZEN CHECK PASS kfec

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slice
     - Frame manager
     - Top
   * - Setup at SS, 980 ps
     - +56.9 ps (ninth pass +44.4)
     - +10.4 ps
     - +38.0 ps (eleventh pass +9.9), m_axis_tready into u_fmgr
   * - Hold at FF, 980 ps
     - +5.3 ps (+10.3)
     - +10.3 ps
     - +5.8 ps (+8.6)
   * - Setup at SS, ECO revision at 943 ps
     - +19.9 ps
     - +3.6 ps
     - +17.2 ps, s_axis_tdata[55] into u_ingress
   * - Clock slew at TT (registers' clock pins)
     - 29.4 ps
     - 43.1 ps
     - 45.1 ps
   * - Port registers against the mean, SS
     - 25.9 ps
     - 11.4 ps
     - 32.7 ps
   * - IR drop VDD / VSS, 980 ps
     - 0.304% / 0.298% (0.484% / 0.382%)
     - 0.344% / 0.347%
     - 1.829% / 1.443%
   * - IR drop VDD / VSS, 943 ps
     - 0.316% / 0.309% (0.502% / 0.397%)
     - 0.358% / 0.360%
     - 1.863% / 1.471%
   * - Cells (stage summary of the final database)
     - 27,956
     - 27,529
     - 12,996

The slice's cell count rose by 320 against the ninth pass (27,636). The
top's DRC ran on 245 of its 1,225 windows, as before.

ECO rounds at 943 ps: the slice and the top needed no change (slice +19.8
ps, top +16.1 ps at SS on the flow's extraction after the round, 0 cells
touched); the frame manager took 19 RVT-to-LVT swaps, as in the ninth
pass.

Own checks (make signoff, steps 3 and 4):

.. code-block:: text

   FLAT TIMING FAIL func ff: hold -2.2 ps      (s_axis_tuser[1] to u_ingress/pin_user[1]_reg)
   FLAT TIMING PASS func ss (setup +10.4, hold +27.5), func tt (+157.3, +13.0)
   FLAT TIMING PASS shift ss, tt, ff (hold +31.7, +16.9, +4.9)
   CLOCK FAIL ss: insertion 707.2 ps over 595, skew 173.4 ps over 100
   CLOCK FAIL tt: skew 152.5 ps over 100
   CLOCK FAIL ff: skew 143.0 ps over 100
   IR SUM PASS   VDD: top 1.83 % + kfec_fmgr 0.34 % = 2.17 %; VSS: 1.44 % + 0.35 % = 1.79 %
   SCAN SHIFT PASS: kfec 8 chains 2,902 cycles; kfec_fmgr 765; kfec_slice 504 (the fault run fails 1 of 8 chains, as it must)
   FOUR-STATE PASS (RTL, synthesis and final netlists; the fault run is caught at s_axis_tready)
   LAYOUT FIGURES PASS

   ECO revision (step 4): FLAT TIMING FAIL func ff: hold -2.2 ps (the same path); func setup +3.6 ps at SS;
   shift passes; CLOCK FAIL as the base (tree frozen); IR SUM PASS (2.22% VDD, 1.83% VSS);
   SCAN SHIFT PASS at all three levels; FOUR-STATE PASS

`make signoff` ends with "step 3 failed" and "step 4 failed", on the flat
timing and clock report targets only.

The flat hold miss: the input's budget counts from the mean clock
arrival of all registers (394.1 ps at FF), while the port register
u_ingress/pin_user[1]_reg is clocked at 464.3 ps; the path takes 80.0
ps through a hold cell and two buffers. The eleventh pass read +6.8 ps
here. The mean moved with the slice's later r2_clk branch (first
section). (Corrected in the Thirteenth pass record: a later branch
moves the flat mean later, which helps this hold; the miss comes from
the top's registers being clocked later than the block's mean.) The clock report's latest sink is now in that branch
(u_slice0/g_set[1].u_set/r2_data[1]_reg, 707.2 ps at SS), against
663.4 ps at a top register in the eleventh pass.

What the run decided
--------------------

- The slice's IR drop is closed at both revisions with margin (0.316% of
  VDD at 943 ps); its pending row and the top ECO's levels row are gone.
- Every level signs off in both revisions from one clean `make signoff`
  of one commit, the lock included (the top's ECO revision with 30
  checks, its levels check reading both partitions' ECO revisions).
- Flat timing fails by 2.2 ps of hold at FF on one input of the top,
  and the clock report fails as before, by more: both rows stand in
  signoff/pending. The cause of both is the clock tree: the slice's
  late r2_clk branch on a net that the router took the long way, and the
  tree structure named in the clock-report row.
