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

The picture is the top's final database of the fifteenth pass, drawn by
flow/picture.py at 0.12 um a pixel and scaled to 800 pixels with
ImageMagick.

## Status

The figures below come from the run of every level recorded in the run
records Fourteenth pass (the slice and the frame manager, and the top up
to its tree) and Fifteenth pass (the top from its route stage, the ECO
revision of every level, every sign-off run and the own checks). The run
built the RTL of commit 15a8c11, which the head keeps, with the flow of
commit 003b69e; the head's later commits change only documents, run
records and signoff/pending, which no build stage reads. The run was made from clean clones in two
steps and not as one `make signoff`, which the run record describes.
Release 1.0 (tag release-1.0, commit 0d47968) is an earlier state whose
verdicts were taken together (run record: Ninth pass), and the closing
run of commit bbf11f7 (run record: Twelfth pass) the last before the
RTL change of 15a8c11. No ECO script or metal-change patch outside the
flow has been made for any earlier layout, so none is left in the tree.

| Level | Revision | Sign-off verdict | Open |
|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF PASS (27 checks) | nothing |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (27 checks) | nothing |
| kfec | base, 980 ps | SIGNOFF PASS (29 checks) | nothing |
| kfec_slice | ECO, 943 ps | SIGNOFF PASS (28 checks) | nothing |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (28 checks) | nothing |
| kfec | ECO, 943 ps | SIGNOFF PASS (30 checks) | nothing |

Every level signs off in both revisions at the head's RTL and flow. The
project's own flat timing passes in every mode and corner of both
revisions. The block as a whole is not closed: the own clock report
misses the plan's insertion and skew (below, and Open).

| Target | Limit | Base, 980 ps | ECO, 943 ps | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +56.9, frame manager +6.0, top +45.1 | slice +19.9, frame manager +7.7, top +26.6 | signoff slack |
| Hold, FF | 0 ps | slice +5.3, frame manager +10.2, top +6.6 | slice +5.3, frame manager +10.2, top +6.6 | signoff slack |
| Clock slew, TT | 60 ps | slice 29.4, frame manager 42.6, top 40.6 | as the base (tree frozen) | signoff clocks |
| Port registers against the mean | 49 ps (47.15 at 943) | slice 25.9, frame manager 11.7, top 38.8 | the same | signoff clocks |
| Data slew | 0.32 ns | every level passes | every level passes | signoff electrical |
| IR drop, partitions | 0.5% | slice 0.304% VDD, 0.298% VSS; frame manager 0.344%, 0.347% | slice 0.316%, 0.309%; frame manager 0.358%, 0.360% | signoff ir |
| IR drop, top; sum per rail | 2.5%; 3% | top 1.83% VDD, 1.44% VSS; sum with the frame manager 2.17%, 1.79% (IR SUM PASS) | top 1.86% VDD, 1.47% VSS; sum with the frame manager 2.22%, 1.83% (IR SUM PASS) | signoff ir, make ir-sum |
| Routing, DRC, LVS | 0 | pass at every level (the top's DRC on 245 of 1,225 windows) | every level passes (the top on 245 windows) | signoff routing, drc, lvs |
| Flat timing | 0 ps | func: setup +6.0 ps SS, +154.6 TT, +212.1 FF; hold +31.6 SS, +21.5 TT, +5.3 FF; shift: hold +37.1, +21.5, +5.3 | func: setup +7.7 ps SS, +136.1 TT, +193.6 FF; hold +31.6, +21.5, +5.3; shift passes | make flat-timing, flat-timing-eco |
| Clock insertion, skew (flat) | 595 ps, 100 ps | **insertion 698.1 ps SS** (582.8 TT, 523.8 FF); **skew 166.3 ps SS (146.1, 137.2)** | as the base (tree frozen) | make clock-report |
| Placed cells, whole block | about 116,000 | 152,634 (4 x 27,956 slice, 27,528 frame manager, 13,282 top) | ECO rounds: slice and top no change, frame manager 23 swaps | stage summaries, ECO round reports |
| SLVT share | 28% | slice 3.6%, frame manager 4.2%, top 5.2% | unchanged within 0.1 point | layout figures, ECO round reports |
| Scan chains | 8 a level, flushed | pass at every level on the final netlists (the fault run fails as it must) | pass at every level | make scan-shift-final |
| Four-state after reset | no unknown control output | pass on RTL, synthesis and final netlists | pass on the final netlists | make four-state |
| Throughput | 1000 words a kcycle | 1000 in, 1000 out | the same | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top 93.3%, 85% | as the base (same RTL) | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top 99.3%, 97.8% | the same | signoff coverage |

Timing figures are sign-off's, on its own extraction in every mode and
corner, except flat timing and the clock report, which are the project's
own (flow/signoff_own). The SRAMs have a typical view only, so every
figure that rests on them is an estimate (Killinite-FEC integration
notes, section Estimates).

### Open

The block as a whole is not closed: the clock across the hierarchy
misses the plan's insertion and skew. It stands in signoff/pending with
its figures and cause.

- Clock across the hierarchy: insertion 698.1 ps against 595 ps and skew
  166.3 ps against 100 ps at SS (flat clock report, fifteenth pass; the
  twelfth pass read 707.2 and 173.4 ps). The latest sink is a register of
  the slice's g_set[1] r2_clk branch, whose net the slice's router takes
  up M5 and back around a congested stretch of the pin strip, and the
  earliest sink hangs on its branch's first-level buffer (traced in the
  thirteenth pass on the twelfth pass's slice, which the rebuild repeats).
  The trunk still takes eight to eleven stages of about 40 ps to the
  partitions' pins. The plan's budget (trunk 300 ps, partition 270 ps
  with 50 ps inside) needs fewer, longer trunk stages on the upper metals
  and a shallower, balanced slice tree. The fourth to twelfth passes
  reshaped the tree without meeting it.
- The top's repair runs move the clk inputs' hold budget by an estimate
  of how much earlier the whole block's registers are clocked than the
  top's at FF, taken from the partitions' views (flow/partition_hold.tcl,
  commit 003b69e). On the twelfth pass's top that estimate was 5.5 ps,
  2 to 3 ps short of what flat timing measured (run record: Thirteenth
  pass), and in the fifteenth pass the step moved nothing. Flat timing (make flat-timing) stays the check of
  input hold across the hierarchy.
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
four-state reset simulation of the RTL with its fault run. It took 15.8
minutes on this machine on a clean clone of 003b69e (fifteenth pass),
with an empty HOME, at low priority beside the top's repair runs, and
passed.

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
