Axinite-ME interface
====================

Axinite-ME searches affine merge candidates with offsets for 16x16 luma coding
units (CUs). You give it up to two affine candidates a CU on the candidate
stream, the CU's 16 original rows on the original stream and a 48x48 reference
window on the reference stream. It returns one 64-bit result a CU, in CU order,
naming the best of the CU's hypotheses and its cost.

This document gives everything that can be seen at the ports of
``axinite_top``: the ports, the packet formats, the arithmetic of a result,
ordering, timing and resets. All transfers use valid/ready handshakes. A beat
transfers on a rising clock edge at which valid and ready are both high. Once
valid is high, the sender must hold valid and the data stable until the
transfer. Ready may rise and fall in any cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Main clock, 1,188 MHz (841.75 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ref_clk``
     - in
     -
     - Reference stream clock, 800 MHz, asynchronous to ``core_clk``
   * - ``ref_rst_n``
     - in
     - async
     - Reference reset, active low
   * - ``candidate_valid``
     - in
     - core
     - Candidate stream beat valid
   * - ``candidate_ready``
     - out
     - core
     - Candidate stream ready
   * - ``candidate_data[127:0]``
     - in
     - core
     - Candidate or configuration packet, one beat a packet
   * - ``reference_valid``
     - in
     - ref
     - Reference stream beat valid
   * - ``reference_ready``
     - out
     - ref
     - Reference stream ready
   * - ``reference_data[127:0]``
     - in
     - ref
     - Reference window word
   * - ``original_valid``
     - in
     - core
     - Original stream beat valid
   * - ``original_ready``
     - out
     - core
     - Original stream ready
   * - ``original_data[159:0]``
     - in
     - core
     - One original row of 16 samples
   * - ``result_valid``
     - out
     - core
     - Result beat valid
   * - ``result_ready``
     - in
     - core
     - Mode decision ready
   * - ``result_data[63:0]``
     - out
     - core
     - Result of one CU
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - static
     - Scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - static
     - Scan chain outputs

``scan_en`` and ``test_mode`` must be held at 0 in functional operation.
``scan_in`` is ignored then. ``scan_out`` carries no functional data and is
defined only in scan shift.

Candidate stream
----------------

Each beat is one packet. Bit 127 selects the kind: 0 for a candidate packet,
1 for a configuration packet.

Candidate packet
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Meaning
   * - 127
     - kind
     - 0
   * - 126
     - ``model``
     - 0 for a 4-parameter model, 1 for a 6-parameter model
   * - 125
     - ``count``
     - 0 when the CU has one candidate, 1 when it has two
   * - 124
     - reserved
     - ignored
   * - 123:116
     - ``tag``
     - CU tag, unsigned
   * - 115:108
     - ``window_dx``
     - window displacement in x, signed, in samples
   * - 107:100
     - ``window_dy``
     - window displacement in y, signed, in samples
   * - 99:96
     - reserved
     - ignored
   * - 95:80
     - ``mv0x``
     - control point 0 (top-left), x, signed, 1/16 sample
   * - 79:64
     - ``mv0y``
     - control point 0, y
   * - 63:48
     - ``mv1x``
     - control point 1 (top-right), x
   * - 47:32
     - ``mv1y``
     - control point 1, y
   * - 31:16
     - ``mv2x``
     - control point 2 (bottom-left), x; ignored in a 4-parameter model
   * - 15:0
     - ``mv2y``
     - control point 2, y; ignored in a 4-parameter model

A CU opens with a candidate packet when no CU is open. That packet is the CU's
candidate 0 and gives the CU's ``count``, ``tag``, ``window_dx`` and
``window_dy``. With ``count`` = 1 the next candidate packet, after any
configuration packets, is the CU's candidate 1. Only its ``model`` and control
points are used, and its ``count``, ``tag`` and window fields are ignored. The
CU then closes.
With ``count`` = 0 the CU closes at once.

The window displacement places the reference window in the picture. Window
sample (x, y), with x and y from 0 to 47, is the picture sample at
(cu_x + ``window_dx`` + x, cu_y + ``window_dy`` + y), where (cu_x, cu_y) is the
CU's top-left sample. A window centred on the CU has ``window_dx`` =
``window_dy`` = -16.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Meaning
   * - 127
     - kind
     - 1
   * - 126:124
     - reserved
     - ignored
   * - 123:112
     - ``lambda``
     - Lagrange multiplier, unsigned
   * - 111:104
     - ``direction_enable``
     - bit d enables direction d
   * - 103:100
     - ``distance_enable``
     - bit k enables distance k
   * - 99:64
     - reserved
     - ignored
   * - 16k+9:16k
     - ``distance[k]``
     - offset distance k, unsigned, 1/16 sample, for k = 0 to 3
   * - 16k+15:16k+10
     - reserved
     - ignored, for k = 0 to 3

A configuration packet replaces the whole configuration. A CU uses the
configuration in force when its candidate 0 is accepted. A configuration
packet that arrives between the two candidates of a CU applies from the next
CU. After ``core_rst_n`` the configuration is ``lambda`` = 0, every direction
and distance enabled, and ``distance`` = {4, 8, 16, 32}.

The unit holds up to four configurations in use at once. The candidate
stream has a one-packet input register, and ``candidate_ready`` depends only on
registers. A configuration packet that finds four configurations held by CUs
whose results have not yet transferred waits in that register, and
``candidate_ready`` stays low until one of them is released. The packet may
therefore be accepted at the port, but it takes effect only in stream order
and only once a configuration is free.

Reference stream
----------------

A window is 192 words, each a tile of 3 columns and 4 rows, in raster order
of the tiles: 12 tile rows of 16 tiles. Word n of a window is tile column
c = n mod 16 of tile row t = floor(n / 16), and carries window samples
x = 3c + k, y = 4t + r, for k = 0 to 2 and r = 0 to 3, with sample (r, k) in
bits 10(3r+k)+9:10(3r+k).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``first``
     - 1 on word 0 of a window, 0 on every other word
   * - 126:120
     - ``window_tag``
     - bits 6:0 of the tag of the CU that the window belongs to; read on
       word 0 only
   * - 119:0
     - samples
     - 12 samples of 10 bits, one tile

A word with ``first`` = 1 always starts a new window at word 0, and a partial
window that it interrupts is dropped. A word with ``first`` = 0 that is not
part of a window being loaded is dropped. After either reset, the unit drops
words until a word with ``first`` = 1. A window is complete once its word 191
has left the crossing buffer.

The unit holds two windows. ``reference_ready`` is low while both window
buffers are taken and the eight-word crossing buffer is full.

Original stream
---------------

A beat is one row of a CU's original block: sample c (c = 0 to 15, left to
right) in bits 10c+9:10c. A CU has 16 rows, top row first. Rows carry no tag:
the first 16 rows after reset belong to the first CU opened on the candidate
stream, the next 16 to the second, and so on. The unit holds the rows of four
CUs, and a CU's rows are freed when its result enters the result buffer.
``original_ready`` is low while that store is full. It can also be low for
up to four cycles in every six while the unit reads the store; no row is
lost.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``valid``
     - 1 when at least one hypothesis of the CU was evaluated
   * - 62
     - ``no_window``
     - 1 when the CU's window never arrived (see CU start)
   * - 61:54
     - ``tag``
     - the CU's tag
   * - 53:48
     - ``hypothesis``
     - index of the best hypothesis
   * - 47:24
     - ``cost``
     - its cost, SATD plus lambda times rate
   * - 23:0
     - ``satd``
     - its SATD

