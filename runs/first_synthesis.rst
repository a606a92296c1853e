First synthesis and the choice of TERMS
=======================================

The first synthesis of each level at full size set TERMS, the number of
drain terms each slice lane applies a cycle. The plan asks for the value
between 4 and 8 that brings the slice nearest 21,000 cells.

The slice was synthesized in a scratch Yosys run (read_slang, flattened,
RVT at SS, ABC at 980 ps) at both ends of the range:

.. list-table::
   :header-rows: 1

   * - TERMS
     - Cells
     - Flops
     - Clock gates
   * - 8
     - 18,048
     - 3,518
     - 14
   * - 4
     - 15,718
     - 3,358
     - 14

TERMS = 8 is nearest, and it stays. The project flow (make synth-kfec_slice,
units kept, ABC at 500 ps) later gave 21,644 cells for the slice, 24,849 for
the frame manager and 7,697 for the top's own logic at commit 9c7f521
(build/<level>/reports/synth_summary.txt), against planned sizes of 21,000,
20,000 and 12,000. The frame manager's excess is mostly in the erasure maps
(2,048 flops) and the solver tables; the top is smaller than planned because
its spine stages are plain registers.

Not checked: the effect of TERMS below 8 on placed timing. A bench run at
TERMS = 4 (python3 tests/run_terms.py 4) passes the workload, encode and
uncorrectable runs on a copy of the RTL.
