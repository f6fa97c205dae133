Twite-CCE design review
=======================

Before design work began, the first version of the design was checked against
the requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power structure, and the design's own hazards. Each row below is a case
that failed, with the design as it now stands. Bench runs are named by their
plusargs. Flow runs are named by their stage and recorded in the table of
runs.

Failing cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The status IU right behind the last data IU reaches P3 before that
       IU's DMA command has left. Status is posted long before the
       completion, and a DMA error on it cannot be reported.
     - high
     - P3 counts each DMA command in flight in the context. Status is parked
       and posted only with none in flight, no request waiting and no
       pending flag.
     - ``+test=status`` (status behind a data IU waits for a delayed
       completion)
   * - O2
     - A 2,048-byte IU meets a chain-data CCW with 100 bytes left. Only 100
       bytes can be commanded until a chain advance brings the next CCW, and
       the next IU on the exchange finds a residual of 0 and nowhere to wait.
     - high
     - The context holds the next CCW, and P3 splits an IU over one CCW
       boundary into two DMA commands. An IU spans at most two CCWs and is
       shortened to what they hold. A DATA request waits in the context with
       its length until the chain advance.
     - ``+test=chain`` (splits, shortening, chain-advance waits, short CCWs,
       events at distances 1 to 6), exchange and pipeline models (make
       model)
   * - O3
     - An AXI-domain level is sampled by two core edges. A status pop
       advances the read pointer twice and loses an entry, an open or close
       is taken twice, and a stale acknowledge is taken for the next one.
     - high
     - Each request and acknowledge between the domains is a toggle, acted
       on once when it differs from the receiver's registered copy.
     - ``+test=status`` (a pop in every AXI cycle), ``+test=registers``,
       sign-off crossings check
   * - O4
     - Chain advances wait for prefetch space that only their own progress
       can free, while opens take the freed entries. The queues and skid
       buffers fill for good. Completions waiting for DMA queue space while
       the engine waits for completions deadlock the same way.
     - high
     - The arbiter does not wait for space downstream. P3 writes a queue only
       while it has a free entry, and otherwise marks the exchange pending in
       the context and the 512-bit map, from which an issue event follows.
     - ``+test=backpressure`` (``dma_cmd_ready`` low for 2,000 cycles under
       traffic), pipeline model (make model)
   * - O5
     - With queue entries reserved at P0 and returned after S0, a 2-entry
       queue lets the arbiter grant 2 cycles in 5, and the event rate is
       40%.
     - medium
     - Entries are taken at P3 from a count at the start of the cycle, and
       the DMA command queue has 8 entries.
     - ``+test=workload`` (``event_rate_pct``, must be 100), sign-off goals
       check
   * - L1
     - With ``dma_cmd_ready`` held low every source waits for queue space,
       ``hdr_ready``, ``crd_ready`` and ``dma_cpl_ready`` fall, and an engine
       that retires commands only after posting completions deadlocks.
     - high
     - As O4. Completions are taken whatever ``dma_cmd_ready`` does, and
       waiting requests sit in the context, so ``hdr_ready`` does not depend
       on them.
     - ``+test=backpressure``, which checks that headers, credits and
       completions are still taken at one event a cycle
   * - L2
     - Exchange 37 is closed with a command outstanding and reopened. The old
       completion arrives tagged 37, is applied to the new chain, corrupts
       its residual and posts a second ending status.
     - high
     - A 4-bit generation is carried in the DMA tag and returned in the
       completion. A completion of another generation, and a header or
       credit for a CLOSED or ENDED exchange, is dropped and counted.
     - ``+test=exchanges`` (close and reopen with completions outstanding,
       generation wrap after 16 opens)
   * - L3
     - ``rst_axi_n`` falls 0.1 ns before a core edge while the slave
       presents an open. Its flops clear inside the core's setup window, and
       the core takes a wrong exchange or pointer or goes metastable.
     - medium
     - Flops that launch into the other domain are cleared by a copy of
       the reset that is asserted and released on their own clock. The copy
       is sent to the other domain as a timed signal, and that domain
       accepts no transfer that needs the domain in reset.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_sweep``,
       sign-off crossings check
   * - L4
     - Under the revised credit rule an IU held at pacing 1 must be sent when
       the acknowledgment clears, but the base ACK event has no send term.
       A held flag of 512 new flops would exceed the 300-instance ECO.
     - medium
     - The held flag takes spare context bit 180, which the base carries
       through and writes back. The ACK event evaluates the send decision in
       the base.
     - ``+test=credits`` in the base and with ``+credit_rule=revised`` in
       the ECO revision (pacing 0, 1 and 2 with and without an outstanding
       acknowledgment), ECO equivalence check
   * - L5
     - Leaving scan shift with the reset pins high keeps shifted bits in the
       reset synchronizers, so no reset happens and the context clear does
       not run. Shifting also writes all eleven macros at random.
     - low
     - The synchronizers are held in reset and kept out of the chains while
       ``test_mode`` is high. The macro enables are gated with ``scan_en``.
     - scan shift simulation through every chain, ``+test=testmode``
   * - B1
     - The revised rule adds an AND-OR level and about 200 um of wire to the
       send decision, about 0.5 ns with derate, against a reserve of 0.3 ns.
       With the clock tree frozen the ECO misses setup.
     - high
     - The base closes every path through the send decision with 0.8 ns of
       setup slack at the slow corner. Free sites and two free slots on each
       clock leaf stay in the loop's guide.
     - routed timing through the send decision, base sign-off slack check,
       ECO revision sign-off slack check
   * - B2
     - About 7,300 flops at 63.5 um2 take 0.465 mm2 of a cell area first put
       at 0.65 mm2, which leaves 8.2 um2 for each other cell. One step of 8
       prefetch entries is about 0.18 mm2, far more than first estimated.
     - medium
     - The area is estimated with scan flops at 63.5 um2 and other cells at
       11 um2 (0.71 mm2), with the core height for each depth. The outline is
       fixed at RTL freeze from the measured area.
     - first synthesis cell and area count, floorplan check of utilization,
       sign-off size check
   * - B3
     - The 400 x 300 um guide holds 960 flops with the muxes and arithmetic,
       76% full against a placement density of 0.65, with 384 bus wires
       entering it.
     - medium
     - The staging copy and the write-history registers are placed just
       outside the guide, which stays near 45% full.
     - placed utilization inside the guide and global route overflow
   * - B4
     - B_DIN needs 1.02 ns of hold and B_ADDR 0.89 ns at the slow corner. A
       staging flop beside the macro gives 0.36 ns, so about 580 macro inputs
       miss hold.
     - low
     - Each macro is clocked about 0.8 ns ahead of its capture and staging
       flops. Delay cells on macro inputs that still miss at the fast corner
       are counted in the repair budget.
     - clock tree timing at slow and fast, sign-off slack check (hold)
   * - B5
     - 92 header and credit pins two Metal2 tracks apart need 88 um, more
       than an 80 um channel.
     - low
     - The channel is 100 um, and the pins alternate between Metal2 and
       Metal4.
     - floorplan check of pin sides and layers

Second review
-------------

