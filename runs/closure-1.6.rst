Closure of the 2:1 derivative
=============================

Release 1.6 adds ``twite_cce_2x1``, the metal revision's function at 120 MHz
in an outline of about 2:1 (Twite-CCE specification, section 2:1 derivative).
Every run below went from the derivative's own synthesis on four threads in a
build folder of its own, in the same die of 3,020.16 x 1,409.94 um (core
3,000.0 x 1,387.26 um). Synthesis of the patched RTL gives 21,309 cells with
6,977 registers by its own count, as for the metal revision's reference, and
meets 8.333 ns by its estimate with 0.06 ns to spare.

The two floorplans
------------------

The three-row plan of the architecture (D1) and the two-row alternative (D2)
were built from the same netlist, settings and die, and judged at detailed
placement and after the global route stage's repair. Figures are the flow's,
at the slow corner in the functional mode, on the global routes.

.. list-table:: Three-row and two-row plans
   :header-rows: 1

   * - run
     - setup, placed (ideal clocks)
     - overflow, placed
     - setup after the tree, global route
     - hold slow / fast
     - overflow, global route
   * - D1, three rows
     - -1.181
     - 1,832
     - -1.994
     - -0.378 / -0.665
     - 1,993 (Metal2 1,526)
   * - D1b, D1 with a 100 um passage west of the middle row
     - +0.599
     - 1,193
     - +0.072
     - +0.002 / -0.528
     - 1,113
   * - D2, two rows
     - +0.601
     - 18
     - +0.774
     - +0.150 / +0.079
     - 16

D1's worst placed paths run from the context loop's ``hit1_q`` into the DMA
request queue, which P3 writes in band A and the chain sequencer reads in
band B::

    -0.991  u_ctx_pipe.hit1_q -> u_ctx_pipe.dma_req0_data[19]   (load_slew47034 drives 0.726 pF, slew 4.6 ns)
    -0.879  u_ctx_pipe.hit1_q -> u_ctx_pipe.dma_req0_data[18]
    -0.674  u_ctx_pipe.hit1_q -> u_ctx_pipe.dma_req0_data[15]

The driver and the flop stand 215 um apart, yet the net's global route
carries 0.726 pF. The congestion report shows why: D1's 641 overflowing gcell
edges lie along the middle row, at y = 400 to 800 um, from the west edge
(x = 0 to 30 um, 134% of what detailed routing can fill) to the row's east
end. A macro row blocks Metal1 to Metal4 and Metal5 runs east to west, so no
wire crosses the middle row. Band A (the context pipeline) and band B (the
chain sequencer, the register slave, the status unit and the west pins) are
joined only past the row's two ends. The router takes the 10 um margin at
the west end and the corner at the east end, and long detours follow. D1b
opened a passage of 100 um at the west end. It moved the worst setup to
+0.07 ns, but 1,113 tracks were still over along the row's edges at
x = 750 to 1,500 um, and fast hold was -0.53 ns. The three-row plan's cut
cannot be routed round at this height.

D2 has one band of 908 um between the two context rows, and the descriptor
and status macros in a column at the east end. Its worst paths after the
tree are the descriptor banks' addresses, which cross the passage from the
chain sequencer (+0.599 ns into ``u_ram_desc0`` ``A_ADDR[6]``), and the
context loop keeps +0.62 ns. The two-row plan was taken. Pictures of both at
detailed placement are in this folder (``closure-1.6/d1_three_row_placed.png``
and ``closure-1.6/d2_two_row_placed.png``).

D2 to D5: the passage and the hold margins
------------------------------------------

D2 was run to the end: +0.694 ns of setup, +0.165/+0.104 ns of hold at
slow/fast, a clean route. Two things were short.

