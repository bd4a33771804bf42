First layouts at width 6
========================

The lane at ``HFILT_WIDTH`` = 6 (commit e4183dd) synthesizes to 20,636
cells against 13,059 at width 4. Synthesis's own worst ideal-clock path
(-168.9 ps) is the 18-bit add of the horizontal filter into the row store,
whose value fans out to the 12 store entries of its unit unbuffered; its
layout estimate, with buffering, is met (+0.2 ps at the vertical filter's
sum). A first version without the horizontal input register had +2.4 ps
by that estimate on the group and half selects into the filter, so the
selected rows are registered before the filter, and the rounding moved
into the row transform's cycle to keep the latency at 24 edges.

``lane6_place_1`` and ``lane6_place_2``
---------------------------------------

The first outline, 192.24 x 90.72 um, was set from synthesis's 3,114 um2
of cells. Placement took 3,870 um2 with scan flops, taps and repair, and
the floorplan check failed on utilization:

::

    utilization: cells 3870 um2, memories 5618 um2, core 17136 um2, placed 55.4%,
      with 1.15 growth 58.8% (target 52%)
    FAIL: utilization 58.8% after growth is more than 3.0 points from 52.0%

The check's 15% growth from placement to routing was the plan's guess. The
width-4 lane grew from 2,319 um2 placed (``lane_place_3``) to 2,417 um2
routed (``lane_route_2``), 4%, so the growth is now 1.04 and the outline
194.4 x 97.2 um (commit 450a556). The taller lane keeps 2.0:1 and the
top's outline follows from it (461.9 x 217.4 um, 2.1:1).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane6_place_1``
     - ``lane6_place_2``
     - ``lane6_route_1``
   * - Outline (um)
     - 192.24 x 90.72
     - 194.4 x 97.2
     - 194.4 x 97.2
   * - Setup WNS / TNS at SS (ps)
     - +45.5 / 0
     - +46.3 / 0
     - +30.9 / 0
   * - Hold, worst corner (ps)
     - +9.8 (ideal clocks)
     - +11.2 (ideal clocks)
     - +9.7 (FF)
   * - Cells with taps (um2)
     - 3,870
     - 3,893
     -
   * - Utilization
     - 58.8% projected
     - 52.0% projected
     -

``lane6_route_1`` went on to GDS and views, and a whole sign-off run on it
passed every check of the layout (placement, grid, macros, design,
crossings, parasitics, electrical, slack, corners, equivalence, LVS,
exceptions, constraints, clocks, SDC, routing, DRC, RTL). The checks that
run the testbench failed (bench, coverage, mutants, gate simulation, and
power and IR, which take their activity from the workload run), because
the testbench still drove reference words as rows.

``top6_route_1`` to ``top6_route_3``
------------------------------------

The top on the new lane routed with functional setup +18.3 ps and hold
+10.2 ps, but the project's clock-slew check showed the spine's registers
at 69.5 ps at TT and 74.0 ps at SS, against sign-off's 60 ps at TT (the
specification's 80 ps at SS passed):

::

    6512 clock tree pins on 319 nets, worst slew 69.5 ps at
      g_spine\[0\].u_fill_stage.data_out\[95\]$_DFF_P_/CLK

The leaf that drives that pin, ``clknet_leaf_34_core_clk``, held 32
registers within 10 um, but its BUFx16f stood 58 um east of them, at a
branch point of the tree, and the leaf wire alone took the edge there.
Other leaves of the spine held up to 46 registers over 50 um, since the
builder fills its clusters to its count before their diameter. The runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst clock slew TT / SS (ps)
     - Functional setup (ps)
   * - ``top6_route_1``
     - settings of width 4
     - 69.5 / 74.0
     - +18.3
   * - ``top6_route_2``
     - leaf buffers moved to the middle of their registers
     - 71.4 / 73.6, at the input of the moved buffer, whose parent net
       then spanned 93 um
     - +31.7
   * - ``top6_route_3``
     - no tree wire over 40 um, no move
     - 67.5 / 71.9, leaves of up to 46 registers over 50 um
     - +8.1
   * - ``top6_route_4``
     - both, and at most 16 registers a leaf (commit c87e1ba)
     - 48.0 / 64.1
     - +7.8

``top6_route_4`` has 309 leaves where ``top6_route_1`` had 161. Its
worst setup ends are the result port (``result_data[13]``, +7.8 ps against
the 380 ps output budget) and the scan outputs in the functional mode; all ten
worst ends listed are output ports. Every run here used 8
threads, while the make default is 5, so their figures are only
comparable with each other; the sign-off runs use the default.
