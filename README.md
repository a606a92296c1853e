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

The picture is the top's final database of the closing run (twelfth
pass), drawn by flow/picture.py at 0.12 um a pixel and scaled to 800
pixels with ImageMagick.

## Status

The figures below come from one `make signoff` run from a clean clone of
commit bbf11f7, every level built from its RTL with the committed flow
(run record: Twelfth pass: the clock buffers spread over the rails, and
the closing run). One later commit (9f77ad5) went into that clone while
it ran and changed only signoff/pending, which no build stage reads.
Release 1.0 (tag release-1.0, commit 0d47968) is the earlier state whose
verdicts were taken together (run record: Ninth pass).
The later commits up to 65a6d50 add run records and reverted one
flow change (019ca6d, reverted by f258970; run record: Thirteenth pass).

Commit 15a8c11 changed the top's RTL after that run: a group now takes n
and p from the clk domain's copy of CONFIG as beat 0 of its frame of index
0 is accepted, and the value travels with the frame to the frame manager
(Killinite-FEC interface, section Configuration; architecture, section
RTL freeze). The slice's and the frame manager's RTL and the flow are
unchanged. The verdicts and figures below are those of the closing run,
so for the top they are of the RTL before that change. Until a run of
the head signs off, the top at the head is not signed off. The bench
with the new case ``config_midgroup``, mutants and coverage pass on the
head's RTL (run record: Fourteenth pass).

| Level | Revision | Sign-off verdict | Open |
|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF PASS (27 checks) | nothing |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (27 checks) | nothing |
| kfec | base, 980 ps | SIGNOFF PASS (29 checks) on the RTL before 15a8c11 | the head's top is not signed off |
| kfec_slice | ECO, 943 ps | SIGNOFF PASS (28 checks) | nothing |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (28 checks) | nothing |
| kfec | ECO, 943 ps | SIGNOFF PASS (30 checks) on the RTL before 15a8c11 | the head's top is not signed off |

The closing run signed off every level in both revisions. At the head
the slice and the frame manager keep those verdicts, since their inputs
are unchanged, and the top has none. The block as a whole is not closed:
besides the top's new run, the project's own flat timing misses hold by
2.2 ps at one input and its clock report misses insertion and skew
(closing run, below).

| Target | Limit | Base, 980 ps | ECO, 943 ps | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +56.9, frame manager +10.4, top +38.0 | slice +19.9, frame manager +3.6, top +17.2 | signoff slack |
| Hold, FF | 0 ps | slice +5.3, frame manager +10.3, top +5.8 | slice +5.3, frame manager +10.3, top +5.8 | signoff slack |
| Clock slew, TT | 60 ps | slice 29.4, frame manager 43.1, top 45.1 | as the base (tree frozen) | signoff clocks |
| Port registers against the mean | 49 ps (47.15 at 943) | slice 25.9, frame manager 11.4, top 32.7 | the same | signoff clocks |
| Data slew | 0.32 ns | every level passes | every level passes | signoff electrical |
| IR drop, partitions | 0.5% | slice 0.304% VDD, 0.298% VSS; frame manager 0.344%, 0.347% | slice 0.316%, 0.309%; frame manager 0.358%, 0.360% | signoff ir |
| IR drop, top; sum per rail | 2.5%; 3% | top 1.83% VDD, 1.44% VSS; sum with the frame manager 2.17%, 1.79% (IR SUM PASS) | top 1.86% VDD, 1.47% VSS; sum with the frame manager 2.22%, 1.83% (IR SUM PASS) | signoff ir, make ir-sum |
| Routing, DRC, LVS | 0 | pass at every level (the top's DRC on 245 of 1,225 windows) | every level passes (the top on 245 windows) | signoff routing, drc, lvs |
| Flat timing | 0 ps | func: setup +10.4 ps SS, +157.3 TT, +215.7 FF; hold +27.5 SS, +13.0 TT, **-2.2 FF** (one input); shift: hold +31.7, +16.9, +4.9 | func: setup +3.6 ps SS; hold **-2.2 FF** (the same input); shift passes | make flat-timing, flat-timing-eco |
| Clock insertion, skew (flat) | 595 ps, 100 ps | **insertion 707.2 ps SS** (590.9 TT, 531.3 FF); **skew 173.4 ps SS (152.5, 143.0)** | as the base (tree frozen) | make clock-report |
| Placed cells, whole block | about 116,000 | 152,349 (4 x 27,956 slice, 27,529 frame manager, 12,996 top) | ECO rounds: slice and top no change, frame manager 19 swaps | stage summaries, ECO round reports |
| SLVT share | 28% | slice 3.6%, frame manager 4.2%, top 5.3% | unchanged within 0.1 point | layout figures, ECO round reports |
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

- The top at the head is not signed off in either revision. Its RTL
  changed at 15a8c11 (CONFIG carried with each frame), which needs a new
  run of the top's flow from synthesis and sign-off of both revisions,
  with the own checks across the hierarchy. A run of every level was
  started for it and stopped at landing with the top in its route stage.
  In that run the slice and the frame manager, rebuilt from the head,
  signed off again (SIGNOFF PASS each; the frame manager's setup +6.0 ps
  at SS against the closing run's +10.4), and their ECO revisions were
  not run (run record: Fourteenth pass).

Each miss below stands in signoff/pending with its figure and cause.

- Clock across the hierarchy: insertion 707.2 ps against 595 ps and skew
  173.4 ps against 100 ps at SS (flat clock report, closing run; the
  eleventh pass read 663.4 and 166.3 ps). The slice clocks its registers
  219.5 to 376.6 ps after its pin (the ninth pass 208.4 to 322.1 ps): the
  net above its g_set[1] r2_clk branch was routed with 119.5 um of M5
  against 53.4 um, and that branch is now the latest sink. The trunk still
  takes eight to eleven stages of about 40 ps to the partitions' pins.
  The plan's budget (trunk 300 ps, partition 270 ps with 50 ps inside)
  needs fewer, longer trunk stages on the upper metals and a shallower,
  balanced slice tree. The fourth to twelfth passes reshaped the tree
  without meeting it.
- Flat timing: hold -2.2 ps at FF from s_axis_tuser[1] to
  u_ingress/pin_user[1]_reg. Port budgets count from the mean clock
  arrival of the registers a session sees: at the top its own registers,
  which are clocked later than the whole block's mean (about 9 ps at FF,
  26 ps at SS), so the flat check's budget starts earlier than the top's
  sign-off's, which passes (+6.7 ps on that path). One attempt, moving
  the inputs' hold budget 27 ps earlier in the top's repairs, took input
  setup to -86.0 ps at SS and was reverted (run record: Thirteenth pass).
  The same record traces the slice's clock spread to a congested pin
  strip under one clock net and one register on a first-level buffer;
  neither is fixed.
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
