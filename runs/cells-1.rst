Placed cells by cause
=====================

Run 20 finished with 32,842 cells from a netlist of 21,302 (21,313 with the
macros and the two tie cells of synthesis), 54% more. We counted the cells
that each stage added and removed by their names and kinds, from the stage
databases, and found two causes that came from settings rather than from the
function.

- Global placement's own repair. With ``-timing_driven`` the placer buffers
  and sizes the netlist while the cells are still half spread, at an
  overflow of 0.3, and keeps what it adds. In run 20 that added 7,042
  buffers and inverters (``rebuffer*``, 10% of the cell area, "repair_design
  delta area: 49271.848 um^2 (+10.28%)") and the wire length estimate
  jumped by 120%. The repair after placement sized the same nets again on
  the legal placement. Global placement now keeps the netlist as it is
  (``-keep_resize_below_overflow 0``), and the repair after placement does
  the buffering. The scan enable tree, which the placer's buffering had
  built by accident, is now built by the stitch stage on purpose (995
  ``sg13g2_buf_4``, eight loads each).
- One tie cell for each tied macro pin. The SRAMs' bit masks, BIST pins and
  delay pins are fixed in the wrappers, and the repair gave each of the
  2,284 tied pins its own tie cell. Neighbouring pins of one value along a
  macro's edge now share one tie, up to the fanout limit of eight and 100 um
  of edge (``share_macro_ties`` in the placement stage).

The rest follows from the function and the limits: a tie on the reset pin of
every flop without a reset (every IHP flop has one), the fanout limit of
eight on the reset and enable nets, the maximum wire length, the port
buffers, the clock trees and hold repair.

.. list-table::
   :header-rows: 1

   * - cause, net of what each stage removed
     - run 20
     - run 30
   * - synthesized netlist with macros and ties
     - 21,313
     - 21,835
   * - global placement's repair (7,042 added in run 20, less the logic it
       rebuilt and the buffers later found behind ties)
     - 5,140
     - 0
   * - scan enable tree and scan port buffers
     - 7
     - 1,003
   * - tie cells (macro pins, flops without reset)
     - 2,284
     - 1,079
   * - fanout, wire length, slew and capacitance repair (reset and enable
       nets, long wires)
     - 1,124
     - 3,355
   * - port buffers
     - 237
     - 237
   * - clock trees, macro taps and trims
     - 1,657
     - 1,794
   * - setup repair, net of the logic it rebuilt
     - 6
     - 423
   * - hold repair and delay cells
     - 1,082
     - 839
   * - antenna diodes
     - 3
     - 2
   * - finished, with the 11 macros
     - 32,853
     - 30,567

Run 30 is the layout of the frozen RTL (runs/signoff-2.rst), whose synthesis
has 522 more cells than run 20's, from the reset synchronizer, the pending
scanner and its reserve (runs/rtl-freeze-2.rst). Each column adds up to the
finished count. Growth over synthesis fell from 54% to 40%, and the
specification's size section now gives the measured figures.

Not tried: a larger fanout limit on the reset and scan enable trees, which
Liberty forbids, and flops without a reset pin, which the kit does not have.
