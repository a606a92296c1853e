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
