Twite-CCE specification
=======================

Twite-CCE (block ``twite_cce``) executes FICON channel command word (CCW)
chains for up to 512 open exchanges on the adapter's four 4GFC ports. It lies
between the FC-2 block to the north and the host DMA engine to the south. The
FC-2 block sends parsed IU headers and pacing credits. The engine answers each
request by issuing DMA commands that move the IU's data, and it collects
ending status for firmware. Firmware opens and closes exchanges, writes CCWs
and pops ending status over AXI4-Lite.

The block is built in the IHP SG13G2 PDK for 120 MHz at the slow corner (1.08
V, 125 C). It is one flat hard block of about 30,000 placed cells and eleven
SRAM macros. At this size a split into hardened partitions gains nothing, so
there is one sign-off level and the flat timing is the block's timing.

Port formats, registers, the context layout, the send and placement rules,
ordering and resets are given in Twite-CCE interface.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - unit
     - module
     - clock
     - job
   * - ingress
     - ``cce_ingress``
     - ``clk_core``
     - takes headers on the ``hdr_`` link and turns each into a header event
   * - pacing
     - ``cce_pacing``
     - ``clk_core``
     - takes credit returns on the ``crd_`` link, in any order across
       exchanges, and turns each into a credit event
   * - context pipeline
     - ``cce_ctx_pipe``
     - ``clk_core``
     - grants one event a cycle, reads the exchange's 192-bit context,
       updates it and writes it back, and makes the send, placement,
       pending and status decisions
   * - chain sequencer
     - ``cce_chain_seq``
     - ``clk_core``
     - fetches CCWs from the descriptor memory into its prefetch store,
       keeps the pending map, forms DMA commands on ``dma_cmd_`` and takes
       completions on ``dma_cpl_``
   * - status unit
     - ``cce_status``
     - ``clk_core``
     - keeps the ending-status ring and its reservations, and pops entries
       for the register slave
   * - register slave
     - ``cce_axi_regs``
     - ``clk_axi``
     - AXI4-Lite slave with CTRL, STATE and ``irq``, and the requests to the
       core for every register marked "core"

The macros, clock gates and synchronizers are used only through wrappers:
``cce_ram_ctx``, ``cce_ram_desc``, ``cce_ram_status``, ``cce_clock_gate``,
``cce_reset_sync`` and ``cce_sync2``. The SRAM wrappers tie the BIST inputs
inactive and A_DLY and B_DLY to 1, as the macro datasheet requires, and gate
the macro enables with ``scan_en``.

Context pipeline
----------------

Events
~~~~~~

Five sources offer events to one arbiter:

- header events from the ingress unit,
- credit events from the pacing unit,
- completion events from the chain sequencer's completion port,
- chain events from the chain sequencer (open with the first two CCWs, chain
  advance with a refilled next CCW, and issue for a pending exchange),
- close requests from the register slave.

Each source holds its event in its own skid buffer until it is granted, so no
event is lost. The chain sequencer picks its next chain event round-robin
among the waiting open event, the heads of the four port prefetch queues and
the issue event. The arbiter grants one event in each cycle in which any source
offers one, in round-robin order. It does not look at queue space downstream,
and the pipeline has no stall. The pipeline therefore takes one event a cycle
in total, and a source sees back-pressure only while the sum of the offered
events exceeds that rate.

Stages
~~~~~~

Cycles are counted from the header handshake on ``hdr_``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - P0
     - 1
     - arbitration, read address to port A of the six context macros,
       exchange compares against the events ahead
   * - P1
     - 2
     - macro read, DOUT captured in flops beside each macro
   * - P2
     - 3
     - context moved to the update cluster and merged with the writes not
       yet in the macro (k = 2 to 5)
   * - P3
     - 4
     - update loop with the k = 1 select, pacing and residual arithmetic,
       send, split and status decisions, write-data select into the result
       register, DMA and prefetch requests written to their queues
   * - W0
     - 5
     - result moved to staging flops beside each macro
   * - W1
     - 6
     - macro write through port B
   * - S0
     - 5
     - the chain sequencer forms the DMA command in its output register
       beside the south channel
   * -
     - 6
     - ``dma_cmd_valid`` at the port

A header accepted in cycle 0 therefore shows its DMA command at the port in
cycle 6 when nothing contends. The testbench reports
``header_to_dma_cycles`` as the number of ``clk_core`` edges from the header
handshake to the edge that raises ``dma_cmd_valid``, which is 5 here, two
inside the bound of 7.

Bypass
~~~~~~

An event reads the macro at P0 and its result lands in the macro at W1, five
cycles later. A second event on the same exchange k cycles behind reads before
the first event's write for k = 1 to 4. At k = 5 the read and the write fall
on the same clock edge, where the macro leaves the read data undefined. So the
bypass is five deep, and from k = 6 on the macro holds the right data.

The five results are held in the result register (k = 1 and k = 2), the
staging copy (k = 3) and two write-history registers (k = 4 and k = 5), all at
the update cluster. For k = 2 to 5, P2 merges the newest matching value with a
priority mux whose one-hot selects come from the compares made at P0 and P1.
Only k = 1 is selected inside the update loop, by a 2:1 mux whose select was
compared at P2.

Update loop
~~~~~~~~~~~

The loop runs from the result register through the k = 1 select, the pacing
and residual arithmetic and the send decision to the write-data select and
back into the result register. It must close in one cycle, because the next
event on the same exchange needs its result in the following cycle, and no
pipelining can remove it. Its logic is kept in one compact cluster under the
north channel (see Floorplan).

The loop is closed by cycle-exact restructuring of the RTL (one-hot selects,
compares made a cycle early, parallel prefix arithmetic) and by placement. The
first plain RTL of the context pipeline is kept as the reference. It selects
all five bypass values at P3, from the result register, the staging copy and
three write-history registers, and the restructuring moves k = 2 to 5 into the
P2 merge. Each restructured revision must reproduce the reference's port trace
cycle for cycle on the sustained workload, and a script compares the two
traces. A revision that differs in any cycle is not used.

Requests and sends
------------------

Waiting requests
~~~~~~~~~~~~~~~~

A DATA request waits in the context with its length (``req_len`` and
``req_vld``), and a CMDRESP request waits as the flag ``rsp_wait``. The FC-2
block keeps at most one of each waiting in an exchange (Twite-CCE interface,
section Header link). Because waiting requests take no
space in the ingress unit, ``hdr_ready`` does not depend on them, and ACK
headers, which may be what a waiting request needs, always get in.

The events that evaluate the send decision and the order of its checks are
given in Twite-CCE interface, section Send rule. They include the ACK that
clears an outstanding acknowledgment, which the base rule does not need but
the revised credit rule does (see Late change). P3 evaluates with one flag
that the event decode sets at P2 for every event but the clear, a CLOSE and a
header with a bad type or length.

- A request that waits for credit stays in the context, and the credit event
  that raises the pacing count sends it.
- A request that could be sent but finds a queue without space marks the
  exchange pending, in the ``pend`` context bit and in a 512-bit pending map
  in the chain sequencer. The chain sequencer offers an issue event for the
  exchange once entries free. That event clears ``pend`` and evaluates the
  decision again with queue space kept for it, so it is not marked again
  (see Queues). Other events leave ``pend`` as it is, so the map bit is set
  only when ``pend`` was clear.
- A DATA request whose next CCW is still being fetched waits for the chain
  advance event that brings it.

No event waits on a queue that only its own progress can empty. Completions
are taken whatever the state of ``dma_cmd_ready``, and the north links keep
taking one event a cycle while the DMA engine holds ``dma_cmd_ready`` low.

Placement over CCWs
~~~~~~~~~~~~~~~~~~~

The context holds the current CCW and the next CCW of the chain, so a DMA
command is built from the context alone. The descriptor memory is read only to
refill the next CCW.

An IU spans at most two CCWs. An IU that crosses the end of its CCW with
chain-data set is split at P3 into two DMA commands, the next CCW moves up to
current, and a prefetch request refills the next. Where the two CCWs hold less
than the IU asks for, the IU is shortened to what they hold. The chain
sequencer therefore issues no command of its own, and the design has no
chain-busy mode. Chains of short CCWs cost descriptor rate, IU count and
pacing credits, but not context rate (see Known limits).

