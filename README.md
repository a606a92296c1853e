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

The picture is the top's final database of the fifth pass, drawn by
flow/picture.py at 0.12 um a pixel and scaled to 800 pixels with
ImageMagick.

## Status

The figures below come from the fifth pass (run record: Fifth pass: the
slice's pin strip and the rebuilt levels), built with the flow of commits
2f901f0 to 91a02d7 and signed off at commit 5cb3ea0 (partitions) and
5634ffc (top). The fifth pass was not a clean `make signoff`: each level
was rebuilt from the stage that changed, as the run record says.

| Level | Sign-off verdict | Open |
|---|---|---|
| kfec_fmgr | SIGNOFF PASS; `signoff run --release` also SIGNOFF PASS (28 checks) | nothing |
| kfec_slice | SIGNOFF OPEN | clock slew and data slew (below) |
| kfec | SIGNOFF OPEN | port skew, data slew, the slice's level (below) |

The timing ECO revision at 943 ps has its sign-off configurations, frozen
check and hand-off rules (make eco, make handoff). One round was started on
the fifth pass's partitions: its Vt swaps took the frame manager from
-31.0 to +6.2 ps (23 cells) and the slice from -5.8 to +22.7 ps (5 cells)
at SS on the flow's extraction, but its detailed route began with about
400,000 markers and was stopped (run record). The ECO revision has no
routed database or sign-off yet. Release 1.0 is not made.

| Target | Limit | Measured, base (980 ps) | Run |
|---|---|---|---|
| Setup, SS | 0 ps | slice +31.2, frame manager +6.0, top +100.1 | signoff slack |
| Hold, SS / FF | 0 ps | slice +38.8 / +5.6, frame manager +44.7 / +5.3, top +46.1 / +2.4 | signoff slack |
| Shift mode setup and hold | 0 ps | slice +303.5 / +5.6, frame manager +288.0 / +5.3, top +1,478.5 / +2.4 | signoff slack |
| Flat timing, func | 0 ps | setup +6.0 ps at SS; hold -22.7 ps at TT, -49.0 ps at FF (top's distribution registers to the slices' ing_data_q) | make flat-timing |
| Clock insertion, flat | at most 595 ps | 625.3 ps at SS (u_slice1/u_drain/s3_sum[58]_reg), 512.9 at TT, 456.1 at FF | make clock-report |
| Clock skew, flat | at most 100 ps | 194.0 ps at SS, 162.5 at TT, 146.7 at FF | make clock-report |
| Clock slew at TT | at most 60 ps | slice 105.9 ps (46 of 3,526 pins over), frame manager 42.6 ps, top 49.4 ps | signoff clocks |
| Data slew at SS | at most 0.32 ns | slice 0.375 ns (35 pins over), frame manager passes, top 0.338 ns (4 pins over) | signoff electrical |
| Static IR drop, partitions | 0.5% | slice 0.44% VDD, 0.47% VSS; frame manager 0.34% VDD, 0.35% VSS | signoff ir |
| Static IR drop, top, and sum per rail | 2.5%, 3% | top 1.79% VDD, 1.42% VSS; with the slice 2.24% and 1.89% | signoff ir, make ir-sum |
| Routing, DRC and LVS | 0 | slice 0, 0, pass; frame manager 0, 0, pass; top 0, 0 on the 245 of 1,225 windows that the deck drew, pass | signoff routing, drc, lvs |
| Throughput | 1000 words per kcycle | 1000 ingress, 1000 egress (each level's bench) | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top 93.3%, 85% | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top 99.3%, 97.8% | signoff coverage |
| Placed cells, whole block | about 116,000 | 147,739 (4 x 26,908 slice, 27,523 frame manager, 12,584 top); 110,454 logic cells of all levels after synthesis, buffers and ties aside | signoff placement figures |
| SLVT share | at most 28% | slice 2.9%, frame manager 4.2%, top 5.5% | stage reports of the repair stage |
| Scan chains | eight a level, flushed | pass on the final netlists of all three levels (2,832 to 2,838 flops a chain at the top) | make scan-shift-final |
| Four-state reset | no unknown control output | pass (no control output unknown after reset) | make four-state-6_final |

Timing figures are sign-off's, on extracted wires in every mode and
corner, except where the project's own flat timing is named. The SRAMs
have a typical view only, so every figure that rests on them is an
estimate (Killinite-FEC integration notes, section Estimates).

### Open

Each item stands in signoff/pending with its figure and cause.

- Slice clock slew: 46 clock pins over 60 ps at TT, on three leaves of
  gated subtrees that the tree builder left long or far from their
  registers (a BUFx24 leaf 38 um from its 11 registers, two BUFx16f
  leaves of 31 registers spread over 59 um).
- Slice data slew: 35 pins over 0.32 ns at SS, on the drain's select nets
  and long scan links. The repair stage repairs slew on placement
  estimates, which undercount those wires; a repair on the extracted
  wires was tried and made it worse (run record).
- Clock across the hierarchy: insertion 625.3 ps against 595 ps and skew
  194.0 ps against 100 ps at SS (flat clock report). The top's own
  registers are clocked up to 194 ps before the slices' latest.
- Flat hold: -49.0 ps at FF and -22.7 ps at TT from the top's
  distribution registers into the slices' ing_data_q port registers,
  which the partitions' timing views do not show.
- Flat timing in shift mode: hold -25.4 ps at FF into the slices'
  ing_valid_q registers, and 15,909 registers behind clock gates left
  without a clock (OpenSTA passes no edge through an ICG whose SE is held
  at 1); sign-off times them.
- Top port skew: 55.7 ps against 49 ps at SS at the ingress port
  registers by the west pins (4 of 150), which hang on early leaves of
  the top's tree.
- Top data slew: 4 pins over 0.32 ns at SS (worst 0.338 ns at
  place6259/Y), placement buffers driving long spine wires, for the same
  reason as the slice's.
- The top's level check stays open while the slice is OPEN.
- The top's DRC is judged on the 245 of its 1,225 windows that the deck
  draws; the others have not been checked.
- `make signoff` from a clean checkout has not been run end to end, and
  the timing ECO revision's round does not yet route (above).
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or no
  input through the top can reach it (run record First route of every
  level).

What was closed and open before this pass, with its figures, is kept in
runs/history.rst.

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
four-state reset simulation of the RTL with its fault run. It took 16.7
minutes on this machine, with a sign-off run beside it (clean clone of
5634ffc).

`make -k signoff` builds every level from a clean checkout to GDS and
views, runs `signoff run` on each (partitions first), the project's own
checks, and then the ECO revision's round, views and sign-off. It takes
several hours and runs outside CI. `make handoff` copies the views of
both revisions into build/handoff.

| Target | Result |
|---|---|
| `make synth-<level>`, `make place-<level>` | build/<level>/1_synth.v, 2_floorplan.odb, 2_1_scan.odb, 3_place.odb |
| `make cts-<level>`, `make route-<level>`, `make final-<level>` | 4_cts.odb, 5_route.odb, 5_1_eco.odb (repair stage), 6_final.odb, .def, .v, .gds |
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
