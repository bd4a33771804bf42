Spare and metal revisions at 1,188 MHz
======================================

Runs ``lane_spare_1``, ``top_spare_1`` and ``top_metal_1`` are the
sign-off runs with ``--record`` of the spare revision of both levels and
the top's metal revision, on the layouts of commit 2b6f38a. The spare
revision places clusters of spare cells on the routed power revision; the
metal revision makes the reset distance table {8, 16, 32, 64} on the top's
spare revision by reconnecting spare gates and routing the changed nets.
*Hold and transition ECO*, sections "Spare cells" and
"Metal-only functional ECO", describes both. All three gave SIGNOFF PASS
(lane 29 checks, top 30 and 30); ``metal_signoff_1_report.txt`` holds each
check's line. The spare revision's flat setup at the top misses its 10 ps,
as the section "Checks and proofs" explains.

Spare revision
--------------

The stage logs (``build/lane_spare/spare.log``, ``build/top_spare/spare.log``)
show the plan, the routing rounds, the reach and the area::

    Spare plan: 4253 registers, reach 13.5 um, lattice step 10.8 um, 42 points used, 30 of them dense, 1 clusters added for registers beyond the step, 96 clusters
    Routed 96 tie nets with 30184 other nets held in 7 rounds, 48 spare cells moved, 0 without a wire, 0 violations
    Spare reach: 96 clusters, widest 7.2 um across, registers to the nearest cluster mean 4.4 um, worst 10.7 um (u_satd.half_sum\[0\]\[8\]$_DFF_P_), 0 beyond 13.5 um
    Spare area: 960 cells, 86.78 um2, 2.16% of the other standard cells' 4023.45 um2
    Spare plan: 5868 registers, reach 13.5 um, lattice step 10.8 um, 82 points used, 4 of them dense, 13 clusters added for registers beyond the step, 99 clusters
    Routed 99 tie nets with 25846 other nets held in 9 rounds, 45 spare cells moved, 0 without a wire, 0 violations
    Spare reach: 99 clusters, widest 10.0 um across, registers to the nearest cluster mean 5.3 um, worst 11.1 um (u_reference_fifo.g_entry\[0\].entry_data\[122\]$_DFF_P_), 0 beyond 13.5 um
    Spare area: 990 cells, 89.49 um2, 2.26% of the other standard cells' 3959.48 um2

The register endpoints' setup slack at SS in the functional mode, from the
same logs, which the reach was set against: lane 1% 15.2 ps, 10% 27.6 ps,
50% 240.2 ps; top 19.6 ps, 90.8 ps and 367.9 ps. The lane's clusters lie
by the vertical filter (36), the sample aligner (20), the SATD unit (18)
and the horizontal filter (15); the top's by the search engine with the
cost selection (38), the reference FIFO (13) and the spine stages (26),
as ``doc/spare_map_lane.rst`` and ``doc/spare_map_top.rst`` list.

Metal revision
--------------

``build/top_metal/plan.log`` gives the logic difference that the
references of the frozen and patched RTL show::

    u_candidate_intake.slot_distance[0][2]: reset value 1 becomes 0 (multiplexer _1283_, selected while core_reset_n is 0)
    u_candidate_intake.slot_distance[0][3]: reset value 0 becomes 1 (multiplexer _1283_, selected while core_reset_n is 0)
    ... six more: bits 13, 24, 35 from 1 to 0 and 14, 25, 36 from 0 to 1
    core_reset_n is a function of register:u_core_reset_sync.second_stage, port:core_rst_n, port:test_mode: (0, 1, 0, 1, 0, 0, 0, 1)
    43 nets of the layout carry the reset active low and 30 active high

The stage (``build/top_metal/metal.log``) mapped each bit onto a spare gate
of the nearest cluster and the nearest reset net with 60 ps of setup slack
or more:

