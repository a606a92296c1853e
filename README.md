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
repair stage on its own extraction (a third at the top), fixed two faults
of that stage found at the top (nets named as their cells lost their
parasitics; the port budgets were read before the parasitics), and
rebuilt every level: the slice from its clock tree stage, the frame
manager from its repair stage, the top from its clock tree stage. The
partitions' repair stages ran before those two fixes (the partitions
have no such net; their budgets may move by a few picoseconds in a clean
build).

| Level | Revision | Sign-off verdict | Run | Open |
|---|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF PASS (27 checks) | seventh pass, commit 045e7d2, `--record` | nothing |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (27 checks) | seventh pass, commit 7516c3c, `--record` | nothing |
| kfec | base, 980 ps | SIGNOFF OPEN (28 passed) | seventh pass, third repair run, commit 9fbbf45, `--record` | one data slew pin at 0.3211 ns |
| kfec_slice | ECO, 943 ps | SIGNOFF FAIL (27 passed; ir) | seventh pass, commit 045e7d2, `--record` | IR drop 0.505% VDD against 0.5% |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (28 checks) | seventh pass, commit 84f7502, `--record` | nothing |
| kfec | ECO, 943 ps | SIGNOFF OPEN (28 passed) | seventh pass, on the third repair run's base, commit 2f81cd9, `--record` | the base's slew pin, and the slice's ECO level |

Release 1.0 is not made, and `make signoff` has not been run from a clean
checkout: the figures come from the stage-by-stage rebuilds named in the
run record, at the commits in the table. The top's base figures are
those of its third repair run (commits 9c1d099 to 7ca5ad1), which met
the hold endpoint that the second run had left (-10.1 ps at sign-off,
commit f24a8a9). The top's tree, tap, route and first repair stages were built against
the slice's views of its first repair stage, whose mean register arrival
(285.50 ps at SS) the slice's final views repeat; a clean `make` builds
them against the final views.

