Release 1.3
===========

Release 1.3 is commit 3a6823d. It keeps release 1.2's RTL, patches, spares and
targets, and changes how the base is closed (runs/closure-1.3.rst): the flow
times its stages as sign-off does, data transitions are bound at 1.0 ns, decap
goes in after global routing, the base's fix stage keeps 0.8 ns of setup and
0.2 and 0.11 ns of hold, the ECO clears decap beside its cells, and the metal
revision's spares are checked by name.

Attempt 1 took a clean clone of 3a6823d, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from
synthesis on, with no commit between the clone and the verdicts (from
01:46 UTC; the verdicts came at 03:18 and the views at 03:22). The base is layout run 41, the ECO revision run E11 and
the metal revision run M5. The base's DEF and GDS are byte for byte those of
development run 40 (sha256 ``4d32e97a`` and ``1ad485c6``), and so are the ECO
revision's DEF (``10f1ef3a``; GDS ``887d527c``) and the metal revision's
(``f0aebea8``; GDS ``1fac9c3d``). runs/signoff.csv holds the
release's figures.

Verdicts
--------

::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 11 passed, 0 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    meco checks: 12 passed, 0 failed
    signoff exit 0
    handoff: 11 views in build/twite_cce/handoff
    handoff: 11 views in build/twite_cce_eco/handoff
    handoff: 11 views in build/twite_cce_meco/handoff
    handoff exit 0

All three revisions end ``SIGNOFF PASS`` with every project check passing,
so all three are signed off in release 1.3. The new checks of this release
gave::

    checks: the flow's timing against sign-off's
    PASS: 29 of 30 endpoints within 20.0 ps of sign-off, the rest explained
    eco checks: instances added, moved or resized
    PASS: 258 instances added, moved or resized, limit 300 (16 logic and 78 decap removed)
    eco checks: new flops within reach of their clock leaves
    PASS: 9 of 9 new flops within 60.0 um of their clock leaf, farthest 42.1 um
    meco checks: spares in use, by name, against the metal script's list
    PASS: 15 spares in use, 15 listed, 0 differences

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (41)
     - ECO (E11)
     - metal (M5)
   * - setup, func slow / scan_shift slow
     - +0.800 / +7.361 ns
     - +1.054 / +7.361 ns
     - +1.054 / +7.360 ns
   * - hold, func slow / func fast
     - +0.275 / +0.111 ns
     - +0.275 / +0.111 ns
     - +0.275 / +0.111 ns
   * - clock latency, skew, slew (typical)
     - 1.898 ns, 0.268 ns, 66.7 ps
     - 1.898 ns, 0.262 ns, 66.7 ps
     - 1.898 ns, 0.262 ns, 66.7 ps
   * - port skew
     - 0.142 ns
     - 0.138 ns
     - 0.137 ns
   * - power, static drop
     - 25.81 mW, 0.077%
     - 25.47 mW, 0.077%
     - 25.47 mW, 0.077%
   * - placed standard cells
     - 33,498
     - 33,740
     - 33,740
   * - cells added, removed, moved, resized
     - -
     - 258, 16, 0, 0 (78 decap removed)
     - 0, 0, 0, 0 (15 spares joined)
   * - coverage, lines and branches
     - 99.6%, 97.6%
     - 99.6%, 97.7%
     - 99.6%, 97.7%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - SRAM advance, slow
     - 0.758 to 0.848 ns
     - 0.758 to 0.848 ns
     - 0.758 to 0.848 ns
   * - send decision reserve
     - +1.697 ns
     - +1.743 ns
     - +1.743 ns
   * - global route overflow
     - 3 tracks on 3 edges
     - -
     - -

Correlation with sign-off
-------------------------

The tables are written by ``flow/correlation.py`` in the release's checks,
from the finish stage's endpoint slacks and sign-off's own timing of the same
layout. In both, 29 of 30 endpoints agree within 2.2 ps, and
``u_ram_desc0``'s ``A_REN`` differs by 51.4 ps for the cause named in
``flow/correlation_explained.tsv`` (runs/closure-1.3.rst).

Base (run 41)
~~~~~~~~~~~~~

