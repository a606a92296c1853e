Tenth pass: the clock taps on extracted wires
==============================================

Release 1.0 (ninth pass) left flat timing failing at SS on m_axis_tready
(-35.5 ps) and the flat clock report at 692.4 ps of insertion and 176.2 ps
of skew. This pass traced the imbalance behind both to the routed taps,
changed the top's clock steps and the slice's grid, and tried each change
on the release build's databases. Nothing was signed off in this pass:
the release databases and verdicts stand, and no level was built to the
end with the changed flow.

Cause
-----

On the release top, the route stage had extracted the trunk at double
width, and the first repair run took the rule off and routed it again at
single width. The frame manager's pin came 67 ps later and the slices' 30
ps later than the route stage had timed them, so the taps that the tap
stage had met on global routes came out far apart:

.. list-table::
   :header-rows: 1

   * - Partition (release top, first repair database)
     - SS from the top registers' mean
     - FF from the top registers' mean
   * - u_fmgr
     - +88.3 ps
     - +75.6 ps
   * - u_slice0 to u_slice3
     - +31.6 to +44.7 ps
     - +30.0 to +41.3 ps

The frame manager's branch also runs 202 um of single-width M6 from its
branch buffer to its landing buffer (124 ps for that stage at SS). The
repair's hold pass then put 295 hold cells on the paths into the
partitions, and three of them on m_axis_tready, whose flat budget starts
from the mean of all registers.

Changes (commits d1d851c, 4abd8e2, 83ad24d)
-------------------------------------------

- flow/tap_trim.tcl, in the first two repair runs at the top: the taps
  are measured on the extracted wires and trimmed with stacked stages
  (tap pads and added branch stages taken out, pads added at a pin, a
  stage added or removed in front of the top's own tree).
- The trunk is routed at the default width from the route stage on.
- flow/cts_early.tcl: a register on an upper net of a tree moves to the
  nearest leaf within 25 um.
- A strap pair beside the slice's clock pin was tried and taken out again
  (below).

Trials
------

The trim on the release top's first repair database (ECO_IN=5_1_eco),
the committed script, seven repair-run threads:

.. code-block:: text

   after 8 steps: trim_remove_pad u_fmgr (x3), trim_remove_pad u_slice0,
     trim_remove_pad u_slice3, trim_add_top_stage, trim_remove_pad u_slice1,
     trim_remove_pad u_slice2
     u_fmgr       -2.6 ps at SS,  +20.5 ps at FF from the top's mean
     u_slice0     -0.1 ps at SS,  +13.5 ps at FF
     u_slice1    -11.2 ps at SS,   +4.0 ps at FF
     u_slice2    -13.3 ps at SS,   +2.1 ps at FF
     u_slice3     -4.4 ps at SS,   +9.0 ps at FF

An earlier version of the script (six steps, the same end within 0.2 ps)
was run through the whole repair run: 10 hold cells against the release
run's 295, setup +30.8 ps at SS (release +20.4), hold +5.4 ps at FF
(+1.7), top registers 612.2 ps mean and 673.1 ps latest at SS (590.6 and
650.7), the frame manager's pin 390.2 ps (460.0). The committed script
was not run through a repair run to the end.

The slice was rebuilt from its floorplan with a strap pair beside its
clock pin and the early-register move. Its tree stage spread the
registers over 68.2 ps (release 114.2 ps), but its route came out slower:
the clock pin's net 16.9 fF against 10.0, the drain's next_clk branch
57 ps slower to its far leaf, registers 263.7 to 373.9 ps after the pin
(release 205.5 to 318.0) and hold -78.5 ps at FF after the route
(release -4.8). One register moved to a leaf 65 um away came 110 ps late.
The run was stopped before its repair stage, the strap pair taken out
and the move bounded to 25 um. The slice's ECO revision therefore still
misses IR at 0.502%.

The top was then started again from its floorplan on the release slice,
but stopped in placement when the build disk filled (10:57). It was not
run again in this pass.

Review
------

The changes were checked against the requirements by working cases
through them (doc/design_review.rst, R4-1 to R4-6). The insertion limit
stays out of reach with this structure (R4-1), and the trim's routed
result and repeatability are unmeasured (R4-4).

Not run
-------

A full build of the top with the trim, its sign-off, its ECO round, flat
timing and the clock report on it; the slice's repair stage with the
early-register move.
