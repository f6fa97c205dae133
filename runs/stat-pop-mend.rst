STAT_POP mend
=============

The register slave now holds the removal request of a STAT_POP two
``clk_axi`` edges longer in REMOVE (commit 14f6d0e), so that a pop whose
response a master in reset takes, in the edges before the slave enters reset,
leaves its entry at the head (Twite-CCE specification, section Resets). The
locked bench's new case in ``test=reset_axi`` (exchange 36) failed on the
unmended slave::

    ERROR at 156667000 ps, core cycle 18798: register 0028 reads 00000000, expected 00000001 (mask 000003ff)

and passes with the mend, as do the base's, the ECO revision's and the metal
revision's twelve runs. The slave is part of the frozen base RTL, so the mend
reaches all five configurations. The base, the 133 MHz grade and the 2:1
derivative were laid out again from synthesis, and the ECO and metal
revisions were built by their scripts on the new base. No ECO or metal
script became unneeded, and the patches of both revisions apply to the
mended RTL without fuzz.

The port traces of the reference and restructured context pipelines stay
identical with the mend: ``TRACE PASS: 74460 cycles identical at every port``
on the base (``tests/trace/compare_traces.py``, with ``MODEL PASS`` on its
trace), ``TRACE PASS: 74448 cycles`` on the ECO revision (``make eco-trace``)
and the same on the metal revision in its checks, each with the model's
verdict passing.

Development runs
----------------

Each configuration was first built and signed off in the project's own
checkout. Sign-off's record check failed on each, since the figures moved
from the recorded release 1.6 rows, and nothing else failed, unless the table
says so. Figures are sign-off's worst at the slow corner for setup and at the
fast corner for functional hold, or the flow's own where a run stopped
before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what changed
     - result
   * - 51
     - base, mended RTL, settings unchanged
     - 29 passed; setup +0.817 ns, hold +0.112 ns; 31,454 placed cells
       (limit 31,500); global route 4 tracks over on 4 edges; send decision
       reserve +1.447 ns
   * - E18
     - ECO revision on 51
     - stopped in the fix stage: the patch's repair had buffered 160 base
       endpoints with 269 cells, and the fix stage made a base buffer
       larger in its place, which then overlapped its neighbour
   * - E19
     - the patch's repair holds every base net, the fix stage resizes no
       cell of its stage
     - 30 passed; setup +0.281 ns at ``u_command1_gate``'s GATE; 137
       instances added
   * - E20
     - the patch's repair may buffer the base nets its cells join
     - 30 passed; setup +0.691 ns at the same GATE; 226 instances added;
       11 ECO checks pass
   * - M11
     - metal revision on E19
     - sign-off stopped once E20 replaced E19
   * - M12
     - metal revision on E20
     - 30 passed; setup +0.691 ns; 15 spares joined
   * - G5
     - grade, mended RTL, settings unchanged
     - stopped at the macro trim: ``u_ram_ctx5`` at 0.480 ns
   * - G6
     - tap reach 2,000 um
     - stopped at the macro trim: ``u_ram_ctx5`` at 0.709 ns
   * - G7
     - tap reach 2,700 um, four trials
     - 29 passed; setup +0.383 ns, hold +0.111 ns; the grade's target
       check fails on 62 tracks of global route overflow
   * - t1
     - G7 with 150 x 150 um kept free east of the south mouth
     - global route 31 tracks over
   * - t2
     - t1 with the mouth's keep-out 80 um deep
     - global route 16 tracks over on 15 edges; the flow's fast hold
       +0.099 ns
   * - G8
     - t2 with the fix stage's fast hold aim at 0.13 ns
     - the flow's setup +0.310 ns, fast hold +0.118 ns; 16 tracks over
   * - D10
     - derivative, mended RTL, settings unchanged
     - 29 passed; setup +1.152 ns, hold +0.124 ns; global route 1 track
       over; 5 derivative checks pass

ECO stage
~~~~~~~~~

The ECO stage repairs the patch's own paths on the placement's wires with
every base cell held. On the new base, 160 endpoints read under its aim of
0.9 ns on those wires, most of them base paths that read far better when
routed (``u_reg_core.alive``'s reset recovery at +0.667 ns against +1.338 ns
routed). The repair had buffered the base's nets for them, 269 cells, which
with the patch's 122 passes the 300 instances allowed, and one of its buffers
took a ninth load on a reset net. The fix stage then resized that net's
driver in place, and returning it to its place left it over its neighbour
(DPL-0033 in run E18).

Run E19 held every base net as well, and the fix stage on the ECO revision
now resizes no cell of its stage, so it mends limits and hold with new
buffers only. The patch's paths could then only be resized, and the revision
kept +0.281 ns at ``u_command1_gate``'s GATE, through the patch's two levels on
the send decision (the base keeps +0.964 ns there). Run E20 frees the base
nets that the patch's cells join, and the repair buffers them::

    E19   0.279806  u_ctx_pipe.u_command1_gate.u_gate/GATE   (flow, finish stage)
    E20   0.690399  u_ctx_pipe.u_command1_gate.u_gate/GATE

