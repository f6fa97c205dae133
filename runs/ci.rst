CI checks and their planted faults
==================================

CI runs ``make ci`` from a fresh clone, which builds synthesis and the layout
stages through detailed placement and then runs six checks. The first run
from a clean clone of commit 33e2f2c (prefetch depth 8) took 2 minutes and
ended ``6 passed, 0 failed``. With the mutants added, a clean clone of
commit d448513 took 5 min 23 s and again ended ``6 passed, 0 failed``.

================  =====================================================  ======
check             what it runs                                           result
================  =====================================================  ======
bench             sign-off's lock, design, bench and mutants checks      pass
layout            constraints, endpoints, macros and supplies            pass
layout-faults     each planted layout fault fails its check              pass
equivalence       the placed netlist against the RTL                     pass
early             sign-off's early run on the placed DEF                 pass
floorplan         the floorplan and scan targets                         pass
================  =====================================================  ======

At first the bench check ended as SIGNOFF PARTIAL with the failing runs open
in the pending list. Once every run passed (event rate 100%, header to DMA
command in 5 cycles), the mutants joined it. They passed the bars in 227 s on
four cores, with survivors in ``cce_ctx_pipe``, ``cce_chain_seq`` and
``cce_reg_core``, and the bench check then took 3 min 46 s.

Layout checks
-------------

``tests/check_layout.tcl`` reads the placed DEF and the functional SDC.
Every warning while the SDC is read fails the check, most often a name that
matches nothing. ``check_setup`` must find no unconstrained endpoint, unclocked
register, loop or output without a delay, and no input but the two resets may
lack a delay. All eleven macros must lie inside the core, on the 5 nm grid, in
R0 or MX and apart, and ``check_placement`` must pass. Every supply pin must
be on its supply net, and ``check_power_grid`` must find each of VDD and VSS
in one piece.

A planted fault only counts when the same check passes on the clean layout.
Each one was caught on the placed layout of depth 8:

====================================  =========================================================
fault                                 what the check printed
====================================  =========================================================
``tests/cases/unmatched_port.sdc``    ``FAIL sdc: 1 warnings ... port 'hdr_parity' not found``
``tests/cases/no_port_budgets.sdc``   ``FAIL constrained: ... 133 output ports missing set_output_delay``
``tests/cases/overlapping_macro.tcl`` ``FAIL macros: ... u_ram_ctx0.u_macro overlaps u_ram_ctx1.u_macro; check_placement: DPL-0033``
``tests/cases/open_supply.tcl``       ``FAIL supplies: 1 supply pins on no supply net, such as u_status.u_ram_status.u_macro/VDDARRAY!``
====================================  =========================================================

The supply check also failed once on a real fault. After global placement
the 16 scan port buffers had no supply connection, and the stage was
corrected to connect them. At that stage ``check_power_grid`` read every cell
as cut off from its rail, because the cells are not yet legal, so CI checks
the layout after detailed placement.

Equivalence
-----------

The netlist is written from the placed DEF and proved against the RTL with
``scan_en`` held at 0, both clocks, both resets and the scan outputs left
out. On the clean clone it was proved in under a minute. To see it fail, one
``sg13g2_and2_1`` of the placed netlist (``_15222_``) was changed into an
``sg13g2_or2_1``, and the check ended NOT-EQUIVALENT with exit code 1 after
72 s.

An earlier proof of the synthesized netlist at depth 16, from RTL that has
since changed, ended INCONCLUSIVE (exit code 2) when its 1,800 s budget ran
out. One compare point stayed undecided, the data input of
``u_status.remove_waiting``. That netlist is no longer built.

Not checked
-----------

- The clock tree, routing and finish stages are outside CI.