.. list-table::
   :header-rows: 1

   * - Bit
     - Reset value
     - Gate
     - Gate from register
     - Reset net
   * - ``[0][2]``
     - 1 to 0
     - ``spare_33_oa21``
     - 5.3 um
     - ``net15172`` (low)
   * - ``[0][3]``
     - 0 to 1
     - ``spare_33_ao21``
     - 5.2 um
     - ``net15187`` (high)
   * - ``[0][13]``
     - 1 to 0
     - ``spare_88_oa21``
     - 7.2 um
     - ``net15198`` (low)
   * - ``[0][14]``
     - 0 to 1
     - ``spare_29_ao21``
     - 4.7 um
     - ``net15187`` (high)
   * - ``[0][24]``
     - 1 to 0
     - ``spare_29_oa21``
     - 4.8 um
     - ``net15172`` (low)
   * - ``[0][25]``
     - 0 to 1
     - ``spare_88_ao21``
     - 10.1 um
     - ``net7362`` (high)
   * - ``[0][35]``
     - 1 to 0
     - ``spare_31_oa21``
     - 13.0 um
     - ``net15198`` (low)
   * - ``[0][36]``
     - 0 to 1
     - ``spare_28_ao21``
     - 11.4 um
     - ``net7362`` (high)

The change adds eight nets (``metal_0_d`` to ``metal_7_d``) and changes the
connections of 17: the eight old D nets, four reset nets and the tie nets
of clusters 28, 29, 31, 33 and 88. They were routed with the other 25,928
routed nets held as fixed, with no violation, so no other wire moved.
Every one of the 91,657 instances keeps its master, place and orientation,
and every layer below M1 has an XOR of no shapes against the spare
revision.

Slack in ps of the changed paths in the functional mode, from the stage's
log, before and after: setup at SS, and hold at FF in parentheses, as the
stage times them with the ECO revision's constraints. A reset net's figure
is the worst path through it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Register D pin
     - Through its reset net
   * - ``[0][2]``
     - +160.7 to +106.4 (+41.7 to +63.2)
     - +588.2 to +477.0 (INF to +101.7)
   * - ``[0][3]``
     - +161.3 to +98.2 (+35.5 to +52.3)
     - +514.4 to +486.6 (+90.8 to +101.6)
   * - ``[0][13]``
     - +162.1 to +101.9 (+42.2 to +65.4)
     - +136.4 to +114.6 (+111.9 to +89.8)
   * - ``[0][14]``
     - +172.3 to +118.7 (+36.0 to +50.2)
     - +514.4 to +486.6 (+90.8 to +101.6)
   * - ``[0][24]``
     - +168.5 to +112.7 (+40.3 to +62.0)
     - +588.2 to +477.0 (INF to +101.7)
   * - ``[0][25]``
     - +163.1 to +83.3 (+35.6 to +57.3)
     - +436.8 to +354.8 (+122.8 to +125.8)
   * - ``[0][35]``
     - +160.8 to +88.7 (+41.6 to +68.9)
     - +136.4 to +114.6 (+111.9 to +89.8)
   * - ``[0][36]``
     - +171.4 to +84.8 (+36.4 to +60.3)
     - +436.8 to +354.8 (+122.8 to +125.8)

Before and after
----------------

Sign-off figures come from ``lane_power_1``, ``top_power_1`` and the runs
above; flat timing, slew, SLVT, hold buffers and utilization from ``make
power-checks``, ``make spare-checks`` and ``make metal-checks`` on the same
files.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane power
     - lane spare
     - top power
     - top spare
     - top metal
   * - setup, sign-off (ps)
     - +18.2
     - +17.9
     - +18.0
     - +17.7
     - +17.7
   * - setup, flat (ps)
     - +14.9
     - +14.6
     - +13.1
     - +5.6
     - +10.6
   * - hold, sign-off (ps)
     - +8.8
     - +8.8
     - +7.2
     - +7.5
     - +7.5
   * - hold, flat (ps)
     - +9.7
     - +9.7
     - +8.0
     - +8.0
     - +8.0
   * - data-net slew, SS (ps)
     - 116.8
     - 116.8
     - 114.6
     - 114.6
     - 114.6
   * - clock-net slew, SS (ps)
     - 60.4
     - 60.5
     - 67.7
     - 67.7
     - 67.7
   * - SLVT share
     - 6.4%
     - 6.1%
     - 0.8%
     - 0.8%
     - 0.8%
   * - leakage / total power, TT (mW)
     - 0.5506 / 42.17
     - 0.5507 / 42.17
     - 0.2818 / 200.76
     - 0.2819 / 200.77
     - 0.2819 / 200.77
   * - static IR drop
     - 0.50%
     - 0.50%
     - 0.88%
     - 0.88%
     - 0.88%
   * - standard-cell area (um2)
     - 4,023.5
     - 4,110.2
     - 3,959.5
     - 4,049.0
     - 4,049.0
   * - utilization, sign-off
     - 52.29%
     - 52.76%
     - 83.02%
     - 83.11%
     - 83.11%
   * - nets routed again (sign-off)
     - 0
     - 96
     - 0
     - 99
     - 25

