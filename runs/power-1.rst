Power by class, release 1.3
===========================

Twite-CCE draws 25.81 mW in the base and 25.47 mW in the ECO revision at the
workload, at the typical corner (1.20 V, 25 C). Sign-off reports this power in
four groups only (clock, sequential, combinational, macro), so a recovery
could not be aimed from it. We broke both figures down by class from
sign-off's own power run of release 1.3 (commit 3a6823d, the sign-off output
of the release's clean clone: base run 41, ECO revision run E11), with no
layout or activity of our own.

How it was computed
-------------------

``flow/power_breakdown.py`` reads a revision's sign-off output folder. It
puts every row of sign-off's table of instance power into exactly one class,
by sign-off's own list of cells that drive clock nets and of registers, by
the Liberty cell for the SRAMs and by the instance name for the rest. It
fails on an instance that no rule takes, on a missing file, on an unparsed
line and when the classes do not sum to report.json's ``power_mw`` within
0.1%.

The flops' clock pins have no row of their own in sign-off's table, since a
flop's internal power holds both its clock pins and its data. ``flow/power_split.tcl``
computes their share in OpenSTA from the same odb, Liberty, typical SPEF,
port constraints and activity that sign-off's power run read. It computes
every instance's power once as sign-off did. It then sets the toggle rate of
each register's D, SCD, SCE, RESET_B and Q pins to zero, keeps every pin's
duty and the clock pin's rate, and computes each register's internal power
again. That remainder is the clock pins' share. The duty is kept because the
Liberty chooses the clock pin's energy by the state of the other pins. The
script fails when a pin lacks the workload's activity. The breakdown script
then fails when the first pass differs from sign-off by more than 2% or a
register's internal power from sign-off's table at all.

Both revisions were run as follows, from the project's root (``make
power-breakdown`` now runs the same two steps on each revision's sign-off
output)::

    POWER_SIGNOFF=<sign-off output>/twite_cce POWER_OUT=build/power/twite_cce.tsv \
      openroad -no_init -no_splash -threads 2 -exit flow/power_split.tcl
    python3 flow/power_breakdown.py <sign-off output>/twite_cce \
      --clock-pins build/power/twite_cce.tsv --banks 40

Agreement with sign-off
-----------------------

::

    PINS unannotated 0
    REGISTERS 6992
    POWER as run 25.808179 mW
    PINS quiet 34912
    OpenSTA as run: 25.808 mW, sign-off: 25.808 mW, difference +0.000%

The ECO revision reads 25.469093 mW against sign-off's 25.469 mW. The
registers' internal power agrees with sign-off's table to within 1 nW each.
The quiet pass leaves 24 spare flops with tied clocks at zero.

Breakdown
---------

Flop clock pins are a share of the registers' internal power. Their cells
are counted once, under registers. The clock network's first three rows
match sign-off's clock group (5.842 mW). Switching power is charged to the
driving cell, so the clock buffers' row holds the clock wires and the flops'
clock pin capacitance.

.. list-table:: Power at the workload by class, release 1.3, typical corner (mW)
   :header-rows: 1

   * - class
     - cells, base
     - base (run 41)
     - share
     - ECO revision (run E11)
     - share
   * - clock buffers and inverters
     - 1,929
     - 5.118
     - 19.8%
     - 5.103
     - 20.0%
   * - clock gates
     - 95
     - 0.200
     - 0.8%
     - 0.200
     - 0.8%
   * - SRAM clock taps
     - 26
     - 0.524
     - 2.0%
     - 0.524
     - 2.1%
   * - flop clock pins
     - -
     - 7.318
     - 28.4%
     - 7.311
     - 28.7%
   * - clock network
     - 2,050
     - 13.160
     - 51.0%
     - 13.139
     - 51.6%
   * - registers, without clock pins
     - 6,968
     - 2.649
     - 10.3%
     - 2.593
     - 10.2%
   * - combinational logic
     - 14,899
     - 0.808
     - 3.1%
     - 0.789
     - 3.1%
   * - repair buffers
     - 5,837
     - 1.456
     - 5.6%
     - 1.455
     - 5.7%
   * - hold buffers
     - 2,323
     - 0.135
     - 0.5%
     - 0.132
     - 0.5%
   * - scan and test buffers
     - 843
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
   * - ECO patch logic
     - 0
     - 0.000
     - 0.0%
     - 0.008
     - 0.0%
   * - SRAM, six 2-port context banks
     - 6
     - 7.485
     - 29.0%
     - 7.238
     - 28.4%
   * - SRAM, five 1-port banks
     - 5
     - 0.109
     - 0.4%
     - 0.108
     - 0.4%
   * - spare cells
     - 576
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
   * - decap, fill and antenna diodes
     - 133,624
     - 0.007
     - 0.0%
     - 0.007
     - 0.0%
   * - total
     - 167,131
     - 25.808
     - 100%
     - 25.469
     - 100%
   * - of which leakage
     - -
     - 0.019
     - 0.1%
     - 0.019
     - 0.1%

Internal power is 20.113 mW of the base's total and switching 5.675 mW. The
script prints each class's internal, switching and leakage power, and the
leakage column sums to 0.019 mW. Of that, 0.007 mW is in the decap and 0.005
mW in the registers.

