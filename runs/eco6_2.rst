Top ECO, third attempt
======================

The third attempt at the top's ECO revision changed two things in
``eco/top_eco.tcl``, each for a cause that the first two attempts had
shown, and met every target of the ECO. Its sign-off run,
``top_eco6_2``, gave SIGNOFF PASS.

Causes
------

Flat timing had read the base's path from
``u_result_output.entry_data[1][13]`` to ``result_data[13]`` 7.3 ps worse
than the ECO's own timing (0.5 ps against 7.8 ps). The output budgets
count from the register nearest the mean clock arrival. In flat timing
that register is chosen among the lanes' registers too, and the ECO sees
the lanes only through their timing views. The first attempt repaired
setup only below zero in its own timing, so the reroutes around the path
took it to -4.3 ps flat. The second attempt aimed every path 10 ps past
zero, and its later rounds moved too many cells.

The slew misses that took eight rounds were all on buffers that repair
had added on the spine's fill and original-block buses. One such net, from
round 8 of the first run of this attempt:

::

    load_slew19409/A                      120.0  171.4  -51.4 (VIOLATED)
    net18914: BUFx2_ASAP7_75t_SL driving one BUFx2 over 107 um
    extracted: 11.8 fF to ground, 14.8 fF coupling, 2,072 ohm

The estimate gives 0.173 fF/um, about 18.5 fF for that wire. The extracted
wire had 26.6 fF, most of the excess from the neighbouring bits of the
bus, so the BUFx2 that repair chose was too weak for the routed net. Each
round mended that net with another buffer, whose new wire was again
underestimated.

Fixes
-----

* The functional outputs on ``core_clk`` (``candidate_ready``,
  ``original_ready``, ``result_valid``, ``result_data``) are repaired
  with 10 ps more delay outside the block (``ECO_OUTPUT_MARGIN_top``). The
  revision's constraints are written without it.
* A round first upsizes each buffer or inverter that drives a data net
  over its slew limit on the extracted wires, to the smallest cell of the
  same kind and threshold voltage that brings the net under 108 ps. The
  wire stays as routed, so the size is judged on its real load. A probe on
  the database above took both misses under the limit with two cells
  upsized (171.4 ps to 100.6 ps, 120.7 ps to 105.3 ps).

With the output margin alone, the run still ended after eight rounds with
three pins over 120 ps (worst 171.4 ps). With both fixes the ECO
converged in seven rounds:

::

    == Base with the ECO constraints
    slow: functional setup WNS -2.2 TNS -2.2, hold WNS 17.1 TNS 0.0
    fast: functional setup WNS 192.3 TNS 0.0, hold WNS 5.0 TNS 0.0
    Upsized 38 drivers of data nets over the slew limit
    == Round 1 on extracted wires
    slow: functional setup WNS 0.2 TNS 0.0, hold WNS 19.3 TNS 0.0
    ...
    == Round 7 on extracted wires
    slow: functional setup WNS 13.8 TNS 0.0, hold WNS 20.5 TNS 0.0
    fast: functional setup WNS 184.9 TNS 0.0, hold WNS 8.0 TNS 0.0
    Against the base: 400 cells added, 396 resized, 151 moved, 0 removed, of 26837

The setup figures above include the 10 ps output margin. In rounds 2 to 6
setup stayed 1.3 to 2.0 ps short of the margin at ``result_data[11]``,
where the router's setup repair judged a further step not worth its area;
in round 7 it repaired the path with 109 cells added and 223 resized.

Results
-------

The own checks ran on the revision (``make eco-checks`` without the
equivalence proof) and passed. Sign-off's first whole run on it failed
two checks. The crossings check failed on an entry of the ECO
configuration that the base configuration had already dropped (the core
reset's copy in the ``ref_clk`` domain); with the base's list it passed 8
of 8 items. The record check failed since the top's ECO revision had no
recorded figures. Every other check passed. The run with ``--record``,
``top_eco6_2``, gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt (8 rounds)
     - Third attempt (7 rounds)
     - Target
   * - setup, functional, flat, SS (ps)
     - -4.3
     - +16.2
     - at least 0
   * - setup, functional, flat, FF (ps)
     -
     - +206.7
     - at least 0
   * - hold, flat, SS / FF (ps)
     - 22.5 / 7.9
     - 20.3 / 8.0
     - at least 0, with 10 ps uncertainty
   * - data pins over 120 ps
     - 0, worst 119.5 (SS)
     - 0, worst 112.2 (SS), 103.6 (TT), 103.0 (FF)
     - none
   * - instances added and moved
     - 704, 2.62%
     - 551, 2.05% (sign-off: 2.28%)
     - at most 3%
   * - hold buffers
     - 3.88%
     - 3.86%
     - under 8%
   * - SLVT
     - 6.7%
     - 7.3%
     - at most 32%
   * - sign-off setup / hold (ps)
     - not run
     - +55.6 / +6.4
     - at least 0
   * - sign-off
     - not run
     - SIGNOFF PASS (``top_eco6_2``)
     - SIGNOFF PASS

The flat timing ran in both modes at the slow and fast corners. In the
scan shift mode setup was 8,807.8 ps at SS and 9,120.5 ps at FF, and hold
as in the functional mode.
