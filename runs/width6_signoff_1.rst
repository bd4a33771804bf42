Sign-off at width 6
===================

Both levels were rebuilt with the make defaults from the RTL of commit
56903cd and the flow of commit c87e1ba, and each whole sign-off run was
made with ``--record``, which wrote the figures of ``signoff.csv``.

``lane6_signoff_1``
-------------------

The first whole run passed every check but ``record``, whose figures
were still those of width 4 (for example ``bench_cu_cycles: 1536, recorded
as 2304``). The run with ``--record`` on the same layout:

::

    SIGNOFF PASS axinite_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

``top6_signoff_1``
------------------

The first whole run on the top failed one item:

::

    FAIL  crossings    7 of 8 items passed
          fail synchroniser/u_core_reset_sync.second_stage:
          u_core_reset_to_ref.second_stage: matches no crossing that an
          earlier entry has not taken

The clear request of the reference FIFO no longer takes the write side's
copy of the core reset back into ``core_clk`` (commit 8a34a3a), so that
copy feeds only ``ref_clk`` logic and is no crossing. Its entry was taken
out of the configuration's synchronizer list, and the run with
``--record`` passed:

::

    SIGNOFF PASS axinite_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The files ``lane6_signoff_1_report.txt`` and ``top6_signoff_1_report.txt``
beside this record hold each check's line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, worst mode and corner
     - +34.4 ps
     - +56.5 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +9.6 ps
     - +9.3 ps (FF)
   * - Worst clock-pin slew at TT (limit 60)
     - 40.1 ps
     - 46.3 ps
   * - Static IR drop, worst rail
     - 0.52% (limit 2.0%)
     - 0.89% (limit 1.0%)
   * - Synthesized cells
     - 20,632
     - 17,145; 99,643 with four lanes
   * - Cell area
     - 3,976.5 um2
     - 3,918.8 um2
   * - Power from the workload run
     - 42.4 mW
     - 201.8 mW with the lanes
   * - CU interval, cost return
     - 1,536 and 28 cycles
     - 1,536 and 28 cycles

The project's own checks (``make checks``) then passed on both routed
levels: scan shift through the lane's 4 and the top's 20 chains, four-state
simulation, SLVT share (lane 12.8%, top 6.1%), lane utilization 52.0%,
channels 12.00 um, hold buffers (lane 3.31%, top 3.56% of cell area), the
lane band's drop (1.00% on VDD, 0.89% on VSS), flat timing (func at SS:
setup +0.5 ps at ``result_data[13]``, hold +9.7 ps at FF), and clock slew
(worst 64.1 ps at SS against 80 ps).

Two mutants still survive at the top, as at width 4: a lane's
``check_valid`` stuck at 0 and a spine stage's reset stuck inactive. The
run passes sign-off's mutant bar with them.
