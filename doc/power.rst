Power revision
==============

The power revision of the 1,188 MHz grade is made on the routed databases
of the ECO revision, the layout that goes to the SoC. It swaps cells to the
same cell at the next higher threshold voltage, SLVT to LVT and LVT to RVT,
where the paths have slack to spare. A twin has the same outline, pin
shapes and metal, and differs only in its threshold implants, so no cell
moves and no wire changes. The clock trees with their registers and clock
gates, the memories, the lanes inside the top, the pins and the outline
stay as the ECO revision has them, and so does the logic function. Hold
buffers may be swapped like any other cell, and none is removed.

Every target of the ECO revision holds on the power revision, with at
least 10 ps of setup slack left on every path, at each level's own timing
and in flat timing. The 1,250 MHz grade has no power revision.

The base and ECO revisions, their scripts and their settings are not
changed by it. The power revision is a stage of its own after the ECO, in
``build/lane_power/`` and ``build/top_power/``.

Where the power goes
--------------------

Sign-off reads power at the typical corner (TT, 0.7 V, 25 C) in the
functional mode, with the activity of the workload run of the testbench on
the final netlist and the extracted parasitics. Each window memory counts
5 mW and each top memory 6 mW on top of its Liberty power, and the top
counts each lane at the lane's own sign-off figure.

Most of the leakage is in the memories: 90% of the lane's and 81% of the
top's. The lanes add nothing to the top's leakage figure, since their
power enters the top's total as each lane's own figure. The run record *power_1* gives the breakdown by cell
group and threshold voltage and the most that a swap can save, which
``eco/power_breakdown.py`` computes from a sign-off run's instance table.

What the scripts do
-------------------

``eco/lane_power.tcl`` and ``eco/top_power.tcl`` run in the router as steps
of the open flow with the slow and fast corners loaded, the RVT libraries
beside the LVT and SLVT ones at every corner, and the procedures of
``eco/power_steps.tcl``:

#. Each reads the ECO revision's final database, the RVT cell abstracts
   that it lacks, the ECO revision's extracted parasitics and the ECO
   constraints. The top reads its lanes through the timing views of the
   lane's power revision.
#. It freezes every cell on a clock net, the memories and the lanes, as
   the ECO does.
#. It gives every pin of the other cells a floor, the lowest setup slack
   that it may fall to: ``POWER_SETUP_MARGIN`` on the level's own timing,
   and ``POWER_FLAT_MARGIN`` in flat timing, read for every pin before the
   stage from the top with every lane's netlist
   (``eco/flat_slack.tcl``). A fall on the level's own timing is taken to
   lower the flat slack by as much. On the lane, the pins on paths from and
   to its ports also keep the slack that the top's own timing leaves at
   those ports (``eco/port_slack.tcl``), since the top times the lane
   through its views.
#. It swaps in batches of ``POWER_BATCH`` cells, those with at least
   ``POWER_HEADROOM`` over their floors, largest leakage saving first by the
   typical corner's Liberty (``eco/leakage_table.py``). After each batch it
   times the design again and sets back the batch's cell that saves least
   on each path that falls below a floor, until none does. Where a path
   falls with no cell of the batch on it or on its nets, which happened 20
   times at the lane and 7 at the top, it sets back the swap of an earlier
   batch on that path that saves least. Such a fall comes from a side
   input: the timer gives a cell's output the worst slew of all its inputs,
   so a slower slew on an input that the path does not use, from a swap
   one or two cells back, slows the path's next cell. It also sets
   back a cell whose nets pass 95% of the 120 ps slew limit or a
   capacitance limit, the cells behind a pin over its own Liberty slew
   limit, and any on a hold path below the hold floor. A cell
   set back may be tried again in a later batch, up to ``POWER_TRIES``
   times in all.