E20 adds 226 instances (122 of them the patch's), moves and resizes none, and
its ``[frozen]`` table lists the 25 base cells that the patched netlist
replaces on this base: 23 gates and two buffers of the base's repair on the
nets that the patch rebuilds.

133 MHz grade
~~~~~~~~~~~~~

The grade's tree came out with its east end late. In G5 ``u_ram_ctx5``'s
nearest early net lay past the tap's reach of 1,500 um, and its advance stayed
at 0.480 ns. With the reach at 2,000 um (G6) it hung on ``clkbuf_3_2__f``,
1,890 um away, whose chain of two taps arrives 0.14 ns past the target, and it
ended at 0.709 ns, 1 ps under the band. ``clkbuf_2_0_0`` lies 2,680 um away
and 0.32 ns earlier, and with the reach at 2,700 um and four trials the macro
hangs there at 1.168 ns against a target of 1.200 ns. Every macro then lies
between 0.731 and 0.869 ns after the trim.

G7's placement came out with 3.06 m of HPWL against the base's 2.64 m, and
its last global route ran 62 tracks over, at x = 2,100 to 2,500 um and
y = 200 to 450 um, east of the south mouth, on nets of the repair's buffers,
the DMA request buses and bank 2's capture words. Sign-off passed, detailed
routing ended with no violation, and the grade's target check failed on the
bound of 6 tracks. Three attempts followed, each on the grade's own settings:

=====  ================================================  ==================
run    change                                            overflow (tracks)
=====  ================================================  ==================
G7     none (release 1.6's keep-out west of the mouth)   62 on 62 edges
t1     150 x 150 um east of the mouth kept free          31 on 31 edges
t2     and the mouth's keep-out 80 um deep               16 on 15 edges
=====  ================================================  ==================

Of t2's 16 tracks, 12 lie in one column at x = 2,250 to 2,300 um from y = 200
to 450 um, under a TopMetal1 strap. t2's fix stage left ``u_ram_ctx0``'s
``B_DIN[23]`` at +0.099 ns of fast hold, under the 0.10 ns that the grade
keeps, so G8 takes the derivative's aim of 0.13 ns and ends at +0.118 ns. The
overflow stays over the bound and is listed as ``grade-route-global-overflow``
in ``signoff/pending``.

Clean-clone run
---------------

Commit 3a26889, cloned beside the project's own checkout so that sign-off's
lock check compared the locked files, with an empty build folder. ``make
signoff SIGNOFF_ARGS=--record`` ran from 2026-12-26T12:59:22Z to 14:02:17Z
and ``make handoff`` followed until 14:05:04Z, with no commit between the
clone and the verdicts. The base is layout run 52, the ECO revision run E21,
the metal revision run M13, the grade run G9 and the derivative run D11, and
each is byte for byte the development run before it:

.. list-table::
   :header-rows: 1

   * - configuration
     - development run
     - sha256 of DEF, GDS
   * - base
     - 51
     - ``dd7638be5ffe32ec``, ``ee2ed9e2a9aea7fa``
   * - ECO revision
     - E20
     - ``f545b218b2098f91``, ``7e03b259c6fbe205``
   * - metal revision
     - M12
     - ``80428671c9611c43``, ``3f048b849cb030ce``
   * - 133 MHz grade
     - G8
     - ``92204e295ef442ca``, ``56a07583ee8c8657``
   * - 2:1 derivative
     - D10
     - ``cab0b9fe52a180ba``, ``2c2aaa6095eed41b``

All five sign-off runs passed. Every project check passed but the grade's
target check, so ``make signoff`` ended with an error, and the run wrote
``runs/signoff.csv`` with the new figures::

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
    signoff exit 2
    handoff: 11 views in build/twite_cce/handoff (and in each of the other four folders)
    views: PASS, 540 delay tables fall from slow to typ to fast (each of the five)
    handoff exit 0

In the same clone ``make power-breakdown`` and ``make ir-counted`` gave the
power by class and the static drop with the SRAMs counted that the README and
the integration notes give, and ``make irq-latency`` on the committed RTL
gives 8 ``clk_core`` cycles from the posting handshake to ``irq`` rising (7 at
the other ``clk_axi`` phase) and 12 from the last pop's R handshake to its
fall, against 8 for the fall on the unmended slave.

.. list-table:: Before and after (release 1.6's layouts against this run)
   :header-rows: 1

   * - figure
     - release 1.6
     - with the mend
   * - base setup / fast hold, sign-off
     - +0.857 / +0.109 ns
     - +0.817 / +0.112 ns
   * - base power, sign-off / SRAMs counted
     - 22.33 / 34.86 mW
     - 21.28 / 33.78 mW
   * - base placed cells, global route overflow
     - 31,268, 16 tracks
     - 31,454, 4 tracks
   * - ECO revision setup, instances added
     - +1.030 ns, 202
     - +0.691 ns, 226
   * - metal revision spares in use
     - 17
     - 15
   * - grade setup / fast hold, overflow
     - +0.444 / +0.107 ns, 1 track
     - +0.310 / +0.118 ns, 16 tracks
   * - grade ``clk_core`` skew at slow
     - 0.173 ns
     - 0.276 ns
   * - derivative setup / fast hold, overflow
     - +1.181 / +0.116 ns, 2 tracks
     - +1.152 / +0.124 ns, 0 tracks
   * - workload run
     - 73,800 cycles (base)
     - 74,440 cycles

The kit's extra DRC rules ran apart from the whole run, by ``make
extra-drc-X`` on the development builds, whose GDS are the clean clone's
byte for byte: ``PASS drc, 3 of 3 items passed`` on each of the five, 862 KLayout rules
with the extra ones, on the GDS ``ee2ed9e2a9aea7fa`` (base, 3,980 s),
``7e03b259c6fbe205`` (ECO revision, 3,881 s), ``3f048b849cb030ce`` (metal
revision, 3,061 s), ``56a07583ee8c8657`` (grade, 2,916 s) and
``2c2aaa6095eed41b`` (derivative, 1,867 s), each checksum as the report
records it.

Not run here: the base's hold cells were not read by path on this layout,
and the model checks of ``make model`` were not run again, since the mend
is in the register slave, which neither model covers.