The fixes above changed the architecture, so the changed design was checked
again in the same way. These cases failed.

.. list-table::
   :header-rows: 1
   :widths: 4 32 40 24

   * - no.
     - failing case
     - outcome
     - covered by
   * - 1
     - A request that waits for credit, queue space or the next CCW was kept
       only as a flag. The DATA length was lost, or the request had to stay
       in the ingress unit and hold ``hdr_ready`` low against the ACK it was
       waiting for.
     - Fixed. A DATA request waits in the context with its length
       (``req_len``, ``req_vld``) and a CMDRESP request as ``rsp_wait``. The
       FC-2 block keeps at most one of each waiting, and a second one is a
       counted protocol error.
     - ``+test=credits``, ``+test=protocol`` (second requests while the
       first waits)
   * - 2
     - An IU over three CCWs was finished by the chain sequencer, whose
       commands were not counted at P3. The in-flight count reached 0 while
       data was still to move, and the status was posted before it.
     - Fixed. An IU spans at most two CCWs and is split or shortened at P3.
       The chain sequencer issues no command of its own, and every command
       is counted in flight at P3.
     - ``+test=chain``, ``+test=status``, exchange model (make model)
   * - 3
     - One status per open does not bound the ring. Firmware that closes
       ENDED exchanges and reopens them without popping can post more than
       512 entries.
     - Fixed. Each open reserves an entry, used at post and freed at pop or
       at a close before status. An open finding all 512 reserved gets
       SLVERR.
     - ``+test=exchanges`` (512 reserved and one open refused)
   * - 4
     - A chain advance of an old open, granted after a close and reopen,
       wrote the old chain's CCW into the new context. After ``rst_core_n``
       generations restart at 0, so a completion from before the reset can
       match a new open.
     - Fixed for reopen. Chain events carry the generation and are dropped
       at P3 when it differs. The core-reset case is settled in the
       specification as an integration rule (the DMA engine is reset or
       drained with the core) and stays a known limit.
     - ``+test=exchanges`` and ``+test=reset_core`` (stale completions).
       A refill outstanding across a reopen has no case of its own yet.
   * - 5
     - A reset of one domain cleared its toggles while the other side kept
       its copies. The difference was taken as a new request or acknowledge.
     - Fixed. While either domain is in reset, the toggles and their copies
       on both sides are cleared, and neither side acts on a toggle. An AXI
       access waiting on the core ends with SLVERR.
     - ``+test=reset_sweep`` (each reset at its minimum length, alone and
       together, in each cycle of a transfer), ``+test=reset_core``,
       ``+test=reset_axi``, sign-off crossings check
   * - 6
     - Each reset was asserted asynchronously. When ``rst_core_n`` or
       ``rst_axi_n`` fell between clock edges, the outputs toward running
       neighbours (``dma_cmd_valid``, ``hdr_ready``, ``crd_ready``,
       ``dma_cpl_ready``, the AXI4-Lite outputs and ``irq``) and the flops
       that launch into the other domain changed in the middle of a cycle.
     - Fixed. The two-stage synchronizer of each domain now asserts the
       reset as well as releasing it, so every flop enters and leaves reset
       just after an edge of its own clock, and the flops' reset pins are
       timed for recovery and removal. The minimum lengths grow by the three
       edges that assertion can take, to 11 ``clk_core`` and 7 ``clk_axi``
       cycles. In test mode the reset pins still drive the domains directly.
     - ``+test=reset_core`` and ``+test=reset_axi`` (reset assertion between
       edges), sign-off crossings check

Third review
------------

The design after the second review's changes was read once more against the
requirements and the interface, case by case. These cases failed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - outcome
     - covered by
   * - 1
     - ``dma_cpl_ready`` was promised high whenever the block is out of
       reset. Under round-robin arbitration three busy sources leave the
       completion source one grant in three, while the DMA engine can
       return thousands of completions back to back.
     - high
     - Fixed. ``dma_cpl_ready`` is low only in reset, during the context
       clear, or while the completion skid buffer is full because other
       sources were granted. It never depends on ``dma_cmd_ready``.
     - ``+test=backpressure``, ``+test=workload``
   * - 2
     - An OPEN outlasts a minimum-length ``rst_axi_n``. When it ends the
       core toggles its acknowledge, a STAT_POP started after the release
       takes the OPEN's answer, and every later response is one behind.
     - high
     - Fixed. The core finishes an abandoned access without acknowledging
       it and takes no new request until it has finished.
     - ``+test=reset_axi``, ``+test=reset_sweep``
   * - 3
     - The two sides of a toggle cleared on different edges. After
       ``rst_core_n`` the slave answered OKAY with data 0, and after
       ``rst_axi_n`` alone the core saw the cleared toggle before the reset
       and started an access nobody issued.
     - medium
     - Fixed. Each domain sends the other a reset copy made on its own
       clock and clears its own toggle on the edge after the copy asserts.
       A side that sees the other's copy acts on no toggle and reloads its
       copy of the incoming one.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_sweep``
   * - 4
     - A STAT_POP cut off by ``rst_axi_n`` between the pop and the R
       handshake lost its entry, and firmware never learned that the
       exchange had ended.
     - medium
     - Fixed. The read returns the head entry, and the slave removes it by
       a second request after the R handshake. Across an AXI reset an entry
       can be read twice but is never lost.
     - ``+test=reset_axi``, ``+test=status``
   * - 5
     - A DATA request waiting for a credit is never sent once the device
       has ended the operation with STATUS, so the status is never posted
       and the exchange hangs.
     - medium
     - Fixed. STATUS cancels the requests not yet sent and sets bit 3 of
       the accumulated status.
     - ``+test=status``, ``+test=protocol``
   * - 6
     - A second CLOSE, or a CLOSE after the clear, freed a status
       reservation again. The count wrapped and every later OPEN was
       refused.
     - medium
     - Fixed. Only a CLOSE that finds the exchange OPEN frees a
       reservation.
     - ``+test=status`` (close twice, close after the clear)
   * - 7
     - A split IU that ran off the end of the chain was shortened without
       the incorrect-length bit, unlike the single-CCW case.
     - medium
     - Fixed. Bit 1 is set unless the second CCW has SLI.
     - ``+test=chain``
   * - 8
     - With at most two CCWs per IU, the IU size and credit use depend on
       the CCW layout (16 CCWs of 128 bytes turn a 2,048-byte request into
       8 IUs and 8 credits). A next CCW of count 0 gave a DMA command of
       0 bytes.
     - medium
     - The limit is kept, because it keeps every DMA command counted at P3
       and needs no chain-busy queue. Its cost is stated as a known limit
       in the specification. A second part of 0 bytes is now left out, and
       the first part carries ``last``.
     - ``+test=chain``
   * - 9
     - In the ECO revision the held flag survived a close and reopen, so
       HELD_COUNT undercounted, and the order of the placement drop and the
       credit rule was open.
     - low
     - Fixed. An open writes the whole context with the spare bits 0, the
       held flag clears on send, drop, cancel, OPEN and CLOSE, and
       placement drops come before the credit rule.
     - ``+test=credits`` with ``+credit_rule=revised``
   * - 10
     - The SLI rule pointed at the wrong placement case, and a residual of
       0 at the end of the chain had no stated status bit.
     - low
     - Fixed in the interface.
     - ``+test=chain``
   * - 11
     - Several output values were not stated: the first generation, the
       CMDRESP command fields, the second part's command code, header
       errors and reads of write-only registers.
     - low
     - Fixed in the interface.
     - ``+test=protocol``, ``+test=registers``
   * - 12
     - Drop counting for chain and issue events was not stated, and the
       rule that no completion can arrive for an ENDED exchange was false
       for a completion of an older open.
     - low
     - Fixed. Such chain and issue events are dropped without counting. A
       completion of an older open is dropped by its generation and
       counted.
     - ``+test=exchanges``
   * - 13
     - The two commands of a split IU were promised back to back, which
       cannot hold when ``dma_cmd_ready`` falls between them.
     - low
     - Fixed. No other command leaves between them.
     - ``+test=chain``, ``+test=backpressure``

