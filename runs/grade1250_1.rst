1,250 MHz grade: closure by class
=================================

Runs of 2026-12-24 on the frozen RTL, at core_clk 800.0 ps, with the
constraints, outlines and flow of the 1,188 MHz grade and ``GRADE=1250``
(``make GRADE=1250 ...``, build folder ``build/1250/``). Slack is in ps at
the slow corner in the functional mode unless stated. "Flat" is the
project's flat timing check (``make GRADE=1250 check-flat-timing``), which
links every lane's netlist and parasitics into the top.

Lane
----

The lane's worst path at 1,188 MHz was the SATD unit's half sum, +34.4 ps
at 841.75 ps, so about 7 ps short at 800 ps if nothing else changed. The
lane's flow was run unchanged at 800 ps: setup repair after placement, the
SLVT budget (30% share, 10 ps margin) and repair after the tree and after
routing took the path where it needed to go.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,188 MHz (``release_1``)
     - 1,250 MHz
   * - Setup, sign-off
     - +34.4 ps
     - +23.3 ps
   * - Hold, sign-off
     - +9.6 ps
     - +9.5 ps
   * - Worst path (flow's final report)
     - ``u_satd.half_sum``
     - ``u_satd.half_sum[1][15]``, +14.1 ps; ``cost_valid`` output +16.8 ps
   * - SLVT share
     - 12.8%
     - 22.5% (own check)
   * - Hold buffers
     - 3.31%
     - 3.70% of cell area (own check)
   * - Utilization
     - 52.0%
     - 52.8% (own check)
   * - Synthesized cells
     - 20,632
     - 21,481

``signoff run signoff/axinite_lane_1250.toml --record`` gave SIGNOFF PASS
(28 checks passed). Its first run failed three checks, each fixed in the
configuration and not in the design: ``power`` and, behind it, ``ir``,
since the workload bench ran core_clk at its default 841.75 ps (the grade's
configuration now passes ``+period_ns=0.8``), and ``sdc``, since the new
shift-mode budget of the lane's ports held ``best_cost`` to the 320 ps of
the other inputs (it now has its own 140 ps entry in both modes, as in the
functional mode).

Top: own paths
--------------

With the lane's views of this grade and the top's flow unchanged, the top's
own timing in the functional mode failed only at three result ports
(``result_data[43]`` -60.2 ps, ``[53]`` -45.9 ps, ``[63]`` -23.9 ps); the
next ends were ``result_data[39]`` +0.9 ps and ``scan_out[7]`` +4.4 ps.
Flat timing gave the
same picture: setup -44.8 ps at ``result_data[43]``, hold +9.9 ps (FF).

Top: the result port
--------------------

The path to ``result_data[43]`` before the fix, from the flat report
(launch and reference clocks laid out to the register):

::

    645.9 ^ u_result_output.entry_data[1][43]/CLK   21 levels of the top's tree
    710.1 v .../QN                                    clock to output 64.3
    925.5 v remap11574/Y (NOR2x2)                     read mux and select, 215.4
   1056.4 ^ result_data[43] (out)                     5 inverters to the west edge, 130.9
   1362.5 ^ u_lane0/u_aligner...entry_row[77]/CLK    register the budget counts from
   1011.6   required (-25.0 uncertainty, +18.1 pessimism, -361.0 outside)
    -44.8   slack

What the path is made of:

* clock insertion at the result registers 645.9 ps against 562.5 ps at the
  register nearest the mean arrival (a lane's register, at 1362.5 - 800):
  the result registers are clocked 83.4 ps late;
* the read mux of the two-entry buffer and its select, 215.4 ps from the
  register's output, most of it buffers on long wires;
* the wire to the west edge, 130.9 ps through five inverters.

The 135 registers of the result buffer stood between 41.8 and 208.1 um from
the west edge (mean 154.4 um), drawn east by the search engine that writes
them, while the result pins lie on the west edge between 78.3 and
157.2 um up. The cause is the placement of the buffer.

Fix: ``flow/top/result_region.tcl`` puts the result buffer's cells, and
every cell that drives a result port alone back to those registers (201
cells, 66 of them port drivers), in an 8 um strip along the west edge
across the result pins and 5 um past them (``TOP_RESULT_REGION_WIDTH``,
set at this grade only). The writes into the buffer come from the search
engine and have most of a cycle for the longer wire. With the strip, the
memory clock step found no net among the eight nearest its aim for the
candidate memory that led by 60 ps with a slew within 70 ps (the step
stopped the flow, as it should); it now tries 20 nets at this grade.

After the fix (``result_data[2]``, the worst result port):

::

    569.2 ^ u_result_output.data_entry[0]/CLK       launch clock 76.7 ps earlier
    638.8 v .../QN                                    clock to output 69.6
    826.5 ^ result_data[2] (out)                      mux and wire 187.7
   1281.7 ^ u_lane0/...slot_values[37]/CLK           register the budget counts from
    916.9   required
    +90.4   slack

The data path from the clock edge shrank from 410.5 to 257.3 ps, and the
launch clock came 76.7 ps earlier, since the strip lies beside the clock
port. The result registers are still clocked 87.5 ps after the reference
register. Feeding their leaf buffers from an earlier net of the tree was
tried as well (a step of the clock tree that timed each of the nearest
eight trunk nets within 150 um for every leaf): the next level up was
already earlier than the aim, and no leaf improved, so the step was taken
out again, and the tree is as the builder made it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the strip
     - After
   * - Top, own timing, setup
     - -60.2 ps (``result_data[43]``)
     - +11.5 ps
   * - Flat setup, functional, SS
     - -44.8 ps (``result_data[43]``)
     - +9.6 ps (``scan_out[5]``)
   * - Worst result port, flat
     - -44.8 ps
     - +90.4 ps
   * - Flat hold, FF
     - +9.9 ps
     - +8.8 ps
   * - Result registers from the west edge
     - 41.8 to 208.1 um
     - 5.4 to 7.2 um
   * - Hold buffers, top
     -
     - 4.57% of cell area (own check)
   * - SLVT, top
     -
     - 9.3% (own check)

The worst flat end is now ``scan_out[5]``, a lane's scan output timed in
the functional mode against the test ports' 300 ps, at +9.6 ps.

The "before" layout was rebuilt in a separate checkout with
``TOP_RESULT_REGION_WIDTH=0 TOP_MEMORY_CLOCK_TRIES=8``; it repeated the
first run's figures to the digit.

Sign-off
--------

``signoff run signoff/axinite_top_1250.toml --record -j 8`` on this layout,
after the lane's run, gave SIGNOFF PASS (29 checks passed; the levels
check read the lane's PASS). ``grade1250_signoff_1_report.txt`` holds the
check lines and figures of both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, worst mode and corner
     - +23.3 ps
     - +26.5 ps
   * - Hold, worst mode and corner
     - +9.5 ps (FF)
     - +9.9 ps (FF)
   * - Clock-pin slew at TT
     - 37.2 ps
     - 46.8 ps
   * - Static IR drop
     - 0.51%
     - 0.92%
   * - Cell area
     - 4,116.1 um2
     - 4,248.2 um2
   * - Die area (goal)
     - 18,895.7 um2 (at most 18,900)
     - 100,385.7 um2 (at most 100,390)
   * - Power, workload
     - 43.9 mW
     - 209.7 mW, with the lanes

The own checks of the grade (``make GRADE=1250 checks``) passed on the same
layouts: scan shift through 4 and 20 chains, four-state simulation of the
RTL and the netlists, SLVT 22.5% (lane) and 9.3% (top), utilization 52.8%,
channels 12.00 um, hold buffers 3.70% and 4.57%, band drop 1.02%, clock
tree at every corner, and flat timing: setup +9.6 ps (SS, functional),
hold +8.8 ps (FF). The clock-slew check gave at most 57.0 ps (lane) and
72.8 ps (top, at a leaf buffer's input) at SS, against 80 ps.
