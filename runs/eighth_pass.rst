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
