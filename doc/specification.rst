Axinite-ME specification
========================

Axinite-ME is the affine merge-with-offset search unit of a 4K120 encoder. For
each 16x16 luma CU it takes up to two affine candidates, applies 8 directions
and 4 distances to their control points, derives the 4x4 subblock motion field
of each of the 64 hypotheses, interpolates each subblock from a 48x48
reference window with a 6-tap separable filter, scores it by 4x4 Hadamard SATD
against the original block, adds lambda times the rate and returns the best
hypothesis. It is built in the ASAP7 kit at 1,188 MHz (841.75 ps).

What is seen at the ports, including all arithmetic, is given in the
*Axinite-ME interface*. This document describes how the unit is built: its
levels, units, internal interfaces, clocks and resets, scan, memories,
floorplan, power and timing budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``axinite_top``
   * - Lane partition
     - ``axinite_lane``, instances ``u_lane0`` to ``u_lane3``
   * - Clocks
     - ``core_clk`` (841.75 ps), ``ref_clk`` (1,250 ps, asynchronous)
   * - Resets
     - ``core_rst_n``, ``ref_rst_n``, active low
   * - Modes
     - ``func``; ``shift`` (scan shift, every clock at 10 ns)
   * - Sizing parameter
     - ``HFILT_WIDTH`` = 6, horizontal filter outputs a cycle

The four lanes are one hardened partition, placed four times. The top holds
the front end, the spine and the four lane instances.

The plan estimated 26,000 cells a lane and 14,000 of the top's own. At
``HFILT_WIDTH`` = 4 the lane synthesized to about 13,000 cells, so the width
was raised to 6, the accepted value nearest the estimate. The first
synthesis at width 6, with each unit kept whole, gives 20,639 cells a lane
(the flat synthesis 20,636), so the planned size is corrected to about
20,600 cells a lane and about 100,000 in all with the top, plus taps, clock
tree and repair buffers. Neither level was padded or cut.

.. list-table::
   :header-rows: 1

   * - Lane unit (module)
     - Cells
   * - vertical filter and row store (``vertical_filter``)
     - 7,686
   * - horizontal filter (``horizontal_filter``)
     - 5,165
   * - SATD (``satd_unit``)
     - 3,691
   * - aligner and row buffer (``sample_aligner``)
     - 2,917
   * - lane control (``lane_control``)
     - 429
   * - window store (``window_store``)
     - 274
   * - cost accumulator (``cost_accumulator``)
     - 225
   * - clock gates, reset synchronizer, wrappers and glue
     - 252

Data flow
---------

The candidate intake parses packets and stores each candidate in the candidate
model memory with the index of its configuration version. The reference words
cross from ``ref_clk`` to ``core_clk`` through an eight-entry asynchronous
FIFO, and the window loader broadcasts each word to the idle window buffer of
all four lanes. The original buffer stores the original rows of four CUs.

When a CU starts (see *Axinite-ME interface*, CU start), the hypothesis
sequencer walks its hypotheses in index order, four a round, one to each lane.
The motion field unit derives each subblock's patch origin and phase, and the
issue unit sends one subblock a step of 6 cycles to all lanes in lockstep,
together with the 4x4 original block, which it reads from the original
buffer. Each lane reads the 9x9 patch as tiles, filters it, computes the
SATD against the original block and accumulates it over the 16 subblocks. The
cost select unit adds lambda times the rate, keeps the best hypothesis and
drives one best-cost register beside each lane, which the lanes use for early
termination. The result output unit returns one result a CU through a
two-entry buffer.

Issue order
~~~~~~~~~~~

Round r of a CU sends hypothesis 4r + n to lane n, so rounds 0 to 7 hold
candidate 0 and rounds 8 to 15 candidate 1, and direction d = r mod 8 with
distance k = n. Within a round, the 16 subblocks are issued in raster order,
s = 4j + i, one every 6 cycles.

Cycle budget
~~~~~~~~~~~~

A subblock needs the 36 values of a 9x4 block from the horizontal filter,
which makes HFILT_WIDTH = 6 of them a cycle, so a subblock takes
ceil(36 / 6) = 6 cycles. A round takes 16 x 6 = 96 cycles and a CU with two
candidates 16 rounds, 1,536 cycles. Rounds of consecutive CUs follow back to
back, so the interval between results in steady state is 1,536 cycles,
against the 2,400 required. Each CU's window is loaded into the idle buffer
during the previous CU, which takes at least 286 cycles against the 768 of
the shortest CU.

The width was first built at 4 (9 cycles a subblock, 2,304 a CU), which gave
about 13,000 cells a lane against the plan's 26,000, and was then set to 6,
the value of the accepted range (3 to 6) nearest the plan's size. A width of
3 gives 12 cycles a subblock and 3,072 a CU, which misses the budget. Width 6
needs 1.5 patch rows a cycle, more than one row a cycle from two banks of
row words can give, so the window is stored as tiles (see Window store). The
RTL elaborates only HFILT_WIDTH = 6 and stops with an elaboration error
otherwise.

Cost return budget
~~~~~~~~~~~~~~~~~~

The issue unit's output register holds a subblock vector at edge I. One spine
stage (I + 1) and the lane's input register (I + 2) bring it into the lane.
The lane returns the hypothesis's cost at its output register 24 cycles after
its input register took the last subblock (I + 26). One spine stage (I + 27)
and the cost select input register (I + 28) bring it back. The cost return is
28 cycles against the required 30. Cost select then compares (I + 29) and
closes the CU (I + 30), and the result output registers the result (I + 31)
and drives it (I + 32), which is the 32-cycle result latency of the
interface.

