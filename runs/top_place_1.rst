Top placement, first passes
===========================

The top was synthesized with the four lanes as black boxes, floorplanned
from the lane's abstract (448.9 x 210.9 um) and placed with spine regions for
the spine stages and the best-cost copies.

In the first run the flow's constraints left ``scan_en`` and ``test_mode``
free with the 300 ps budget of the west edge. Every failing path then
started at a test control: ``test_mode`` to ``original_ready`` at -302 ps,
to ``reference_ready`` at -296 ps and to each lane's ``core_rst_n`` at about
-282 ps. Placement spent its timing effort on those paths, and functional
timing ended at -71 ps, with cost select's ``done_result`` path among the
worst.

Global placement and setup repair were then timed with ``test_mode`` held at
0, as the sign-off functional mode holds it, and functional WNS became
+1.0 ps. The constraints now give both test controls no input budget,
because they are static in every mode, and the flow keeps them free only
for hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Functional setup WNS at SS (ps)
     - -71
     - +1.0
   * - Best-cost update path slack (ps)
     -
     - +80.5
   * - Best-cost copy to lane pin slack (ps)
     -
     - +31.6
   * - Global-route edges over capacity
     -
     - 12, one track each

Two engine paths remain short of margin and went to the RTL: the motion
field's window-margin adders (+1.0 ps with no wire) and cost select's
``done_result``, which subtracts the rate term after the compare. The
first run's figures other than WNS were not kept.
