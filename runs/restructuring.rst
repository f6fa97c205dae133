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

The figures below come from synthesis of the whole block with the units kept
apart, once with each revision of the pipeline in the file list. Slack is the
worst setup slack inside the unit in the timing report written right after
synthesis, before layout. Both revisions end on the result register.

=========  =============  =====  ===========================  ============
revision   trace compare  cells  worst slack after synthesis  send margin
=========  =============  =====  ===========================  ============
reference  (reference)    7,144  -0.80 ns                     not measured
1          not yet run    6,617  -0.77 ns                     not measured
=========  =============  =====  ===========================  ============

Synthesis judged the clock met in both runs by its own estimate of the layout
(0.05 ns and 0.07 ns to spare), and its report after mapping still shows the
loop about 0.8 ns short. The slack of either figure moved by up to 0.7 ns
between runs of one revision when other units changed, so the table does not
yet separate the two revisions. The 0.8 ns margin that the revised credit rule
needs through the send decision is not shown by revision 1. It has to be
measured on placed timing, and a further revision is expected.