The repair buffers are the instances named ``load_slew``, ``rebuffer``,
``fanout``, ``max_cap``, ``max_length``, ``input``, ``output`` and ``remap``
(``split`` and ``wire`` are taken too but none is in this release). The scan
and test buffers are the scan enable tree and the scan and test port
buffers, whose pins do not toggle in the workload. Combinational logic holds
the cells of the synthesized netlist, with the tie cells of the flops and
macro pins. The ECO revision's patch adds 100 gates and inverters
(``eco*``) and 9 flops, which count under registers.

Register banks
--------------

``--banks`` lists the largest register banks, each flop name with its bit
index folded into a range, with its clock and whether its clock pins see the
full clock rate in the workload's activity. Of the base's 6,968 registers,
959 are clocked at the full rate and draw 4.353 mW at their clock pins, while
the 6,009 gated ones draw 2.964 mW. The largest of the base:

.. list-table:: Largest register banks, base (run 41), mW
   :header-rows: 1

   * - bank
     - flops
     - gating
     - clock rate
     - registers
     - clock pins
   * - ``u_chain_seq.chain_evt_data[153:0]``
     - 154
     - ungated
     - 100%
     - 0.019
     - 0.783
   * - ``u_ctx_pipe.result[191:0]``
     - 192
     - gated
     - 35.6%
     - 0.231
     - 0.292
   * - ``u_ctx_pipe.p2_context[191:0]``
     - 192
     - gated
     - 35.6%
     - 0.180
     - 0.309
   * - ``u_ctx_pipe.history1[191:0]``
     - 192
     - gated
     - 35.6%
     - 0.174
     - 0.292
   * - ``u_ctx_pipe.staging_copy[191:0]``
     - 192
     - gated
     - 35.6%
     - 0.173
     - 0.291
   * - ``u_ctx_pipe.dma_req0_data[80:0]``
     - 81
     - ungated
     - 100%
     - 0.091
     - 0.342
   * - ``u_ctx_pipe.dma_req1_data[80:0]``
     - 81
     - ungated
     - 100%
     - 0.091
     - 0.326
   * - ``u_chain_seq.out_data[80:0]``
     - 81
     - ungated
     - 100%
     - 0.029
     - 0.359
   * - ``u_chain_seq.scan_word[31:0]``
     - 32
     - ungated
     - 100%
     - 0.000
     - 0.165

What recovery can reach
-----------------------

- The flops' clock pins are the largest class that recovery can reach. The
  959 ungated flops draw 4.353 mW there, and banks such as
  ``chain_evt_data``, ``out_data`` and ``scan_word`` spend almost nothing on
  their data. A clock gate on each such bank would take most of it, but it is
  an RTL change and the RTL is frozen, so it waits for the next revision of
  the RTL.
- The clock buffers and their wires (5.118 mW) follow the tree's size and
  the flops it reaches. A gated bank also shrinks the tree behind its gate.
- Repair buffers draw 1.456 mW, mostly switching on the nets they drive,
  and hold buffers 0.135 mW. Placement and the hold margins can reach these,
  but at most by these amounts.
- The six context banks draw 7.485 mW in sign-off's figure. The workload
  reads and writes them on 35.6% of cycles (``A_MEN`` and ``B_MEN``), and
  their Liberty gives 36.0 pJ a read and 42.3 pJ a write. Their enable is
  already low on the 64.4% of cycles that need no access, where the Liberty
  charges no clock energy, and their leakage is 0.002 mW in all. A
  power-down of an idle bank therefore has nothing left to take. Only fewer
  accesses would lower this class, which is a matter of the context
  pipeline's function.
- Leakage (0.019 mW), the spares, the scan buffers and the decap and fill
  cannot be recovered by any measure worth its risk.

The context banks' figure is low
--------------------------------

By the Liberty's energies and the enables' duty, each context bank would
draw 0.356 x 120 MHz x (36.0 + 42.3) pJ, about 3.34 mW, or 20.1 mW for the
six, where sign-off reports 7.469 mW of internal power. Sign-off's figure is
what the same energies give with the probability of the read state taken as
0.356 x 0.356, as if ``A_MEN`` and ``A_REN`` were independent (0.547 mW a
bank for reads, 0.642 mW for writes, and 0.056 mW on the other pins). In the
netlist each pair is one net (``net52609`` drives both ``A_MEN`` and
``A_REN`` of ``u_ctx_pipe.u_ram_ctx0.u_macro``). The figures fit a timer
that takes the pins of a Liberty condition as independent. If so, the
macros' figure is about 12.6 mW short, and the whole block would then draw about 38 mW. We have not
checked this against any other estimate. This breakdown keeps sign-off's
figures as they are, so that it adds up to report.json.

What failed or went unchecked
-----------------------------

- The breakdown script was seen to fail on an instances table cut in the
  middle of a line (``FAIL: ... instances.tsv:109690: cannot parse
  'FILLER_83_7351	sg13g2_fill_8	'``), on one cut at 80,000 lines (the
  classes sum to 0.000 mW against 25.808), on one hold buffer renamed
  (``no class: xhold50669 (sg13g2_buf_2)``), on a missing report.json, on the
  ECO revision's clock pin table given with the base (167,252 instances
  against 167,131) and on ``--banks`` without ``--clock-pins``. The OpenSTA
  script was seen to fail on a folder without a layout.
- In the quiet pass a register's internal power can exceed its first pass
  by a few pW (``u_axi_regs.axi_rdata[11]``, 0.0008%), which the script
  allows up to 0.1%.
- Only the typical corner's power was broken down, as sign-off computes
  only that one. No dynamic drop follows from these figures.
- The gain of clock gating the ungated banks is an upper bound from their
  clock pins alone. The gates' own power and the enables' logic were not
  estimated.