.. list-table:: Setup, func slow_1p08V_125C (max/slow), worst 20 setup endpoints
   :header-rows: 1

   * - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``u_ctx_pipe.u_ram_ctx5.u_macro/A_ADDR[2]``
     - 0.798052
     - 0.800245
     - -2.2
   * - ``u_ctx_pipe.u_ram_ctx5.u_macro/A_ADDR[1]``
     - 0.885411
     - 0.887494
     - -2.1
   * - ``u_ctx_pipe.u_ram_ctx5.u_macro/A_ADDR[4]``
     - 0.939888
     - 0.940959
     - -1.1
   * - ``u_chain_seq.chain_evt_data[42]$_DFFE_PP_/D``
     - 1.066325
     - 1.067214
     - -0.9
   * - ``u_ctx_pipe.u_ram_ctx5.u_macro/A_ADDR[3]``
     - 1.071113
     - 1.072271
     - -1.2
   * - ``u_ctx_pipe.result[42]$_DFF_P_/D``
     - 1.072390
     - 1.073538
     - -1.1
   * - ``u_ctx_pipe.result[45]$_DFF_P_/D``
     - 1.098128
     - 1.098995
     - -0.9
   * - ``u_ctx_pipe.u_ram_ctx5.u_macro/A_ADDR[0]``
     - 1.100291
     - 1.100680
     - -0.4
   * - ``u_ctx_pipe.u_ram_ctx5.u_macro/A_ADDR[6]``
     - 1.101538
     - 1.103344
     - -1.8
   * - ``u_ctx_pipe.result[50]$_DFF_P_/D``
     - 1.118620
     - 1.119620
     - -1.0
   * - ``u_ctx_pipe.result[44]$_DFF_P_/D``
     - 1.145563
     - 1.146609
     - -1.0
   * - ``u_ctx_pipe.result[46]$_DFF_P_/D``
     - 1.155347
     - 1.156261
     - -0.9
   * - ``u_ctx_pipe.result[47]$_DFF_P_/D``
     - 1.162561
     - 1.163473
     - -0.9
   * - ``u_ctx_pipe.gen_slice[1].capture_word[11]$_DFF_P_/D``
     - 1.167153
     - 1.168678
     - -1.5
   * - ``u_chain_seq.u_ram_desc0.u_macro/A_ADDR[4]``
     - 1.174505
     - 1.175207
     - -0.7
   * - ``u_ctx_pipe.dma_req1_data[42]$_DFF_P_/D``
     - 1.179133
     - 1.180048
     - -0.9
   * - ``u_ctx_pipe.result[48]$_DFF_P_/D``
     - 1.189265
     - 1.190315
     - -1.0
   * - ``u_chain_seq.u_ram_desc0.u_macro/A_REN``
     - 1.246457
     - 1.195060
     - +51.4
   * - ``u_ctx_pipe.gen_slice[1].capture_word[27]$_DFF_P_/D``
     - 1.187865
     - 1.199244
     - -11.4
   * - ``u_ctx_pipe.result[41]$_DFF_P_/D``
     - 1.213898
     - 1.215038
     - -1.1

Largest difference 51.4 ps, 1 of 20 over the 20.0 ps bound, 0 missing from the flow.

.. list-table:: Hold, func fast_1p32V_m40C (min/fast), worst 10 hold endpoints
   :header-rows: 1

   * - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``u_ctx_pipe.p2_context[106]$_DFF_P_/SCD``
     - 0.110498
     - 0.110556
     - -0.1
   * - ``u_reg_core.u_axi_up.q$_DFF_P_/D``
     - 0.117533
     - 0.117501
     - +0.0
   * - ``u_reg_core.u_copy_sync.meta$_DFF_P_/D``
     - 0.132258
     - 0.132236
     - +0.0
   * - ``u_ctx_pipe.result[81]$_DFF_P_/SCD``
     - 0.135511
     - 0.135450
     - +0.1
   * - ``u_ctx_pipe.result[1]$_DFF_P_/SCD``
     - 0.138456
     - 0.138493
     - -0.0
   * - ``u_ctx_pipe.p2_context[4]$_DFF_P_/SCD``
     - 0.140141
     - 0.140154
     - -0.0
   * - ``u_ctx_pipe.e3_event[38]$_DFF_P_/SCD``
     - 0.141614
     - 0.141654
     - -0.0
   * - ``u_ctx_pipe.result[74]$_DFF_P_/SCD``
     - 0.141857
     - 0.141875
     - -0.0
   * - ``u_chain_seq.gen_port[1].u_queue.gen_entry[0].word[14]$_DFF_P_/SCD``
     - 0.145366
     - 0.145364
     - +0.0
   * - ``u_chain_seq.gen_port[3].u_queue.gen_entry[6].word[20]$_DFF_P_/SCD``
     - 0.145491
     - 0.145421
     - +0.1

Largest difference 0.1 ps, 0 of 10 over the 20.0 ps bound, 0 missing from the flow.