- Its 16 tracks over, on 12 gcell edges, all lay at x = 2,124 to 2,232 um,
  y = 662 to 741 um, on Metal2 and Metal4. This is the passage between the
  two mouths, where the header bus comes down, the DMA buses go down and the
  column's bands E1 and E2 open west. Cells had filled it. D3 kept 80 um west
  of each band's mouth free and ended 18 tracks over, so the mouths were not
  the cause. D4 kept the whole passage free of cells in global placement
  (2,086.6 to 2,205.6 um between the two rows' halos) and ended with no
  track over, at +1.022 ns.
- Hold at slow ended at +0.165 ns on ``u_ram_ctx0`` ``B_DIN[18]`` and at fast
  at +0.104 ns, under the targets of 0.19 and 0.11 ns. The fix stage had met
  its margins on its own estimate (+0.037 ns over the margin in every scene),
  and the context banks' B_DIN nets lost up to 0.05 ns on the extracted
  wires. The derivative's margins were raised to 0.25 and 0.13 ns.

D5 had the passage kept free, the raised hold margins and spares on a 200 um
line pitch (504 in 21 islands). It ended at +1.213 ns after the tree with
3 tracks over and finished at +1.117 ns, +0.294/+0.122 ns, with no router
violation. Sign-off then failed its DRC on 60 faults of rule M1.e, all at
y = 674.29 um under descriptor bank 1::

    fail rule/M1.e: 60 of 'Min. space of Metal1 lines if, at least one line is wider than 0.15 um
        and the parallel run is more than 1.0 um is 0.22 um' at (2232.72, 674.29) ...

Bank 1 stood in R0 with its pin edge at y = 674.395 um, 0.295 um above a
Metal1 track. The router's 0.16 um wire on that track kept Metal1's 0.18 um
from the macro's edge shapes, but M1.e asks 0.22 um beside a line wider than
0.15 um, and the router's checker does not read that rule (sign-off's note:
"the router's checker skips some LEF58_ENCLOSURE rules"). The other macros'
pin edges stand 0.18, 0.31 or 0.405 um from their tracks, where the router
either leaves the track or keeps 0.23 um. The floorplan now moves a macro
whose pin edge would stand 0.26 to 0.30 um from the next track beyond it
(D6), and bank 1 rose by 0.025 um.

D6 passed sign-off, DRC included (29 passed), but its global route ended
7 tracks over, above the bound of 6: 4 of them on Metal3 at x = 2,225 to
2,239 um, just inside the mouths of bands E1 and E2, where cells had packed
the first rows behind each mouth and the bands' buses turn west. D7 kept the
first 40 um of each band behind its mouth free as well, and ended 2 tracks
over. D8 is D7's settings committed and rebuilt in the derivative's own
folder, byte for byte D7 (DEF ``e2ed1abc``, GDS ``a5176956``).

.. list-table:: D2 to D8 (flow's figures; sign-off's where marked)
   :header-rows: 1

   * - run
     - overflow
     - setup at global route
     - setup, finished
     - hold slow / fast, finished
     - area (mm2)
   * - D2
     - 16 on 12 edges
     - +0.774
     - +0.694
     - +0.165 / +0.104
     - 2.264
   * - D3, D2 with 80 um free west of each column band
     - 18
     - +1.106
     - not run
     - not run
     - 2.258 (global route)
   * - D4, D2 with the passage free
     - 0
     - +1.022
     - not run
     - not run
     - 2.255 (global route)
   * - D5, D4 with the hold margins and the spare pitch
     - 3 on 3 edges
     - +1.213
     - +1.117 (sign-off +1.119)
     - +0.294 / +0.122
     - 2.272
   * - D6, D5 with bank 1 off the track window
     - 7 on 5 edges
     - +0.791 (finished)
     - +0.791
     - +0.258 / +0.126
     - 2.270
   * - D7 and D8, D6 with the band mouths free
     - 2 on 2 edges
     - +1.039
     - +1.180 (sign-off +1.181)
     - +0.291 / +0.116 (sign-off)
     - 2.270

Sign-off on D8
--------------

``signoff run signoff/twite_cce_2x1.toml`` on D7's build, which D8 repeats
byte for byte, passed every check::

    SIGNOFF PASS twite_cce_2x1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup +1.181 ns (func), +7.416 ns (scan_shift); hold +0.291 ns slow, +0.116 ns fast, +0.130 ns shift fast
    power 21.42 mW; IR drop 0.118% (1.41 mV); port skew 0.090 ns; clk_core skew 0.181 ns; 31,428 placed cells
    die 3,020.16 x 1,409.94 um, 4,258,244 um2

``make derivative-checks`` then passed 5 of 5: the scan shift through every
chain, the four-state and launch-flop checks, the layout targets (22 of 22,
with the overflow at 2 tracks and each planted fault caught) and the
correlation with sign-off (30 of 30 endpoints within 20 ps). The target
check with the derivative's aspect range was run once on the 4:1 base's
finished layout and failed as it should::

    core aspect ratio                  -     4.44:1 (4300 x 968 um)       1.8 to 2.2           FAIL

Against the metal revision
--------------------------

