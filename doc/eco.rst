Hold and transition ECO
=======================

The production stepping of Axinite-ME raises the hold uncertainty from 5 ps
to 10 ps and cuts the maximum transition of data nets from 160 ps to 120 ps,
while clock nets keep their 80 ps. It is taken as an ECO on the routed lane
and top databases, so the base revision and the ECO revision are both
delivered. The clock trees, the SRAMs and the pins stay frozen. The ECO may
add or move at most 3% of each level's instances, must keep setup at zero WNS
or better in every mode and corner, SLVT at most 32% of the cells and hold
buffers, base and ECO together, under 8% of each level's cell area, and its
netlists must be proved equivalent to the frozen RTL. The specification gives
these targets in its section "ECO".

The frozen design's RTL and flow scripts are not changed. ``make`` rebuilds
the base database, and the ECO is a script that runs on it as a make stage of
its own. The ECO needs no RTL or testbench change, so ``eco/`` holds no patch.

Constraints
-----------

Each level has an ECO constraint file that sources its base constraints and
adds the new margins, and a file for each sign-off mode:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``flow/constraints/lane_eco.sdc``
     - the lane's base constraints, 10 ps of hold uncertainty, 120 ps on data
       nets and 80 ps on clock paths; the ECO script reads it with the test
       controls free
   * - ``flow/constraints/lane_eco_func.sdc``, ``lane_eco_shift.sdc``
     - the functional and scan shift modes of the lane, as the base mode
       files set them
   * - ``flow/constraints/top_eco.sdc``
     - the same for the top, on every clock
   * - ``flow/constraints/top_eco_func.sdc``, ``top_eco_shift.sdc``
     - the functional and scan shift modes of the top

What the scripts do
-------------------

``eco/lane_eco.tcl`` and ``eco/top_eco.tcl`` run in the router as steps of
the open flow, with the slow and fast corners loaded, and share the
procedures of ``eco/eco_steps.tcl``. Each one takes these steps:

#. It reads the level's final database and the base's extracted parasitics
   for each corner, then the ECO constraints. The constraints come after the
   parasitics, because their port budgets count from the registers' mean
   clock arrival on the extracted wires. The top reads its lanes through the
   timing views of the lane's ECO revision, and the constraints again through
   the base flow's ``tree_constraints.tcl``, which keeps the test controls out
   of the repairs. At the top, the functional outputs on ``core_clk`` then get
   ``ECO_OUTPUT_MARGIN`` more delay outside the block for the repairs, and
   the revision's constraints are written without it.
#. It marks every clock net, every cell on a clock net (tree buffers, clock
   gates, registers and memories) and every block as ``dont_touch``, so that
   no tree cell or register is sized or moved and no clock wire is routed
   again. The pins are never moved.
#. It removes the filler cells and notes the master, place and orientation
   of every other instance.
#. It repairs in rounds. A round repairs transition at both corners with 10%
   of each limit in hand, then hold with a margin over the uncertainty, only
   at the endpoints that miss it, and setup in the functional mode where it
   fails. Hold repair names its buffers ``hold*``, as the base flow's does.
   At the top, a round first upsizes each buffer or inverter that drives a
   data net over its slew limit on the extracted wires, to the smallest cell
   of the same kind and threshold voltage that brings the net 10% under the
   limit. The wire stays as routed, so the new size is judged on its real
   load.
#. At the 1,250 MHz grade, a net whose driver no size brings under the
   target keeps its driver, and each of its loads over the target gets a
   buffer of its own (``eco_split*``): beside the load when the driver
   stands at most ``ECO_SPLIT_REACH`` away, and halfway along otherwise, the
   smallest buffer from ``BUFx4f`` up that meets the target on the
   estimated wires. A held load, such as a lane, keeps its place; only the
   net on its pin changes.
#. It legalizes only the cells that the round added or resized. Every other
   placed cell is set ``LOCKED`` for ``detailed_placement`` and ``PLACED``
   again afterwards.