Start latency
~~~~~~~~~~~~~

From the edge that accepts a CU's last input beat, the CU's first subblock is
issued after exactly 24 cycles when the unit is idle. The time is spent
writing the beat, deciding the start, reading both candidates from the model
memory, and six register stages of per-CU setup in the motion field, which
form the window margins and the first round's validity. The sequencer waits out any cycles that are not needed.

Lane partition
--------------

The lane is hardened once and placed four times. Every lane port is
registered inside the lane, except ``best_cost``, which feeds the early
termination compare directly.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Clock
   * - ``core_rst_n``
     - in
     - Reset from the top's synchronizer, active low; resynchronized in the lane
   * - ``fill_valid``
     - in
     - Window word write
   * - ``fill_buffer``
     - in
     - Window buffer written, 0 or 1
   * - ``fill_word[7:0]``
     - in
     - Tile index in the window, 16 x tile row + tile column, 0 to 191
   * - ``fill_data[119:0]``
     - in
     - One tile of 3 columns and 4 rows, sample (r, k) in bits
       10(3r+k)+9:10(3r+k)
   * - ``subblock_valid``
     - in
     - Subblock issue, at most once in 6 cycles
   * - ``subblock_first``
     - in
     - First subblock of a hypothesis
   * - ``subblock_last``
     - in
     - Last subblock of a hypothesis
   * - ``subblock_buffer``
     - in
     - Window buffer read
   * - ``subblock_x[5:0]``
     - in
     - Patch origin px, 0 to 39
   * - ``subblock_y[5:0]``
     - in
     - Patch origin py, 0 to 39
   * - ``subblock_phase_x[3:0]``
     - in
     - Phase fx
   * - ``subblock_phase_y[3:0]``
     - in
     - Phase fy
   * - ``subblock_id[7:0]``
     - in
     - Hypothesis label, returned with the cost
   * - ``original_block[159:0]``
     - in
     - 4x4 original block, sample (r, c) in bits 10(4r+c)+9:10(4r+c)
   * - ``best_cost[23:0]``
     - in
     - Best cost of the CU so far, from this lane's copy in the spine
   * - ``cost_valid``
     - out
     - Cost of one hypothesis, one cycle
   * - ``cost_abort``
     - out
     - The hypothesis was terminated early; ``cost_satd`` is then a partial sum
   * - ``cost_satd[23:0]``
     - out
     - SATD of the hypothesis
   * - ``cost_id[7:0]``
     - out
     - ``subblock_id`` of the hypothesis
   * - ``scan_en``, ``test_mode``
     - in
     - Test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan chains

Lane protocol
~~~~~~~~~~~~~

The fields of a subblock are valid with ``subblock_valid``. A hypothesis is
16 subblocks, the first with ``subblock_first`` and the last with
``subblock_last``, each 6 or more cycles after the one before. The next
hypothesis can follow at once, 6 cycles after the last subblock.
``original_block`` is valid with ``subblock_valid``.

A fill writes tile ``fill_word`` of buffer ``fill_buffer``. The top never
writes the buffer that the lane is reading; if it did, the written tile would
be stored and the read data would be undefined. The top issues no subblock
within 10 cycles after the last fill of its buffer (a CU starts 24 cycles
after its last input at the earliest), and fills no buffer within 12 cycles
after the last subblock that reads it (the buffer is released when its CU
closes, 30 cycles after the last issue, while the lane's last read of the
buffer is at its edge 7, 9 cycles after the issue). A reset of the lane does
not clear the window memories; the top loads a new window after any core
reset. The first subblock that the lane takes after its reset is the one at
the third edge after ``core_rst_n`` rises at its port, since the lane's own
synchronizer releases after two edges.

The lane adds each subblock's SATD to the hypothesis's sum 22 edges after its
input register took the subblock, and at the next edge sets the hypothesis's
abort bit if that sum is not less than the value on ``best_cost`` in the
cycle before that edge. Once the bit is set, later subblocks of the
hypothesis are not added, so an aborted hypothesis returns ``cost_abort`` = 1
with ``cost_satd`` equal to its sum up to and including the subblock that set
the bit. This includes the last subblock, in which case the sum is complete.
The bit is cleared at edge 1 of the hypothesis's first subblock, and
the lane's reset clears both bits and drops every subblock in its pipeline,
which then returns no cost. The bits change at no other edge.

``cost_valid`` rises exactly 24 cycles after the lane's input register took
the hypothesis's last subblock, once for each hypothesis, with the
hypothesis's ``subblock_id`` on ``cost_id``. A lane that receives no
subblocks returns nothing. The latency is ``LANE_LATENCY`` in the package
``axinite_pkg``, which the top uses too.

Window store
~~~~~~~~~~~~

The window is stored as tiles of 3 columns and 4 rows, 16 tile columns by 12
tile rows. Tile (t, c) holds window samples x = 3c + k and y = 4t + r for
k = 0 to 2 and r = 0 to 3, with sample (r, k) in bits 10(3r+k)+9:10(3r+k) of
its word. It is word 16t + c of the window, which is also its order in the
reference stream.

