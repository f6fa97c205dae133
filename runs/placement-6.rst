Stages on the open tool's own options
=====================================

Two options in the stages were the place-and-route tool's own and not
OpenROAD's: a seed for global placement, and buffering of the nets under case
analysis in the design repair. Both were taken out, so that the stages run on
any OpenROAD. The seeds of runs 12 and 13 cannot be set from the stages any
more.

``scan_en`` still reaches every scan flop through a buffer tree (the port
drives two loads after placement), built during global placement or, where
that leaves more than eight loads, by the stitch stage. ``test_mode`` has
four loads.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - setup WNS (ns)
     - overflow
     - send decision (ns)
   * - 12
     - first
     - +0.540
     - 0
     - +2.020
   * - 16
     - first
     - +0.494
     - 1
     - +2.031
   * - 13
     - later
     - +0.512
     - 10
     - +1.952
   * - 16
     - later
     - +0.509
     - 7
     - +1.903

The one overflow on the first netlist lies over the gap between descriptor
banks 0 and 1 (x = 1,267 um, y = 202 um). On the later netlist the
overflows are again east of the south mouth, under and beside the TopMetal1
strap at x = 2,535 um (placement-5). The routing margin there stays open.
