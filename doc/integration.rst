Twite-CCE integration notes
===========================

Twite-CCE is delivered as one hard block, ``twite_cce``, placed between the
FC-2 block to the north and the host DMA engine to the south. Both neighbors
keep their floorplans. The block's links face them directly, and AXI4-Lite,
clocks, resets and test come in from the west. The port formats and behavior
are given in Twite-CCE interface, and the design in Twite-CCE specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 26

   * - interface
     - ports
     - edge
     - place and layer
   * - header
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[63:0]``
     - north
     - mouth of the north channel, alternating Metal2 and Metal4
   * - credit
     - ``crd_valid``, ``crd_ready``, ``crd_data[23:0]``
     - north
     - mouth of the north channel, alternating Metal2 and Metal4
   * - DMA command
     - ``dma_cmd_valid``, ``dma_cmd_ready``, ``dma_cmd_data[127:0]``
     - south
     - mouth of the south channel, alternating Metal2 and Metal4
   * - DMA completion
     - ``dma_cpl_valid``, ``dma_cpl_ready``, ``dma_cpl_data[47:0]``
     - south
     - mouth of the south channel, alternating Metal2 and Metal4
   * - register
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - west
     - Metal3
   * - interrupt
     - ``irq``
     - west
     - Metal3
   * - clocks and resets
     - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - west
     - Metal3
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - Metal3

The north channel is 100 um wide and lies between the third and fourth context
macros, at the middle of the north edge. Its 92 pins alternate between Metal2
and Metal4, so each layer holds 46 pins. The south channel is 200 um wide and
lies below the north channel, between descriptor banks 1 and 2, with 180 pins.
The north and south pins stand 0.96 um apart, centred on their channels, so
they span 88 um and 173 um. The west pins stand 1.68 um apart on Metal3,
centred on the middle band, whose 517 um of rows hold about 300 pins at that pitch.
The FC-2 block and the DMA engine should place their own pins opposite these
mouths, because the links cannot cross the macro strips elsewhere below
Metal5.

Outputs are driven by ``sg13g2_buf_4`` and are timed into 10 fF on the north
and south links and 20 fF on the west ports. Inputs are timed from an
``sg13g2_buf_4`` driver. A larger load must be agreed before the block is
signed off.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - input and output delay
   * - ``hdr_``, ``crd_``
     - ``clk_core``
     - 3.3 ns
   * - ``dma_cmd_``, ``dma_cpl_``
     - ``clk_core``
     - 3.75 ns
   * - ``axi_``, ``irq``
     - ``clk_axi``
     - 7.5 ns
   * - ``scan_in``, ``scan_out`` in scan_shift
     - chain clock
     - 16 ns

The budgets are counted from the mean clock arrival at the block's port
registers. The neighbor's side of each link must fit in the rest of the
period, measured from the same clock edge at its own registers.

Clocks
------

``clk_core`` runs at 120 MHz (8.333 ns). ``clk_axi`` runs at 60 MHz
(16.666 ns) and must be divided from the same source as ``clk_core``. Its
rising edges must coincide with every other rising edge of ``clk_core`` at
our pins. We time the two clocks as one synchronous pair, so any offset
between them at our pins takes from the 250 ps setup and 50 ps hold
uncertainty of the paths between the domains. In scan shift both clocks run
at 25 MHz.

The insertion delay of each clock is the mean arrival at its registers in the
finished layout of run 52, the base with the STAT_POP mend (STAT_POP mend
record), read by the project's target check at the slow and
fast corners on the flow's extraction, which is sign-off's. Both trees are
built to within 0.16 ns of each other at the registers that cross between the
domains: 2.052 ns (``clk_core``) and 2.206 ns (``clk_axi``) there at the slow
corner, 0.908 ns and 0.922 ns at the fast corner. The ECO revision keeps both
trees and adds nine flops to existing ``clk_core`` leaves, and its figures
differ from the base's by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - fast (ns)
   * - ``clk_core``, earliest / mean / latest flop
     - 1.978 / 2.089 / 2.167
     - 0.883 / 0.923 / 0.954
   * - ``clk_axi``, earliest / mean / latest flop
     - 2.198 / 2.205 / 2.213
     - 0.908 / 0.920 / 0.929

