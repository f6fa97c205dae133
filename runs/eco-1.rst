ECO of the revised credit rule on the routed base
=================================================

The ECO revision is the base RTL and bench with eco/ applied (eco/README.rst):
the revised credit rule, the held flag in context bit 180 and an 8-bit
saturating HELD_COUNT of nine new flops. It is built by ``make eco-gds`` from
the base's routed and fixed database (``eco_fix``), into its own build folder.

How the stage works
-------------------

No step of the flow computes a functional patch from two netlists that differ
in their scan cells, so the first trial, which gave the routed layout the
patched netlist as synthesis writes it, turned every one of the 6,956 scan
flops back into a plain flop::

    Registers, blocks and cells that pair by name: 9 come, 0 go, 6956 change their kind
    Of 30812 cells 8654 go and 7045 come

``flow/eco_netlist.py`` now gives each register of the patched netlist the
base layout's cell and its scan connections (traced through the buffers and
inverter pairs that repair put on the chains and on ``scan_en``), so that the
two netlists differ in function alone. The layout then takes it::

    Of 38480 inputs of registers, blocks and output ports 28 get another signal.
    54 gates of the new netlist come, 0 signals are mended by a few gates, 14 inputs of gates move.
    Registers, blocks and cells that pair by name: 9 come, 0 go, 0 change their kind

``flow/eco.tcl`` then hangs each new flop on the nearest ungated clk_core
leaf that drives scan flops alone and has a free fanout slot, makes it a scan
flop and puts it in the chain ahead of its nearest scan flop, legalizes only
the patch's cells with every base cell locked, and routes incrementally. The
base's fix and finish scripts and the GDS merge follow unchanged.

Trials
------

- E1 (run 29's base): three new flops took leaves that also feed the macros'
  early taps, 0.5 ns ahead of the other flops, and the ECO's clk_core skew
  was 0.659 ns. The equivalence run compared the ECO netlist with the base
  RTL, since the script read ``rtl/`` alone, and found the held flag's bit.
- E2 (the same base): leaves are taken only where they drive scan flops, and
  the equivalence run reads the patched copy.

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - E2
   * - instances added, moved or resized (limit 300)
     - 120
     - 112
   * - instances removed
     - 7
     - 7
   * - router violations after the ECO's detailed route
     - 0
     - 0
   * - setup WNS, slow, func (ns)
     - +0.604
     - +0.605
   * - hold WNS, fast (ns)
     - +0.085
     - +0.079
   * - clk_core skew over the flops, slow (ns)
     - 0.659
     - 0.171
   * - equivalence with the patched RTL
     - compared with the base RTL
     - EQUIVALENT
   * - scan shift, 8 chains
     - pass
     - pass (6,965 flops)

The new flops of E2 sit by the register read mux on leaves 33 to 164 um away,
each leaf at 8 loads or fewer, and joined chains 1 to 7. Both trials took
about two minutes from the routed base to GDS. The final ECO's figures and
its sign-off are in runs/release-1.0.rst.
