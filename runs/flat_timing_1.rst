Flat timing and own checks on the routed levels
===============================================

``make checks CHECK_FLAT_LEVELS="lane top"`` ran every own check on the
signed-off lane (``lane_signoff_2``, grid of commit 88e3511) and top
(``top_signoff_3``, tree of commit ae2868d), RTL of commit 819aa45. The
first run failed one check: flat hold on the top read -3.0 ps at FF on
the candidate inputs, where sign-off read +7.5 ps. The check read the
constraints before the parasitics, so the helper that the constraints
source, which picks the register nearest the mean clock arrival as the
reference of the port budgets, measured ideal wires and picked a register
14 ps earlier than sign-off's. The check now reads the constraints after
the parasitics, as sign-off does (commit of the same title), and was seen
to fail again on a bad input (400 ps of setup uncertainty: -340.1 ps).
Every check then passed.

Flat timing reads each level's final netlist and extracted parasitics, the
top with each of its four lane instances' netlist and SPEF, in both modes
at the slow and fast corners, with the sign-off constraints:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS, SS
     - Hold WNS, SS
     - Setup WNS, FF
     - Hold WNS, FF
   * - top, func
     - +10.9 ps
     - +17.6 ps
     - +201.9 ps
     - +6.1 ps
   * - top, shift
     - +8,877.1 ps
     - +17.6 ps
     - +9,092.8 ps
     - +6.1 ps
   * - lane alone, func
     - +34.9 ps
     - +16.7 ps
     - +325.6 ps
     - +10.0 ps
   * - lane alone, shift
     - +9,193.2 ps
     - +16.7 ps
     - +9,272.8 ps
     - +10.0 ps

The worst paths, from the reports (slack in ps):

::

    top, func, SS, setup, core_clk
      result_data[36] (output)                                10.9
      result_data[51] (output)                                25.3
      u_lane3/u_satd.half_sum[1][10]$_DFF_P_/D                34.9
    top, func, SS, setup, ref_clk
      u_reference_fifo.write_open$_DFF_P_/D                  127.1
    top, func, FF, hold, core_clk
      u_candidate_intake.pending_data[58]$_DFFE_PP_/D          6.1
      u_candidate_intake.pending_data[93]$_DFFE_PP_/D          6.4
    top, func, FF, hold, ref_clk
      u_reference_fifo.g_entry[2].entry_data[1]$_DFF_P_/SI    10.5

The worst setup path inside the lanes, in the SATD unit, reads the same in
the top as in the lane alone (+34.9 ps). The worst ends of the top are its
ports, whose budgets count from a reference register: flat, the mean
arrival takes in the lanes' 8,196 registers too, so the reference differs
from sign-off's, which sees the lanes as blocks. Sign-off read +62.1 ps of
setup and +7.5 ps of hold on the top (``top_signoff_3``). The flat
figures are the project's own timer's, on the flow's extracted wires.

The other own checks on the routed levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - Scan shift through every chain
     - 4 chains, 2,047 scan flops
     - 20 chains, 14,052 scan flops (lanes included)
   * - Four-state simulation, no control output unknown
     - in the top's netlist run
     - RTL and final netlists pass
   * - SLVT share (at most 32%)
     - 3.8%
     - 4.3%
   * - Utilization (52% +- 3 points), channels (at most 12 um)
     - 52.1%
     - widest channel 12.00 um
   * - Register skew and insertion of core_clk, SS
     - 8.9 ps, 212.9 to 221.8 ps
     - 40.4 ps, 401.0 to 441.4 ps
   * - Hold-buffer area (at most 5%)
     - 2.50% (715 buffers)
     - 3.01% (1,392 buffers)
   * - IR drop in the band without M6 (at most 2.0%)
     - 1.47%
     -
   * - Clock-tree slew at every pin, mode and corner (at most 80 ps)
     - 52.2 ps worst (shift, SS)
     - 60.1 ps worst (SS); 53.8 ps at TT
