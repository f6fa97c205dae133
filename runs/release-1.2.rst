Release 1.2
===========

Release 1.2 is commit 4eabc33. It adds to release 1.1 the spare islands and
the decap of the base layout (runs/spares-1.rst), the ECO revision built again
on that base, and a third revision, ``twite_cce_meco``, whose write to HELD
clears HELD_COUNT, made from 15 spare cells in the metal and via masks alone.
It also carries the bench's offset ranges for the two mutant cases, the
revisions' benches in CI and a GDS written without time stamps.

Attempt 1 was a clean clone of fa1b9d3. It was stopped during the base's
detailed routing, before any verdict, when the review of the spare set
(Twite-CCE design review, review of the spare set and the metal revision,
case 1) found drive-1 spares driving up to 926 um in the metal revision. The
fix, a denser spare grid and buffers on the long nets, is 4eabc33.

Attempt 2 took a clean clone of 4eabc33, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from
synthesis on, with no commit between the clone and the verdicts (from 20:03;
the verdicts came at 21:49 and the views at 21:51). The base is layout run 38, the ECO revision run E9 and the metal
revision run M3. Each revision's DEF and GDS are byte for byte those of the
development build of run 37 (sha256 ``31bc982f`` and ``7ac88606`` for the
base, ``c6f0e899`` and ``ddccc8f9`` for the ECO revision, ``f7d1ff84`` and
``121583b2`` for the metal revision), since the GDS now carries no time stamp.
Release 1.2 is attempt 2, and runs/signoff.csv holds its figures.

Verdicts
--------

::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 4 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 10 passed, 0 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    meco checks: 11 passed, 1 failed
    make signoff exit 2
    handoff: 11 views in build/twite_cce/handoff
    handoff: 11 views in build/twite_cce_eco/handoff
    handoff: 11 views in build/twite_cce_meco/handoff

The base and the ECO revision of release 1.2 are signed off. The metal
revision ends ``SIGNOFF PASS`` but fails one project check, the bound on
spares in use::

    meco checks: spares in use
    FAIL: 15 spares in use, at most 13

The layout is the intended one. The bound (``MECO_SPARES``) was written for
the 13 gates of the first metal script and was not raised when the buffers on
the write decode and on the clear brought it to 15. So ``make signoff`` exits
2 and the metal revision is not signed off in this release run. The bound is
raised in 34d40e8, which changes only that line of the Makefile, and the
metal checks were run once more from a clean clone of 34d40e8 on this
release's build folder, with their own output folder (below). That run is
not a release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 38
     - ECO revision, run E9
     - metal revision, run M3
   * - setup, func, slow (ns)
     - +0.005
     - +0.115
     - +0.115
   * - setup, scan_shift, slow (ns)
     - +7.344
     - +7.344
     - +7.344
   * - hold, slow and fast (ns)
     - +0.184, +0.102
     - +0.185, +0.102
     - +0.185, +0.102
   * - clock latency, skew, port skew (ns)
     - 1.817, 0.170, 0.083
     - 1.819, 0.166, 0.079
     - 1.819, 0.163, 0.078
   * - clock slew at registers, typical (ps)
     - 72.2
     - 72.2
     - 72.2
   * - static IR drop, VDD
     - 0.107% (1.3 mV)
     - 0.107%
     - 0.107%
   * - power at the workload (mW)
     - 25.4
     - 25.0
     - 25.0
   * - synthesized cells, registers
     - 21,824, 6,968
     - 21,910, 6,977
     - 21,978, 6,977
   * - placed cells, utilization
     - 31,224, 54.4%
     - 31,421, 54.5%
     - 31,421, 54.5%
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
     - 30 of 30, 20 of 20
   * - SRAM clock advance, slow (ns)
     - 0.750 to 0.805
     - 0.751 to 0.805
     - 0.751 to 0.805
   * - send decision reserve (ns)
     - +1.052
     - +1.106
     - +1.106
   * - cells added, removed, moved, resized
     - -
     - 209, 12, 0, 0
     - 0, 0, 0, 0 (44 nets routed again)
   * - spares in use
     - 0 of 576
     - 0 of 576
     - 15 of 576
   * - global route overflow (tracks)
     - 21 on 21 edges
     - the base's
     - the base's

Placed cells count the logic cells, the spares and one antenna diode. The
base also holds 20,225 decap cells and 117,639 fill cells. The decap's
239,800 um2 are outside the 54.4%, and with them the finished rows are 60.2%
full.

The base's worst functional path is a write address of ``u_ram_desc3``
(+0.005 ns). It runs through an ``sg13g2_xnor2_1`` that drives 151 fF with
a 1.94 ns transition, and the SRAM is clocked 0.76 ns ahead of its flops::

    4  151.0435    1.9395    1.5720    7.1844 ^ _16737_/Y (sg13g2_xnor2_1)
    ...
                    0.1339    0.0042    9.7805 ^ u_chain_seq.u_ram_desc3.u_macro/A_ADDR[8]
                                        0.0049   slack (MET)