The SRAM macros are clocked 0.732 to 0.852 ns ahead of their own capture and
staging flops at the slow corner, and 0.30 to 0.41 ns at the fast corner. The
tree is built for the flops alone, and each macro hangs on a chain of tap
buffers from an earlier tree net. A stage after detailed routing trims the
chains on the extracted layout and fails when a macro lies outside 0.71 to
0.89 ns.

Free fanout slots
~~~~~~~~~~~~~~~~~

Every ``clk_core`` leaf drives at most six of the eight loads that Liberty
allows, so that a later change can add flops without touching the tree. The
clock tree stage lists the leaves in the loop's guide and by the register read
mux with their free slots (``free_fanout_slots.rpt``). The loop's registers
are on gated clocks, so in the guide (around x = 1,950 to 2,400 um,
y = 330 to 650 um) three ungated ``clk_core`` leaves have two slots each. By
the register read mux (x = 180 to 570 um, y = 220 to 460 um) ten ungated
leaves have one or two. The ECO revision of release 1.0 took nine of the slots
by the read mux. From release 1.1 on, the placement described next takes the
leaves nearest each new flop's logic instead.

The ECO stage places each new flop beside the gate that drives its D input
and the patch's gates at the median of the cells they join. Each new flop
then takes the nearest free slot of an ungated ``clk_core`` leaf buffer of
at least ``sg13g2_buf_4``, and a flop that lies farther than 60 um from that
buffer (``eco_leaf_reach``, centre to centre along the axes) is moved toward
it. The bound keeps the clock slew at the registers at the base's 70.6 ps
(typical corner). In release 1.0, which had no bound, new flops sat up to
346 um from their leaf, and the slew reached 138 ps at a flop on a
``sg13g2_buf_2`` leaf. The ECO checks fail when a new flop lies outside the
bound.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - note
   * - ``rst_core_n``
     - 11 ``clk_core`` cycles
     - the block writes all 512 contexts CLOSED after release and raises no
       ready before that
   * - ``rst_axi_n``
     - 7 ``clk_axi`` cycles
     - clears the register slave, CTRL and ``irq``, and the streaming links
       go on

Both resets are active low. They may be asserted and released at any time,
alone or together. The block passes each pin through a two-stage synchronizer
on its own domain's clock, for the assertion as well as the release, so no
synchronizer is needed outside. Both clocks must run throughout a reset of
either domain, because a domain enters and leaves reset only on edges of its
own clock, and the other domain must see a copy of that reset on edges of its
clock. A domain whose clock is stopped while its pin is low is not cleared.

A domain enters reset just after the second edge of its clock after the pin
falls, or the third where the synchronizer's first stage goes metastable.
Until then its outputs keep their values and its links go on. A neighbor
therefore sees an output change only just after an edge of that output's own
clock (``clk_core`` for the streaming links, ``clk_axi`` for the AXI4-Lite
outputs and ``irq``). A transfer at the two or three edges before the domain
is in reset still completes, and what it carried into the block is lost with
the reset.

At power-up the flops come up in random states, and a domain whose pin is low
is not in reset until its clock has run. So ``dma_cmd_valid`` (with random
``dma_cmd_data``), ``hdr_ready``, ``crd_ready`` and ``dma_cpl_ready`` can be
high at the first two or three ``clk_core`` edges, and the AXI4-Lite readies
and valids and ``irq`` at the first two or three ``clk_axi`` edges. The FC-2
block, the DMA engine, the AXI4-Lite master and the receiver of ``irq`` must
ignore these outputs until the block's clocks have run for three edges each
with the reset pins low, or hold their own side in reset at least as long. The
pins must then stay low for the minimum lengths above, counted in cycles of
running clocks. We accept this at power-up to keep every output change on an
edge of its own clock (Twite-CCE specification, section Resets).

If the AXI4-Lite interconnect's ARESETn and ``rst_axi_n`` are one net,
``axi_bvalid`` or ``axi_rvalid`` of a waiting response stays high for two or
three ``clk_axi`` edges into the reset (Twite-CCE interface, section Clocks,
resets and test). A protocol checker on that link must allow it, and the
master must drop any response that it sees while it is itself in reset. A
response that the master takes in those edges changes nothing in the block,
and a STAT_POP so taken leaves its entry to be read again after the reset. Where
that cannot be allowed, ``rst_axi_n`` must fall at least three ``clk_axi``
edges before ARESETn.

