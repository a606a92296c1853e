Project status before the fifth pass
====================================

This is the README's account of what was closed and open at commit
e881ff3, after the fourth pass, kept here when the README was shortened.
Its figures are those of the runs that it names. The fifth pass's record
says what changed since.

Closed before the fifth pass
----------------------------

- Specification, interface, design review table and reference model.
- Full RTL at size: four slices with eight macros each, the frame manager
  with two, the top with its spine, registers and crossings.
- Testbench: eleven runs, all passing on the RTL, with mutants and
  coverage in CI; three of the runs (workload, encode, uncorrectable) at
  TERMS = 4 on a copy of the RTL (tests/run_terms.py, passes).
- Constraints for func and shift at every level, sign-off configurations,
  and `signoff run --early` passing at every level in CI.
- The flow from synthesis to GDS and views, run to the end on every level:
  scan flop replacement, floorplans with partitions and pins on the routing
  tracks, power grids with the top's bump feed points (make bumps),
  placement, scan chains stitched by location, clock trees with the top's
  own trunk, taps balanced on the partitions' routed views and again on
  global routes (the tap stage), routing, a repair stage on the extracted
  wires, fill, GDS, LEF, Liberty per corner, SPEF, SDC and netlist (make
  views).
- Top routing: no router marker after the route stage's five passes, the
  repair stage's route likewise; no DRC marker of the top's own wiring on
  the windows drawn, and no LVS short of its own.
- Top IR drop within its 2.5% share on both rails (the grid of the third
  pass), and the sum of the top's and the worst partition's drop within
  3% on both rails.
- Scan shift simulation through every chain of the final netlists of all
  three levels (make scan-shift-final), and of the placed netlists of every
  level in CI; four-state reset simulation of the RTL and of the final
  netlists (no control output unknown after reset).
- The project's own flat timing, clock report, layout figures and IR sum
  have run on the final netlists of all three levels (their misses are
  open, below).
- The frame manager of the fourth pass passes sign-off's timing in both
  modes, clocks (clock slew 50.5 ps at TT), IR (0.42%), electrical, sdc,
  equivalence, RTL proof, structure, crossings, gate-level simulation,
  bench, coverage, mutants and power; the top of the third pass passes
  routing, IR, structure, crossings, gate-level simulation, bench,
  coverage, mutants, power, placement, macros, grid, sdc, constrained,
  exceptions, its functional timing and its shift-mode hold.
- The timing ECO stage (eco/, make eco) and its dry run at 943 ps on the
  third pass's routed databases: the slice met 943 ps with 20 of its
  30,247 cells swapped to LVT, the frame manager with one, the top with
  none (run record: Timing ECO dry run at 943 ps).
- Review of the changed clock structure and scan chain order (design
  review, R3-1 to R3-6), and the size table by unit in the specification.
- RTL freeze (below), with the one change owed at freeze made.

Open before the fifth pass
--------------------------

Each miss below stands in signoff/pending with its figure and cause.
Several are fixed in the flow but their level has not been rebuilt with
the fix; the item says so.

- Top scan exits: shift-mode setup -243.1 ps at SS at scan_out[7] and 22
  slew misses at SS, worst 0.551 ns, on the buffered exit wires from the
  frame manager's falling-edge lockup latches (third pass). The flow now
  ends every chain on the top's own flop beside its scan_out pin, after
  the partitions; the top has been placed with it, not routed.
- Clock across the hierarchy: insertion 663.1 ps at SS against 595 ps and
  skew 167.8 ps against 100 ps (flat clock report, third pass), flat hold
  -50.8 ps (SS) and -72.5 ps (FF) into the slices' port registers, 60 of
  the top's clock pins over 60 ps at TT. The fourth pass's trunk (like
  stages to a branch point, branches balanced by length) and SLVT
  partition trees are in the flow; the frame manager's tree is clocked
  201 ps after its pin, the top has only been tried at its clock tree
  stage (estimates in the physical design document, section Clock tree).
- Top equivalence and RTL proof: the partitions' 40 scan_in pins differ
  from the synthesised netlist (third pass). Every partition scan_in is
  now gated by test_mode at the top (in the placed top, not yet routed
  or checked by sign-off).
- scan_en without a port buffer in the third pass's slice and top; the
  flow now buffers scan_en and test_mode at every level.
- Frame manager (fourth pass): one short, VSS to mtx_value[162] on M4, one
  M3 spacing marker and two M4.AUX.3 markers at its west edge pins, at the
  via stacks of the first M5 strap pair 0.3 um from the edge.
- Slice: its fourth-pass route does not converge (above; cause not found).
  Its third-pass figures stand: five routing markers with one short and
  four DRC markers in the pin strip over channel 0, whose cause (pins
  under M5 straps) is fixed in the floorplan; 91 slew misses at SS; IR
  drop 0.61% and 0.51% (0.33% and 0.38% with the new grid on the
  third pass's layout, by sign-off's IR script); 94 clock pins over 60 ps
  at TT.
- The top's grid at the die edges: the four M8 spacing markers of the
  third pass were the grid generator's repair straps; the flow now blocks
  M7 there while the grid is built (the top has not been routed or
  checked by DRC with it). The top's sign-off draws 245 of the 1,225 DRC
  windows; the others have not been checked.