Each lane has four ``fakeram_256x128`` memories behind ``window_ram``
wrappers: buffer 0 bank 0, buffer 0 bank 1, buffer 1 bank 0, buffer 1 bank 1.
Bank 0 holds the even tile columns and bank 1 the odd ones, tile (t, c) at
address 8t + floor(c / 2) of bank c mod 2. For word w that is address w >> 1
of bank w[0], so the fill needs no other decode. 96 of the 256 words of each
memory are used, and bits 127:120 are written as zero.

Read schedule
~~~~~~~~~~~~~

The patch of a subblock with origin (px, py) is the 9x9 block of window
samples from (px, py). It starts in tile column c0 = floor(px / 3) at column
offset o = px mod 3, and in tile row t0 = floor(py / 4) at row offset
m = py mod 4. Its 9 columns lie in tile columns c0 to c0 + 2 when o = 0 and
c0 to c0 + 3 otherwise; its 9 rows always lie in tile rows t0 to t0 + 2, of
which tile row t0 gives 4 - m patch rows, t0 + 1 four and t0 + 2 m + 1.

A subblock is read in 6 cycles, two for each tile row i = 0, 1, 2. Read
cycle 2i reads tile columns c0 and c0 + 1 of tile row t0 + i, and read cycle
2i + 1 reads c0 + 2 and c0 + 3. Two adjacent tile columns always lie in
different banks, so each cycle reads one word from each bank of the buffer:
for tile columns c and c + 1 of tile row t, bank 0 reads address
8t + ceil(c / 2) and bank 1 address 8t + floor(c / 2). Where c0 + 3 is 16
(only for px = 39, where o = 0 and that tile is not used) bank 0 reads an
address of the next tile row, and the data are dropped. The order of the
two words in a cycle is swapped when c0 is odd.

The table gives, for each row offset, the patch rows that each tile row
yields (tile row i row r is patch row 4i + r - m).

.. list-table::
   :header-rows: 1

   * - m
     - Tile row 0
     - Tile row 1
     - Tile row 2
   * - 0
     - 0 to 3
     - 4 to 7
     - 8
   * - 1
     - 0 to 2
     - 3 to 6
     - 7, 8
   * - 2
     - 0, 1
     - 2 to 5
     - 6 to 8
   * - 3
     - 0
     - 1 to 4
     - 5 to 8

The horizontal filter takes the patch rows in three groups of three (rows
0 to 2, 3 to 5 and 6 to 8), two cycles a group, one half of the output
columns (0 and 1, then 2 and 3) a cycle. Group 0 waits for tile row 1, since
with m = 2 or 3 tile row 0 does not hold row 2, and group 1 for tile row 2,
since with m = 3 row 5 is there. The schedule below is the same for every
origin, and the filter is busy in every cycle when subblocks follow at the
6-cycle step.

Lane pipeline
~~~~~~~~~~~~~

The stages of a subblock, counted from the edge at which the input register
takes it (edge 0). Read cycle t and group g are as above, and s is the
subblock's parity, which alternates with every subblock that the lane takes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edges
     - Stage
   * - 1 to 6
     - Addresses of read cycle t = 0 to 5 at both banks of the buffer
       (edge 1 + t); the memories take them at the next edge
   * - 3, 5, 7
     - First-pair register: the two tiles of read cycle 2i, with the buffer
       selected and their order set
   * - 4, 6, 8
     - Aligner: the two tiles of read cycle 2i + 1 joined with the first
       pair to 4 rows of 12 samples, cut to the 9 samples from column o, and
       written into the row buffer as patch rows 4i + r - m (those from 0 to
       8), in the same cycle as the read
   * - 7 to 12
     - Horizontal input register, group g and half h at edge 7 + 2g + h:
       rows 3g to 3g + 2, samples 2h to 2h + 6
   * - 8 to 13
     - Horizontal sum register, 6 outputs a cycle, phase fx
   * - 9 to 14
     - Horizontal row store, bank s: the sum added and shifted, 3 rows of 2
       columns a cycle
   * - 14 to 17
     - Vertical sum register, output row y at edge 14 + y from rows y to
       y + 5 of bank s, phase fy
   * - 15 to 18
     - Rounding and clipping, difference and row transform, one row a cycle
   * - 16 to 19
     - Column transform, accumulated over the 4 rows
   * - 20
     - Absolute sums of the two halves
   * - 21
     - Subblock SATD with rounding
   * - 22
     - Hypothesis sum
   * - 23
     - Abort bit set by the compare with ``best_cost``
   * - 24
     - Cost port register (for the last subblock)

The row buffer holds 9 patch rows of 9 samples and is not double-buffered:
the next subblock's tile row 0 (its edge 4, at the earliest this subblock's
edge 10) writes only rows 0 to 3, which the filter last read at edge 10, and
its tile row 1 (edge 12 at the earliest) writes rows from 1 to 7, which the
filter last read at edge 12 at the latest. A register samples the buffer before a write at
the same edge. The horizontal row store is double-buffered by subblock
parity, 2 x 9 rows of 4 values, because the vertical filter still reads
rows 2 to 8 at edges 16 and 17 while the next subblock writes its rows 0
to 2 at its edges 9 and 10.

The original block of a subblock is kept in three registers: the input
register (edge 0), a held copy (edge 6) and the transform register (edge 12),
which the row transforms read one row a cycle. The next two subblocks'
blocks arrive at edges 6 and 12, so the subblock's block would be overwritten
in a store of two.

