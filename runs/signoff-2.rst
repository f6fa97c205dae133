Whole sign-off of the frozen base and the ECO revision
======================================================

Run 30 is the base layout of the frozen RTL (4b2ca7d) from the committed flow,
and run E3 the ECO revision built on it by ``make eco-gds``. A first whole run
of each, with the flow at 3bb053e, failed two checks, both on figures that
were not yet set down:

- ``sdc``: the reset pins had become timed inputs in scan shift, and the
  configuration gave them no budget there::

      fail input_delay/scan_shift: rst_axi_n, rst_core_n: no [[timing.port]] gives input_ns
           (the SDC has [0, 16] ns against the mean clock arrival at slow_1p08V_125C)

  Both configurations now give ``rst_*`` the scan ports' budget in shift
  (5c8828b).
- ``record``: the synthesized cells (21,824 against 21,302) and the excepted
  endpoints (16 against 1,952, since the reset exceptions now cover only the
  synchronizers' first stages) had moved from the figures of run 20.

The bench then gained checks for three mutant survivors (6591adf). The whole
run of each revision with ``--record`` at 65765fe ended::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote the figures to runs/signoff.csv. The whole run of a clean clone is
in runs/release-1.0.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 30 (base)
     - E3 (ECO revision)
   * - setup, func, slow (ns)
     - +0.951
     - +0.102
     - +0.102
   * - setup, scan_shift, slow (ns)
     - +0.242
     - +7.344
     - +7.342
   * - hold, worst corner (ns)
     - +0.101
     - +0.059
     - +0.058
   * - clock latency, skew, port skew (ns)
     - 2.144, 0.214, 0.112
     - 1.834, 0.170, 0.082
     - 1.834, 0.170, 0.081
   * - clock slew at registers, typical (ps)
     - 71
     - 73
     - 111
   * - static IR drop, VDD
     - 0.084%
     - 0.190%
     - 0.190%
   * - power at the workload (mW)
     - 25.5
     - 25.6
     - 25.2
   * - placed cells, utilization
     - 32,842, 54.4%
     - 30,556, 54.0%
     - 30,661, 54.1%
   * - coverage, lines and branches
     - 99.6%, 97.5%
     - 99.6%, 97.6%
     - 99.6%, 97.7%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ECO cells added, removed, moved
     - -
     - -
     - 112, 7, 0

The worst functional setup path moved from the context loop to the write
address of the first context macro::

    setup/func/slow_1p08V_125C 0.10218 ns (at least 0), u_ctx_pipe.staging_xid[0]$_DFF_P_/Q
         to u_ctx_pipe.u_ram_ctx0.u_macro/B_ADDR[0]

That path starts at a staging flop and ends at a macro that is clocked
0.82 ns early. The tree is now 0.3 ns shorter and the macros are trimmed
closer to 0.8 ns, so it lost the margin it had in run 20. The loop and the
send decision keep theirs (+1.692 ns on the DMA request valids, by the target
check). The worst hold is a scan input in functional mode at the fast corner
(``scan_in[5]`` to a flop's scan data pin, +0.059 ns). The shift mode's worst
setup rose from +0.242 to +7.344 ns once the reset pins were timed as inputs
on their own clock there. The IR drop rose from 0.084% to 0.190% of VDD, with
its peak at an antenna diode by the west edge. Its cause was not examined, and
it stays far inside the 3%.

Not run here: the kit's extra DRC rules (left out over 10,000 cells, as the
configuration states) and the density rules.
