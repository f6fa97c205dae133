Spare cells, decap and the metal revision
==========================================

Release 1.1 had no spare cells and no decap, so the smallest fix after
tape-out would have needed new base-layer masks. Release 1.2 adds both to the
base layout and takes one change, the HELD clear, through a third revision
made in metal alone (Twite-CCE specification, section Late change; Twite-CCE
integration notes, sections Spare cells and Decap).

Spares
------

The ``spares`` stage runs after global placement and scan stitching. It
fixes 20 islands of 24 cells on legal sites, and legalization then places the
logic around them. The first build (run 35) named each tie cell and its net
alike (``spare_00_tie0``), which the sign-off command's netlist reader refused
(``Cannot add cell `\spare_00_tie0' because a signal with the same name was
already created``), so gate simulation, equivalence, structure, crossings,
power, IR and parasitics could not run. The nets are now ``spare_NN_lowK``
(run 36), and those groups pass:

::

    PASS  structure    7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  gatesim      24 of 24 items passed, 192 s

The first try kept the islands off every TopMetal1 strap column, which left
34 um between columns for islands 42 um wide, so no island could be placed.
Only the rows above the south strip beside the channel, where the global route
overflows, are now kept free. The overflowing edges of run 36 all lie there
(x = 1,778 to 2,333 um, y = 216 to 288 um), and no island is within 90 um of
them.

The grid of runs 35 and 36, two lines of islands 614 um apart, left the held
count's flops of the ECO revision up to 350 um from any island, and the
metal script's wire check failed on a drive-1 AND (``meco_count7``, 347 um
of routed wire). Run 37 staggers three lines 172 um apart, with islands
717 um apart on a line and the middle line shifted by half of that: 24
islands and 576 spares, 1.8% of the finished standard cells. The longest
wire of a drive-1 spare in the metal revision is then 259 um.

The scan trace now lets a spare flop stay off the chains only while its clock
and scan enable are tied off. A planted fault that takes a spare's clock to
``clk_core`` fails it (``off chains: 1``).

Decap
-----

The ``decap`` stage runs after the clock tree. Filling half of every free
window gave 61,362 cells on the first try, mostly in the empty ends of the
band, where no logic draws current. Away from the SRAMs' clock and control
pins and the large clock buffers, a window now takes decap only where its cells
take 40% of its sites, which gave 20,978 cells on run 36 and 20,225 on run 37. The first try also placed 9
cells under the channels' placement blockages, whose edges lie inside a row.
Sign-off's DRC and LVS passed with the decap in place (run 35), and the
router's own check found no violation:

::

    PASS  lvs          12 of 12 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1202 s

Metal revision
--------------

``flow/meco.tcl`` reads the ECO revision's finished database, takes the
nearest free spare of each kind for the 15 gates of the clear (8 ANDs on the
count bits, each by its flop, then the decode with a ``sg13g2_buf_4`` on the
write decode and on the clear, which cross the block), frees the spares and their ties from
``dont_touch``, reconnects their pins, removes the wires of the touched nets
only and routes them again. The first try failed on the dont-touch tie nets
(``ODB-0372``) and on a reset tie cell named after its flop, which matched the
flop's pattern. A trial on the ECO revision of run 35 routed with no DRC or
antenna violation and kept setup at +0.752 ns, and the metal revision's own
checks passed 12 of 12 on it. Its sign-off passed every group but the
record, which only a release run writes.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1 (run 34)
     - run 37
   * - placed standard cells, logic and spares
     - 30,566
     - 31,223 (576 spares, 1.8%)
   * - decap cells
     - 0
     - 20,225 (602 pF)
   * - fill cells
     - not counted
     - 117,639
   * - starting utilization
     - 52.1%
     - 52.3%
   * - functional setup, stage report (slow)
     - +1.106 ns
     - +1.016 ns
   * - hold, stage report (fast)
     - +0.098 ns
     - +0.078 ns
   * - global route overflow
     - 6 tracks on 6 edges
     - 21 tracks on 21 edges
   * - SRAM advance (slow)
     - 0.719 to 0.837 ns
     - 0.750 to 0.805 ns
   * - ECO revision: cells added, functional setup (stage)
     - 110, +1.031 ns
     - 209, +0.483 ns

Sign-off's own figures of the release are in runs/release-1.2.rst.

Not checked
-----------

- No dynamic drop analysis was run, so the decap's effect on supply noise is
  not measured. The static drop is unchanged by decap.
- The spare mix was tried on one fix only, the HELD clear, and no spare flop
  was joined to a leaf or a chain.
- The ECO revision on run 37 adds 209 cells against 110 in release 1.1, and
  its functional setup falls to +0.483 ns at the stage's report, on a reset
  recovery path whose last buffers its new flops load. An ECO run without
  the decap was not made, so the decap's share in this is not known.
- The global route overflow rose from 8 to 21 tracks between runs 36 and 37,
  all at the strap column beside the south channel, as before. Detailed
  routing ends clean.