Each filter reduces its six products to a sum word and a carry word in one
stage and adds them in the next. The negative taps multiply the complemented
sample, so every product is positive, and a constant correction restores the
sum. The vertical filter's correction relies on the taps of every phase
adding to 64, which the phase table of the interface keeps.

The horizontal input register keeps the group and half selects out of the
filter's sum path, and the vertical filter's rounding shares a cycle with
the row transform, so the lane's latency stays at 24 edges.

The window read and the aligner share one cycle: 240 ps of memory
clock-to-output (218 ps plus the 10% derate for a typical-only model), about
120 ps of buffer select, tile order, column cut and row select, 80 ps of
wire, 30 ps of setup and 25 ps of uncertainty leave about 340 ps of the
841.75 ps period.

Early termination
~~~~~~~~~~~~~~~~~

The accumulator compares its partial SATD with ``best_cost`` after each
subblock and sets the hypothesis's abort bit when the partial SATD is not less
than the best cost. Because SATD only grows and the rate term is not negative,
an aborted hypothesis could not have won.

Two hypotheses are in a lane's pipeline at once (the last subblocks of one and
the first reads of the next), and the row buffer and the horizontal row store
can hold rows of both. The abort bits are therefore indexed by hypothesis
parity, which changes with each first subblock that the lane takes and is 1
for the first hypothesis after a reset. Every stage register, row-buffer entry
and horizontal-row entry is written only when the bit of the hypothesis whose
data are being written is clear. The parity travels with the data through
the lane's control pipeline, so a stage never takes its enable from the
hypothesis that it held before.
Entries of an aborted hypothesis are left as they are and never read for
another hypothesis, because every row that a subblock reads was written for
that subblock. The read stage starts each hypothesis with its bit clear. The
accumulator's output register and the cost port are never gated by the bit,
so the aborted hypothesis still returns its ``cost_valid`` at the fixed
latency, with ``cost_abort`` set.

The vertical-sum register shows the rule in its clock. Its clock gate is open
before edges 14 to 17 of a subblock whose hypothesis's abort bit is clear in
that cycle, and closed before every other edge, idle cycles included. A
subblock that a reset drops has no later edges, and ``test_mode`` holds the
gate open.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit (module)
     - Function
   * - candidate intake (``candidate_intake``)
     - Parses packets, keeps four configuration versions, writes candidates to
       the candidate model memory with their version index, and queues CUs.
   * - reference FIFO (``reference_fifo``)
     - Eight entries of 128 bits from ``ref_clk`` to ``core_clk``, Gray
       pointers through two-stage synchronizers, and the clear handshake
       described under Resets.
   * - window loader (``window_loader``)
     - Counts the 192 words of a window, broadcasts each to the idle buffer of
       every lane, and records each complete window's tag.
   * - original buffer (``original_buffer``)
     - Writes original rows into the original memory (four CUs of 16 rows)
       and reads the rows of each subblock's 4x4 block for the issue unit.
   * - CU scheduler (``cu_scheduler``)
     - Applies the start rule of the interface, reserves result entries and
       matches windows to CUs by tag.
   * - hypothesis sequencer (``hypothesis_sequencer``)
     - Orders hypotheses by candidate, direction and distance and adds the
       offset to the control points.
   * - motion field (``motion_field``)
     - Derives each subblock's vector, patch origin and phase, and each
       hypothesis's validity.
   * - issue (``subblock_issue``)
     - Sends one subblock a step to all lanes in lockstep, with the original
       block.
   * - cost select (``cost_select``)
     - Adds lambda times rate to each returned SATD, keeps the least cost and
       drives the best-cost copies.
   * - result output (``result_output``)
     - The two-entry result buffer and the result port.
   * - spine stage (``spine_stage``)
     - One register stage of the buses to and from a lane pair.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``window_ram``, ``model_ram``, ``clock_gate``, ``sync_cell`` and
``reset_sync``.

Configuration versions
~~~~~~~~~~~~~~~~~~~~~~

The intake holds four configuration versions in a ring. A configuration packet
overwrites the current slot when no CU uses it and otherwise writes the next
slot and makes it current; it waits only while CUs whose results have not
transferred use all four slots. A candidate 0 takes the current slot's index,
which the whole CU then uses. The hypothesis sequencer uses the CU's distances
and enables, and cost select uses its lambda, so costs of a CU that finish
while the next CU runs are priced correctly.

Validity
~~~~~~~~

A subblock's patch origin is monotonic in its vector, so a hypothesis's
validity follows from the least and greatest value over the 16 subblocks of
64 i + vx and 64 j + vy, which are taken once for each candidate. Adding the
offset to those four extremes and applying the range check of the interface
gives the validity of all 32 hypotheses of the candidate.

Best cost
~~~~~~~~~

The best-cost register is replicated: one copy stands in the spine beside each
lane's ``best_cost`` pins, every copy loads the same next value on the same
edge, and synthesis keeps the copies. Cost select registers the
lambda-adjusted costs, each with its SATD beside it, at I + 28 and the
compares of the round at I + 29, so the update path at I + 30 is a select
plus up to 300 um of wire to the farthest copy. Its budget is the period less
the select (about 100 ps), the register's clock-to-output and setup and the
uncertainty (about 60, 30 and 25 ps), which leaves about 600 ps for wire
and buffering. The first placement read +80.5 ps on it. The path from each
copy to its lane's abort flop is short and one cycle.

