Closure of the 133 MHz grade
============================

Release 1.5 adds ``twite_cce_133``, the metal revision's function at 7.5 ns
in the 120 MHz outline (Twite-CCE specification, section 133 MHz grade). The
grade closed in two development layouts, G1 and G2, with one pair of trials
between them. Every run went from synthesis to GDS on four threads. The
120 MHz revisions were rebuilt beside them from the same checkout, and their
DEF and GDS came out byte for byte those of release 1.4 (runs/release-1.5.rst).

Synthesis at 7.5 ns
-------------------

The grade's RTL is the base RTL with the ECO and metal patches. Synthesis at
7.5 ns gives 21,447 cells with 6,977 registers by its own count, against
21,309 for the same RTL at 8.333 ns and 21,327 for the base (sign-off counts
21,436, 21,298 and 21,316). Its own estimate met 7.5 ns with
0.10 ns to spare, with the latest path from the prefetch request queue's read
pointer to ``u_ram_desc1``'s ``A_REN``.

G1: the base's flow at 7.5 ns
-----------------------------

G1 ran the base's stages with the grade's constraints and only the settings
that the period needs: the fix stage's setup aim at 0.15 ns in place of the
base's 0.8 ns, which holds the ECO's reserve. The whole flow took 14.7
minutes. On the flow's extraction it ended at +0.338 ns of setup and
+0.215/+0.102 ns of hold at slow/fast, and sign-off gave +0.360 ns and
+0.216/+0.102 ns with every check passing but the record, since
``runs/signoff.csv`` had no row for the grade yet. The worst paths were
sound::

    +0.338  u_reg_core.desc_index[0] -> u_ram_desc0 A_MEN (register write, macro clocked 0.82 ns early)
    +0.346  dma_cmd_ready -> u_chain_seq.out_data[55]
    +0.376  u_chain_seq.gen_port[0].u_queue.count[3] -> chain_evt_data[55]
    +0.426  u_ram_ctx4 DOUT -> gen_slice[4].capture_word[3]

Two of the review's open items read worse at the shorter period.

- The global route ended 6 tracks over on 5 gcell edges, at the bound. The
  edges lay at x = 1,980 to 2,030 um and y = 216 to 316 um, under the
  TopMetal1 straps at x = 1,985 and 2,035 um just west of the south mouth.
  The straps' via stacks down to the Metal1 rails take Metal3 tracks in every
  row there, and bank 1's capture rows and the DMA buses turning into the
  channel need the same tracks.
- ``clk_core`` skew was 0.246 ns at slow (2.162 to 2.408 ns, mean 2.247 ns).
  The latest flops were bank 1's 64 capture words, behind two
  ``sg13g2_buf_2`` levels under their clock gate, 0.16 ns after the mean.
  ``make grade-skew`` showed 151 of the 200 worst flop-to-flop paths losing
  to skew, up to 0.145 ns, most of them the context loop's result register,
  whose launch flops arrive 0.05 ns late.

G1's floorplan is the base's, macros, pins, grid and keep-outs alike. The
grade's picture (``make grade-picture``, ``doc/layout_133.png``) is of G2,
whose floorplan differs only by the keep-out below.

T2a and T2b: the tree and the mouth
-----------------------------------

Both trials took the tree from ``sg13g2_buf_4`` up, in the grade's own tool
options. T2b also kept 100 x 100 um west of the south mouth's keep-out free
in global placement, over the east end of bank 1. They were judged at global
route and then run to the end.

.. list-table:: G1 and the trials (flow's figures; skew on the target check's arrivals)
   :header-rows: 1

   * - run
     - overflow
     - setup at global route
     - setup, finished
     - hold slow / fast
     - ``clk_core`` skew, mean
     - hold cells
   * - G1
     - 6 on 5 edges
     - +0.551
     - +0.338
     - +0.215 / +0.102
     - 0.246, 2.247
     - 821
   * - T2a, tree from drive 4
     - 4 on 4 edges
     - +0.332
     - +0.289
     - +0.244 / +0.096
     - 0.186, 1.936
     - 1,068
   * - T2b, tree and keep-out
     - 1 on 1 edge
     - +0.589
     - +0.442
     - +0.211 / +0.107
     - 0.173, 2.296
     - 1,064

T2a missed the fast hold aim and kept the overflow. T2b cleared the corner:
its one edge over lies at x = 2,808 um, east of the channel. Its tree came out
with 13 levels against 12, so the mean insertion delay rose to 2.296 ns
while the spread fell. The hold repair added about 240 cells, most on flop
data pins (495 against 254), for the sharper leaves. T2b was taken, and its
settings were committed (845036b).

G2: the grade as committed
--------------------------

G2 is the committed grade, rebuilt from synthesis. Its DEF is byte for byte
T2b's. Sign-off passed every check, 29 of them, and wrote the grade's row of
``runs/signoff.csv``::

    SIGNOFF PASS twite_cce_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=24.202 period_ns=7.5 setup_slack_ns=0.44364 hold_slack_ns=0.10659 ...

