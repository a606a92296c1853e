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

![Placed column slice: eight macros as four face-to-face pairs, the logic in
their channels, pins on the spine-facing edge](doc/images/kfec_slice_place.png)

The picture is the placed kfec_slice at commit 9c7f521 (before scan stitching), drawn by
flow/picture.py at 0.12 um a pixel and scaled to 800 pixels.

## Status

The RTL, the testbench, the constraints and the flow through placement are
in place at every level. Nothing has been routed, so nothing is signed off:
no `signoff run` has been made beyond the checks that CI runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress throughput | 1000 words per kcycle | 1000 | bench, CI of 75a6c91 |
| Egress throughput | 1000 words per kcycle | 1000 | bench, CI of 75a6c91 |
| Mutants caught | 26 of 30, 14 of 20 in control | 90%, 80% | CI of 75a6c91 |
| RTL coverage | 90% lines and branches | 99.3%, 97.8% | CI of 75a6c91 |
| Slice cells after synthesis | 21,000 planned | 21,644 | CI of 75a6c91 |
| Frame manager cells | 20,000 planned | 24,965 | CI of 75a6c91 |
| Top's own cells | 12,000 planned | 7,697 | CI of 75a6c91 |
| Slice starting utilization | 52% | 51.8% | CI of 75a6c91 |
| Frame manager starting utilization | 54% | 53.8% | CI of 75a6c91 |
| Placed setup WNS at SS, slice | within 49 ps of 0 | +113.4 ps | CI of 75a6c91 |
| Placed setup WNS at SS, frame manager | within 49 ps of 0 | +35.5 ps | CI of 75a6c91 |
| Placed setup WNS at SS, top | within 49 ps of 0 | +117.6 ps | CI of 75a6c91 |
| SLVT share after placement | at most 20% (28% hard) | 1.9%, 3.1%, 1.8% | make report, 9c7f521 |
| Scan chains | eight a level | 8, of 439 to 440 (slice), 700 to 701 (frame manager), 2,832 to 2,838 (top through the partitions) flops | CI of 75a6c91, scan shift run |
| Channels between partitions | at most 12 um | 10.67 um | CI of 75a6c91 |
| Outline | 2:1 | 482.112 x 241.056 um | CI of 75a6c91 |

Timing figures use ideal clocks and wires estimated from placement, in the
functional mode. The frame manager's +35.5 ps is below the plan's 40 ps of
ECO headroom (path from m_axis_tready to the egress queue count). The macros
have a typical view only, so every figure that rests on them is an
estimate.

### Closed

- Specification, interface, design review table and reference model.
- Full RTL at size: four slices with eight macros each, the frame manager
  with two, the top with its spine, registers and crossings.
- Testbench: eleven runs, all passing on the RTL, with mutants in CI; a run at
  TERMS = 4 on a copy of the RTL (tests/run_terms.py).
- Constraints for func and shift at every level, sign-off configurations,
  and `signoff run --early` passing at every level.
- Synthesis, scan flop replacement, floorplans, power grids and placement at
  every level, with the stage and floorplan checks seen to fail on damaged
  copies.

- Scan chains: eight a level, stitched by location after global placement,
  with lockup latches, and a shift simulation of the placed netlists that
  passes at every level and fails on a broken chain (make scan-shift-<level>,
  make scan-shift-fault).
- Four-state reset simulation of the RTL (make four-state-rtl), with its
  fault run.

### Open

- No clock tree, routing, GDS, hand-off views or sign-off run at any level.
  The project's flat timing, clock report and IR sum scripts exist and fail
  until routed levels exist (signoff/pending).
- Shift mode: scan_en to scan_out through the exit AND misses setup at SS by
  661 ps (slice), 677 ps (frame manager) and 832 ps (top).
- Gate-level simulation, equivalence, crossings, power and IR drop have not
  been run.
- The flow's own shift-mode reports leave the registers behind clock gates
  untimed, because OpenSTA passes no clock edge through an ICG whose SE is
  held at 1 (test_mode). Sign-off times them; the flow does not yet.
- RTL freeze has not been declared.

## Using the repository

Required tools: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` (cells, LEF, Liberty and fakeram
views are used in place).

The test command, which CI runs through `.ci/run`:

    make -k -j3 ci

It runs the model's self-test, the macro model test, `signoff run
signoff/kfec.toml --only lock,design,bench,mutants`, the flow of every level
through placement with the stage and floorplan checks and their fault
tests, and `signoff run --early` on every level. It took 10 minutes on this
machine's 15 cores.

| Target | Result |
|---|---|
| `make synth-<level>` | build/<level>/1_synth.v |
| `make floorplan-<level>` | build/<level>/2_floorplan.odb (macros, pins, grid, taps) |
| `make scan-<level>` | build/<level>/2_1_scan.odb (scan flops) |
| `make place-<level>` | build/<level>/3_place.odb and reports/place.png |
| `make abstract-<level>` | LEF and per-corner Liberty of a partition for the top |
| `make report-<level>` | timing in both modes at SS and FF |
| `make check-stage-<level>`, `make check-floorplan-<level>`, `make check-faults` | the project's own placement checks |
| `make early-<level>` | `signoff run --early` on the placed level |
| `python3 tests/run_terms.py 4` | the bench at TERMS = 4 on a copy of the RTL |
| `make scan-shift-<level>`, `make scan-shift-fault` | shift simulation through every chain of the placed netlist |
| `make four-state-rtl`, `make four-state-fault` | four-state reset simulation in Icarus |
| `make flat-timing`, `make clock-report`, `make ir-sum` | the project's own figures across the hierarchy (need routed levels) |

Levels are kfec_slice, kfec_fmgr and kfec. The top needs the partitions'
abstracts, which make builds first.

## Documents

The documents in doc/ are the Killinite-FEC architecture (code, units,
pipeline, partition interfaces, memories, clocks and resets), the
Killinite-FEC interface (ports, registers, resets), the Killinite-FEC
physical design (floorplan, clock tree, power grid, timing budgets) and the
design review. The run table and the record of each run that decided
something are in runs/.