The DMA engine must be reset or drained together with ``rst_core_n``.
Generations restart at 0 after the core reset, so a completion of the previous
life that arrives after an exchange has been reopened cannot be told from a
completion of the new open. Completions for CLOSED exchanges are dropped and
counted.

Power
-----

The block's supply pins are TopMetal1 straps for VDD and VSS that run north to
south over the whole block, 10 um wide at a 100 um pitch. The chip feeds them
where its TopMetal2 straps cross them. The block's IR drop is measured with the
chip's TopMetal2 straps running east to west, one VDD and one VSS strap every
200 um (VDD at y = 50 um and VSS at y = 150 um from the die's south edge). Nothing of the block is drawn on
TopMetal2.

The 3% static IR-drop limit on each rail is shared between the chip and the
block, because the drop of the chip's grid to our pins and the drop of our
grid from the pins to the cells add. The block is checked with ideal sources
at its TopMetal1 pins, and its measured drop is its share of the 3%. The chip
must hold its own drop at our pins within the rest. The block's own drop is
0.108% (1.3 mV) in the base of run 52 and 0.109% in its ECO and metal
revisions, against 0.077% in release 1.3, 0.11% in release 1.2 and 0.19% of
VDD in release 1.0. Sign-off gives the block 21.28 mW on the workload at the
typical corner (``make power-breakdown`` gives it by class), but its timer
prices the SRAMs' tied enables as independent and takes the eleven macros at
7.13 mW. Counted from the workload's clock edges with the Liberty's energies
(``make sram-power``), they draw 19.63 mW, so the chip's power budget should
take the block at about 33.78 mW in the base and 33.87 mW in the ECO and
metal revisions (sign-off: 21.18 mW with the SRAMs at 7.01 mW, counted
19.70 mW). Section 133 MHz grade gives the grade's.

Routing
-------

The block's signals route on Metal1 to Metal5, and its grid uses Metal5 and
TopMetal1. The chip may route over the block on TopMetal2 only, for its power
and signals.

Scan
----

The block has full scan in eight chains, each with its own ``scan_in`` and
``scan_out`` pin. Chain 0 holds the ``clk_axi`` flops, and chains 1 to 7 the
``clk_core`` flops. Shifting needs ``test_mode`` and ``scan_en`` high and both
clocks at 25 MHz. The reset synchronizers are bypassed in test mode, and no
macro is accessed while ``scan_en`` is high. In the base revision chain 0 holds 93
flops and chains 1 to 7 hold 980 or 981 each. The ECO revision adds its nine
flops to chains 1 to 7, each ahead of its nearest scan flop, and the shift
check gives every chain's length for each revision (runs/release-1.0.rst). Tie ``test_mode`` and
``scan_en`` low in functional mode.

Spare cells
-----------

The base layout carries 576 spare cells in 24 islands, so that a late fix can
be made in the metal and via masks alone. Each island holds 24 cells in three
rows:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_and2_1``
     - 2
     - an enable or a clear on one bit, such as a counter's clear
   * - ``sg13g2_a21o_1``, ``sg13g2_a22oi_1``
     - 1 each
     - one more term on an AND-OR level, such as the send decision
   * - ``sg13g2_mux2_1``
     - 1
     - one more input on the register read mux, or a held value
   * - ``sg13g2_xor2_1``
     - 1
     - a counter's increment, or a parity bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - address decodes and general logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - general logic
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2 and 1
     - polarity, and a stronger driver for a long net
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - delay for hold, and a repeater
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - one register bit, with reset and scan
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1 for a changed input
   * - ``sg13g2_tielo``
     - 5
     - the island's ties, 8 inputs at most each

The mix follows the fixes that this block is most likely to need: the ECO
revision's own change took an AND-OR level on the send decision, one more
read-mux input and an 8-bit saturating counter with its clear, and the
metal revision's clear takes a decode of five gates, two buffers and an AND
on each count bit, and a buffer beside each AND that lies more than 300 um
from its count bit (two in release 1.4). One island serves a fix of about ten gates. The 24 islands
give 1.8% of the 31,454 standard cells of the finished base of run 52
(30,878 logic cells and the spares), inside the 1.5 to 2% that is usual for a block that
may take a late change. The stage's own report gives their share of the
cells at placement (2.5% of 23,403), before the repair and the tree. They add
6,530 um2, which moves the starting utilization from 52.1% to 52.3%.

Sixteen islands stand on a staggered grid over the standard-cell band, three
lines 172 um apart with islands 717 um apart on each line and the middle line
shifted by half of that, so that a point in the middle of the band lies
within about 270 um of an island. Four more stand in the loop's guide, and
four around the register read mux at the west end, where the send decision
and the register block would change. The first grid, two lines of islands
614 um apart, left the held count's flops up to 350 um from the nearest
island, farther than a spare of drive 1 should drive. None stands in the 160 um of rows above the south strip within
600 um of the south channel, where the TopMetal1 straps' via stacks leave the global
route short of tracks. The flow's ``spares`` stage places them after global
placement and before legalization, fixed on legal sites, and writes the
table of islands, places and cells (``build/twite_cce/reports/spares/spares.rpt``).
The picture in the README draws each island as a box.

The islands of release 1.3, from the stage's report (lower-left and
upper-right corners, um):

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - island
     - zone
     - lower left
     - upper right
   * - 0
     - grid
     - 368.6, 310.0
     - 410.4, 321.3
   * - 1
     - grid
     - 1,085.3, 310.0
     - 1,127.0, 321.3
   * - 2
     - grid
     - 1,801.9, 385.6
     - 1,843.7, 396.9
   * - 3
     - grid
     - 2,518.6, 385.6
     - 2,560.3, 396.9
   * - 4
     - grid
     - 3,235.2, 310.0
     - 3,277.0, 321.3
   * - 5
     - grid
     - 3,951.8, 310.0
     - 3,993.6, 321.3
   * - 6
     - grid
     - 726.7, 480.1
     - 768.5, 491.4
   * - 7
     - grid
     - 1,443.4, 480.1
     - 1,485.1, 491.4
   * - 8
     - grid
     - 2,876.6, 480.1
     - 2,918.4, 491.4
   * - 9
     - grid
     - 3,593.3, 480.1
     - 3,635.0, 491.4
   * - 10
     - grid
     - 368.6, 653.9
     - 410.4, 665.3
   * - 11
     - grid
     - 1,085.3, 653.9
     - 1,127.0, 665.3
   * - 12
     - grid
     - 1,801.9, 653.9
     - 1,843.7, 665.3
   * - 13
     - grid
     - 2,518.6, 653.9
     - 2,560.3, 665.3
   * - 14
     - grid
     - 3,235.2, 653.9
     - 3,277.0, 665.3
   * - 15
     - grid
     - 3,951.8, 653.9
     - 3,993.6, 665.3
   * - 16
     - loop's guide
     - 2,060.2, 419.6
     - 2,101.9, 430.9
   * - 17
     - loop's guide
     - 2,259.8, 419.6
     - 2,301.6, 430.9
   * - 18
     - loop's guide
     - 2,060.2, 570.8
     - 2,101.9, 582.1
   * - 19
     - loop's guide
     - 2,259.8, 570.8
     - 2,301.6, 582.1
   * - 20
     - read mux
     - 135.8, 336.4
     - 177.6, 347.8
   * - 21
     - read mux
     - 255.8, 336.4
     - 297.6, 347.8
   * - 22
     - read mux
     - 195.8, 298.6
     - 237.6, 310.0
   * - 23
     - read mux
     - 195.8, 378.0
     - 237.6, 389.3

