Ninth pass: the closing run from a clean clone
==============================================

The eighth pass had committed its fixes (the slice's leaf buffers moved
to their registers, the slew pass on nets that a partition drives, the
partitions' clock derate in the top's hold repairs) without running them
to the end. This pass ran `make -k -j3 signoff SIGNOFF_RUN_JOBS="4
--record"` once from a clean clone of commit f787c06 in a build folder
of its own (/var/cache on this machine, HOME empty), at 00:53 on the
pass's day. Nothing of the earlier build folders was read. Threads:
seven a backend stage (BACKEND_THREADS), four an ECO round, four a
sign-off run.

The flow scripts that build the databases were not changed during the
run. Three commits went into the clone while it ran, none of them read
by a build stage: two to signoff/pending (the sign-off's list of open
items, read only by `signoff run`) and one to the make files of the
sign-off steps (flow/signoff.mk and eco/eco.mk, whose rules build no
database). Each is named where it was taken in.

What the first make run showed about `make signoff`
---------------------------------------------------

- The own checks started at once, beside synthesis: make chose their
  netlists when it read its files, before any level was built, so flat
  timing ran on placement estimates and failed ("no clock tree",
  insertion 22,500.8 ps), the IR sum found no sign-off reports, and the
  ECO revision's four-state and scan shift runs found no netlists. The
  order-only prerequisites that were to hold them back applied to their
  parent target only.
- A partition whose sign-off run failed kept the top's run from
  starting (order-only prerequisites fail with their target under -k).
- Fix (commit 90bfccd): `make signoff` now runs four steps, each a make
  of its own, so that each step reads what the step before built, and a
  failed run no longer stops the next step: (1) the partitions' base runs
  beside the top's build and the partitions' ECO rounds; (2) the top's
  base run beside the top's ECO round, the partitions' ECO runs, their
  frozen checks and the scan shift of the final netlists; (3) the base's
  own checks beside the top's ECO run; (4) the ECO revision's own
  checks. It fails at the end if any step failed. The first make run
  went on building under the old rules; steps 2 to 4 were then run as
  `make -k -j3 signoff-stepN` in the same clone.

Frame manager
-------------

- Built from synthesis to its views in the first make run. Repair stage
  on its own extraction: setup +10.4 ps at SS, hold +10.3 ps at FF,
  registers 204.7 to 234.1 ps after the pin (spread 29.5 ps).
- `signoff run signoff/kfec_fmgr.toml --out build/signoff/kfec_fmgr -j 4
  --record` (make, commit f787c06): SIGNOFF PASS, 26 passed; setup
  +10.4 ps at SS, hold +10.3 ps at FF, IR drop 0.35%, clock slew 43.1 ps.
- ECO round at 943 ps: 11 endpoints failing before (-26.6 ps at
  u_solver/table_value[46]), 19 RVT-to-LVT swaps (0.06% of 29,753
  instances), +3.6 ps after on its extraction, SLVT 4.2%.
- `signoff run signoff/kfec_fmgr_eco.toml --out build/signoff/eco/kfec_fmgr
  -j 4 --record` (make, commit f787c06): SIGNOFF PASS, 27 passed; setup
  +3.6 ps at SS.

Slice
-----

