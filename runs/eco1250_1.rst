ECO of the 1,250 MHz grade
==========================

The hold and transition ECO (10 ps of hold uncertainty, 120 ps on data
nets) was run on the 1,250 MHz grade's routed lane and top, the layouts of
release 1.1, with the scripts of ``eco/`` and ``GRADE=1250``. The lane met
in one round with the scripts unchanged. The top's first attempt did not
converge and was stopped; the second, which splits wires that no driver
size can mend, met in three rounds. Both revisions were then signed off
with ``--record``, lane first (``lane_eco1250_1``, ``top_eco1250_1``;
excerpts in ``eco1250_signoff_1_report.txt``). Slack and slew are in ps.

Lane
----

The base read with the ECO constraints, from ``build/1250/lane_eco/eco.log``:

::

    == Base with the ECO constraints
    slow: functional setup WNS 14.1 TNS 0.0, hold WNS 12.4 TNS 0.0
    fast: functional setup WNS 299.3 TNS 0.0, hold WNS 4.9 TNS 0.0
    == Round 1 on extracted wires
    slow: functional setup WNS 14.2 TNS 0.0, hold WNS 14.5 TNS 0.0
    fast: functional setup WNS 299.3 TNS 0.0, hold WNS 9.8 TNS 0.0
    Against the base: 634 cells added, 2 resized, 0 moved, 0 removed, of 29505

Round 1 found 624 hold endpoints under the 10 ps margin (worst 4.9 at the
fast corner), inserted 632 hold buffers and mended 2 slew misses with 2
buffers. With 22.5% SLVT and +23.3 ps of sign-off setup, hold buffers on
setup-critical paths were the first risk, so the paths were read before
the margin was kept at the 1,188 MHz grade's 10 ps: in the ECO revision,
with the functional mode's constraints on its extracted wires, the worst
setup slack through any of the 632 new hold buffers is 616.0 ps
(``hold14491``), and none lies on a path with less than 50 ps. The hold
buffers sit on the SATD unit's original inputs and on scan inputs; the
worst setup path (``u_satd.transform[2][2][14]`` to
``u_satd.half_sum[1][15]``, 13.7 ps flat) has none of the ECO's buffers.

Top, first attempt: stopped
---------------------------