The workload, backpressure, status and protocol runs do not pass yet. The
status and protocol runs still send STATUS to an exchange whose DATA request
waits for a credit and expect the request to be sent after it, which is the
rule before case 5. They fail there until their cases are rewritten to the
cancel rule.

Checks that held
----------------

- Bypass depth. A read at P0 sees the write of an event at least six cycles
  ahead of it, and k = 5 is a same-edge collision that the macro does not
  resolve, so five entries are needed and enough.
- Latency. The DMA command is at the port six cycles after the header
  handshake, inside the bound of 7, and the second command of a split IU
  follows in cycle 7.
- Macro figures. The sizes (1.584 mm2 in all), the signal pins on one edge,
  the clock-to-DOUT of 6.56 ns and 6.42 ns at the slow corner and the 2 mm
  transports (about 1.1 ns buffered) agree with the PDK's views.
- Channel tracks. The 92 north signals have 416 vertical tracks of Metal2 and
  Metal4 in the 100 um channel, and the 180 south signals 833 in the 200 um
  channel.
- ECO size. The late change needs about 100 instances, within the 300
  allowed.
- Context map. The fields fit the 192 bits without overlap.
- Lengths and counters. The 12-bit request length holds every legal IU
  length, and the counters saturate.
- Credit rules. Pacing counts 0, 1 and 2 behave as stated under both rules,
  and the in-flight limit holds at 14 and 15.
- Waits. A request that waits for the next CCW while its prefetch is pending
  is sent by the chain advance, and ``dma_cmd_ready`` held low for thousands
  of cycles loses no event.
- Status reservations. Every order of open, post, pop and close balances,
  except the one of case 6 above, and a close racing completions, chain
  advances and posts leaves the count right.
- Descriptor writes. A write that meets a fetch of the same bank gives the
  old or the new word.
- Resets, area and pins. The reset lengths, the area and the pin figures
  agree with the specification.

Review of the reset assertion and the pending bound
---------------------------------------------------

Two late changes were reviewed by working cases through them: the reset
assertion through the synchronizers (Twite-CCE specification, section Resets,
and Twite-CCE interface, section Clocks, resets and test) and the bound on the
wait of a pending exchange (Twite-CCE specification, section Queues, and
Twite-CCE interface, section Send rule). These cases failed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The Twite-CCE integration notes, section Resets, still give 8
       ``clk_core`` and 4 ``clk_axi`` cycles and say that only the release
       is synchronized. An integrator who holds ``rst_core_n`` for 8 cycles
       is below the interface's 11. One who stops ``clk_core`` while the pin
       is low expects the core to be cleared, but the domain now enters
       reset only on edges of its own clock.
     - medium
     - Fixed in Twite-CCE integration notes, section Resets. It gives 11
       ``clk_core`` and 7 ``clk_axi`` cycles, assertion and release both
       synchronized on the domain's own clock, and both clocks running
       throughout a reset. It also says what a neighbour sees: an output
       changes only just after an edge of its own clock, and a transfer at
       the two or three edges before the domain is in reset still completes.
     - ``+test=reset_sweep`` holds the new lengths. The notes themselves
       are checked by no run.
   * - 2
     - Power-up with ``rst_core_n`` low before ``clk_core`` runs. The flops
       come up at random, and ``dma_cmd_valid`` (with random
       ``dma_cmd_data``), ``hdr_ready``, ``crd_ready`` and
       ``dma_cpl_ready`` can be high at the first two ``clk_core`` edges.
       ``axi_bvalid``, ``axi_rvalid``, the AXI readies and ``irq`` behave
       the same way on ``clk_axi``. The asynchronous assertion had cleared
       them as soon as the pin fell, and no document says that they are now
       undefined until the second edge.
     - low
     - Stated in Twite-CCE specification, section Resets, and Twite-CCE
       integration notes, section Resets. The outputs can be high at the
       first two or three edges of their clock, and the neighbours ignore
       them until the clocks have run three edges with the pins low, or hold
       their own side in reset as long. The RTL stays as it is, because
       clearing the outputs from the pin would bring back the mid-cycle
       change of the second review, case 6.
     - four-state simulation started with both clocks stopped and both
       pins low, with every control output known after the second edge of
       its clock
   * - 3
     - The chip drives the AXI4-Lite interconnect's ARESETn and
       ``rst_axi_n`` from one net while a read response waits. After the
       fall, ``axi_rvalid`` stays high at the first two ``clk_axi`` edges
       (three if the first stage goes metastable), although a slave must
       hold RVALID and BVALID low during reset (AMBA AXI and ACE Protocol
       Specification, section Reset).
     - low
     - None in the RTL. Twite-CCE interface, section Clocks, resets and
       test, states the exception (a master in reset takes no response, and
       the valids are low long before a 7-cycle pulse ends). Twite-CCE
       integration notes, section Resets, give the rule for one net: a
       protocol checker allows the valids at the first three ``clk_axi``
       edges of the reset, or ``rst_axi_n`` falls at least three ``clk_axi``
       edges before ARESETn.
     - ``+test=reset_axi`` (readies, valids and ``irq`` idle two edges
       after the fall)
   * - 4
     - The reserve does not start and end where the documents put it. In
       cycle m, with no other exchange pending, exchange A meets 1 free DMA
       command entry at P3 and is marked pending. In cycle m + 1 exchange B, with one command to send,
       finds 2 free entries. The interface asks for six because an exchange
       is pending, but ``room_q`` was set in cycle m, before A's map bit
       (set in m + 2), so B is sent. At the other end, the events at P3 one
       and two cycles after the last issue event's P3 still need six and
       three, because ``issue_busy`` clears after ``issue_done`` and
       ``room_q`` is a flop. A model built from the interface keeps B
       waiting for an issue event, up to 32,808 cycles, while the RTL
       sends it at once.
     - medium
     - Twite-CCE interface, section Send rule, and Twite-CCE
       specification, section Queues, now state the window as the RTL has
       it. An event at P3 needs six and three when, in the cycle before, a
       map bit was set or an issue event was out, which runs from the third
       cycle after the marking event's P3 through the second cycle after the
       last issue event's P3. A directed bench case is being added to
       ``+test=backpressure``.
     - ``+test=backpressure`` needs a directed case that sends on a second
       exchange one and two cycles after a marking and after an issue
       event's P3
   * - 5
     - In the specification's derivation of the 32,808 cycles, the
       prefetch step does not add up to its 64 cycles. The port's reserved
       count falls only on the edge after ``taken_q``, so a port head taken
       at the sixth load (cycle 30) frees its store for a read at cycle 32
       at the earliest. The step's "within 2 cycles once the bank is free"
       also holds only because the core takes one register access at a
       time. Otherwise a forced descriptor write could take the bank's one
       free cycle, and the next OPEN could reserve the bank again in the
       cycle after.
     - low
     - Fixed in Twite-CCE specification, section Queues. The prefetch step
       now has the store's room at cycle 32, the open taken through the
       shared round robin by the tenth load (cycle 50), and the read within
       2 cycles because the core takes one register access at a time. The
       step comes to 54 cycles under the stated load. The 64 cycles kept
       for it cover shorter grant intervals (at most 62), so the 32,808-cycle
       bound is unchanged.
     - ``+test=pending_bound``