The copies are forced to all ones on the edge that issues the first subblock
of a CU. The costs of the previous CU's last round are compared in a separate
register, which closes that CU.

Clocks
------

``core_clk`` runs both levels. ``ref_clk`` exists only at the top and clocks
the write side of the reference FIFO and the reference port logic. Every path
between the two clocks, the FIFO storage as well as the Gray pointers, gets
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period and
``set_false_path -hold``, and no clock groups. The storage words are a
qualified crossing, enabled by the synchronized write pointer.

Resets
------

Each reset enters its own domain through a ``reset_sync`` (asserted at once,
released after two edges). Every ready and valid output of the domain is
gated directly by the synchronizer's output, so it falls in the cycle that the
reset asserts. Registers behind it use synchronous reset, because ASAP7 scan
flops have no asynchronous reset.

A reset enters the other clock domain through a ``sync_cell``, so that it
both asserts and releases on that domain's edges and never disturbs live
logic between edges:

* ``ref_rst_n`` in the ``core_clk`` domain resets the FIFO's read side and the
  window loader's partial window, and starts the clear handshake.
* ``core_rst_n`` in the ``ref_clk`` domain closes ``reference_ready`` at a
  ``ref_clk`` edge.

The spine stages follow ``core_rst_n`` alone. Their control fields (the
fill's valid, buffer and word, each subblock's valid, first, last, buffer,
origin, phases and label, and the cost valids) are zero after every edge at
which the synchronized core reset is low, which is from the first
``core_clk`` edge after ``core_rst_n`` falls to the second edge after it
rises. After every other edge each stage holds what its inputs held before
the edge, so ``ref_rst_n`` clears nothing in the spine. The payloads (fill
data, original block and cost data) are never cleared.

The FIFO is emptied by a handshake that the read side leads, so that neither
pointer jumps while the other side reads it:

1. Either reset puts the read side into the clear state: it stops reading and
   holds its read pointer and write-pointer synchronizer at zero, and drives
   the clear request.
2. The write side takes the request through a ``sync_cell``, holds
   ``reference_ready`` low, sets its write pointer and read-pointer
   synchronizer to zero and returns an acknowledge.
3. Once the acknowledge arrives and neither reset is asserted, the read side
   drops the request and waits until the acknowledge falls, then reads again.
   A ``ref_rst_n`` that arrives while the read side waits for the
   acknowledge to fall is held until it has fallen, and the request is then
   raised again, so that an old acknowledge is never taken for a new clear.
   ``core_rst_n`` raises the request at once, as described below.

The write pointer is reset only by this handshake and not by ``ref_rst_n``
directly, so it never changes while the read side is live.

``core_rst_n`` forces the handshake's registers into the request state at
its first ``core_clk`` edge, whatever state they held, and keeps them there
while it lasts. The request can therefore rise while the acknowledge of the
previous clear is still high in its ``sync_cell``. The minimum length keeps
the read side from taking that acknowledge. The edges that matter are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Edge
     - Event
   * - first ``core_clk`` edge after ``core_rst_n`` falls
     - the request is forced high, at most 0.84 ns after the fall
   * - second ``ref_clk`` edge after that
     - the write side's ``sync_cell`` holds the new request, at most
       3.34 ns after the fall, and keeps it until the read side drops it
   * - first ``core_clk`` edge after ``core_rst_n`` rises
     - the ``reset_sync`` and the acknowledge's ``sync_cell`` take their
       first samples
   * - second ``core_clk`` edge after the rise
     - the synchronized core reset rises, and the acknowledge shows the
       sample of the first edge
   * - third ``core_clk`` edge after the rise
     - the read side can take an acknowledge for the first time

The first acknowledge that the read side can take was therefore sampled
from the write side after ``core_rst_n`` rose. With both clocks at their
worst phase, it belongs to the new clear if the reset lasts longer than
1 ``core_clk`` and 2 ``ref_clk`` cycles (3.34 ns). The minimum of 4 cycles
of each clock (5 ns) is more than a ``ref_clk`` cycle longer, which covers a
``sync_cell`` that resolves one edge late. It is long enough throughout the
clock range given below, where 4 cycles of each clock are at least 1
``core_clk`` and 3 ``ref_clk`` cycles. A ``core_rst_n`` shorter than the
minimum may let the read side take an old acknowledge.

The same count makes the handshake known in four-state simulation from
power-up, where every register starts unknown: the forced request is the
first known value in the loop, and it has passed the request's and the
acknowledge's ``sync_cell`` before the read side uses the acknowledge. The
project's four-state check holds ``core_rst_n`` alone, and both resets
together, for exactly the 5 ns minimum from power-up. Its first
``core_clk`` edge comes almost a cycle after the resets fall, with a
``ref_clk`` edge just before it, and the release falls just before a
``core_clk`` edge, so that the request reaches the write side as late, and
the read side looks at the acknowledge as early, as the count allows.

The write side does not wait for the handshake when it reopens. It raises
``reference_ready`` on its own release, so the request that a ``ref_rst_n``
alone raises through the ``core_clk`` domain must reach it first. Words
taken before the request arrives are cleared with the write pointer and
lost. The edges are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Edge
     - Event
   * - second ``core_clk`` edge after ``ref_rst_n`` falls
     - the read side's ``sync_cell`` shows the reset
   * - third ``core_clk`` edge after the fall
     - the request rises
   * - second ``ref_clk`` edge after that
     - the write side holds the request
   * - second ``ref_clk`` edge after ``ref_rst_n`` rises
     - the write side's ``reset_sync`` releases
   * - third ``ref_clk`` edge after the rise
     - the write side can raise ``reference_ready`` and take a word at the
       next edge

