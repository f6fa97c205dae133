Grid vias and the south mouth
=============================

After run 5 nine gcells overflowed by one track. Five were vertical, at
x = 1,159, 1,353, 2,354 and 2,959 um, with a vertical capacity of two or
three tracks where their neighbours have 15 or more. Each lay under a
TopMetal1 strap. The stacked vias from every Metal1 rail to TopMetal1 were as
wide as the 10 um strap, so they closed Metal2 and Metal4 under every strap
through the whole band. The others were horizontal, at the west corner of the
south channel's mouth (x = 2,045 to 2,059 um, y = 202 to 273 um), where the
DMA buses turn west to the chain sequencer.

Fixes, one run each:

- Run 6. The rail vias are limited to four columns of cuts. The routing
  resource rose from 2,381,920 to 2,545,994 tracks, and the vertical
  overflows were gone.
- Run 7. A soft blockage 40 um deep over the south mouth, because the
  sequencer's port registers had packed the first rows there (63% of a
  40 um square). Two gcells were left.
- Run 8. Both left lay under the TopMetal1 strap at x = 2,060 um, which stood
  on the channel's west edge. The straps' offset moved from 50 to 25 um, so
  no strap stands on an edge of either channel. No overflow.

Run 11 added hard placement blockages over the macro halos (cut rows alone
had let global placement put port buffers there) and the placement changed.
Two gcells overflowed again beside the south mouth, at x = 1,980 and
2,030 um, just west of the soft blockage. Run 12 widened that blockage by
40 um on each side, and the route was clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          273308         78160           28.60%             0 /  0 /  0
    Metal3          467327        141435           30.26%             0 /  0 /  0
    Metal4          660332         97944           14.83%             0 /  0 /  0
    Metal5         1145027        232926           20.34%             0 /  0 /  0
    Total          2545994        550465           21.62%             0 /  0 /  0

Seeds 2 and 3 with the settings of run 12 also routed with no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup WNS (ns)
   * - 5
     - as placement-2
     - 9
     - +0.603
   * - 6
     - narrow rail vias
     - 5
     - +0.592
   * - 7
     - soft blockage over the south mouth
     - 2
     - +0.600
   * - 8
     - straps off the channel edges
     - 0
     - +0.594
   * - 11
     - blockages over the halos, supplies on scan buffers
     - 2
     - +0.550
   * - 12
     - south mouth blockage 40 um wider each side
     - 0
     - +0.540

The rail vias now have fewer cuts. Their effect on static IR drop has not
been measured yet.