The lane's own utilization check gives 52.8% for the spare revision, within
one point of 52%. The SLVT share falls at the lane because the spare cells
are RVT.

Checks and proofs
-----------------

``make spare-checks metal-checks spare-equivalence`` (``-k``) ran on these
layouts. Every part passed but the spare revision's flat timing at the top:

::

    axinite_top, mode func, corner slow: setup WNS 5.6 ps, hold WNS 24.3 ps
    [ERROR FLW-0363] Fault: slack under its floor in mode func at corner slow: setup 5.6 ps (floor 10.0), hold 24.3 ps

The worst ends are the result ports, whose arrival (924.9 ps) is the power
revision's. Their budget counts from the register nearest the mean clock
arrival, which the spare revision moves from
``u_search_engine.u_cost_select.rate_cost[32]`` to a register in
``u_lane1``; the clock pessimism removed on the path falls from 24.9 to
18.6 ps. Flat timing of the top's spare revision with the lanes' power
revision gives +11.0 ps, and of the top's power revision with the lanes'
spare revision +10.9 ps. The spare cells and tie wires change the
extracted capacitance of 157 of the lane's clock leaf nets (by up to
0.12 fF) and 162 of the top's (up to 0.08 fF). A second try kept the spare
cells 0.25 um off every clock wire up to M4 and the tie wires on M2 and M3:
167 of the lane's clock nets still changed, by up to 0.24 fF, so it was not
taken further. A third try kept the same distance and routed the tie wires
on M1 and M2 alone, below the clock wires' layers, and left 3,546 router
violations on the lane. A fourth try kept the tie wires on M2 and M3 out
of the space over and beside the clock wires of M3 and above by routing
obstructions during detailed routing; the tie wires that the global routes
led there left violations at 189 spare cells in one round, and the stage
stopped at its limit of moved cells. The target stays open at +5.6 ps; what limits it is
the reference register's choice, which any change of the clock nets'
capacitance can move.
The metal revision moves the reference again and has +10.6 ps.

Other results: hold buffers 4.34% (lane) and 3.78% (top) of the cell area;
the lane's band drop 1.00% of its 2.0%; scan shift through the lane's 4 and
the top's 20 chains on the spare and metal netlists; the four-state check
on both; the top's channels 12.00 um. The metal-only check::

    Instances: 91657 before, 91657 after (63430 fill and decap before), 91657 compared by name
    Instances: all equal in master, location and orientation
    Nets added: 8, Nets with other connections: 17, Nets with other routing: 17
    METAL-ONLY PASS: same instances and same layers below M1

and on the power revision against the spare revision, as it must::

    METAL-ONLY FAIL: instances differ; base layers differ on 7/0 10/0 11/0 16/0 17/0 18/0 88/0 97/0 98/0

The new test on the netlists (``make metal-check-bench``)::

    frozen bench, spare netlist, test reset_defaults: pass, expected pass
    frozen bench, metal netlist, test reset_defaults: fail, expected fail
    patched bench, metal netlist, test reset_defaults: pass, expected pass
    patched bench, spare netlist, test reset_defaults: fail, expected fail

The failing pairs' first errors are ``result 8a58000bd3000bd3: tag 29
expected 8a58000000000000`` (frozen bench, metal netlist) and ``result
8a59000000000000: tag 29 expected 8a58000000000000`` (patched bench, spare
netlist). On the RTL, the run ``+test=starve +then=reset_defaults`` passes
on the frozen pair and the patched pair and fails with 20 errors on each
mismatched pair.

Proofs: the lane's spare netlist equal to the RTL in 55 s; the top's spare
netlist directly (8 s, four planted faults caught) and in two steps (3 s
and 2 s, seven faults caught). The metal netlist equal to the patched RTL
directly (8 s, four faults caught) and in two steps through the patched
synthesis (3 s and 2 s, seven faults caught), and against the frozen RTL's
synthesized netlist a counterexample in 2 s::

    Found difference for PO: u_candidate_intake.slot_distance[0][2]$_DFFE_PP_:data (index 0)
    Found difference for PO: u_candidate_intake.slot_distance[0][3]$_DFFE_PP_:data (index 1)
    Found difference for PO: u_candidate_intake.slot_distance[0][13]$_DFFE_PP_:data (index 2)

