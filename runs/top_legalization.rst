Legalization of the top after the 2:1 outline
=============================================

Fixing the outline at 482.112 x 241.056 um raised the spine from 50 to
59 um. The next placement of the top stopped in detailed placement::

    [INFO DPL-0035]  u_matrix_broadcast/u_matrix_east_stage.data_out\[466\]_reg
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left cells of the east spine region up to 27.7 um
outside it, beyond the legalizer's default reach of 500 sites (27 um). A
longer region (40 um) made it worse (four cells). With
detailed_placement -max_displacement {100 50} every cell was legalized,
with a largest move of 27.7 um and a 1% change of wire length.