The request is in time if the third ``core_clk`` edge after the fall comes
before the second ``ref_clk`` edge after the rise, which holds when the
reset lasts 3 ``core_clk`` cycles less 1 ``ref_clk`` cycle. A late request
``sync_cell`` moves the bound to 3 ``core_clk`` cycles, and a late
``sync_cell`` on the way into the ``core_clk`` domain to 4 ``core_clk``
cycles less 1 ``ref_clk`` cycle. The minimum of 4 ``ref_clk`` cycles covers
both while the ``core_clk`` period is below 1.25 times the ``ref_clk``
period.

The count starts from a read side at rest. A ``ref_rst_n`` that falls before
the drop of an earlier clear's request has reached the write side finds the
read side releasing that clear. The read side then raises the request again
only once the old acknowledge has fallen, and the write side, which sees a
gap in the request, can reopen in between. Counted as above, the request
can rise up to 2 ``ref_clk`` and 2 ``core_clk`` cycles later than from rest,
which the minimum does not cover at either rated clock pair. The interface
therefore asks for 8 ``ref_clk`` cycles between the end of either reset and
the next ``ref_rst_n``, in which the drop reaches the write side:

* after ``ref_rst_n``, 2 ``ref_clk`` edges in its ``reset_sync``, 2
  ``core_clk`` edges in the ``sync_cell``, 1 edge of the request register and
  2 ``ref_clk`` edges in the request's ``sync_cell``, at most 4 ``ref_clk``
  and 3 ``core_clk`` cycles, which is 7.7 ``ref_clk`` cycles with one late
  ``sync_cell`` at the bound of the clock range
* after ``core_rst_n``, 2 ``core_clk`` edges in its ``reset_sync``, 1 edge of
  the request register and 2 ``ref_clk`` edges, at most 5.7 ``ref_clk``
  cycles with one late ``sync_cell``

A later ``ref_rst_n`` finds the request either low or waiting for an
acknowledge whose fall is on its way, so the request rises at most 3
``core_clk`` cycles after the reset falls, 4 with a late ``sync_cell``, as
from rest. ``reference_ready`` rises once the drop has reached the write
side and the write side has left its own reset, at most 7.7 ``ref_clk``
cycles after the later reset ends with one late ``sync_cell``, within the
interface's 12.

The lane resynchronizes the top's core reset with its own ``reset_sync``.

Clock range
~~~~~~~~~~~

The unit is specified in functional operation for ``core_clk`` periods of at
most 0.9 times the ``ref_clk`` period, with neither clock above its rated
frequency. The rated pairs lie inside, at 0.67 (841.75 ps against
1,250 ps) and 0.64 (800 ps against 1,250 ps).

The counts from rest above would allow up to 1.25 times. The tighter bound
keeps the read side of the reference buffer faster than the port. A first word
that waits for a free window buffer can leave the eight-word crossing buffer
full behind it. At a period ratio r the read side then gains 1 / r - 1 words a
``ref_clk`` cycle, so the backlog is gone 8 r / (1 - r) words later, 72 at
0.9, long before word 191 of the same window. Word 191 therefore leaves the
crossing buffer at most 3 ``core_clk`` edges after the edge that accepts it at
the port, 4 with a late ``sync_cell``, and a window whose word 191 was
accepted 4 ``core_clk`` cycles before ``ref_rst_n`` falls is complete before
the reset reaches the loader two ``core_clk`` edges after the fall. The read
side's lead also keeps the crossing buffer from filling unless both window
buffers are taken.

Further out, the counts above fail as well. A ``ref_rst_n`` of its minimum
from rest can lose words once the ``core_clk`` period exceeds 5/3 of the
``ref_clk`` period, and ``reference_ready`` can return later than 12
``ref_clk`` cycles after a reset once it exceeds 8/3.

Scan
----

Full scan with clock gating. Flops are swapped for scan flops after the
floorplan and stitched by placement. Chains never mix clock domains, and no
chain ends on a synchronizer's first stage. ``test_mode`` holds every clock
gate open and lets each reset input gate its synchronizer's output directly,
so that scan controls the resets at once. The lane
has 4 chains; the top has 3 in ``core_clk`` and 1 in ``ref_clk``, and brings
the lanes' 16 out to its ports: ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]`` for lane n, bits 18:16 for the top's ``core_clk``
chains and bit 19 for its ``ref_clk`` chain.

The sign-off shift mode holds ``scan_en`` = 1 and ``test_mode`` = 1 by case
analysis. The flow's constraints leave both free, so that shift paths through
clock gates still get hold repair.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Macro
     - Use
   * - window
     - 4 a lane, 16
     - ``fakeram_256x128`` (16.72 x 84 um)
     - two buffers of two column banks
   * - original rows
     - 1
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 64 rows of 160 bits, four CUs
   * - candidate models
     - 1
     - ``fakeram7_64x256``
     - 64 candidate entries, 32 CUs

Both macros have typical-corner Liberty only, so their timing carries the 10%
derate and every figure that rests on them is an estimate. The kit's
``fakeram7_64x256`` has no behavioural model, so the project supplies one for
simulation. A memory read returns data after the next edge, and the read data
are undefined when the enable was low.

