First whole sign-off from a clean clone
=======================================

We cloned commit cac4ff8 (RTL freeze, outline fixed, extra DRC rules left out
of the whole run) into an empty folder and ran ``make gds`` and then the whole
sign-off with ``--record``, followed by ``make checks``. The layout is run 20's
(runs/route-2.rst), rebuilt from the committed files. Synthesis to GDS took
about 5 minutes and the sign-off 17 minutes, most of it LVS and DRC side by
side.

Every check passed except ``record``, which failed only because the pending
list still held its row for the first recording::

    PASS  slack        39 of 39 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 359 s
    PASS  ir           2 of 2 items passed, 517 s
    PASS  routing      6 of 6 items passed, 600 s
    PASS  lvs          12 of 12 items passed, 960 s
    PASS  drc          3 of 3 items passed, 1022 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row twite_cce:record: remove the row
    SIGNOFF FAIL twite_cce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures went to runs/signoff.csv, and the record row left the pending
list. A second clean clone, of commit 5bb84e0, ran ``make signoff`` itself.
Every layout stage was rebuilt from the committed files to the same layout
(the same wire length, 3,487,587 um, and the same slacks), and the command
ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS twite_cce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks after it gave the same result as below, so ``make
signoff`` exits non-zero and the design is not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and all corners
     - +0.242 ns (scan_shift, slow)
   * - setup slack, func, slow
     - +0.951 ns
   * - hold slack, worst
     - +0.101 ns (fast)
   * - clock latency, skew, port skew, clock slew
     - 2.144 ns, 0.214 ns, 0.112 ns, 71 ps
   * - power at the workload
     - 25.5 mW
   * - static IR drop
     - 0.084% (1.0 mV)
   * - synthesized cells
     - 21,302
   * - die and core
     - 4,278,355 um2 and 4,160,869 um2
   * - event rate and header to DMA command
     - 100%, 5 cycles

The project's own checks then gave two passes and one failure. The scan shift
moved a marked pattern through all eight chains (93 flops on ``clk_axi``, 968
or 969 on each of the seven ``clk_core`` chains), and the four-state check
found no unknown control output after reset. The target check failed on the
SRAM clock advance at the slow corner::

    advance u_ram_desc3, 59 flops      slow  0.908 ns     0.71 to 0.89 ns      FAIL
    advance u_ram_ctx4, 66 flops       slow  0.938 ns     0.71 to 0.89 ns      FAIL
    advance u_ram_ctx5, 53 flops       slow  0.681 ns     0.71 to 0.89 ns      FAIL
    17 passed, 3 failed

Sign-off's hold and setup pass at every corner with these advances, so the
miss is against the planned 0.8 ns and the hold figure that the plan derived
it from. It stays in the pending list. The cause at ``u_ram_ctx5`` is that no
early enough net of the tree lies near the east end of the north strip.

Not run or not checked here: the kit's extra DRC rules (run clean on the
same layout in a separate run of 100 minutes, runs/route-2.rst), the density
rules, and the inside of the SRAM macros, which both decks treat as black
boxes.
