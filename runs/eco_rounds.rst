Timing ECO rounds at 943 ps
===========================

One table for every round of the timing ECO (eco/round.tcl, `make
eco-<level>`), run on the base's final database of each level at 943 ps
with the constraints of eco/constraints. Setup and hold are the round's
own figures on the flow's extraction of its input ("before") and of its
routed result ("after"), at SS and FF; the instances touched count every
cell added, swapped, resized, moved or removed against 5% of the level's
instances (the slice counts once, as its master); SLVT is the share of
standard cells after the round, against 28%. Sign-off's verdict of the
ECO revision is in the last column where it was run.

.. list-table::
   :header-rows: 1

   * - Round
     - Level and base
     - Changes and why
     - Setup WNS / TNS at SS, before and after (ps)
     - Hold at SS / FF after (ps)
     - Touched (limit)
     - SLVT after
     - Sign-off of the ECO revision
   * - dry run (run record Timing ECO dry run at 943 ps)
     - all three, third-pass bases
     - see that record
     - see that record
     - see that record
     - see that record
     - see that record
     - not run
   * - fifth pass, stopped
     - kfec_fmgr and kfec_slice, fifth-pass bases
     - frame manager 23 RVT to LVT swaps, slice 5, on the paths below
     - frame manager -31.0 / -191.9 to +6.2 / 0 before routing; slice -5.8 / -6.7 to +22.7 / 0 before routing
     - not routed: the detailed route began at about 400,000 markers
     - 23 (1,487); 5 (1,474)
     - 4.2%; 2.8%
     - not run
   * - 1 (sixth pass)
     - kfec_fmgr, base of commit 4b58425 (signed off, SIGNOFF PASS)
     - 23 cells RVT to LVT on the paths from u_solver/solve_set_reg to u_solver/table_value (worst -31.0 ps at u_solver/table_value[35]_reg/D), the cells weighted by their delay on the failing paths
     - -31.0 / -191.9 to +6.9 / 0
     - +39.2 / +5.3
     - 23 of 29,747 (1,487)
     - 4.2% (1,146 of 27,523 cells)
     - SIGNOFF PASS (signoff/kfec_fmgr_eco.toml, --record, 28 checks; setup +6.9 ps at SS, hold +5.3 ps at FF)
   * - 1 (seventh pass)
     - kfec_fmgr, base rebuilt from its repair stage at commit 8a91d43 (SIGNOFF PASS)
     - the same 23 cells RVT to LVT on the solver's table paths (worst -31.0 ps at u_solver/table_value[35]_reg/D)
     - -31.0 / -191.9 to +7.1 / 0
     - +39.2 / +10.2
     - 23 of 29,751 (1,487)
     - 4.2% (1,146 of 27,527 cells)
     - SIGNOFF PASS (signoff/kfec_fmgr_eco.toml, --record, 28 checks; setup +7.1 ps at SS, hold +9.1 ps at FF); frozen check passes
   * - 1 (seventh pass)
     - kfec_slice, base of this pass (SIGNOFF PASS)
     - none: every endpoint met 943 ps on the base (worst +7.2 ps at SS)
     - +7.2 / 0, unchanged
     - +32.9 / +9.2
     - 0 of 29,991 (1,499)
     - 3.5% (947 of 27,401 cells)
     - SIGNOFF FAIL (signoff/kfec_slice_eco.toml, --record, 27 checks passed): IR drop 0.505% VDD against 0.5% at the SRAM clock buffers in the pin strip (base 0.486% at 980 ps); frozen check passes
   * - 1 (seventh pass)
     - kfec, base of this pass
     - none: every endpoint met 943 ps on the base with the partitions' ECO views (worst +50.4 ps at SS)
     - +50.4 / 0, unchanged
     - +40.2 / +4.2
     - 0 of 21,053 (1,052)
     - 5.5% (711 of 12,882 cells)
     - on the second repair run's base: SIGNOFF OPEN (signoff/kfec_eco.toml, --record, 5afec39, 27 checks passed; open: the base's hold endpoint and slew pin, and the slice's ECO level). Run again on the third repair run's base (no change, setup +31.1 ps, hold +5.7 ps on its own figures): SIGNOFF OPEN (--record, 2f81cd9, 28 checks passed; setup +30.8 ps at SS, hold +5.7 ps at FF; open: the base's slew pin and the slice's ECO level); frozen check passes
   * - 1 (eighth pass)
     - kfec_fmgr, base rebuilt from its repair stage at commit d9dbf04 (SIGNOFF PASS, one more hold cell than the seventh pass's)
     - the same 23 cells RVT to LVT on the solver's table paths (worst -31.0 ps at u_solver/table_value[35]_reg/D)
     - -31.0 / -191.9 to +7.7 / 0
     - +44.8 / +10.2
     - 23 of 29,752 (1,487)
     - 4.2% (1,146 of 27,528 cells)
     - SIGNOFF PASS (signoff/kfec_fmgr_eco.toml, --record, 28 checks; setup +7.7 ps at SS, hold +10.2 ps at FF); frozen check passes
   * - 1 (eighth pass)
     - kfec_slice, base rebuilt from its floorplan with the row-end straps (SIGNOFF FAIL on clock slew)
     - none: every endpoint met 943 ps on the base (worst +14.7 ps at SS)
     - +14.7 / 0, unchanged
     - +25.4 / +9.6
     - 0 of 30,790 (1,539)
     - 3.5% (1,000 of 28,200 cells)
     - SIGNOFF OPEN (signoff/kfec_slice_eco.toml, --record, 0c87af7, 27 checks passed; setup +14.7 ps at SS, hold +8.7 ps at FF, IR 0.48% VDD and 0.39% VSS; open: the base's 8 clock pins over 60 ps at TT); frozen check passes
   * - 1 (ninth pass)
     - kfec_fmgr, clean build of f787c06 (SIGNOFF PASS)
     - 19 cells RVT to LVT on the solver's table paths (11 endpoints failing, worst -26.6 ps at u_solver/table_value[46]_reg/D)
     - -26.6 / -104.7 to +3.6 / 0
     - +45.7 / +10.3
     - 19 of 29,753 (1,487)
     - 4.2% (1,146 of 27,529 cells)
     - SIGNOFF PASS (signoff/kfec_fmgr_eco.toml, --record, f787c06, 27 checks; setup +3.6 ps at SS, hold +10.3 ps at FF)
   * - 1 (ninth pass)
     - kfec_slice, clean build of f787c06 (SIGNOFF PASS)
     - none: every endpoint met 943 ps on the base (worst +29.8 ps at SS)
     - +29.8 / 0, unchanged
     - +29.2 / +10.3
     - 0 of 30,226 (1,511)
     - 3.7% (1,011 of 27,636 cells)
     - SIGNOFF FAIL, then OPEN with its row (signoff/kfec_slice_eco.toml, --record, 90bfccd and 8670222, 26 checks passed): IR drop 0.502% VDD against 0.5% at the root clock buffer (base 0.484% at 980 ps)
   * - 1 (ninth pass, first build of the top)
     - kfec, clean build of f787c06 (SIGNOFF FAIL on setup, -12.1 ps at m_axis_tready into the frame manager)
     - 1 cell LVT to SLVT and 2 delay cells sized on that path (-33.4 ps before)
     - -33.4 / -33.4 to +16.2 / 0
     - +39.5 / +0.3
     - 3 of 21,464 (1,073)
     - 5.2% (696 of 13,293 cells)
     - SIGNOFF OPEN (signoff/kfec_eco.toml, --record, b786d26, 28 checks passed; setup +19.0 ps at SS, hold +1.7 ps at FF, IR 1.86% VDD and 1.47% VSS; open: levels, the slice's ECO revision); superseded by the release top
   * - 1 (ninth pass, release top)
     - kfec, second build of the top with the changed shift-mode pass (SIGNOFF PASS)
     - 1 cell LVT to SLVT on the path from m_axis_tready into the frame manager (+1.9 ps before)
     - +1.9 / 0 to +7.0 / 0
     - +39.4 / +0.3
     - 1 of 21,461 (1,073)
     - 5.2% (694 of 13,290 cells)
     - SIGNOFF OPEN (signoff/kfec_eco.toml, --record, fc9ee03, 28 checks passed; setup +9.7 ps at SS, hold +1.5 ps at FF, IR 1.86% VDD and 1.47% VSS, [frozen] 0 changes; open: levels, the slice's ECO revision); frozen check passes
   * - 1 (eleventh pass)
     - kfec, the top built with the tap trim on the release partitions (SIGNOFF PASS)
     - 1 cell LVT to SLVT and 1 cell sized up on the path from s_axis_tdata[38] into u_ingress/pin_data[38]_reg
     - -14.3 / -14.3 to +7.9 / 0
     - +47.2 / +8.1
     - 2 of 21,160 (1,058)
     - 5.3% (689 of 12,989 cells)
     - SIGNOFF OPEN (signoff/kfec_eco.toml, --record, flow of 83ad24d, 28 checks passed; setup +9.9 ps at SS, hold +8.6 ps at FF, IR 1.86% VDD and 1.47% VSS, [frozen] 0 changes; open: levels, the slice's ECO revision); frozen check passes (5 macros, 114,300 supply shapes, 8 chains)

Round 1 (sixth pass), frame manager
-----------------------------------

The round read the base's parasitics from eco/extract.tcl, which extracts
them in a session of its own. The fifth pass's rounds had extracted in the
round's own session, and their detailed route started at about 400,000
markers. An incremental route of five swapped cells on the frame
manager's final database, at four threads, reproduced both (run record
Sixth pass, ECO route): 0 markers after the first pass without an
extraction in the session, 386,688 at 30% of the first pass with one.

The round's route of its 74 nets went from 30 markers to 0. The round's
report::

    before: setup at ss worst slack -31.0 ps, tns -191.9 ps, 15 failing endpoints; hold worst slack 39.2 ps at ss, 5.3 ps at ff, 0 failing endpoints
    1. RVT to LVT, 23 cells: setup at ss worst slack 6.2 ps, tns 0.0 ps, 0 failing endpoints
    after, extracted: setup at ss worst slack 6.9 ps, tns 0.0 ps, 0 failing endpoints; hold worst slack 39.2 ps at ss, 5.3 ps at ff, 0 failing endpoints
    touched 23 of 29747 instances (0.08 %, limit 1487): added 0 swapped 23 resized 0 moved 0 removed 0
    SLVT 1146 of 27523 cells (4.2 %, limit 28 %)
    PASS

The ECO revision's sign-off (`signoff run signoff/kfec_fmgr_eco.toml
--out build/signoff/eco/kfec_fmgr -j 4 --record` at commit 90f5907, on the
round's database) gave SIGNOFF PASS: 28 checks passed, with [frozen] ports, pins, pin
order, outline, clock tree and logic unchanged against the base; setup
+6.9 ps at SS and +287.8 ps in shift mode, hold +5.3 ps at FF, clock slew
42.6 ps at TT, data slew 0.289 ns at SS at most, IR drop 0.358% VDD and
0.360% VSS. Its first run without --record failed only on the record
check (no row in runs/signoff.csv yet). `make check-frozen-kfec_fmgr`
passed: 2 macros in place, 30,909 supply shapes unchanged, 8 scan chains
in the same order.
