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

The picture is the top's final database of the eleventh pass, drawn by
flow/picture.py at 0.12 um a pixel and scaled to 800 pixels with
ImageMagick.

## Status

Two builds stand. Release 1.0 (tag release-1.0, commit 0d47968) is the
last state in which every level was built by one flow and its verdicts
were taken together (run record: Ninth pass: the closing run from a clean
clone). The eleventh pass built the top again with the head's clock steps
(the taps trimmed on extracted wires in the repair runs, the trunk routed
at the default width, registers on a tree's upper nets moved to a near
leaf) on the release's slice and frame manager databases and views, and
signed off the top and its ECO revision (run record: Eleventh pass: the
top built with the tap trim). The figures below are those of the
release partitions (clean build of commit f787c06, signed off at
1171603 to fc9ee03) and of the eleventh pass's top (flow of commit
3707e3b, whose flow files are those of 83ad24d). The head's flow would build
the partitions' trees slightly differently from the release (two slice
registers move from upper tree nets to leaves), so the partitions'
databases are rebuilt only by the release commit.

| Level | Revision | Sign-off verdict | Run | Open |
|---|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF PASS (26 checks) | release 1.0 | nothing |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (26 checks) | release 1.0 | nothing |
| kfec | base, 980 ps | SIGNOFF PASS (28 checks) | eleventh pass | nothing |
| kfec_slice | ECO, 943 ps | SIGNOFF OPEN (26 passed) | release 1.0 | IR drop 0.502% of VDD against 0.5% |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (27 checks) | release 1.0 | nothing |
| kfec | ECO, 943 ps | SIGNOFF OPEN (28 passed) | eleventh pass | levels: the slice's ECO revision is open |

`signoff run --release` on the levels with nothing open: kfec_slice base
SIGNOFF PASS (27 passed), kfec_fmgr base SIGNOFF PASS (27 passed),
kfec_fmgr ECO SIGNOFF PASS (28 passed) (release 1.0); kfec base of
the eleventh pass SIGNOFF PASS (29 passed).

| Target | Limit | Base, 980 ps | ECO, 943 ps | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +44.4, frame manager +10.4, top +9.9 | slice +29.6, frame manager +3.6, top +9.9 | signoff slack |
| Hold, FF | 0 ps | slice +10.3, frame manager +10.3, top +8.6 | slice +10.3, frame manager +10.3, top +8.6 | signoff slack |
| Clock slew, TT | 60 ps | slice 35.6, frame manager 43.1, top 49.5 | as the base (tree frozen) | signoff clocks |
| Port registers against the mean | 49 ps (47.15 at 943) | slice 26.9, frame manager 11.4, top 37.0 | the same | signoff clocks |
| Data slew | 0.32 ns | every level passes | every level passes | signoff electrical |
| IR drop, partitions | 0.5% | slice 0.484% VDD, 0.382% VSS; frame manager 0.344%, 0.347% | slice 0.502% VDD (miss), 0.397% VSS; frame manager 0.358%, 0.360% | signoff ir |
| IR drop, top; sum per rail | 2.5%; 3% | top 1.83% VDD, 1.44% VSS; sum with the slice 2.31%, 1.83% (IR SUM PASS) | top 1.86% VDD, 1.47% VSS; sum with the slice 2.37%, 1.87% (IR SUM PASS) | signoff ir, make ir-sum |
| Routing, DRC, LVS | 0 | 0, 0 (the top on 245 of 1,225 windows, 258 rules), pass at every level | the same; the top on 245 windows | signoff routing, drc, lvs |
| Flat timing | 0 ps | func: setup +10.4 ps SS, +167.9 TT, +221.4 FF; hold +35.6 SS, +18.4 TT, +6.8 FF; shift: setup +938.7 SS, hold +8.6 FF | func: setup +3.6 ps SS, +149.4 TT, +202.9 FF; hold +35.6 SS, +18.4 TT, +6.8 FF; shift as the base | make flat-timing, flat-timing-eco |
| Clock insertion, skew (flat) | 595 ps, 100 ps | insertion 663.4 ps SS (529.2 TT, 467.6 FF); skew 166.3 ps SS (124.9, 111.5) | the same as the base (tree frozen) | make clock-report |
| Placed cells, whole block | about 116,000 | 151,062 (4 x 27,636 slice, 27,529 frame manager, 12,989 top) | the same, 2 cells changed at the top (1 swapped, 1 resized), 19 in the frame manager | signoff placement figures |
| SLVT share | 28% | slice 3.7%, frame manager 4.2%, top 5.3% | unchanged within 0.1 point | layout figures, ECO round reports |
| Scan chains | 8 a level, flushed | pass at every level on the final netlists (the fault run fails as it must) | pass at every level | make scan-shift-final |
| Four-state after reset | no unknown control output | pass on RTL, synthesis and final netlists | pass on the final netlists | make four-state |
| Throughput | 1000 words a kcycle | 1000 in, 1000 out | the same | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top 93.3%, 85% | as the base (same RTL) | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top 99.3%, 97.8% | the same | signoff coverage |

