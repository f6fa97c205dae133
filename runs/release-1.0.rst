Release 1.0
===========

Release 1.0 is commit 97bcdf3. A clean clone of commit d820860, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record``. It built the base
from synthesis to GDS (layout run 32), ran the whole sign-off on it and the
project's checks, then built the ECO revision on the base's routed database
(run E4) and started its sign-off. The ECO's frozen check failed on one base
gate that its table did not name::

    fail placement: 1 changes: _19051_ (removed)

Commit c12f555 named it. The same clone took that commit, whose only change
was the ECO's sign-off configuration, and ran ``make eco-signoff
SIGNOFF_ARGS=--record``, which found every stage up to date, ran the ECO's
whole sign-off and its checks, and compared the base's files before and
after. ``make handoff`` then failed on a shell variable of its own rule,
which commit 97bcdf3 mended, and ran again on the same build to write both
revisions' views. Commits after 97bcdf3 change documents and records only.
runs/signoff.csv holds the figures that these two runs recorded.

Verdicts
--------

::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes the figures. Every
other check of the command ran on both revisions, DRC and LVS included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 32
     - ECO revision, run E4
   * - setup, func, slow (ns)
     - +1.106
     - +0.244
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
   * - static IR drop, VDD and VSS
     - 0.188%, 0.097%
     - 0.188%, 0.097%
   * - power at the workload (mW)
     - 25.5
     - 25.1
   * - synthesized cells, registers
     - 21,824, 6,968
     - 21,910, 6,977
   * - placed cells, utilization
     - 30,567, 54.0%
     - 30,655, 54.0%
   * - ``event_rate_pct``, ``header_to_dma_cycles``
     - 100, 5
     - 100, 5
   * - coverage, lines and branches
     - 99.6%, 97.6%
     - 99.6%, 97.7%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ECO cells added, removed, moved, resized
     - -
     - 94, 6, 0, 0 (228 nets routed again)

The ECO revision's worst functional setup path is +0.244 ns at the slow
corner against the base's +1.106 ns. Its clock slew at the registers rose
to 138 ps at the typical corner, within the 150 ps limit, because some of
the new flops sit up to 257 um from the leaf that clocks them. Both
revisions have the same two mutant survivors (``~pend`` stuck at 1, and bit
2 of the chain output's round-robin pointer), which the README lists.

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
   * - four-state simulation from power-up, three seeds and the planted
       run without reset
     - pass
     - pass, on the patched RTL
   * - launch flops between clock edges (reset runs and workload)
     - pass
     - pass
   * - layout targets (20 rows, four planted faults caught)
     - 20 passed, 1 failed
     - 20 passed, 1 failed
   * - equivalence of the finished netlist with the patched RTL
     - -
     - EQUIVALENT
   * - instances added, moved or resized (at most 300)
     - -
     - 94 (6 removed)
   * - base files unchanged by the ECO
     - -
     - pass (netlist, routed and finished databases, DEF, GDS)

The target row that fails in both is the SRAM clock advance::

    advance u_ram_desc2, 59 flops      slow  0.708 ns     0.71 to 0.89 ns      FAIL

So ``make signoff`` exits non-zero and the release is not signed off. The
other ten macros lie between 0.719 and 0.840 ns, and the send decision keeps
+1.734 ns in the base and +1.431 ns in the ECO revision. ``make handoff``
wrote the eleven views of each revision (``handoff: 11 views in
build/twite_cce/handoff`` and ``build/twite_cce_eco/handoff``).

Not run
-------

- The kit's extra DRC rules, which the whole run leaves out over 10,000 cells
  as both configurations state, and the kit's density rules.
- Gate-level simulation of the launch-flop check and of the four-state check;
  both run on the RTL (the sign-off's gatesim runs the bench on the netlists).
- The protocol models (``make model``), which are outside the release run;
  they were last run before the pending-bound change, and their readings are
  stated in the specification.
