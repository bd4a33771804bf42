power_1: power revision of the 1,188 MHz ECO revision
=====================================================

Runs ``lane_power_1`` and ``top_power_1`` made the power revision of both
levels from the ECO revision of release 1.3 (``release_4``), whose final
DEFs the build folder held unchanged, and signed it off with
``signoff run --record``, lane first.

Where the power goes
--------------------

Sign-off's power check runs in the functional mode at the typical corner
(TT, 0.7 V, 25 C), with the activity of the workload run of the top's
bench simulated on the final netlist, the SDC's loads and drivers, and the
extracted parasitics. It adds 5 mW for each window memory and 6 mW for each
top memory to their Liberty power, and counts each lane at the top with its
own run's total. On the ECO revision it gave:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Lane
     - Top
   * - ``power_mw``
     - 42.41
     - 201.9
   * - internal
     - 17.51
     - 15.91
   * - switching
     - 4.33
     - 4.03
   * - leakage
     - 0.5725
     - 0.3184
   * - clock
     - 0.97
     - 3.61
   * - sequential
     - 2.73
     - 7.51
   * - combinational
     - 5.00
     - 2.45
   * - macro
     - 33.71
     - 188.34

``eco/power_breakdown.py`` ranked sign-off's ``power/instances.tsv`` of each
ECO revision by cell group and threshold voltage (the table's instances
alone, without the added macro power):

.. list-table::
   :header-rows: 1

   * - Group
     - Lane cells
     - Lane leakage (mW, share)
     - Top cells
     - Top leakage (mW, share)
   * - memories (the lanes' own power counts only in the top's total)
     - 4
     - 0.5156, 90.1%
     - 2, and 4 lanes at 0
     - 0.2578, 81.0%
   * - other logic, SLVT
     - 3,121
     - 0.0237, 4.1%
     - 1,765
     - 0.0259, 8.1%
   * - other logic, LVT
     - 16,132
     - 0.0133, 2.3%
     - 14,486
     - 0.0151, 4.7%
   * - registers, LVT
     - 4,119
     - 0.0121, 2.1%
     - 5,832
     - 0.0155, 4.9%
   * - registers, SLVT
     - 134
     - 0.0051, 0.9%
     - 36
     - 0.0010, 0.3%
   * - hold buffers, LVT
     - 2,287
     - 0.0019, 0.3%
     - 1,892
     - 0.0018, 0.6%
   * - clock tree buffers and gates, LVT
     - 283
     - 0.0008, 0.1%
     - 520
     - 0.0013, 0.4%

The standard cells' leakage is 5.0% SLVT and 4.8% LVT of the lane's
figure, and 8.4% SLVT and 10.6% LVT of the top's. An SLVT cell leaks about
ten times its LVT twin, and an LVT cell ten times its RVT twin, by the
typical corner's Liberty. Registers, clock tree and memories stay as they
are, so a swap can reach only the hold buffers and the other logic. Swapped
to RVT, every one of them would save 0.0371 mW at the lane (6.5% of its
leakage) and 0.0408 mW at the top (12.8%). That is the most a
same-footprint swap can give, and it is far short of the 30% aim at either
level, because the memories' leakage, which nothing here changes, is 90%
and 81% of the figure.

Internal and switching power are 96% of the standard cells' power. A
downsizing would lower a cell's own internal power and leakage, and the
switching power of the net that feeds it by its input pin's share of that
net's load, and it needs ECO placement and routing of each touched net.
``eco/power_breakdown.py`` gives its reach from the same tables: the free
cells (hold buffers and other logic) that have a smaller twin of the same
family and threshold voltage in the libraries, and the leakage that each
would save at its smallest twin, by the typical corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Downsizing reach
     - Lane, ECO
     - Lane, power
     - Top, ECO
     - Top, power
   * - free cells with a smaller twin
     - 9,051
     - 9,051
     - 9,592
     - 9,592
   * - their internal power (mW)
     - 0.676
     - 0.595
     - 0.461
     - 0.391
   * - their leakage (mW)
     - 0.0176
     - 0.0060
     - 0.0286
     - 0.0047
   * - largest leakage saving (mW, share of leakage)
     - 0.0107, 1.9%
     - 0.0033, 0.6%
     - 0.0197, 6.2%
     - 0.0035, 1.2%