The top's figures come from the eleventh pass, the partitions' from
release 1.0. Timing figures are sign-off's, on its own extraction in every
mode and corner, except flat timing and the clock report, which are the
project's own (flow/signoff_own). The SRAMs have a typical view only, so
every figure that rests on them is an estimate (Killinite-FEC
integration notes, section Estimates).

### Open

Each miss stands in signoff/pending with its figure and cause.

- Clock across the hierarchy: insertion 663.4 ps against 595 ps and skew
  166.3 ps against 100 ps at SS (flat clock report, eleventh pass; the
  release read 692.4 and 176.2 ps). The trunk takes eight to eleven
  stages of about 40 ps to the partitions' pins, and the slice clocks its
  registers 208 to 322 ps after its pin behind clock gates and three to
  four buffer levels. The tap trim now keeps the partitions' branches
  within 28 ps of the top's registers at SS, but its stage in front of
  the top's own tree makes a top register the latest sink. The plan's
  budget (trunk 300 ps, partition 270 ps with 50 ps inside) needs fewer,
  longer trunk stages on the upper metals and a shallower, balanced slice
  tree. The fourth to eleventh passes reshaped the tree without meeting
  it.
- Slice, ECO revision: IR drop 0.502% of VDD against 0.5% at the root
  clock buffer by the clock pin; the base reads 0.484% there at 980 ps.
  The ECO may change neither grid nor tree. Three attempts missed: a
  strap pair beside the clock pin (tenth pass, slower routed clock),
  cells moved off the crowded rail in the ECO round and padding on every
  large clock buffer in a slice rebuild (both eleventh pass). The next
  attempt spreads only the root's seven buffers in the slice's tree
  stage.
- Top, ECO revision: open only on its levels check, which reads the
  slice's ECO revision (the item above).
- The top's DRC is judged on the windows that the deck draws.
- Four mutants of the frame manager's draw and two of its control draw
  survive the bench: the specification leaves their behaviour free or
  no input through the top can reach it (run record First route of every
  level).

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
four-state reset simulation of the RTL with its fault run. It took 13.7
minutes on this machine on a clean clone of 6dc2a6e (ninth pass), with
an empty HOME, at low priority beside four sign-off runs, and passed.

`make -k -j3 signoff` builds every level from a clean checkout to GDS
and views and signs it off in four steps, each a make of its own: the
partitions' runs beside the top's build and the partitions' ECO rounds;
the top's run beside its ECO round, the partitions' ECO runs, the frozen
checks and the scan shift of the final netlists; the base's own checks
beside the top's ECO run; the ECO revision's own checks. A failed run
does not stop the next step, and `make signoff` fails at the end if any
step failed. It takes about five hours here and runs outside CI. `make
handoff` copies the views of both revisions into build/handoff.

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
