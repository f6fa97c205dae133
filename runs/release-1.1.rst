Release 1.1
===========

Release 1.1 is commit bf53cf4. It adds the SRAM clock trim on the extracted
layout (runs/clock-tree-2.rst) and the models' new readings to release 1.0.
A clean clone of bf53cf4, with an empty build folder, ran ``make gds``, then
``make signoff SIGNOFF_ARGS=--record`` (44 minutes) and ``make handoff``, with
no commit to the clone between the clone and the verdicts. It built the base
from synthesis to GDS (layout run 33), ran the whole sign-off and the
project's checks, then built the ECO revision on the base's fixed database
(run E5) and ran its sign-off and checks. This was the first attempt, and no
fix was needed. runs/signoff.csv holds the figures that the run recorded.

The placement of the ECO's new flops by their logic (runs/eco-2.rst) and the
two new bench cases that kill the surviving mutants landed on main while this
run went on (af291c3 to b67d353). They are not in release 1.1, and its
figures do not include them.

Verdicts
--------

::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 4 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 7 passed, 0 failed

``make signoff`` exited 0, so both revisions of release 1.1 are signed off.
``make handoff`` then found every stage up to date and wrote each revision's
eleven views, each corner's timing model in a session of its own::

    handoff: 11 views in build/twite_cce/handoff
    handoff: 11 views in build/twite_cce_eco/handoff

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 33
     - ECO revision, run E5
   * - setup, func, slow (ns)
     - +1.106
     - +0.245
   * - setup, scan_shift, slow (ns)
     - +7.353
     - +7.353
   * - hold, slow and fast (ns)
     - +0.182, +0.098
     - +0.183, +0.098
   * - clock latency, skew, port skew (ns)
     - 1.825, 0.167, 0.090
     - 1.825, 0.167, 0.090
   * - clock slew at registers, typical (ps)
     - 71
     - 138
   * - static IR drop, VDD
     - 0.188%
     - 0.188%
   * - power at the workload (mW)
     - 25.5
     - 25.1
   * - synthesized cells, registers
     - 21,824, 6,968
     - 21,910, 6,977
   * - placed cells, utilization
     - 30,566, 54.0%
     - 30,654, 54.0%
   * - ``event_rate_pct``, ``header_to_dma_cycles``
     - 100, 5
     - 100, 5
   * - coverage, lines and branches
     - 99.6%, 97.6%
     - 99.6%, 97.7%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - SRAM clock advance, slow (ns)
     - 0.719 to 0.837
     - 0.719 to 0.839
   * - send decision reserve (ns)
     - +1.734
     - +1.431
   * - ECO cells added, removed, moved
     - -
     - 94, 6, 0
   * - global route overflow (tracks)
     - 6 on 6 edges
     - the base's

The base differs from release 1.0 by one clock buffer, which the trim took
out ahead of ``u_ram_desc2``. Its advance rose from 0.708 to 0.795 ns, and
every other figure is the same as in release 1.0 to the last digit shown.
The ECO revision is built by the flow of release 1.0, so its clock slew
(138 ps, within the 150 ps limit) and its worst functional setup path
(+0.245 ns, ending at ``held_pulse``) are those of release 1.0. The
placement that lowers both came after this release (runs/eco-2.rst).

Checks of the project
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - scan shift through every chain, with two planted faults caught
     - pass (93, then 980 or 981 flops on chains 1 to 7)
     - pass (93, then 980 to 987)
   * - four-state simulation from power-up
     - pass
     - pass, on the patched RTL
   * - launch flops between clock edges
     - pass
     - pass
   * - layout targets (21 rows, four planted faults caught)
     - 21 passed
     - 21 passed
   * - equivalence of the finished netlist with the patched RTL
     - -
     - EQUIVALENT
   * - instances added, moved or resized (at most 300)
     - -
     - 94 (6 removed)
   * - base files unchanged by the ECO
     - -
     - pass

Extra DRC rules
---------------

The kit's extra DRC rules ran once on each revision's GDS of release 1.0
(build of 97bcdf3), each in a separate run of the sign-off command with a
configuration that differed from the committed one only in ``extra_rules =
true``, with its own output folder::

    PASS  drc          3 of 3 items passed, 6571 s      (base)
    PASS  drc          3 of 3 items passed, 6628 s      (ECO revision)

Release 1.1's GDS differs from release 1.0's by the one buffer and the net
routed again in its place. The extra rules were not run on release 1.1's GDS.

Not run
-------

- The kit's extra DRC rules on release 1.1's GDS (above), and the kit's
  density rules on either release.
- The ECO placement of runs/eco-2.rst on release 1.1's base through a whole
  sign-off. Main's ECO stages (at 7b7ad89) ran once by hand on run 33's base
  with release 1.1's patched netlist (trial e4). Sign-off's timing and frozen
  groups passed (``SIGNOFF PARTIAL``, 9 passed): functional setup +1.031 ns
  (``hit1_q`` to ``result[56]``), hold +0.098 ns at the fast corner, clock
  slew 70.6 ps and skew 0.167 ns. The leaf reach check passed (9 of 9 new
  flops within 60 um, farthest 46.2 um) and the ECO adds 110 cells, removes
  6 and moves none. Routing, DRC, LVS, equivalence and the other checks were
  not run on that trial.
- Gate-level simulation of the launch-flop check and of the four-state check;
  both run on the RTL.
