Lane placement after the arithmetic rework
==========================================

``lane_place_2`` missed by 25.3 ps on paths that were arithmetic alone: the
vertical filter formed three variable shift-and-add products and their sum
in one cycle, 36 cells deep with about 760 ps of cell delay, and the
horizontal filter, the SATD row transform and the accumulator were close
behind. The tap registers also drove 57 to 64 loads each.

The RTL now reduces each filter's six products, and the four terms of each
row transform output, to a sum word and a carry word in one stage and adds
them in the next. The negative taps multiply the complemented sample, so
every product is positive and a constant restores the sum, and each filter
column has its own tap registers. The latency and the ports did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_place_2``
     - ``lane_place_3``
   * - Synthesis cells
     - 20,964
     - 13,063
   * - Synthesis WNS, ideal clocks (ps)
     - -183.1
     - -77.9
   * - Placed WNS / TNS at SS (ps)
     - -25.3 / -1,307
     - +46.0 / 0
   * - Placed hold, ideal clocks (ps)
     - +13.0
     - +12.9
   * - Placed cells with taps (um2)
     - 3,057
     - 2,319
   * - Placed utilization
     - 50.0%
     - 46%

The worst placed paths are now ``cost_valid`` at +46.0 ps and the filters'
sum-word registers at +46.9 to +55.9 ps. Synthesis's own worst paths are the
reset and ``test_mode`` fan-out into the lane's control (-77.9 ps), which
synthesis leaves unbuffered; after placement they have more than +46 ps.
The run was made in a separate build folder with the committed flow, so the
lane's main build still held ``lane_place_2`` afterwards.

Because the lane now has about half of the planned cells, 46% placed
utilization is below the 52% target, and the outline must shrink again. The
figure that sets it comes from the first routed pass.
