ECO revision's setup kept at 0.75 ns on the mended base
========================================================

Releases 1.3 and 1.4 set at least +0.75 ns of functional setup at the slow
corner at sign-off for the base and for the ECO revision. On the base with
the STAT_POP mend (layout run 52) the ECO revision (run E21) and the metal
revision (run M13) ended at +0.691 ns, at ``u_command1_gate``'s GATE, so both
missed it.

Cause
-----

The path runs from ``u_ctx_pipe.hit1_q`` through the patch's two levels on
the send decision to the GATE of ``u_command1_gate``. The ECO stage repairs
the patch's own cells and the base nets that they join on the placement's
wires, with an aim of 0.9 ns (``eco_repair_margin``), and every other base
net and base cell held. The ECO revision's fix stage then repairs on the
extracted wires with every cell of its stage held, so it can only add
buffers, and its setup margin was 0: a path at +0.69 ns was left alone.

Two loads on the path lie outside what the ECO stage may touch. The flop
``hit1_q`` drives 68 fF, most of it the scan wire to ``close_done``'s SCD,
and leaves at 0.551 ns with a slew of 0.242 ns. The base's ``_18799_``
(``sg13g2_nand2_1``) drives 67 fF over about 390 um to ``_18800_`` and takes
0.576 ns, and ``_18800_`` another 0.553 ns. The base carries both and keeps
+0.964 ns there, since its own path has the two levels fewer.

Fix
---

The ECO revision's fix and finish stages read a settings file of its own,
``eco/settings.tcl``, after the flow's settings, so the base's stages and
layout do not change. It sets the fix stage's setup margin to 0.8 ns, the
base's aim, with every cell still held. The Late change section of the
specification states it. Before the fix stage the ECO revision had one
endpoint under 0.8 ns on the extracted wires, the GATE at +0.690 ns. The
repair added one ``sg13g2_buf_1`` (``rebuffer57967``) that takes the scan
wire off ``hit1_q``: its load falls to 26 fF, its clock-to-output to
0.434 ns and its slew to 0.122 ns, and the first inverter gains 31 ps. The
GATE then reads +0.844 ns on the flow's extraction, and the revision's worst
path is the base's ``u_ram_desc3`` ``A_MEN`` at +0.830 ns there. The message
of commit 9d0c5b3 says that the buffer went on ``_18799_``'s net, which
was the expected repair; the repair took the scan wire at ``hit1_q`` instead,
and ``_18799_``'s wire stays as the base has it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result (flow's extraction, slow)
   * - E22
     - ECO revision on 52, fix stage setup margin 0.8 ns
     - setup +0.830 ns (``u_ram_desc3`` ``A_MEN``), GATE +0.844 ns; hold
       +0.192 ns slow, +0.113 ns fast; 227 instances added, none moved or
       resized
   * - M14
     - metal revision on E22
     - setup +0.830 ns; 15 spares joined

Clean-clone run
---------------

Commit 9d0c5b3, cloned beside the project's own checkout so that sign-off's
lock check compared the locked files, with an empty build folder. ``make
signoff SIGNOFF_ARGS=--record`` ran from 2026-12-26T15:37:50Z to 16:44:43Z
and ``make handoff`` followed until 16:47:28Z, with no commit between the
clone and the verdicts. The base is layout run 53, the ECO revision run E23,
the metal revision run M15, the grade run G10 and the derivative run D12, and
each is byte for byte the development run before it:

.. list-table::
   :header-rows: 1

   * - configuration
     - development run
     - sha256 of DEF, GDS
   * - base
     - 52
     - ``dd7638be5ffe32ec``, ``ee2ed9e2a9aea7fa``
   * - ECO revision
     - E22
     - ``dfd169380d0b9bac``, ``97ecc7af89b6abb2``
   * - metal revision
     - M14
     - ``550129544dfb01b8``, ``17bffe87d2f59e7c``
   * - 133 MHz grade
     - G9
     - ``92204e295ef442ca``, ``56a07583ee8c8657``
   * - 2:1 derivative
     - D11
     - ``cab0b9fe52a180ba``, ``2c2aaa6095eed41b``

The base, the grade and the derivative are the layouts of commit 3a26889
byte for byte. All five sign-off runs passed. Every project check passed but
the grade's target check, so ``make signoff`` ended with an error, and the
run wrote ``runs/signoff.csv``::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 11 passed, 0 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    meco checks: 12 passed, 0 failed
    SIGNOFF PASS twite_cce_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    global route overflow              -     16 tracks                    <= 6 tracks          FAIL
    grade checks: 4 passed, 1 failed
    SIGNOFF PASS twite_cce_2x1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    derivative checks: 5 passed, 0 failed
    all eleven macros              this check   19.625 mW, sign-off    7.130 mW, short by 12.495 mW   (base)
    all eleven macros              this check   19.699 mW, sign-off    7.009 mW, short by 12.690 mW   (ECO revision)
    signoff exit 2
    handoff: 11 views in build/twite_cce/handoff (and in each of the other four folders)
    views: PASS, 540 delay tables fall from slow to typ to fast (each of the five)
    handoff exit 0

Sign-off's worst functional setup paths at the slow corner::

    twite_cce       0.817406  u_chain_seq.u_ram_desc3.u_macro/A_MEN    from u_chain_seq.u_pf_requests.read_ptr[1]
    twite_cce_eco   0.816424  u_chain_seq.u_ram_desc3.u_macro/A_MEN    from u_chain_seq.u_pf_requests.read_ptr[1]
    twite_cce_eco   0.845232  u_ctx_pipe.u_command1_gate.u_gate/GATE   from u_ctx_pipe.hit1_q
    twite_cce_meco  0.816380  u_chain_seq.u_ram_desc3.u_macro/A_MEN    from u_chain_seq.u_pf_requests.read_ptr[1]
    twite_cce_meco  0.845188  u_ctx_pipe.u_command1_gate.u_gate/GATE   from u_ctx_pipe.hit1_q

.. list-table:: Before and after (runs E21 and M13 against E23 and M15)
   :header-rows: 1

   * - figure
     - before
     - after
   * - ECO revision setup, sign-off (worst; at the GATE)
     - +0.691 ns; +0.691 ns
     - +0.816 ns; +0.845 ns
   * - metal revision setup, sign-off (worst; at the GATE)
     - +0.691 ns; +0.691 ns
     - +0.816 ns; +0.845 ns
   * - ECO instances added, moved or resized
     - 226, 0, 0 (25 removed)
     - 227, 0, 0 (25 removed)
   * - send decision reserve (target check)
     - +1.173 ns
     - +1.327 ns
   * - ECO revision power, sign-off / SRAMs counted
     - 21.18 / 33.87 mW
     - 21.18 / 33.87 mW
   * - ECO revision hold, slow / fast
     - +0.192 / +0.112 ns
     - +0.192 / +0.112 ns

The kit's extra DRC rules ran apart from the whole run, by ``make
extra-drc-twite_cce_eco`` and ``make extra-drc-twite_cce_meco`` on the
development build, whose GDS are the clean clone's byte for byte: ``PASS
drc, 3 of 3 items passed`` on ``97ecc7af89b6abb2`` (ECO revision, 3,397 s)
and ``17bffe87d2f59e7c`` (metal revision, 3,472 s). The other three GDS are
those of the STAT_POP mend record, on which they passed.

Not run here: ``make ir-counted`` (base and derivative, whose layouts did not
change), the base's hold cells by path, and the model checks of ``make
model``, since no RTL changed.