#. It prints each batch, the leakage left in cells that were set back or
   had no headroom, and the worst paths at the end, then writes the
   database. The flow's finishing steps extract the parasitics again and
   write the DEF, netlist and GDS.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Setting
     - Value
     - Reason
   * - ``POWER_SETUP_MARGIN``
     - 15 ps
     - the target's 10 ps, and 5 ps for the difference between the stage's
       timing and sign-off's (the ECO's stage read the lane 3.5 ps worse)
   * - ``POWER_FLAT_MARGIN``
     - 13 ps
     - the target's 10 ps in flat timing, and 3 ps for the difference
       between a fall on the level's own timing and in flat timing
   * - ``POWER_HEADROOM``
     - 2 ps
     - cells with less cannot take a swap, whose delay grows by 15% to 80%
   * - ``POWER_BATCH``, ``POWER_BATCHES``
     - 2,000, 60
     - a batch of 2,000 took about half a minute to settle on the lane
   * - ``POWER_TRIES``
     - 3
     - a cell set back because of its neighbours can fit once they settle
   * - ``POWER_SLEW_LIMIT``, ``POWER_SLEW_MARGIN``
     - 120 ps, 5%
     - the ECO's data-net limit. The wires are those of the ECO revision,
       so their slew is known exactly, and the ECO's 10% margin for wire
       estimates is not needed.
   * - ``POWER_HOLD_FLOOR``
     - 8 ps
     - hold may not fall below the ECO revision's own or 8 ps, over the
       10 ps uncertainty
   * - ``POWER_OUTPUT_MARGIN``
     - 10 ps
     - the top's functional outputs, as in the ECO
   * - ``POWER_KEPT_BLOCKS``
     - lane none, top ``axinite_lane``
     - the cells that drive a lane's input pins, and their drivers, keep
       their threshold, since the lane's views limit the slew at those pins
       to 78 to 110 ps; a first top revision swapped them and passed 21 of
       these limits by up to 7.2 ps
   * - ``POWER_HOLD_CONTROLS``
     - lane 0, top 1
     - the lane is timed with its test controls free, as its views are
       written, because the top times the lane's reset and test paths
       through arcs that no case analysis at the top selects; the top holds
       them at 0 as its functional mode does

Running it
----------

You run the stages after the ECO revision:

.. code-block:: sh

   make lane-power lane-power-views top-power

``make signoff`` runs them at the 1,188 MHz grade after the ECO revision,
with ``make signoff-power``, which signs off both levels and runs the
checks below. The stage's log is ``power.log`` in each level's build folder.

Checks
------

``make power-checks`` runs the ECO revision's own checks on the power
revision, against the ECO's limits, and one of its own:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``power-check-changes``
     - every cell of the ECO revision in its place, every change a swap to
       a higher threshold twin, no more SLVT cells than before, and the
       pins, supply and signal wiring unchanged
       (``flow/checks/check_power_changes.py``)
   * - ``power-check-hold-buffers``, ``power-check-slvt``
     - hold buffers under 8% of the cell area, SLVT at most 32% of the cells
   * - ``power-check-data-slew``, ``power-check-clock-slew``
     - at most 120 ps on data nets and 80 ps on the clock trees, in both
       modes at every corner
   * - ``power-check-flat-timing``
     - setup and hold of the lane alone and of the top with every lane's
       power netlist and parasitics
   * - ``power-check-band-drop``
     - static drop in the lane's reserved band, within the lane's 2.0% share
   * - ``power-equivalence``
     - each level's netlist equal to the frozen RTL, the lane directly, the
       top directly and in two steps through its synthesized netlist, with
       the planted faults each caught

Sign-off
--------

``signoff/axinite_lane_power.toml`` and ``signoff/axinite_top_power.toml``
include the locked limits, as the other configurations do. Their
``[frozen]`` tables start from the ECO revision's DEF and keep the ports,
the clock trees, the logic, the placement of every cell, the pins, their
order and the outline. Their goals hold the leakage and the total power
below the ECO revision's. The top's configuration reads the lane's power
views and layout and the lane's power verdict.