#. It removes the wires of every net on a pin of those cells, updates the
   global routes incrementally and runs ``detailed_route`` on the level's
   routing layers. The top keeps the base's global routing settings for the
   spine and the fill buses.
#. It extracts the routed round, reads the new parasitics at each corner and
   prints the worst setup, hold and slew. If setup or hold misses at any
   corner, or a data net is over its slew limit, another round follows, up
   to five.
#. It places filler cells, connects the supplies, clears the ``dont_touch``
   marks that the ECO set, and writes the database and constraints of the
   revision.

The make stage then runs the flow's own finishing steps on that database, as
the base's final stage does: density fill, the final report with its
extraction, and the GDS. This writes the DEF, netlist, SPEF and GDS of the
revision under ``build/lane_eco`` and ``build/top_eco``. The lane's GDS gets
its pins on drawn metal, the lane's reserved band is checked for M6, the
top's GDS gets the lane's ECO layout in its lane cells, and the top's fill
buses are checked over the bands.

The lane's ECO views feed the top's ECO. ``lane-eco-views`` writes the
abstract and a timing view for each corner, each view in a session of its
own with that corner alone, from the ECO constraints without
``set_driving_cell``. The top's ECO, its checks and its sign-off read these
views in place of the base lane's.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
     - Reason
   * - ``ECO_SLEW_MARGIN``
     - 10 (%)
     - A repaired net comes out slower once routed than its estimate.
   * - ``ECO_HOLD_MARGIN_lane``
     - 10 ps
     - As in the base flow. Hold inside a lane reads 4 to 6 ps worse in flat
       timing with the top.
   * - ``ECO_HOLD_MARGIN_top``
     - 8 ps
     - The top's input ports read about 4 ps worse in flat timing and in
       sign-off, whose reference register is its own. On the width-4 base
       every further ps took about 300 more buffers, of the 3% of instances
       that the ECO may add.
   * - ``ECO_ROUNDS_lane``
     - 5
     - Most rounds of repair and routing in the lane. The stage fails if the
       last round still misses, and keeps that database as
       ``5_route_missed.odb``.
   * - ``ECO_ROUNDS_top``
     - 8
     - Most rounds at the top. The buffers that repair puts on the fill and
       original-block buses drive 90 to 110 um of M6 and M7 beside the other
       bits of the bus. Their wires are extracted with up to 1.4 times the
       capacitance of the estimate, from the neighbouring bits, so a round
       can leave a few of them over 120 ps, which the next round's upsizing
       mends. A wider slew margin at every round took 832 buffers in the
       first round, more than the 3% allows.
   * - ``ECO_OUTPUT_MARGIN_top``
     - 10 ps
     - Flat timing takes the reference register of the output budgets among
       the lanes' registers, which the ECO sees only through their timing
       views. It read the base's result ports 7.3 ps worse than the ECO's own
       timing did, so the ECO aims the functional outputs on ``core_clk``
       10 ps past their budgets.
   * - ``ECO_SLEW_SPLIT_1188``, ``ECO_SLEW_SPLIT_1250``
     - 0, 1
     - At the top, whether a round splits a data net whose routed wire is
       too slow for any size of its driver (see the 1,250 MHz grade below).
       At 1,250 MHz such nets kept the rounds rerouting the spine's buses
       until setup failed; the 1,188 MHz revision met with sizing alone and
       keeps release 1.0's layout.
   * - ``ECO_SPLIT_REACH``
     - 60 um
     - A split buffer stands beside the slow load when the driver is at
       most this far away, and halfway along the wire otherwise.
   * - ``ECO_RTL_ROOT``
     - ``.``
     - Folder of the RTL that the base was built from, for the equivalence
       proofs.

Running the ECO
---------------

You run the stages of both levels in order, each after the base stages that
it needs:

.. code-block:: sh

   make lane-eco lane-eco-views top-eco
   make GRADE=1250 lane-eco lane-eco-views top-eco

