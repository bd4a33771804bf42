Axinite-ME integration
======================

Axinite-ME is delivered as one hardened block, ``axinite_top``, of
461.862 x 217.35 um in the ASAP7 kit. It holds the front end, the spine and
four instances of the hardened lane ``axinite_lane``, whose layout is merged
into the top's GDS. Your SoC carries two units, one for each encoding pipe.
What the ports do is given in the *Axinite-ME interface*, and how the unit
is built in the *Axinite-ME specification*.

Views
-----

``make views`` writes the views of both levels of the base revision. You
place and time the top from ``build/views/top/``. The lane's views in
``build/views/lane/`` are needed only to time or simulate the top flat, with
the lane's netlist and parasitics read for each of ``u_lane0`` to
``u_lane3``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (``build/views/top/``)
     - Contents
   * - ``axinite_top.gds``
     - Layout, with the lanes' and memories' layouts inside
   * - ``axinite_top.lef``
     - Abstract: pins, and M1 to M9 reserved over the whole block
   * - ``axinite_top_slow.lib``, ``axinite_top_fast.lib``, ``axinite_top_typical.lib``
     - Timing views at SS, FF and TT
   * - ``axinite_top.v``
     - Netlist, with the lanes and memories as blocks
   * - ``axinite_top.spef``
     - Extracted parasitics of the top's own nets
   * - ``axinite_top.sdc``
     - Constraints, written with the final layout

The lane's folder holds the same kinds of file, named ``axinite_lane``.