Exactly one result is returned for every CU, in the order in which the CUs
were opened. With ``valid`` = 0, ``hypothesis`` is 0 and ``cost`` and ``satd``
are all ones (0xFFFFFF).

Hypotheses
----------

A CU with two candidates has 64 hypotheses and one with a single candidate has
32. The index of a hypothesis is h = 32 c + 4 d + k, for candidate c, direction
d and distance k. Direction d has the unit vector (ux, uy):

.. list-table::
   :header-rows: 1

   * - d
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (ux, uy)
     - (+1, 0)
     - (-1, 0)
     - (0, +1)
     - (0, -1)
     - (+1, +1)
     - (+1, -1)
     - (-1, +1)
     - (-1, -1)

The offset of the hypothesis is (ux, uy) times ``distance[k]`` and is added to
every control point of candidate c.

Subblock motion field
~~~~~~~~~~~~~~~~~~~~~

The CU has 16 subblocks of 4x4 samples. Subblock (i, j), with column i and row
j from 0 to 3, has its centre at x = 4i + 2, y = 4j + 2. With control points
mv0, mv1 and mv2 of the hypothesis (offset included), the 4-parameter model
uses

* ax = mv1x - mv0x, ay = mv1y - mv0y, bx = -ay, by = ax

and the 6-parameter model uses

