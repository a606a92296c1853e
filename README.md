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

Both partitions have been through their clock trees, routing, a repair
stage on the extracted wires, fill, GDS and views, and `signoff run` has
been made on each; their repair stage was run again in the second pass
(runs/top_route.rst) with two faults of that stage fixed. The top has its
clock trunk, tree and tap stage; its route stage was running when these
figures were committed. No level is signed off: the misses are listed in
signoff/pending and below. Partition figures are from the sign-off runs
with --record of the second pass (runs/signoff.csv). The partitions'
clock trees and routes were built by the flow of the first pass; the run
records (runs/first_route.rst, runs/top_route.rst) list where the flow
has changed since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress and egress throughput | 1000 words per kcycle | 1000, 1000 | signoff bench, kfec_fmgr run |
| Mutants caught, frame manager and slice draws | 85%, 70% in control | 86.7%, 90%; 93.3%, 95% | signoff mutants |
| RTL coverage | 90% lines and branches | 98.8%, 98.4% | signoff coverage, kfec_fmgr run |
| Cells after synthesis | 21,000 / 20,000 / 12,000 planned | 21,644 / 24,965 / 7,697 | synthesis |
| Starting utilization, slice and frame manager | 52%, 54% | 51.8%, 53.8% | floorplan reports |
| Setup at SS, slice | 0 ps | +8.4 ps (shift +281.8 ps) | signoff slack, kfec_slice run, second pass |
| Hold at FF, slice | 0 ps | +9.0 ps | signoff slack, kfec_slice run, second pass |
| Setup at SS, frame manager | 0 ps | +0.4 ps (shift +255.1 ps) | signoff slack, kfec_fmgr run, second pass |
| Hold at FF, frame manager | 0 ps | -4.0 ps at one spine output against its 50 ps hold budget (shift +1.5 ps) | signoff slack, kfec_fmgr run, second pass |
| Routing markers, slice / frame manager | 0 | 5 / 0 | signoff routing, second pass |
| Clock insertion across the hierarchy | at most 595 ps | about 600 ps at SS (tree stage, top register mean on placement estimates) | top clock tree report, second pass |
| Clock latency and skew inside a partition | | slice 338 and 65 ps, frame manager 315 and 65 ps | signoff clocks, second pass |
| SLVT share | at most 28% | 1.6% slice, 3.0% frame manager | repair stage summaries, second pass |
| Static IR drop, slice and frame manager | 0.5% each (of 3% shared) | 0.61% and 0.51%; 0.77% and 0.80% | signoff ir, second pass |
| Channels between partitions | at most 12 um | 10.03 to 10.12 um | top floorplan |
| Outline | 2:1 | 482.112 x 241.056 um, 116,216.0 um2 | top floorplan |
| Scan chains | eight a level, flushed | 8 a level, pass on final netlists of both partitions | scan shift, 6_final |

Timing figures are sign-off's, on extracted wires in every mode and
corner, except where a repair-stage report is named. The SRAMs have a
typical view only, so every figure that rests on them is an estimate.

### Closed

- Specification, interface, design review table and reference model.
- Full RTL at size: four slices with eight macros each, the frame manager
  with two, the top with its spine, registers and crossings.
- Testbench: eleven runs, all passing on the RTL, with mutants and
  coverage in CI; three of the runs (workload, encode, uncorrectable) at
  TERMS = 4 on a copy of the RTL (tests/run_terms.py, passes).
- Constraints for func and shift at every level, sign-off configurations,
  and `signoff run --early` passing at every level in CI.
- The flow from synthesis to GDS and views, run to the end on both
  partitions and to the clock tree on the top: scan flop
  replacement, floorplans with partitions and pins on the routing tracks,
  power grids with the top's bump feed points (make bumps), placement, scan
  chains stitched by location, clock trees with the top's own trunk and
  balanced taps, routing, a repair stage on the extracted wires, fill, GDS,
  LEF, Liberty per corner, SPEF, SDC and netlist (make views).
- Scan shift simulation through every chain of the final netlists of both
  partitions (make scan-shift-final), and of the placed netlists of every
  level in CI; four-state reset simulation of the RTL.
- The frame manager passes sign-off's timing in both modes at every corner,
  routing, LVS, DRC, equivalence, crossings, gate-level simulation, bench,
  coverage and mutants.

### Open

Each miss below stands in signoff/pending with its figure and cause.

- Frame manager: the sb_erased input is never read (an RTL change), IR drop
  0.77% (VDD) and 0.80% (VSS) against the partition's 0.5% share, one spine
  output 4.0 ps short of its 50 ps hold budget at FF, and 6 clock pins
  (lockup latches) over 60 ps of slew at TT.
- Slice: five routing markers with one short (VSS to mtx_value[71] on M5)
  and four DRC markers, all at one spot of the pin strip over channel 0;
  91 slew misses at SS on wires that the repair stage's slew repair,
  run on placement estimates, undercounts, and scan_en without a port
  buffer; IR drop 0.61% and 0.51%; 94 clock pins over 60 ps of slew at TT.
- The top: clock tree, taps and route stage built in this pass (figures in
  runs/top_route.rst); its repair stage, GDS, views and sign-off run, the
  flat timing, the clock report across the hierarchy, the four-state run on
  final netlists, the top's final shift simulation and the IR sum had not
  run when these figures were committed.
- Clock insertion: the top's registers sit near 600 ps at SS at the tree
  stage against 595 ps; the trunk takes 366 to 390 ps to the partitions'
  pins on minimum-width wire against the plan's 282 ps.
- The partitions' grids need a strap pair at each edge for their IR share,
  which changes every partition.
- The slices' rec_ outputs reach the top's gather stage 20 ps early at FF
  (33 hold cells at the top); the frame manager's spine outputs now hold
  for 50 ps, the slices' for 0.
- The flow's own shift-mode reports leave the registers behind clock gates
  untimed (OpenSTA passes no clock edge through an ICG whose SE is held at
  1); sign-off times them.
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or no
  input through the top can reach it (runs/first_route.rst gives each).

RTL freeze has not been declared: the routed pass still asks for an RTL
change (the unread sb_erased port), and the slice and the top have not
passed their sign-off runs.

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
