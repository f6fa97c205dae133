ECO revision
============

The ECO revision replaces the base credit rule with the revised one (Twite-CCE
specification, section Late change). A DATA request is held while a
device-level acknowledgment is outstanding and the pacing count is exactly 1,
so the last credit stays for the command-response IU. HELD_COUNT counts the
requests held, and firmware reads it at HELD (0x0034).

The revision is kept as two patches of the base, and ``rtl/`` and ``tb/``
stay the base revision:

- ``rtl.patch`` changes both context pipelines (the restructured one and the
  reference), the core register block and the top level,
- ``tb.patch`` changes the bench.

The revision's layout settings (``settings.tcl``) are read by the fix and
finish stages of its layout after the flow's own: the fix stage repairs the
revision's paths to 0.8 ns of setup on the extracted wires with new buffers
only, so the revision keeps the 0.75 ns that the releases ask of it.

Design change
-------------

The held term is one AND-OR level behind the in-flight check of the send
decision. A DATA request that passes placement, pacing and the in-flight limit
is held when the acknowledgment is outstanding after the event's own update
and the pacing count after that update is 1. The restructured pipeline forms
the second test from the loaded count, the credit count and the open value,
beside the non-zero test that it already had, so the adder stays out of the
decision. A held request is neither sent nor marked pending.

Context bit 180 is the held flag. A hold sets it and raises the count only if
it was clear. A send, a drop, a cancel by STATUS and a CLOSE clear it, and an
OPEN writes it 0 with the other spare bits as before. The count itself takes
a registered pulse one cycle after P3 and an enable on ``clk_core``. It has no
clock gate of its own, so its flops land on existing clock leaves.

=====================  ====  ==========  ============  ================================
register               bits  clock       reset         note
=====================  ====  ==========  ============  ================================
``held_pulse``         1     clk_core    rst_core_n    first hold of a request, from P3
``held_count``         8     clk_core    rst_core_n    HELD_COUNT, stops at 255
context bit 180        1     (macros)    clear after   carried by the existing result,
                                         reset         staging and history registers
=====================  ====  ==========  ============  ================================

The core register block reads ``{24'd0, held_count}`` at index 13, whose
accesses the register slave already sends to the core. Synthesis of the units
kept apart, on the base of commit ae2631c and on the patched copy, gave these
counts. The other units moved by up to 300 cells between the two runs with no
change to their RTL, so the difference is an estimate.

===============  ==========  ==========  ======
unit             base        ECO         flops
===============  ==========  ==========  ======
cce_ctx_pipe     6,551       6,662       +9
cce_reg_core     404         410         0
===============  ==========  ==========  ======

About 117 cells for a resynthesis is within the 300 instances of the ECO,
which the routed-database script will add with fewer cells than a
resynthesis.

Bench change
------------

The patched bench runs the revised rule unless ``+credit_rule=base`` is
given, so the twelve sign-off runs of the ECO revision test it with the same
plusargs as the base. The bench cannot know which events the block took
first, so in random traffic it bounds HELD_COUNT. The lower bound is the holds
that the directed cases make certain. The upper bound adds every DATA request
that met an outstanding acknowledgment while it waited. The directed cases
check exact counts:

- in the pacing cases (``+test=credits``), HELD is read before and after each
  exchange, and it must rise by 1 at pacing 1 with an acknowledgment and by 0
  otherwise. At pacing 1 the CMDRESP takes the last credit, a new credit holds
  the request again without a count, and the ACK sends it. In the case of
  pacing 0 with an acknowledgment, the ACK now crosses before the credit, so
  the case no longer depends on the order inside the block,
- with all 512 exchanges open at pacing 1 (``+test=exchanges``), each gets an
  ACKREQ and then a DATA request. None may be sent, and HELD_COUNT must read
  255,
- after every core reset and after test mode, HELD must read 0.

The base bench waited after the CMDRESP for the held DATA command as well,
and timed out on the correct RTL. The patched bench waits for the CMDRESP
alone.

Applying the patch
------------------

::

    make eco-rtl      # patched copy in build/twite_cce_eco/src, with its design.json
    make eco-bench    # sign-off's lock, design and bench checks of signoff/twite_cce_eco.toml
    make eco-trace    # port trace of the patched reference against the patched revision, then the model

``ECO_BUILD`` names another build folder (``-D build=`` is passed on). The copy
is staged by the content of ``rtl/``, ``tb/``, the patches and the rules, so
an unchanged base is not patched again. Each patch is applied with
``patch -p1 --fuzz=0``, and a hunk that fails or would need fuzz fails the
rule. After a change to the base, the patch is made again. We apply it to a
copy of the new base, mend the rejected hunks by hand and take the diff
against the new base with three lines of context.

The mutants and coverage of the revision run with the same configuration::

    signoff run signoff/twite_cce_eco.toml --only mutants -j 4
    signoff run signoff/twite_cce_eco.toml --only coverage -j 4

Results
-------

All were run on the patched copy of commit 6530afc (base RTL and bench of
ae2631c) with the build folder ``build/eco-rtl``.

==============================  ===========================================
check                           result
==============================  ===========================================
lock, design, bench             pass, 12 of 12 runs, ``event_rate_pct`` 100,
                                ``header_to_dma_cycles`` 5, 73,776 cycles
coverage                        lines 99.6% (793 of 796), branches 97.6%
                                (363 of 372), nothing missed in the new logic
mutants, all                    26 of 30 caught (bar 26)
mutants, control                19 of 20 caught (bar 14)
port trace, patched pair        ``TRACE PASS: 73796 cycles identical at every port``
model, revised rule             ``MODEL PASS``, 73,796 cycles, 6,467 DMA commands
HELD after the seed-1 workload  31
==============================  ===========================================

Four mutants in the new logic were drawn, and all were caught: bit 4 of
``held_count`` inverted, ``allowed`` inverted in the held term, ``held``
inverted in ``may_send`` and ``held_pulse`` stuck at 0. The five survivors
are in base logic, and the base bench leaves the same five on the base RTL
of ae2631c (the round-robin choice and pointer of the chain sequencer, the
write-wait count of the descriptor port, and ``~pend`` in
``pend_set_next``).

The base fails the revised cases. The base RTL and bench with
``+credit_rule=revised`` fail only ``test=credits``::

    exchange 223 sent a DMA command although the credit rule holds the DATA request
    exchange 230 sent a DMA command although the revised rule keeps the last credit for a command response
    exchange 231 sent a DMA command although the revised rule holds DATA at pacing 1
    after the credit tests: HELD 00000000

The base RTL under the patched bench fails ``test=credits`` (exchanges 223,
230 and 231, ``HELD went from 0 to 0``) and ``test=exchanges``
(``with 512 requests held: HELD 0, expected 255 to 255``). The model with the
revised rule fails the base RTL's workload trace at cycle 47617, where
exchange 481 sent a DATA IU at pacing 1 with an acknowledgment outstanding.

Not run here
------------

Synthesis of the whole revision, the layout ECO, equivalence with the patched
RTL, the frozen check, timing and the decks belong to the integrated sign-off
of the ECO revision (``make eco-signoff``), whose results the Twite-CCE README,
section Targets and results, gives. The model fails the traces of ``test=chain`` and
``test=reset_sweep`` on the base and on the revision alike, so it is run on
the workload trace only.