We also worked pulses of exactly 11 and 7 cycles and of 10 and 6, a fall one
setup time before an edge, a reset of each domain during a register access, a
STAT_POP removal and a DMA command handshake, test_mode entry and exit, all 512
exchanges pending, STATUS and CLOSE while an issue event is in flight, a reopen
while the map bit is set, ``dma_cmd_ready`` held low, the 7-cycle latency and
the one-event-per-cycle rate with the reserve in force, and the bound's
arithmetic (511 takes ahead, 39 cycles per issue event, 2 + 512 x 64 + 38), and
these held.

Review of the spare set and the metal revision
----------------------------------------------

Release 1.2 adds 20 islands of spare cells and 20,978 decap cells to the base
layout, and a third revision that clears HELD_COUNT on a write to HELD, made
in metal alone from 13 spares on the ECO revision's finished database
(Twite-CCE integration notes, sections Spare cells and Decap, and Twite-CCE
specification, section HELD clear). We worked cases through the RTL patch,
the gate list of the layout script and the trial layout, and checked the
figures against the reports of run 36 and of the trial. We also made three
short measurements on copies of those databases. Static timing on the trial
database gave the wire length, load and slew of each new net. The free sites
of the base before and after the decap stage were counted in slots wide enough
for an ``sg13g2_sdfrbpq_1`` (16.8 um) within 60 um of each ``clk_core`` leaf
buffer of ``sg13g2_buf_4`` or larger. Cells and clock-leaf loads were counted
in the DEFs. After case 1 the spare grid was made denser (run 37 and the
release: 24 islands, 576 spares, 20,225 decap cells). These cases failed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The metal script ignores the rule of the integration notes that a
       ``_1`` spare drives at most about 300 um and that a longer net takes
       the island's ``sg13g2_buf_4`` or ``sg13g2_inv_4``. In the trial the
       ``sg13g2_nand2_1`` of island 1 drives ``meco_held_clear_n`` over
       926 um to eight ANDs in islands 0, 1, 7 and 17 (112 fF, 1.06 ns of
       transition at the slow corner). The ``sg13g2_and2_1`` of island 16
       drives ``meco_held_write`` over 774 um (0.51 ns), and
       ``meco_count7`` is 349 um. Setup still has 4.0 ns, and 1.06 ns is
       under the library's 2.5 ns limit. But this net is the one that
       clears the count, it runs from x = 300 to 950 um and up to
       y = 610 um beside other logic, and no noise analysis covers it.
     - medium
     - Fixed (4eabc33). The script puts the ``sg13g2_buf_4`` of the
       driver's island on the write decode and on the clear, places each
       count AND by its flop, and fails when a ``_1`` spare takes more than
       300 um of routed wire (``spare_wires.rpt``). On the first spare grid
       it failed on ``meco_count7`` (347 um), since the held count's flops
       lay 350 um from any island, so the grid was made denser and
       staggered (Twite-CCE integration notes, section Spare cells).
     - the wire check of ``flow/meco.tcl`` in every metal layout run
       (runs/release-1.2.rst)
   * - 2
     - On the run 36 base the ECO revision ends with +0.752 ns of
       functional setup and 158 cells added. Release 1.1 recorded +1.031 ns
       and 110 cells. Its farthest new flop is 58.5 um from its leaf
       (``held_pulse``), against the 60 um reach. The decap stage halves the
       room that the ECO's flops need. Within 60 um of the 130 leaves, the
       median number of free flop-wide slots falls from 38.5 to 17.5 and the
       least from 15 to 3, and four leaves keep fewer than five. The decap
       is kept out of the fences but not away from the leaves, and 15,070 of
       its cells stand beside the large clock buffers. Whether the decap
       caused the ECO's loss is not established. The base itself lost only
       0.09 ns (+1.106 to +1.016 ns).
     - medium
     - Answered in release 1.3. The ECO run on a base without decap
       added 214 cells at +0.091 ns, against 209 at +0.115 ns with it, so
       the decap was not the cause. The base's own margin was
       (review of release 1.2's base, case 4, below).
     - the ECO run without decap (runs/closure-1.3.rst) and run E10
   * - 3
     - The integration notes let a later fix take a spare flop that joins a
       ``clk_core`` leaf and a scan chain. The metal revision's sign-off
       configuration keeps ``clock_tree`` frozen, which covers the tree's
       sinks, so any metal fix that needs a flop fails its own sign-off. The
       20 spare flops cannot be used as configured.
     - low
     - Fixed in Twite-CCE integration notes, section Spare cells: such a
       fix lists the spare flop under ``except`` in the ``[frozen]`` table,
       with its reason. The HELD clear needs no flop.
     - needs a trial of a spare flop on a copy of the ECO database under
       the metal revision's frozen check
   * - 4
     - The spare share has two bases. The stage report gives 2.06% of
       23,307 cells at placement, above the 1.5 to 2% band. The integration
       notes give 1.5% of the 31,397 logic and spare cells of the finished
       base, at the bottom of the band. Both counts are right (the finished
       count, from the DEF, is 30,917 logic cells and 480 spares, without
       decap and fill), but the report does not say which base it uses.
     - low
     - Fixed in Twite-CCE integration notes, section Spare cells, which
       give the finished count as the base (1.8% on run 37) and name the
       stage report's figure as the share at placement.
     - the spares report and the integration notes
   * - 5
     - The documents fall behind the third revision. The integration notes,
       section Revisions, and the README still say that the block comes in
       two revisions. The README of the metal revision (Metal ECO revision,
       section Applying the patch) says that its sign-off configuration has
       no ``[frozen]`` table and no targets, but the configuration now
       freezes the base layers, clock tree, pins, pin order and outline
       against the ECO's finished layout, and bars added, removed, moved and
       resized cells. The finished utilization of the README and of the
       stage reports (54%) counts no decap, which adds 239,798 um2, about
       5.8% of the core.
     - low
     - Fixed in Twite-CCE integration notes, sections Revisions and
       Hand-off views, the metal revision's README and the README, which
       gives the finished utilization with and without decap.
     - none, documents
   * - 6
     - The trial of the metal script ran on the ECO database of run 35. The
       rebuild has since replaced the ECO database, and none of the metal
       revision's own checks was run. These checks are equivalence with the
       doubly patched RTL, the count of cells added, removed, moved or
       resized, the frozen groups, the scan trace and the port traces. The
       bench patch for the clear is not final, so the clear has no bench
       case on the RTL or on the netlist.
     - medium
     - Fixed. The bench patch landed (3582732), and release 1.2 ran the
       metal script, its sign-off and its checks on the release's own ECO
       database (runs/release-1.2.rst).
     - needs the metal revision's checks and sign-off on the current ECO
       database, and the bench's clear cases (the clear between holds, the
       offset sweep against a hold, the clear in reset)

