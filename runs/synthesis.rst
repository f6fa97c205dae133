Synthesis trials and the prefetch depth
=======================================

The first synthesis of the full RTL ran as soon as the top elaborated. It
used the project's synthesis script at the slow corner (1.08 V, 125 C) with
the three SRAM views, the kit's LEF for the wires, the functional
constraints, registers kept by name and polarity, and eight threads. Every
depth below was built from one copy of ``rtl/`` (the tree at commit 596188f
with the edits then open in the context pipeline and chain sequencer), so the
counts differ only by ``PREFETCH_DEPTH``. Cells include the eleven macros,
the 135 clock gates (at depth 16) and every buffer that synthesis placed.
Area is that of the standard cells alone, before the scan swap.

Depth sweep
-----------

=====  ==========  =========  ===========  =============  =========
depth  cells       registers  area (um2)   placed cells   est. slack
=====  ==========  =========  ===========  =============  =========
8      21,380      6,845      469,705      29,522         +0.15 ns
10     22,710      7,433      507,332                     +0.11 ns
12     24,044      8,009      541,376      33,188         +0.12 ns
14     24,832      8,584      573,070                     +0.10 ns
16     25,915      9,164      606,258      36,196         +0.11 ns
20     28,192      10,328     674,521                     +0.11 ns
24     30,808      11,481     747,715                     +0.08 ns
32     35,123      13,789     884,157                     +0.11 ns
=====  ==========  =========  ===========  =============  =========

The slack is synthesis's own estimate of the layout (note FLOW-040). The
placed cells are counted in the DEF after detailed placement, from the layout
stages as they stood at commit 9692522, with no clock tree and no hold
repair yet. Each step of four entries moves the block by about 2,200 cells
and 1,160 registers, which is 73 bits an entry in each of the four port
queues.

Placement added 38% at every depth measured. At depth 8 it added 7,088
buffers during timing-driven global placement for the fanout limit of 8,
slew and load (the reset and ``scan_en`` nets reach every flop), 2,475 tie
cells for the reset pins of flops that have no reset in the RTL, and about
950 buffers in the repair after detailed placement. The growth is larger
than the 20 to 30% that the sizing assumed::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 49475.061 um^2 (+10.37%)
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 2475, moved 0, removed 606 buffers behind them.
    [INFO RSZ-0038] Inserted 946 buffers in 887 nets.

The clock tree will add about one buffer for every eight sinks (some 900 at
depth 8 and 1,200 at depth 16), and hold repair at the macro inputs up to
about 600 more.

Count by unit
-------------

The count by unit keeps the top's units apart (``make units``), which costs
about 0.3% against the flat netlist. These are from the RTL at commit
24bab6c, at depth 16 (the RTL's default) and at depth 8.

================  ========  ===========  ========  ===========
unit              cells 16  area 16      cells 8   area 8
================  ========  ===========  ========  ===========
cce_chain_seq     18,111    431,790      13,891    297,635
cce_ctx_pipe      6,653     149,949      6,591     148,988
cce_reg_core      415       8,626        416       8,621
cce_axi_regs      316       6,720        316       6,729
cce_status        284       5,733        285       5,735
cce_ingress       187       4,466        187       4,428
cce_pacing        72        1,819        72        1,812
twite_cce         160       1,216        159       1,212
total             26,198    610,319      21,917    475,159
================  ========  ===========  ========  ===========

Cells include each unit's macros and areas leave them out. The chain
sequencer holds 69% of the cells at depth 16.

Choice
------

With the measured growth, depth 8 lands nearest the planned 30,000 placed
cells: 29,522 after detailed placement, and about 31,000 once the tree and
hold repair are in. Depth 12 comes to about 34,500 and depth 16 to about
38,000. Under the 20 to 30% growth that the sizing assumed, depth 12 would
have been nearest (28,900 to 31,300). The depth is the RTL's default, which
the testbench and sign-off read, so a change of depth is made in the top
module and not by the build. The top took depth 8 as its default at commit
33e2f2c, and the build then gave 21,322 cells, of which 6,880 are
registers, with 0.11 ns to spare by the estimate.

Open points
-----------

- Most of the growth is buffering for the fanout limit, so the choice rests
  on placement settings that are still moving. It is measured again once the
  tree and the hold repair run.
- Synthesis warns that two reads can pass the end of their vectors (SV-276,
  ``cce_ctx_pipe.sv`` line 153 and ``cce_chain_seq.sv`` line 443). A
  simulation gives x there and the netlist any value.
- The trial at depths 10, 14, 20, 24 and 32 was not placed.