- Tree stage: 55 leaves split, 118 leaf buffers added, 16 moved to their
  registers; setup +78.3 ps, hold +8.8 ps at FF, registers 206.6 to
  320.8 ps on estimates (as the eighth pass's trial of this stage).
- Route stage: the detailed route went 9,943, 1,810, 1,407, 106, 17,
  14, 13, 13 and 0 markers, all in about 25 minutes (89 in the eighth
  pass). The markers of the late passes sat at x 84 to 85 um, y 4 to 6
  um on M5 and M6, where the clock roots leave the pin strip. On its
  extraction: setup +2.7 ps at SS (g_set[1] iss_coef[4] to r1_data[194],
  through a NOR2x1 of 168 ps), hold -4.8 ps at FF (tns -17.3 ps),
  registers 205.5 to 318.0 ps.
- Repair stage: first run setup +44.2 ps, hold +6.4 ps; second run setup
  +44.6 ps at SS, hold +10.3 ps at FF, registers 208.4 to 322.1 ps
  (spread 113.6 ps, mean 283.5 ps). 27,636 cells, SLVT 3.7%.
- `signoff run signoff/kfec_slice.toml` (make, commit f787c06): SIGNOFF
  FAIL, 25 passed; failed: clocks, only on its pending row ("nothing
  fails under the pending row kfec_slice:clocks:slew/*: remove the
  row"): no clock pin is over 60 ps at TT any more (worst 35.6 ps; 69.5
  ps in the eighth pass).
- The two clock slew rows were taken out of signoff/pending (commit
  1171603) and the run repeated by hand, `signoff run
  signoff/kfec_slice.toml --out build/signoff/kfec_slice -j 4 --record`:
  SIGNOFF PASS, 26 passed; setup +44.4 ps at SS, hold +10.3 ps at FF, IR
  drop 0.484% VDD and 0.382% VSS, both at the root clock buffer
  clkbuf_0_clk_regs (x 100.5 um, y 1.6 um), clock slew 35.6 ps, routing,
  DRC and LVS passing.
- ECO round at 943 ps: no endpoint failing (worst +29.8 ps at SS, hold
  +10.3 ps at FF), no change.
- `signoff run signoff/kfec_slice_eco.toml --out
  build/signoff/eco/kfec_slice -j 4 --record` (by hand, commit 90bfccd):
  SIGNOFF FAIL, 26 passed; failed: ir, 0.50214% of VDD (3.51 mV) at the
  same root clock buffer. The slice draws 65.22 mW at 943 ps against
  64.01 mW at 980 ps, and the drop at the root buffer, whose current is
  the clock's, follows the frequency (0.484% x 980/943 = 0.502%). The
  ECO may change neither the grid nor the clock tree, so the fix belongs
  to the base's grid script (a strap pair, or a wider rail feed, by the
  root buffer) and needs a slice rebuild. The row went into
  signoff/pending (commit 8670222) and the run was repeated by hand:
  SIGNOFF OPEN, 26 passed; open: ir.

Top, first build
----------------

- Tree stage: trunk and branches 25 buffers, the top's tree behind six
  like stages; target 644.4 ps at SS; the slice's registers 277.4 ps
  after its pin, the frame manager's 219.1 ps; every partition within
  -2.0 and +1.0 ps of the target on placement estimates.
- Tap stage: pads for FF at the slices' inputs, for both corners at the
  frame manager's.
- Route stage: hold repair at the raised partition uncertainty (19.1 ps
  at the slices, 17.2 ps at the frame manager) put 1 cell in; 6,871,
  963, 682, 159, 124, 120 markers in the stage's passes. On its
  extraction: setup +45.0 ps at SS, hold +3.2 ps at FF.
- Repair stage, first run: slew pass 608 nets (249 drivers resized, 359
  buffered), hold repair 15 cells; 8,432, 193, 111, 0 markers. On its
  extraction: setup +38.5 ps, hold -19.4 ps at FF (tns -402.4 ps).
- Second run: slew pass 102 nets, hold repair 307 endpoints with 295
  cells (RSZ-0064: not every endpoint within its margin); the shift-mode
  pass then found one net with a hold slack under 5 ps in shift mode,
  m_axis_tready into the frame manager's pin, and put an HB2xp67 (64 ps
  at SS) in front of it. On the extraction: setup -39.3 ps at SS at that
  pin, hold +5.4 ps at FF.
- Third run: setup repair resized two of the path's cells, hold repair 4
  cells; setup -14.9 ps at SS at the same pin, hold +5.4 ps at FF.
- `signoff run signoff/kfec.toml --out build/signoff/kfec -j 4 --record`
  (by hand, commit 8670222, since the first make run held the top's run
  back behind the slice's failed run): SIGNOFF FAIL; failed: slack,
  setup/func/SS -12.1 ps at m_axis_tready to u_fmgr/m_axis_tready (1 of
  8,741 endpoints), and electrical, only on its pending row (no data pin
  over the slew limit any more: the slew pass now buffers the nets that
  a partition drives). Every other check passed, IR drop, routing, LVS
  and the levels check among them.
- ECO round at 943 ps on this base: -33.4 ps at the same pin before; one
  LVT-to-SLVT swap and two sizings of the path's delay cells, +16.2 ps
  at SS after, hold +0.3 ps at FF, 3 of 21,464 instances touched, SLVT
  5.2%.
- `signoff run signoff/kfec_eco.toml --out build/signoff/eco/kfec -j 4
  --record` (by hand, commit b786d26): see the table at the end.

The shift-mode pass and the second build of the top
----------------------------------------------------

The shift-mode pass pads hold in shift mode, where the constraints
measure the input budgets from another register (signoff's
at_mean_arrival picks the register nearest the mean arrival in the mode
at hand), and did not look at the functional setup of the loads it
padded. It now reads the functional setup slack of every endpoint under
100 ps before it switches constraints, and gives each group of loads
the longest of HB2xp67, HB1xp67 and BUFx2 whose delay at SS plus 10 ps
(75, 55 and 35 ps) the group's setup slack covers, or no cell, which it
reports (FLW-0122) with the hold slack left (commit 7a6427a).

Tried first in a scratch folder on this build's first repair database,
running the second and third repair runs with the changed script: the
second run's pass reported "shift-mode hold at u_fmgr/m_axis_tready left
to sign-off: functional setup slack 23.4 ps leaves no room for a delay
cell"; setup +20.4 ps at SS, hold +1.7 ps at FF after it. The third run:
"left at 4.6 ps: functional setup slack 19.4 ps"; setup +20.4 ps at SS,
hold +1.7 ps at FF (3 hold endpoints, 2 cells, RSZ-0064). Both runs
routed to 0 markers.

Those two databases are the second build of the top: in a second folder
whose partitions are the first build's (linked, not rebuilt), the final
stage and the stream were run by hand from the repair runs' output with
the commands that make gives for them (`make -n`), the top signed off,
and its ECO round, stream and sign-off run the same way. The rest of
this record calls it the release top.

Release top
-----------

- Second and third repair runs as above (scratch folder, commit
  7a6427a's repair stage): setup +20.4 ps at SS, hold +1.7 ps at FF on
  the flow's extraction, 0 router markers; the final stage and stream in
  the second folder.
- `signoff run signoff/kfec.toml --out build/signoff/kfec -j 4 --record`
  (commit fc9ee03's pending rows were not yet in; commit 7a6427a): slack
  passed but for the pending row of the first build's setup miss
  ("nothing fails under the pending row kfec:slack:setup/func/SS"). The
  row went (commit fc9ee03), and this run was stopped and started again
  with `--out build/signoff/kfec_rerun`, so that the own checks that
  were reading its extraction kept their files; the folder was renamed
  to build/signoff/kfec after the run. Its verdict is in the table at the
  end. The first build's top run, which was still in its mutants check,
  was stopped with it by the same command.
- ECO round at 943 ps: +1.9 ps at SS before (m_axis_tready into the frame
  manager), one cell LVT to SLVT, +7.0 ps at SS and +0.3 ps at FF after
  on its extraction; 1 of 21,461 instances touched, SLVT 5.2%. `make
  check-frozen-kfec`: FROZEN CHECK PASS (5 macros in place, 114,300
  supply shapes unchanged, 8 chains in the same order). The partitions'
  frozen checks (`make check-frozen-kfec_slice check-frozen-kfec_fmgr` in
  the first folder): FROZEN CHECK PASS at both.

Project's own checks, base
--------------------------

Run in the second folder with `make -k -j3 four-state flat-timing
flat-timing-fault clock-report scan-shift-final` (the folder's sources
dated back so that make rebuilt nothing; it ran only the checks' own
commands), then `make ir-sum`:

- four-state: RTL, synthesis and final netlists of all three levels
  pass (FRAMES_RECOVERED 2, no unknown control output after reset); the
  fault run with queue_count's reset removed fails at s_axis_tready, as
  it must.
- scan shift on the final netlists: slice 8 chains in 504 cycles,
  frame manager 765, top 2,902, all passing; the fault run with one flop
  cut out fails one chain of eight, as it must.
- flat timing, final netlists of all three levels, every net read with
  its whole wire (extracted levels 3 of 3):

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS / TNS (ps)
       - Hold WNS (ps)
     * - func SS
       - -35.5 / -54.7 (3 endpoints)
       - +43.1
     * - func TT
       - +134.5
       - +20.9
     * - func FF
       - +216.5
       - +5.4
     * - shift SS
       - +910.7
       - +43.1
     * - shift TT
       - +2,171.2
       - +20.9
     * - shift FF
       - +2,857.2
       - +5.4

  The three setup misses all start at m_axis_tready: u_fmgr/u_egress/
  queue_count[1] (-35.5 ps), queue_count[0] (-15.2 ps) and the output
  gate's enable (-4.0 ps). Flat timing takes the input budget from the
  register nearest the mean arrival of all 22,693 registers, clocked at
  638.2 ps at SS; the top's sign-off takes it from the top's own
  registers, whose mean the flow's extraction put at 590.6 ps, while the
  frame manager's pin came at 460.0 ps and its registers about 205 to
  235 ps after it. The path carries three HB2xp67 cells (164 ps at SS)
  that the top's hold repair put in front of the frame manager's pin,
  and about 220 ps of the frame manager's own logic behind it. The flat hold
  miss of the eighth pass (-3.6 ps at FF) is gone: +5.4 ps.
- flat-timing-fault: the slice's extraction without the net of its
  input93 gives "FLAT TIMING FAIL func ff: 4 drivers without their whole
  wire", as it must.
- clock report: insertion 692.4 ps at SS at
  u_fmgr/u_maps/framing[886]_reg/CLK (573.5 ps at TT, 513.4 ps at FF),
  earliest 516.2 ps at u_ingress/event_status[1]_reg, skew 176.2 ps at
  SS (155.9, 145.5) over 22,693 sinks: CLOCK FAIL at every corner. The
  eighth pass read 733.7 ps and 179.4 ps. Layout figures: SLVT 3.7%
  (slice), 4.2% (frame manager), 5.2% (top); utilization 62.0% and 58.7%
  at the partitions' final stage; plain channels 10.07 to 10.12 um.

Project's own checks, ECO revision
----------------------------------

Run in the second folder with `make -k -j2 four-state-eco scan-shift-eco`
beside the ECO top's sign-off run, then `make -k -j3 flat-timing-eco
clock-report-eco` on its extraction and `make ir-sum-eco` after it:

- four-state on the ECO revision's final netlists: pass.
- scan shift on the ECO revision's final netlists: slice, frame manager
  and top pass (top 8 chains in 2,902 cycles).
- flat timing: func setup -48.4 ps at SS (tns -136.2 ps; five endpoints
  in the frame manager's egress, all from m_axis_tready, worst
  queue_count[1]), +119.2 ps at TT, +200.3 ps at FF; hold +43.1, +20.9
  and +5.4 ps; shift setup +910.7 ps at SS, hold +5.4 ps at FF.
- clock report: as the base (insertion 692.4 ps, skew 176.2 ps at SS;
  the tree is frozen).
- IR sum: VDD 1.86% + 0.50% (slice) = 2.37%, VSS 1.47% + 0.40% = 1.87%
  against 3%: IR SUM PASS.

Sign-off verdicts of the release
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Verdict
     - Run
   * - kfec_slice, base
     - SIGNOFF PASS, 26 checks; setup +44.4 ps, hold +10.3 ps
     - by hand in the first folder, --record, commit 1171603
   * - kfec_fmgr, base
     - SIGNOFF PASS, 26 checks; setup +10.4 ps, hold +10.3 ps
     - make, first folder, --record, commit f787c06
   * - kfec, base
     - SIGNOFF PASS, 28 checks; setup +23.1 ps, hold +2.8 ps at FF, shift setup +1,142.8 ps, IR 1.83% VDD and 1.44% VSS, DRC 0 on 245 windows
     - by hand in the second folder, --record, commit fc9ee03
   * - kfec_slice, ECO
     - SIGNOFF OPEN, 26 passed; open: ir (0.502% VDD)
     - by hand, --record, commit 8670222
   * - kfec_fmgr, ECO
     - SIGNOFF PASS, 27 checks; setup +3.6 ps
     - make, --record, commit f787c06
   * - kfec, ECO
     - SIGNOFF OPEN, 28 passed; open: levels (the slice's ECO revision); setup +9.7 ps, hold +1.5 ps, [frozen] 0 changes
     - by hand in the second folder, --record, commit fc9ee03
   * - kfec, ECO, first build
     - SIGNOFF OPEN, 28 passed; open: levels; setup +19.0 ps, hold +1.7 ps (superseded)
     - by hand in the first folder, --record, commit b786d26

Release bars
------------

`signoff run signoff/NAME.toml --release --out build/signoff/NAME_release
-j 3` (four runs side by side, commit fc9ee03's pending rows) on every
level with nothing open: kfec_slice base SIGNOFF PASS (27 passed),
kfec_fmgr base SIGNOFF PASS (27 passed), kfec_fmgr ECO SIGNOFF PASS (28
passed); the top's base with -j 4: SIGNOFF PASS (29 passed), after 84 minutes
beside the other three.

Clock across the hierarchy
--------------------------

Per stage at SS on the eighth pass's restarted top (its second repair
run's extraction, read in a session of one thread): the clk pin's first
trunk buffer put out the clock at 35.1 ps, the next stages followed at
72.9 ps (91 um north), 117.5 ps (on the spine at x 83.9 um), 168.8 ps (x
183.9 um) and about 212 ps at the branch point (x 258.1 um): about 42 ps
a stage of 100 um, of which the BUFx24's own delay is 25 to 30 ps and
the wire 10 to 19 ps. The frame manager's pin, at the east end, came at
418.9 ps, the slices' at 337.2 to 376.3 ps. In the release top the
frame manager's branch has eleven stages to its pin (two of them pads
of the route stage). A trunk of fewer, longer stages on the upper
metals, and a slice tree of fewer levels behind its clock gates, are
what the plan's budget needs; they were not tried in this pass.

Not run in this pass
--------------------

- The hand-off views of the release top's ECO revision and its base
  views (`make views-kfec`, `make eco-views-kfec`) and `make handoff`.
- The frame manager's and the slice's repair stages with the changed
  shift-mode pass (see the README for why the frame manager's would not
  change).
