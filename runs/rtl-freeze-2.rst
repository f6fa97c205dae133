Last RTL changes of the base revision
=====================================

Three changes went into the RTL after the freeze at cac4ff8, each in a commit
of its own. The round-robin reads came first (d5a8233), then the reset
assertion (334976b) and the pending wait bound (4b2ca7d). This record gives
the cause, the fix and the figures of each. It does not declare the RTL
frozen again.

Reset assertion
---------------

Both reset synchronizers cleared their stages asynchronously. A reset that
fell between edges therefore dropped ``hdr_ready``, ``crd_ready``,
``dma_cpl_ready``, ``dma_cmd_valid``, the AXI4-Lite outputs and ``irq`` in the
middle of a cycle, and it changed the flops that launch into the other domain
inside that domain's setup window (second review, case 6).

The first stage now samples the pin on the domain's own clock and the second
stage follows it, for assertion as for release. Only ``test_mode`` still
clears both stages asynchronously, and it is static in each mode. In test
mode the pin still drives the domain through the bypass. A domain now enters
reset on the second edge after the fall, or the third when the first stage
goes metastable, so each minimum length grows by three edges, to 11
``clk_core`` and 7 ``clk_axi`` cycles.

In the synthesized netlist the reset pins reach only the D inputs of the
first stages, and every other reset pin hangs on the second stage through the
test-mode mux:

==================================  ==============  =================  ==============
flop                                D               clear (RESET_B)    clock
==================================  ==============  =================  ==============
``u_rst_core.meta_n$_DFF_PP0_``     ``rst_core_n``  ``~test_mode``     ``clk_core``
``u_rst_core.sync_n$_DFF_PP0_``     ``meta_n``      ``~test_mode``     ``clk_core``
``u_rst_axi.meta_n$_DFF_PP0_``      ``rst_axi_n``   ``~test_mode``     ``clk_axi``
``u_rst_axi.sync_n$_DFF_PP0_``      ``meta_n``      ``~test_mode``     ``clk_axi``
==================================  ==============  =================  ==============

Placement now times those reset pins as recovery and removal paths. The
worst recovery path after detailed placement runs from the core's second
stage through the bypass mux and ten buffers to ``u_ctx_pipe.result_valid``::

    0.266    0.266 ^ u_rst_core.sync_n$_DFF_PP0_/Q (sg13g2_dfrbpq_1)
    0.189    0.455 ^ _18134_/X (sg13g2_mux2_2)
    ...
                     5.081   slack (MET)

The bench checks the new assertion in the reset runs (reset assertion between
edges), and they pass. The core reset run reports the transfers that still
took place in the two edges before the domain entered reset::

    rst_core_n between edges: 6 transfers lost to the resets

Pending wait
------------

In the chain run a walker that was pending on queue space waited up to 2,762
cycles. The scanner offered an issue event only when the queues had room at
its visit, other events took the entries that came free in the meantime, and
within a group of 32 bits the lowest bit always won.

The scanner now stays on a group until it takes a bit and goes round robin
inside it, from the bit after the last one taken. Only one issue event is out
at a time, and while an exchange is pending or an issue event is on its way,
other events see room only beyond two sends' worth of queue space. An issue
event therefore always finds room at P3. The specification derives a bound of
32,808 ``clk_core`` cycles, counted while ``dma_cmd_ready`` is high, from the
marking to the issue event's evaluation. The send decision still reads its
room from one flop, now loaded with the kind of the event in P2.

We timed each wait from the P3 evaluation that marks an exchange pending to
the first evaluation that finds room, with a monitor on the pipeline wrapped
around the bench (not committed). The bench's own pending case times each
request from its header to its DMA command.

======================================  =========  ==========
longest pending wait (cycles)           before     after
======================================  =========  ==========
chain run, all cycles                   2,762      574
chain run, ``dma_cmd_ready`` high       2,762      475
back-pressure run, all cycles           1,980      1,929
back-pressure run, ready high           124        244
bench pending case in the chain run     34,181     16,306
bench pending case in its own run       44,687     18,792
======================================  =========  ==========