Every spare input is tied to one of its island's ``sg13g2_tielo`` cells, and
every output is open. The spares and their tie nets are ``dont_touch``, so no
repair resizes or buffers them, and the spare flops are on no clock tree and
no scan chain (clock, reset, scan enable and data tied low). The ECO
checks fail when the functional ECO uses a spare (``flow/spare_use.py``).

A metal fix takes spares by these rules:

- take the nearest free spare of the right kind, or one that stands in for
  it with its other inputs left on their tie (``sg13g2_a21o_1`` or
  ``sg13g2_mux2_1`` for an AND), and keep unused inputs tied,
- let a ``_1`` spare drive at most 300 um of routed wire at 120 MHz, and put
  an ``sg13g2_buf_4`` or ``sg13g2_inv_4`` of the same island on a longer net
  (``flow/meco.tcl`` fails otherwise and lists each spare's wire in
  ``spare_wires.rpt``),
- time the result at both corners and in both modes, with the worst path
  through each spare reported (``spare_paths.rpt`` of the metal revision),
- a spare flop joins a ``clk_core`` leaf with a free slot (see Free fanout
  slots): its clock pin leaves the tie for the leaf's net, which is routed
  again, and the leaf's loads stay within eight. It joins a chain in front
  of its nearest scan flop of the same clock: that flop's scan input moves to
  the spare's output, and the spare takes the old scan-in net and the same
  scan-enable net. The chain is then one flop longer, and the shift check
  gives the new length. Its reset pin moves from the tie to the domain's
  reset net. The metal revision's configuration freezes the clock tree with
  its sinks, so such a fix lists the spare flop under ``except`` in the
  ``[frozen]`` table, with its reason.

