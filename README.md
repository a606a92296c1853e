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

This landing is the eighth pass (run record: Eighth pass: the slice's
row-end straps, flat timing with whole wires, and hold at the partitions'
pins). It gave the slice's grid a strap pair at every row end that has
none in its last 1.5 um (for the seventh pass's 0.505% IR miss of the
ECO revision), let the repair stage's slew pass buffer nets that an SRAM
or a partition drives (the top's last slew pin), found that the
project's flat timing had read every net across a partition pin with
only the top's half of its wire and fixed that check, made the top's hold
repairs allow for the clock derate that the partitions' views leave out,
and rebuilt the slice from its floorplan and the frame manager from its
repair stage. The top was started again from its tree stage against the
new slice and was in its third repair run when this landing was made; its sign-off
figures below are the seventh pass's, built against the seventh pass's
slice.

| Level | Revision | Sign-off verdict | Run | Open |
|---|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF FAIL (26 passed; clocks) | eighth pass, commit 827c32e, `--record` | 8 clock pins at up to 69.5 ps at TT |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (27 checks) | eighth pass, commit c886341, `--record` | nothing |
| kfec | base, 980 ps | SIGNOFF OPEN (28 passed) | seventh pass, commit 9fbbf45, `--record`, on the seventh pass's slice | one data slew pin at 0.3211 ns |
| kfec_slice | ECO, 943 ps | SIGNOFF OPEN (27 passed; clocks) | eighth pass, commit 0c87af7, `--record` | the base's 8 clock pins (the ECO may not change the tree) |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (28 checks) | eighth pass, commit 827c32e, `--record` | nothing |
| kfec | ECO, 943 ps | SIGNOFF OPEN (28 passed) | seventh pass, commit 2f81cd9, `--record`, on the seventh pass's partitions | the base's slew pin, and the slice's ECO level |

Release 1.0 is not made, and `make signoff` has not been run from a clean
checkout; it now signs off the ECO revision after the base and runs the
own checks on both. The figures come from the stage-by-stage rebuilds
named in the run records, at the commits in the table. The seventh
pass's top and the eighth pass's slice do not belong to one build: a
clean `make signoff` builds the top against the slice of the committed
flow.

| Target | Limit | Measured, base (980 ps) | Measured, ECO (943 ps) | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +51.7, frame manager +6.0 (eighth pass); top +49.3 (seventh) | slice +14.7, frame manager +7.7 (eighth pass); top +30.8 (seventh) | signoff slack |
| Hold, FF | 0 ps | slice +8.7, frame manager +10.2 (eighth pass); top +5.7 (seventh) | slice +8.7, frame manager +10.2; top +5.7 | signoff slack |
| Clock slew at TT | at most 60 ps | slice 69.5 at 8 of 3,526 pins (eighth pass); frame manager 42.6, top 50.2 | as the base (clock tree frozen) | signoff clocks |
| Port registers against the mean | at most 49 ps | pass at every level | pass at every level | signoff clocks |
| Data slew | at most 0.32 ns | slice and frame manager pass (eighth pass); top 0.3211 ns at one pin (seventh) | slice and frame manager pass; top the same pin | signoff electrical |
| Static IR drop, partitions | 0.5% | slice 0.46% VDD, 0.38% VSS (eighth pass); frame manager 0.35% | slice 0.48% VDD, 0.39% VSS (eighth pass; seventh: 0.505% VDD) | signoff ir |
| Static IR drop, top, and sum per rail | 2.5%, 3% | top 1.82% VDD, 1.44% VSS; with the seventh pass's slice 2.31% and 1.92% (IR SUM PASS) | top 1.86% VDD, 1.47% VSS; sum not run | signoff ir, make ir-sum |
| Routing, DRC and LVS | 0 | slice and frame manager 0, 0, pass (eighth pass); top 0, 0 (258 rules), pass (seventh) | as the base | signoff routing, drc, lvs |
| Flat timing | 0 ps | seventh pass's top and slice with the eighth pass's frame manager, every wire whole: func setup +6.0 ps at SS, hold +40.2 ps at SS, +19.9 ps at TT, -3.6 ps at FF (2 endpoints into partition pins, tns -3.9 ps); shift setup +869.5 ps at SS, hold -3.6 ps at FF (the same endpoint) | not run | flat_timing.tcl sessions (make flat-timing) |
| Clock insertion and skew, flat | 595 ps, 100 ps | same build: insertion 733.7 ps at SS (615.5 TT, 555.4 FF), skew 179.4 ps at SS (164.1, 156.4) | not run | the func sessions (make clock-report) |
| Placed cells, whole block | about 116,000 | 150,017 in the seventh pass (4 x 27,401 slice, 27,527 frame manager, 12,886 top); the eighth pass's slice has 28,200 | | signoff placement figures |
| SLVT share | at most 28% | slice 3.5%, frame manager 4.2% (eighth pass); top 5.5% | unchanged | repair stage and ECO round reports |
| Scan chains | eight a level, flushed | pass on the seventh pass's final netlists of all three levels | not run | make scan-shift-final |
| Throughput | 1000 words per kcycle | 1000 ingress, 1000 egress | 1000, 1000 | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top 93.3%, 85% | as the base | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top 99.3%, 97.8% | as the base | signoff coverage |

Timing figures are sign-off's, on extracted wires in every mode and
corner, except the project's own flat timing and clock report. The SRAMs
have a typical view only, so every figure that rests on them is an
estimate (Killinite-FEC integration notes, section Estimates).

### Open

Each miss stands in signoff/pending with its figure and cause; the run
records have the rest.

- Slice clock slew: 8 clock pins at up to 69.5 ps at TT against 60 ps,
  the registers of one leaf whose buffer the tree builder left 40 um from
  them, beyond the SRAMs. The tree stage now moves such buffers to their
  registers (16 in a trial of the slice's tree stage); the slice has not
  been routed with it. The ECO revision shares the tree.
- Top: not rebuilt to the end against this pass's slice. Its seventh-pass
  sign-off has one data slew pin at 0.3211 ns on a net that a partition
  drives. The restarted build reached its third repair run by the
  landing: the slew pass now buffered seven nets that a slice drives, the
  hold repairs allowed for the partitions' clock derate, and the second
  repair run routed clean with setup +20.9 ps at SS and hold +7.3 ps at
  FF on the flow's extraction (run record Eighth pass, section Top).
- Flat hold at FF: -3.6 ps into u_slice2/ing_data_q[5] and -0.35 ps into
  the frame manager's gather_data_in[86], on the seventh pass's top,
  where the top's repair had met 5 ps against the views. The views leave
  out about 5% of the partitions' own clock path (the SDC's late
  derate); the top's hold repairs now raise the hold uncertainty at each
  partition's clock pin by that share, not yet run to the end at the top.
  Until this pass flat timing read the nets across partition pins with
  half their wire and reported -23.6 ps there.
- Clock across the hierarchy: insertion 733.7 ps against 595 ps and skew
  179.4 ps against 100 ps at SS. The trunk takes about 370 ps to the
  partitions' pins (eight stages of about 45 ps at SS), the slice clocks
  its registers 274 to 280 ps after its pin with about 120 ps of spread,
  and the top's own registers are delayed to meet them. The plan's
  budget (trunk 300 ps, partition 250 ps with 50 ps inside) needs a
  shallower trunk and shallower, balanced partition trees.
- The top's DRC is judged on the 245 windows that the deck draws.
- The own checks were not run on the ECO revision's netlists (`make
  own-signoff-eco` exists now; the ECO revision's three levels do not
  belong to one build in this landing).
- `make signoff` from a clean checkout has not been run, and release 1.0
  is not made.
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or no
  input through the top can reach it (run record First route of every
  level).

What was closed and open before this pass is kept in the records of the
earlier passes and in the record Project status before the fifth pass.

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
four-state reset simulation of the RTL with its fault run. It took 12.5
minutes on this machine on a clean clone of f21df31 (eighth pass), with
an empty HOME, at low priority beside a route run, and passed.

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
