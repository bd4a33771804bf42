Flat setup of the spare revision at the top
===========================================

Runs ``top_spare_2`` and ``top_metal_2`` are the sign-off runs with
``--record`` of the top's spare and metal revisions after the spare stage
gained its threshold swaps for the flat setup margin (commit 3437793; the
stage is described in *Hold and transition ECO*, section "Spare cells").
The lane's spare revision is unchanged: its stage was rerun with the new
scripts and its sign-off without ``--record`` gave the recorded figures of
``lane_spare_1`` again.

The miss
--------

The spare checks keep 10 ps of flat setup. ``make spare-check-flat-timing``
on the spare revision built from commit ddce1a0 (rebuilt here from the
sources) gave the figure of ``metal_1.rst``::

    axinite_top, mode func, corner slow: setup WNS 5.6 ps, hold WNS 24.3 ps
    [ERROR FLW-0363] Fault: slack under its floor in mode func at corner slow: setup 5.6 ps (floor 10.0), hold 24.3 ps

The worst path runs from ``u_result_output.data_entry[1]`` to
``result_data[61]``, arriving at 924.9 ps. Its budget counts from the
register nearest the mean clock arrival, here
``u_lane1/u_vertical.g_bank[0].g_group[2].g_half[1].slot_values[31]``,
and 18.6 ps of clock pessimism is removed. After the launching register
the path has three LVT inverters and three RVT cells: an ``AO32x2`` of
85.2 ps and two ``BUFx2`` of 43.8 and 63.5 ps.

Where the fill comes in
-----------------------

The spare stage extracts the wires once before the fill to time the
revision in its own session. Timed flat with the lanes' spare netlists, the
same layout gave the result ports +11.4 ps with those wires and +5.6 ps with
the wires that the final report extracts after the fill, whichever netlist
was used (the stage's own or ``final.v``); the stage's database after the
fill, extracted again, gave +5.6 ps. The swaps are therefore timed on
wires extracted after the fill.

The swaps
---------

The stage log (``build/top_spare/spare.log``)::

    Flat setup (flat_1): WNS 5.6 ps, worst pin of the level 5.6 ps, of the blocks 11.8 ps
    Flat round 1: 158 pins of the level under 13.0 ps
    Flat setup (flat_2): WNS 13.9 ps, worst pin of the level 13.9 ps, of the blocks 14.6 ps
    Flat round 2: 0 pins of the level under 13.0 ps
    Swapped 20 cells to a lower threshold for flat setup; hold WNS 8.0 ps (floor 8.0)
    After 2 flat timings: 0 pins of the level under the margin of 13.0 ps, 0 under the floor of 10.0 ps
    == Spare revision after the swaps for flat setup
    slow: functional setup WNS 14.1 TNS 0.0, hold WNS 24.3 TNS 0.0
    fast: functional setup WNS 192.0 TNS 0.0, hold WNS 8.0 TNS 0.0

One round of 20 swaps met the margin: 16 RVT to LVT and 4 LVT to SLVT,
eight ``AO32x2``, eight ``BUFx2``, two ``BUFx3``, a ``BUFx4`` and an
``AOI22x1``, all on the result data paths. A rebuild of the stage after the twin check was shared
with the power revision gave byte-identical final DEFs of the spare and
metal revisions.

Before and after
----------------

Flat timing from ``make spare-checks`` and ``make metal-checks`` on the
layouts of these runs, sign-off figures from the runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - top spare, before
     - top spare, after
     - top metal, before
     - top metal, after
   * - setup, flat, func SS (ps)
     - +5.6
     - +13.9
     - +10.6
     - +13.4
   * - hold, flat, func FF (ps)
     - +8.0
     - +8.0
     - +8.0
     - +8.0
   * - setup, sign-off (ps)
     - +17.7
     - +17.7
     - +17.7
     - +17.7
   * - hold, sign-off (ps)
     - +7.5
     - +7.5
     - +7.5
     - +7.5
   * - SLVT share
     - 0.8%
     - 0.8% (203 cells)
     - 0.8%
     - 0.8%
   * - power, TT (mW)
     - 200.77
     - 200.77
     - 200.77
     - 200.77

The "before" columns are those of ``metal_1.rst``. Sign-off's own setup is
unchanged: its worst path runs from ``u_core_reset_sync.second_stage``
into ``u_lane1`` and through none of the swapped cells. Both sign-off runs wrote the same
figures to ``runs/signoff.csv`` as before, to its precision, but the metal
revision's power: 200.767 mW against 200.766 mW.

Sign-off::

    SIGNOFF PASS axinite_lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS axinite_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Checks and proofs
-----------------

``make spare-checks`` and ``make metal-checks`` passed on these layouts,
each part of both: the flat timing in both modes at the slow and fast
corners of both levels (the lane +14.6 ps), hold buffers (lane 4.34%, top
3.78%), SLVT share (6.1%, 0.8%), data-net slew (116.8 and 114.6 ps at SS)
and clock-net slew (60.5 and 67.7 ps at SS) in every mode and corner, the
lane's band drop and utilization, scan shift, four-state simulation, the
metal-only check and its fault demonstration, the new test's bench runs,
and the proofs: both spare netlists and the metal netlist equal to their
RTL, with every planted fault caught (the seventh, ``remap11601``, in 1 s).

The stage's own stop was seen to fail on a bad input: with
``SPARE_FLAT_ROUNDS=0`` the stage times the layout flat once, swaps nothing
and stops::

    Flat setup (flat_1): WNS 5.6 ps, worst pin of the level 5.6 ps, of the blocks 11.8 ps
    Flat round 1: 158 pins of the level under 13.0 ps
    After 1 flat timings: 158 pins of the level under the margin of 13.0 ps, 166 under the floor of 10.0 ps
    [ERROR FLW-0416] Fault: 166 pins stay under the flat floor of 10.0 ps.

The margin's count takes the pins of the cells that the freeze leaves free
to swap, and the floor's every pin of the level, the clock trees' included,
which lie on the same paths. The stage was then run again with the
committed settings, and its final DEF was identical to the one signed off.

A probe with ``SPARE_FLAT_MARGIN=60`` and one round found that the stage
stopped on an SRAM pin under the margin (``FLW-0413``: its pin list left
the memories out); commit bf64250 puts them in, and the freeze then skips
their pins as it skips the clock trees'. The probe then ran to the end: 616
swaps, flat setup +14.6 ps (a lane's internal path, which the top cannot
swap), 316 pins left under 60 ps with no free cell on their paths, hold
still +8.0 ps. With the committed settings the rebuilt spare and metal
revisions' final DEFs are identical to those signed off here.

The hold and slew stops were not seen to fail: no run, the probe included,
brought the hold or a slew to them.
