Release 1.1
===========

Release 1.1 is commit f7d065b. It adds to release 1.0 the SRAM clock trim on
the extracted layout (runs/clock-tree-2.rst), the placement of the ECO's new
flops by their logic with its reach check (runs/eco-2.rst), two bench cases
that kill the two mutants that survived, and the models' new readings.

Attempt 1 was a clean clone of bf53cf4 (the trim alone), with an empty build
folder: ``make gds``, ``make signoff SIGNOFF_ARGS=--record`` (44 minutes) and
``make handoff``. Both revisions ended ``SIGNOFF PASS`` with every project
check passing (base layout run 33, ECO run E5). The ECO placement and the
bench cases landed on main while it ran, so attempt 2 took a clean clone of
f7d065b, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff`` from synthesis on (50 minutes),
with no commit between the clone and the verdicts (base run 34, ECO run E6).
Release 1.1 is attempt 2, and runs/signoff.csv holds its figures.

Verdicts
--------

::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 4 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 9 passed, 0 failed
    make signoff exit 0
    handoff: 11 views in build/twite_cce/handoff
    handoff: 11 views in build/twite_cce_eco/handoff

Both revisions of release 1.1 are signed off. ``make handoff`` found every
stage up to date and wrote each corner's timing model in a session of its own.

Figures
-------

Attempt 2. The base is the same as attempt 1's to the last digit shown.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 34
     - ECO revision, run E6
     - ECO in attempt 1, run E5
   * - setup, func, slow (ns)
     - +1.106
     - +1.031
     - +0.245
   * - setup, scan_shift, slow (ns)
     - +7.353
     - +7.353
     - +7.353
   * - hold, slow and fast (ns)
     - +0.182, +0.098
     - +0.183, +0.098
     - +0.183, +0.098
   * - clock latency, skew, port skew (ns)
     - 1.825, 0.167, 0.090
     - 1.825, 0.167, 0.090
     - 1.825, 0.167, 0.090
   * - clock slew at registers, typical (ps)
     - 70.6
     - 70.6
     - 138.2
   * - static IR drop, VDD
     - 0.188%
     - 0.188%
     - 0.188%
   * - power at the workload (mW)
     - 25.5
     - 25.1
     - 25.1
   * - synthesized cells, registers
     - 21,824, 6,968
     - 21,910, 6,977
     - 21,910, 6,977
   * - placed cells, utilization
     - 30,566, 54.0%
     - 30,670, 54.0%
     - 30,654, 54.0%
   * - ``event_rate_pct``, ``header_to_dma_cycles``
     - 100, 5
     - 100, 5
     - 100, 5
   * - coverage, lines and branches
     - 99.6%, 97.6%
     - 99.6%, 97.7%
     - 99.6%, 97.7%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - SRAM clock advance, slow (ns)
     - 0.719 to 0.837
     - 0.719 to 0.839
     - 0.719 to 0.839
   * - send decision reserve (ns)
     - +1.734
     - +1.650
     - +1.431
   * - ECO cells added, removed, moved
     - -
     - 110, 6, 0
     - 94, 6, 0
   * - global route overflow (tracks)
     - 6 on 6 edges
     - the base's
     - the base's

The base differs from release 1.0 by one clock buffer, which the trim took
out ahead of ``u_ram_desc2``. Its advance rose from 0.708 to 0.795 ns, and
every other base figure is the same as in release 1.0. The ECO's worst paths
through its new cells, from ``flow/eco_paths.tcl`` on the flow's extraction::

    slow        setup      1.007  u_ctx_pipe.hit1_q$_DFF_P_/Q -> u_ctx_pipe.result[56]$_DFF_P_/D
    slow        hold       0.372  u_chain_seq.gen_port[3].u_queue.gen_entry[1].word[32]$_DFF_P_/Q -> u_ctx_pipe.held_count[0]$_DFFE_PP0P_/SCD
    fast        setup      5.135  u_ctx_pipe.hit1_q$_DFF_P_/Q -> u_ctx_pipe.result[56]$_DFF_P_/D
    fast        hold       0.103  (the same path as at the slow corner)

Sign-off reads +1.031 ns on the first of these, 75 ps under the base's worst
path, for the cause given in runs/eco-2.rst.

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
     - 110 (6 removed)
   * - base files unchanged by the ECO
     - -
     - pass
   * - new flops within 60 um of their clock leaf
     - -
     - 9 of 9, farthest 46.2 um
   * - worst paths through the new cells (report)
     - -
     - written

Extra DRC rules
---------------

The kit's extra DRC rules ran once on each revision's GDS of release 1.0
(build of 97bcdf3), each in a separate run of the sign-off command with a
configuration that differed from the committed one only in ``extra_rules =
true``, with its own output folder::

    PASS  drc          3 of 3 items passed, 6571 s      (base)
    PASS  drc          3 of 3 items passed, 6628 s      (ECO revision)

Release 1.1's base GDS differs from release 1.0's by the one buffer and the
net routed again in its place, and its ECO GDS also by the new placement of
the patch. The extra rules were not run on release 1.1's GDS.

Not run
-------

- The kit's extra DRC rules on release 1.1's GDS (above), and the kit's
  density rules on either release.
- Gate-level simulation of the launch-flop check and of the four-state check;
  both run on the RTL.