The before column is the RTL at 334976b and the after column 4b2ca7d. The
first four rows are with the bench at ae2631c, and the last two come from
the bench's pending case as committed in 87f9f41, which fails above 32,808
cycles and so fails on the RTL before the change. The back-pressure wait is
set by the 2,000 cycles of the stall, and its counted part grew because more
events now go through the issue path. A scratch load of 448 pending exchanges beside 48
walkers on empty CCWs, with headers and credits in every cycle, gave 120,145
cycles before and 8,357 after, and issue events there followed one another
within 22 cycles, against the 64 of the derivation.

Round-robin reads
-----------------

Synthesis warned (SV-276) that two round-robin reads could pass the end of
their vectors. The arbiter read ``request`` at ``rtl/cce_ctx_pipe.sv`` line
154 with a pointer of three bits over five sources, and the chain
sequencer's output read ``candidate`` at ``rtl/cce_chain_seq.sv`` line 456
over six candidates. Both reads now compare the turn with each constant index,
so neither can pass the end, and the function is the same for every pointer
value that the flops can reach. The port trace of the seed-1 workload matched
the reference after the change, and synthesis gives no such warning now.

Figures
-------

=====================================  =============  ==============  =============  =============
item                                   241160c        d5a8233         334976b        4b2ca7d
=====================================  =============  ==============  =============  =============
synthesis cells                        21,313         21,153          21,186         21,835
registers                              6,884          6,884           6,884          6,968
area with macros (um2)                 2,056,299      2,055,110       2,054,559      2,065,368
slack by synthesis's estimate          +0.09 ns       +0.13 ns        +0.22 ns       +0.14 ns
read-past-end warnings                 2              0               0              0
=====================================  =============  ==============  =============  =============

The scanner's round robin, the group starts and the room flop add 84
registers and about 650 cells. The latest path by the estimate is still the
update loop, from ``hit1_q`` to ``result``.

Checks on 4b2ca7d and the bench at 87f9f41:

- The whole bench passes, 12 runs (16 of 16 items), with
  ``event_rate_pct`` 100 and ``header_to_dma_cycles`` 5.
- The port trace comparison with the reference gives ``TRACE PASS``, 73,820
  cycles identical, and the workload's trace equals that of 334976b.
- The placed netlist is equivalent to the RTL (exit 0) after detailed
  placement at 53.9% utilization, with a worst setup slack of +0.160 ns on
  ideal clocks and the send decision at +1.672 ns.
- Coverage reaches 99.6% of lines and 97.6% of branches, and the new
  scanner logic is covered.
- The four-state check passes for seeds 1 to 3 (916 cycles with every
  control output known), and the run without reset still fails.
- Mutants fall to 27 of 30 and 18 of 20 caught, against 29 of 30 and 20 of
  20 at 241160c with its own bench.

Four survivors are new:

- Two mutants of the chain sequencer's write-wait counter (a constant bit
  and a stuck bit of ``write_wait + 2'd1``). The chain run caught them at
  d5a8233 with the bench of that commit, and no longer does from 334976b
  with the bench at ae2631c. Both the later reset entry and that bench's
  reset checks move the timing of the bank walk, and we did not find which
  of the two loses the catch.
- The stray write of DMA command queue entry 1 (``dma_req0_valid`` stuck at
  1 in ``write_first``). The chain run's fill rounds caught it at 334976b
  and no longer do at 4b2ca7d, most likely because the reserve keeps the
  fillers from filling the queue to eight entries while the walkers are
  pending.
- Bit 2 of the chain output's next pointer, a new draw on the rewritten read
  at d5a8233. It only changes the order in which the candidates take turns.

The survivor of ``~pend`` stuck at 1 in ``pend_set_next`` was there before.

Not checked
-----------

- Hold into the first stages of the two out-of-reset flags' synchronizers
  (``u_reg_core.u_axi_up``, ``u_axi_regs.u_core_up``) is still excluded in
  the constraints, although both flags now change only just after an edge of
  their own clock.
- The worst load of the bound was not built in full. The bench's pending case
  has no OPEN that holds the bank wanted by the head of the prefetch request
  queue, so the 64-cycle step between issue events rests on the derivation.
- A metastable first stage, which makes assertion take three edges, is not
  simulated.
- Gate-level simulation and the scan shift need the finished layout and
  were not run on the new RTL. The protocol models were not run either,
  since they were not changed.
- The mutant figures stay below those of 241160c until the chain run is
  reworked for the new timing and the reserve.
