Update loop guide
=================

After run 2 the global route still overflowed by 32 tracks, in a column of
gcells on the west edge of the loop guide (x = 1,951 to 1,965 um) and on its
east edge (x = 2,354 um), over the upper 80 um of the guide. These are
horizontal overflows of one or two tracks in gcells of 19 to 20 tracks.

The guide held its registers and the whole fan-in of them: 3,899 cells,
49% of the 400 x 300 um area.

Run 3: larger guide
-------------------

We sized the guide to 420 x 312 um, so that it is 45% full. The overflow rose
to 63 tracks and moved with the guide's north-west corner, and a new spot
opened at the south mouth. The guide's fill was not the cause, and the size
went back to 400 x 300 um.

Run 4: soft ring
----------------

A soft blockage 15 um wide on the guide's west, east and north sides kept
other cells off its edges. The overflow fell only to 28 tracks in the same
column, which is inside the guide itself. So the demand came from wires that
cross its edge, not from crowded cells outside it.

Run 5: P2 merge outside the guide
---------------------------------

The guide's fan-in included the cone of the P2 register, which is the
priority merge of the capture words, the staging copy and the two write
histories. All 768 of those words had to cross the guide's edge to reach the
merge. The guide now takes the fan-in of the result register alone (the k = 1
select, the arithmetic and the write-data select), and the merge is placed
by the placer between its sources and the guide, so that only its 192-bit
result enters. The guide holds 2,976 cells, 42% full.

.. list-table::
   :header-rows: 1

   * - run
     - guide
     - cells in guide
     - fill
     - overflow (tracks)
     - setup WNS (ns)
   * - 2
     - 400 x 300
     - 3,899
     - 49%
     - 32
     - +0.556
   * - 3
     - 420 x 312
     - 3,899
     - 45%
     - 63
     - +0.574
   * - 4
     - 400 x 300, ring
     - 3,899
     - 49%
     - 28
     - +0.514
   * - 5
     - 400 x 300, ring, merge outside
     - 2,976
     - 42%
     - 9
     - +0.603

The overflow at the guide's edges was gone in run 5. The ring stayed. In two
runs without it, made after run 12, the overflow came back at two and three
places near the south mouth. What the ring does there is not understood.

Inside the guide the cells still gather at its east edge, up to 97% of a
50 um square, while its middle is 25 to 40% full. The global route passes
there, but detailed routing must be watched at that edge.