The stage's own timing reads +1.016 ns on the same layout, and the development
run 35 read +0.783 ns at sign-off. The ECO revision's fix stage repairs the
path on its way (+0.115 ns there). The base is not rebuilt for it in this
release.

The metal revision's spares and their worst paths at each corner, from
``spares_used.rpt``, ``spare_wires.rpt`` and ``spare_paths.rpt`` of the
metal layout:

=============  ======================  ==================  ========  ===========  ===========
gate           spare                   stands in as        wire um   worst setup  worst hold
=============  ======================  ==================  ========  ===========  ===========
count0 to 7    islands 0, 1 and 21     AND (and2, mux2,    69 to     +2.980 ns    +0.414 ns
               (8 cells)               a21o)               259       slow         fast
index decode   island 20 (4 cells)     NAND, NOR, ANDs     2 to 7    reported     reported
write decode   ``spare_20_buf_4_0``    buffer              223
clear          ``spare_00_nand2_1_1``  NAND                5
clear buffer   ``spare_00_buf_4_0``    buffer              818
=============  ======================  ==================  ========  ===========  ===========

Every drive-1 spare drives at most 259 um of routed wire (the script's bound
is 300 um), and the clear's 818 um hang on an ``sg13g2_buf_4``.

Checks of the project
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
     - metal revision
   * - scan shift through every chain, three planted faults caught
     - pass (93, then 980 or 981; 24 spare flops tied off)
     - pass (93, then 980 to 987)
     - pass (as the ECO revision)
   * - four-state simulation from power-up
     - pass
     - pass, on the patched RTL
     - pass, on the doubly patched RTL
   * - launch flops between clock edges
     - pass
     - pass
     - pass
   * - layout targets (21 rows, four planted faults caught)
     - 21 passed
     - 21 passed
     - 21 passed
   * - equivalence of the finished netlist with its RTL
     - -
     - EQUIVALENT
     - EQUIVALENT, with the doubly patched RTL
   * - instances added, moved or resized
     - -
     - 209 (12 removed), at most 300
     - 0, fill and decap included, none removed
   * - base files unchanged (and the ECO revision's, for the metal revision)
     - -
     - pass
     - pass
   * - spares in use
     - -
     - 0, pass
     - 15, FAIL against a bound of 13 (see above)
   * - new flops within 60 um of their clock leaf
     - -
     - 9 of 9, farthest 55.5 um
     - -
   * - worst paths through the new cells or the spares
     - -
     - written
     - written, every slack positive
   * - held-count probe (credits, exchanges, reset_core)
     - -
     - -
     - pass, one cycle with a clear and an increment together
   * - mutants of the new logic (``meco/mutants.sh``)
     - -
     - -
     - 13 of 14 caught, the 14th passes the bench as listed
   * - port traces of the patched pair, and the model
     - -
     - -
     - TRACE PASS over 73,796 cycles, MODEL PASS

Both equivalence runs end::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The metal checks of 34d40e8, from a clean clone on this release's build
folder with their own output folder (``MECO_CHECKS`` set to
``build/twite_cce_meco/verify_fix``), rebuilt no stage (the GDS merges
wrote the same files again) and ended::

    meco checks: spares in use
    PASS: 15 spares in use, at most 15
    meco checks: 12 passed, 0 failed

The other eleven checks gave the same results as in the release run. The
sign-off command was not run again for this, and the run is not a release
run, so a release run of 34d40e8 is still owed before the metal revision is
signed off.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on each revision's GDS, each from a copy
of its configuration that differs only in ``extra_rules = true`` and with its
own output folder (``make extra-drc-twite_cce``, ``-twite_cce_eco`` and
``-twite_cce_meco``), beside the release run. They ran on the development
build's GDS of run 37, E8 and M2, whose sha256 equals the release's
(``7ac88606``, ``ddccc8f9``, ``121583b2``):

::

    twite_cce       PASS  drc   3 of 3 items passed, 7482 s
    twite_cce_eco   PASS  drc   3 of 3 items passed, 7570 s
    twite_cce_meco  PASS  drc   3 of 3 items passed, 7489 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, ... (the kit's)
            note: density was not checked

Not checked
-----------

- Dynamic drop was not analysed, so the decap's effect on supply noise is not
  measured.
- Density rules were not run. They are the chip's, after its fill (Twite-CCE
  integration notes, section Decap).
- No fix with a spare flop was tried, so joining a spare flop to a leaf and a
  chain under the frozen check stays a rule on paper.
- No ECO run without decap was made, so the decap's share in the ECO
  revision's 209 cells is not known.
