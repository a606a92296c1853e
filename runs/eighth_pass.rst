Eighth pass: the slice's row-end straps, flat timing with whole wires, and hold at the partitions' pins
=====================================================================================================

The seventh pass left three items open at sign-off: one data slew pin at
the top (0.3211 ns on a net that a partition's output drives), the
slice's ECO revision at 0.505% of IR drop against 0.5%, and, in the
project's own checks, flat hold at FF (-23.6 ps) with the clock figures
across the hierarchy. This pass fixed the first two in the flow, found
that flat timing had read the nets across partition pins with half their
wire, fixed that check and the top's hold repair that it exposed, and
rebuilt the slice from its floorplan, the frame manager from its repair
stage and the top from its clock tree stage. Threads: seven a stage (the
flow's BACKEND_THREADS), four for sign-off unless named.

Changes
-------

- Slice grid (flow/pdn_kfec_slice.tcl, commit d9dbf04): a row end gets a
  strap pair 0.5 um in unless a regular pair stands in its last 1.5 um
  (2.5 um before). In the seventh pass's ECO revision an SRAM clock
  buffer 0.7 um inside the west row end of channel 1 drew its current
  through one via stack 1.7 um to its east, the slice's worst drop. The
  floorplan now adds pairs at x = 68.808, 82.560 and 201.480 um to the
  four of the earlier passes.
- Slew pass (flow/eco_slew.tcl, commit d9dbf04): a net driven by an SRAM
  or a partition is no longer skipped; it has no driver to size, so its
  far loads go behind a buffer half way, as for any net that sizing
  cannot mend.
- Flat timing (flow/signoff_own/flat_timing.tcl and flat_spef.py, commit
  40e6ce3): see the section below.
- Hold at the partitions' pins (flow/partition_hold.tcl, sourced by the
  route and repair stages at the top, commit 40e6ce3): see the section
  below.
- Clock tree stage (flow/cts.tcl, commit a7ee943): where leaves are
  split, the nets above them are buffered again to 65 um after the split
  and the macros' leaf buffers; see the slice's first rebuild below.
- Own checks on the ECO revision (flow/own_checks.mk, commit 25966ea):
  `make own-signoff-eco` runs flat timing, the clock report, the IR sum,
  the four-state run and the scan shift on build/eco's netlists with the
  ECO's sign-off extractions and constraints; `make signoff` now signs off
  the ECO revision after the base and runs those checks (commit f6f8b64).

Flat timing with whole wires
----------------------------

Flat timing links the top's netlist over the partitions' netlists and
read each level's sign-off SPEF on its own (read_spef -path for every
partition instance). A net that crosses a partition pin is then one net
with two parasitic networks, and OpenSTA kept only the top's, which it
read last. `report_parasitic_annotation` on the seventh pass's final
netlists at FF: 617 drivers without any wire, 2,760 with part of it. The
worst flat hold path (u_distribution/_332_ into u_slice2/ing_data_q[14],
-23.6 ps) had its INVx1 driving 0.5 fF; the slice's own extraction holds
6.8 fF of wire behind that pin.

flow/signoff_own/flat_spef.py now joins the three SPEFs into one: each
net across a partition pin becomes one network under the top's net name,
with a shared node where the pin was, and every partition name below its
instance, '/' escaped where it is part of a name (OpenSTA splits a path
read from a SPEF at every unescaped '/'). The script reads that SPEF and
then fails where any driver with loads lacks its wire (a driver with no
load, such as an open input port or a tree's dummy load, has nothing to
time). `make flat-timing-fault` leaves the net of the slice's input93 out
of a copy of its SPEF and must see that failure; it did, on the seventh
pass's layouts: "4 drivers without their whole wire", FLAT TIMING FAIL.

