Netlist of the later RTL
========================

The RTL changed after run 12: each domain's reset copy now reaches the
other domain as a timed signal, and the synchronizers inside the register
slave and its core side were renamed. Synthesis of the new RTL at depth 16
gave 26,198 cells, of which 9,199 are registers.

A first placement of it kept only 8 flops out of the chains. The
swap had named the synchronizers by their instances, and two of the four
``cce_sync2`` instances had new names, so their flops were stitched. The
floorplan check caught it::

    FAIL synchronizers out of the chains 5 synchronizer instances in the RTL
    24 passed, 1 failed

The swap now takes every flop whose name ends in the wrappers' first-stage
register (``meta`` or ``meta_n``) and the flop that its output drives, so it
follows the wrappers and not their instance names. Both netlists then kept
12 flops out and passed every check.

With the new netlist (run 13) the placed design met setup over three seeds, but the
global route overflowed by one track in 10, 1 and 1 gcells. All lay east of
the south mouth (x = 2,426 to 2,534 um, y = 223 to 310 um), where the DMA
buses run east along the chain sequencer, two of the three columns under
TopMetal1 straps. A soft blockage twice as deep and wide at the mouth gave 4
overflows on each netlist, so it was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - setup WNS (ns)
     - overflow
   * - 12
     - first
     - as placement-3
     - +0.540
     - 0
   * - 13
     - later
     - synchronizers by name of flop
     - +0.512
     - 10
   * - 13, seed 2
     - later
     -
     - +0.527
     - 1
   * - 13, seed 3
     - later
     -
     - +0.531
     - 1
   * - 14
     - first
     - mouth blockage 80 um
     - +0.512
     - 4
   * - 14
     - later
     - mouth blockage 80 um
     - +0.474
     - 4
   * - 15
     - first
     - DMA command register fenced at the mouth
     - +0.378
     - 38
   * - 15
     - later
     - DMA command register fenced at the mouth
     - +0.463
     - 6

The DMA command register (``u_chain_seq.out_data``, 81 bits) stood 0.6 to
1.3 mm east of the mouth, near the prefetch queues that feed it. A fence of
280 x 40 um at the mouth took the register and the logic between it and the
pins (130 cells, 39% full). The overflow rose to 38 and 6 tracks on the two
netlists: the register's inputs from the queues are wider than its outputs,
so the placer's own choice had the shorter wiring. The fence was not kept.

The south mouth has about one track of horizontal margin per gcell, and any
change of netlist or seed moves the result between 0 and 10 overflows. It
is open. The next thing to try there is to measure whether the TopMetal1 via stacks
can stand further apart for the static IR drop, since they take tracks from
every gcell column under a strap.