| Target | Limit | Measured, base (980 ps) | Measured, ECO (943 ps) | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +44.2, frame manager +6.0, top +49.3 | slice +7.2, frame manager +7.1, top +30.8 | signoff slack |
| Hold, FF | 0 ps | slice +9.1, frame manager +9.1, top +5.7 | slice +9.1, frame manager +9.1, top +5.7 | signoff slack |
| Shift mode setup, SS | 0 ps | slice +286.7, frame manager +288.3, top +1,067.3 | not listed | signoff slack |
| Clock slew at TT | at most 60 ps | slice 58.1, frame manager 42.6, top 50.2 | as the base (clock tree frozen) | signoff clocks |
| Port registers against the mean | at most 49 ps | pass at every level | pass at every level | signoff clocks |
| Data slew | at most 0.32 ns | slice and frame manager pass, top 0.3211 ns at one pin (u_gather/u_middle_stage.data_out[42]_reg/D) | slice and frame manager pass, top the same pin at 0.3211 ns | signoff electrical |
| Static IR drop, partitions | 0.5% | slice 0.486% VDD, 0.478% VSS; frame manager 0.347% (worst rail) | slice 0.505% VDD, 0.496% VSS | signoff ir |
| Static IR drop, top, and sum per rail | 2.5%, 3% | top 1.82% VDD, 1.44% VSS; with the slice 2.31% and 1.92% (IR SUM PASS) | top 1.86% VDD, 1.47% VSS; sum not run | signoff ir, make ir-sum |
| Routing, DRC and LVS | 0 | slice and frame manager 0, 0, pass; top 0, 0 (258 rules), pass | as the base | signoff routing, drc, lvs |
| Flat timing, func | 0 ps | setup +6.0 ps at SS; hold +4.8 ps at TT and -23.6 ps at FF (top distribution into the slices' ing_data_q port registers); shift sessions cannot time 15,909 gated registers | not run | make flat-timing |
| Clock insertion and skew, flat | 595 ps, 100 ps | insertion 723.1 ps at SS (605.8 TT, 546.2 FF), skew 179.5 ps at SS (159.9, 151.3) | not run | make clock-report |
| Placed cells, whole block | about 116,000 | 150,017 (4 x 27,401 slice, 27,527 frame manager, 12,886 top); 110,454 logic cells of all levels after synthesis | | signoff placement figures |
| SLVT share | at most 28% | slice 3.5%, frame manager 4.2%, top 5.5% | unchanged (slice 3.5%, frame manager 4.2%, top 5.5%) | repair stage and ECO round reports |
| Scan chains | eight a level, flushed | pass on the final netlists of all three levels (504, 765 and 2,902 shift cycles) | not run | make scan-shift-final |
| Throughput | 1000 words per kcycle | 1000 ingress, 1000 egress | 1000, 1000 | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top 93.3%, 85% | as the base | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top 99.3%, 97.8% | as the base | signoff coverage |

Timing figures are sign-off's, on extracted wires in every mode and
corner, except the project's own flat timing and clock report. The SRAMs
have a typical view only, so every figure that rests on them is an
estimate (Killinite-FEC integration notes, section Estimates).

### Open

Each miss stands in signoff/pending with its figure and cause; the run
record has the rest.

- Top: one data slew pin at 0.3211 ns against 0.32 ns
  (u_gather/u_middle_stage.data_out[42]_reg/D), whose net a partition's
  output pin drives; the repair stage's slew pass leaves such nets to
  repair_design, which works on placement estimates. Everything else at
  the top passes, DRC and LVS included. The hold miss of the second repair
  run (-10.1 ps at one port endpoint) came from two faults of the repair
  stage, both fixed: the tap pads' nets, named as their cells, lost their
  inner SPEF nodes, and the constraints were read before the parasitics,
  so the port budgets stood on unannotated wires.
- Slice, ECO revision: static IR drop 0.505% VDD against 0.5% at the SRAM
  clock buffers in the pin strip (the base reads 0.486% at 980 ps, and
  the drop follows the clock rate). The ECO may change neither grid nor
  clock tree, so the strap pair by those buffers has to come in the base's
  grid, with a slice rebuild from its floorplan.
- Clock across the hierarchy (make clock-report): insertion 723.1 ps
  against 595 ps and skew 179.5 ps against 100 ps at SS. The trunk takes
  361 to 431 ps to the partitions' pins, the slice's registers sit
  285.5 ps after its pin with about 150 ps of spread inside, and the top's
  own registers are delayed to meet them. The plan's budget (trunk 300
  ps, partition 250 ps with 50 ps inside) needs a shallower trunk on the
  upper metals and balanced partition trees.
- Flat hold (make flat-timing): -23.6 ps at FF into the slices'
  ing_data_q port registers and -13.4 ps into the frame manager's
  gather_data_in registers, which the partitions' views put inside their
  margins (fifth pass: -49.0 ps). The shift-mode sessions cannot time the
  15,909 registers behind clock gates (OpenSTA passes no edge through a
  clock gate whose SE is held at 1); sign-off times them at each level.
- The top's tree, taps, route and first repair stage were built against
  the slice's views of its first repair stage (same mean register
  arrival); a clean `make` builds them against the final views. The top's
  first repair stage stopped after writing its database (its script was
  edited during the run), so its change list was not written and its
  extraction was made in a session of its own.
- The top's DRC is judged on the 245 windows that the deck draws; the
  rest of the die has not been checked by it.
- The project's own checks (flat timing, clock report, IR sum, scan shift,
  four-state) were not run on the ECO revision's netlists.
- `make signoff` from a clean checkout has not been run end to end, and
  release 1.0 is not made.
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or no
  input through the top can reach it (run record First route of every
  level).

What was closed and open before this pass is kept in the record Project
status before the fifth pass and in the records of the earlier passes.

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
four-state reset simulation of the RTL with its fault run. It took 7.7
minutes on this machine on a clean clone of 78f315b (seventh pass),
with an empty HOME, and passed.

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
