First placement of each level
=============================

The first placements ran the project flow through make place-<level>
before its placement script had port buffering and electrical repair, and
with scratch constraints.

Slice
-----

The slice missed setup by 141.5 ps at SS::

    g_set[0].u_set/r1_data[121]_reg/D (SDFHx1_ASAP7_75t_R)  931.40 1072.94 -141.54 (VIOLATED)
    u_drain/s3_sum[7]_reg/D (SDFHx1_ASAP7_75t_R)            894.02 1009.54 -115.52 (VIOLATED)

The worst path ran from the issue stage's keep register through four BUFx2
stages with fanouts of ten and slews of 200 to 270 ps into R1. Nothing had
buffered it, because the placement script had no repair_design. Once
flow/place.tcl gained buffer_ports and repair_design (about 1,200 cells),
the same RTL reached +118.2 ps. The worst path is then the product logic
(issue data, multiply, XOR into R1), almost all gate delay, so a split of
each set into per-channel units, which had been considered, would not have
gained much and was not made.

Top
---

The top missed setup on m_axis_tvalid (-52.9 ps, later -92.9 ps), whose
reset gate was driven by the one clk reset synchronizer beside the south
pins, across the die to the east edge. The two stream gates got
synchronizers of their own (u_ingress_reset_sync, u_egress_reset_sync), and
the path then had +90.6 ps.

The top also showed eight unconstrained endpoints in the coefficient path:
the frame manager drives coef_value[7:0] with the constant a^0 = 1, so its
abstract has no arc there. The top now ties that byte instead of carrying
it along the spine.

Result at 9c7f521
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS
     - Hold at FF (func)
     - Utilization after scan
     - After placement
   * - kfec_slice
     - +118.2 ps
     - -1.3 ps
     - 51.8%
     - 54.3%
   * - kfec_fmgr
     - +75.6 ps
     - +0.8 ps
     - 53.8%
     - 55.5%
   * - kfec
     - +128.6 ps
     - +8.7 ps
     -
     -

The slice's hold misses are the macros' write-data pins fed straight from
R2 (about 59 ps of arrival against 50 ps of hold plus 10 ps of
uncertainty); they are for hold repair after the clock tree. All figures
use ideal clocks and placement estimates of the wires.