On the power revision, downsizing every such cell to its smallest twin
would save at most 0.6% (lane) and 1.2% (top) more of the leakage, and at
most the cells' whole internal power, 0.595 mW (1.4% of the lane's total)
and 0.391 mW (0.2% of the top's), besides their input pins' share of the
switching power; a real downsizing keeps most of that internal power,
since a smaller cell still switches its load. It cannot bring the leakage
near the 30% aim, and for the total it would cost an ECO placement and
routing of thousands of nets on a closed layout. It was therefore not attempted in this revision; the
figures come from the tables of ``lane_power_1``, ``top_power_1`` and the
ECO revision's sign-off runs, read again by the script at commit
25fa4d9.

The recovery
------------

The lane's stage tried 21,502 free cells in 23 batches and kept 15,247
swaps (SLVT to LVT 1,312, SLVT to RVT 285, LVT to RVT 13,650), with all
2,287 hold buffers among them. 6,569 cells were set back and hold 0.0146
mW of leakage by the table, and 998 had no headroom. The top's stage kept
1,666 cells that drive the lanes' inputs or their drivers, tried 17,533
cells in 14 batches and kept 16,699 swaps (SLVT to LVT 448, SLVT to RVT
1,154, LVT to RVT 15,097); 1,159 cells were set back, with 0.0017 mW, and
123 had no headroom. From the lane's ``power.log``::

    Power batch 1: 2000 tried, 1170 set back, 830 kept (SLVT to LVT 830, LVT to RVT 0), 0.0084 mW less leakage, setup WNS 15.3 ps, hold WNS 9.9 ps
    Power batch 4: 2000 tried, 486 set back, 1515 kept (SLVT to LVT 315, LVT to RVT 1200), 0.0025 mW less leakage, setup WNS 14.9 ps, hold WNS 9.9 ps
    Swapped 15247 cells, 0.0203 mW less leakage by the table, 6043 set back for good
    Left set back: 6569 cells, 0.0146 mW of leakage

The paths that ended the lane's recovery are the horizontal and vertical
filters' adder trees into ``u_horizontal.sum_word`` and
``u_vertical.sum_word``, which sit at the 15 ps floor after the recovery.
An LVT full adder swapped to RVT is about 32 ps slower at SS, so the
adder chains could take few swaps. The top's stage started at 14.1 ps on
its own timing, at ``scan_out[12]`` with the functional outputs' 10 ps
margin, and ended with the result outputs and the cost selector's
``input_low`` registers at 15.0 to 15.4 ps; its spine buses had room for
most swaps.

Four faults were found and fixed on the way:

- The first lane revision swapped the buffers behind ``core_rst_n`` and
  the reset and test-mode logic, whose paths have 383 ps of slack in the
  lane's own timing with the test controls held. The top, which times the
  lane through its view with the test controls free inside, then read
  -84.1 ps at ``u_lane1/core_rst_n``. The lane's stage now times with the
  test controls free, as its views are written, and keeps the floors of the
  pins on paths through each port at the top's own slack there
  (``eco/port_slack.tcl``; 316 pins raised).
- Pins fell below their floors with no cell of the batch on or beside
  their worst path, by up to 4 ps. The stage sets back, in that case, the
  swap of an earlier batch on the path with the smallest saving (20 such
  set-backs at the lane, 7 at the top, one of them for a pin that had
  fallen to -1.3 ps on the reset path into the lanes). A scratch copy of
  the lane's stage, stopped at the first such fall (``_26793_/A1`` at
  13.84 ps against 15.00 ps in batch 3), showed the cause: setting the
  whole batch back restored 15.08 ps, and a bisection of the batch found
  the full adder ``_26902_`` (SLVT to LVT), which drives ``_31965_/CI``;
  ``_31965_/SN`` drives ``_31968_/A``, a side input of a full adder on the
  path. The timer gives a cell's output the worst slew of all its inputs,
  so the slower slew on that side input slowed the path. Setting back the
  batch's drivers of the path cells' side inputs, one and two cells back,
  would keep those swaps in the batch; the stage does not do so yet.
- The first top revision that sign-off judged, made with the lane's
  revision of this record, failed its electrical check: 21 lane input pins
  over the slew limit of the lane's view (78 to 110 ps, below the
  constraints' 120 ps), the worst ``u_lane1/fill_word[7]`` at 113.1 ps
  against 105.9 ps, after the buffers driving them went to RVT. The top's
  stage now keeps the drivers of the lanes' inputs and their own drivers
  (``POWER_KEPT_BLOCKS``), and sets back the swaps behind any pin over its
  own Liberty limit. That revision's setup (+16.2 ps), hold, power and
  every other check had passed.