Front end and engine
--------------------

The top's units form two groups. The front end (candidate intake, reference
FIFO, window loader, original buffer, CU scheduler, result output) owns the
ports and the memories. The engine (``search_engine``, which holds the
hypothesis sequencer, motion field, issue and cost select) runs the rounds.
They meet at three internal interfaces.

CU start, from the scheduler to the engine, with ``start_valid`` and
``start_ready``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Signal
     - Meaning
   * - ``start_tag[7:0]``
     - CU tag
   * - ``start_two``
     - the CU has two candidates
   * - ``start_no_window``
     - the CU starts without a window
   * - ``start_buffer``
     - window buffer that holds the CU's window
   * - ``start_original_slot[1:0]``
     - slot of the CU's rows in the original memory
   * - ``start_lambda[11:0]``, ``start_direction_enable[7:0]``, ``start_distance_enable[3:0]``, ``start_distance[39:0]``
     - the CU's configuration; distance k in bits 10k+9:10k
   * - ``start_window_dx[7:0]``, ``start_window_dy[7:0]``
     - the CU's window displacement
   * - ``start_model[1:0]``
     - bit c is the model of candidate c
   * - ``start_mv[191:0]``
     - control point m of candidate c in bits 96c+16m+15:96c+16m, in the
       order mv0x, mv0y, mv1x, mv1y, mv2x, mv2y

The engine accepts a start while it runs the previous CU, so that rounds
follow back to back. When the last input beat of a CU is accepted at edge E
and the engine is idle, the start transfers at edge E + 8. When a start
transfers at edge S and the engine is idle, the issue register holds the CU's
first subblock at edge S + 16. Either side waits out cycles it does not need,
so the sum is exactly the 24 cycles of the interface.

Original read, from the engine to the original buffer: ``original_read``,
``original_read_slot[1:0]`` and ``original_read_row[3:0]`` come from engine
registers loaded at edge X. The memory samples them at edge X + 1, and the
16-sample row is on ``original_read_data[159:0]`` only between edges X + 1
and X + 2. The engine reads the four rows of a subblock's block in four
consecutive cycles of each 6-cycle step, and a read has priority over a
write of the original stream, which waits up to four cycles.

CU done, from the engine to the front end: a one-cycle ``done_valid`` with
``done_result[63:0]`` in the format of the result port, ``done_buffer`` and
``done_original_slot[1:0]``. The scheduler then frees the window buffer and the
original slot, and the result output stores the result in the entry reserved
at start. A no-window CU runs one round with every lane idle, and CUs finish
in start order.

Lane buses of the engine
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane runs its own hypothesis, so the patch origin and phase are separate
for each lane, while the subblock position, and with it the original block,
is common. Lane n takes slice n of each bus.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Engine port
     - Lane port
   * - ``subblock_valid[3:0]``
     - ``subblock_valid`` (0 for a lane whose hypothesis is skipped)
   * - ``subblock_first``, ``subblock_last``, ``subblock_buffer``
     - the same, common to all lanes
   * - ``subblock_x[23:0]``, ``subblock_y[23:0]``
     - ``subblock_x[5:0]``, ``subblock_y[5:0]``
   * - ``subblock_phase_x[15:0]``, ``subblock_phase_y[15:0]``
     - ``subblock_phase_x[3:0]``, ``subblock_phase_y[3:0]``
   * - ``subblock_id[31:0]``
     - ``subblock_id[7:0]``
   * - ``original_block[159:0]``
     - ``original_block[159:0]``, common
   * - ``best_cost[95:0]``
     - ``best_cost[23:0]``, from the lane's own copy
   * - ``cost_valid[3:0]``, ``cost_abort[3:0]``, ``cost_satd[95:0]``, ``cost_id[31:0]``
     - ``cost_valid``, ``cost_abort``, ``cost_satd[23:0]``, ``cost_id[7:0]``

Floorplan
---------

Aspect ratios are long side to short side.

Lane
~~~~

The lane's size follows from its first placement at width 6, which took
3,870 um2 of cells with taps beside 5,618 um2 of SRAM. The width-4 lane grew
by 4% from placement to routing, so 52% needs a core of about 18,550 um2.
Utilization is the area of the cells (taps included, fill excluded) and
macros over the core of the routed lane. The lane is 194.4 x 97.2 um
(2.0:1), with a core of 193.32 x 96.12 um. The 84 um SRAMs stand at the
north edge of the core, with rows of logic below them.

Every port is on the south edge (a long edge), on M5, mostly in its middle
half, facing the top's spine. The SRAMs stand upright (84 um of the 97.2) as
two facing pairs: buffer 0's bank 0 (MY) and bank 1 (R0) at the west end with
their pins into a shared channel, and buffer 1's pair alike at the east end.
The RTL selects the buffer before a single aligner, so the aligner, the
filters, the SATD and the accumulator sit between the pairs, and the
channels hold the memories' pins, their hold buffers and the read
registers. The
port registers, the abort compare and its flop sit in the south third, next to
the ``best_cost`` pins.

The south third of the lane (32.4 um) carries no M6 wires or straps. That band is a
third of the lane's M6 tracks and is reserved for the top's wires that cross
the lane. Signals route on M2 to M6, and the supply pins are on M6 outside the
band.

