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

Checks that held
----------------

- Bypass depth. A read at P0 sees the write of an event at least six cycles
  ahead of it, and k = 5 is a same-edge collision that the macro does not
  resolve, so five entries are needed and enough.
- Latency. The DMA command is at the port six cycles after the header
  handshake, inside the bound of 7.
- Macro figures. The sizes (1.584 mm2 in all), the signal pins on one edge,
  the clock-to-DOUT of 6.56 ns and 6.42 ns at the slow corner and the 2 mm
  transports (about 1.1 ns buffered) agree with the PDK's views.
- Channel tracks. The 92 north signals have 416 vertical tracks of Metal2 and
  Metal4 in the 100 um channel, and the 180 south signals 833 in the 200 um
  channel.
- ECO size. The late change needs about 100 instances, within the 300
  allowed.