The second line runs the ECO of the 1,250 MHz grade on that grade's base,
in ``build/1250/``. A stage is redone only when the content of its inputs changes: the base's
final database and parasitics, the constraints, the ECO scripts or the
settings above. The log of each stage is ``eco.log`` in its build folder, and
its first lines give the base's figures with the ECO constraints, followed by
each round's figures and the count of cells added, resized and moved against
the base.

Checks
------

``make eco-checks`` runs the checks that the sign-off command does not make.
Each runs every level and fails if any level fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``eco-check-changes``
     - instances added or moved against the base's DEF, fill aside, at most
       3% of the base's instances (``flow/checks/check_eco_changes.py``)
   * - ``eco-check-hold-buffers``
     - hold buffers of the base and the ECO together, under 8% of the cell
       area, with the base's check
   * - ``eco-check-slvt``
     - SLVT at most 32% of the cells, with the base's check
   * - ``eco-check-data-slew``
     - slew at every pin of every data net, at most 120 ps, in both modes at
       the slow, fast and typical corners (``flow/checks/check_data_slew.tcl``)
   * - ``eco-check-clock-slew``
     - slew at every pin of the clock trees, at most 80 ps, in both modes at
       every corner, with the base's check
   * - ``eco-check-flat-timing``
     - setup and hold of the lane alone and of the top with every lane's ECO
       netlist and parasitics, in both modes at the slow and fast corners
   * - ``eco-equivalence``
     - equivalence of each level's ECO netlist to the RTL under
       ``ECO_RTL_ROOT``, the top with its lanes and memories as blocks,
       also in two steps through its synthesized netlist, with planted
       faults that must each end in a counterexample

The top is proved in the functional mode from its two resets, held
together, with registers that no reset sets given their start value after
the reset, and with an x of the RTL read as any value. Glitches on the
clocks and resets are not looked for in that proof, and are left to the
sign-off command's crossings check. Without these settings the top's proof
ended with no answer. The sign-off command's ``equiv`` and ``rtl`` checks
also compare the top's ECO netlist with its synthesized netlist and its RTL.
A fault planted in a copy of the top's netlist (an AND gate on
``result_data[0]``'s path made an OR) failed that proof only as no answer
(exit 2) when its 1,800 s budget ran out, since it first shows a whole CU
after the resets. The ECO top is therefore also proved in two steps, its
synthesized netlist against the RTL and its final netlist against the
synthesized one, register by register; the second step gives that fault a
counterexample in about 1 s, and ``make eco-equivalence`` checks it and six
other planted faults.

Sign-off
--------

``signoff/axinite_lane_eco.toml`` and ``signoff/axinite_top_eco.toml`` include
the same locked limits as the base configurations. They sign off the ECO
revision's DEF and GDS in the ECO modes, and their ``[frozen]`` tables
compare it with the base's final DEF: the ports, the clock trees with their
registers and the memories and lanes that they clock, the pins, their order
and the outline must be unchanged, and the logic may differ only by buffers
and sizes. The top's configuration reads the lane's ECO views and layout,
and the lane's ECO verdict.

``signoff/axinite_lane_1250_eco.toml`` and
``signoff/axinite_top_1250_eco.toml`` do the same for the 1,250 MHz grade:
they include that grade's locked limits, freeze against the grade's base
DEFs, run the modes at 800.0 ps and the power bench at the grade's period,
and give the top's stream budgets in shift mode at the grade's figures.

``make signoff-eco`` runs the sign-off command on the lane's ECO revision,
then on the top's, and then the ECO checks. ``make signoff`` runs it after
the base, at either grade.

Results on the width-6 base
---------------------------