The gate list of the metal script matches the RTL patch for every input. The
RTL clears on ``accept & req_write & (req_index == 13)``, and ``req_write``
and ``req_index`` are ``access_write`` and ``access_addr[5:2]`` of the
register slave. The gates take the same two flops' outputs,
``a5 & a4 & ~a3 & a2 & write`` through the NAND, NOR and two ANDs, and they
take the accept from the GATE pin of ``u_op_gate``, whose enable is
``accept``. Each count bit's next value is ANDed with the inverted clear. The
two ``sg13g2_mux2_1`` (select on the next value, ``A0`` tied low) and the two
``sg13g2_a21o_1`` (``B1`` tied low) that stand in for ANDs give the same
function. Decoding only bits [5:2] is safe, because an address with other bits
set is not a core hit and is never accepted. A remove request keeps the read's
``access_write`` of 0 and never clears. Neither ``access_addr`` nor
``access_write`` is reset, but the accept is 0 until a request arrives, so
the NAND holds the clear off and no X reaches the count. During a core reset,
the context clear and an AXI reset, the accept is held low by ``alive``, the
core's state and ``handshake_down``. A write to HELD that arrives while an
operation abandoned by an AXI reset still runs is accepted only when the core
is idle again. In scan shift the count flops take their scan input. The new
clk_axi-to-clk_core paths are timed like the existing request decode, as
single-cycle paths between the related clocks, and neither ``func.sdc`` nor
``common.sdc`` has an exception that could catch them. In the trial their
worst slacks were +2.142 ns setup at the slow corner and +0.461 ns hold at
the fast corner. The existing decode path from ``access_addr[2]`` to
``u_reg_core.state[1]`` has +3.039 ns, and the op gate's enable check
+4.496 ns with the added load. The trial routed with no DRC or antenna
violation and reported no slew, capacitance or fanout violator. The base's
global route overflow (x = 1,728 to 2,333 um, y = 216 to 288 um) lies inside
the islands' keep-out, more than 100 um from any island. The other figures
hold against the layout. Each island holds 24 cells and 272 um2 (5,443 um2
for all 20, 0.13% of the core, so the start moves from 52.1% to 52.2%). The
grid pitch is 614 by 257 um, and the read-mux islands stand at the west end.
The decap figures add up (16,084 x 33.8 fF + 4,894 x 17.1 fF = 627 pF), and
the deck's devices are those of the kit's decap cells. Of the ECO's
``clk_core`` leaves, 179 of 182 keep at least one free fanout slot. The
mix leaves room for fixes of about ten gates: one more term on the send
decision from the four guide islands, and about four AND-capable spares per
island (two ``sg13g2_and2_1``, the ``sg13g2_mux2_1`` and the
``sg13g2_a21o_1``). A clear of a 16-bit counter would take four islands and
a 32-bit one eight.

Review of release 1.2's base
----------------------------

Release 1.2 was read once more after it landed: its records, the flow's
settings and stages, the three sign-off configurations and the pending list.
A clean clone of its last commit then ran ``make signoff`` once, and its
figures equalled the release's. The base carries the spares and the metal
revision as it should, but it was a weaker base for hand-off than release
1.1's, on the same frozen RTL. These cases failed. Runs 40, E10 and M4 are
the development runs of release 1.3 (runs/closure-1.3.rst), and the release
run repeats them (runs/release-1.3.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The flow's timing did not agree with sign-off's. On release 1.2's
       finished layout the finish stage read +0.269 ns of functional setup
       and sign-off +0.005 ns, on the same path to ``u_ram_desc3``'s
       ``A_ADDR[8]``. (The +1.016 ns of release 1.2's records is in no
       report of that layout.) The flow timed both corners on one nominal
       extraction, read the kit's Liberty where sign-off reads the
       platform's, and its router's extraction gave the clock nets with a
       wide rule two thirds of sign-off's resistance (650 against 1,045 ohm
       on one macro tap net), which put the SRAMs' capture clocks 0.1 ns
       early.
     - high
     - Fixed (6a58738). The stages read sign-off's Liberty views, extract
       with OpenROAD from their DEF and time slow at 1.12 and fast at 0.88
       of nominal capacitance, each scene on its own file. On release 1.2's
       layout the flow then reads +0.0042 ns against sign-off's
       +0.0049 ns.
     - the correlation check in ``make checks`` and ``make eco-checks``:
       in run 40, 29 of sign-off's 30 worst endpoints agree within 2.2 ps,
       and the one explained endpoint differs by 51 ps, where sign-off
       takes a gate's worst slew over all its input arcs and the flow the
       path's own arc
   * - 2
     - Nothing bounded a data transition under Liberty's 2.507 ns. The
       ``sg13g2_xnor2_1`` behind ``u_ram_desc3``'s address drove 151 fF
       with a 1.94 ns edge, a quarter of the period. Its net is neither a
       detour nor a repair that found no site: it feeds the address muxes
       of four descriptor banks whose pins span 545 um, and its route is
       about 1.2 times that. No limit was broken, so no repair acted.
     - medium
     - Fixed (6a58738). Both modes bound the clocks' data paths at 1.0 ns,
       an eighth of the period. Placement's repair then found 1,067 slew
       violations where it had found 287. On release 1.2's layout,
       sign-off's electrical check with the new constraints finds 1,397
       pins over 1.0 ns at the slow corner.
     - sign-off's electrical check, 19 of 19 in run 40; the target check
       still finds no limit on clock paths
   * - 3
     - Global route overflow rose from 6 tracks (release 1.1) to 21 beside
       the south channel in the release that added the decap stage ahead of
       global routing.
     - medium
     - Partly fixed (6a58738), and not by the decap. The base without
       decap (run N1) overflowed by 23 tracks, so the decap was not the
       cause. Decap now goes in after the last global route, from its
       guides, and stays out of gcells whose guides count more nets than
       their adjusted tracks and out of the rows beside the south channel.
       Run 40 ends with 3 tracks over, with the placement that the
       transition bound's repair gives. The overflow moves with placement,
       as earlier trials showed (3 to 43 tracks).
     - run 40; ``route-global-overflow`` stays in ``signoff/pending``
   * - 4
     - The ECO revision added 209 cells at +0.115 ns, against 110 at
       +1.031 ns in release 1.1. The ECO run on a base without decap added
       214 cells at +0.091 ns, and both were held by the base's own
       ``open_state[1]`` path (+0.089 ns without decap), so the ECO lost
       the base's margin, not its sites. Its repair buffers (91 and 92) were there
       in both runs.
     - medium
     - Fixed (6a58738). The base now ends at +0.80 ns, the ECO repairs its
       own paths to 0.9 ns, and decap within 10 um of a new cell gives way
       (78 cells, 2.3 pF). The ECO revision ends at +1.054 ns with 258
       cells added: the patch's 114 (9 flops) and 144 from its repair.
     - run E10; the ECO's frozen table, count and leaf-reach checks
   * - 5
     - The metal revision's check compared the spares in use with a count
       typed in the Makefile (13), which had not followed the two buffers
       added to the patch, so release 1.2's run failed it on a correct
       layout.
     - low
     - Fixed (e6b960a). The check compares the spares that join logic,
       name by name, with the metal script's own list. It failed on a list
       without one row and on a netlist with one more spare joined.
     - ``make meco-checks``: 15 in use, 15 listed, no difference (run M4)

