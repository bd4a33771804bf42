Lane placement, first pass
==========================

The lane was synthesized from the full RTL and placed in the planned outline
of 195 x 97.7 um, with scan flops swapped, the four window memories in
facing pairs and the M6-free south band.

The placed cells took 3,016 um2, against the 3,700 um2 that the plan had
assumed, so the lane would have reached only 48.5% utilization after the
expected 15% growth from the clock tree and repair. The outline was cut to
187.92 x 93.96 um, which keeps the 2:1 aspect and projects to 52.6%.

The flow's stock repair on the unplaced netlist swapped about 3,400 cells to
SLVT (42% of the cells) to recover 18 ps, far over the 32% cap. That repair
was replaced by removing the synthesis buffers before placement, and setup
is now repaired after detailed placement, followed by a pass that moves the
cells with the most slack back to LVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Outline (um)
     - 195 x 97.7
     - 187.92 x 93.96
   * - Utilization
     - 48.5% projected after growth
     - 50.0% placed, 52.6% projected
   * - Setup WNS at SS (ps)
     - -46
     - -25.3
   * - SLVT share of cells
     - 42% after the stock repair
     - 30.0%

The second pass's worst paths are arithmetic in the vertical and horizontal
filters, the SATD row transform and the accumulator, each about 36 cells
deep with little wire, for example ``u_vertical.tap2[0]`` to
``u_vertical.low_sum[3][21]`` at -25.3 ps. They are left to the RTL.
