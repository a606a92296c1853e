Third pass: the frame manager's ports, the top's grid and taps
===============================================================

The second pass left the top with 6,207 router markers, an IR drop of
11.42% (VDD) and 11.94% (VSS) against its 2.5% share, 1,409 hold cells in
the spine's east region and one RTL change owed at freeze (run record: Top
route and the partitions' second repair stage). This pass changed the
frame manager's pins, the top's grid and the top's tap balance, made the
owed RTL change, rebuilt the frame manager and the top from synthesis, and
ran each through sign-off. The slice was not rebuilt. Figures of the final
state are in the table of runs and in the README; this record gives what
each run found and what was changed for it.

Whole sign-off run of the second pass's top
-------------------------------------------

Before the rebuild, a whole `signoff run --record` of the second pass's
top (commit 20b87d7) was made in a copy of the repository whose build held
the three levels' directories but not the partitions' own sign-off
reports. Its verdict was SIGNOFF OPEN (18 checks passed; open: equiv, rtl,
routing, ir, drc, lvs, slack, clocks, electrical, levels). Without the
partitions' reports it counted no power in the partitions (macro power 0,
against 271.8 mW in the second pass's run with --only), so its IR drop
(5.79% on VSS) and its levels verdict do not stand; its timing, routing,
DRC and LVS figures match those of the runs with --only. Its record was
not kept.

Frame manager ports and the owed RTL change
-------------------------------------------

The top's markers lay at x = 400 to 436 um, at the spine's north and south
edges. The frame manager's west ports then spanned y = 64.0 to 161.9 um
in the top, 280 of them outside the spine (91.0 to 150.0 um): the
coefficient bus at y 150 to 170, the gather, drain, sideband,
configuration, status and scan ports at 60 to 90. Their routes turned
round the east slices' corners through the 10 um channel to the frame
manager. 5,309 of the 6,350 markers of the route stage's last pass lay at
those two corners (x 420 to 436 um), 1,033 at x 400 to 420 um, above the
east slices' pin cluster at x 390 to 410 um, and 8 elsewhere.

