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

The picture is the release top's final database (ninth pass), drawn by
flow/picture.py at 0.12 um a pixel and scaled to 800 pixels with
ImageMagick.

## Status: release 1.0

Release 1.0 (tag release-1.0, commit 0d47968) is the signed-off state;
every verdict and figure below comes from its runs. Since then the top's
clock steps have changed (run record: Tenth pass): the taps are trimmed
again on extracted wires in the repair runs, the trunk is routed at the
default width, and registers on a tree's upper nets move to a near leaf.
Those changes were tried on the release databases only; no level has
been built to the end or signed off with them, so the repository at its
head does not build the release databases exactly. The slice's grid is
the release's.

Release 1.0 is the closing run of the ninth pass (run record: Ninth pass:
the closing run from a clean clone). `make -k -j3 signoff` built every
level from a clean clone of commit f787c06; the top was then built again
from its second repair run with the repair stage's changed shift-mode
pass (commit 7a6427a), in a second folder on the same partitions, and
signed off. Every figure below comes from those runs; the sign-off runs
were made at commits 1171603 to fc9ee03, which changed only the list of
open items and the make files of the sign-off steps. The repository at
the release commit builds the same databases; the frame manager's
repair stage was not run again with the changed pass, whose only cells
in that level's first run (two HB2xp67 on scan_en_buffered) feed
scan-enable pins, which have no functional setup path, so the changed
pass would choose the same cells (by reasoning, not by a run).

| Level | Revision | Sign-off verdict | Open |
|---|---|---|---|
| kfec_slice | base, 980 ps | SIGNOFF PASS (26 checks) | nothing |
| kfec_fmgr | base, 980 ps | SIGNOFF PASS (26 checks) | nothing |
| kfec | base, 980 ps | SIGNOFF PASS (28 checks) | nothing |
| kfec_slice | ECO, 943 ps | SIGNOFF OPEN (26 passed) | IR drop 0.502% of VDD against 0.5% |
| kfec_fmgr | ECO, 943 ps | SIGNOFF PASS (27 checks) | nothing |
| kfec | ECO, 943 ps | SIGNOFF OPEN (28 passed) | levels: the slice's ECO revision is open |

`signoff run --release` on the levels with nothing open: kfec_slice base
SIGNOFF PASS (27 passed), kfec_fmgr base SIGNOFF PASS (27 passed),
kfec_fmgr ECO SIGNOFF PASS (28 passed), kfec base SIGNOFF PASS (29
passed).