- Twins were first compared with their threshold implants, which differ
  by design, and every pair was refused; only metal and via shapes are
  compared now.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane ECO
     - Lane power
     - Top ECO
     - Top power
   * - total power (mW)
     - 42.41
     - 42.17
     - 201.9
     - 200.8
   * - leakage (mW)
     - 0.5725
     - 0.5506 (-3.8%)
     - 0.3184
     - 0.2818 (-11.5%)
   * - internal (mW)
     - 17.51
     - 17.34
     - 15.91
     - 15.80
   * - switching (mW)
     - 4.33
     - 4.28
     - 4.03
     - 4.01
   * - clock (mW)
     - 0.97
     - 0.97
     - 3.61
     - 3.61
   * - setup, sign-off (ps)
     - +34.4
     - +18.2
     - +55.6
     - +18.0
   * - setup, flat (ps)
     - lane +30.9
     - lane +14.9
     - +16.2
     - +13.1
   * - hold, sign-off (ps)
     - +8.8
     - +8.8
     - +6.4
     - +7.2
   * - hold, flat (ps)
     - +9.9
     - +9.7
     - +8.0
     - +8.0
   * - data-net slew, SS (ps)
     - 103.4
     - 116.8
     - 112.2
     - 114.6
   * - clock-net slew, SS (ps)
     - 60.4
     - 60.4
     - 67.7
     - 67.7
   * - SLVT share
     - 12.5%
     - 6.4%
     - 7.3%
     - 0.8%
   * - cells swapped
     - \-
     - 15,247
     - \-
     - 16,699
   * - static IR drop
     - 0.51%
     - 0.50%
     - 0.89%
     - 0.88%

Sign-off's figures come from ``lane_power_1`` and ``top_power_1`` and the
ECO revision's from ``release_4``; flat timing, slew and SLVT share from
``make power-checks`` and the ECO's checks on the same files. The standard
cells' own leakage fell from 0.0569 to 0.0350 mW at the lane (-38%) and
from 0.0606 to 0.0240 mW (-60%) at the top.

Checks and proofs
-----------------

``make power-checks`` passed on both levels: every change a swap in place
to a higher threshold twin (lane 15,247, top 16,699), hold buffers 4.44%
and 3.86% of the cell area, SLVT 6.4% and 0.8%, data-net slew at most
120 ps and clock slew at most 80 ps in both modes at every corner, flat
timing in both modes at both corners, and the lane's band drop 1.00%
against its 2.0% share. The lane's netlist was proved equal to the frozen
RTL in 45 s, the top's directly in 9 s and in two steps in 3 s and 2 s,
and the top's four and seven planted faults each gave a counterexample.

``flow/checks/check_power_changes.py`` is new. Given the base's DEF as the
start and the ECO revision's as the power revision, it failed with 3,052
faults (cells added, fill moved).

The 30% aim
-----------

The aim of 30% less leakage at each level is missed: the best figures are
3.8% at the lane and 11.5% at the top, against the 6.5% and 12.8% that
swapping every free cell to RVT could give. The memories hold 90% and 81%
of the leakage, and the swaps can reach none of it. Further attempts at
the swap cannot pass that bound, so none was made; the aim stays open with
these figures.

Sign-off
--------

Each level was signed off with ``--record``, the lane first. The top's
first run on this revision failed only its levels check ("no run of its
own has judged this GDS"): the lane's stage had been run again with the
final scripts, and although its DEF came out the same byte for byte, its
GDS was written anew, so the lane was signed off again on it before the
top. ``runs/power_signoff_1_report.txt`` holds the verdicts::

    SIGNOFF PASS axinite_lane_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS axinite_top_power: 30 passed; not applicable: antenna, rebuilt, faults, record

Rebuild
-------

A fresh clone of commit de7c452, with the base and ECO revisions' build
folders copied in, ran ``make lane-power lane-power-views top-power
top-power-views`` from an empty environment in about 8 minutes, and its
DEFs and netlists of both levels equal this record's byte for byte.

Not run
-------

The clean-checkout ``make release`` of the ten configurations, which
declares release 1.4, was not run for this record. ``.ci/run`` passed on
commit b82518e in 755 s and on commit 34c47f7, which has the top's fix, in
760 s; CI does not reach the power revision's stages.