Decap
-----

The base layout places 9,433 decap cells (7,359 ``sg13g2_decap_8`` and
2,074 ``sg13g2_decap_4``) after the last global route and before detailed
routing, so that the router sees them. A simulation of the two cells with the
kit's models at the slow corner (``flow/decap_cap.sp``, 1.08 V, 125 C) gives
33.8 fF and 17.1 fF between VDD and VSS, 284 pF in all. All of it lies
between the block's VDD and VSS rails, and the SRAMs' own supplies take none.
The decap stage fills first the windows of 40 um of row within 60 um of the
SRAMs' clock and control pins (277 cells) and of the clock tree's
``sg13g2_buf_8`` and ``sg13g2_buf_16`` buffers (6,170 cells), and then the
windows whose cells take at least 40% of their sites (2,986 cells). No window
gets decap in more than half of its free sites, and none stands in the fences
(the loop's guide and the capture rows). Windows in gcells whose route guides
count more nets than the gcell's tracks after the layer adjustments, and the
rows above the south strip within 600 um of its channel, take none (4,298
windows). The rest of the free sites get plain fill after routing.

The ECO revision removes the decap within 10 um of each cell that it places
(78 cells, 2.3 pF in release 1.3), so that its cells legalize beside their
logic. It removes no other cell of the base. The metal revision removes
nothing.

Density is left to the chip's fill. The block's GDS holds no Activ, GatPoly
or metal fill shapes, so the kit's density rules are checked on the chip
after its fill, not on the block. They are the global and 800 um window
coverage rules of Activ (AFil.g to AFil.g3), GatPoly (GFil.g), Metal1 to
Metal5 (M1.j, M1.k to M5.j, M5.k), TopMetal1 and TopMetal2 (TM1.c, TM1.d,
TM2.c, TM2.d) and the slot rules of wide metal (Slt.i). The block's own
decks, with and without the extra rules, leave the density rules out.

Revisions
---------

The block comes in three revisions with one outline, one pin placement, one
power grid and the same clocks, resets and scan ports. The base revision
sends a data IU while its exchange's pacing count is above zero. The ECO
revision holds the last credit for the command-response IU while a
device-level acknowledgment is outstanding, and counts the data IUs it held
back in an 8-bit saturating HELD_COUNT. The metal revision is the ECO
revision with one more change, made from spare cells in the metal and via
masks alone: a write to HELD clears HELD_COUNT. What differs at the ports and
registers:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - base revision
     - ECO revision
     - metal revision
   * - credit rule
     - send while the pacing count is above 0
     - at a pacing count of 1 with an acknowledgment outstanding, hold a
       DATA request for the command response
     - as the ECO revision
   * - HELD register (0x0034)
     - reads 0
     - bits [7:0] read HELD_COUNT, cleared only by ``rst_core_n``
     - as the ECO revision, and a write clears HELD_COUNT (OKAY); the clear
       wins over a hold in the same cycle
   * - DMA commands on the south link
     - in the base's order
     - a held DATA IU is sent by the ACK that clears the acknowledgment, or
       by the next credit, so the order and timing of commands can differ
     - as the ECO revision
   * - scan chains 1 to 7
     - base lengths
     - one or two flops longer each (nine in all)
     - as the ECO revision
   * - timing models, netlist, GDS, SPEF
     - the base's views
     - the ECO's own views; the LEF abstract is the same outline and pins
     - its own views, with the ECO revision's masks below Metal1 (every
       cell, fill and decap in place)