* ax = mv1x - mv0x, ay = mv1y - mv0y, bx = mv2x - mv0x, by = mv2y - mv0y.

The subblock vector, in 1/16 sample, is

* vx = (16 mv0x + ax x + bx y + 8) >> 4
* vy = (16 mv0y + ay x + by y + 8) >> 4

where >> is an arithmetic shift right (rounding towards minus infinity), and
all arithmetic is exact. Because the offset is added to every control point,
the vector of a hypothesis is the candidate's subblock vector plus the offset.

The 9x9 patch of window samples that the 6-tap filter reads for the subblock
has its top-left at

* px = 4i + (vx >> 4) - 2 - ``window_dx``
* py = 4j + (vy >> 4) - 2 - ``window_dy``

with phases fx = vx mod 16 and fy = vy mod 16 (0 to 15).

A hypothesis is evaluated when its direction and distance are both enabled in
the CU's configuration, and px and py lie in 0 to 39 for all 16 subblocks.
Otherwise it is skipped and cannot be chosen.

Interpolation
~~~~~~~~~~~~~

The filter has 16 phases of 6 taps, f[p][0..5], applied to samples at offsets
-2 to +3. Phases 0 to 8 are:

.. list-table::
   :header-rows: 1

   * - p
     - f[p][0]
     - f[p][1]
     - f[p][2]
     - f[p][3]
     - f[p][4]
     - f[p][5]
   * - 0
     - 0
     - 0
     - 64
     - 0
     - 0
     - 0
   * - 1
     - 1
     - -3
     - 63
     - 4
     - -2
     - 1
   * - 2
     - 1
     - -5
     - 62
     - 8
     - -3
     - 1
   * - 3
     - 2
     - -8
     - 60
     - 13
     - -4
     - 1
   * - 4
     - 3
     - -10
     - 58
     - 17
     - -5
     - 1
   * - 5
     - 3
     - -11
     - 52
     - 26
     - -8
     - 2
   * - 6
     - 2
     - -9
     - 47
     - 31
     - -10
     - 3
   * - 7
     - 3
     - -11
     - 45
     - 34
     - -10
     - 3
   * - 8
     - 3
     - -11
     - 40
     - 40
     - -11
     - 3

Phases 9 to 15 mirror them: f[p][t] = f[16 - p][5 - t]. With window samples W
(x, y), the prediction P of subblock (i, j) is

* H[r][c] = (sum over t of f[fx][t] W(px + c + t, py + r)) >> 2, for r = 0 to
  8 and c = 0 to 3
* V[r][c] = (sum over t of f[fy][t] H[r + t][c]) >> 6, for r, c = 0 to 3
* P[r][c] = min(1023, max(0, (V[r][c] + 8) >> 4))

H and V fit in 16-bit signed values.

SATD and cost
~~~~~~~~~~~~~

With original samples O[r][c] of the subblock (rows 4j + r, columns 4i + c of
the CU), D = O - P, and M the 4x4 Hadamard matrix with rows (1, 1, 1, 1),
(1, -1, 1, -1), (1, 1, -1, -1) and (1, -1, -1, 1), T = M D M. The subblock's
SATD is (sum of abs(T[r][c]) + 1) >> 1, and a hypothesis's SATD is the sum over
its 16 subblocks.

The rate of hypothesis (c, d, k) is c + 3 + min(k + 1, 3) and its cost is
SATD + ``lambda`` x rate, with the ``lambda`` of the CU's configuration. The
result names the hypothesis with the least cost; among equal costs, the lowest
index wins.

The unit may stop evaluating a hypothesis whose partial SATD has reached the
best cost found so far in its CU. This never changes a result.

CU start
--------

A CU starts when all of these hold: its candidates have been accepted, its 16
original rows have been accepted, a window is complete, and fewer than two
results are reserved. Starting reserves a result entry, and the entry is
released when its result transfers at ``result_ready``. CUs start in the order
in which they were opened.

The complete window that is oldest decides a waiting CU. Take t as its
``window_tag`` minus bits 6:0 of the CU's ``tag``, modulo 128:

