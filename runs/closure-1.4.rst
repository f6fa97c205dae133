Power and area recovery for release 1.4
=======================================

Release 1.3 signed off all three revisions, at a cost in power and cells. Its
fix stage inserted 1,944 hold buffers, the placed standard cells rose to
33,498 against about 30,000 planned, ``clk_core`` register skew went from
0.170 to 0.268 ns at slow, and no record said where the 25.81 mW of the
workload went. This record covers the breakdown, the causes read from it and
the development runs that the release repeats. Runs 42 to 45 are the base,
E12 the ECO revision on run 45 and M6 the metal revision on E12. Every
figure of release 1.3 is from its clean clone (commit 3a6823d, runs 41, E11
and M5).

Power by class
--------------

``make power-breakdown`` sorts every instance of sign-off's power table into
one class, and computes the flops' clock-pin share in OpenSTA from the same
files (runs/power-1.rst gives the method and its agreement with sign-off,
+0.000% on both revisions). Release 1.3 and run 45, typical corner, the
workload at 8.333 ns:

==============================================  =========  =========  ==========
class                                           1.3 (mW)   run 45     change
==============================================  =========  =========  ==========
clock buffers                                   5.118      4.752      -0.366
clock gates                                     0.200      0.240      +0.040
SRAM clock taps                                 0.524      0.645      +0.121
flops' clock pins                               7.318      4.899      -2.419
**clock network**                               13.160     10.537     -2.623
registers, without clock pins                   2.649      2.294      -0.355
combinational logic                             0.808      0.663      -0.145
repair buffers                                  1.456      1.180      -0.276
hold buffers                                    0.135      0.068      -0.067
SRAM, six 2-port context banks                  7.485      7.485      0
SRAM, five 1-port banks                         0.109      0.093      -0.016
decap, fill, spares, scan buffers               0.007      0.012      +0.005
**total** (sign-off's ``power_mw``)             25.808     22.332     -13.5%
leakage, included above                         0.019      0.025
==============================================  =========  =========  ==========

The clock network was half the power. Of its 13.2 mW, 7.3 mW were the flops'
own clock pins, and 4.35 mW of that came from 959 flops clocked on every
cycle (the breakdown's bank list). The context SRAMs are accessed on 35.6% of
cycles by the workload and their enables are already low on the other cycles,
where their Liberty charges nothing, so that class is out of reach at this
workload. The repair and hold buffers could give at most 1.6 mW together.

Sign-off's figure for the context SRAMs looks low. With the Liberty's 36.0 pJ
a read and 42.3 pJ a write at 35.6% duty, the six banks would draw about
20 mW, and sign-off's 7.47 mW is what the timer gives when it takes ``A_MEN``
and ``A_REN``, which are one net here, as independent (0.356 squared). This
is read from the arithmetic only and was not checked against another power
tool. The target is judged on sign-off's figure.

Clock gating (the largest class)
--------------------------------

We counted, in the simulator on the workload, how often each bank of the 959
flops must load. Sixteen banks load on a small share of cycles or are read
only under a valid flag, and now sit behind their own clock gates
(``cce_clock_gate``, scan enable on the gate's test pin):

==========================================  =====  ============================  ============
bank                                        flops  gate enable                   duty
==========================================  =====  ============================  ============
``u_chain_seq.chain_evt_data``              154    chain load with a candidate   3.02%
``u_ctx_pipe.dma_req0_data``                81     E3 valid and send             7.24%
``u_ctx_pipe.dma_req1_data``                81     and a second command          1.69%
``u_ctx_pipe.pf_req_data``                  26     E3 valid and prefetch         2.45%
``u_ctx_pipe.stat_post_data``               32     E3 valid and post             0.53%
``u_ctx_pipe.pend_set_xid``                 9      E3 valid and pend set         0%
four skid buffers, head and spare           138    their load enables            0 to 12%
open capture and issue number               39     open accepted, scan take      0.57%, 0%
==========================================  =====  ============================  ============

Each gate's enable is the expression of the bank's valid flop or its old load
condition, so a mutant of it acts as one of the old condition did. The port
trace of the sustained workload is identical, cycle for cycle, to that of
the RTL of 4b2ca7d (73,820 cycles), the locked bench passes, coverage is
99.6% of lines and 97.5% of branches and sign-off's mutants are caught 30 of
30 and 20 of 20. The ECO and metal patches were made again on the new RTL
with the same changes and apply without fuzz or offset, and their benches
and traces pass. Synthesis gives 21,327 cells with 111 gates, against 21,835
with 95. The gates took the flops' clock pins from 7.32 to 4.90 mW.

The clock tree
--------------

Sign-off reads ``clk_core`` register skew at slow as the latest minus the
earliest flop arrival. We read both ends of release 1.3's tree from the root.
The latest flops were the SRAM capture banks behind their clock gates
(``gen_bank[2].capture_word`` at 2.023 ns), and the tree stage's log said
that the tree builder had spent its 200 ps bound on skew on purpose, where
release 1.2's tree had kept all of it in reserve. The spread was already in
the tree stage's own timing: 230 ps on its global routes, against sign-off's
268 ps, a mean shift of 31 ps with 20 ps of scatter between the two. Decap,
extraction, the SRAM trim and the hold repair moved it by that much only.

The tree builder's own figure was 100 to 110 ps in every trial, while the
timer read twice that on the same routes. We followed the earliest and latest
flops of several trees stage by stage. Two things made the difference:

- The builder puts ``sg13g2_buf_1`` on upper nets. On the gated RTL's
  placement one such cell drove four third-level nets, and the timer read
  0.48 ns through it, so half the flops arrived 0.35 ns after the rest
  (0.415 ns of skew).
- Behind each clock gate, the gate (a drive-1 cell) and two or three levels
  of buffers spread over the gate's flops. The builder balances the gate's
  clock pin, and the subtrees behind gates differed by up to 0.2 ns.

The tree is now built from ``sg13g2_buf_2`` to ``buf_16`` only, with the
bound at 200 ps (tools/layout_options.tcl). On the same placement the tree
stage's spread went from 0.415 to 0.204 ns.

What did not work, each judged at the tree stage on global routes:

============================================================  =======  =============  =======
trial                                                         skew     mean arrival   buffers
============================================================  =======  =============  =======
release 1.3's options, release 1.3's placement                0.230    1.867          1,891
buffers alone, bound 60 ps, release 1.3's placement           0.193    1.798          1,568
the same on the first gated RTL's placement                   0.318    2.43           1,936
bound 60 ps with inverters, first gated placement             0.229    2.17           1,979
sharper leaf slew (load ratio 0.4), release 1.3's placement   0.156    2.08           1,812
gates moved to their flops' centre before the tree            0.203    1.817          1,568
gated subtrees built first, then the root tree                0.303    2.15           1,930
buffers ahead of early gates and leaves, three rounds         0.165    2.358          +1,582
the same with the new buffer list                             0.188    1.96           +866
============================================================  =======  =============  =======

A timer-driven balance after the tree narrows the spread only with a large
number of full-rate buffers, and each round moved the latest flops later, so
it was left out. The buffer-only tree at 60 ps was committed first and taken
back when the placement of the gated RTL showed 0.3 ns more latency.

Hold at its cause
-----------------

The scan links from ``Q`` to the next flop's scan input were stitched by
location before the tree, so most joined flops on different leaves.
A new stage after the tree, ``flow/scan_order.tcl``, deals the chains' flops
out again by leaf in seven strips of the chains' own lengths (93, 980, 980,
981, 980, 981, 980, 981), leaves of one parent together. On release 1.3's
tree, 5,630 of 6,948 links now join flops on one leaf (1,688 before), the
fix stage inserted 703 hold buffers instead of 1,944, and the scan links grew
from 150 to 241 mm, 2.5% more routed wire. The scan shift check passes on
every chain.

The hold repair pads an end with the cell of least delay, one at a time, and
left 207 chains of two to four ``sg13g2_buf_1`` in run 44. The fix stage now
turns each chain into one delay cell where the loads keep their hold slack
10 ps above the margin and their setup above the stage's aim (205 chains,
273 buffers taken out). A first hold pass with the buffers barred, tried in
run 44, inserted only 5 delay cells and was taken out again. The margins
stay: 0.2 ns at slow and 0.11 ns at fast in functional mode, and scan inputs
stay timed, since the kit's scan flop times them without a condition on
``SCE``.

Hold cells of the finished base, counted by ``flow/hold_cells.py`` through
any hold cells after them:

=============================  ===========  ========
drives                         release 1.3  run 45
=============================  ===========  ========
scan input ``SCD``             1,490        241
flop ``D`` or other flop pin   351          271
macro pin                      359          243
other                          29           28
several of these               94           10
**total**                      2,323        793
of them ``sg13g2_buf_1``       2,049        455
of them delay cells            269          333
=============================  ===========  ========

Before and after
----------------

Sign-off's figures for release 1.3, the flow's and the target check's for run
45 (sign-off's for the release are in runs/release-1.4.rst):

==================================================  ================  ========================
figure                                              release 1.3       run 45
==================================================  ================  ========================
power, workload (mW)                                25.81             22.33
placed standard cells, spares included              33,498            31,268
hold buffers inserted by the fix stage              1,944             789, 516 after chains
clock buffers of both trees                         1,929             1,683
``clk_core`` skew at slow (ns)                      0.268             0.234
``clk_core`` mean insertion delay at slow (ns)      1.899             1.936
functional setup at slow (ns)                       +0.800            +0.857
functional hold at slow and fast (ns)               +0.275, +0.111    +0.236, +0.109
scan shift hold at fast (ns)                        +0.111            +0.128
send decision reserve (ns)                          +1.697            +2.137
SRAM advance at slow (ns)                           0.758 to 0.848    0.732 to 0.858
global route overflow (tracks)                      3                 16
==================================================  ================  ========================

The placed cells fall by 2,230: the hold cells by 1,530, synthesis by 380,
the clock network by 244 and the scan enable buffers by 218, while the
repair buffers grow by 142. The ECO revision (E12) adds 99
patch cells and 105 repair buffers and removes 9 gates, and its new flops lie
within 51 um of their leaves. The metal revision (M6) now joins 17 spares:
the held count's bits 6 and 7 lie 325 um from the nearest free AND-OR spares,
so each takes an island with a free ``sg13g2_buf_4`` as well, which drives
the long net. The SRAM trim stage failed once in run 43 (``u_ram_desc3`` at
0.707 ns), since it could not take out a delay buffer that a size step had
just changed; it now can, and reads 0.844 ns.

What stays open or went unchecked
---------------------------------

- ``clk_core`` skew at slow is 0.234 ns against the aim of 0.15 ns, and the
  mean insertion delay 1.936 ns against release 1.3's 1.899 ns. The causes
  above are named, the remaining spread lies behind the clock gates, and no
  trial reached 0.15 ns without adding full-rate buffers or latency.
- The last global route ends with 16 tracks over on 13 edges in the same
  place as before, the rows beside the south channel under the TopMetal1
  straps, where bank 1's read data meet. Release 1.3 had 3 on the ungated
  RTL's placement; with the chains ordered by leaf on that placement it was
  still 3, so the new placement moved it, and no change was made for it.
- Fast functional hold after routing is +0.109 ns, 1 ps under the fix
  stage's 0.11 ns aim, at ``u_ram_ctx5``'s ``B_DIN[14]`` behind a delay cell
  that replaced a chain. Sign-off's bar is +0.10 ns.
- The breakdown covers the typical corner only, which is the corner sign-off
  computes power at. Sign-off's SRAM figure was not checked against another
  tool.
- The skew trials were judged on the tree stage's global routes, not on
  extracted layouts.