Firmware cannot tell the revisions apart from the registers until a request
has been held, since all read HELD as 0 before that. The chip team picks one
revision for a tape-out and takes every view from that revision's folder
(``build/twite_cce/handoff``, ``build/twite_cce_eco/handoff`` or
``build/twite_cce_meco/handoff``), never mixing them, because the netlists,
timing models and parasitics belong together. The metal revision can follow
a tape-out of the ECO revision with new metal and via masks only. The ECO revision waits on the host vendor's interoperability
qualification, so the base revision stays the default.

133 MHz grade
-------------

``twite_cce_133`` is the block at 133.33 MHz for a new mask set, with the
metal revision's function, in the same outline, with the same pins, supply
straps, macros and neighbours (Twite-CCE specification, section 133 MHz
grade). Its views are written by ``make handoff`` into
``build/twite_cce_133/handoff`` under the same file names, and must not be
mixed with a 120 MHz revision's.

Clocks
~~~~~~

``clk_core`` runs at 7.5 ns and ``clk_axi`` at 15.0 ns, divided by two from
the same source with rising edges aligned at our pins. Scan shift stays at
25 MHz. Insertion delays are the mean arrival at the flops of the grade's
finished layout (run G9, the grade with the STAT_POP mend, in the STAT_POP
mend record), read by the target check at the slow and fast
corners and by sign-off at the typical corner.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``, earliest / mean / latest flop
     - 2.095 / 2.259 / 2.371
     - 1.444 (mean)
     - 0.924 / 0.978 / 1.031
   * - ``clk_axi``, earliest / mean / latest flop
     - 2.240 / 2.249 / 2.256
     - 1.402 (mean)
     - 0.938 / 0.946 / 0.952

The grade's tree is built from ``sg13g2_buf_4`` up, and its insertion delay
is 0.17 ns longer at slow than the base's. At the crossing registers the two
clocks arrive within 0.042 ns of each other at both corners. The SRAMs are
clocked 0.748 to 0.864 ns ahead of their own flops at slow, inside the same
band of 0.71 to 0.89 ns as the base. No other skew is used on purpose.

Port timing
~~~~~~~~~~~

The budgets outside our pins are those of the 120 MHz revisions, so the
neighbours need no change. They count from the mean clock arrival, as in the
base, and the block's own share is 0.83 ns shorter at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - input and output delay
     - inside the block at 7.5 ns
   * - north links (``hdr_``, ``crd_``)
     - 3.3 ns
     - 4.2 ns
   * - south links (``dma_cmd_``, ``dma_cpl_``)
     - 3.75 ns
     - 3.75 ns
   * - AXI4-Lite and ``irq``
     - 7.5 ns (``clk_axi``)
     - 7.5 ns
   * - scan ports in scan shift
     - 16 ns
     - 24 ns

The port registers lie within 0.164 ns of the mean arrival (sign-off's port
skew, run G9).

Power
~~~~~

On the workload at 7.5 ns, typical corner, sign-off gives 23.55 mW. The
chip's power budget should take the SRAMs from the project's own count,
since sign-off's timer prices the macros' tied enables as independent
(``sram-power-estimate`` in ``signoff/pending``). With the eleven SRAMs at
21.89 mW instead of sign-off's 7.78 mW, the grade draws about 37.66 mW.

.. list-table::
   :header-rows: 1

   * - class (run G9, ``make power-breakdown``)
     - mW
   * - clock network (buffers, gates, SRAM taps, flop clock pins)
     - 10.93
   * - registers
     - 2.37
   * - logic, repair and hold buffers
     - 2.46
   * - SRAMs, sign-off's figure
     - 7.78
   * - SRAMs, counted from the workload
     - 21.89
   * - total, sign-off's figure
     - 23.55
   * - total with the counted SRAMs
     - 37.66

