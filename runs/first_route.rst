First route of every level
==========================

The first pass took the stitched placements of the slice, the frame
manager and the top through the clock tree, global and detailed routing, a
repair stage on the extracted wires, fill, GDS and views, and then ran
`signoff run` on each level. This record gives what each step found and
what was changed for it. Figures of the final state are in the table of
runs and in the README.

Clock trees
-----------

With RVT buffers the slice's tree took 438 ps (mean, SS, with the 48 ps of
its port driver) from the pin to the registers. The top's trunk from the
southwest corner to the slices' pins is close to 400 ps, so the sum was
far over the 595 ps cap. The partitions' trees were built again with LVT
buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Mean register arrival at SS, RVT tree
     - LVT tree
     - Spread, LVT tree
   * - kfec_slice
     - 438.0 ps
     - 368.5 ps
     - 58.1 ps
   * - kfec_fmgr
     - 405.9 ps
     - 351.9 ps
     - 52.4 ps

The tree builder put the top's registers, its clock gates and the
partitions' pins on one macro tree and balanced them against the
partitions' insertion delay with 373 delay buffers. The branches then lay
from -263.7 to +154.1 ps around their mean. The top now takes the
partitions' clock pins off the net before the tree is built and lays its
own trunk (flow/cts_trunk.tcl): BUFx24 every 120 um from the clock pin up
the west channel and along the spine, with one tap for each partition.
The top's own tree is delayed and the early taps padded until each
partition's pin arrival plus its insertion delay from its view lies within
10 ps of the top's mean register arrival. At 60 um spacing with BUFx16f the
line took 0.65 ps/um, and the frame manager's tap came 390 ps after the
clock pin.

.. code-block:: text

   trunk 10 buffers, top tree delayed by 6 buffers, 17 tap pads
   top register mean arrival 687.7 ps at SS
   u_fmgr     pin  414.8 ps + insertion  281.4 ps =  696.2 ps,   +8.6 ps from the top's mean
   u_slice0   pin  370.2 ps + insertion  320.4 ps =  690.7 ps,   +3.0 ps from the top's mean

The insertion delay from the clock pin to the registers is therefore near
690 ps at SS, against the cap of 595 ps. The plan's budget assumed a trunk
of 282 ps on double-width M6 and M7 and 229 ps inside a partition; the
trunk is estimated on M5 wire and takes about 400 ps, and the partitions'
trees take 280 to 320 ps. This miss is open.

Slice routing
-------------

The slice's first global route overflowed by 65 where its first channel
meets the pin strip, and the router gave up inside timing repair
(GRT-0232). The tree stage had inserted 5,457 hold buffers, most of them
for the inputs: with an input delay of 0 against the mean clock arrival,
every input needed about 100 ps of hold at the port register. The spine
register of the top and its repeated wire take longer than 10% of the
period at FF, so the slice's inputs now change no sooner than 10% of the
period after the edge (its configuration states the same budget). Hold
repair then inserted 3,855 buffers, setup after the tree rose from +11.1
to +64.0 ps at SS, and the first global route had no overflow.

Frame manager routing
---------------------

An earlier trial route had left 26 spacing markers where M6 pins stood
beside the 0.288 um M6 straps at the edge. The pin placer now keeps 0.2 um
clear of every strap that reaches an edge, and the frame manager routed
with no marker. After routing, setup at SS was -30.4 ps on a path through
two INVx1 cells driving long wires (slews of 274 ps).

.. code-block:: text

      4   17.2  274.1  124.9  554.2 ^ u_solver/_07390_/Y (INVx1_ASAP7_75t_R)
      4   14.3  217.5  203.0  757.3 v u_maps/_06277_/Y (INVx1_ASAP7_75t_R)

The repair stage after routing (flow/eco.tcl) swapped one of them to SLVT
and took setup to +18.5 ps. Its first sign-off run then found two open
nets at that cell (the SLVT cell's pins differ from the RVT one's), 29 ps
of hold missing in shift mode from scan_en, and six clock pins of lockup
latches with up to 82 ps of slew at TT. The repair stage now routes the
nets of every changed cell again, repairs hold in shift mode, and buffers
clock pins with more than 60 ps of slew at SS.

Top pin access
--------------

The top's router found no access point for the four slice clock pins and
one frame manager input (DRT-0073). The partitions stood off the top's
track grid (slices at x = 10.673 um, the frame manager at y = 0.270 um).
The slices now stand on the 48 nm M5 pitch and the frame manager on
192 nm in y, and pin access finds every pin.

Top routing
-----------

The top's first global route overflowed by 212 (180 on M6) at the
egress port buffers east of the frame manager. With a 2 um margin the rows
beside the frame manager's halo took one buffer each, so the column of 146
ran 20 um past the pins at either end; m_axis outputs were detoured by up
to 900 ps. With a 3.8 um margin the first global route had no overflow.