- The IR sum, flat timing and clock report have not been run with any
  fourth-pass level.
- `make signoff` from a clean checkout has not been run end to end.
- The flow's own shift-mode reports and the flat timing's shift sessions
  leave the registers behind clock gates untimed (OpenSTA passes no clock
  edge through an ICG whose SE is held at 1: 15,914 registers in the flat
  shift sessions); sign-off times them.
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or no
  input through the top can reach it (the run record First route of every
  level gives each).

RTL freeze
----------

RTL freeze is declared: the RTL in rtl/ passes the bench, the mutant draws
and coverage in the sign-off runs, and every level has been routed. The
2:1 outline that the partitions' starting utilizations (51.8% and 53.8%)
give is 482.112 x 241.056 um, a die area of 116,216.0 um2. Later RTL
changes need a reason from a report, a review or a failing test. One has
been made since (commit 7d07903): the frame manager's structure check
reported sb_erased as an unread input, and the port, its bit in the event
path and the ingress output were removed (Killinite-FEC architecture,
section RTL freeze).


Targets before the fifth pass
-----------------------------

The README's table at commit e881ff3, as it stood::

    | Target | Limit | Measured | Run |
    |---|---|---|---|
    | Ingress and egress throughput | 1000 words per kcycle | 1000, 1000 | signoff bench, kfec and kfec_fmgr runs, third pass |
    | Mutants caught, frame manager and slice draws | 85%, 70% in control | 86.7%, 90%; 93.3%, 95%; top 93.3%, 85% | signoff mutants, third pass |
    | RTL coverage | 90% lines and branches | 98.8%, 98.4% (frame manager); 99.3%, 97.8% (top) | signoff coverage, third pass |
    | Cells after synthesis | 21,000 / 20,000 / 12,000 planned | 21,644 / 24,965 / 7,691 | synthesis |
    | Starting utilization, slice and frame manager | 52%, 54% | 51.8%, 53.8% | layout figures (clock-report) |
    | Setup at SS, slice | 0 ps | +8.4 ps (shift +281.8 ps) | signoff slack, kfec_slice run, third pass (second pass's build) |
    | Hold at FF, slice | 0 ps | +9.0 ps | signoff slack, kfec_slice run, third pass (second pass's build) |
    | Setup at SS, frame manager | 0 ps | +20.5 ps (shift +281.7 ps); third pass +6.5 ps | signoff slack, kfec_fmgr run, fourth pass |
    | Hold at FF, frame manager | 0 ps | +8.0 ps (shift +8.0 ps) | signoff slack, kfec_fmgr run, fourth pass |
    | Setup at SS, top (partition views) | 0 ps | +53.0 ps; shift -243.1 ps at scan_out[7] | signoff slack, kfec run, third pass |
    | Hold, top (partition views) | 0 ps | +31.1 ps at SS, +5.1 ps at FF; shift +31.3 ps at SS, +5.1 ps at FF | signoff slack, kfec run, third pass |
    | Flat timing across the hierarchy | 0 ps | setup +2.7 ps at SS; hold -50.8 ps at SS, -72.5 ps at FF (top distribution stage to the slices' port registers) | make flat-timing, third pass |
    | Routing markers, slice / frame manager / top | 0 | 5 / 2 / 0 (frame manager: fourth pass, at its west edge pins; slice and top: third pass) | signoff routing |
    | DRC, slice / frame manager / top | 0 | 4 / 2 / 12 (frame manager: fourth pass; top: the slice's own four, in three of its instances, on the 245 windows drawn, third pass) | signoff drc |
    | LVS shorts, slice / frame manager / top | 0 | 1 / 1 / 1 (frame manager: fourth pass; top: the slice's own, third pass) | signoff lvs |
    | Clock insertion across the hierarchy | at most 595 ps | 663.1 ps at SS, 430.6 ps at FF | make clock-report, third pass |
    | Clock skew across the hierarchy | at most 100 ps | 167.8 ps at SS, 112.3 ps at FF | make clock-report, third pass |
    | Clock latency and skew inside a partition | | slice 338 and 65 ps (third pass); frame manager 201 and 55 ps, clock slew 50.5 ps at TT (fourth pass; third 259, 49 and 111.9 ps) | signoff clocks |
    | SLVT share | at most 28% | 1.6% slice, 3.1% frame manager, 1.8% top | layout figures (clock-report), third pass |
    | Static IR drop, slice and frame manager | 0.5% each (of 3% shared) | slice 0.61% and 0.51% (third pass); frame manager 0.42% (fourth pass; third 0.69% and 0.77%) | signoff ir |
    | Static IR drop, top | 2.5% | 1.78% (VDD) and 1.41% (VSS) | signoff ir, kfec run, third pass |
    | Static IR drop, sum per rail | 3% | 2.46% (VDD) and 2.17% (VSS), top and frame manager, third pass builds; not rerun with the fourth pass's frame manager | make ir-sum, third pass |
    | Channels between partitions | at most 12 um | 10.07 to 10.12 um | layout figures (clock-report) |
    | Outline | 2:1 | 482.112 x 241.056 um, 116,216.0 um2 | top floorplan |
    | Scan chains | eight a level, flushed | 8 a level, pass on the final netlists of all three levels | scan shift, 6_final (top: third pass) |
