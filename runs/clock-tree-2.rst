SRAM clock advance on the extracted layout
==========================================

The tree stage sets each macro's clock advance on global-route estimates,
which differ from the routed and extracted wires by up to 0.2 ns on the long
tap wires (runs/clock-tree-1.rst). In release 1.0 that left ``u_ram_desc2``
at 0.708 ns against the band of 0.71 to 0.89 ns. We added a stage,
``macro_trim``, between detailed routing and the fix stage. It extracts the
routed layout, measures each macro's advance over its own flops at the slow
corner with the same script as the target check (``flow/macro_advance.tcl``,
now shared by both), and trims each macro outside a guard band of 0.73 to
0.87 ns.

Cause and fix
-------------

On the release 1.0 route we first let the stage resize the chain's cells
only. It found no size that helped ``u_ram_desc2``, whose chain is a tap
buffer and two of the tree stage's delay buffers (``sg13g2_buf_1``), and it
took ``u_ram_desc3`` from 0.727 to 0.730 ns with a buffer eight times as
large. A larger buffer at the end of a long tap wire loads that wire by as
much as it gains in drive. That trial also showed the stage failing as it
must when a macro stays outside the band::

    macro trim: u_chain_seq.u_ram_desc2.u_macro at 0.708 ns, outside 0.71 to 0.89 ns
    Error: macro_trim.tcl, 178 macro trim: 1 macros outside the band after the trim

The stage now also takes out one of the tree stage's delay buffers when a
macro is still early. The buffer's own delay on the extracted wires gives the
expected gain, and it is taken only when it brings the macro nearer the middle
of the band. A size change must gain at least 5 ps. Only the changed cells
may move in legalization, the wires of their nets are removed and routed
again incrementally, and the stage extracts and measures once more. It fails
when a macro ends outside 0.71 to 0.89 ns.

On the release 1.0 route the stage took out ``macro_clock48035`` ahead of
``u_ram_desc2`` (expected 0.817 ns, measured 0.795 ns after routing) and
changed nothing else. The detailed router reported no violation, and the
stage's slack was unchanged (setup +1.118 ns and hold +0.017 ns at the slow
corner, on its own extraction).

Before and after
----------------

The base revision, from the stage's report in the release 1.1 runs, which
repeats the release 1.0 layout up to detailed routing, in ns. The target check
on the finished layout read the same figures to the picosecond:

.. list-table::
   :header-rows: 1

   * - macro
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - ``u_ram_desc0``
     - 0.837
     - 0.837
     - 0.367
     - 0.367
   * - ``u_ram_desc1``
     - 0.779
     - 0.779
     - 0.349
     - 0.349
   * - ``u_ram_desc2``
     - 0.708
     - 0.795
     - 0.300
     - 0.338
   * - ``u_ram_desc3``
     - 0.727
     - 0.727
     - 0.304
     - 0.304
   * - ``u_ram_ctx0``
     - 0.820
     - 0.820
     - 0.386
     - 0.386
   * - ``u_ram_ctx1``
     - 0.801
     - 0.801
     - 0.346
     - 0.346
   * - ``u_ram_ctx2``
     - 0.719
     - 0.719
     - 0.301
     - 0.301
   * - ``u_ram_ctx3``
     - 0.752
     - 0.752
     - 0.334
     - 0.334
   * - ``u_ram_ctx4``
     - 0.828
     - 0.828
     - 0.344
     - 0.344
   * - ``u_ram_ctx5``
     - 0.832
     - 0.832
     - 0.339
     - 0.339
   * - ``u_ram_status``
     - 0.791
     - 0.791
     - 0.367
     - 0.367

The ECO revision, from the target check on the finished layouts of release
1.0 (E4, before) and release 1.1 (E6, after), in ns:

.. list-table::
   :header-rows: 1

   * - macro
     - slow, 1.0
     - slow, 1.1
     - fast, 1.0
     - fast, 1.1
   * - ``u_ram_desc0``
     - 0.840
     - 0.839
     - 0.368
     - 0.368
   * - ``u_ram_desc1``
     - 0.780
     - 0.780
     - 0.350
     - 0.350
   * - ``u_ram_desc2``
     - 0.708
     - 0.795
     - 0.301
     - 0.338
   * - ``u_ram_desc3``
     - 0.727
     - 0.726
     - 0.304
     - 0.304
   * - ``u_ram_ctx0``
     - 0.821
     - 0.821
     - 0.386
     - 0.387
   * - ``u_ram_ctx1``
     - 0.801
     - 0.801
     - 0.346
     - 0.346
   * - ``u_ram_ctx2``
     - 0.719
     - 0.719
     - 0.301
     - 0.301
   * - ``u_ram_ctx3``
     - 0.753
     - 0.752
     - 0.334
     - 0.334
   * - ``u_ram_ctx4``
     - 0.828
     - 0.828
     - 0.344
     - 0.344
   * - ``u_ram_ctx5``
     - 0.833
     - 0.832
     - 0.339
     - 0.339
   * - ``u_ram_status``
     - 0.794
     - 0.792
     - 0.369
     - 0.368

The clk_core flops read 1.574 / 1.658 / 1.751 ns (earliest, mean, latest)
with 0.177 ns of skew at the slow corner before and after the trim. In
release 1.0 the advance moved by less than 1 ps from detailed routing
through the fix and finish stages, so the guard band covers the stage's own
rerouting. The ECO revision starts from the base's fixed database and keeps
its tree, so its macros start from the trimmed figures.

Open and unchecked
------------------

- ``u_ram_ctx2`` (0.719 ns) and ``u_ram_desc3`` (0.727 ns) stay inside the
  band but outside the guard band. The chain of ``u_ram_ctx2`` is one
  ``sg13g2_buf_16`` tap on a tree net, which no size makes earlier, and no
  change in the chain of ``u_ram_desc3`` gains 5 ps or brings it nearer the
  middle. Bringing either nearer would take an earlier tap net, which is a
  new route and not a trim.
- The gain of a removed buffer is an estimate from its own delay. It read
  22 ps high on ``u_ram_desc2``.
- The stage makes one round of changes. A second round would need the
  router's patches kept across an extraction, which the flow does not do.