All 795 west ports of the frame manager now stand between y = 91.8 and
148.8 um of its own coordinates (flow/floorplan_kfec_fmgr.tcl), on M4 and
M6, neighbouring tracks allowed, 57% of the free slots; the top's
floorplan stops on a port outside the spine. The change removing
sb_erased, owed at freeze, was made at the same time (Killinite-FEC
architecture, section RTL freeze); the four-state RTL run passes, and the
slice's synthesized netlist is unchanged, byte for byte, so the slice's
build was kept (its files' dates were renewed with make -t).

The frame manager's route stage, at 7 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - no overflow
   * - detailed route, 20 passes, 55 min
     - 10,727, 1,879, 1,594, 276, 158, 85, 81, 73, 73, 21, 21, 7, 7, 3, 3,
       3, 1, 1, 1, 1, 1 markers, all at the west edge beside the densest
       mtx_value ports (x 0 to 5 um, y 110 to 125 um)
   * - repair stage (extracted)
     - setup +11.4 ps at SS, no hold miss; 9 delay cells for shift hold;
       its detailed route 190, 37, 32, 17, 16, 15, 2, 2, 0 markers
   * - final
     - utilization 59.2%, SLVT 3.1%

Ports on neighbouring tracks cost the frame manager's router about twice
the passes of the second pass, and it ended clean.

Its sign-off run (--record): setup +6.5 ps at SS, hold +7.0 ps at FF (the
-4.0 ps output of the second pass is gone), and routing, DRC, LVS,
equivalence and structure pass (sb_erased is gone). Open: IR 0.69% (VDD)
and 0.77% (VSS) against 0.5%; 9 clock pins over 60 ps at TT, worst 111.9
ps at u_maps/framing[165]_reg/CLK; 10 pins over the 0.32 ns slew limit at
SS by under 10 ps, in u_maps.

The top's grid
--------------

Sign-off's IR script of the second pass (build/signoff/NAME/ir/VDD.tcl) was
run again on that pass's final top layout, with the top's grid torn up
and built anew by pdngen in the same session, and the power and feed
points unchanged:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built in the second pass: M7 0.576 um every 10.8 um, M8 under
       the bump rows every 50 um
     - 11.42%
     - 11.94% (sign-off)
   * - M7 2.0 um wide (outside the kit's rules)
     - 9.37%
     -
   * - M7 2.0 um, M8 every 10 um
     - 2.50%
     -
   * - M7 0.544 um every 10.8 um, M8 every 6 um
     - 2.95%
     - 5.69%
   * - and M7 every 5.4 um over the partitions
     - 1.78%
     - 5.77%
   * - and the core grid stopping 0.9 um from the partitions, not 1 um
     - 1.78%
     - 1.41%

The VSS figure stood apart because one rail, the first row above the south
slices, got no via to M5 (the M5 straps ended 0.05 um short of it), and was
fed from its ends over 200 um: its cells at x = 167.6 um, y = 92.07 um
were the worst of the block. The last grid of the table is the one built
(flow/pdn_kfec.tcl). M7 is limited to 0.64 um and to odd multiples of
32 nm by the kit's rules, M8 and M9 to 2 um, with 1 um between wide M8.

Tap balance
-----------

A pad delays about twice as much at SS as at FF. The second pass padded
every partition until its offset from the top registers' mean was within
8 ps at FF, which left the frame manager 39.8 ps early at SS, and the
top's repair put 814 hold cells on the frame manager's matrix outputs
inside the matrix broadcast, 117 on mtx_value and 57 on the coefficient
bus. A partition with more outputs than inputs (the frame manager: 772
outputs, 168 inputs) is now padded while a pad lowers the larger of its
two offsets; the slices (652 inputs, 41 outputs) are still balanced at FF.
The tap stage of this pass:

.. code-block:: text

   on global-route parasitics, as the clock tree stage left them
     u_fmgr      -76.3 ps at SS,  -27.0 ps at FF from the top's mean
     u_slice0    -40.9 ps at SS,  -21.4 ps at FF from the top's mean
     u_slice1    -56.0 ps at SS,  -13.6 ps at FF from the top's mean
   after 7 pads
     u_fmgr       -3.7 ps at SS,  +10.2 ps at FF from the top's mean
     u_slice0     -1.8 ps at SS,   -2.6 ps at FF from the top's mean
     u_slice1    -27.3 ps at SS,   -0.6 ps at FF from the top's mean

The tree stage before it put 2,672 hold cells in (3,270 in the second
pass), with setup +37.3 ps and hold +11.9 ps at FF on placement
estimates.

A route-stage session of the slice
----------------------------------

A make run after a comment in flow/route.tcl had changed went to rebuild
the slice's route, which the committed flow had not run since the first
pass, and it stopped in hold repair (RSZ-3009): the repair chose the input
coef_value[38], whose only load is the port buffer, held since the second
pass. The slice's files were restored to date with make -t (nothing had
been written). The port nets are now held as well as their buffers
(flow/port_buffers.tcl); the same route-stage session, stopped after hold
repair, then repaired 714 hold endpoints with 609 buffers (-33.0 ps to
+15.0 ps). The slice's full route with the committed flow has not been run.

Top route and repair stage
--------------------------

The top was built again from synthesis (floorplan, placement, tree, taps,
route, repair, final, views) at 7 threads, with the flow at commit 81b59f6:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - a trial global route on the placed database: no overflow (the
       second pass's had none either)
   * - tree stage
     - 10 trunk buffers, 1 delay buffer ahead of the top's root, 10 tap
       pads; 2,672 hold cells (3,270 in the second pass)
   * - tap stage
     - 7 pads; the frame manager -3.7 ps at SS and +10.2 ps at FF from
       the top's mean (-39.8 and -5.0 ps in the second pass)
   * - route stage, repair on global routes
     - 1 setup endpoint, 87 hold endpoints and 87 hold cells (445 and 451
       in the second pass)
   * - detailed route, 5 passes, 25 minutes
     - 6,119, 672, 318, 1, 0 markers (19,318, 10,654, 9,636, 6,350 in the
       second pass's four)
   * - after extraction
     - setup +49.0 ps at SS; hold +11.4 ps at SS, -3.9 ps at FF (one
       endpoint)
   * - repair stage
     - 4 hold cells; electrical repair 23 buffers on 6 nets; no shift-mode
       cell; its route 271, 4, 0 markers; setup +55.8 ps at SS, hold
       +30.6 ps at SS and +5.1 ps at FF

Moving the frame manager's ports into the spine and lengthening the east
region took the top from 6,207 router markers to none.

Top sign-off
------------

The top's sign-off was one whole run (`signoff run --record`, -j 9,
39 minutes), verdict SIGNOFF FAIL: 19 checks passed; failed only because
three pending rows had nothing left under them (routing, IR, functional
hold), which were then removed; open: equiv, rtl, drc, lvs, clocks,
electrical, levels, and shift-mode timing.

.. code-block:: text

   PASS  routing      no router marker
   PASS  ir           1.7759 % on VDD (12.4 mV at u_slice2), 1.4083 % on VSS (9.86 mV at u_slice1)
   PASS  slack, func  setup +52.9 ps at SS; hold +31.1 ps at SS, +5.1 ps at FF
   OPEN  slack, shift output setup -506.9 ps at SS at scan_out[3] (8 endpoints);
                      hold -23.1 ps at SS, scan_in[2] to u_counters/recovered_reg/SI
   OPEN  drc          12 markers on 245 of 1,225 windows, M4.S.1 6 and M5.AUX.3 6,
                      all at the slice's own marker spot in three slice instances
   OPEN  lvs          1 short: VSS to the u_slice0/u_slice2 mtx_value[71] net,
                      the slice's own short
   OPEN  electrical   22 slew pins at SS, worst 1.497 ns at scan_out_gate_3/A; scan_en
   OPEN  clocks       60 of 3,028 clock pins over 60 ps at TT, worst 156.1 ps
   OPEN  equiv, rtl   the partitions' 40 scan_in pins
   OPEN  levels       the slice's report predates the RTL change

The frame manager's scan exits are its chains' lockup latches, which
launch on the falling edge; the shift constraints give the scan_out ports
4.5 ns of the 10 ns period, so a path from the frame manager's pin to the
port has about 0.27 ns. The wire from the frame manager's scan_out pins to
the chain-exit gates by the south pins was unbuffered (67 fF at the frame
manager's scan_out[3]). The repair stage's shift pass had read the shift
constraints over the functional ones, which hold the partitions' scan_out
pins and the scan_in ports at 0, so it saw neither these paths nor the
scan_in hold miss.

The project's own checks on the final netlists: flat timing setup +2.7 ps
at SS, hold -50.8 ps at SS and -72.5 ps at FF (the top's distribution stage
to the slices' ing_data_q port registers; -96.0 and -87.2 ps in the second
pass); clock insertion 663.1 ps at SS (721.7 ps) and skew 167.8 ps at SS
(218.6 ps); layout figures pass; four-state simulation of the top's final
netlist passes; scan shift through the top's eight chains passes (2,902
cycles).

Repair stage run again for the scan exits
-----------------------------------------

The repair stage (flow/eco.tcl) was changed and run again on the same
routed database:

* Its shift pass now frees the scan_in ports and the partitions' scan_out
  pins, which the top's functional constraints hold at 0, and repairs
  shift-mode setup before shift-mode hold. A first run of that repair
  cloned a chain-exit gate and stopped on connecting the clone to the held
  test_mode net (ODB-0373); the repair now runs without gate cloning and
  pin swaps. The next run brought the scan exits from -515.1 to -208.6 ps
  at SS by eight Vt swaps and put no buffer on their wires; it was stopped
  in its detailed route.
* Its electrical repair now frees the partitions' scan_out pins as well.
  The run then put 55 buffers on 14 nets (23 on 6 before), the shift-mode
  setup repair found no miss left, and the shift pass put 3 delay cells
  on the scan_in paths. 62 cells changed, 81 nets were routed again (300,
  11, 2, 0 markers); setup +55.8 ps and hold +30.6 ps at SS, hold +5.1 ps
  at FF, as before.

Its sign-off, one whole run (`signoff run --record`, -j 12, 33 minutes):
SIGNOFF FAIL only on the pending row of shift-mode hold, which had nothing
left under it and was then removed; 21 checks passed; open: equiv, rtl,
drc, lvs, clocks, electrical, levels, and shift-mode setup. Against the
first run: shift setup -243.1 ps at SS at scan_out[7] (was -506.9 ps),
shift hold +31.3 ps at SS and +5.1 ps at FF (was -23.1 ps), 22 slew pins
at SS with the worst 0.551 ns at wire9799/A (was 1.497 ns at a chain-exit
gate), functional setup +53.0 ps; routing, IR, DRC and LVS as before.
The slack check run alone afterwards (--only slack), with the row
removed, is OPEN: its only misses are the scan exits' shift-mode setup,
which stand in signoff/pending. The flat timing, layout figures, four-state and
scan shift runs on this final netlist gave the same figures as before,
except the flat shift-mode setup: -228.2 ps at SS at scan_out[7], from
the frame manager's lockup latch scan_lockup_clk_7 (the first run's flat
sessions had not timed that path).

The remaining scan exit miss is in the budget: the exits launch on the
falling edge and the ports get 4.5 ns of the 10 ns shift period, which
leaves about 0.27 ns from the frame manager's pins to the ports, and the
buffered wires (one segment of 49.6 fF after wire9800) take about 0.5 ns.

Among the rules that sign-off's DRC does not judge, because stock blocks
break them too, the top shows four M8 spacing markers (M8.S.6, M8.S.7 and
two M8.S.8) along the north and south die edges, from x = 7.1 to 428.9 um,
on the new M8 grid; their cause is not yet traced.

The slice's sign-off was run again (--record) on its second-pass build,
whose report predated the RTL change: SIGNOFF OPEN, with the same figures
as before. The IR sum then passes: VDD 1.78% (top) + 0.69% (frame manager)
= 2.46%, VSS 1.41% + 0.77% = 2.17%, against 3%.