In flight and ending status
~~~~~~~~~~~~~~~~~~~~~~~~~~~

P3 counts every DMA command in flight in the context (``inflight``, at most
15), and each completion decrements the count. The ending status is posted
only when a status is parked, the in-flight count is 0, no request waits and
the exchange is not pending. Whichever event reaches that state posts it, most
often the last completion. So the status is posted only after the DMA engine
has reported all of the exchange's data, and a DMA error is still reported in
it. A STATUS header cancels the requests of the exchange that have not been
sent, because the device sends no more credits for an operation that it has
ended, so a waiting request does not hold the status back.

Status reservations
~~~~~~~~~~~~~~~~~~~

Each successful open reserves one entry of the 512-entry status ring. The
reservation is used when the status is posted and freed when the entry is
popped, or when the exchange is closed before it posted status. An open is
refused with SLVERR when all 512 entries are reserved. So the ring cannot
overflow, however often exchanges are closed and reopened before firmware
pops.

Generations
~~~~~~~~~~~

The 4-bit generation of each open is carried in the DMA command tag and
returned in the completion. A completion whose generation differs from the
context's, or for a CLOSED exchange, is dropped and counted. Chain events
carry the generation of the open they belong to (for an open event, the one
after the context's). A chain advance applies only when the exchange is OPEN,
the generation matches and a prefetch is outstanding (``pf_busy``). Otherwise
it is dropped without being counted, so a CCW prefetched for an old open is
never used by a new one.

The generation bounds how long a command or prefetch may stay out. This gives
two obligations on the rest of the adapter:

- Firmware and the DMA engine must not let an exchange be reopened 16 times
  while a DMA command or a prefetch of an older open of it may be
  outstanding. The 16th reopen has the old generation again, and its context
  would take the old completion or CCW.
- The DMA engine must be reset or drained with the core, because the
  generations restart at 0 after ``rst_core_n`` (see Twite-CCE integration
  notes).

Queues
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - queue
     - written and read
   * - DMA command queue (8 entries)
     - written at P3, two entries for a split IU, and read at S0
   * - prefetch request queue (4 entries)
     - written at P3 for each CCW move, read by the chain sequencer
   * - prefetch store (``PREFETCH_DEPTH`` CCWs per FC port)
     - filled from the descriptor banks ahead of need, read for each refill
   * - pending map (512 bits)
     - set at P3, cleared when the scanner takes the bit for an issue event

P3 writes a queue only while it has a free entry, which it knows from a count
at the start of the cycle. Every send and chain move needs at most one send's
worth of space, two DMA command entries and one prefetch request (Twite-CCE
interface, section Send rule), so the check is one flag (``room_q``) computed
in the cycle before from the counts, the kind of the event in P2 and the
pending state. The send decision reads that flop and has no more logic than
with a single threshold. The free counts are taken at P3 and returned when an
entry is read, so they already include requests that sit in P3's output
register. With the reservation at P3 and 8 entries, the queue does not limit
the event rate. The sustained workload run reports the rate as
``event_rate_pct``, which must be 100.

The pending map is 16 groups of 32 bits. The scanner copies one group a cycle
and searches the copy in the next. It stays on a group that holds a bit until
it takes one and then moves on, so every group that holds a bit gives one
issue event in each round. Inside a group it takes the first bit above the
one it took last there, or the lowest bit when none lies above. A set and a
clear of one bit in the same cycle leave it set, so the exchange is offered
again.

The scanner takes a bit only while both queues have room for one send
(``queues_free``) and no other issue event is on its way. An issue event is on
its way (``issue_busy``) from the cycle after its take through the cycle after
its P3, in which ``issue_done`` is high and the next take may already follow.
While the map holds a bit or an issue event is on its way (``issue_reserve``),
every other event sees room only beyond two sends' worth, that is six free
DMA command entries and three free prefetch requests. One send's worth is for
the issue event on its way and one for the next take. So an issue event
always finds room at P3, and the next take never waits for space that other
events took after the previous one.

``room_q`` is formed in the cycle before P3 from ``issue_reserve`` and the
kind of the event in P2. An event at P3 therefore needs six and three when the
map held a bit or an issue event was on its way in the cycle before, and the
reserve lags the pending state at both ends:

- The P3 that marks an exchange pending raises ``pend_set_valid`` in the next
  cycle, and the map bit is set in the second cycle after that P3. Events at
  P3 one and two cycles after the marking still need only two and one, unless
  the map already held a bit or an issue event was on its way. The reserve
  begins with the third cycle.
- ``issue_done`` is high in the cycle after the P3 of an issue event, and
  ``issue_busy`` clears at the end of that cycle. Events at P3 one and two
  cycles after the P3 of the last issue event therefore still need six and
  three, and the reserve ends with the second cycle.
- The issue event itself needs two and one, since ``room_q`` sees its kind
  at P2.

An exchange that P3 marks pending is evaluated by its issue event within
32,808 ``clk_core`` cycles of that marking, counting only the cycles in which
``dma_cmd_ready`` is high. A DMA engine that keeps ``dma_cmd_ready`` low bounds
nothing, since the DMA command queue then never drains. The bound holds at the
worst legal load, which is:

- all 512 exchanges pending at once, each with a split IU that needs two DMA
  commands and a prefetch,
- the header, credit and completion links and the close requests each
  offering an event in every cycle, so that the chain sequencer's events are
  granted only in every fifth cycle,
- every port prefetch store full, an open waiting and an issue event ready,
  so that the chain sequencer always has six candidates,
- firmware writing OPEN back to back, each open reading the descriptor bank
  that the head of the prefetch request queue is waiting for.

It is derived as follows:

- Takes. The bits between the group's last take and the exchange's own bit
  are at most 31, and each is taken at most once before it, because a bit
  that is set again lies behind the take. Before each take from its group,
  each of the 15 other groups gives at most one. So at most 15 + 31 x 16 =
  511 takes come before the exchange's own, which is the 512th.
- Issue event. The arbiter grants the chain sequencer at least once in 5
  cycles, and the chain sequencer's output loads a candidate at each grant
  and takes each of its six candidates at least once in six loads. An issue
  event is therefore loaded within 6 loads (30 cycles) of its take and
  granted at the next load, 5 cycles later. It is evaluated at P3 3 cycles
  after the grant, and the next take can follow in the cycle after that, 39
  cycles after the previous take.
- Prefetch space. Other events cannot take the last two free prefetch
  requests, so the next take finds one unless none was read since the previous
  take. Counting from the previous take, the chain sequencer is granted in
  every fifth cycle, so its n-th load is at cycle 5n at the latest. The head
  of the prefetch request queue waits for its port's store to free an entry.
  The chain output takes that port's head by the sixth load (cycle 30), and
  the port's reserved count falls only on the edge after ``taken_q`` is set,
  so the store has room for the read 2 cycles later (cycle 32). An open holds
  its banks from its read until the chain output takes it. If one holds the
  head's bank when the room returns, it is in OFFER 2 cycles later, before the
  next load. The port head and the open are candidates of one round robin. A
  port head taken at the sixth load comes after the five other candidates, the
  issue event included, so only the three other port heads can come before the
  open. A port head taken earlier leaves the issue event as a fourth. Either
  way the open is taken by the tenth load (cycle 50), and the bank is free
  from the next cycle. The read follows within 2 cycles once the bank is free,
  one of them for a descriptor write that has waited two cycles. This holds
  because the core takes one register access at a time and holds an OPEN until
  its open event has passed P3. No OPEN can follow the write into the bank in
  the next cycle, and no write can wait while an open holds the bank. The read
  reaches ``queues_free`` 2 cycles later, so the next take follows within
  50 + 2 + 2 = 54 cycles of the previous one. We keep 64 cycles for this step,
  as before. The margin covers a chain sequencer granted at shorter intervals,
  where an open that has not reached OFFER can be passed over once and is
  taken one round later, at most 62 cycles after the previous take.
- DMA space. While ``dma_cmd_ready`` is high one DMA command entry returns in
  every cycle, so the two entries for the next take return within 4 counted
  cycles, well inside the 64.
- Total. Takes therefore follow one another within 64 cycles. The map bit is
  set 2 cycles after the marking, the exchange's take is at most the 512th
  after that, and its issue event is evaluated within 38 cycles of its take,
  which gives 2 + 512 x 64 + 38 = 32,808 cycles.

Protocol models
---------------

We check the exchange protocol and the context pipeline with two small Murphi
models in ``model/murphi``, run by ``make model``. Each case runs on two
threads with a limit of 300 s, and the run fails when a case ends otherwise
than listed under Results, a time-out or a build failure included. The models
are not part of CI.

- The message model holds firmware, the FC-2 block, the device, the DMA
  engine and one context for each exchange. Every event is applied to the
  context in one step, as the pipeline promises, and the DMA command queue,
  the commands held by the DMA engine and the prefetch request queue are
  modelled as queues. It runs with the base and with the revised credit rule.
- The pipeline model steps one clock edge a rule. Five sources with one skid
  buffer each, the round-robin arbiter, the macro read at P0 and write at W1,
  the five-deep bypass, the DMA request queue and the pending map are
  modelled, and a read on the edge of a write to the same word returns
  undefined data.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - message model
     - pipeline model
     - design
   * - exchanges
     - 2
     - 2 (one takes only credits)
     - 512
   * - generation
     - mod 2
     - mod 2
     - mod 16
   * - pacing count
     - 0 to 2
     - 0 to 1
     - 0 to 255
   * - commands in flight
     - 2
     - 1
     - 15
   * - DMA command queue
     - 2 entries
     - 2 entries
     - 8 entries
   * - prefetch request queue
     - 1 entry
     - not modelled
     - 4 entries
   * - DATA length
     - 1 or 2 bytes
     - not modelled
     - 1 to 2,048 bytes
   * - CCWs
     - chains of 4 and 1
     - not modelled
     - 2,048 shared
   * - length of a run
     - 3 opens
     - 6 new events
     - any

The message model checks that every command in flight belongs to the open
that counts it, that every byte goes to the host address its place in the
data stream maps to, that no other command comes between the two parts of a
split, that status is posted only with nothing of the open left, that no
waiting request is left without an event to evaluate it, and that every open
can reach ENDED. The pipeline model checks that each event at P3 sees the
context that a one-step update in grant order would give, that no undefined
macro data reaches the update loop, that the queue never overflows and that a
pending exchange is never lost.

The models leave out the accumulated status bits, the counters, the
completion's error bit, chain-command, the register slave and its crossing,
descriptor rewrites during a fetch, and everything past the run lengths
above. The pipeline model also leaves out CCWs and placement, CMDRESP and the
acknowledgment, and the status queue. The revised rule runs with 1-byte IUs
only, because with 2-byte IUs it passes 6 million states and does not end in
300 s.

Results
~~~~~~~

The last run was made with the RTL frozen at commit 4b2ca7d, and every case
ended as listed. The whole run took 7 min 51 s on the shared machine,
generation and compilation included.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 14 8 24

   * - case
     - constants
     - states
     - rules fired
     - time
     - end
   * - exchange_base
     -
     - 1,364,598
     - 23,298,054
     - 104 s
     - no error
   * - exchange_revised
     - ``REVISED`` true, ``LEN_MAX`` 1
     - 2,783,960
     - 41,154,059
     - 203 s
     - no error
   * - exchange_gen_wrap
     - ``GEN_GUARD`` false
     - 20,308
     - 144,957
     - 1 s
     - old open's completion taken by a new open
   * - exchange_ack_silent
     - ``REVISED`` true, ``ACK_SENDS`` false
     - 561
     - 2,196
     - 0 s
     - no event left undone
   * - exchange_early_status
     - ``STATUS_WAITS`` false
     - 94
     - 353
     - 0 s
     - status posted with data in flight
   * - pipeline
     -
     - 1,039,518
     - 2,967,367
     - 80 s
     - no error
   * - pipeline_bypass4
     - ``BYPASS_DEPTH`` 4
     - 164,587
     - 258,977
     - 4 s
     - undefined macro data reached the update loop

The models read no RTL, and the three passing cases explore the same number
of states as before the pending scanner changed. The broken variants stop at
the first error either thread finds, so their counts vary from run to run, and
the times vary with the load on the machine.

The pending scanner of commit 4b2ca7d lies outside both models, so this run
says nothing about it. The message model has no scanner. Its issue event is a
free step for any pending exchange at any time, whatever room the queues have,
so it covers every order in which the scanner can take exchanges, but not the
reserve, and nothing in it bounds the wait. The pipeline model offers the
issue event of the lowest pending exchange once the DMA request queue is
empty, and holds back no offer while an issue event is on its way. Only
exchange 0 can be marked pending there, so neither the order of the groups
nor the round robin inside one can show, and no event sees the reserve. That
an issue event always finds room at P3, and the bound of 32,808 cycles, rest
on the derivation under Queues and on the testbench's pending load
(``+test=pending_bound``, also run at the end of ``+test=chain``). A model of
the scanner would need two exchanges that send and can be pending at once, a
DMA request queue deep enough for the reserve, and the prefetch request queue,
none of which the pipeline model has.

Readings taken by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the interface was silent, the models took the simplest reading. The
interface now states these readings:

- one IU sent or dropped per event, CMDRESP first, and a drop at the end of
  the chain needing no credit and no queue space,
- the same queue space for every send,
- the order of the checks in the send decision and the life of the held flag,
- a next CCW of count 0 left out of a split,
- an ACK with no acknowledgment outstanding taken and evaluated,
- posting that does not wait for an outstanding prefetch,
- a completion of another generation dropped and counted in every state.

Three readings of the models differ from the RTL. In the pipeline model every
event clears the pending flag and sets it again if space is still short, and
the issue event is offered once the DMA request queue is empty. In the RTL
only the issue event clears ``pend``, and the scanner offers it once both
queues have room and no other issue event is on its way (see Queues). In both
models every event needs one send's worth of queue space, while in the RTL an
event other than the issue event needs two sends' worth in the window that
Queues gives, which follows the pending state by up to two cycles at each
end. The reserve only turns some sends into pending marks, which the issue
events then serve within the bound given under Queues, so the models were not
changed. The models keep firmware from reopening an exchange while a command
or prefetch of the generation it would take is outstanding, which is the
first obligation under Generations. They let the FC-2 block send DATA at any
time.

Counterexamples
~~~~~~~~~~~~~~~

Each broken variant must fail, and the run script fails otherwise. The
sequences they found are cases for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - variant
     - sequence found
     - testbench case
   * - generation not checked
     - A command of the first open is still held by the DMA engine when the
       exchange is closed and reopened until its generation comes round. Its
       completion is taken by the new open.
     - ``+test=exchanges`` holds completions over four reopens and sees
       them dropped, and opens one exchange 17 times. A completion held over
       15 reopens, which the model asks for, is not in the testbench yet.
   * - ACK does not evaluate
     - Under the revised rule a request is held at pacing 1 with an
       acknowledgment outstanding. Nothing sends it after the ACK.
     - ``+test=credits`` with ``+credit_rule=revised`` in the ECO revision
       (held at pacing 1, CMDRESP takes the last credit, then a credit and
       the ACK send it, and HELD_COUNT is 1)
   * - status posted on the header
     - DATA is sent, and STATUS arrives with its command in flight. Status is
       posted at once.
     - ``+test=status`` (status behind a data IU waits for a delayed
       completion)
   * - bypass four deep
     - Two events of one exchange granted exactly five cycles apart. The
       second reads the macro on the edge of the first's write.
     - ``+test=chain`` (headers, credits and completions of one exchange at
       distances 1 to 6). A distance that the run does not reach is printed
       as a note and does not fail.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 36 24 26

   * - memory
     - macros
     - organization
     - access
   * - context
     - 6 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 192 bits, slice n in macro n
     - port A read at P0, port B write at W1
   * - descriptors
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2,048 CCWs, bank from index bits [1:0]
     - chain sequencer reads, register writes
   * - status ring
     - 1 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 ending-status words
     - status unit writes and pops

An open reads the banks of both its CCWs in the same cycle, since CCWs i and
i + 1 always lie in different banks, and holds the two words in their capture
flops until its open event is taken. Prefetch reads wait for those banks
meanwhile. A register write to a bank that the chain sequencer is reading
waits, and a write that has waited 2 cycles takes its bank ahead of the
reads.

Macro timing
~~~~~~~~~~~~

The macros are slow against the 8.333 ns period, and their timing sets the
placement of the flops around them. From the slow-corner models:

- Clock-to-DOUT is 6.56 ns for the two-port macro and 6.42 ns for the
  single-port macros at a sharp clock and a light load. For the two-port macro
  it rises to about 6.69 ns at a 0.2 ns clock slew and 34 fF.
- With the 5% late derate, 6.69 ns becomes 7.02 ns. With 250 ps of
  uncertainty, about 1.0 ns is left for the DOUT wire, the capture flop's
  setup and clock skew (1.2 ns at the lightest load).
- Every DOUT therefore goes straight to a capture flop beside its macro, and
  no logic sits between them.
- The inputs have a small or negative setup and a large hold (1.02 ns on B_DIN
  and 0.89 ns on B_ADDR). A staging flop beside the macro gives about 0.36 ns,
  which misses.

So the clock tree clocks each macro about 0.8 ns ahead of its own capture and
staging flops at the slow corner. With 50 ps of hold uncertainty, B_DIN then
needs 1.02 - 0.8 + 0.05 = 0.27 ns and the staging flop gives 0.36 ns. The same
0.8 ns is added to the DOUT capture margin. The P0 address path, which starts
at the arbiter, loses 0.8 ns and is planned with over 2 ns of setup slack.
Where the fast corner still misses hold, delay cells on the macro inputs are
counted in the repair budget, up to about 580 cells. That is one for each data
and address input that a macro writes from (6 x 41 + 4 x 73 + 41 = 579).
Figures from the macro models are estimates until they are checked on the
extracted layout.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - clock
     - func period
     - scan_shift period
     - domain
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - all logic but the register slave
   * - ``clk_axi``
     - 16.666 ns
     - 40 ns
     - register slave and ``irq``

The chip divides ``clk_axi`` from the core source, and its rising edges
coincide with every other ``clk_core`` rising edge at our pins. We time the
two clocks together, so paths between them are ordinary register-to-register
paths. Both trees are built to the same insertion delay at the crossing
registers.

A level still crosses badly in both directions. An AXI-domain level is seen by
two core edges, and a one-cycle core pulse can fall between two ``clk_axi``
edges. So each request and acknowledge between the domains is a toggle, and
the receiver acts once when the toggle differs from its own registered copy.

Resets
~~~~~~

``rst_core_n`` and ``rst_axi_n`` are active low and may change at any time.
Each passes a two-stage synchronizer in its own domain (``cce_reset_sync``)
when it is asserted as well as when it is released, so every flop of the
domain enters and leaves reset just after an edge of its own clock. The
synchronizer's first stage is the only flop that samples a reset pin in
functional mode, and the reset pins of the other flops are timed for recovery
and removal from its second stage. The reset pins are the block's only
asynchronous inputs.

A domain enters reset on the second edge of its own clock after the pin falls,
or on the third where the first stage goes metastable, and it leaves reset on
the second or third edge after the pin rises. Until it enters reset its
outputs keep their values and its links go on, so a neighbour sees an output
change only just after an edge of that output's own clock, and a transfer in
those edges still takes place. The same holds for the flops that launch into
the other domain, which therefore never change inside that domain's setup
window.

Each domain also sends the other a copy of its reset. A flag flop
(``axi_up`` in the register slave, ``alive`` in the core) is cleared by the
domain's synchronized reset and set on the first edge after the release, and
a two-stage synchronizer without reset (``cce_sync2``) turns it into the copy
(``axi_copy_n``, ``core_copy_n``). The copy is sent to the other domain, and
because the clocks are synchronous it crosses as an ordinary timed signal.

The request and acknowledge toggles and each side's copy of the incoming
toggle have no reset. While either copy is asserted, a side acts on no toggle,
clears its outgoing toggle on the next edge and loads its copy of the incoming
toggle from it. When both copies are released each toggle equals its copy, so
a reset of one domain alone creates no false request or acknowledge.

The slave's held address, kind and write data have no reset either. They load
only at an AXI handshake, so a reset of the slave alone never changes them
while the core may still take a request. The core copies the request data
into its own register when it accepts the request, because the slave can
start its next access while an operation whose answer was dropped goes on.
The core answers with the toggle value it took at acceptance. After a reset of
the slave that value has been reloaded from the cleared toggle, so the answer
of an abandoned access changes nothing, and the core takes no new request
until the abandoned operation has ended.

A read of STAT_POP removes its entry by a second request, which the slave
sends from its REMOVE state. The request waits there for two ``clk_axi``
edges, so it goes out no sooner than the third edge after the R handshake. A
fall of ``rst_axi_n`` before the handshake has by then reset the slave, also
where the first stage went metastable, and the removal is abandoned. A pop
whose response a master in reset takes in the edges before the slave enters
reset therefore leaves its entry at the head.

Each side also sees whether the other is up, through a two-stage synchronizer
in its own domain. The core's flag (``core_up``, set once the context clear
is done and the core's copy is released) reaches the slave, which reads it as
STATE bit 0 and answers an access to a core register with SLVERR while it is
low. The slave's ``axi_up`` reaches the core, which accepts a request only
while it is high and the core itself is out of reset. A core access waits in
the slave until the slave's own copy is released. No port accepts a transfer
while the logic behind it is in reset, and after ``rst_core_n`` the context
pipeline writes all 512 contexts CLOSED before any ready rises. What each
reset does at the ports is given in Twite-CCE interface, section Clocks,
resets and test.

The copy is asserted four or five edges of its own clock after the pin falls,
two or three through the reset synchronizer and two through the copy's own
synchronizer. It is released five or six edges after the pin rises: two or
three through the reset synchronizer, one for the domain's flag flop and two
through the copy's own synchronizer. The outgoing toggle is cleared on the
edge after the copy asserts, so the other side sees the copy first.

A pin held low for n cycles of its domain's clock keeps the domain in reset
for at least n - 1 cycles, because the fall can take one edge longer than the
rise to pass the synchronizer. The minimum lengths follow from what the other
domain must see, with the three edges of assertion added:

- The core's copy must be seen by the register slave, cleared against and
  reloaded, which takes 4 ``clk_core`` edges, so 2 ``clk_core`` cycles in
  reset are enough. We keep 8 cycles for metastability in both synchronizers
  and add 3, so the minimum is 11 ``clk_core`` cycles.
- The register slave's copy must cover 2 ``clk_core`` edges, which one
  ``clk_axi`` cycle gives. We keep 4 ``clk_axi`` cycles and add 3, so the
  minimum is 7 ``clk_axi`` cycles (116.7 ns).

Both clocks must run while a reset is asserted, since neither domain enters
reset without edges of its own clock.

At power-up the flops come up in random states, the synchronizer's included,
and a domain whose pin is low enters reset only once its clock runs. Its
second stage is low after the second edge, or after the third where the first
stage goes metastable at the first edge. Until then the control outputs can
be high: ``dma_cmd_valid`` (with random ``dma_cmd_data``), ``hdr_ready``,
``crd_ready`` and ``dma_cpl_ready`` at the first two or three ``clk_core``
edges, and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` and ``irq`` at the first two or three ``clk_axi`` edges. This
follows from synchronizing the assertion, and we keep it. Clearing these
outputs from the pin would change them between edges again, as in case 6 of
Twite-CCE design review, section Second review. The neighbours must ignore
the outputs until the block's clocks have run for three edges with the pins
low, or hold their own side in reset as long (Twite-CCE integration notes,
section Resets).

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - 120 MHz and 60 MHz
   * - scan_shift
     - 1
     - 1
     - both at 25 MHz

In test mode the reset synchronizers are bypassed, held in reset and kept out
of the chains, so leaving test mode always releases through both stages. The
SRAM wrappers gate the macro enables with ``scan_en``, so a shift never
accesses a macro.

Scan is full scan in eight chains, stitched by location after the first global
placement. Chain 0 holds the ``clk_axi`` flops and chains 1 to 7 the
``clk_core`` flops, so no chain crosses clock domains. With the 6,884 flops of
synthesis at depth 8 a core chain holds about 970 flops, and its length is to
be measured after stitching. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``, on every register bank that has a common enable.

Size
----

The sizing parameter is ``PREFETCH_DEPTH``, the CCWs that the chain sequencer
holds ahead for each FC port. It was planned at 16, with 8 to 32 allowed, and
the RTL sets it to 8, the depth whose placed size lands nearest 30,000 cells.
At 8, chains of short CCWs run out of prefetched CCWs and lose descriptor
rate, while the context pipeline still takes one event a cycle.

The planned budget was about 30,000 placed cells. The measured column is
synthesis of the RTL at commit e23624e with the units kept apart (``make
units``), at depth 8 and the slow corner, before scan insertion and
placement. Each unit's count includes its macros.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - planned
     - synthesized
   * - context pipeline
     - 7,000
     - 6,676
   * - chain sequencer with prefetch store
     - 9,000
     - 13,015
   * - ingress and pacing
     - 2,000
     - 430
   * - status unit and register slave
     - 3,000
     - 1,005
   * - top level
     -
     - 406
   * - clock tree, scan and repair
     - 9,000
     - 8,732 added in the layout (run 30)
   * - total
     - 30,000
     - 21,532

The synthesized design has 6,884 registers. The chain sequencer is 4,000
cells over its budget. Its prefetch store holds 4 x 8 x 73 = 2,336 registers,
as planned, but the registers outside the store come to about 4,550 where
2,700 were planned.

Placement adds more than the sizing assumed. In the trials recorded in
Synthesis trials and the prefetch depth (sections Depth sweep and Choice), the
placed count was 38% above synthesis at every depth, mostly buffers for the
fanout limit and tie cells, against the 20 to 30% assumed. After detailed
placement depth 8 came to 29,522 cells, depth 12 to 33,188 and depth 16 to
36,196. So depth 8 lands nearest 30,000. Under the assumed growth depth 12
would have been nearest.

The frozen RTL synthesizes to 21,835 cells with its macros and 6,968
registers, and its finished layout (run 30) holds 30,567 cells with the
macros, 40% more. Of the 8,732 cells that the layout adds, 3,355 are fanout,
wire length, slew and capacitance repair (mostly the reset and enable nets),
1,794 the clock trees with the macros' taps, 1,079 tie cells, 1,003 the scan
enable tree and scan port buffers, 839 hold repair, 423 setup repair and 237
port buffers (runs/cells-1.rst). The measured total is therefore 30,556
placed standard cells against the 30,000 planned.

From release 1.2 the base also carries 576 spare cells, placed before the
repair. From release 1.3 the fix stage keeps 0.2 ns of hold at the slow
corner and 0.11 ns at the fast one, which takes 1,944 more hold buffers,
most of them on scan paths, and the layout (run 40) holds 33,498 standard
cells with the spares (32,922 without). Decap (9,433 cells) and fill
(124,189 cells) are physical cells only and are counted apart (Twite-CCE
integration notes, sections Spare cells and Decap).

The planned area was derived as follows.

- The prefetch store is four queues of ``PREFETCH_DEPTH`` entries of 72 bits
  (the CCW with its exchange and generation), 4,608 flops at depth 16. With
  about 2,700 flops elsewhere the block has about 7,300 flops.
- Every flop is a scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2), which gives
  0.464 mm2.
- The other 22,700 cells average about 11 um2, which gives 0.250 mm2.
- The standard cells thus take about 0.71 mm2 at depth 16.
- The macros take 1.584 mm2 (6 x 685.49 x 219.77 um, 4 x 784.48 x 191.34 um
  and 1 x 416.64 x 191.34 um).
- At 52% utilization the core is (0.71 + 1.584) / 0.52 = 4.41 mm2. The north
  strip sets the width at about 4.30 mm (see Floorplan), so the height is
  about 1.03 mm and the aspect ratio 4.2:1.

Each step of 8 entries adds 2,304 flops (0.146 mm2) and their read muxes
(about 0.03 mm2), about 0.18 mm2 of cells in all, or 0.34 mm2 of core at 52%.
At 4.30 mm width that is 0.079 mm of height per step.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``PREFETCH_DEPTH``
     - store flops
     - cell area
     - core height
     - aspect ratio
   * - 8
     - 2,304
     - 0.54 mm2
     - 0.95 mm
     - 4.5:1
   * - 16
     - 4,608
     - 0.71 mm2
     - 1.03 mm
     - 4.2:1
   * - 24
     - 6,912
     - 0.89 mm2
     - 1.11 mm
     - 3.9:1
   * - 32
     - 9,216
     - 1.06 mm2
     - 1.18 mm
     - 3.6:1

The area figures above are the plan's estimates.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit cac4ff8, with ``PREFETCH_DEPTH`` at 8, and
the outline was fixed there from the measured area. The floorplan stage sums
the synthesized cells with every flop counted as its scan twin and the eleven
macros (2.156 mm2 in all) and sizes the core at 52% of that. The result, fixed
in the layout settings, is:

- core 4,299.84 x 967.68 um (256 rows of 3.78 um), 4.161 mm2, aspect ratio
  4.44:1, 51.8% used at the start;
- die 4,320.00 x 990.36 um, 4,278,355 um2, with a 10 um margin on each side.

Three changes followed, each with its reason (runs/rtl-freeze-2.rst): exact
indices in the two round-robin reads, which synthesis warned of; reset
assertion on each domain's own clock (second review, case 6); and a bound on
the wait of an exchange pending on queue space. The RTL of the base revision
is frozen again at commit 4b2ca7d, with the same outline, which the new
netlist fills to 52.1% at the start. The ECO revision is that RTL with the
patch in ``eco/`` applied. A later change of the RTL needs a reason from a
report, a review or a failing test.

Release 1.4 changed the RTL once more, for power. The breakdown of release
1.3's workload power (runs/power-1.rst) showed 959 flops clocked on every
cycle, whose clock pins drew 4.35 mW of 25.81 mW. Commits 8733a47 and 8606f18
put 16 of their banks behind clock gates, each enabled on the cycles on which
the bank is loaded or read: the chain event, the open capture and issue
number of the chain sequencer, the context pipeline's DMA, prefetch, status
and pending-set words, and the data of the four skid buffers. The port trace
of the sustained workload is the same, cycle for cycle, as that of 4b2ca7d,
and the patches of the ECO and metal revisions carry the same changes at
their new lines. The RTL of the base revision is frozen again at 8606f18,
with the same outline.

The register slave changed once after that freeze (commit 14f6d0e), for a
case of the bench that failed. A STAT_POP whose response a master in reset
took, in the edges before the slave entered reset, removed its entry, so the
removal now waits two more ``clk_axi`` edges (section Resets). The mend reaches the base, both revisions,
the 133 MHz grade and the 2:1 derivative, each of which was laid out again
with the same outline, and the patches of the ECO and metal revisions apply
to it unchanged. The RTL of the base revision is frozen at 14f6d0e.

Floorplan
---------

The outline is a rectangle of about 4:1, 4.30 mm wide, between the FC-2 block
to the north and the DMA engine to the south.

North strip
~~~~~~~~~~~

The six context macros stand in a row along the north edge in R0, pins facing
south. Between the third and fourth macro a 100 um channel carries the header
and credit links. Within each group of three the macros stand 10 um apart. The
strip is 6 x 685.49 + 4 x 10 + 100 = 4,253 um, which sets the core width at
4.30 mm. The die adds a 10 um margin on every side.

The channel's 92 pins sit at its mouth and alternate between Metal2 and
Metal4. On one layer, 92 pins two Metal2 tracks apart (0.96 um) would need 88
um. Alternating, each layer holds 46 pins in 44 um, well inside the channel.
The channel has 208 vertical tracks on each of Metal2 and Metal4 for the 92
signals.

South strip
~~~~~~~~~~~

From the west, the status macro, descriptor banks 0 and 1, a 200 um channel
for the DMA links, then banks 2 and 3, all in MX with pins facing north. The
macros stand 20 um apart, and the strip is 416.64 + 4 x 784.48 + 3 x 20 + 200
= 3,815 um. The channel lies below the north channel and carries 180 signals
on 833 vertical tracks of Metal2 and Metal4.

Middle band
~~~~~~~~~~~

Between the strips the band is about 968 - 220 - 191 = 557 um high in the
frozen outline. With a 20 um halo along each strip, about 517 um of rows are left. Both channels
are kept free of cells, so that their mouths stay open for the buses.

- A row of capture and staging flops lies under each context macro.
- The update loop (the P2 output, the result register, the k = 1 select and
  the arithmetic) sits at the centre under the north channel, in a guide of
  about 400 x 300 um kept near 45% full.
- The staging copy and the two write-history registers feed only the P2 merge,
  so they are placed just outside the guide. With them inside, the guide would
  hold 960 flops and be about 76% full. Their 576 flops take 0.037 mm2, 30% of
  the guide's 0.12 mm2, which brings it to about 45%.
- The ingress and pacing units sit at the north channel's mouth.
- The chain sequencer and its prefetch store lie between the cluster and the
  south channel.
- The status unit and the register slave lie at the west end, near their pins.

The longest transports run from the end macros to the cluster, about 2.0 mm
(about 1.1 ns buffered), and each has a full cycle (P2 and W0). The header and
DMA buses cross the macro strips only in their channels, because the macros
block Metal1 to Metal4 and Metal5 runs east to west.

Signals route on Metal1 to Metal5 only. TopMetal1 carries the grid, and
TopMetal2 belongs to the chip.

Power
-----

- Metal1 follow-pin rails in every row.
- TopMetal1 straps north to south over the whole block, 10 um wide at a 100 um
  pitch, which are the block's supply pins (VDD and VSS).
- Metal5 straps east to west over each macro strip, 2 um wide at a 30 um
  pitch, which pick up the macros' Metal4 VDD!, VDDARRAY! and VSS! pins and
  take them to TopMetal1. VDDARRAY! joins VDD.
- In the middle band the rails connect to TopMetal1 directly. A Metal5 strap
  across the band kept the rail vias to TopMetal1 out of about 8 um on either
  side of it, and those rails could not be repaired, so Metal5 in the band is
  left to signals.
- Nothing is drawn on TopMetal2, which the chip owns.

The static IR drop must stay within 3% on each rail. The block is fed where
the chip's TopMetal2 straps cross our TopMetal1 pins. The drops of the chip's
grid and of ours add, so the block is held to its share of the 3%, measured
from its pins (see Twite-CCE integration notes). The block's drop is to be
measured in the IR-drop run, and the feed pitch will be stated from it.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - setup
     - 120 MHz at the slow corner (1.08 V, 125 C), 5% OCV
   * - hold
     - slow and fast corners
   * - uncertainty
     - 250 ps setup, 50 ps hold
   * - north links (``hdr_``, ``crd_``)
     - 3.3 ns input and output delay
   * - south links (``dma_cmd_``, ``dma_cpl_``)
     - 3.75 ns input and output delay
   * - AXI4-Lite and ``irq``
     - 7.5 ns input and output delay
   * - scan ports in scan_shift
     - 16 ns input and output delay
   * - port drivers and loads
     - ``sg13g2_buf_4``, 10 fF on the north and south links, 20 fF on the
       west ports
   * - utilization at start
     - 52%
   * - static IR drop
     - 3% per rail
   * - event rate
     - one context event per cycle (``event_rate_pct`` = 100)
   * - latency
     - header accepted to ``dma_cmd_valid`` at most 7 cycles uncontended
       (planned 6)

Port budgets are counted from the mean clock arrival at the port registers, so
the insertion delay does not take from them. The port registers must therefore
be clocked near the mean arrival. No figure has been measured yet, and the
results will stand in the table of runs.

Late change
-----------

After netlist freeze one ECO changes the credit rule. Under the base rule an
exchange may send an IU while its pacing count is above zero. Under the
revised rule, while a device-level acknowledgment is outstanding, the last
credit is held for the command-response IU, and a saturating 8-bit HELD_COUNT
is readable at the HELD register, which the base reserves and reads as 0. The
change waits on the host vendor's interoperability qualification, so both
revisions are delivered.

The base is prepared for it:

- The held flag takes spare context bit 180, which the base reads and writes
  back unchanged. A flag of 512 new flops is therefore not needed.
- The ACK event already evaluates the send decision in the base, so a held IU
  is sent by the ACK that clears the acknowledgment.
- The revised rule adds an AND-OR level and a net to the send decision, about
  0.5 ns with derate. So the base must close every path through the send
  decision with 0.8 ns of setup slack at the slow corner, which leaves 0.3 ns
  after the change.
- Free sites stay inside the loop's guide next to the pacing compare and
  around the register read mux.
- Clock leaves in the guide keep two of their eight fanout slots free, so the
  new flops join existing leaves. They also join existing scan chains.

The ECO is a script on the routed database, with the clock tree and macros
frozen and at most 300 instances added or moved. We estimate about 100. The
result must be proved equivalent to the base RTL with the ECO patch applied.
The base database stays unchanged, and each revision has its own sign-off with
the same targets. The ECO revision keeps 0.75 ns of functional setup at the
slow corner, as the base does, so its fix stage repairs the revision's paths
to 0.8 ns on the extracted wires, with new buffers only.

The ECO patch is kept in the ``eco`` folder and applied to a copy of the RTL
and testbench, so the committed RTL stays the base. It changes only this:

- the send decision gains the held term (check 4 in Twite-CCE interface,
  section Send rule), one AND-OR level after the in-flight check,
- context bit 180 is set at the first hold and cleared at a send, drop or
  cancel of the DATA request and by CLOSE, and an OPEN writes it 0 as before,
- HELD_COUNT and its registered increment are nine new flops on ``clk_core``.
  They take an enable rather than a clock gate, so the tree gains sinks on
  existing leaves and no cell,
- the register read mux gains the HELD input (0x0034), whose accesses already
  reach the core.

The same change goes into the reference revision of the context pipeline, so
the patched pair is compared by the port trace check like any other
restructured revision.

HELD clear
~~~~~~~~~~

A third revision, the metal ECO, lets firmware clear HELD_COUNT. It is built
on the ECO revision and made later in layout from spare cells, so its logic
must stay small and it adds no flop. Its patch is kept in the ``meco`` folder
and applied after the ECO patch, and the base and the ECO revision stay as
they are.

A write to HELD (0x0034) sets HELD_COUNT to 0 whatever its data and ends with
OKAY. The count is 0 from the ``clk_core`` edge at which the core takes the
write, so a read started after the write response returns only the holds
counted since. A read of HELD is unchanged.

When the increment of a hold and the clear fall in the same ``clk_core``
cycle, the clear wins. HELD_COUNT is 0 after that cycle and that hold is not
counted. It is not counted later either, because the request's held flag
stays set while it waits.

While the core is in reset or clearing its contexts, a write to HELD ends
with SLVERR and has no effect, as for every core register. The register slave
already sends index 13 to the core with the other core registers (0x0010 to
0x0034) and refuses all of them in that state, so it needs no change.

The core register block decodes the write as ``held_clear``, a one-cycle pulse
on ``clk_core`` from the accepted request. In gates this is a decode of the
4-bit index ANDed with the accept and the write, and an AND of each count
bit's next value with the inverted clear. The pulse is wired through the top
level into both revisions of the context pipeline, so the port trace check
compares the patched pair as before.

133 MHz grade
-------------

``twite_cce_133`` is a faster speed grade of the block for a new mask set. It
runs ``clk_core`` at 133.33 MHz (7.5 ns) at the slow corner, in the same
outline, with the same pins, macros and neighbours as the 120 MHz revisions.
It carries the latest function, the metal revision's: the base RTL with
``eco/`` and then ``meco/`` applied. It is synthesized and laid out on its
own and not by ECO on a 120 MHz database. The base, ECO and metal revisions
stay as they are, with their RTL, constraints, floorplan, grid and settings,
and their layouts come out byte for byte those of release 1.4.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - clock
     - func period
     - scan_shift period
     - note
   * - ``clk_core``
     - 7.5 ns
     - 40 ns
     - 8.333 ns in the 120 MHz revisions
   * - ``clk_axi``
     - 15.0 ns
     - 40 ns
     - divided by two from the core's source, rising edges aligned

The modes, resets, reset lengths in cycles and scan structure are those of
the 120 MHz revisions. The uncertainty stays at 250 ps for setup and 50 ps
for hold. The data transition bound is an eighth of the functional period, as
in the base, so the grade's constraints set 0.94 ns. The wires into the
crossing synchronizers and from the reset pins are bounded to 7.0 ns, under
one core cycle, where the base has 8.0 ns.

Port budgets
~~~~~~~~~~~~

The FC-2 block and the DMA engine keep their floorplans and their timing, so
the time outside our pins stays what it is at 120 MHz. The block's own share
of each link is 0.83 ns shorter.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - outside the pins
     - inside, 7.5 ns
     - inside, 8.333 ns
   * - north links (``hdr_``, ``crd_``)
     - 3.3 ns
     - 4.2 ns
     - 5.033 ns
   * - south links (``dma_cmd_``, ``dma_cpl_``)
     - 3.75 ns
     - 3.75 ns
     - 4.583 ns
   * - AXI4-Lite and ``irq`` (``clk_axi``)
     - 7.5 ns
     - 7.5 ns
     - 9.166 ns
   * - scan ports in scan_shift
     - 16 ns
     - 24 ns
     - 24 ns

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The macros are clocked ahead of their own capture and staging flops as in the
base (section Macro timing). At 7.5 ns the two sides of the band were read
from the grade's placed paths after the tree and the repair on global routes,
before detailed routing, with ``make grade-advance`` (layout run G2):

- Each macro's inputs keep 0.10 ns of setup up to an advance of 1.48 ns. The
  tightest is descriptor bank 0, whose address, enables and write data come
  from the chain sequencer and the register block.
- Each DOUT capture keeps 0.10 ns of setup down to an advance of 0.33 ns. The
  tightest is ``u_ram_ctx4``, whose clock-to-DOUT of about 7.0 ns with derate
  leaves little of the shorter period.
- The B_DIN hold at the slow corner needs 1.02 + 0.05 - 0.36 = 0.71 ns, as at
  120 MHz, since hold does not depend on the period.

So the grade keeps the band of 0.71 to 0.89 ns, which lies inside the 0.33 to
1.48 ns that setup allows. The macro trim after detailed routing holds each
macro to it, and the target check fails outside it. No other skew is used on
purpose.

Closure settings
~~~~~~~~~~~~~~~~

- The fix stage repairs setup to 0.15 ns on the extracted wires, against
  0.8 ns in the base, which keeps the reserve for the credit rule's ECO. The
  grade already carries the revised rule, so it keeps no reserve, and the aim
  leaves sign-off's 0.10 ns and the correlation check's 20 ps.
- The hold margins of the fix stage are 0.2 ns at slow, the base's, and
  0.13 ns at fast, the derivative's, with the scan inputs timed. With the
  base's 0.11 ns the chains that one delay cell replaces left a macro input
  at +0.099 ns, under the 0.10 ns kept.
- The clock tree is built from ``sg13g2_buf_4`` up. In the first grade layout
  the latest flops, bank 1's capture words, sat behind ``sg13g2_buf_2``
  leaves 0.16 ns after the mean, and the context loop's result register lost
  up to 0.09 ns to skew.
- A macro hangs on a tree net up to 2,700 um from its clock pins, against
  1,500 um in the base, and four of the nearest early nets are tried. The
  grade's tree reaches the east end late, and the nearest net early enough
  for ``u_ram_ctx5`` lies 1,890 um away and arrives too late through its two
  taps, so it hangs on a net 2,680 um away.
- Global placement keeps 100 x 100 um free west of the south mouth's
  keep-out, above the east end of descriptor bank 1. There the TopMetal1
  straps' via stacks take Metal3 tracks over bank 1's capture rows while the
  DMA buses turn into the south channel, and the first grade layout's global
  route ended 6 tracks over on 5 edges there. It also keeps 150 x 150 um free
  east of the mouth, and the mouth's own keep-out is 80 um deep against the
  base's 40 um. With the STAT_POP mend the grade's route ran 62 tracks over
  east of the mouth, and these take it to 16, still over the bound of 6.
- The spares (24 islands of 24 cells, 576 in all) and the decap follow the
  base's plan.

No grade-only RTL change was needed, since the grade closed at 7.5 ns with
the metal revision's RTL. The grade's RTL is therefore the metal revision's,
and the port trace and mutants are those of that revision.

What differs from the 120 MHz revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 120 MHz revisions
     - 133 MHz grade
   * - function
     - base, ECO or metal revision
     - the metal revision's
   * - build
     - base from synthesis, ECO and metal revision by script on it
     - from synthesis, on its own
   * - data transition bound
     - 1.0 ns
     - 0.94 ns
   * - fix stage's setup aim
     - 0.8 ns (reserve for the ECO)
     - 0.15 ns
   * - clock tree cells
     - ``sg13g2_buf_2`` and up
     - ``sg13g2_buf_4`` and up
   * - keep-out west of the south mouth
     - none
     - 100 x 100 um
   * - placed standard cells
     - at most 31,500 (base) and 31,800 (ECO and metal)
     - at most 33,000

2:1 derivative
--------------

``twite_cce_2x1`` is the block for a second adapter chip, whose slot between
the same FC-2 block and DMA engine is about 2:1. It is a new mask set, so it
carries the latest function, the metal revision's: the base RTL with
``eco/`` and then ``meco/`` applied, at 120 MHz at the slow corner. It is
synthesized and laid out on its own, with the base's clocks, modes,
constraints, port names, port budgets, eleven macros and grid layers. Only
the outline, the macro placement, the pins' positions along their edges, the
grid's straps and the layout settings are its own. The base, ECO and metal
revisions and the 133 MHz grade do not move.

Outline
~~~~~~~

The die keeps the base's area at the same starting utilization of 52%. The
base's core of 4,300.0 x 967.68 um holds 4,161,024 um2. A core of 2:1 at that
area would be about 2,885 x 1,443 um, but three context banks, a channel
and one descriptor bank need 2,961 um in a row (below), so the core is
3,000.0 um wide and 367 rows (1,387.26 um) high.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - derivative
     - limit
   * - core
     - 3,000.00 x 1,387.26 um, 4,161,780 um2, 2.16:1
     - 
   * - die, 10 um margin
     - 3,020.16 x 1,409.94 um, 4,258,244 um2, 2.14:1
     - at most 3,070 x 1,545 um and 4,280,000 um2, 1.8 to 2.2:1
   * - utilization at start
     - 51.9% (the metal revision's netlist with scan flops)
     - 52%

Macro plan
~~~~~~~~~~

Six context macros of 685.49 um no longer fit in one row, and four
descriptor macros of 784.48 um no longer fit in one row with the status
macro and a channel. Two plans were judged side by side at placement and
global route in the same outline (runs/closure-1.6.rst), and the two-row
plan was taken.

- North row, along the north edge in R0 with the pins facing south: context
  banks 0 to 2 from the west edge, 10 um apart, 2,076.47 um in all.
- South row, along the south edge in MX with the pins facing north: context
  banks 3 to 5 under banks 0 to 2.
- East column, flush with the east edge: descriptor bank 3 (R0) over bank 2
  (MX), facing band E1 between them; bank 1 (R0) over bank 0 (MX), facing
  band E2; and the status macro (R0) at the column's west side, facing band
  E3 along the south edge. Banks 2 and 1 stand back to back, 20 um apart,
  as do bank 0 and the status macro.
- Header channel: the 139.05 um between context bank 2 and descriptor bank 3,
  from 2,086.6 to 2,225.6 um. It sets the width: 2,076.47 + 139.05 + 784.48
  = 3,000.0 um.
- Main band: 907.72 um of height between the two context rows' halos (251.1
  to 1,158.8 um), open to the east through the passage below the header
  channel.

.. list-table:: Macro positions (lower-left corner, um, die coordinates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - macro
     - x
     - y
     - orientation
   * - context banks 0, 1, 2
     - 10.16, 705.68, 1,401.20
     - 1,178.83
     - R0
   * - context banks 3, 4, 5
     - 10.16, 705.68, 1,401.20
     - 11.34
     - MX
   * - descriptor bank 3
     - 2,225.70
     - 1,207.26
     - R0
   * - descriptor bank 2
     - 2,225.70
     - 885.74
     - MX
   * - descriptor bank 1
     - 2,225.70
     - 674.42
     - R0
   * - descriptor bank 0
     - 2,225.70
     - 352.87
     - MX
   * - status
     - 2,225.70
     - 141.53
     - R0

The column holds 5 x 191.34 = 956.7 um of macros and 8 halos of 20 um, which
leaves three bands: E1 and E2 of 90.2 um and E3 of 110.2 um. Each band opens
to the west alone.

A macro's pin edge must not stand 0.26 to 0.30 um from the next Metal1 track
beyond it. There the router takes the track, since its wire keeps Metal1's
0.18 um from the macro's edge shapes, but the kit's rule M1.e asks 0.22 um
beside a line wider than 0.15 um, which the router's own check does not
read. The floorplan moves such a macro by the least amount out of that
window, which raised descriptor bank 1 by 0.025 um.

The first plan, with a third macro row of context banks 3 to 5 in the middle
and descriptor bank 3 at the north row's east end, was not taken. A macro row
blocks Metal1 to Metal4, and Metal5 runs east to west, so nothing crosses it.
Band A above it (the context pipeline) and band B below it (the chain
sequencer, the register slave and the west pins) were joined only past the
row's ends. Their traffic went round the row, and the global route ended
1,993 tracks over with -1.99 ns of setup. A 100 um passage at the row's west
end still left 1,113 tracks over. The two-row plan's single band has no such
cut.

Placement
~~~~~~~~~

- A row of capture and staging flops, 20 um deep, lies along each context
  macro's pin edge.
- The update loop's guide is 420 x 286 um, the base's area, at the centroid
  of the six banks (x = 1,048 um) in the middle of the band, with a 15 um
  moat on all four sides, since the buses enter it from both rows. The
  farthest context bank pin is about 1.5 mm from the guide's centre, against
  2.0 mm in the 4:1 outline.
- The ingress and pacing units sit at the header channel's mouth, and the
  chain sequencer at the east end of the band, beside the column's bands and
  the DMA mouth. The status unit and the register slave sit at the west
  end, near their pins.
- The passage between the two mouths, 139 um wide between context banks 2
  and 5 and the column, and the first 40 um of each column band behind its
  mouth, are kept free of cells in global placement. The header bus comes
  down and the DMA buses go down through the passage, and the column's three
  bands open into it and turn their buses west there. Without the passage's
  keep-out the global route ended 16 tracks over, most of them on Metal2 in
  the passage, and without the bands' 7 tracks over on Metal3 at their
  mouths.
- Spares: 21 islands of the base's 24 cells (504 in all), 13 of them on a
  grid of four lines over the main band, 716 um apart along a line and
  200 um between lines, four in the loop's guide and four around the
  register read mux.
- Decap is placed as in the base, after global routing and from its map,
  near the macros' clock and enable pins and the tree's large buffers first,
  with half of each window's free sites left to the fix stage. Run D8 has
  17,866 cells (about 548 pF at slow), against the base's 16,906.

The header channel and the passage below it are 139 um wide, 289 tracks on
each of Metal2 and Metal4. The header and credit links take 92 of them, and
the 180 DMA signals run down the same passage from the chain sequencer to the
south mouth. The global route of run D8 ends 2 tracks over, one at the DMA
pins by the column's corner and one in the passage at band E2's mouth.

Pins
~~~~

Each link keeps the base's order, pitch and layers, and moves as a group.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - link
     - edge
     - span (um)
     - pitch and layers
   * - header and credit, 92 pins
     - north
     - 2,112.48 to 2,199.84, centred on the header channel
     - 0.96 um, Metal2 and Metal4 alternating
   * - DMA command and completion, 180 pins
     - south
     - 2,091.36 to 2,263.20
     - 0.96 um, Metal2 and Metal4 alternating
   * - AXI4-Lite, ``irq``, clocks, resets and test, 143 pins
     - west
     - 240 um, centred on the main band
     - 1.68 um, Metal3

The 180 DMA pins need 172.8 um, more than the 139 um channel. They start
4.8 um east of context bank 5 and run on under band E3, since the column's
lowest macro stands 110 um above the south edge. The two mouths' centres lie
at x = 2,156 and 2,177 um, one above the other. The integration notes give
the full pin map.

Power
~~~~~

The grid is built as in the base. Metal1 rails run in every row, TopMetal1
straps run north to south over the whole block as its supply pins (10 um
wide at a 100 um pitch, 30 a rail), and Metal5 straps cross the macros alone
(2 um at a 30 um pitch) to take their Metal4 supply pins to TopMetal1. The
rails in the main band, the passage and the column's bands connect to
TopMetal1 directly, so Metal5 there is left to signals. Nothing is drawn on
TopMetal2.

The static drop is held to 3% on each rail at the TopMetal1 pins. The figure
assumes the same chip feed as the base: TopMetal2 straps east to west every
200 um for each rail (VDD at y = 50 um, VSS at y = 150 um), which give 210
feed points a rail.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The two sides of the band were read from the derivative's placed paths after
the tree and the repair on global routes, before detailed routing, with
``make derivative-advance`` (layout run D8; run D5 gave -0.27 to 1.98 ns):

- Each macro's inputs keep 0.10 ns of setup up to an advance of 1.64 ns. The
  tightest is descriptor bank 3 at the column's top, whose address comes
  from the chain sequencer.
- Each DOUT capture keeps 0.10 ns of setup down to an advance of -0.32 ns.
  The tightest is context bank 1, in the middle of the north row.
- The B_DIN hold at the slow corner needs 1.02 + 0.05 - 0.36 = 0.71 ns, as in
  the base.

So the derivative keeps the base's band of 0.71 to 0.89 ns, well inside the
-0.32 to 1.64 ns that setup allows. The macro trim holds each macro to it,
and the target check fails outside it.

Closure settings
~~~~~~~~~~~~~~~~

- The fix stage repairs setup to 0.15 ns on the extracted wires. The
  derivative carries the revised credit rule, so no reserve is kept.
- The fix stage's hold margins are 0.25 ns at slow and 0.13 ns at fast,
  0.05 and 0.02 ns above the base's. On the two-row trial the context banks'
  B_DIN nets lost up to 0.05 ns of hold from the repair's estimate to the
  extracted wires.
- The clock tree is the base's, from ``sg13g2_buf_2`` up.
- The target check holds the placed standard cells to 33,000, with the
  spares and without decap and fill, and the last global route to 6 tracks
  over.

What differs from the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - metal revision
     - 2:1 derivative
   * - build
     - by script on the ECO revision
     - from synthesis, on its own
   * - outline
     - 4,320.16 x 990.36 um, 4.36:1
     - 3,020.16 x 1,409.94 um, 2.14:1
   * - macros
     - context strip north, descriptor and status strip south
     - context rows north and south, descriptor and status column east
   * - mouths
     - at x = 2,160 um
     - at x = 2,156 and 2,177 um
   * - fix stage's aims
     - setup 0.8 ns (reserve for the ECO), hold 0.2 and 0.11 ns
     - setup 0.15 ns, hold 0.25 and 0.13 ns
   * - keep-outs
     - both channels, the south mouth
     - the header channel, the DMA channel, both mouths, the passage
   * - placed standard cells
     - at most 31,800
     - at most 33,000

Known limits
------------

- An IU never spans more than two CCWs, so chains of short CCWs cost IU count
  and pacing credits. Sixteen CCWs of 128 bytes turn a request for a
  2,048-byte IU into 8 IUs of 256 bytes, each taking a credit. The limit is
  kept because every DMA command is then counted at P3.
- A completion of the current generation that arrives with no command in
  flight is a fault of the DMA engine. It is not detected. The in-flight count
  wraps to 15, so the exchange sends nothing more and never posts its status
  until firmware closes it.
- The generation wrap and a completion from before ``rst_core_n`` are
  excluded only by the obligations under Generations, not by the block.