The block's own static IR drop is 0.124% (1.5 mV), measured as in the base.

Spares
~~~~~~

The grade has the base's spare plan: 24 islands, each of 24 cells with a
spare scan flop, 576 cells in all, placed after global placement with their
inputs tied, and clock leaves that keep two of their eight fanout slots free.
None is in use. A metal fix of the grade is made from them as for the metal
revision (section Spare cells).

2:1 derivative
--------------

``twite_cce_2x1`` is the block for a second adapter chip, in an outline of
about 2:1 between the same FC-2 block and DMA engine, with the metal
revision's function at 120 MHz and the same ports, clocks, modes, port
budgets and macros (Twite-CCE specification, section 2:1 derivative). Its
views are written by ``make handoff`` into ``build/twite_cce_2x1/handoff``
under the same file names, and must not be mixed with another
configuration's. Figures are of layout run D11, the derivative with the
STAT_POP mend (STAT_POP mend record).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3,020.16 x 1,409.94 um. The six context macros stand in two rows
along the north and south edges, and the descriptor and status macros in a
column at the east end, so the links enter at two mouths one above the
other. The header and credit pins sit on the north edge between context
bank 2 and the column, centred at x = 2,156.16 um. The DMA pins sit on the
south edge from just east of context bank 5 to under the column's lowest
band, centred at x = 2,177.28 um. Each link keeps the base's pin order,
pitch (0.96 um) and alternation of Metal2 and Metal4, so the FC-2 block and
the DMA engine need only move their pin groups to meet the new mouths. The
west pins keep the base's order at 1.68 um on Metal3, centred on the main
band. The table below is written from the finished DEF by
``flow/pin_map.py`` (``make derivative-pins`` fails where the committed map
differs from the layout's).

.. include:: pin_map_2x1.rst

Supply
~~~~~~

The supply pins are the TopMetal1 straps, 10 um wide, north to south at a
100 um pitch, 30 for each rail. The static drop of 0.123% (1.47 mV, sign-off)
assumes the chip's TopMetal2 straps run east to west every 200 um for each
rail, VDD at y = 50 um and VSS at y = 150 um from the block's lower edge, and
feed our straps where they cross them (210 points a rail,
``signoff/power_sources_2x1.toml``). A coarser feed must be agreed. With each
SRAM's power set to the figure counted from the workload (``make
ir-counted``), the worst drop stays 1.47 mV on VDD and 1.13 mV on VSS, and
the macros' own supply pins drop 0.16 mV at most.

Clocks
~~~~~~

Insertion delays are the mean arrival at the flops of run D11, read by the
target check at the slow and fast corners and by sign-off at the typical
corner.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``, earliest / mean / latest flop
     - 1.864 / 1.973 / 2.088
     - 1.257 (mean)
     - 0.810 / 0.849 / 0.889
   * - ``clk_axi``, earliest / mean / latest flop
     - 2.039 / 2.082 / 2.109
     - 1.300 (mean)
     - 0.841 / 0.862 / 0.879

The tree is the base's, from ``sg13g2_buf_2`` up. At the crossing registers
the two clocks arrive within 0.093 ns of each other at both corners. The
SRAMs are clocked 0.762 to 0.867 ns ahead of their own flops at slow, inside
the base's band of 0.71 to 0.89 ns. No other skew is used on purpose.

Port timing
~~~~~~~~~~~