Top
~~~

The top's outline follows from the lane's. It is two lanes, the 12 um
channel and a 60 um front end wide, and two lanes and a 22 um spine tall:
461.862 x 217.35 um (2.1:1) for the lane above. The front end along the west
edge holds the candidate intake and the candidate model memory (MY, pins east)
in the middle, the reference FIFO under the ``reference_`` pins at the
north-west, the original memory (MY) over the ``original_`` pins at the
south-west, and cost select and result output beside the spine's entrance. A
horizontal spine about 22 um tall runs east from the front end at mid-height
and holds one pipeline stage at each lane pair and a ``best_cost`` copy
beside each lane. ``u_lane0`` and ``u_lane1`` (R0) stand north of the spine
with their port edges on it, and ``u_lane2`` and ``u_lane3`` (MX) south of
it. The plain channel between the two lanes of a row is 12 um wide and holds
no cells. The fill and original-block buses run east over the reserved M6
band of every lane. The top routes signals to M7 and uses M8 and M9 for its
power mesh, with M7 vias down to the lanes' M6 supply pins.

``reference_*`` and ``ref_clk`` are on the north edge above the front end;
``candidate_*``, ``result_*``, ``core_clk``, the resets and the test ports on
the west edge; ``original_*`` on the south edge below the front end.

.. image:: images/top_place.png
   :width: 600
   :alt: Placed top: the front end with its two SRAMs at the west edge, the spine between the two rows of lanes

Power
-----

The static IR drop limit of 3% a rail is shared between the levels: 2.0% in
the lane, fed at its M6 pins, and 1.0% at the top, fed at its M9 straps. SRAM
power in the analysis is 5 mW for each ``fakeram_256x128`` and 6 mW for each
``fakeram7_64x256``. In the lane's south band, which has no M6, an SRAM's 1.8
to 2.7 mA a rail rises on M5 alone, and stock 0.12 um M5 straps would drop 3
to 8% there. The lane's M5 straps over the SRAM columns and the band are
therefore widened to about 0.7 um at a 5.4 um pitch.

Timing closure
--------------

Every run uses 841.75 ps from the first synthesis, at SS (0.63 V, 100 C) with
5% OCV, 25 ps setup and 5 ps hold uncertainty; hold is also checked at FF.
Maximum transition is 160 ps on data nets and 80 ps on clock nets. LVT is the
main flavour, and SLVT may take at most 32% of the cells. The top balances its
tree to the lanes' insertion delay from their timing views, and flat timing
across both levels is run by the project's own script.

The known long paths are the window read with the aligner, the best-cost
broadcast to each lane's abort flop, and the 128-bit fill fan-out to 16
SRAMs. Each has its place in the floorplan above, and the copy of the best
cost beside each lane keeps the broadcast inside one cycle.

Every SRAM input needs 50 ps of hold at every corner, which at FF takes 3 to 5
buffers an input. Each SRAM's clock pin is therefore tapped earlier on
the tree than the registers that write it (about 60 ps planned; the routed
lane reaches 51 to 53 ps at SS, because the tree cannot reach the memories'
far corners sooner without more insertion delay): the write paths have
hundreds of picoseconds of setup slack, and the read path gains the same
time. Hold buffers in the base may take at most 5% of each level's cell area,
which leaves room for the ECO.

ECO
---

After the base is signed off, a hold and transition ECO raises hold
uncertainty to 10 ps and cuts the data-net transition limit to 120 ps, on the
routed lane and top databases, with the clock tree, SRAMs and pins frozen.
The ECO adds or moves at most 3% of each level's instances, keeps setup at
zero WNS in every mode, keeps the SLVT cap and hold buffers under 8% of each
level's cell area, and is proved equivalent to the frozen RTL.

RTL freeze
----------

The RTL was first frozen at commit 267542e, at width 4, after the first full
pass of both levels. The freeze was lifted for the change of
``HFILT_WIDTH`` from 4 to 6, because the synthesis report of the routed lane
gave 13,059 cells at width 4 against the 26,000 planned. The window is
stored as tiles, the lane's datapath and control were rebuilt for the
6-cycle step, and the top runs at that step. The change of the reference
FIFO's clear request for the minimum reset length (commit 8a34a3a) was made
while the freeze was lifted. The width-4 figures are kept in the run
records as history.

The RTL is frozen again at commit 56903cd, after both levels at width 6
passed sign-off. Later RTL changes need a reason from a report, a review or
a failing test. The outlines that the floorplan and the 52% lane
utilization give are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``axinite_lane``
     - 194.4 x 97.2 (18,895.7 um2)
     - 193.32 x 96.12 (18,581.9 um2)
   * - ``axinite_top``
     - 461.862 x 217.35 (100,386 um2)
     - 460.782 x 216.27 (99,653 um2)

At width 4 the outlines were 172.8 x 90.72 um for the lane and
418.662 x 204.39 um for the top.

Changes after the first freeze, kept in the RTL at width 6:

.. list-table::
   :header-rows: 1

   * - Commits
     - Change
     - Reason
   * - d841942, 819aa45
     - Every concurrent assertion is disabled until its module has seen a
       reset, by a flag that exists in simulation only, in one block with
       the assertions. Both levels' netlists are unchanged.
     - The top's gate-level simulation from random start seed 1 failed at
       time 0: the lane's ``origin_range`` assertion fired on registers
       that power-up had filled before any reset acted.
