First full testbench run
========================

The testbench was written from the interface document alone and first run
against the complete RTL at commit 804f918. Nine of its eleven runs passed.

``+test=config`` and ``+test=random +seed=1`` failed on flow control, with
every result correct. At core edge 4533 of ``config`` a configuration packet
was accepted while CUs 2b to 2e held four configuration versions::

    configuration packet accepted while four configurations are held

The intake has a one-packet input register, and ``candidate_ready`` depends
on registers only, so a configuration packet can be taken one cycle before
the fourth version becomes held, and it then waits in that register. The
outcome at the ports is the same (the packet applies in stream order, once a
version is free), so the interface document now states the register, and the
bench allows one waiting packet and fails any packet accepted behind it.

A run from a random start state in the simulator failed the FIFO's own
assertion ``read_pointer_held`` at the first ``core_clk`` edge, while
``core_rst_n`` was low: the pointer is cleared only at that edge. The
assertion is now off during reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=config``
     - fail
     - pass
   * - ``+test=random +seed=1``
     - fail
     - pass
   * - other nine runs
     - pass
     - pass

The workload printed ``FIGURE cu_cycles 2304`` and ``FIGURE cost_return_cycles
26`` in both. The eleven runs take about 3.3 s in Verilator.