Each timing view was written in a session with its corner alone, from the
extracted layout and the top's constraints without ``set_driving_cell``, so
that no other corner's delays and no driver's delay are counted in. The
clock's source latency is zero in the views, so every arc counts from the
clock port and includes the top's insertion delay. The network latency
from each clock port to the top's registers and the lanes' clock pins was:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` (ps)
     - ``ref_clk`` (ps)
   * - slow
     - 274 to 570
     - 168 to 216
   * - fast
     - 169 to 350
     - 98 to 129
   * - typical
     - 207 to 430
     - 124 to 160

Inside each lane, ``core_clk`` reaches the registers another 129 to 208 ps
later at the slow corner. The memories have typical-corner Liberty only,
which the top carries with a 10% derate at every corner, so the slow and
fast views' figures on memory paths are estimates.

The constraints hold both clocks, the port budgets below and the crossings,
with ``scan_en`` and ``test_mode`` left free. For functional timing, hold
both at 0 by case analysis. For scan shift, hold both at 1 and run both
clocks at 10 ns.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Period
     - Edge
     - Notes
   * - ``core_clk``
     - 841.75 ps
     - west
     - 1,188 MHz; clocks the whole unit, the lanes included
   * - ``ref_clk``
     - 1,250 ps
     - north
     - 800 MHz, asynchronous to ``core_clk``; clocks the reference port
       and the write side of the reference buffer

Both clocks are constrained with 25 ps of setup and 5 ps of hold
uncertainty, and the top's trees keep their slew within 80 ps at the slow
corner. Every
path between the two clocks is bounded by one ``core_clk`` period and has no
hold check, as the *Axinite-ME specification* explains under "Clocks".
Keep those constraints rather than declaring the clocks as groups, which
would drop the bound.

In functional operation the unit is specified in this clock range: neither
clock runs above its rated frequency (``core_clk`` 1,188 MHz, or 1,250 MHz
in the faster grade, and ``ref_clk`` 800 MHz), and the ``core_clk`` period
is at most 0.9 times the ``ref_clk`` period. Both rated pairs lie inside it,
at 0.67 and 0.64. Within the range the two clocks may come from any sources,
with any phase. The reset minimums and bounds of the *Axinite-ME interface*,
section "Resets", hold only there, as the *Axinite-ME specification*
derives under "Resets". ``ref_clk`` may stop and restart while neither reset
is applied; both clocks run while a reset is applied.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the unit. Each is bounded by one ``core_clk`` period
from its port and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Minimum length
     - At the nominal clocks
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles and 4 ``ref_clk`` cycles
     - 5 ns
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles
     - 5 ns

Either reset may be applied alone. Its effect on each stream is given in
the *Axinite-ME interface*, section "Resets", which also sets the spacing
between the end of either reset and the next ``ref_rst_n``. A shorter
``core_rst_n`` may let the reference buffer's read side take the
acknowledge of an earlier clear, as the *Axinite-ME specification* explains
under "Resets".

Port budgets
------------

An input delay is the time after the clock edge in which your logic
delivers the input to the pin, and an output delay the time that your logic
takes from the pin. Both count from the mean arrival of the clock at the
top's registers, so the top's insertion delay is already allowed for. Every
minimum is 0 ps. Each input is assumed to be driven by a
``BUFx4_ASAP7_75t_L``, and each output to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 11 9 14 13 13

   * - Ports
     - Edge
     - Layer
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``candidate_valid``, ``candidate_data[127:0]``, ``candidate_ready``
     - west
     - M4
     - ``core_clk``
     - 300
     - 300
   * - ``result_ready``, ``result_valid``, ``result_data[63:0]``
     - west
     - M4
     - ``core_clk``
     - 380
     - 380
   * - ``original_valid``, ``original_data[159:0]``, ``original_ready``
     - south
     - M5
     - ``core_clk``
     - 340
     - 340
   * - ``reference_valid``, ``reference_data[127:0]``, ``reference_ready``
     - north
     - M5
     - ``ref_clk``
     - 620
     - 620
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - west
     - M4
     - ``core_clk``
     - 300
     - 300
   * - ``scan_in[19]``, ``scan_out[19]``
     - west
     - M4
     - ``ref_clk``
     - 300
     - 300
   * - ``scan_en``, ``test_mode``
     - west
     - M4
     - static
     - 0
     -
   * - ``core_rst_n``, ``ref_rst_n``
     - west
     - M4
     - async
     - 841.75 max
     -
   * - ``core_clk``
     - west
     - M4
     -
     -
     -
   * - ``ref_clk``
     - north
     - M5
     -
     -
     -

The candidate and result pins lie along the west edge, the reference pins
above the front end on the north edge and the original pins below it on
the south edge. The abstract gives every pin's position.

Power
-----

``VDD`` and ``VSS`` are the top's M9 straps: 22 of each supply, 1.6 um
wide, running the full height of the block. They stand in pairs, ``VSS``
1 um west of ``VDD``, a pair every 20.64 um. The top's analysis feeds its
grid at these straps, so your grid must reach every strap.

The specification's static drop limit of 3% a rail is shared between the
levels, since their drops add. Both shares count from the top's M9 straps,
so the drop of your own grid above them is not part of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Fed at
     - Measured
   * - ``axinite_lane``
     - 2.0%
     - its M6 supply pins
     - 0.52%; 1.00% in the reserved band
   * - ``axinite_top``
     - 1.0%
     - its M9 straps
     - 0.89%, with the lanes' power

The analysis counts 5 mW for each ``fakeram_256x128`` and 6 mW for each
``fakeram7_64x256``. The measured figures are from the base revision's
sign-off runs and the project's own check of the band.

The lane's reserved band
------------------------

Each lane keeps the south third of its area (32.4 um) free of M6 wires and
straps, which is a third of its M6 tracks. The top's fill and original-block
buses cross every lane there on M6 and M7, so the band is taken at the top,
and the top's abstract reserves it with the rest: every layer from M1 to
M9 is reserved over the whole top, so none of your wires can cross it. The
band matters only where you use the lane's
abstract: it leaves M6 open below 32.4 um, and the lane's supply pins are
on M6 above the band. ``u_lane0`` and ``u_lane1`` stand north of the spine
(R0), and ``u_lane2`` and ``u_lane3`` south of it (MX), each with its band
along the spine.

Test
----

The unit has full scan with clock gating. ``scan_en`` and ``test_mode`` must
be held at 0 in functional use. To shift, hold both at 1, hold both resets
high, and run both clocks at 10 ns. ``test_mode`` holds every clock gate open
and lets each reset input drive its synchronizer's output directly, so a
low reset clears the chains. Each chain stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Chain
     - Clock
     - Flops
     - Notes
   * - ``scan_in[4n+k]`` to ``scan_out[4n+k]``, k = 0 to 2
     - ``core_clk``
     - 1,063
     - lane n's chain k, inverted
   * - ``scan_in[4n+3]`` to ``scan_out[4n+3]``
     - ``core_clk``
     - 1,062
     - lane n's chain 3, not inverted
   * - ``scan_in[16]``, ``scan_in[17]`` to the same ``scan_out``
     - ``core_clk``
     - 1,607
     - top, inverted
   * - ``scan_in[18]`` to ``scan_out[18]``
     - ``core_clk``
     - 1,605
     - top, inverted
   * - ``scan_in[19]`` to ``scan_out[19]``
     - ``ref_clk``
     - 1,045
     - top, inverted

The chains hold all 22,868 scan flops. Their lengths and polarities were
traced in the final netlists by the project's scan shift check, which
shifts a pattern through every chain. The scan flops have an inverting
output only, so a chain inverts where it passes an odd number of them.
The *Axinite-ME specification* describes the chains under "Scan".

Two units in the SoC
--------------------

The SoC holds two instances of ``axinite_top``, one for each encoding pipe.
They share no state: no port of one connects to the other, and each has its
own candidate, original, reference and result streams, its own resets and
its own 20 scan chains. The same views serve both instances. The two may be
clocked from the same ``core_clk`` and ``ref_clk`` sources, and either may be
reset or tested while the other runs. Count the power of both in
your grid; each instance's drop is within its own shares above.

ECO revision
------------

The hold and transition ECO revision, which the *Axinite-ME specification*
describes under "ECO", is made on the routed databases of both levels.
``make views`` writes its views into ``build/views/top_eco/`` and
``build/views/lane_eco/``, under the same file names as the base's. Its
pins, outline, clock trees and memories are those of the base, so the
abstracts are the same and the base's floorplan and power connections
serve both revisions. The revision's constraints carry 10 ps of hold
uncertainty and a 120 ps limit on data nets, and its timing views were
written from them, each corner in a session of its own, with the lanes'
ECO views inside. Use the base's views for the first samples and the ECO
revision's for the production stepping.

Power revision
--------------

The 1,188 MHz grade also has a power revision, made on the ECO revision's
routed databases by swapping cells to their higher threshold twins in
place, as the notes *Power revision* describe. ``make views`` writes its views into
``build/views/top_power/`` and ``build/views/lane_power/``, under the same
file names. Its pins, outline, clock trees, memories and wiring are the ECO
revision's, so the abstracts are the same, and only the cells' threshold
voltages, and with them the timing views and the GDS, differ. It was timed
with the ECO revision's constraints and keeps at least 10 ps of setup slack
at each level and in flat timing.

.. list-table::
   :header-rows: 1

   * - Revision
     - Views
     - Use
   * - base
     - ``build/views/top/``, ``build/views/lane/``
     - first samples
   * - ECO revision
     - ``build/views/top_eco/``, ``build/views/lane_eco/``
     - production stepping
   * - power revision
     - ``build/views/top_power/``, ``build/views/lane_power/``
     - production stepping, with less leakage; same pins and timing targets
       as the ECO revision
   * - spare revision
     - ``build/views/top_spare/``, ``build/views/lane_spare/``
     - the power revision with spare cells, for a later fix in metal alone;
       same function, pins and timing targets
   * - metal revision
     - ``build/views/top_metal/``, with ``build/views/lane_spare/``
     - the spare revision with the distance table {8, 16, 32, 64} after
       ``core_rst_n``, made in metal alone; same pins and timing targets

Spare cells
-----------

The spare revision adds clusters of spare cells to both levels of the power
revision, in the fill's space, with every input tied low by the cluster's
own ``TIELOx1`` and every output open. The views have the same pins and
abstracts as the power revision's. At the lane the timing views differ
from the power revision's only by the tie nets' wiring. At the top, 20
cells on the result data paths also take their lower-threshold twins in
place, so that the result ports keep 13 ps of setup in flat timing with
the lanes; the top's timing views give those outputs slightly earlier
arrivals than the power revision's. Each cluster holds ten RVT cells,
named ``spare_N_ROLE``:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
   * - ``tie_lo``
     - ``TIELOx1``, the cluster's tie cell, on net ``spare_N_tie``
   * - ``inv_0``, ``inv_1``
     - ``INVx2``
   * - ``buf``
     - ``BUFx2``
   * - ``nand``, ``nor``
     - ``NAND2x1``, ``NOR2x1``
   * - ``ao21``, ``oa21``
     - ``AO21x1``, ``OA21x2``
   * - ``ao22``
     - ``AO22x1``, a 2:1 multiplexer with ``inv_0`` on the select
   * - ``xor``
     - ``XOR2x1``

Every register of either level has a cluster within 13.5 um in x plus y,
and the dense units have more of them. The lane has 96 clusters (2.16% of
its standard-cell area) and the top 99 (2.26%). The maps below list each
cluster's center and the unit whose registers lie nearest; *Hold and
transition ECO*, section "Spare cells", explains how the number
and spacing were chosen.

To make a fix, you take a gate of the nearest cluster, move its inputs from
the tie net to the nets of the fix, connect its output to the pin that
takes the new function, and route the changed nets. Every instance keeps
its place, so only the wiring layers change. The section "Metal-only
functional ECO" of the same notes gives the procedure and its checks.

.. image:: images/spare_lane.png
   :width: 600
   :alt: The lane's spare cells in red on its cells and memories, more of them in the filters and the SATD unit

.. image:: images/spare_top.png
   :width: 600
   :alt: The top's spare cells in red along the spine and in the front end at the west edge

The pictures and the tables below are written by ``make doc-spare-map``
from the spare revisions' DEFs and GDS; the red squares mark the top's own
spare cells, and each lane holds its own clusters as in the lane's picture.

.. include:: spare_map_lane.rst

.. include:: spare_map_top.rst

Metal revision
--------------

The metal revision of the top changes the configuration that
``core_rst_n`` leaves: the distance table becomes {8, 16, 32, 64} (1/2, 1,
2 and 4 samples) in place of {4, 8, 16, 32}. Lambda, the enables and every
configuration that a packet writes are unchanged, and so are the lanes,
which keep their spare revision. The *Axinite-ME interface* states the
frozen RTL's table; with the metal revision, read {8, 16, 32, 64} there.
The change takes eight spare gates of five clusters near
``u_candidate_intake``, and only wiring differs from the spare revision.

1,250 MHz speed grade
---------------------

A faster grade of the same RTL runs ``core_clk`` at 800.0 ps (1,250 MHz),
with the same outline, pins, power connections, corners, uncertainties and
slew limits; ``ref_clk`` and its 620 ps budgets stay as they are. It is
built with ``make GRADE=1250 ...``, into ``build/1250/``, and ``make
GRADE=1250 views`` writes its views into ``build/1250/views/top/`` and
``build/1250/views/lane/`` under the same file names as the 1,188 MHz
grade's. The functional stream budgets scale with the period:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input (ps)
     - Output (ps)
   * - ``candidate_valid``, ``candidate_data[127:0]``, ``candidate_ready``
     - 285
     - 285
   * - ``result_ready``, ``result_valid``, ``result_data[63:0]``
     - 361
     - 361
   * - ``original_valid``, ``original_data[159:0]``, ``original_ready``
     - 323
     - 323

The test ports keep 300 ps, and the resets are bounded by one period,
800.0 ps. Inside the top, the result buffer and its port drivers stand in
an 8 um strip along the west edge beside the result pins.

.. image:: images/top_route_1250.png
   :width: 600
   :alt: Routed top of the 1,250 MHz grade: the result buffer in a strip at the west edge beside the result pins

The grade has its hold and transition ECO revision too, made on the
grade's routed databases with the same 10 ps of hold uncertainty and
120 ps limit on data nets. ``make GRADE=1250 views`` writes its views into
``build/1250/views/top_eco/`` and ``build/1250/views/lane_eco/``, under the
same file names. Its pins, outline, clock trees and memories are those of
the grade's base, so the abstracts are the same as the base's and its
floorplan and power connections serve both revisions. Inside the top, the
ECO added six buffers on the spine's buses to the lanes (names
``eco_split*``), as well as hold buffers; none of this shows at the
ports.
