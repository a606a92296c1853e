# Killinite-FEC

Killinite-FEC is a Reed-Solomon frame-erasure codec for a laser-link
terminal. It takes 1,024-byte frames on a 128-bit AXI4-Stream with a
sideband that marks erased frames, accumulates syndromes of eight
interleaved codewords over GF(2^8) in SRAM, solves for up to eight erased
frames per codeword and sends the recovered frames, CRC-checked, on a second
stream. The same netlist encodes, by recovering parity slots. It is built in
ASAP7 at 980 ps from four hardened column slices (kfec_slice), a hardened
frame manager (kfec_fmgr) and the top (kfec), with 34 fakeram_256x128
macros, on a 482.112 x 241.056 um outline.

![The routed block: two rows of slices about the spine, the frame manager's
strip at the east edge, partitions drawn as their abstracts](doc/images/kfec_final.png)

The picture is the top's final database of the seventh pass, drawn by
flow/picture.py at 0.12 um a pixel and scaled to 800 pixels with
ImageMagick.

## Status

This landing is the seventh pass (run record: Seventh pass: leaves, slew
buffers half way, and the rebuilt slice). It fixed in the flow the three
causes that the sixth pass had found in the slice (a clock leaf split
that skipped leaves driving an inverter, slew buffers placed beside the
driver, port registers' leaves left early), added a second run of the
repair stage on its own extraction, and rebuilt every level: the slice
from its clock tree stage, the frame manager from its repair stage, the
top from its clock tree stage.

| Level | Revision | Sign-off verdict | Run | Open |
|---|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF PASS (27 checks) | seventh pass, commit 045e7d2, `--record` | nothing |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (27 checks) | seventh pass, commit 7516c3c, `--record` | nothing |
| kfec | base, 980 ps | TOP_BASE_VERDICT | seventh pass, commit f24a8a9, `--record` | TOP_BASE_OPEN |
| kfec_slice | ECO, 943 ps | SIGNOFF FAIL (27 passed; ir) | seventh pass, commit 045e7d2, `--record` | IR drop 0.505% VDD against 0.5% |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (28 checks) | seventh pass, commit 84f7502, `--record` | nothing |
| kfec | ECO, 943 ps | TOP_ECO_VERDICT | seventh pass | TOP_ECO_OPEN |

Release 1.0 is not made, and `make signoff` has not been run from a clean
checkout: the figures come from the stage-by-stage rebuilds named in the
run record, at the commits in the table. The top's tree, tap, route and
first repair stages were built against the slice's views of its first
repair stage, whose mean register arrival (285.50 ps at SS) the slice's
final views repeat; a clean `make` builds them against the final views.

| Target | Limit | Measured, base (980 ps) | Measured, ECO (943 ps) | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +44.2, frame manager +6.0, top TOP_SETUP | slice +7.2, frame manager +7.1, top TOP_ECO_SETUP | signoff slack |
| Hold, FF | 0 ps | slice +9.1, frame manager +9.1, top TOP_HOLD | slice +9.1, frame manager +9.1, top TOP_ECO_HOLD | signoff slack |
| Shift mode setup, SS | 0 ps | slice +286.7, frame manager +288.3, top TOP_SHIFT | not listed | signoff slack |
| Clock slew at TT | at most 60 ps | slice 58.1, frame manager 42.6, top TOP_CSLEW | as the base (clock tree frozen) | signoff clocks |
| Port registers against the mean | at most 49 ps | pass at every level | pass at every level | signoff clocks |
| Data slew | at most 0.32 ns | slice and frame manager pass, top TOP_DSLEW | TOP_ECO_DSLEW | signoff electrical |
| Static IR drop, partitions | 0.5% | slice 0.486% VDD, 0.478% VSS; frame manager 0.347% (worst rail) | slice 0.505% VDD, 0.496% VSS | signoff ir |
| Static IR drop, top, and sum per rail | 2.5%, 3% | TOP_IR | not run | signoff ir, make ir-sum |
| Routing, DRC and LVS | 0 | slice and frame manager 0, 0, pass; top TOP_ROUTE | as the base | signoff routing, drc, lvs |
| Flat timing, func | 0 ps | FLAT_TIMING | not run | make flat-timing |
| Clock insertion and skew, flat | 595 ps, 100 ps | CLOCK_REPORT | not run | make clock-report |
| Placed cells, whole block | about 116,000 | PLACED | | signoff placement figures |
| SLVT share | at most 28% | slice 3.5%, frame manager 4.2%, top 5.5% | unchanged (slice 3.5%, frame manager 4.2%, top 5.5%) | repair stage and ECO round reports |
| Scan chains | eight a level, flushed | SCAN_SHIFT | not run | make scan-shift-final |
| Throughput | 1000 words per kcycle | 1000 ingress, 1000 egress | 1000, 1000 | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top TOP_MUT | as the base | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top TOP_COV | as the base | signoff coverage |

Timing figures are sign-off's, on extracted wires in every mode and
corner, except the project's own flat timing and clock report. The SRAMs
have a typical view only, so every figure that rests on them is an
estimate (Killinite-FEC integration notes, section Estimates).

### Open

Each miss stands in signoff/pending with its figure and cause; the run
record has the rest.

OPEN_LIST

What was closed and open before this pass is kept in runs/history.rst and
the records of the earlier passes.

## Building and testing

Required tools: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD with OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME` (cells, LEF, Liberty and
fakeram views are used in place).

The test command, which CI runs through `.ci/run`:

    make -k -j3 ci

It runs the model's self-test, the macro model test, `signoff run
signoff/kfec.toml --only lock,design,bench,mutants,coverage`, the flow of
every level through placement with the stage, floorplan and frozen-structure
checks and their fault tests, `signoff run --early` on every level, and the
four-state reset simulation of the RTL with its fault run. It took 11.5
minutes on this machine on a clean clone of f902b63 (sixth pass).

`make -k signoff` builds every level from a clean checkout to GDS and
views, runs `signoff run` on each (partitions first), the project's own
checks, and then the ECO revision's round, views and sign-off. It takes
several hours and runs outside CI. `make handoff` copies the views of
both revisions into build/handoff.

| Target | Result |
|---|---|
| `make synth-<level>`, `make place-<level>` | build/<level>/1_synth.v, 2_floorplan.odb, 2_1_scan.odb, 3_place.odb |
| `make cts-<level>`, `make route-<level>`, `make final-<level>` | 4_cts.odb, 5_route.odb, 5_1_eco.odb and 5_2_eco.odb (repair stage, twice), 6_final.odb, .def, .v, .gds |
| `make views-<level>`, `make abstract-<level>` | routed views per corner (LEF, Liberty, SPEF, SDC); placed views for the top |
| `make signoff-<level>`, `make signoff` | `signoff run` into build/signoff/<level>; all levels with the own checks |
| `make eco`, `make signoff-eco`, `make handoff` | the 943 ps revision's round, sign-off and frozen check; hand-off views of both revisions |
| `make flat-timing`, `make clock-report`, `make ir-sum` | the project's own figures across the hierarchy |
| `make scan-shift-final`, `make four-state-6_final` | shift and reset simulations of the final netlists |

## Documents

doc/ holds the Killinite-FEC architecture, interface, physical design and
integration notes and the design review. runs/ holds the run table, the
record of each run that decided something, the sign-off figures
(runs/signoff.csv) and the project's earlier status.