Timing repair at global route then put 1,341 hold cells on the
partitions' inputs. Five had no site in the spine regions (DPL-0036), so
hold cells now settle beside the regions. The incremental global route
that followed ran single-threaded for 40 minutes and was replaced, for the
top, by a full global route, which overflowed and was still iterating,
with non-default rules being dropped net by net (GRT-0273), when the pass
ended. The hold cells are the slice's input hold repair moved to the top:
the slice now assumes its inputs change no sooner than 10% of the period
after the edge, and the top's spine registers and wires must provide it.

Scan exit
---------

The AND at each chain exit took scan_en, so shift mode had a path from the
scan_en input to the scan_out output that took both budgets (6 ns and
4.5 ns) in the 10 ns period. The gate now takes test_mode, which is static
for a test; the frame manager's placed shift setup went from -676.7 to
+326.4 ps at SS.

Repair stage
------------

The repair stage (flow/eco.tcl) changed four times during this pass, and
each partition was finished with the version of its own time:

* The double-spacing rule of the clock tree stayed on rerouted clock nets,
  and the frame manager's detailed route then kept 70 to 83 spacing markers
  at M1 and M2 pins through 20 passes. With the rule taken off every net
  first, the same changes routed with no marker.
* A first version buffered every clock pin over 60 ps at SS. In the slice
  that put 108 buffers into the tree, spread the register arrivals from 58
  to 175 ps and cost 285 ps of setup; it was taken out before the slice's
  final repair. The frame manager's database keeps the seven clock pin
  buffers of that version.
* Shift-mode hold is repaired in the same session over the functional
  constraints. In the slice it first ran out of buffers (RSZ-0060),
  because its shift-mode inputs still changed at 0 ps; the shift budget now
  matches the functional one (98 ps).
* repair_design cannot build trees from the incremental global routes of a
  database read from file (RSZ-0074), so it works on placement estimates.
  That undercounts the long wires of the slice's hold cells (below).

Bench and mutants
-----------------

The frame manager's own mutant draw caught 22 of 30 (73.3%, limit 85%) in
its first sign-off run. The run turnover was added to the bench: two slow
solves with a group in each memory set, frames discarded between groups,
and a late frame of the group before that closes the open group. It
catches four more and one more control mutant (26 of 30, 18 of 20). These
survive, each for a reason that no test at the ports can change:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - drn_last stuck at 1, and the drain's term count (control)
     - matters only with more than eight erasures in a codeword, which
       CONFIG refuses
   * - set_final bit 2 stuck at 1
     - equivalent: the register is loaded only with a value whose bit 2 is 1
   * - set_quiet hold value
     - moves the drain start by at most one cycle, inside the specified
       bound
   * - pivot gate enabled in ST_INVERT in place of ST_SCALE
     - loads the same pivot row a cycle earlier, before its first use
   * - crc_final stuck at 1 (control)
     - each slot's last CRC flag write before it is read is still its own

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Routing markers
     - Failed checks of the sign-off run with --record, all pending
   * - kfec_fmgr
     - +3.3 ps (shift +236.4 ps)
     - +3.0 ps
     - 0
     - structure, ir, clocks
   * - kfec_slice
     - -232.1 ps
     - +6.7 ps
     - 4
     - lvs, routing, drc, electrical, slack, ir, clocks

The frame manager passes sign-off's timing in both modes at every corner,
routing, LVS, DRC, equivalence, crossings, gate-level simulation, bench,
coverage and mutants (26 of 30 with the run turnover).

The slice was clean at +8.0 ps after routing but left 75 markers in the
pin strip over channel 0. The repair stage routed 1,430 nets again and
cleared all but four, and in doing so the wires of hold cells from the
clock tree stage grew: two HB2xp67 on the matrix broadcast to the drain
now take 489 and 340 ps, the worst of 175 slew and 14 capacitance misses.

.. code-block:: text

   252.5  636.3 ^ mtx_value_q[173]_reg/QN (SDFHx1_ASAP7_75t_R)
   488.8 1125.1 ^ hold9377/Y (HB2xp67_ASAP7_75t_R)
   339.9 1465.0 ^ hold7100/Y (HB2xp67_ASAP7_75t_R)

Not run in this pass: a second repair round on the slice, and the grid
change that the partitions' IR drop asks for (a strap pair at each edge).

Flow versions
-------------

The partitions' databases were built while the flow was changing. Where
the flow at commit a145f20 would build them differently:

* Both partitions' clock tree stages ran before repair_design was added
  after hold repair in flow/cts.tcl; the repair stage after routing repairs
  slew and capacitance in any case.
* The frame manager's repair stage still buffered clock pins over 60 ps at
  SS (seven buffers) and held no port buffers. Its route stage ran without
  -allow_congestion on the first global route, which had no overflow, and
  its last timing report was not written.
* The slice's repair stage held the buffers of the clock port net as port
  buffers, and so its two clock root buffers ended without supply
  connections; the final stage now releases held cells before connecting
  supplies, and the flow no longer holds clock buffers. Its legalization
  used the default displacement limit, which the slice, with no regions,
  does not reach.

A clean build by make gives the flow of a145f20 at every stage.