The project's correlation check then failed on 10 of the 20 worst setup
endpoints, all input-port paths, which the flow read 31 ps better than
sign-off::

    u_ingress.u_skid.head_data[3]$_DFF_P_/D    0.540862     0.510044    +30.8  MISS
    u_chain_seq.out_data[10]$_DFFE_PP0P_/D     0.626710     0.595251    +31.5  MISS

The port budgets count from a register whose clock arrival is nearest the
mean, which the constraints pick when they are read. The finish stage read
them before extraction, so the pick was made on unextracted wires. Read again
on the extracted wires, the same path gave +0.512 ns, 2 ps from sign-off's.
The finish stage now reads the constraints again before its final timing,
after the layout is written, so no database changes (e3da054).

The worst paths of G2 at sign-off, slow corner:

==========  ==============================================================
slack (ns)  endpoint
==========  ==============================================================
+0.444      ``u_ram_desc0`` ``A_ADDR[6]``, from the register block's write
+0.490      ``u_chain_seq.chain_evt_data[20]``
+0.510      ``u_ingress.u_skid.head_data[3]``, from ``hdr_data``
+0.595      ``u_chain_seq.out_data[10]``, from ``dma_cmd_ready``
+0.601      ``u_chain_seq.chain_evt_data[17]``
+0.620      ``u_ctx_pipe.gen_slice[4].capture_word[11]``, from ``u_ram_ctx4``
+0.626      ``u_ctx_pipe.result[49]``, the context loop
==========  ==============================================================

Fast hold ends at +0.107 ns on ``u_ram_ctx0``'s ``B_DIN[26]``, behind a delay
cell of the fix stage, whose aim there is 0.11 ns.

SRAM advance band
-----------------

``make grade-advance`` times each macro's inputs and DOUT captures on fresh
global routes of the placement after the global route stage's repair. On G2,
with 0.10 ns of setup kept on every macro path, the advance may lie between
0.33 ns (``u_ram_ctx4``'s DOUT) and 1.48 ns (``u_ram_desc0``'s inputs). The
B_DIN hold sets 0.71 ns, so the grade keeps the base's band of 0.71 to
0.89 ns. A first reading on the tree stage's database, on the placement's
wires, had a path into ``u_ram_desc0`` that the later repair mends, so the
reading moved to the global route stage. The finished macros lie at 0.771 to
0.883 ns.

Before and after
----------------

Against the metal revision at 120 MHz (release 1.4's M8, rebuilt byte for
byte), whose function the grade carries:

.. list-table::
   :header-rows: 1

   * - figure
     - metal revision, 8.333 ns
     - G1, 7.5 ns
     - G2, 7.5 ns
   * - setup at slow, sign-off
     - +1.030 ns
     - +0.360 ns
     - +0.444 ns
   * - hold at slow / fast, sign-off
     - +0.237 / +0.109 ns
     - +0.216 / +0.102 ns
     - +0.211 / +0.107 ns
   * - ``clk_core`` skew, mean insertion at slow
     - 0.234, 1.936 ns
     - 0.246, 2.247 ns
     - 0.173, 2.296 ns
   * - worst loss to skew, 200 worst flop paths
     - 0.045 ns (55 lose)
     - 0.145 ns (151 lose)
     - 0.054 ns (61 lose)
   * - global route overflow
     - 16 tracks (the base's route)
     - 6 tracks
     - 1 track
   * - synthesized cells, sign-off's count
     - 21,298
     - 21,436
     - 21,436
   * - placed standard cells
     - 31,461 (the ECO revision's)
     - 31,276
     - 31,722
   * - hold cells
     - 793
     - 821
     - 1,064
   * - power, sign-off's figure
     - 21.99 mW
     - 23.60 mW
     - 24.20 mW
   * - SRAMs, counted from the workload
     - 20.34 mW
     - 22.61 mW
     - 22.61 mW
   * - static IR drop
     - 0.108%
     - 0.105%
     - 0.148%

The grade gives up 0.59 ns of setup to the shorter period and the ECO
reserve it no longer keeps, and ends 0.34 ns over the target of +0.10 ns.

What limits
-----------

The grade's setup is held by the register block's write into descriptor bank
0 and by the chain sequencer's event build, both well clear of the bar. Fast
hold on the context macros' write data is the nearest figure to its bar
(+0.107 against 0.10 ns), as at 120 MHz.

Unchecked
---------

- No grade-only RTL change was made, so the grade's port trace and mutants
  are the metal revision's, run by sign-off's bench and mutant checks on the
  grade's own design file at 7.5 ns. The trace comparison of the metal
  revision (``make meco-trace``) is not repeated for the grade.
- The hold cells rose by 243 with the drive-4 tree, and their cause was read
  only as far as the kind of pin they end on.
- The kit's extra DRC rules were run on the release GDS only
  (runs/release-1.5.rst).
- Power was estimated at the typical corner on the bench's workload, with
  the SRAMs' figure from sign-off's timer and from the project's count.
