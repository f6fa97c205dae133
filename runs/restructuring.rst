Restructuring of the context pipeline
=====================================

The context pipeline has one loop that cannot be pipelined away. The result
register feeds the next event on the same exchange, which passes the pacing
and residual arithmetic, the send decision and the write-data select back into
the result register within one cycle. The plain revision of the unit is kept
in ``rtl/reference/cce_ctx_pipe.sv``. Every later revision of
``rtl/cce_ctx_pipe.sv`` has the same module name and ports and must give the
same port trace, cycle for cycle, on the sustained workload. The design file
list takes either file, so the trace comparison builds both from one list.

Reference
---------

The reference resolves all five bypass distances at P3. The P2 register holds
the captured macro word, and P3 compares the event's exchange with the result
register, the staging register and three write-history registers, most recent
first, before it starts the update. The compare chain, a six-way select of 192
bits and the update therefore all sit in the loop.

Revision 1
----------

Changes:

- Only the k = 1 value is selected inside the loop, by a 2:1 mux on the result
  register. Its select is compared at P2, one cycle ahead, and held in a flop.
- The k = 2 to 5 values (result register, a staging copy at the cluster and two
  write-history registers) are merged at P2 by an AND-OR select. Its one-hot
  selects are compared and prioritized at P1 against the registers that will
  hold each older write a cycle later, and held in flops.
- The staging copy is a second register beside the update cluster, loaded with
  the staging flops beside the macros, so the merge never reaches across the
  macro strip. The third history register of the reference is not needed.
- Queue space reaches the send decision as one flop (``queues_free``), computed
  from the next free counts in the previous cycle, instead of two compares on
  the counts.
- The pacing test no longer follows the saturating credit add. It is formed in
  parallel from the loaded pacing count, the credit count and the open value.
- The in-flight limit is tested from the loaded count and the completion and
  open flags, without the decrement and the add of the command count.
- The fit test of the DATA request is computed against both the current and
  the next CCW, and the chain move only selects between the two results.
- The event decode that does not depend on the context (evaluation, non-zero
  credit and open pacing) is registered at P2.

These changes keep the send decision a short AND of flop-near terms, so the
revised credit rule can add its AND-OR level later.

Results
-------

Synthesis stops working on a path once its own estimate of the layout meets
the clock, so at 8.333 ns both revisions end a few tens of picoseconds inside
that estimate and about 0.7 ns to 0.9 ns short in the timing report after
mapping. That figure moved by up to 0.7 ns between runs of one revision when
other units changed, and it does not separate the revisions. We therefore
also synthesized the unit alone against a 6.5 ns clock, which makes synthesis
work the loop as hard as it can. The loop delay below is that period less the
worst slack to the result register, with 250 ps of uncertainty and the 5% late
derate. The port-A address and the DOUT capture miss that clock by design and
are left out.

=========  =============  =====================  ==============  ================
revision   trace compare  cells (unit, 8.333 ns)  loop delay      loop starts at
=========  =============  =====================  ==============  ================
reference  (reference)    6,428                  8.57 ns         staging_xid
1          passed         6,116                  6.99 ns         p2_context
=========  =============  =====================  ==============  ================

The trace comparison of revision 1 against the reference ran on the seed-1
workload with the tree at commit 446bb63 and reported::

    TRACE PASS: 62960 cycles identical at every port

The workload run itself ends in BENCH FAIL in both builds alike, on its event
rate check (84%), which counts link handshakes rather than pipeline grants.

Revision 1 takes about 1.6 ns out of the loop. In the reference the worst
path starts at the exchange compare against the staging register, and in
revision 1 at the P2 register, through the state decode, the fit compare and
the residual update. On these figures revision 1 leaves about 1.3 ns in the
loop at 8.333 ns before wires, which covers the 0.8 ns that the revised credit
rule needs only if placement adds less than 0.5 ns. The margin through the
send decision itself has to be measured on placed timing, and it is not yet.

ECO revision
------------

The ECO patch puts the revised credit rule into both revisions, so the pair
is compared again with the rule in force. The restructured revision forms the
test for a pacing count of exactly 1 from the loaded count, the credit count
and the open value, beside its non-zero test, and the reference tests the
updated count. The patched bench runs the revised rule, and the seed-1
workload held 31 requests. On the patched copy of commit 6530afc (the base of
ae2631c), ``make eco-trace`` reported::

    revision: FIGURE event_rate_pct 100; FIGURE header_to_dma_cycles 5; FIGURE cycles 73776; BENCH PASS
    reference: FIGURE event_rate_pct 100; FIGURE header_to_dma_cycles 5; FIGURE cycles 73776; BENCH PASS
    TRACE PASS: 73796 cycles identical at every port
    MODEL PASS build/twite_cce_eco/trace/trace_revision/trace.txt: 73796 cycles, 8847 headers, 7327 credits, 6467 completions, 6467 DMA commands, 390 status entries, 3610 writes, 530 reads

The loop delay of the patched revision has not been measured.
