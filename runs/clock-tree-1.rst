SRAM clock advance and the clk_core tree
========================================

The first whole sign-off (runs/signoff-1.rst) failed the project's target
check on three SRAMs at the slow corner::

    advance u_ram_desc3, 59 flops      slow  0.908 ns     0.71 to 0.89 ns      FAIL
    advance u_ram_ctx4, 66 flops       slow  0.938 ns     0.71 to 0.89 ns      FAIL
    advance u_ram_ctx5, 53 flops       slow  0.681 ns     0.71 to 0.89 ns      FAIL

The hand-off netlist of that layout also held nine clk_core leaf buffers that
drove nothing.

Cause
-----

The tree was built with the macros' clock pins among its sinks. The tree
stage then moved each macro's pins to a buffer on the nearest tree net that
was early enough, which left the macro's old leaf, and sometimes the buffer
above it, without loads. Three things kept the macros outside the band:

- At the east end of the north strip no tree net within 1,500 um was early
  enough, so ``u_ram_ctx5`` stayed late (advance 0.681 ns).
- A net was taken by the first one that was early by a fixed margin, and a
  macro that came out too early could only be trimmed with whole delay cells
  or ``sg13g2_buf_1`` steps, which overshoot. ``u_ram_ctx4`` kept 0.907 ns at
  the tree stage with no delay added.
- The advance was set on estimates whose new tap nets had no routes yet, and
  was read again after repair on the placement estimate, which differs from
  the global routes by up to 0.35 ns. Sign-off then read another 0.03 ns.

Fix
---

Run 28 tried each macro's nearest early nets and the earliest nets of the
whole tree, with a chain of ``sg13g2_buf_16`` taps one every 1,500 um, and
kept the tap that brought the macro nearest its target without passing it.
Removing the branches left without loads then unbalanced the tree: the
flops' skew rose to 0.386 ns at the slow corner, over the 0.3 ns of the port
register rule, and two macros fell out of the band (0.908 and 0.691 ns).

Run 29 disconnects the macros' clock pins before ``clock_tree_synthesis``,
so the tree balances the flops alone and has no branch to cut, and hangs the
macros on tap chains after it. After repair the stage routes globally again
and trims each macro on those routes: delay cells that do not pass the
target, then buffers of three sizes, and last the cell that drives the pins
is given the size of its kind that brings them nearest 0.8 ns. The tap nets
keep two of their eight fanout slots free, as every leaf does
(``clock_leaf_fanout`` 6).

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - run 20
     - run 28
     - run 29
   * - SRAM advance, least to most (ns)
     - 0.681 to 0.938
     - 0.691 to 0.908
     - 0.719 to 0.882
   * - SRAMs outside 0.71 to 0.89 ns
     - 3
     - 2
     - 0
   * - clk_core skew over the flops (ns)
     - 0.214
     - 0.386
     - 0.171
   * - clk_core insertion delay, mean (ns)
     - 2.144
     - 1.885
     - about 1.7
   * - leaf buffers without loads
     - 9
     - 0 (12 removed)
     - 0 (none made)

Run 29's figures are from tests/targets on its routed layout, and its
advance at the fast corner was 0.299 to 0.390 ns. The stage's own report
(``macro_advance.rpt``) gives each macro's tap, delays and driver size, and
``free_fanout_slots.rpt`` the leaves in the loop's guide and by the register
read mux with their free slots. The loop's registers are clock-gated, so in
the guide three ungated clk_core leaves have slots for the credit rule's
flops (two each), and by the read mux ten.

Later runs
----------

The reset input constraint of a61eeaa changed the placement, and in its
layout (run 32, the release) the tree stage's own figures were all within
0.745 to 0.834 ns after trimming, but the target check on the routed and
extracted layout read one macro 2 ps under the band::

    advance u_ram_desc2, 59 flops      slow  0.708 ns     0.71 to 0.89 ns      FAIL

Run 31 tried two more steps: trim cells placed in the rows outside the
macro's pin edge, since left to the loads' centre they were legalized up to
0.13 ns away, and a second sizing of each macro's driver after legalizing.
The stage's figures tightened to 0.688 to 0.822 ns, but on the extracted
layout three macros fell out (0.607, 0.696 and 0.704 ns). The difference
between the stage's estimate and the extraction is up to 0.2 ns on the long
tap wires, larger than the band's half width of 0.09 ns, so trimming on
global-route estimates cannot hold the band. Run 31's steps were not kept.
The fix that remains is to trim on the extracted layout, in the fix stage
after routing, by resizing the drivers in place. It was not built, and the
miss stays in signoff/pending with run 32's figure. Sign-off's setup and
hold pass at every corner with these advances.

Not checked here: a macro whose own flops move far in repair after the tree.