| Target | Limit | Base, 980 ps | ECO, 943 ps | Run |
|---|---|---|---|---|
| Setup, SS | 0 ps | slice +44.4, frame manager +10.4, top +23.1 | slice +29.6, frame manager +3.6, top +9.7 | signoff slack |
| Hold, FF | 0 ps | slice +10.3, frame manager +10.3, top +2.8 | slice +10.3, frame manager +10.3, top +1.5 | signoff slack |
| Clock slew, TT | 60 ps | slice 35.6, frame manager 43.1, top 45.5 | as the base (tree frozen) | signoff clocks |
| Port registers against the mean | 49 ps (47.15 at 943) | slice 26.9, frame manager 11.4, top 33.3 | the same | signoff clocks |
| Data slew | 0.32 ns | every level passes | every level passes | signoff electrical |
| IR drop, partitions | 0.5% | slice 0.484% VDD, 0.382% VSS; frame manager 0.344%, 0.347% | slice 0.502% VDD (miss), 0.397% VSS; frame manager 0.358%, 0.360% | signoff ir |
| IR drop, top; sum per rail | 2.5%; 3% | top 1.83% VDD, 1.44% VSS; sum with the slice 2.31%, 1.83% (IR SUM PASS) | top 1.86% VDD, 1.47% VSS; sum with the slice 2.37%, 1.87% (IR SUM PASS) | signoff ir, make ir-sum |
| Routing, DRC, LVS | 0 | 0, 0 (the top on 245 of 1,225 windows, 258 rules), pass at every level | the same; the top on 245 windows | signoff routing, drc, lvs |
| Flat timing | 0 ps | func: setup -35.5 ps at SS (3 endpoints, tns -54.7 ps, all from m_axis_tready into the frame manager), +134.5 TT, +216.5 FF; hold +43.1 SS, +20.9 TT, +5.4 FF; shift: setup +910.7 SS, hold +5.4 FF | func: setup -48.4 ps at SS (5 endpoints, tns -136.2 ps, all from m_axis_tready into the frame manager), +119.2 TT, +200.3 FF; hold +43.1 SS, +20.9 TT, +5.4 FF; shift: setup +910.7 SS, hold +5.4 FF | make flat-timing |
| Clock insertion, skew (flat) | 595 ps, 100 ps | insertion 692.4 ps SS (573.5 TT, 513.4 FF); skew 176.2 ps SS (155.9, 145.5) | the same as the base (tree frozen) | make clock-report |
| Placed cells, whole block | about 116,000 | 151,363 (4 x 27,636 slice, 27,529 frame manager, 13,290 top) | the same, 1 cell swapped at the top, 19 in the frame manager | signoff placement figures |
| SLVT share | 28% | slice 3.7%, frame manager 4.2%, top 5.2% | unchanged within 0.1 point | layout figures, ECO round reports |
| Scan chains | 8 a level, flushed | pass at every level on the final netlists (the fault run fails as it must) | pass at every level | make scan-shift-final |
| Four-state after reset | no unknown control output | pass on RTL, synthesis and final netlists | pass on the final netlists | make four-state |
| Throughput | 1000 words a kcycle | 1000 in, 1000 out | the same | signoff bench |
| Mutants caught (draw, control) | 85%, 70% | slice 93.3%, 95%; frame manager 86.7%, 90%; top 93.3%, 85% | as the base (same RTL) | signoff mutants |
| Coverage, lines and branches | 90% | slice 100%, 95.2%; frame manager 98.8%, 98.4%; top 99.3%, 97.8% | the same | signoff coverage |

Timing figures are sign-off's, on its own extraction in every mode and
corner, except flat timing and the clock report, which are the
project's own (flow/signoff_own). The SRAMs have a typical view only, so
every figure that rests on them is an estimate (Killinite-FEC
integration notes, section Estimates).

### Open

Each miss stands in signoff/pending with its figure and cause.

- Clock across the hierarchy: insertion 692.4 ps against 595 ps and skew
  176.2 ps against 100 ps at SS (flat clock report). The trunk takes 345
  to 460 ps to the partitions' pins in eight to eleven stages of about
  40 ps, and the slice clocks its registers 208 to 322 ps after its pin
  (spread 114 ps) behind clock gates and three to four buffer levels.
  The plan's budget (trunk 300 ps, partition 270 ps with 50 ps inside)
  needs fewer, longer trunk stages on the upper metals and a shallower,
  balanced slice tree. The fourth to ninth passes reshaped the tree
  without meeting it.
- Flat setup at SS: -35.5 ps at three endpoints (tns -54.7 ps), all on
  m_axis_tready into the frame manager's egress queue and output gate.
  Flat timing counts the input budget from the register nearest the mean
  clock arrival of all 22,693 registers (638.2 ps at SS), the top's
  sign-off from the top's own registers, whose mean the routed tree left
  about 50 ps earlier than the partitions'. The path also carries three
  delay cells (164 ps at SS) that the top's hold repair put in at the
  frame manager's pin. The imbalance is part of the clock item above.
  The tenth pass's tap trim, tried on the release top's first repair
  database, brought the frame manager from +88.3 to -2.6 ps at SS and
  the following repair run from 295 hold cells to 10; it is not yet
  built through to sign-off.
- Slice, ECO revision: IR drop 0.502% of VDD against 0.5% at the root
  clock buffer by the clock pin; the base reads 0.484% there at 980 ps.
  The ECO may change neither grid nor tree. A strap pair beside the clock
  pin was tried in the tenth pass; the rebuilt slice's clock came out
  slower after its route, and the pair was taken out again.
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