The budgets outside our pins are the base's: 3.3 ns on the north links,
3.75 ns on the south links and 7.5 ns on AXI4-Lite and ``irq``, from the mean
clock arrival, with 16 ns on the scan ports in scan shift. The port
registers lie within 0.110 ns of the mean arrival (sign-off's port skew).

Power
~~~~~

On the workload at 8.333 ns, typical corner, sign-off gives 20.88 mW. The
chip's power budget should take the SRAMs from the project's own count
(``sram-power-estimate`` in ``signoff/pending``): with the eleven SRAMs at
19.70 mW instead of sign-off's 7.00 mW, the derivative draws about
33.57 mW.

.. list-table::
   :header-rows: 1

   * - class (run D11, ``make power-breakdown``)
     - mW
   * - clock network (buffers, gates, SRAM taps, flop clock pins)
     - 9.99
   * - registers
     - 2.17
   * - logic, repair and hold buffers
     - 1.70
   * - SRAMs, sign-off's figure
     - 7.00
   * - SRAMs, counted from the workload
     - 19.70
   * - total, sign-off's figure
     - 20.88
   * - total with the counted SRAMs
     - 33.57

Spares
~~~~~~

The derivative has 504 spare cells in 21 islands of the base's 24 cells,
1.6% of its 31,801 placed cells: 13 islands on a grid over the main band,
four in the loop's guide and four around the register read mux. None is in
use. A metal fix of the derivative is made from them as for the metal
revision (section Spare cells).

Hand-off views
--------------

All three revisions, the 133 MHz grade and the 2:1 derivative are handed over
with these views,
built by make from the block's checkout, each into its own folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the full layout with the macros merged
   * - LEF abstract
     - outline, pins and obstructions for the chip's place and route
   * - Liberty
     - timing model of the block at each corner (slow, typical and fast)
   * - netlist
     - the final netlist with scan stitched
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for each mode (func and scan_shift)

The run records and the sign-off results come with the views. The tools
that build each view, with their versions, are listed in the README of the
tools folder.

``make handoff`` writes the base's views from its finished layout into
``build/twite_cce/handoff``, the ECO revision's into
``build/twite_cce_eco/handoff``, the metal revision's into
``build/twite_cce_meco/handoff``, the grade's into
``build/twite_cce_133/handoff`` and the derivative's into
``build/twite_cce_2x1/handoff``, building the layouts and GDS first. The
rule fails if any file of any configuration is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``twite_cce.gds``
     - copy of the merged GDS
   * - ``twite_cce.lef``
     - abstract with antenna areas on the signal pins, the TopMetal1 supply
       straps and obstructions on Metal1 to TopMetal1
   * - ``twite_cce.v``
     - netlist of the routed layout, without fill cells
   * - ``twite_cce_func.sdc``, ``twite_cce_scan_shift.sdc``
     - constraints of each mode as the timer read them
   * - ``twite_cce_slow.lib``, ``twite_cce_typ.lib``, ``twite_cce_fast.lib``
     - functional-mode timing model at 1.08 V and 125 C, 1.20 V and 25 C,
       and 1.32 V and -40 C
   * - ``twite_cce_slow.spef``, ``twite_cce_typ.spef``, ``twite_cce_fast.spef``
     - parasitics at each corner

Each timing model is written in a session that loads only its own corner,
from the functional constraints without the input drivers. It holds the
setup and hold checks of the inputs, the clock-to-output arcs and the
insertion delay of both clocks. Scan shift has no model. The bounds on the
wires into the crossing synchronizers are left out, so the model can be
tighter than the block there. The chip should also read one model per
session, because OpenSTA applied the slow insertion delay at every corner
when all three were read into one session. ``make handoff`` then checks
that every delay arc falls from the slow model to the typical to the fast
(``tests/views/check_views.py``, which fails when the slow model stands in for
the fast); the fifteen models of the five configurations pass it in the run
of the STAT_POP mend record.

The kit gives the SRAM macros slow, typical and fast Liberty views, so no
figure of either revision rests on a typical-only macro view, and the block is
timed flat, not from an abstract. The macros' fast view is characterized at
-55 C where the standard cells' is at -40 C, so the fast corner pairs the two
as the kit gives them.

The kit has one set of extraction rules. The typical SPEF is OpenROAD's
extraction of the final layout with them, the one that sign-off makes, and the
slow and fast files scale every capacitance by 1.12 and 0.88 through their
``C_UNIT`` line, as sign-off does. Resistance is not scaled. The timing
models are written from the same Liberty views that sign-off reads: the
platform's standard cells and 512x64 SRAM, and the kit's other SRAMs.

In the mode constraints, each input and output budget carries a
``-reference_pin`` at a register clock pin of the block, which is how the
budgets count from the mean clock arrival. The drivers name
``sg13g2_buf_4`` without a library, so they bind to the corner that is
loaded.
