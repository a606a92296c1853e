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

This landing is the middle of the sixth pass (run record: Sixth pass:
the partitions' views, the clock across the hierarchy, slew on routed
wires). It found four causes behind the fifth pass's misses and changed
the flow for each (commits 4b58425 to 60c014e):

- the partitions' timing views had been written without any wire (the
  views stage never read its own extraction), so the top's tree, routing
  and repair read the slice's registers clocked 63 ps early and did not see
  the hold needs at its ports; the views now carry their wires;
- the top's trunk balanced each partition by the midpoint of its view's
  clock span; it now takes the mean arrival of the partition's registers,
  which the views stage writes;
- the ECO round's detailed route started at about 400,000 markers because
  the round extracted in its own session; it now reads parasitics
  extracted in a session of their own, and the frame manager's ECO
  revision is signed off;
- the slice's clock slew misses sit on leaves wider than the tree
  builder's clustering, and its data slew on wires that estimates
  undercount.

The slice's rebuild with a leaf split and a slew pass on extracted wires
came out worse than the fifth pass (below), and the top's rebuild had
reached its repair stage at this landing. So the frame manager is the one
level signed off with the current flow; the fifth pass's sign-off figures
for the slice and the top (commits 5cb3ea0 and 5634ffc) are the last
complete set for those levels and are kept in the table, but that slice
cannot be rebuilt from the current flow.

| Level | Revision | Sign-off verdict | Run | Open |
|---|---|---|---|---|
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (27 checks) | sixth pass, commit 4b58425, `--record` | nothing |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (28 checks) | sixth pass, commit 90f5907, `--record` | nothing |
| kfec_slice | base, sixth pass | SIGNOFF FAIL (23 checks passed) | commit 09acad0, `--record` | setup -28.1 ps at SS, hold -27.3 ps at FF, clock slew 118.5 ps at TT, port skew 56.2 ps, data slew 0.478 ns at SS, one routing marker |
| kfec_slice | base, fifth pass | SIGNOFF OPEN | commit 5cb3ea0 | clock slew, data slew |
| kfec | base, fifth pass | SIGNOFF OPEN | commit 5634ffc | port skew, data slew, the slice's level; the sixth pass's rebuild was not signed off |
| kfec_slice, kfec | ECO, 943 ps | not run | | each needs its rebuilt base |

The frame manager's repair stage was run with the slew pass placed after
the shift-mode hold pass (commit 4b58425, one driver resized); the flow
now runs that pass first (commit 60c014e), so a rebuild of the frame
manager may differ from its signed-off build by that order. Release 1.0 is
not made, and `make signoff` has not been run from a clean checkout.

The table below holds the fifth pass's figures for the slice, the top and
the hierarchy, and the sixth pass's for the frame manager where they
differ (run named in each row).

| Target | Limit | Measured, base (980 ps) | Run |
|---|---|---|---|
| Setup and hold, ECO revision at 943 ps | 0 ps | frame manager +6.9 ps at SS, +5.3 ps at FF; slice and top not run | signoff/kfec_fmgr_eco.toml, sixth pass |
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

Each miss of a signed-off run stands in signoff/pending with its figure
and cause; the sixth pass's findings are in its run record.

- Slice (sixth pass rebuild, SIGNOFF FAIL): setup -28.1 ps at SS and hold
  -27.3 ps at FF, 29 clock pins over 60 ps at TT (118.5 ps), port skew
  56.2 ps against 49 ps at SS, 16 data slew pins at SS (0.478 ns) and 11
  each at TT and FF, and one M2 spacing marker at an SRAM; equivalence,
  RTL proof, LVS, DRC, IR drop (0.43% / 0.42%), bench and coverage pass.
  The leaf split left the two
  widest leaves alone because each also drives an inverter, and the slew
  pass's buffer beside the driver adds delay without shortening the wire.
  The next rebuild splits every leaf that drives no buffer or clock gate,
  and keeps the slew pass to resizing (or buffers part-way along the
  routed wire).
- Slice (fifth pass, last signed off): 46 clock pins over 60 ps at TT and
  35 pins over 0.32 ns at SS.
- Top: its sixth-pass tree (trunk on the partitions' mean register
  arrival, early leaves delayed) and route were built; the repair stage
  hit DRT-1231 and was routing every signal net again at this landing.
  Its fifth-pass sign-off stays OPEN on port skew (55.7 ps against 49 ps),
  4 slew pins and the slice's level.
- Clock across the hierarchy (fifth pass, flat clock report): insertion
  625.3 ps against 595 ps, skew 194.0 ps against 100 ps at SS. With the
  views' wires the slices' registers sit 258.5 ps after their pins (up to
  327.9 ps), the top's own registers spread from 431.3 to 564.2 ps, and
  the slice's internal spread alone exceeds the plan's 50 ps; a trunk
  balance cannot close skew without shallower, balanced partition trees.
- Flat hold (fifth pass): -49.0 ps at FF into the slices' ing_data_q port
  registers, from views written without wires; not measured again.
- Flat timing in shift mode: 15,909 registers behind clock gates have no
  clock in the script (OpenSTA passes no edge through an ICG whose SE is
  held at 1); sign-off times them.
- The top's DRC is judged on the 245 of its 1,225 windows that the deck
  draws; the others have not been checked.
- ECO revision: the slice's and the top's rounds wait for their rebuilt
  bases; hand-off views of the ECO revision exist for the frame manager
  only.
- `make signoff` from a clean checkout has not been run end to end, and
  release 1.0 is not made.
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