The lane's figures are from the run recorded as ``eco6_1``, the top's from
its third attempt, ``eco6_2``, with the output margin and the upsizing of
slew drivers. Slack and slew are in ps, at the slow corner unless stated.
The clean-checkout ``make release`` of release 1.0 (``release_1``) gave
every figure below again, to the digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
     - Target
   * - setup, functional (flat timing)
     - 30.9
     - 16.2
     - at least 0
   * - hold at the fast corner (flat timing)
     - 9.9
     - 8.0
     - at least 0, with 10 ps uncertainty
   * - worst data slew
     - 103.4
     - 112.2
     - at most 120
   * - worst clock slew
     - 60.4
     - 67.7
     - at most 80
   * - instances added and moved
     - 2.29%
     - 2.05%
     - at most 3%
   * - hold buffer area
     - 4.44%
     - 3.86%
     - under 8%
   * - SLVT share
     - 12.5%
     - 7.3%
     - at most 32%
   * - equivalence to the RTL
     - proved
     - proved
     - proved
   * - sign-off
     - PASS (``lane_eco6_1``)
     - PASS (``top_eco6_2``)
     - PASS

Results at 1,250 MHz
--------------------

On the 1,250 MHz grade's base the lane met in one round (632 hold
buffers) and the top in three, with six wires split (``eco_split*``). The
recorded sign-off runs are ``lane_eco1250_1`` and ``top_eco1250_1``; the
own checks ran on the same layouts. The record, with the top's first
attempt that was stopped, is in the run records (``eco1250_1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
     - Target
   * - setup, functional (flat timing)
     - 13.7
     - 10.8
     - at least 0
   * - hold at the fast corner (flat timing)
     - 9.7
     - 7.0
     - at least 0, with 10 ps uncertainty
   * - worst data slew
     - 105.6
     - 115.3
     - at most 120
   * - worst clock slew
     - 57.0
     - 78.1
     - at most 80
   * - instances added and moved
     - 2.15%
     - 2.20%
     - at most 3%
   * - hold buffer area
     - 4.76%
     - 4.98%
     - under 8%
   * - SLVT share
     - 22.0%
     - 9.5%
     - at most 32%
   * - equivalence to the RTL
     - proved
     - proved
     - proved
   * - sign-off
     - PASS (``lane_eco1250_1``)
     - PASS (``top_eco1250_1``)
     - PASS

Moving to a new base
--------------------

The scripts find everything by query and name no cell, net or count of the
base, so they run unchanged on a new base of the same levels. They depend on
the base build's file names: ``build/lane/final.odb``, ``final.spef``,
``final.def`` and ``synth.v``, and the same under ``build/top`` (under
``build/1250/`` at the 1,250 MHz grade). The top's stream budgets come from
the grade's constraints. If the new
base asks for more hold buffers than the 3% allows, lower the hold margin of
that level first, since each ps of margin costs far more buffers than a ps of
slack at sign-off.

Spare cells
-----------

The 1,188 MHz grade's spare revision places clusters of spare cells on each
level's routed power revision, so that a late logic fix can be made in metal
alone. ``eco/lane_spare.tcl`` and ``eco/top_spare.tcl`` run the procedures
of ``eco/spare_steps.tcl`` on the power revision's final database. They take
the fill out, place each cluster's cells at the free sites nearest the
cluster's place with one free site on each side, route the clusters' tie
nets alone and put the fill back. While the tie nets are routed, every
other routed net is held as fixed, so that no wire of the power revision
moves. Where a spare pin has no way in past those wires, or a tie wire is
left with a violation, the spare cell moves to the next free site and its
tie net is routed again, until no violation is left. No other cell moves,
and the clock trees, memories, lanes and pins stay as the power revision
has them.

At the top the stage then keeps the flat setup margin. The flat timing
check counts the result ports' budgets from the register nearest the mean
clock arrival, which may lie in a lane, and the spare cells, tie wires and
fill change the clock nets' extracted capacitance by a fraction of a
femtofarad, which is enough to move that register and with it the clock
pessimism removed on the ports' paths. The top's own timing sees the lanes
only through their timing views and cannot show this. After the fill, the
stage extracts the wires as the final report does, writes its netlist, and
times it flat with the lanes' spare netlists and wires in a second session
of the timer (``eco/flat_slack.tcl``, which the power revision also uses).
Where a pin has less than 13 ps, the power revision's flat margin, the
longest stage on its worst path that the freeze leaves free takes its
lower-threshold twin in place (RVT to LVT, LVT to SLVT), with the outline
and pin shapes that the power revision's twin check compares. Flat timing
runs again after each round of swaps, at most three rounds. The stage stops
if a pin stays under the spare checks' 10 ps floor, if hold falls under the
power revision's 8 ps floor, or if a slew passes its limit. In the current
layout 20 cells on the result data paths have a faster twin (16 RVT to LVT,
4 LVT to SLVT: eight ``AO32x2``, eight ``BUFx2``, two ``BUFx3``, a ``BUFx4``
and an ``AOI22x1``). Before the swaps the stage's first flat timing gives
the result ports +5.6 ps, and after them +13.9 ps, as the flat timing check
also reads them.

Each cluster holds ten RVT cells, 0.90 um2 in all:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``TIELOx1``
     - 1
     - drives the tie net that holds every input of the cluster at 0
   * - ``INVx2``
     - 2
     - an inversion; the select inverter of a multiplexer; a 1 from the tie net
   * - ``BUFx2``
     - 1
     - a buffer or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - two-input gates, and with an inverter AND and OR
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - a term added to or masked from a data input, such as a new reset value
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with ``inv_0`` on its select, since the kit has no
       multiplexer cell
   * - ``XOR2x1``
     - 1
     - an inversion under control, or a comparison bit

The cells are RVT, since they draw leakage for the life of the part and a fix
on a critical path would take a register's slack first. No cluster holds a
flip-flop. A spare flop would have to join a clock tree that the revision
keeps frozen, and take a place in a scan chain whose order the test program
fixes; a fix that needs new state takes a new base revision. The clusters
need no clock, reset or scan connection.

A fix adds a spare gate to a path and a detour of wire to its cluster and
back. At the slow corner an ``AO21x1`` RVT gate takes about 6.4 ps for each
fF of load (its Liberty table between 5.8 and 11.5 fF at 20 ps input slew),
and the flow's signal wire has 0.173 fF/um, so each um of detour costs about
1.1 ps at the spare gate's output and as much at the driver of its input.
The reach, the largest distance in x plus y from a register to its nearest
cluster, is set to 13.5 um, which keeps the detour within 30 ps. With the
gate's own 45 ps, a fix costs a path about 75 ps. The power revision's
median register endpoint has 240 ps of setup slack at the slow corner in the
lane and 368 ps in the top, so a fix on a typical path keeps more than
100 ps. Paths at the 10th percentile (28 ps and 91 ps) need a fix on a
nearby, less critical net instead.

The clusters stand on a diamond lattice whose points lie 10.8 um apart in x
plus y, 0.8 of the reach, which leaves room for a cluster's width and the
search for free sites. A point gets a cluster when registers have it as
their nearest, and the cluster goes to the register nearest the point, so
that it lands in the logic and not on a memory. Where the standard-cell
area around a point is more than the dense factor times the mean, its
registers are split by x into as many groups as that multiple, up to three,
and each group gets a cluster. A register still farther than the lattice
step from every cluster gets a cluster of its own. The dense factor is 0.6
at the lane and 3.0 at the top, which brings the spare area to about 2% of
each level's standard-cell area: the lane's logic is compact and most of
its points are dense, while the top's registers lie along the channels and
need more points for the same reach.

.. list-table:: Spare revision (``lane_spare`` and ``top_spare`` stages)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Spare area
     - Mean / worst register distance
   * - lane
     - 96
     - 960
     - 86.8 um2, 2.16%
     - 4.4 / 10.7 um
   * - top
     - 99
     - 990
     - 89.5 um2, 2.26%
     - 5.3 / 11.1 um

The stage stops if a register is beyond the reach, or a tie net is left
without a wire or with a violation. ``make lane-spare`` and ``make top-spare`` build the
revision under ``build/lane_spare/`` and ``build/top_spare/``, and ``make
signoff-spare`` signs it off with ``signoff/axinite_lane_spare.toml`` and
``signoff/axinite_top_spare.toml`` and runs the spare checks: hold buffers,
SLVT share, data and clock slew, flat timing with 10 ps of setup kept, the
lane's band drop and utilization, scan shift, the four-state check on the
spare netlists and the equivalence proofs. The proofs take the netlists
with the spare cells in them: a spare cell drives no register or port, so
it falls out of every compared cone.

Metal-only functional ECO
-------------------------

A logic fix on the spare revision keeps every cell, fill included, in its
master, place and orientation, and every layer below M1 as it is; only the
wiring changes. Follow these steps for a fix.

#. Write the RTL change, the model change and the test change as patches in
   ``eco/metal/``, each with a one-line description on its first line. The
   frozen sources stay as they are. ``make`` applies all three to copies in
   ``build/top_metal/source/``, and the test patch alone to a copy of the
   frozen model and bench in ``build/top_metal/frozen_bench/``.
#. Add the new test to the metal configuration's bench in
   ``designs/axinite_top_metal.json``. The bench already has the twelve runs
   that sign-off allows, so ``reset_defaults`` runs after ``starve`` in one
   run (``+test=starve +then=reset_defaults``). The test must pass with the
   frozen model on the spare revision's netlist and with the patched model
   on the metal revision's netlist, and fail in the two other pairs.
#. ``make build/top_metal/plan.tsv`` derives the logic difference.
   ``eco/metal_difference.py`` compares the references that synthesis
   writes of the frozen and the patched RTL. Every difference must be the
   constant of a multiplexer that a reset selects, on a path of multiplexer
   data inputs to a register, or the script stops. For each changed register
   bit it writes the old and new reset value. It then evaluates every net of
   the spare revision's netlist over the reset's inputs with random values
   elsewhere, and lists the nets that carry the reset, active low or high,
   whose cone reaches nothing but those inputs.
#. ``make top-metal`` runs ``eco/top_metal.tcl`` on the spare revision. For
   each changed register it takes the nearest free spare gate: an ``AO21``
   for a new reset value of 1 (D or reset), an ``OA21`` for 0 (D and not
   reset), with A1 and A2 on the register's old D net and B on the nearest
   reset net of the needed polarity that has at least 60 ps of setup slack
   (``METAL_RESET_MARGIN``). It moves the register's D pin to the gate's
   output, takes the gate's inputs off the cluster's tie net, routes the
   changed nets alone with every other net held as fixed, stops if a
   violation is left, and prints the slack of each changed register and of
   each net it touched, before and after. It stops if any instance was
   added, removed, moved, resized or swapped.
#. ``make signoff-metal`` signs the revision off with
   ``signoff/axinite_top_metal.toml``, which reads the patched RTL, model and
   bench and the patched synthesis, and runs the metal checks. Among them,
   ``metal-check-metal-only`` compares the spare and metal revisions: every
   instance's name, master, location and orientation, an XOR of every GDS
   layer below M1 with no shapes left, and the changed nets.
   ``metal-check-metal-only-fault`` shows the same check failing on the
   power revision against the spare revision. ``metal-check-bench`` runs
   the new test on both netlists with both benches, and
   ``metal-equivalence`` proves the metal netlist equal to the patched RTL,
   directly and in two steps through the patched synthesis, catches the
   planted faults, and requires the proof against the frozen RTL's
   synthesized netlist to end with a counterexample on the changed
   registers.

A change that is not a reset value, such as a new term in a next-state
function, needs its own mapping in ``eco/top_metal.tcl``; the difference
script stops on it rather than guess. Each spare gate is used once, and the
script prints which clusters it took, so that a later fix starts from the
clusters still free.
