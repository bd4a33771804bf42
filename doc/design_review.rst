Design review
=============

The plan was reviewed three times against the requirements by readers who had no part
in it, working concrete cases by hand. Every finding below was shown to fail
on the plan as it then stood, and each was fixed in the specification before
the RTL was written. The last column names the bench run (``+test=NAME`` of
the top-level testbench), layout run or project script that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``ref_rst_n`` alone the FIFO's write pointer jumped from Gray 0111
       to 0000 while the read side ran, so up to 14 words of an 8-entry FIFO
       looked present and stale entries were read. With ``core_rst_n`` alone,
       words from before the reset were read as new and
       ``reference_ready`` stayed high.
     - serious
     - Both resets reach both clock domains; the FIFO is emptied by a clear
       handshake that the read side leads, and the write pointer is reset only
       by that handshake.
     - ``+test=reset_alone``, ``+test=reset_sweep``
   * - 2
     - After a reset the source resumed at word 70 of a window, and words 70
       to 191 became rows 0 to 30, shifting every later window.
     - serious
     - A first-word mark and the CU tag's low bits in each reference word; the
       loader drops words after a reset until a first word.
     - ``+test=reset_alone``
   * - 3
     - A lambda change placed after CU 10 took effect from CU 8, and the last
       round of CU n, returning during CU n+1, was priced with CU n+1's
       lambda, which flips a choice of SATD 1,000 at rate 2 against 950 at
       rate 4 with lambda 20 against 60.
     - serious
     - Four configuration versions in stream order, one for each CU, carried
       with the CU to cost select.
     - ``+test=config``, ``+test=random``
   * - 4
     - One abort flop served two hypotheses in flight, so an abort raised by
       subblock 15 of hypothesis h gated the first rows of hypothesis h+4 and
       could drop the CU's best.
     - serious
     - The abort bit travels with its hypothesis through the lane's pipeline.
     - ``+test=abort``
   * - 5
     - A CU could start with only 8 of its original rows or before its window
       was complete, and a CU with one candidate waited for the next CU's
       packet.
     - serious
     - Candidate packets carry the candidate count; a CU starts only with all
       its inputs and a result entry.
     - ``+test=starve``
   * - 6
     - Best-cost copies as spine pipeline stages put lanes 1 and 3 three
       cycles from the best-cost register, and as plain duplicates their
       update path had no budget and synthesis would merge them.
     - serious
     - One copy beside each lane, all loaded on the same edge and kept by
       synthesis; adjusted costs registered before the compare.
     - Placed timing of both levels; an RTL assertion that all copies are
       equal in every cycle, active in every bench run.
   * - 7
     - Hold at the SRAM inputs (50 ps at every corner) needed 3 to 5 buffers
       an input and would have used the ECO's hold-buffer allowance before
       the ECO.
     - serious
     - SRAM clock pins tapped early; base hold buffers at most 5% of each
       level's cell area.
     - Hold-buffer area script at the first full pass (not yet run).
   * - 8
     - The lane's south band has no M6, and SRAM current rising on stock
       0.12 um M5 straps dropped 3 to 8% against the lane's 2.0%.
     - moderate
     - Widened M5 straps over the SRAM columns and the band.
     - Lane IR drop at the first full pass (not yet run).
   * - 9
     - 52% utilization was computed on the scan netlist, while the routed
       lane grows by 8 to 24%.
     - moderate
     - 52% is defined on the routed lane; the outline is set from the first
       full pass.
     - Utilization script on the routed lane (not yet run).
   * - 10
     - A reset asserted between clock edges left ready outputs high until the
       next edge, so a port could accept a transfer in reset.
     - moderate
     - Ready and valid outputs gated directly by the synchronized reset.
     - ``+test=reset_alone``, ``+test=reset_length``
   * - 11
     - Only the Gray pointers had a crossing bound; the FIFO's storage bits
       would be timed as synchronous paths or cut by clock groups.
     - moderate
     - Every path between the clocks gets a maximum delay of one
       ``core_clk`` period and no hold check; storage is a qualified crossing.
     - Early sign-off of the top's constraints in CI
   * - 12
     - Case analysis on ``test_mode`` in the flow's constraints hid the clock
       through the gates in shift mode, so those paths got no hold repair.
     - moderate
     - The flow leaves ``scan_en`` and ``test_mode`` free; only the sign-off
       modes fix them.
     - Sign-off hold in shift mode at FF (not yet run).
   * - 13
     - The 96 spare cycles of the 2,400-cycle budget cannot hold a 192-word
       window load.
     - minor
     - 2,400 cycles is the steady-state interval with windows loaded during
       the previous CU; the first CU after a reset is specified apart.
     - ``+test=workload`` (``FIGURE cu_cycles``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``result_ready`` low from the start of CU0, the rule "a free
       result entry" let CU2 start once CU0's result was stored, and CU2's
       result then had no entry.
     - serious
     - A result entry is reserved when a CU starts and released when its
       result transfers; at most two are reserved.
     - ``+test=backpressure``
   * - R2
     - A reset entering the other clock domain asynchronously could reset the
       window loader between edges, so the window-complete state and the fill
       valid disagreed, and ``reference_ready`` could fall mid-cycle.
     - serious
     - A reset enters the other domain through a synchronizer, so it asserts
       and releases on that domain's edges.
     - ``+test=reset_sweep``
   * - R3
     - After ``ref_rst_n`` dropped CU5's partial window and the source
       resumed with CU6's window, CU5 waited for a window that never came and
       the unit hung.
     - serious
     - A complete window with a later tag ends the waiting CU with a
       no-window result.
     - ``+test=reset_alone``
   * - R4
     - Nothing placed the window relative to the CU, so a vector of +40
       samples was either always invalid or placed wrongly.
     - serious
     - The candidate packet carries the window's displacement, which the
       motion field subtracts before the range check.
     - ``+test=random``, ``+test=displacement``
   * - R5
     - A CU with no valid hypothesis returned no result, or one that looked
       like a choice of hypothesis 0.
     - serious
     - Every CU returns exactly one result, with ``valid`` = 0 and fixed
       fields when nothing was evaluated.
     - ``+test=displacement``
   * - R6
     - A configuration packet between a CU's two candidates gave the CU two
       versions, which compared unlike costs.
     - moderate
     - A CU uses the version in force at its first candidate; a packet
       between its candidates applies from the next CU.
     - ``+test=config``

Width 6 review
--------------

The plan was reviewed again after ``HFILT_WIDTH`` went from 4 to 6 with the
tiled window. Each case was worked through the width-6 design, and each has
a run of the lane's own testbench (``lane_tb``, ``+test=NAME``), the
top-level testbench or an assertion of the RTL that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A patch at row offset 3 yields one usable row from its first tile
       pair, so the row buffer holds rows of two hypotheses at once. With
       each stage clock-gated by the abort bit of the hypothesis it held,
       an abort of hypothesis A froze the buffer, and the first rows of
       hypothesis B were lost.
     - serious
     - The abort bit is indexed by hypothesis parity, and every stage,
       row-buffer entry and row-store entry is written only when the bit of
       the data being written is clear. The accumulator output and the cost
       port are never gated.
     - ``lane_tb`` ``+test=abort_offsets`` (aborts on subblocks 13 to 15,
       then row offsets 0 to 3); top ``+test=abort`` (the next round's
       winner at each row offset)
   * - 15
     - The lane is about 20 cycles deep, so the cost came back later than
       the 21 cycles counted, and a subblock's original block, used about
       13 cycles after it arrived, was overwritten in a store of two by the
       blocks 6 and 12 cycles behind it.
     - moderate
     - The latency is counted edge by edge (24 in the lane, 28 to cost
       select). The lane keeps the original block in three registers.
     - ``FIGURE cost_return_cycles`` of ``+test=workload`` (28); every run
       of ``lane_tb`` checks each hypothesis's cost, and its partial sums at
       each abort, against the model
   * - 16
     - Subblock vectors come at the issue rate, so a hypothesis whose only
       patch outside the window was subblock 15 was found invalid after 15
       subblocks had been issued, and tile column 16 wrapped into the next
       tile row.
     - serious
     - Settled at width 4 and kept: validity from the four corner
       subblocks, one round ahead, on the full-width origin.
     - top ``+test=edges`` (each corner subblock alone one sample outside,
       both axes, both edges; origins 0 and 39)
   * - 17
     - After ``ref_rst_n`` in mid-window, with the source resuming without a
       resend, the next first word belongs to the next CU; without a tag
       compare every later CU ran on its successor's window.
     - serious
     - Settled at width 4 and kept: a complete window with a later tag
       retires the oldest waiting CU with a no-window result.
     - top ``+test=reset_alone`` (resets after words 1, 100 and 191 of a
       window)
   * - 18
     - At the ping-pong swap the next window's first fill could meet the
       old CU's last read of the same single-port bank.
     - moderate
     - Settled at width 4 and kept: a buffer is filled only after its CU
       closes, 30 cycles after the last issue, while the lane's last read
       of it is 9 cycles after the issue.
     - lane assertion ``bank_collision``; top assertions on the fill and
       read spacing of each buffer; top ``+test=edges`` (back-to-back CUs
       with windows waiting in a full crossing buffer)