ECO revision (run E11)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Setup, func slow_1p08V_125C (max/slow), worst 20 setup endpoints
   :header-rows: 1

   * - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``u_ctx_pipe.result[42]$_DFF_P_/D``
     - 1.053252
     - 1.053992
     - -0.7
   * - ``u_ctx_pipe.result[45]$_DFF_P_/D``
     - 1.066107
     - 1.066560
     - -0.5
   * - ``u_ctx_pipe.dma_req0_data[38]$_DFF_P_/D``
     - 1.071950
     - 1.072637
     - -0.7
   * - ``u_ctx_pipe.dma_req0_data[36]$_DFF_P_/D``
     - 1.086296
     - 1.087066
     - -0.8
   * - ``u_ctx_pipe.result[50]$_DFF_P_/D``
     - 1.099362
     - 1.099957
     - -0.6
   * - ``u_ctx_pipe.result[46]$_DFF_P_/D``
     - 1.123376
     - 1.123874
     - -0.5
   * - ``u_ctx_pipe.result[44]$_DFF_P_/D``
     - 1.126294
     - 1.126936
     - -0.6
   * - ``u_ctx_pipe.result[47]$_DFF_P_/D``
     - 1.130620
     - 1.131114
     - -0.5
   * - ``u_ctx_pipe.dma_req0_data[40]$_DFF_P_/D``
     - 1.140357
     - 1.140489
     - -0.1
   * - ``u_ctx_pipe.result[39]$_DFF_P_/D``
     - 1.153313
     - 1.153761
     - -0.4
   * - ``u_ctx_pipe.result[48]$_DFF_P_/D``
     - 1.160179
     - 1.160692
     - -0.5
   * - ``u_ctx_pipe.gen_slice[1].capture_word[11]$_DFF_P_/D``
     - 1.167152
     - 1.168678
     - -1.5
   * - ``u_ctx_pipe.result[49]$_DFF_P_/D``
     - 1.168911
     - 1.169336
     - -0.4
   * - ``u_ctx_pipe.dma_req0_data[41]$_DFF_P_/D``
     - 1.174073
     - 1.174517
     - -0.4
   * - ``u_chain_seq.u_ram_desc0.u_macro/A_ADDR[4]``
     - 1.175396
     - 1.176105
     - -0.7
   * - ``u_chain_seq.chain_evt_data[42]$_DFFE_PP_/D``
     - 1.177438
     - 1.178318
     - -0.9
   * - ``u_ctx_pipe.result[41]$_DFF_P_/D``
     - 1.194759
     - 1.195491
     - -0.7
   * - ``u_ctx_pipe.dma_req0_data[42]$_DFF_P_/D``
     - 1.195471
     - 1.195901
     - -0.4
   * - ``u_chain_seq.u_ram_desc0.u_macro/A_REN``
     - 1.247349
     - 1.195962
     - +51.4
   * - ``u_ctx_pipe.gen_slice[1].capture_word[27]$_DFF_P_/D``
     - 1.187865
     - 1.199245
     - -11.4

Largest difference 51.4 ps, 1 of 20 over the 20.0 ps bound, 0 missing from the flow.

.. list-table:: Hold, func fast_1p32V_m40C (min/fast), worst 10 hold endpoints
   :header-rows: 1

   * - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``u_ctx_pipe.p2_context[106]$_DFF_P_/SCD``
     - 0.110565
     - 0.110624
     - -0.1
   * - ``u_reg_core.u_axi_up.q$_DFF_P_/D``
     - 0.117533
     - 0.117501
     - +0.0
   * - ``u_reg_core.u_copy_sync.meta$_DFF_P_/D``
     - 0.132258
     - 0.132236
     - +0.0
   * - ``u_ctx_pipe.result[81]$_DFF_P_/SCD``
     - 0.135326
     - 0.135263
     - +0.1
   * - ``u_ctx_pipe.result[1]$_DFF_P_/SCD``
     - 0.138270
     - 0.138317
     - -0.0
   * - ``u_ctx_pipe.p2_context[4]$_DFF_P_/SCD``
     - 0.140372
     - 0.140378
     - -0.0
   * - ``u_ctx_pipe.result[74]$_DFF_P_/SCD``
     - 0.141465
     - 0.141481
     - -0.0
   * - ``u_ctx_pipe.e3_event[38]$_DFF_P_/SCD``
     - 0.141448
     - 0.141486
     - -0.0
   * - ``u_chain_seq.gen_port[1].u_queue.gen_entry[0].word[14]$_DFF_P_/SCD``
     - 0.145366
     - 0.145364
     - +0.0
   * - ``u_chain_seq.gen_port[3].u_queue.gen_entry[6].word[20]$_DFF_P_/SCD``
     - 0.145463
     - 0.145394
     - +0.1

Largest difference 0.1 ps, 0 of 10 over the 20.0 ps bound, 0 missing from the flow.

What went unchecked
-------------------

- The kit's extra DRC rules are left out of the whole run, as the
  configuration states. After the verdicts, ``make extra-drc-twite_cce``,
  ``-twite_cce_eco`` and ``-twite_cce_meco`` ran in the release's clone on
  its GDS, each in its own output folder: ``PASS drc 3 of 3`` in 6,334,
  6,198 and 6,255 s. The release's DRC of the whole run passed without them.
- Density rules were not run; density is left to the chip's fill.
- The hand-off views were written and counted; no top-level timing session
  read them.
- No dynamic drop analysis was run, since no tool on this machine gives one.