* t = 0: the CU starts with this window.
* t from 1 to 63: the window belongs to a later CU, so the CU's own window was
  lost. The CU starts without a window and returns ``valid`` = 0 and
  ``no_window`` = 1. The window is kept for the next CU.
* t from 64 to 127: the window belongs to an earlier CU and is dropped.

Timing
------

A subblock takes 6 cycles of ``core_clk``, and four hypotheses run at once, so
a CU with two candidates issues 16 rounds of 96 cycles (1,536 cycles) and one
with one candidate 8 rounds (768 cycles). Skipped hypotheses take the same
time. CUs whose inputs are present in time start back to back: the first
subblock of a CU is issued 6 cycles after the last one of the CU before. When
no CU is running (a result that waits at the port does not count), a CU whose
window is complete issues its first subblock vector 24 cycles after the edge
that accepts the last of its candidate packets and original rows. Otherwise
the first subblock vector is issued at most 5 cycles after the later of these
two times. These times assume that the CU's window is complete and a result
entry is free (see CU start) when its last candidate packet or original row
is accepted. A no-window CU takes the time of one round.

The interval between the results of consecutive two-candidate CUs in steady
state is 1,536 cycles, against the requirement of at most 2,400.

The cost of each hypothesis reaches the cost select unit 28 cycles after its
last subblock vector is issued, against the requirement of at most 30. The
first edge at which ``result_valid`` is sampled high for a CU comes 32 cycles
after the edge that issues the CU's last subblock vector, when no earlier
result is waiting, and otherwise at the edge after the earlier result
transfers.

The first CU after a reset also waits for its window. A window takes at least
192 ``ref_clk`` cycles to arrive (240 ns, 286 ``core_clk`` cycles) and at most
about 8 more ``core_clk`` cycles to cross. With candidates and originals
already present, the first result of a two-candidate CU is valid about
286 + 8 + 24 + 1,530 + 32 = 1,880 ``core_clk`` cycles after the first window
word is offered.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the unit. The minimum lengths, the spacing and the
bounds in this section hold in the clock range in which the unit is
specified: neither clock runs above its rated frequency (``core_clk``
1,188 MHz, or 1,250 MHz in the faster grade, and ``ref_clk`` 800 MHz), and the
``core_clk`` period is at most 0.9 times the ``ref_clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles and 4 ``ref_clk`` cycles
     - Clears everything in the ``core_clk`` domain: queued CUs, candidates,
       originals, windows, configuration, results and the crossing buffer.
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles
     - Clears the ``ref_clk`` side, empties the crossing buffer and drops any
       partial window. Queued CUs, their candidates and originals, complete
       windows, configuration and results are kept.

Let at least 8 ``ref_clk`` cycles pass between the end of either reset and
the next fall of ``ref_rst_n``. A ``ref_rst_n`` that falls sooner can lose the
first reference words that the unit takes after it.

``ref_rst_n`` keeps every window whose word 191 was accepted at least
4 ``core_clk`` cycles before it falls, and may drop a later one, which the
source sends again.

While ``core_rst_n`` is low, ``candidate_ready``, ``original_ready`` and
``result_valid`` are low, falling in the cycle that the reset asserts.
``reference_ready`` falls at once with ``ref_rst_n``, and within three
``ref_clk`` edges after ``core_rst_n`` falls. Reference words accepted in
those edges are discarded. After a reset, ``reference_ready`` stays low until
both sides of the crossing buffer are out of reset, at most 12 ``ref_clk``
cycles after the later of the two resets ends.

``candidate_ready`` and ``original_ready`` rise at most 4 ``core_clk`` cycles
after ``core_rst_n`` rises. A beat offered in the first cycle after the reset
ends is accepted once ready rises. While ``core_rst_n`` is low, a source may
keep or withdraw the beat it presents; a beat still offered when ready rises
is the first after the reset.

A CU whose partial window was dropped by ``ref_rst_n`` gets the window that
the source sends next. If the source resumes with a later CU's window, the CU
returns a no-window result as described under CU start.

Collisions and ordering
-----------------------

* Configuration against candidates: stream order decides, as described above.
* Original rows against CUs: arrival order decides, as described above.
* Windows against CUs: the window tag decides, as described under CU start.
* Results leave in CU order, whatever the order in which hypotheses finish.
* A reference word offered while a reset is being applied is either accepted
  and discarded or not accepted; the source cannot tell which from the port
  alone, and the loader's use of ``first`` makes both outcomes safe.