On the seventh pass's top and slice with the rebuilt frame manager, the
joined reading gave at FF: 627 unannotated drivers, all without loads
(the trees' dummy loads, unread input ports, and frame manager outputs
that the top leaves open), and none partly annotated once the frame
manager's netlist and extraction matched; the path above read +2.2 ps
(6.8 fF, INVx1 29.1 ps), and the worst were -3.6 ps into
u_slice2/ing_data_q[5] and -0.35 ps into the frame manager's
gather_data_in[86]. Setup at FF +230.1 ps, clock skew at FF 156.4 ps.

Hold at the partitions' pins
----------------------------

The two remaining flat misses sit where the top's repair, timing the
partitions by their views, had met its 5 ps margin. The views fold each
partition's own clock path into the hold arc of its inputs without the
SDC's late derate of 1.05, which flat timing applies to that path: on
u_slice2/ing_data[14] the top read +8.1 ps and flat timing +2.2 ps, about
5% of the 197.9 ps at which the slice clocks its registers after its pin
at FF (its views' clock file). Around each of its hold repairs (route
stage, repair stage, and the repair stage's shift-mode pass) the top now
raises the hold uncertainty at each partition's clock pin from 10 ps by
that share: 19.4 ps at the slices, 17.2 ps at the frame manager (seventh
pass's views), and takes it off again. Tried in a session on the seventh
pass's top: u_slice2/ing_data[14] read +8.1 ps, -1.4 ps with the raised
uncertainty, +8.1 ps after it was taken off.

Frame manager
-------------

Rebuilt from its repair stage at commit d9dbf04 (its tree and route
stages are unchanged by this pass's changes: the new steps of the tree
stage apply where leaves are split, which is the slice alone, and the
route stage's full global route, whose extra iterations are now bounded,
is not run for the frame manager, whose incremental route ends; their
make dates were brought forward with `make -t`). The repair stage now
reads the constraints again after the parasitics and renames nets named
as instances, which the seventh pass's run of this stage predated: it
put one more hold cell in each of u_coef and u_egress, and the first run
resized one driver for slew. Setup +6.0 ps at SS, hold +10.2 ps at FF on
its own extraction; the second run changed nothing.

- `signoff run signoff/kfec_fmgr.toml --out build/signoff/kfec_fmgr -j 4
  --record` (started at commit d9dbf04, recorded with c886341): SIGNOFF
  PASS, 27 checks; setup +6.0 ps, hold +10.2 ps at FF.
- ECO round at 943 ps (`make eco-kfec_fmgr`): the same 23 RVT-to-LVT
  swaps on the solver's table paths, -31.0 ps to +7.7 ps at SS.
  `make check-frozen-kfec_fmgr`: FROZEN CHECK PASS. `signoff run
  signoff/kfec_fmgr_eco.toml --out build/signoff/eco/kfec_fmgr -j 4
  --record` (commit 827c32e): SIGNOFF PASS, 28 checks; setup +7.7 ps,
  hold +10.2 ps.

Slice
-----

Rebuilt from its floorplan: the floorplan stage added the pairs at
x = 68.808, 82.560 and 201.480 um (its log names the row end of each).

- First rebuild (commit d9dbf04). Tree stage on placement estimates:
  setup +81.7 ps, hold +10.9 ps at FF, registers 191.5 to 289.6 ps after
  the pin. Route stage: 0 markers after six passes; on its extraction
  setup -10.0 ps at SS, hold -91.0 ps at FF (tns -18,051 ps), registers
  222.5 to 423.4 ps (spread 200.9 ps). The late registers hang on
  clkbuf_leaf_9_u_drain/current_clk: the net above it,
  clknet_1_1_0_u_drain/current_clk, fed 31 leaf buffers (25 in the
  seventh pass) over 266 um of routed M5 and M6 (60.0 fF of wire against
  34.3 fF), and the far leaf came 168.6 ps after the driver at SS against
  63.4 ps on placement estimates. The leaf split of the tree stage hangs
  its copies on that net after the long clock wires had been buffered.
  The repair stage stopped on RSZ-0060 after 1,484 hold cells. (The
  route stage's script was edited while this stage ran; the stage wrote
  its database, DEF, SPEF and reports and then stopped on a fragment of
  the edited file after its last line.)
- Tree stage again (commit a7ee943): the nets above split leaves are
  buffered again to 65 um after the split (14 buffers on 12 nets).
  Setup +86.4 ps, hold +5.0 ps at FF, registers 206.6 to 305.1 ps on
  estimates. Its first route stage ran the full global route after the
  repair for an hour (23 of 50 extra iterations against overflow along
  the SRAMs' south ends, y 3.4 to 4.0 um) and was stopped; the full route
  now stops after 10 extra iterations (commit 827c32e).
- Route stage at commit 827c32e: first global route 0 overflow in 1.5
  minutes; the stage's hold repair on global routes met 891 endpoints
  with 15 cells, slowly, since every cell is routed again incrementally;
  the full route after the repair left 123 overflow after its 10
  iterations; the detailed route went 11,833, 2,896, 2,402 ... markers
  and ended with one (u_drain/next_matrix[61] against VDD, M3 spacing)
  after 20 passes. The stage took 89 minutes. On its extraction: setup
  +26.4 ps at SS, hold -32.4 ps at FF (tns -251.8 ps), registers 203.1
  to 323.2 ps (spread 120.1 ps, mean 278.0 ps). A concurrent `make
  flat-timing clock-report` started a second run of this stage
  at 22:15 (the own checks depend on the levels' final databases); it
  was stopped within nine minutes, before it wrote any database, but it
  truncated the stage's log and rewrote its first global route reports.
- Repair stage, first run: slew pass 75 nets (19 drivers resized, 56
  buffers half way), hold repair 122 endpoints with 128 cells, 203 cells
  changed, 457 nets routed again, 2,583, 286, 177, 42, 0 markers; setup
  +51.6 ps at SS, hold +3.6 ps at FF. Second run: 3 slew nets, 16 hold
  cells, 19 cells changed, 170, 11, 6, 2, 2, 0 markers; setup +51.7 ps,
  hold +9.6 ps at FF, registers 202.5 to 321.9 ps (spread 119.4 ps, mean
  279.7 ps; seventh pass 239.1 to 391.0 ps, mean 291.4 ps). No net driven
  by an SRAM was over the slew target.
- `signoff run signoff/kfec_slice.toml --out build/signoff/kfec_slice -j
  4 --record` (commit 827c32e): SIGNOFF FAIL, 26 passed; failed: clocks,
  8 of 3,526 clock pins over 60 ps at TT in both modes, worst 69.5 ps at
  u_drain/s3_sum[45]_reg/CLK. Setup +51.7 ps, hold +8.7 ps, IR drop
  0.46% VDD (at max_length4330, x 128.0 um, y 4.9 um) and 0.38% VSS
  (seventh pass 0.486% and 0.478%), routing, DRC and LVS passing. The
  eight pins are the registers of one leaf, clkbuf_3_4__f_u_drain/s3_clk,
  whose buffer stands at x 133.4 um, y 22.3 um, west of g_set[0]'s second
  bank, while the registers sit 40 um east beyond the SRAMs (x 171 to 180
  um): the leaf split looks at the spread of a leaf's registers (9 um
  here), not at its buffer's distance from them. The tree stage now moves
  such a buffer, with the tree builder's dummy loads, to its registers'
  centre (commit 0c87af7). That tree stage was run once in a scratch
  folder on this pass's placement: 16 leaf buffers moved, setup +78.3 ps,
  hold +8.8 ps at FF, registers 206.6 to 320.8 ps on estimates. The
  slice has not been routed with it.
- ECO round at 943 ps (`make eco-kfec_slice`): no endpoint failed (worst
  +14.7 ps at SS, hold +9.6 ps at FF), no change.
- `make check-frozen-kfec_slice`: FROZEN CHECK PASS. `signoff run
  signoff/kfec_slice_eco.toml --out build/signoff/eco/kfec_slice -j 4
  --record` (commit 0c87af7): SIGNOFF OPEN, 27 checks passed; open:
  clocks, the base's 8 clock pins (pending row). Setup +14.7 ps at SS,
  hold +8.7 ps at FF, IR drop 0.48% VDD and 0.39% VSS (seventh pass
  0.505% and 0.496%): the row-end pairs closed the IR miss of the ECO
  revision.

Top (not finished)
------------------

Started again from its tree stage at commit 827c32e against the slice's
views of this pass; the landing was made while its third repair run was
in progress, so the top has no final database, views or sign-off of
this pass.

- Tree stage: trunk and branches 27 buffers, the top's tree behind six
  like stages; target 644.4 ps at SS (seventh pass 649.9 ps), the slice's
  registers 273.7 ps after its pin (285.5 ps), every partition within
  -1.2 and +4.5 ps of the target on placement estimates.
- Tap stage, on global routes: the partitions stood 26.8 to 45.6 ps
  before the top's mean at SS; after seven pads -19.5 to -0.8 ps at SS,
  -7.0 to +5.9 ps at FF.
- Route stage: the hold repair raised the hold uncertainty at the
  partitions' clock pins to 19.0 ps (slices, 9.0 ps of their 188.7 ps
  late clock mean at FF) and 17.2 ps (frame manager), and put 11 hold
  cells in; 6,399, 809, 553, 122, 105, 102 markers in its five passes. On
  its extraction: setup +24.3 ps at SS, hold -2.7 ps at FF.
- Repair stage, first run: the slew pass read 615 nets over 290 ps (241
  drivers resized, 374 buffers half way), seven of them driven by a
  slice's output pins (rec_data), which the seventh pass had left alone;
  hold repair 49 endpoints with 40 cells; 8,413, 195, 116, 0 markers. On
  its extraction: setup +21.9 ps at SS, hold -0.6 ps at FF at one
  endpoint, which the second run repairs.
- Repair stage, second run: the slew pass read 97 nets (82 drivers
  resized, 15 buffers), hold repair 20 endpoints with 17 cells; 3,251,
  55, 20, 0 markers. On its extraction: setup +20.9 ps at SS, hold +7.3
  ps at FF. The third run was in progress at the landing.

Project's own checks
--------------------

Run by hand (the sessions of flow/own_checks.mk, one per mode and
corner, started outside make so that make would not rebuild the levels
under a running stage) on the seventh pass's top and slice with the
eighth pass's frame manager, every wire whole:

- func: setup +6.0 ps at SS, +156.5 ps at TT, +230.1 ps at FF; hold
  +40.2 ps at SS, +19.9 ps at TT, -3.6 ps at FF (tns -3.9 ps, two
  endpoints: u_slice2/ing_data_q[5] and u_fmgr/gather_data_in[86]);
- shift, test_mode left free: setup +869.5 ps at SS, hold +40.2 ps at
  SS, +19.9 ps at TT, -3.6 ps at FF (the same endpoint);
- clock: insertion 733.7 ps at SS (615.5 ps at TT, 555.4 ps at FF)
  against 595 ps, skew 179.4 ps at SS (164.1, 156.4) against 100 ps; with
  half wires the seventh pass had read 723.1 ps and 179.5 ps.

Not run in this pass: the own checks on the eighth pass's slice (its top
is not built), the layout figures, the IR sum, the scan shift and the
four-state runs on final netlists, and every own check on the ECO
revision (`make own-signoff-eco`), whose three levels do not belong to
one build in this landing.

Open
----

- The slice's 8 clock pins over 60 ps at TT (fix in the tree stage,
  commit 0c87af7, run only through that stage).
- The top: its stages from the second repair run on, and its sign-off,
  against this pass's slice; its pending rows describe the seventh
  pass's top (the slew pin may be gone, and a row that no longer fails
  makes sign-off fail).
- The clock across the hierarchy (insertion and skew), and the flat hold
  at FF, as the README lists.
- A clean `make signoff` and release 1.0.
