Runs
====

Each row is one run of the flow from a clean build folder, at the commit
named. Setup slack is at the SS corner in the functional mode, hold slack
the worst of SS and FF in both modes, both with ideal clocks and
parasitics estimated from placement. Routing columns stay empty until a
level has been routed. Area is standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first placement
     - before 2f2bd91
     - kfec_slice
     - placement
     - -141.5
     - -4,358.8
     - -7.5
     -
     -
     - 3,272 after scan
   * - first placement
     - before 2f2bd91
     - kfec
     - placement
     - -52.9
     -
     -
     -
     -
     - 1,213 after synthesis
   * - stream gates
     - 24e8205 (private copy)
     - kfec
     - placement
     - +90.6
     - 0
     - passes
     -
     -
     -
   * - trial netlist
     - 9c7f521
     - kfec_slice
     - placement
     - +118.2
     - 0
     - -1.3
     -
     -
     - 3,272 after scan, 54.3% placed
   * - trial netlist
     - 9c7f521
     - kfec_fmgr
     - placement
     - +75.6
     - 0
     - +0.8
     -
     -
     - 4,018 after scan, 55.5% placed
   * - trial netlist
     - 9c7f521
     - kfec
     - placement
     - +128.6
     - 0
     - +8.7
     -
     -
     - 1,214 after synthesis

   * - scan stitched
     - 75a6c91
     - kfec_slice / kfec_fmgr / kfec
     - placement
     - +113.4 / +35.5 / +117.6
     - 0
     - passes at SS
     -
     -
     -
   * - first route
     - 92445d0 (partitions)
     - kfec_slice
     - route, then repair stage
     - +8.0 after routing, -232.1 after repair
     - -1,011.9 after repair
     - +6.7
     - 65 first, 0 after the input hold budget
     - 75 after routing, 4 after repair
     - 3,903 (sign-off cell area), 61.6% of the free core
   * - first route
     - 93ccca2 (partitions)
     - kfec_fmgr
     - route, then repair stage
     - -30.4 after routing, +3.3 at sign-off
     - 0 at sign-off
     - +3.0
     - 0
     - 0
     - 4,440 (sign-off cell area), 59.1% of the free core
   * - second repair stage
     - 34d3b7d
     - kfec_slice
     - repair stage, final, sign-off
     - +8.4
     - 0
     - +9.0
     - 0
     - 5
     - 3,855 (sign-off cell area)
   * - second repair stage
     - 34d3b7d
     - kfec_fmgr
     - repair stage (full reroute after DRT-1231), final, sign-off
     - +0.4
     - 0
     - -4.0 (one spine output against its 50 ps budget)
     - 0
     - 0
     - 4,475 (sign-off cell area)
   * - top route
     - this record's commit
     - kfec
     - route (4 detailed passes), final, sign-off
     - +48.3 after routing
     - 0 after routing
     - -14.3 at SS, -9.6 at FF after routing
     - 0
     - 6,350 router markers, 5,618 of 5,621 in spine_east
     -
   * - third pass
     - 81b59f6
     - kfec_fmgr
     - synthesis to sign-off (ports in the spine window)
     - +6.5
     - 0
     - +7.0 at FF
     - 0
     - 0 router markers, 0 DRC
     - 4,450 (sign-off cell area)
   * - third pass
     - 81b59f6
     - kfec
     - synthesis to sign-off (grid, east region, taps)
     - +52.9 (shift -506.9)
     - 0 (func)
     - +5.1 at FF (shift -23.1 at SS)
     - 0
     - 0 router markers; 12 DRC, all the slice's own
     - 2,082 (sign-off cell area)
   * - third pass, repair stage again
     - cf367e1
     - kfec
     - repair stage (scan exits), final, sign-off
     - +53.0 (shift -243.1)
     - 0 (func)
     - +5.1 at FF (shift +5.1)
     - 0
     - 0 router markers; 12 DRC, all the slice's own
     - 2,091 (sign-off cell area)

   * - fourth pass
     - 83315d4 (repair stage 5787835)
     - kfec_fmgr
     - final, sign-off (dccb1da)
     - +20.5 (shift +281.7)
     - 0
     - +8.0 at FF (shift +8.0)
     - 0
     - 2 router markers, 1 short; 2 DRC
     - 4,342 (sign-off cell area)
   * - fourth pass, first route
     - 83315d4
     - kfec_slice
     - detailed route, stopped after 12 passes
     - +71.6 (tree stage, estimates)
     - 0
     - +10.3 at FF (tree stage)
     - 0
     - 1,297 router markers after pass 11, under the middle macros
     -
   * - fourth pass, second route
     - 5787835
     - kfec_slice
     - detailed route, 3,666 markers after pass 2
     - +71.4 (tree stage, estimates)
     - 0
     - +10.3 at FF (tree stage)
     - 0
     - 3,666 router markers after pass 2, under the middle macros
     -
   * - dry-run ECO at 943 ps
     - 00497e8 (third pass databases)
     - all
     - one ECO round each
     - slice +7.9, frame manager +6.2, top +30.2 at 943 ps
     - 0
     - unchanged
     - 0
     - slice 2 router markers, frame manager 0
     - 20, 1 and 0 cells touched
   * - fifth pass, strip trial
     - 2f901f0 (fourth pass's tree database)
     - kfec_slice
     - detailed route, seven passes
     - 
     - 
     - 
     - 0
     - 0 router markers after pass 7
     - 
   * - fifth pass
     - 2f901f0 to 91a02d7
     - kfec_slice
     - sign-off (SIGNOFF OPEN, 5cb3ea0)
     - +31.2 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 3,822 (sign-off cell area)
   * - fifth pass
     - 5c1976f to 91a02d7
     - kfec_fmgr
     - sign-off (SIGNOFF PASS, 5cb3ea0)
     - +6.0 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 4,415 (sign-off cell area)
   * - fifth pass
     - 2f901f0 to 91a02d7
     - kfec
     - repair stage, two runs; sign-off
     - +104.6 (flow's extraction, repair stage)
     - 0
     - +3.0 at FF (flow's extraction, repair stage)
     - 0
     - 0 router markers after the repair stage
     - 
   * - sixth pass
     - 4b58425 to 60c014e
     - kfec_fmgr
     - repair stage with the slew pass; sign-off (SIGNOFF PASS, 4b58425); ECO round 1 and its sign-off (SIGNOFF PASS, 90f5907)
     - +6.0 (sign-off); +6.9 at 943 ps (ECO sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 4,415 (sign-off cell area)
   * - sixth pass
     - 4b58425 to 60c014e
     - kfec_slice
     - tree, route, three repair-stage runs; sign-off (SIGNOFF FAIL, 09acad0)
     - -28.1 (sign-off)
     - -38.3 (flow's extraction, repair stage)
     - -27.3 at FF (sign-off)
     - 28 after the repair's full global route
     - 1 router marker, 0 DRC
     - 3,879 (sign-off cell area)
   * - sixth pass
     - 7df29ce to 60c014e
     - kfec
     - tree, taps, route; repair stage stopped (DRT-1231, then 184 markers)
     - +77.5 (flow's extraction, route stage)
     - 0
     - -7.6 at FF (flow's extraction, route stage)
     - 
     - 108 router markers after five passes
     - 
   * - seventh pass
     - 8a91d43 to 7516c3c
     - kfec_fmgr
     - repair stage (twice); sign-off (SIGNOFF PASS, 7516c3c); ECO round 1 and its sign-off (SIGNOFF PASS, 84f7502)
     - +6.0 (sign-off); +7.1 at 943 ps (ECO sign-off)
     - 0
     - +9.1 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 4,415 (sign-off cell area)
   * - seventh pass
     - 84f7502 to 045e7d2
     - kfec_slice
     - tree (leaf split and balance), route, repair stage twice; sign-off of the first repair (SIGNOFF FAIL, 34f62e3) and of the second (SIGNOFF PASS, 045e7d2); ECO round and sign-off (SIGNOFF FAIL on IR, 045e7d2)
     - +44.2 (sign-off); +7.2 at 943 ps
     - 0
     - +9.1 at FF (sign-off)
     - 0 after the repair's full global route
     - 0 router markers, 0 DRC
     - 3,902 (sign-off cell area)
   * - seventh pass
     - 84f7502 to f24a8a9
     - kfec
     - tree, taps, route, repair stage three times; sign-off of the second run (SIGNOFF OPEN, f24a8a9: one hold endpoint, one slew pin) and of the third (SIGNOFF OPEN, 9fbbf45: one slew pin); ECO rounds (no change) and sign-off (SIGNOFF OPEN, 5afec39, on the second run's base)
     - +49.3 (sign-off, third run)
     - 0
     - +5.7 at FF (sign-off, third run)
     - 
     - 0 router markers after the repair stage
     - 
   * - eighth pass
     - d9dbf04 to 827c32e
     - kfec_fmgr
     - repair stage (twice); sign-off (SIGNOFF PASS, c886341); ECO round 1 and its sign-off (SIGNOFF PASS, 827c32e)
     - +6.0 (sign-off); +7.7 at 943 ps (ECO sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 4,415 (sign-off cell area)
   * - eighth pass, first rebuild
     - d9dbf04
     - kfec_slice
     - floorplan (row-end pairs), placement, tree, route; the repair stage stopped on RSZ-0060 (1,484 hold cells): registers clocked 222.5 to 423.4 ps after routing
     - -10.0 (route stage extraction)
     - -15.2
     - -91.0 at FF (route stage extraction)
     - 0
     - 0 router markers
     -
   * - eighth pass
     - a7ee943 to 0c87af7
     - kfec_slice
     - tree (nets above split leaves buffered again), route (stopped once after an hour of global route; bounded, 89 minutes), repair stage twice; sign-off (SIGNOFF FAIL on clock slew, 827c32e); ECO round (no change) and sign-off (SIGNOFF OPEN on the base's clock slew, 0c87af7)
     - +51.7 (sign-off); +14.7 at 943 ps (round)
     - 0
     - +8.7 at FF (sign-off)
     - 123 after the repair's global route, bounded at 10 iterations
     - 0 router markers after the repair stage, 0 DRC
     - 3,970 (sign-off cell area)
   * - ninth pass, clean build
     - f787c06 (clean clone; sign-off runs at 1171603, 90bfccd)
     - kfec_fmgr
     - every stage from synthesis; sign-off (SIGNOFF PASS); ECO round 1 (19 swaps) and its sign-off (SIGNOFF PASS)
     - +10.4 (sign-off); +3.6 at 943 ps (ECO sign-off)
     - 0
     - +10.3 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 4,415 (sign-off cell area)
   * - ninth pass, clean build
     - f787c06 (clean clone; sign-off runs at 1171603 to 8670222)
     - kfec_slice
     - every stage from synthesis (16 leaf buffers moved to their registers, route stage 25 minutes); sign-off (SIGNOFF FAIL on its stale clock slew row, then SIGNOFF PASS); ECO round (no change) and its sign-off (SIGNOFF FAIL on IR, then OPEN with its row)
     - +44.4 (sign-off); +29.6 at 943 ps (ECO sign-off)
     - 0
     - +10.3 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 3,931 (sign-off cell area)
   * - ninth pass, clean build
     - f787c06 (clean clone; sign-off at 8670222)
     - kfec
     - every stage from synthesis; the second repair run's shift-mode pass padded m_axis_tready into the frame manager; sign-off (SIGNOFF FAIL: setup -12.1 ps, stale slew row; stopped in its mutants check); ECO round and sign-off (SIGNOFF OPEN on the slice's ECO level, b786d26)
     - -12.1 (sign-off); +19.0 at 943 ps (ECO sign-off)
     - -12.1
     - +1.7 at FF (ECO sign-off)
     - 0
     - 0 router markers
     -
   * - ninth pass, release top
     - 7a6427a (second and third repair runs, final stage, stream; sign-off runs at 7a6427a and fc9ee03)
     - kfec
     - second and third repair runs with the changed shift-mode pass on the clean build's first repair database, final stage and stream by hand; sign-off; ECO round (1 swap), frozen check and ECO sign-off
     - +23.1 (sign-off)
     - 0
     - +2.8 at FF (sign-off)
     - 0
     - 0 router markers
     -
   * - tenth pass, trials
     - d1d851c to 83ad24d
     - kfec_slice, kfec
     - slice rebuilt to its route (strap pair by the clock pin, stopped); top repair run with the tap trim on the release top's first repair database; top stopped in placement (disk full)
     - +30.8 (top trial repair run, flow extraction)
     - 0
     - -78.5 at FF (slice route); +5.4 at FF (top trial)
     - 0
     -
     -
   * - eleventh pass, top with the tap trim
     - 83ad24d (sign-off runs at the same flow)
     - kfec
     - top from its floorplan on the release partitions: tree, taps, route, three repair runs with the tap trim, final, stream; sign-off; ECO round (2 cells), ECO sign-off; flat timing and clock report
     - +9.9 (sign-off)
     - 0
     - +8.6 at FF (sign-off)
     - 0
     - 0 router markers
     - 2,127 (sign-off)
   * - eleventh pass, trials
     - uncommitted scripts on 83ad24d
     - kfec_slice
     - ECO round moving cells off the crowded rail (routed, setup -788.8 at SS); slice tree stage with padding on large clock buffers (stopped, DPL-0036)
     - -788.8 (ECO trial, flow extraction)
     -
     -
     -
     -
     -
   * - twelfth pass, closing run (make signoff from a clean clone)
     - bbf11f7 (9f77ad5 for signoff/pending only)
     - kfec_slice, kfec_fmgr, kfec
     - every level from synthesis: tree (the slice's strong clock buffers spread over the rails), route, repair runs, final, stream, views; sign-off of every level and ECO revision; ECO rounds; own checks
     - slice +56.9, frame manager +10.4, top +38.0 (sign-off)
     - 0
     - slice +5.3, frame manager +10.3, top +5.8 at FF (sign-off)
     - 0
     - sign-off routing passes at every level
     - 2,127 (top, sign-off)
   * - thirteenth pass, input hold budget (reverted)
     - 019ca6d (reverted by f258970), closing run's databases copied in
     - kfec
     - route stage to GDS with the clk inputs' hold budget moved 27 ps earlier in the repairs; no sign-off run; flat timing on the flow's extraction
     - -86.0 (top, third repair run, flow extraction); flat -43.8 at SS
     -
     - +5.9 at FF (flow)
     -
     -
     -
   * - fourteenth pass, CONFIG carried with each frame (stopped at landing)
     - 65a6d50 for the partitions, 15a8c11 for the top, 419fa92 for sign-off
     - kfec_slice, kfec_fmgr, kfec
     - every level from synthesis; slice and frame manager to sign-off (SIGNOFF PASS each); top to its tree, route running at landing
     - slice +56.9, frame manager +6.0 (sign-off); top +12.7 after its tree (flow)
     - 0
     - slice +5.3, frame manager +10.2 at FF (sign-off); top +10.5 (flow)
     - 0
     -
     -
   * - fifteenth pass, the top at 15a8c11 and every level signed off again
     - RTL of 15a8c11, flow of 003b69e (partitions from the fourteenth pass)
     - kfec_slice, kfec_fmgr, kfec
     - top from its route stage to GDS; ECO revision of every level; sign-off of every level in both revisions; own checks
     - slice +56.9, frame manager +6.0, top +45.1 (sign-off); ECO +19.9, +7.7, +26.6
     - 0
     - slice +5.3, frame manager +10.2, top +6.6 at FF (sign-off); flat +5.3
     - 0
     - 0
     -

Records
-------

* First synthesis and the choice of TERMS
* First placement of each level
* First pass of the testbench on the whole RTL
* Legalization of the top after the 2:1 outline
* Scan chains at every level
* First route of every level
* Top route and the partitions' second repair stage
* Third pass: the frame manager's ports, the top's grid and taps
* Timing ECO dry run at 943 ps
* Fourth pass: the clock structure, the partitions' grids and pins, scan order
* Fifth pass: the slice's pin strip and the rebuilt levels
* Sixth pass: the partitions' views, the clock across the hierarchy, slew on routed wires
* Seventh pass: leaves, slew buffers half way, and the rebuilt slice
* Eighth pass: the slice's row-end straps, flat timing with whole wires, and hold at the partitions' pins
* Ninth pass: the closing run from a clean clone
* Tenth pass: the clock taps on extracted wires
* Eleventh pass: the top built with the tap trim
* Twelfth pass: the clock buffers spread over the rails, and the closing run
* Thirteenth pass: the top's input hold budget against the flat mean (failed attempt)
* Fourteenth pass: CONFIG carried with each frame, and a new run of every level
* Fifteenth pass: the top rebuilt at the RTL of 15a8c11, and every level signed off again
* Timing ECO rounds at 943 ps (the round table)
* Project status before the fifth pass (the README's earlier account)
