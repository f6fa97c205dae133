Global route overflow under the straps
======================================

Run 20 ended its last global route with 2 tracks of overflow above descriptor
bank 1, and detailed routing was started anyway. It routed clean, but the
global route should not leave overflow behind. Runs 22 to 27 looked for the
cause at global route, each from the floorplan on, with the netlist and
placement of the changes in runs/cells-1.rst.

Every overflowing edge of every run lay in a gcell under a TopMetal1 strap
(straps at x = 35 + 50k um), in the rows above the south strip and beside the
south channel. The congestion report gives those edges 19 or 20 tracks
against 22 in the gcells beside them::

    H 19 20 2332.8000 237.6000      capacity, usage, gcell (run 25)
    H 19 20 2476.8000 237.6000
    H 19 20 2527.2000 237.6000

Each Metal1 rail reaches the straps through a via stack, and the stacks take
two or three horizontal tracks out of every gcell column that a strap
crosses. The nets across those edges are the four banks' read data
(``u_chain_seq.gen_bank[*].capture_word``) on their way to the chain
sequencer's read mux, and the DMA command buses into the south channel, so
the demand is highest just where the capacity is cut.

Attempts
--------

- Run 23 removed the rail vias in a band 100 um deep above the south strip and
  600 um each side of the channel, feeding those rails from the straps
  outside it. The overflow moved to the straps at the band's edge and to
  other strap columns (3 tracks).
- Run 24 put the straps 100 um apart instead of 50 (a pitch of 200 for each
  net). The overflow was 34 tracks, at the remaining strap columns.
- Run 25 kept the stacks' metal on Metal2 to Metal5 to the width of the cuts.
  The capacity at the strap columns did not change (19 to 20 of 22), because
  TopVia1's Metal5 bottom plate still spans the strap. 12 tracks.
- Run 26 limited the cells to 50% of the rows in the band above the south
  strip. The overflow moved to the band's edges (43 tracks).
- Run 27 narrowed the straps to 4 um and centred each in a gcell. The
  capacity of those gcells stayed at 19 to 20, since the router takes a track
  as blocked for the whole gcell, wherever in it the plate sits. 29 tracks.

None of these changes stayed in the flow. The last global route of run 29
(the layout of runs/clock-tree-1.rst) ended with 3 tracks over on 3 edges,
and that of run 32, the release, with 6 on 6, every one of them with free
tracks under the adjusted capacity::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Detailed routing then ends with no violation, as in every routed run since
run 17. The miss stays open in signoff/pending as ``route-global-overflow``
with run 32's figure and this cause.

.. list-table::
   :header-rows: 1

   * - run
     - change at global route
     - overflow (tracks)
     - setup WNS, slow (ns)
   * - 22
     - none (new placement)
     - 6
     - +0.710
   * - 23
     - no rail vias by the south mouth
     - 3
     - +0.503
   * - 24
     - straps 100 um apart
     - 34
     - +0.519
   * - 25
     - stacks at cut width
     - 12
     - +0.796
   * - 26
     - cells at 50% above the south strip
     - 43
     - +0.556
   * - 27
     - 4 um straps centred in gcells
     - 29
     - +1.070

Slack is the stage's own, priced on the global routes. The runs went from the
same flow but not always from the same netlist, since the RTL changes of
runs/rtl-freeze-2.rst landed between them, so the overflow figures compare
causes rather than settings. Not tried: lowering the routing reserve on
Metal3 and Metal5, which only hides the cut (a probe on run 24's placement
still left 2 to 11 tracks), and moving the banks' read mux, which is a change
of the floorplan's data flow.
