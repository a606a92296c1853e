# Killinite-FEC

Killinite-FEC is a Reed-Solomon frame-erasure codec for a laser-link
terminal. It takes 1,024-byte frames on a 128-bit AXI4-Stream with a
sideband that marks erased frames, accumulates syndromes of eight
interleaved codewords over GF(2^8) in SRAM, solves for up to eight erased
frames per codeword and sends the recovered frames, CRC-checked, on a second
stream. The same netlist encodes, by recovering parity slots. It is built in
ASAP7 at 980 ps from four hardened column slices (kfec_slice), a hardened
frame manager (kfec_fmgr) and the top (kfec), with 34 fakeram_256x128
macros.

![Routed column slice: eight macros as four face-to-face pairs, the logic in
their channels, pins on the spine-facing edge at the bottom](doc/images/kfec_slice_final.png)

The picture is the final kfec_slice of the first routed pass (commit
a145f20), drawn by flow/picture.py at 0.12 um a pixel and scaled to 800
pixels with ImageMagick.

## Status

Every level has been routed and taken to GDS and views, and a whole
`signoff run --record` has been made on each, in both modes. No level is
signed off: every miss stands in signoff/pending and below.

The fourth pass (run record: Fourth pass: the clock structure, the
partitions' grids and pins, scan order) changed the clock structure of
every level, the partitions' grids, the slice's pins, the top's grid at
the die edges, the top's scan chain order and the port buffers of scan_en
and test_mode. The frame manager was rebuilt with it (flow of commit
83315d4 through routing, repair stage of 5787835) and signed off again at
commit dccb1da; the figures of the frame manager below are from that run.
With the pending rows updated after it, its remaining misses (one short
and three markers at its west edge pins) are all listed, as a run of
those checks at commit 25ff3f3 showed.
The slice's rebuild did not converge in its detailed route: its markers
stayed between 1,300 and 1,800 after twelve passes on the first placement
and at 3,666 after three passes on the second, nearly all in its pin strip
under the two middle macros, where the second pass's route had cleared.
Its cause is not yet found (run record), so the slice's figures below are
still the third pass's run on its second-pass build. The top was placed
with the new chain order and its new trunk was tried at the clock tree
stage, but it was not routed; its figures are the third pass's (flow and
RTL at commit 81b59f6, repair stage at cf367e1).

![Routed top: the spine between the two slice rows, the frame manager's
strip at the east edge, partitions drawn as their abstracts](doc/images/kfec_final.png)

The picture is the top's final database of the third pass
(build/kfec/6_final.odb), drawn by flow/picture.py at 0.12 um a pixel and
scaled to 1000 pixels with ImageMagick.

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

Timing figures are sign-off's, on extracted wires in every mode and
corner, except where the project's own flat timing is named. The SRAMs
have a typical view only, so every figure that rests on them is an
estimate.

### Closed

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

### Open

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

### RTL freeze

RTL freeze is declared: the RTL in rtl/ passes the bench, the mutant draws
and coverage in the sign-off runs, and every level has been routed. The
2:1 outline that the partitions' starting utilizations (51.8% and 53.8%)
give is 482.112 x 241.056 um, a die area of 116,216.0 um2. Later RTL
changes need a reason from a report, a review or a failing test. One has
been made since (commit 7d07903): the frame manager's structure check
reported sb_erased as an unread input, and the port, its bit in the event
path and the ingress output were removed (Killinite-FEC architecture,
section RTL freeze).

## Using the repository

Required tools: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` (cells, LEF, Liberty and fakeram
views are used in place).

The test command, which CI runs through `.ci/run`:

    make -k -j3 ci

It runs the model's self-test, the macro model test, `signoff run
signoff/kfec.toml --only lock,design,bench,mutants,coverage`, the flow of
every level through placement with the stage and floorplan checks and their
fault tests, `signoff run --early` on every level, and the four-state reset
simulation of the RTL with its fault run. It took 12.6 minutes on this
machine's 15 cores, with a partition's route running beside it (clean
clone of e32610a; the later commits change only documents and records).

`make -k signoff` builds every level from a clean checkout to GDS and its
views and runs `signoff run` on each, then the project's own checks. It
takes several hours and runs outside CI.

| Target | Result |
|---|---|
| `make synth-<level>` | build/<level>/1_synth.v |
| `make floorplan-<level>`, `make scan-<level>`, `make place-<level>` | 2_floorplan.odb, 2_1_scan.odb, 3_place.odb and reports/place.png |
| `make cts-<level>`, `make route-<level>` | 4_cts.odb, 5_route.odb (also 4_1_taps.odb at the top, and 5_1_eco.odb, the repair stage) |
| `make final-<level>` | 6_final.odb, .def, .v and .gds |
| `make views-<level>` | build/<level>/views: LEF, Liberty and SPEF per corner (one session a corner), SDC per mode |
| `make abstract-<level>` | placed views of a partition for the top's floorplan and placement |
| `make report-<level>` | timing in both modes at SS and FF on the placed database |
| `make check-stage-<level>`, `make check-floorplan-<level>`, `make check-faults` | the project's own placement checks |
| `make early-<level>` | `signoff run --early` on the placed level |
| `make signoff-<level>`, `make signoff` | `signoff run` on a level into build/signoff/<level>, or on all with the own checks |
| `make bumps` | signoff/kfec_power.toml, the top's bump feed points, from the floorplan |
| `python3 tests/run_terms.py 4` | the bench at TERMS = 4 on a copy of the RTL |
| `make scan-shift-<level>`, `make scan-shift-final-<level>`, `make scan-shift-fault` | shift simulation through every chain of the placed or final netlist |
| `make four-state-rtl`, `make four-state-6_final`, `make four-state-fault` | four-state reset simulation in Icarus |
| `make flat-timing`, `make clock-report`, `make ir-sum` | the project's own figures across the hierarchy, from the final netlists |

Levels are kfec_slice, kfec_fmgr and kfec. The top reads the partitions'
placed views for its floorplan and placement, and their routed views for
its own tree, its tap stage (build/kfec/4_1_taps.odb: the trunk's taps
measured again and padded on global routes), routing, repair and sign-off.

## Documents

The documents in doc/ are the Killinite-FEC architecture (code, units,
pipeline, partition interfaces, memories, clocks and resets), the
Killinite-FEC interface (ports, registers, resets), the Killinite-FEC
physical design (floorplan, clock tree, power grid, timing budgets) and the
design review. The run table and the record of each run that decided
something are in runs/.
