Clock trees, macro advance and the crossing registers
=====================================================

Run 17 took the first netlist (25,943 cells, depth 16) from detailed
placement through the clock tree, routing and fill. Run 18 did the same for
the netlist at depth 8 (21,313 cells) through make.

The tree builder, left unbounded, built clk_core with 844 ps of skew
(latency 1.36 to 2.20 ns at the slow corner), which it had spent on setup.
Registers on port paths must stay within 300 ps of the mean arrival, so the
tree is now bounded to 200 ps of skew (an option of the tool's own, kept in
the tools folder)::

    Latency 1357.0 - 2201.5 ps, skew 844.4 ps        unbounded
    Latency 2184.0 - 2413.0 ps, skew 229.0 ps        bounded to 200 ps

Leaves drive six registers at most, so that every leaf keeps two of its
eight fanout slots for the flops of the credit rule's revision. This costs
about 300 leaf buffers over a tree filled to eight.

Macros
------

The bounded tree clocks the macros with their own flops, 0.04 to 0.19 ns
ahead of them. Each macro's clock pins are therefore moved to a buffer of
their own on the nearest ungated tree net that is at least 0.3 ns earlier
than the target, and delay cells and single buffers then bring them to
0.8 ns ahead of the mean arrival at the macro's own capture and staging
flops (those within two cells of its pins). In run 17 the first version took
one tap from a net behind a clock gate, which would have gated the macro,
and one delay cell of 0.7 ns overshot the target. Both were mended: taps come
only from ``clkbuf_*_clk_core`` and a coarse cell never passes the target.

Crossing registers
------------------

clk_axi has 99 registers and came out of the tree at 1.61 ns against 2.18 to
2.41 ns for clk_core. Cells ahead of the clk_axi tree now bring its mean
arrival at the 78 crossing registers of its own to that of clk_core at its
118. In run 17 the first version measured the arrival at the root instead of
the registers and added four delay cells (clk_axi 3.94 ns against 2.34 ns),
and hold repair then added 1,672 buffers.

Run 18, at the slow corner on the placement estimate:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - macro advance, 11 macros (ns)
     - 0.04 to 0.19
     - 0.74 to 0.88, and 0.64 on ``u_ram_ctx5``
   * - clk_core at crossing registers (ns)
     - 2.19
     - 2.19
   * - clk_axi at crossing registers (ns)
     - 1.62
     - 2.17

``u_ram_ctx5`` at the north-east corner found no tree net 0.3 ns early
within 1,500 um with a free slot, so it takes one 0.1 ns early and stays
0.16 ns short of the target.

Not checked
-----------

The two free slots are kept on every leaf, not only in the loop guide and at
the register read mux. Seven leaves drive seven loads after repair, none of
them inside the loop guide.
