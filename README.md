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

Every level has been routed and taken to GDS and views, and `signoff run`
has been made on each (run record: Top route and the partitions' second
repair stage). No level is signed off: every miss stands in
signoff/pending and below. The partitions' repair stage was run again in
this pass with two of its faults fixed, and their figures are from their
sign-off runs with --record (runs/signoff.csv). The top was routed with
four detailed-route passes and no repair stage; its sign-off ran as three
runs with --only: every check but drc and lvs in one; drc and lvs in a
second, stopped once lvs had ended (its lvs figures are from that run's
log), since drc at four jobs would not have ended within the pass; drc
alone at fourteen jobs in a third. It has no --record row. The partitions' clock trees and routes were built by the flow of the
first pass; the run records (First route of every level; Top route and
the partitions' second repair stage) list where the flow has changed
since. The figures below come from the runs of the second pass, made with
the flow as committed together with them.

![Routed top: the spine between the two slice rows, the frame manager's
strip at the east edge, partitions drawn as their abstracts](doc/images/kfec_final.png)

The picture is the top's final database (build/kfec/6_final.odb), drawn by
flow/picture.py at 0.12 um a pixel and scaled to 1000 pixels with
ImageMagick.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress and egress throughput | 1000 words per kcycle | 1000, 1000 | signoff bench, kfec_fmgr run |
| Mutants caught, frame manager and slice draws | 85%, 70% in control | 86.7%, 90%; 93.3%, 95%; top 93.3%, 85% | signoff mutants, second pass |
| RTL coverage | 90% lines and branches | 98.8%, 98.4% | signoff coverage, kfec_fmgr run |
| Cells after synthesis | 21,000 / 20,000 / 12,000 planned | 21,644 / 24,965 / 7,697 | synthesis |
| Starting utilization, slice and frame manager | 52%, 54% | 51.8%, 53.8% | layout figures (clock-report) |
| Setup at SS, slice | 0 ps | +8.4 ps (shift +281.8 ps) | signoff slack, kfec_slice run, second pass |
| Hold at FF, slice | 0 ps | +9.0 ps | signoff slack, kfec_slice run, second pass |
| Setup at SS, frame manager | 0 ps | +0.4 ps (shift +255.1 ps) | signoff slack, kfec_fmgr run, second pass |
| Hold at FF, frame manager | 0 ps | -4.0 ps at one spine output against its 50 ps hold budget (shift +1.5 ps) | signoff slack, kfec_fmgr run, second pass |
| Setup at SS, top (partition views) | 0 ps | +69.4 ps; shift -179.8 ps at scan_out[2] | signoff slack, kfec run (--only), second pass |
| Hold, top (partition views) | 0 ps | -13.9 ps at SS, -8.3 ps at FF; shift -98.1 ps at SS | signoff slack, kfec run (--only), second pass |
| Flat timing across the hierarchy | 0 ps | setup +8.5 ps at SS; hold -96.0 ps at SS, -87.2 ps at FF (top distribution stage to the slices' port registers) | make flat-timing, second pass |
| Routing markers, slice / frame manager / top | 0 | 5 / 0 / 6,207 (1,637 shorts, all but three in the top's spine_east region) | signoff routing, second pass |
| DRC, slice / frame manager / top | 0 | 4 / 0 / 15 rules failing on the 245 windows drawn, nearly all in spine_east | signoff drc, second pass (top: run with --only drc) |
| LVS shorts, slice / frame manager / top | 0 | 1 / 0 / 116 | signoff lvs, second pass (top: run with --only drc,lvs) |
| Clock insertion across the hierarchy | at most 595 ps | 721.7 ps at SS, 463.8 ps at FF | make clock-report, second pass |
| Clock skew across the hierarchy | at most 100 ps | 218.6 ps at SS, 138.1 ps at FF | make clock-report, second pass |
| Clock latency and skew inside a partition | | slice 338 and 65 ps, frame manager 315 and 65 ps | signoff clocks, second pass |
| SLVT share | at most 28% | 1.6% slice, 3.0% frame manager, 1.6% top | layout figures (clock-report), second pass |
| Static IR drop, slice and frame manager | 0.5% each (of 3% shared) | 0.61% and 0.51%; 0.77% and 0.80% | signoff ir, second pass |
| Static IR drop, top, and the sum per rail | 2.5%; 3% | 11.42% and 11.94%; 12.20% and 12.73% | signoff ir, kfec run; make ir-sum |
| Channels between partitions | at most 12 um | 10.07 to 10.12 um | layout figures (clock-report) |
| Outline | 2:1 | 482.112 x 241.056 um, 116,216.0 um2 | top floorplan |
| Scan chains | eight a level, flushed | 8 a level, pass on the final netlists of all three levels | scan shift, 6_final |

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
  wires (partitions), fill, GDS, LEF, Liberty per corner, SPEF, SDC and
  netlist (make views).
- Scan shift simulation through every chain of the final netlists of all
  three levels (make scan-shift-final), and of the placed netlists of every
  level in CI; four-state reset simulation of the RTL and of the final
  netlists (no control output unknown after reset).
- The project's own flat timing, clock report, layout figures and IR sum
  have run on the final netlists of all three levels (their misses are
  open, below).
- The frame manager passes sign-off's routing, LVS, DRC, equivalence,
  crossings, gate-level simulation, bench, coverage and mutants; the top
  passes structure, crossings, gate-level simulation, bench, coverage,
  mutants, power, placement, macros, grid, sdc, constrained and exceptions.
- RTL freeze (below).

### Open

Each miss below stands in signoff/pending with its figure and cause.

- Top routing: 6,207 router markers (1,637 shorts) after four detailed
  passes, all but three in the spine_east region beside the frame manager,
  where the east spine stages of three units are bound in 30 um of spine;
  LVS finds shorts there (VDD to VSS among them) and DRC markers stand
  there. The region has to grow, a floorplan change for the next pass.
- Top IR drop 11.42% (VDD) and 11.94% (VSS) against its 2.5% share, with
  the partitions' current drawn through the top's grid; sum per rail
  12.20% and 12.73% against 3%. The top's grid is to be strengthened.
- Clock across the hierarchy: insertion 721.7 ps at SS against 595 ps and
  skew 218.6 ps against 100 ps (flat clock report); the top's west-end
  registers are clocked 240 ps before the slices' port registers at SS,
  and flat timing finds hold -96.0 ps there, which the partition views do
  not show.
- Top timing (the top's repair stage was not run in this pass): hold
  -13.9 ps at SS and -8.3 ps at FF in func, -98.1 ps at SS in shift
  (scan_en to synchronizer SE pins), shift setup -179.8 ps at scan_out[2],
  83 clock pins over 60 ps of slew at TT, 32 slew misses on long scan
  links, scan_en without a port buffer.
- Top equivalence and RTL proof: the partitions' 40 scan_in pins, stitched
  after synthesis, differ from the synthesised netlist.
- Frame manager: the sb_erased input is never read (the RTL change owed at
  freeze), IR drop 0.77% and 0.80% against the partition's 0.5% share, one
  spine output 4.0 ps short of its 50 ps hold budget at FF, and 6 clock
  pins (lockup latches) over 60 ps of slew at TT.
- Slice: five routing markers with one short (VSS to mtx_value[71] on M5)
  and four DRC markers, all at one spot of the pin strip over channel 0;
  91 slew misses at SS on wires that the repair stage's slew repair,
  run on placement estimates, undercounts, and scan_en without a port
  buffer; IR drop 0.61% and 0.51%; 94 clock pins over 60 ps of slew at TT.
- The partitions' grids need a strap pair at each edge for their IR share,
  which changes every partition.
- The slices' rec_ outputs reach the top's gather stage 20 ps early at FF
  (hold cells at the top); the frame manager's spine outputs now hold for
  50 ps, the slices' for 0.
- The top's detailed route stops after four passes (KFEC_DROUTE_ITERS) and
  its repair stage was not run (its 5_1_eco.odb is a copy of 5_route.odb
  in this pass); `make` runs the repair stage.
- The flow's own shift-mode reports and the flat timing's shift sessions
  leave the registers behind clock gates untimed (OpenSTA passes no clock
  edge through an ICG whose SE is held at 1: 15,916 registers in the flat
  shift sessions); sign-off times them.
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or no
  input through the top can reach it (the run record First route of every level gives each).

### RTL freeze

RTL freeze is declared: the RTL in rtl/ (last changed at commit ee9b444)
passes the bench, the mutant draws and coverage in this pass's sign-off
runs, and every level has been routed (the top with the markers above).
The 2:1 outline that the partitions' starting utilizations (51.8% and
53.8%) give is 482.112 x 241.056 um, a die area of 116,216.0 um2. Later RTL
changes need a reason from a report, a review or a failing test. One is
owed: the frame manager's structure check reports sb_erased as an unread
input, and its removal (frame manager port, event path bit, ingress
output) is to be made with the next rebuild of the frame manager and the
top (Killinite-FEC architecture, section RTL freeze).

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
simulation of the RTL with its fault run. It took 11.6 minutes on this
machine's 15 cores (clean clone of 975d67c).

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