Review of release 1.3's cost
----------------------------

Release 1.3 was read as landed, and a clean clone of it ran ``make signoff``
once with the release's own figures. It is a sign-off that a block owner
accepts, and this review asked what its closure had cost in power and area.
These cases failed. Runs 42 to 45, E12 and M6 are the development runs of
release 1.4 (runs/closure-1.4.rst), and the release run repeats them
(runs/release-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - No record broke the workload's 25.81 mW down, so no recovery could
       be aimed. Sign-off reports four groups only.
     - medium
     - Fixed. ``make power-breakdown`` sorts sign-off's instance table
       into classes and computes the flops' clock-pin share in OpenSTA
       from the same files, within 0.000% of sign-off's total. The clock
       network was 13.16 mW, half the total, and 7.32 mW of it the flops'
       own clock pins.
     - runs/power-1.rst; the script fails on an unparsed line, an
       unclassed instance and a total that misses sign-off's
   * - 2
     - 959 flops were clocked on every cycle and drew 4.35 mW at their
       clock pins, among them the 154-bit chain event, which loads a new
       event on 3% of cycles.
     - high
     - Fixed (8733a47, 8606f18). Sixteen banks sit behind clock gates
       enabled on the cycles that load or read them. The port trace of the
       workload is unchanged, the mutants are caught 30 of 30 and 20 of 20,
       and the ECO and metal patches apply without offset. The base draws
       22.33 mW.
     - sign-off's ``power_mw`` goal (23.2 mW base, 22.9 mW ECO and metal),
       the trace check against 4b2ca7d, run 45
   * - 3
     - ``clk_core`` skew at slow rose from 0.170 to 0.268 ns. The tree
       builder spent its 200 ps bound on purpose, with the SRAM capture
       banks latest, and its own skew figure was half the timer's: it put
       ``sg13g2_buf_1`` on upper nets and did not balance the subtrees
       behind the clock gates.
     - medium
     - Partly fixed (7d99070). The tree takes drive 2 and up, which on the
       gated RTL's placement halved the tree stage's spread (0.415 to
       0.204 ns). Run 45 ends at 0.234 ns with a mean insertion delay of
       1.936 ns. Eight trials of other tree options and of a balance after
       the tree are recorded; none reached 0.15 ns without full-rate
       buffers or latency.
     - the target check's skew rows; open against the aim of 0.15 ns
   * - 4
     - The fix stage inserted 1,944 hold buffers, 1,395 of them on scan
       links, since the chains were stitched by location before the tree
       and most links joined flops on different leaves.
     - medium
     - Fixed (af2b483). A stage after the tree orders each chain by clock
       leaf, keeping the chains' lengths. 5,657 of 6,948 links join flops
       on one leaf, and the finished base has 241 hold cells on a scan
       input against 1,490.
     - the scan shift check on all eight chains; ``flow/hold_cells.py``,
       which fails on an unparsed DEF
   * - 5
     - The hold repair pads an end one ``sg13g2_buf_1`` at a time and left
       207 chains of two to four buffers where one delay cell does the
       work.
     - low
     - Fixed. The fix stage turns each chain into one delay cell where the
       loads keep their hold slack 10 ps above the margin and their setup
       above the aim. 273 buffers went, and the placed cells are 31,268
       against 33,498, within the target of 31,500.
     - the target check's placed-cell row, seen failing on release 1.3's
       layout (33,498) and on 2,000 planted buffers

Review of the 133 MHz grade plan
--------------------------------

The plan for ``twite_cce_133`` was read once against the requirements, the
120 MHz release and the grade's locked limits, for faults in ordinary
operation, at limits and mode changes, and against the budgets. Runs G1 and
G2 are the grade's development layouts (runs/closure-1.5.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A change for the grade in ``rtl/`` or in the shared floorplan, grid
       or settings rebuilds the 120 MHz base, so the ECO's frozen table
       names gates that no longer exist and the metal revision is no longer
       a metal-only change to masks already built.
     - high
     - The grade's RTL is a patched copy, and its constraints, settings and
       tool options are files of its own. A shared script takes a grade's
       figure only where its settings define it, and otherwise runs as
       before.
     - the release record's DEF and GDS checksums of the three 120 MHz
       layouts against release 1.4's
   * - 2
     - Link budgets scaled with the period (2.97 and 3.375 ns) would sign
       off the block with 0.33 to 0.375 ns more of each link than the
       unchanged neighbours can give.
     - high
     - The time outside the pins stays at 3.3, 3.75 and 7.5 ns, so the
       block's own share is 0.83 ns shorter.
     - sign-off's port checks of ``twite_cce_133``
   * - 3
     - A design file copied from the base's keeps 8.333 ns, so the bench,
       the gate simulations and the power activity run at 120 MHz, and the
       project's checks read the base's period, band, cell limit and
       reserve.
     - high
     - ``make grade-rtl`` writes the grade's design file at 7.5 and
       15.0 ns. The target check takes the period from the grade's
       constraints and the band from its settings, and the four-state and
       launch-flop checks take the period.
     - the grade's bench log (``+period_ns=7.5``); ``make grade-checks``
   * - 4
     - Four configurations to verdicts, and four extra-DRC runs of about
       100 minutes, do not fit a session when run one after another.
     - medium
     - The grade is closed in development runs first. ``make signoff``
       runs the grade beside the 120 MHz revisions, and the extra rules run
       side by side on the release GDS, by checksum, outside the restart
       rule.
     - runs/release-1.5.rst
   * - 5
     - The overflow bound of 6 tracks had no check behind it.
     - medium
     - The grade's target check reads the final congestion table of the
       global route stage's log and fails above 6 tracks. The base's row
       in ``signoff/pending`` names the base.
     - the target check, seen failing on release 1.4's 16 tracks
   * - 6
     - A data transition bound of 1.0 ns would hold the grade to a looser
       rule than the base's eighth of the period.
     - low
     - The grade's constraints set 0.94 ns.
     - sign-off's electrical check of ``twite_cce_133``

The grade's own risks were read from release 1.4's paths at 8.333 ns and
answered on the grade's layout. Figures are sign-off's on run G2 at the slow
corner unless marked as the flow's.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 7
     - The chain sequencer's worst paths at 8.333 ns (``chain_pointer[2]``
       to ``chain_evt_data[55]`` through about 25 cells behind a chain of
       ``sg13g2_buf_2`` fan-out buffers, and ``open_state[1]`` to the
       addresses of ``u_ram_desc3`` and ``u_ram_desc2``) would keep +0.02
       to +0.15 ns at 7.5 ns as they are.
     - high
     - Synthesis and every repair stage work at 7.5 ns, and the fix stage
       aims at 0.15 ns. The worst chain event bit keeps +0.489 ns and the
       two banks' addresses +0.86 and +1.21 ns (the flow's).
     - run G2; sign-off's setup of +0.444 ns
   * - 8
     - The context loop still runs along the six context macros, and
       release 1.3's worst path was ``u_ram_ctx5`` ``A_ADDR[2]``.
     - medium
     - No change was needed. The loop's result register keeps +0.626 ns
       and ``u_ram_ctx5``'s address +1.60 ns (the flow's).
     - run G2
   * - 9
     - Address and write data to the two end macros cross about 2 mm in a
       cycle that is 0.83 ns shorter.
     - medium
     - The staging copies sit beside the macros, so B_DIN and B_ADDR keep
       over +3.0 ns. ``u_ram_ctx0``'s read address keeps +1.09 ns (the
       flow's).
     - run G2; ``make grade-advance``
   * - 10
     - The 128-bit and 64-bit buses pass the macro strips in a short
       height, with 4.2 ns inside the block on the north links and 3.75 ns
       on the south links.
     - medium
     - No change was needed. The header skid keeps +0.510 ns and the DMA
       command's output register +0.595 ns against its ready input.
     - sign-off's port budgets of ``twite_cce_133``
   * - 11
     - The core reset reaches the chain sequencer's far flops through about
       30 buffers, many of drive 1 at 0.4 ns slew, with +1.73 ns of
       recovery at 8.333 ns.
     - low
     - No change was needed. The worst recovery is +1.398 ns (the flow's),
       and the 0.94 ns transition bound holds on the reset tree.
     - sign-off's recovery slack and electrical check
   * - 12
     - Hold at the fast corner with the shorter period's tree.
     - medium
     - The fix stage keeps the base's margins. Fast hold ends at
       +0.107 ns on ``u_ram_ctx0``'s B_DIN, with 1,064 hold cells.
     - sign-off's hold slack; the correlation check

Review of release 1.4
---------------------

Release 1.4 was read as landed, and a clean clone of it rebuilt its three
layouts with the release's checksums. These cases failed. The answers are in
release 1.5 (runs/closure-1.5.rst and runs/release-1.5.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sign-off gives the six context banks 7.47 mW, where the Liberty's
       36.0 pJ a read and 42.3 pJ a write at the workload's duty give about
       20 mW. Its power run weights each ``when`` group of the clock pin by
       the product of the pins' duties, although the wrappers drive
       ``A_MEN`` and ``A_REN`` from one net, so a read at a duty of 0.356
       is priced at 0.356 squared. A one-macro probe in OpenSTA gave
       exactly that product.
     - high
     - Listed as ``sram-power-estimate`` with a 'tool:' reason.
       ``make sram-power`` counts each port's edges by enable state in the
       simulator and charges the Liberty's energies, and fails on a missing
       count, pin, table or file. The base's eleven macros draw 20.11 mW,
       against sign-off's 7.58 mW. On these totals the base's recovery
       from release 1.3 is 9.0% (38.32 to 34.86 mW) and misses its 10%,
       limited by the SRAMs, which no recovery changed.
     - ``make sram-power`` with its four planted faults
   * - 2
     - The base's last global route ends 16 tracks over on 13 edges under
       the TopMetal1 straps beside the south channel, where the straps' via
       stacks take Metal3 tracks and bank 1's read data meet the DMA buses.
     - medium
     - Fixed in the grade: global placement keeps 100 x 100 um free west of
       the south mouth, and the grade's route ends 1 track over on 1 edge
       (6 on 5 in run G1). The base does not move, and its row stays.
     - the grade's target check; ``base-route-global-overflow``
   * - 3
     - The kit's extra DRC rules were not run on release 1.4's GDS.
     - low
     - Run on the four GDS of release 1.5 after the verdicts, each
       recorded with the checksum of the GDS it read.
     - runs/release-1.5.rst
   * - 4
     - The README's first paragraph gave about 33,500 placed cells, where
       release 1.4 has 31,268.
     - low
     - Fixed. Each figure of the README names its run.
     - the README
   * - 5
     - ``clk_core`` skew of 0.233 ns and a mean insertion delay of
       1.936 ns stayed open, and at 7.5 ns skew costs more. In the grade's
       first layout (G1) skew was 0.246 ns, the latest flops (bank 1's
       capture words) sat behind ``sg13g2_buf_2`` leaves 0.16 ns after the
       mean, and 151 of the 200 worst flop-to-flop paths lost to skew, up
       to 0.145 ns.
     - medium
     - Fixed in the grade at its cause: its tree takes drive 4 and up. Run
       G2 has 0.174 ns of skew, and 61 of the 200 worst paths lose at most
       0.054 ns. Its hold cells rose from 821 to 1,064 and its mean
       insertion delay is 2.296 ns. The 120 MHz revisions keep theirs.
     - ``make grade-skew``; the target check's skew rows

Review of the 2:1 derivative plan
---------------------------------

One reading of the plan for ``twite_cce_2x1`` against the requirements, the
released 4:1 block and the kit's macro sizes, hunting faults in ordinary
operation, at limits and mode changes, and against the budgets. The plan was
fixed as below before layout. Figures are sign-off's on layout run D8 unless
marked as the flow's.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The header channel lay between context banks 1 and 2 and the DMA
       channel at the east end of the south row, about 1.45 mm apart. The
       reused FC-2 block and DMA engine keep their pin groups, and a chip
       that places them to meet one mouth may find the other link against a
       macro row, where nothing enters below Metal5.
     - high
     - Both mouths lie one above the other: the header channel between
       context bank 2 and the east column, and the DMA pins between context
       bank 5 and the column's lowest band, with centres at x = 2,156 and
       2,177 um. Each link keeps the base's pin order, pitch and layers.
     - the pin map written from run D8's DEF (integration notes); the
       floorplan check's row on the mouths; sign-off's port checks
   * - D2
     - Metal5 straps across the bands kept the rail vias to TopMetal1 out of
       about 8 um on each side in the base, and would take Metal5 from the
       buses running to the passage.
     - high
     - Metal5 straps cross the macros alone. The rails in the band, the
       passage and the column's bands connect to TopMetal1 directly.
     - sign-off's grid and IR checks; the global route ends 3 tracks over
   * - D3
     - In the three-row plan, band A needs two facing 20 um capture rows, the
       300 um guide and its moat, at least 355 um, where the plan gave
       330 um.
     - medium
     - The three-row trial was built with band A at 366 um and band B at
       310 um. The two-row plan, which was taken, has one band of 908 um.
     - runs D1 and D2 (runs/closure-1.6.rst); the floorplan check
   * - D4
     - The three-row plan needs a die at least 2,981 um wide, about
       2.08:1; no outline from 1.8 to 2.08:1 holds it.
     - medium
     - Both plans were judged in the same die of 3,020.16 x 1,409.94 um
       (2.14:1), and the two-row plan was taken for its routing, not its
       width.
     - the target check's outline and aspect rows, seen failing on the
       4:1 base's outline
   * - D5
     - The static drop budget of 3% was tied to the base chip's TopMetal2
       feed pitch, which belongs to the old chip.
     - low
     - The block is held to 3% at its TopMetal1 pins, and the integration
       notes state the feed that the figure assumes (TopMetal2 straps every
       200 um for each rail, 210 feed points a rail).
     - sign-off's IR check; integration notes

The derivative's own risks were answered on its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D6
     - Three macro rows cut the core into two bands joined only past the
       middle row's ends, since a macro row blocks Metal1 to Metal4 and
       Metal5 runs east to west. Every signal between the context pipeline
       and the chain sequencer, register slave and west pins goes round.
     - high
     - Found at global route on the three-row trial: 1,993 tracks over and
       -1.99 ns (1,113 tracks with a 100 um west passage). The two-row plan
       was taken.
     - runs D1, D1b and D2
   * - D7
     - The loop at the centroid of two rows: the banks' transports come from
       both rows, the farthest pin about 1.5 mm away.
     - medium
     - The guide sits at the banks' centroid with a moat on four sides. The
       loop's result register is the block's worst path at +1.181 ns, against
       the metal revision's +1.030 ns.
     - run D8; ``make derivative-skew``
   * - D8
     - The DMA command path turns through the passage to the south mouth, and
       the header bus comes down the same passage.
     - medium
     - The passage between the mouths, and the first 40 um of each column
       band behind its mouth, are kept free of cells in global placement. The
       DMA command's output register keeps +1.38 ns and the ports +2.16 ns
       (the flow's).
     - runs D2 to D8; sign-off's port budgets
   * - D9
     - Descriptor bank 3, at the column's top, is read from the chain
       sequencer across the passage (band B in the three-row plan).
     - medium
     - Its address keeps +1.47 ns (the flow's), and its advance is within
       the band.
     - run D8; ``make derivative-advance``
   * - D10
     - The 128-bit and 64-bit buses at the two mouths, 180 DMA pins wider
       than the 139 um channel.
     - medium
     - The DMA pins run on under the column's lowest band, which stands
       110 um above the south edge. The header skid keeps +1.19 ns (the
       flow's), and the port registers lie within 0.090 ns of the mean
       arrival.
     - sign-off's port budgets and port skew
   * - D11
     - The reset's and the clock tree's spread over a squarer die.
     - medium
     - ``clk_core`` skew is 0.181 ns at slow, against the aim of 0.15 ns, and
       the worst recovery keeps +3.39 ns (the flow's). The skew costs the
       worst paths up to 0.13 ns, with over a nanosecond of setup left.
     - the target check's skew rows; ``make derivative-skew``
   * - D12
     - Hold at the fast corner on the context banks' B_DIN nets, which lost
       up to 0.05 ns from the repair's estimate to the extracted wires on
       the two-row trial (+0.104 ns at fast, +0.165 ns at slow).
     - medium
     - The fix stage's margins are 0.25 and 0.13 ns. Hold ends at +0.291 ns
       at slow and +0.116 ns at fast.
     - sign-off's hold slack
   * - D13
     - A macro's pin edge 0.26 to 0.30 um from the next Metal1 track lets the
       router take the track at 0.18 um from the edge shapes, where rule
       M1.e asks 0.22 um beside a wide line, and the router's checker does
       not read that rule.
     - high
     - Found by sign-off's DRC on run D5: 60 faults under descriptor bank 1
       (edge 0.295 um above a track). The floorplan moves a macro out of
       that window, so bank 1 rose by 0.025 um.
     - sign-off's DRC on runs D6 to D8

Review of release 1.5
---------------------

Release 1.5 was read as landed, and a clean clone of it rebuilt and signed
off its four configurations with the recorded checksums. These cases failed.
The answers are in release 1.6 (runs/closure-1.6.rst and
runs/release-1.6.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sign-off's static drop is computed at its own power, in which the
       SRAMs are about 12.5 mW short, and no run was made at the counted
       power.
     - medium
     - ``make ir-counted`` runs OpenROAD's static drop twice on sign-off's
       activity and supply points: once as sign-off does, and once with each
       macro's power set to its figure from ``make sram-power``
       (``set_pdnsim_inst_power``). It fails on a missing macro row, an
       unread report or a missing figure. On the base the counted run moves
       the worst drop by less than 1 uV (VDD 1.13 mV, VSS 1.31 mV at the
       typical 1.20 V), because the worst points lie in the standard-cell
       band and the macros' own pins drop 0.16 mV at most. The derivative's
       figures are in the integration notes.
     - ``make ir-counted``, seen failing on a report without
       ``u_ram_desc2`` (tests/cases)
   * - 2
     - The grade's drive-4 tree added 243 hold cells, and their cause was
       read only by the kind of pin they end on.
     - medium
     - Each hold cell is now read by the path it serves, with the clock
       arrival at each end, in both modes at both corners
       (``flow/hold_paths.tcl``). Of the grade's 1,064 cells, 792 lie on
       paths whose capture clock is later than the launch clock, by 68 ps on
       average, but on register paths the trees' mean arrivals differ by
       8 ps, and the rest is the 5% derate on the clock branches after they
       part. Against the aim without the hold cells, 13 are owed to tree skew
       alone. The grade's 271 cells over the base's 793 lie on flop-to-flop
       (+231) and port paths (+41) behind its deeper tree, whose launch
       clocks arrive 0.14 ns later at fast. 262 cells in both are flop to
       SRAM input paths, where the macro's hold time outweighs its early
       clock. Balancing the tree's arrivals frees few cells, so the
       derivative keeps the base's tree from drive 2; its 1,423 cells read
       the same way (48 owed to tree skew alone).
     - ``make grade-hold-paths``, ``make derivative-hold-paths``
   * - 3
     - Fast hold ends at +0.107 ns in the grade and +0.109 ns in the 120 MHz
       revisions, under the fix stage's aim of 0.11 ns.
     - low
     - The released layouts do not move, so their figures stand. In the
       derivative the B_DIN nets' loss from the repair's estimate to the
       extracted wires was read (up to 0.05 ns on run D2), and its margins
       are 0.25 and 0.13 ns, so that it meets the aims of 0.2 and 0.11 ns.
     - sign-off's hold slack of ``twite_cce_2x1``
   * - 4
     - Release 1.5's clean-clone run of four configurations took 2 hours
       18 minutes, and a fifth would add to it.
     - medium
     - The derivative was closed in development runs first. ``make
       signoff`` now builds the three 120 MHz layouts and then runs their
       sign-off runs side by side with the grade's and the derivative's. The
       first attempt took 85 minutes to the verdicts, but five runs on all
       cores together ran the machine out of memory and the metal revision's
       run was killed; each run now takes 3 cores and at most four run at
       once.
     - runs/release-1.6.rst timings