With the scripts as the 1,188 MHz grade runs them, the top's rounds kept
mending the same buses (figures from the run's log):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, SS
     - Hold, FF
     - Added, resized, moved
   * - base
     - +11.5
     - +5.1
     -
   * - 1
     - +11.7
     - +7.1
     - 327, 84, 159
   * - 3
     - +11.7
     - +8.0
     - 410, 111, 253
   * - 4
     - +6.9
     - +7.5
     - 431, 115, 290
   * - 5
     - -4.8
     - +8.0
     - 454, 130, 308
   * - 6
     - -64.5
     - +8.0
     - 466, 131, 312
   * - 7
     - -44.7
     - +7.6
     - 522, 191, 380

It was stopped during round 8. The failing endpoint from round 5 on was
``u_lane2/fill_data[109]``, a fill-bus input of a lane.

Cause
-----

The base's slew misses against 120 ps, read on the base's extracted wires
with the ECO constraints and the lane's ECO views (excerpt; slew at the
worst load, the pin's limit in brackets):

::

    net1390  rebuffer1390 BUFx16f, 238 um of wire, rebuffer1391/A 135.6 (120)
    net13383 load_slew13587 BUFx16f, 66 um, u_lane0/fill_data[109] 89.7 (77.6)
    net13385 load_slew13589 BUFx12f, 61 um, u_lane0/fill_data[119] 88.2 (85.3)
    net13384 load_slew13588 BUFx16f, 59 um, u_lane3/fill_data[117] 82.0 (77.7)
    net1430  rebuffer1430 BUFx16f, 216 um, _19704_/A 121.1 (120)
    _05350_  g_spine[0].u_subblock_stage._0438_ INVx1, 45 um,
             u_lane0/original_block[151] 140.1 (119.9)
    ... eight more spine inverters of the original-block and fill buses,
    122 to 137 ps

The same buses lead as at 1,188 MHz, but two kinds of net are mixed.
The spine's inverters (INVx1) are limited by their drive: the round's
upsizing took each to INVx2 and under 75 ps. The others are limited by
their wire: the lanes' fill inputs allow only 78 to 85 ps, and the largest
buffer gained 4 to 8 ps there (BUFx16f to BUFx24: 89.7 to 85.9 ps; 135.6 to
131.0 ps on ``net1390``). Repair then put buffers of its own on these
nets, placed and sized by the wire estimate; routed beside the other bits
of the bus they came out slow again, each round rerouted them, and their
delay reached the fill path's setup.

Fix and second attempt
----------------------

With ``ECO_SLEW_SPLIT`` (1,250 MHz only), a net that no size of its driver
brings under its target keeps its driver, and each load over the target
gets a buffer of its own: beside the load when the driver is at most
60 um away, and halfway along otherwise. The 1,188 MHz revision keeps its
sizing-only rounds and release 1.0's layout: rerun with these scripts, its
final DEF, netlist and SPEF are identical to release 1.1's.

The second attempt split six nets, five in round 1 and one in round 2:

::

    Split net1390 at rebuffer1391/A: eco_split20994 BUFx4f_ASAP7_75t_L at (156.1 109.1), 96.2 um from the driver, for 135.6 ps
    Split net13383 at u_lane0/fill_data[109]: eco_split20995 BUFx4f_ASAP7_75t_L at (137.0 119.7), 48.9 um from the driver, for 89.7 ps
    Split net13384 at u_lane1/fill_data[117]: eco_split20996 BUFx4f_ASAP7_75t_L at (344.5 119.7), 32.4 um from the driver, for 70.5 ps
    Split net13385 at u_lane0/fill_data[119]: eco_split20997 BUFx4f_ASAP7_75t_SL at (139.3 119.7), 49.4 um from the driver, for 88.2 ps
    Split net1430 at _19704_/A: eco_split20998 BUFx4f_ASAP7_75t_L at (160.3 109.8), 106.2 um from the driver, for 121.1 ps
    Split net7984 at rebuffer1572/A: eco_split21323 BUFx4f_ASAP7_75t_L at (160.0 113.1), 109.8 um from the driver, for 128.3 ps

and met after round 3:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, SS
     - Hold, FF
     - Added, resized, moved
     - Repair's buffers, hold buffers
   * - base
     - +11.5
     - +5.1
     -
     -
   * - 1
     - +11.7
     - +6.0
     - 325, 79, 142
     - 86, 234
   * - 2
     - +11.7
     - +6.9
     - 376, 93, 203
     - 36, 14
   * - 3
     - +11.7
     - +8.0
     - 396, 100, 244
     - 19, 1

Repair still added buffers on nets that its estimate judged over the
limit, 19 in the last round, so two of the three rounds were taken by
nets that sizing on the routed wire mends afterwards; the rounds stayed
within the 3% and setup did not move.

The result buffer's strip at the west edge held 226 cells (19 of them the
base's hold buffers) and holds 228 after the ECO, 2 more hold buffers; the
ECO put no other cell there.

The ECO's 249 hold buffers at the top lie on paths with at least 219 ps of
setup slack but one, ``hold21360``, at 48.5 ps.

ECO checks
----------

``make GRADE=1250 eco-checks`` on these layouts, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
     - Target
   * - instances added or moved (own count)
     - 2.15%
     - 2.20%
     - at most 3%
   * - the same, sign-off's ``eco_changed_percent``
     - 2.36%
     - 2.43%
     - at most 3%
   * - hold buffers, base and ECO
     - 4.76%
     - 4.98%
     - under 8%
   * - SLVT share
     - 22.0%
     - 9.5%
     - at most 32%
   * - worst data-net slew, any mode and corner
     - 105.6
     - 115.3
     - at most 120
   * - worst clock slew
     - 57.0
     - 78.1
     - at most 80
   * - flat setup, SS (worst end)
     - +13.7
     - +10.8 (``scan_out[5]``, +9.6 in the base)
     - at least 0
   * - flat hold, FF, 10 ps uncertainty
     - +9.7
     - +7.0
     - at least 0
   * - equivalence to the RTL
     - exit 0 (51 s)
     - exit 0 (9 s); two steps exit 0 (4 s, 2 s); 4 and 6 planted
       faults each exit 1
     - proved; every fault caught

Sign-off
--------

::

    SIGNOFF PASS axinite_lane_1250_eco: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS axinite_top_1250_eco: 30 passed; not applicable: antenna,
      rebuilt, faults, record

Recorded figures (``signoff.csv``): lane setup +23.0 ps, hold +8.9 ps,
cell area 4,162.4 um2, 2.36% changed; top setup +26.6 ps, hold +6.1 ps,
cell area 4,272.6 um2, 2.43% changed, 209.8 mW. ``eco_summary_1250_1.rst``
(``make GRADE=1250 eco-summary``) gives both revisions at every mode and
corner.