Worst setup slack at slow in the functional mode by path class, sign-off's,
on the metal revision of release 1.5 (run M9) and on D8.

.. list-table::
   :header-rows: 1

   * - path class
     - metal revision
     - derivative
     - change
     - derivative's worst endpoint
   * - context DOUT capture
     - +1.332
     - +1.254
     - -0.077
     - bank 1's ``capture_word[1]``
   * - context loop result register
     - +1.181
     - +1.181
     - 0.000
     - ``result[49]``
   * - DMA request queue
     - +1.491
     - +1.482
     - -0.009
     - ``dma_req1_data[36]``
   * - context macro inputs
     - +1.108
     - +1.622
     - +0.514
     - ``u_ram_ctx3`` ``A_MEN``
   * - descriptor macro inputs
     - +1.030
     - +1.468
     - +0.438
     - ``u_ram_desc3`` ``A_ADDR[6]``
   * - chain sequencer events and DMA command
     - +1.102
     - +1.254
     - +0.153
     - ``chain_evt_data[44]``
   * - header and credit skids
     - +1.099
     - +1.190
     - +0.091
     - ``head_data[3]``
   * - clock gates
     - +1.229
     - +1.203
     - -0.026
     - ``u_post_gate``
   * - register slave and core registers
     - +2.307
     - +1.679
     - -0.628
     - ``u_reg_core.rsp_toggle``
   * - whole block
     - +1.030
     - +1.181
     - +0.151
     - ``result[49]``

The metal revision's worst path, descriptor bank 3's ``A_MEN`` at the east
end of the 4.3 mm strip, gains 0.44 ns in the column. Three classes lose.
Bank 1's DOUT capture (``u_ram_ctx1`` to ``capture_word[1]``) loses
0.08 ns; sign-off's report holds only the worst paths, and this one was not
read further. The path from the core's response toggle to the register
slave's state loses 0.63 ns: the register slave's flops sit at x = 504 um on
average, near the west pins, and the core's register block at x = 1,437 um,
by the loop, 0.93 mm apart. It keeps +1.68 ns.
A clock gate of the context pipeline loses 0.03 ns. None of these limits the
block.

Clock tree and hold cells
-------------------------

Before the tree's buffers were chosen, the hold repair's cells were read by
the path that each serves (``make derivative-hold-paths``, on D8; the same
reading of release 1.5's base and grade is in the design review). D8 has
1,423 hold cells on 1,388 distinct paths at fast::

    cells on paths with positive skew 1207 of 1423: mean 56 ps, median 44 ps, most 150 ps
      on the 1050 of these from a register, the mean arrivals 6 ps apart and the derates after the clock paths part 45 ps
    cause, against the aim without the hold cells on the path
      tree skew alone                  48
      skew with derates               163
      skew and short data path          8
      short data path, no skew        178
      not needed now                 1026

The trees' mean arrivals at the two ends of a register path differ by 6 ps
on average. The skew that hold sees is the 5% derate on the clock branches
after they part, which a balanced tree keeps, and 177 of the 178 short data
paths are flop to SRAM input paths, where the macro's hold time outweighs
its early clock. So the derivative keeps the base's tree from
``sg13g2_buf_2``; the grade's tree from drive 4 added cells behind later
branch points. Most cells, 1,026, are not needed at the fix stage's stated
aim of 0.13 ns: endpoints were padded to about 0.16 ns over the aim. The
repair's hold uncertainty in the fix stage looks to be added to the
constraints' own 0.05 ns rather than to stand in for it. That was read from
the slacks before the fix stage and not confirmed inside the tool; it costs
area and 0.1 mW, and no configuration was changed for it.

What limited, and what went unchecked
-------------------------------------

- The three-row plan of the architecture does not route at this height; the
  record above is its only layout.
- ``clk_core`` skew is 0.181 ns at slow against the aim of 0.15 ns; on the
  200 worst flop paths it costs up to 0.13 ns, with over a nanosecond of
  setup left, and the hold cells' reading below shows that balancing the
  tree's mean arrivals would free few of them.
- The DRC fault of D5 was found only by sign-off. The router's own check and
  the flow's DRC report were clean, so the floorplan's track rule is the
  only guard, and it covers the macros' pin edges alone.
- D3, D4 and D7 were judged at global route and not routed in detail; D7
  was, as D8.
- No dynamic drop analysis exists here, and the kit's extra DRC rules were
  not run on the derivative's development layouts.