The own checks written for this job were each seen to fail: the flat
timing floor (the lane's power revision with a 20 ps floor: ``setup 14.9 ps
(floor 20.0)``), the metal-only check (above), the difference script (the
frozen reference against itself: ``the references differ in no reset
value``; a swapped multiplexer input: ``not a constant of one width``), the
spare reach (``72 registers have no spare cluster within 13.5 um``) and the
bench check (the patched bench on the metal netlist before the reset nets
were fixed).

What failed on the way
----------------------

- The first lane run legalized the clusters with detailed placement and had
  no clusters for stray registers: 72 registers were beyond the reach, and
  the stage stopped (``FLW-392``). Clusters for registers beyond the lattice
  step, and a step of 0.8 of the reach, fixed it.
- At the top, detailed placement spread a cluster over up to 104.8 um, and
  387 registers were beyond the reach. The stage now takes each cell to the
  free site nearest its cluster's place itself. Its first version did not
  clip the free stretches to each row segment, so cells landed on each
  other: 2,400 router violations and a failed placement check. With the
  stretches clipped and one free site kept on each side of each cell, the
  tie nets route with no violation.
- Clusters of fourteen cells (two more NAND2, NOR2 and an OA22 and a
  TIEHI) came to 3.49% of the top's cell area. Ten cells, and a dense
  factor of 0.6 at the lane and 3.0 at the top, bring both levels to about
  2%.
- The first spare revisions let the router move other nets to reach the
  spare pins: sign-off counted 128 nets routed again at the lane and 131
  at the top, 32 of each beyond the tie nets, two of the lane's clock leaf
  nets (``clknet_leaf_0__04778_``, ``clknet_leaf_2__04778_``) among them.
  Both levels passed sign-off that way (``frozen`` does not compare
  wires), but the revision must move no wire. The tie nets are now routed
  with every other net held as fixed. With that alone, six spare pins had
  no way in and 33 violations were left; moving the spare cells that the
  violations touch to the next free site, round by round, closed both
  levels with no violation.
- The first metal stage took the nearest reset net whatever its slack:
  ``_09612_`` had 15.6 ps and the revision's setup fell to -11.5 ps. The
  stage now passes over reset nets with less than 60 ps.
- The first difference script took a net for the reset when its table over
  the reset's inputs held on 16 random values of everything else. Two nets
  that were not the reset passed (``net11236`` and ``_09149_``), and the
  patched bench failed on the metal netlist (``tag 2d expected
  8b45002aa0001cf4``) while the direct proof was still searching after
  60 s; that proof was stopped by hand and gave no verdict. The script now
  also requires the net's cone to reach nothing but the reset's inputs; the
  proof then passed in 8 s.
- A first try compared the synthesized netlists of the frozen and patched
  RTL: synthesis uses states that never occur, so next states differed out
  of reset too, and the difference could not be read as reset values. The
  references of the RTL show it as one changed constant.
- ``reset_defaults`` as a run of its own made 13 bench runs, and sign-off
  allows 12 (``design`` failed: ``bench/runs: 13 runs (at most 12)``). The
  test now runs after ``starve`` in one run (``+test=starve
  +then=reset_defaults``, 29,330 cycles); the own bench check runs it alone
  on the netlists.
- The direct proof of the metal netlist against the frozen RTL had no
  answer after 300 s and was stopped. The difference first shows when a CU
  runs, beyond the direct proof's reach, so the check proves the metal
  netlist against the frozen synthesized netlist, which gives the
  counterexample on all eight registers in 2 s.

- The first sign-off runs of the two tops started while the lane's run was
  still going and failed ``power``, ``ir`` and ``levels``, since the lane's
  report was not written yet. A rebuild that gave the same layouts wrote
  a new lane GDS that no lane run had judged, and ``levels`` failed again.
  The lane was signed off again, and both tops after it.

Not checked
-----------

The spare cells' own function is checked only by the proofs and the metal
revision's use of eight of them; no test drives the other clusters' gates.
The reach assumes a gate of the cluster and the flow's average wire
capacitance; a fix near a congested spot may route longer.
