Twite-CCE interface
===================

Twite-CCE is driven from four streaming links and one AXI4-Lite slave. This
note gives every format, register and ordering rule that is visible at the
ports. It is the reference for the testbench and the reference model. Bit
positions not listed are reserved. Inputs drive them as 0 and outputs drive
them as 0.

Conventions
-----------

Every link is a valid/ready link on the rising edge of its clock. A transfer
happens in a cycle in which valid and ready are both high. A source must hold
valid and the data stable until the transfer. The block never makes valid
depend on ready in the same cycle, and may drop ready at any time.

An exchange is named by its 9-bit exchange index (``xid``, 0 to 511). Each
open of an exchange has a 4-bit generation (``gen``). The generation of an
exchange increments by one at every successful open, modulo 16, and is 0
after ``rst_core_n``, so the first open of an exchange has generation 1.

Exchange life
-------------

An exchange is CLOSED, OPEN or ENDED.

1. Firmware writes the exchange's CCWs into the descriptor memory and writes
   the OPEN register. The engine fetches the first two CCWs and the exchange
   becomes OPEN with the pacing count given in the register.
2. While OPEN, the FC-2 block sends request headers (data IU requests and
   command-response requests), acknowledgment headers and an ending status
   header. The device returns pacing credits on the credit link. The engine
   sends an IU by issuing DMA commands, and the DMA engine returns one
   completion for each DMA command.
3. When the status header has arrived, no request waits and no DMA command is
   in flight, the engine posts one ending-status entry and the exchange becomes
   ENDED.
4. Firmware pops the entry and writes the CLOSE register. The exchange becomes
   CLOSED. CLOSE is accepted in any state.

Header link
-----------

``hdr_valid``, ``hdr_ready``, ``hdr_data[63:0]``, on ``clk_core``.

===========  ========  =====================================================
bits         field     meaning
===========  ========  =====================================================
[3:0]        type      0 DATA, 1 CMDRESP, 2 ACKREQ, 3 ACK, 4 STATUS; others
                       are counted as protocol errors and dropped
[12:4]       xid       exchange
[27:16]      length    DATA: IU length in bytes, 1 to 2048; 0 or more than
                       2048 is a protocol error
[35:28]      status    STATUS: device status byte
===========  ========  =====================================================

=========  ============================================================
type       action at the exchange (OPEN only, see drops below)
=========  ============================================================
DATA       the FC-2 block has room for a data IU of ``length`` bytes and
           asks the engine to send it; the request waits in the context
           until it is sent
CMDRESP    the FC-2 block asks the engine to send a command-response IU
ACKREQ     a device-level acknowledgment is now outstanding
ACK        the device-level acknowledgment has arrived; it is no longer
           outstanding (an ACK with none outstanding is accepted and is
           not an error)
STATUS     ending status from the device; ends the exchange once its data
           has moved
=========  ============================================================

At most one DATA request and one CMDRESP request wait in an exchange at a
time. This is a rule on the FC-2 block: it sends the next DATA request for an
exchange only after it has seen the DMA command of the previous one. A DATA
request that is dropped at the end of the chain (Data placement, case 4) gives
no DMA command, so the rule cannot be followed after it. The FC-2 block
therefore sends no further DATA request for that exchange, and one that still
comes is dropped the same way. A DATA request that finds one waiting, and a
CMDRESP request that finds one waiting, are counted as protocol errors, set
bit 2 of the accumulated status and are otherwise dropped. Because requests
wait in the context, a waiting request never holds ``hdr_ready`` low.

A header with an unknown type, or a DATA header with a length of 0 or more
than 2048, is counted in PROTO and dropped, whatever the state of the
exchange, and leaves the accumulated status alone. Otherwise a header for an
exchange that is CLOSED or ENDED is dropped and counted in DROPS[31:16]. A
STATUS header that finds a status already parked is counted in PROTO, sets
bit 2 and is dropped.

A DATA or CMDRESP header that arrives while a status is parked is counted in
PROTO, sets bit 2 and is dropped.

A STATUS header cancels any DATA or CMDRESP request of the exchange that has
not been sent, because the device sends no further credits for an operation
that it has ended. A cancelled request sets bit 3 of the accumulated status.

Credit link
-----------

``crd_valid``, ``crd_ready``, ``crd_data[23:0]``, on ``clk_core``.

=======  =======  ================================================
bits     field    meaning
=======  =======  ================================================
[8:0]    xid      exchange
[12:9]   count    credits returned, 0 to 15
=======  =======  ================================================

Credits arrive in any order across exchanges. The pacing count of the exchange
increases by ``count`` and saturates at 255. A credit for an exchange that is
CLOSED or ENDED is dropped and counted in DROPS[31:16].

Send rule
---------

Every event on an exchange that is OPEN after the event's own update
evaluates the send decision. This includes headers that are dropped as
duplicates, completions of another generation, chain-advance and issue
events, and the open itself. A header with an unknown type or a bad length
does not evaluate it, and neither does a CLOSE.

A waiting request is sent when all of these hold, and they are checked in
this order:

1. for DATA, the placement rules below neither make it wait nor drop it,
2. the pacing count is above zero,
3. the DMA-in-flight count stays at 15 or less after the send,
4. the credit rule below allows it (otherwise the request is held),
5. the DMA command queue has at least two free entries at the start of the
   cycle, and the prefetch request queue has one (otherwise the exchange is
   marked pending). While the reserve for issue events is in force (see
   below), an event other than an issue event needs six and three.

Every send needs this queue space, CMDRESP and IUs of one command included.
A request that fails an earlier check is not tested against the later ones,
so a held request is never also pending. CMDRESP is served before DATA when
both wait, and a DATA request that is dropped at the end of the chain waits
while a CMDRESP waits. Only one IU is sent or dropped per event. Sending an
IU takes one credit from the pacing count.

Base credit rule: an IU may be sent while the pacing count is above zero.

Revised credit rule (the ECO revision): while a device-level acknowledgment is
outstanding and the pacing count is exactly 1, a DATA request is held and the
last credit is kept for a command-response IU. The first time a request is
held, the exchange's held flag is set and HELD_COUNT increments, saturating at
255. The flag stays set while the request waits on, also for a credit after
the ACK, so a second hold of the same request is not counted again. It clears
when the request is sent, dropped or cancelled, and by OPEN and CLOSE. An ACK
header re-evaluates the decision, so a held request is sent by the ACK's own
event when the other conditions hold. The pacing count is taken after the
event's own update, so a credit that raises it from 0 to 1 holds a waiting
request while the acknowledgment is outstanding. A CMDRESP is never held.

When a request could be sent but a queue lacks space, the exchange is marked
pending. The chain sequencer later offers an issue event for it, which
evaluates the decision again with the space kept for it. A pending exchange is
therefore never lost while ``dma_cmd_ready`` is low, and completions and
credits are still taken. Once ``dma_cmd_ready`` is high again, the issue event
of a pending exchange is evaluated within 32,808 ``clk_core`` cycles of the
marking, counting only the cycles with ``dma_cmd_ready`` high, whatever the
load (Twite-CCE specification, section Queues).

The reserve is timed by P3, the cycle in which an event evaluates
the decision (Twite-CCE specification, section Stages). Each marked exchange
holds it from the second cycle after the P3 of the event that marked it
through the cycle after the P3 of its issue event. An event other than an
issue event needs six and three exactly when some exchange held the reserve
in the cycle before its own P3. The larger reserve therefore begins with the
third cycle after the marking event's P3, and events one and two cycles after
that P3 still need only two and one unless another exchange holds the
reserve. It ends with the second cycle after the P3 of the last issue event,
so events one and two cycles after that P3 still need six and three. The
issue event itself always needs two and one.

When a request waits for a credit it is simply left in the context. The credit
event that raises the pacing count sends it.

Data placement
--------------

The context holds the current CCW (data address, residual count, flags) and
the next CCW of the chain. At every event on an OPEN exchange, before the send
decision, the next CCW becomes current when the current residual is 0, the
current CCW has chain-data set and the next CCW has been fetched. Each such
move requests a prefetch of the CCW after it, so it needs the same queue
space as a send, and without it the exchange is marked pending.

A DATA request of length L against a current residual R is placed as follows.

1. If L is at most R, one DMA command of L bytes is issued at the current
   address. The address advances by L and R decreases by L.
2. If L is more than R, the current CCW has chain-data set and the next CCW
   has been fetched, the IU is split. The first command carries R bytes at the
   current address, the second carries the rest at the next CCW's address, at
   most the next CCW's count. R is never 0 here, because the next CCW has
   already become current at the start of the event. The next CCW becomes
   current, less what the second command took, and a prefetch of the CCW
   after it is requested. An IU never spans more than two CCWs. Where the two
   CCWs hold less than L, the IU is shortened to what they hold, and where the
   second CCW has chain-data clear, bit 1 (incorrect length) is set unless
   the second CCW has SLI set. A second command of 0 bytes (a next CCW of
   count 0) is left out and the first command then carries ``last``. The
   empty CCW still becomes current, and with chain-data set it sets no
   status bit.
3. If L is more than R, chain-data is set and the next CCW is not fetched
   yet, the request waits for the chain-advance event that brings it.
4. If L is more than R and chain-data is clear, the IU is shortened to R bytes
   and bit 1 (incorrect length) of the accumulated status is set, unless the
   current CCW has SLI set. If R is 0 as well, nothing is sent, the request is
   dropped, and bit 1 is set on the same terms. A dropped request needs no
   credit and no queue space and gives no DMA command. Bit 1 is set when the
   shortened IU is sent or its request dropped, so a request that STATUS
   cancels first sets only bit 3.

The length of an IU as sent is the sum of its commands' lengths, and the
``offset`` of its second command is the first command's length.

A CMDRESP request is sent as one DMA command of kind CMDRESP with length 0 and
address 0.

CCW format
----------

A descriptor is a 64-bit format-1 CCW, written by firmware through DESC_LO and
DESC_HI.

=========  ==========  ===========================================
bits       field       meaning
=========  ==========  ===========================================
[31:0]     address     host data address
[47:32]    count       byte count; 0 is allowed
[55:48]    flags       bit 48 chain-data (CD), bit 49 chain-command
                       (CC), bit 50 suppress length (SLI)
[63:56]    command     command code, carried into the DMA command
=========  ==========  ===========================================

The CCW index is 11 bits (2,048 descriptors). Descriptor bank is index[1:0]
and the row in the bank is index[10:2]. The CCW after index i is i + 1 modulo
2,048. SLI acts only in case 4 of the placement and at the end of a split.
The engine ignores chain-command; chain-data alone decides whether the data
chain goes on, also where both are set.

DMA command link
----------------

``dma_cmd_valid``, ``dma_cmd_ready``, ``dma_cmd_data[127:0]``, on ``clk_core``.

===========  =========  ==================================================
bits         field      meaning
===========  =========  ==================================================
[31:0]       address    host address
[47:32]      length     bytes (0 for CMDRESP)
[59:48]      offset     byte offset of this command inside its IU
[68:60]      xid        exchange
[72:69]      gen        generation of the open
[74:73]      port       FC port of the exchange
[76:75]      kind       0 DATA, 1 CMDRESP
[77]         last       this command ends its IU
[85:78]      command    CCW command code
===========  =========  ==================================================

Commands leave in the order in which the context pipeline produced them. No
other command leaves between the two commands of a split IU, and the first
part goes first. The second command takes ``command`` from the next CCW. A
CMDRESP command has address 0, length 0, offset 0, ``last`` set and
``command`` from the current CCW. The DMA
engine returns exactly one completion for each command, in any order.

DMA completion link
-------------------

``dma_cpl_valid``, ``dma_cpl_ready``, ``dma_cpl_data[47:0]``, on ``clk_core``.

=========  ========  ====================================
bits       field     meaning
=========  ========  ====================================
[15:0]     length    bytes moved; not used by the engine
[24:16]    xid       exchange
[28:25]    gen       generation from the command
[29]       error     the transfer failed
=========  ========  ====================================

A completion decrements the exchange's DMA-in-flight count. With ``error`` set
it also sets bit 0 of the accumulated status. A completion whose generation
differs from the exchange's, or for a CLOSED exchange, is dropped and counted
in DROPS[15:0]. A completion with the generation of an ENDED exchange cannot
occur, because status is posted only with no command in flight. One of an
older open is dropped by generation. ``dma_cpl_ready`` is low only while the
block is in reset or clearing its contexts, or while the completion source's
skid buffer is full because the arbiter has granted other sources. It never
depends on ``dma_cmd_ready``. At most 15 commands of one exchange are in flight, since
the count is 4 bits. A send that would exceed this waits for a completion.

Ending status
-------------

A STATUS header parks the status byte in the context. The entry is posted
when the exchange has a parked status, no request waits, it is not pending and
its DMA-in-flight count is 0. Whichever event brings the exchange to that
state posts it, most often the last completion. Posting does not wait for an
outstanding prefetch. After posting, the exchange is ENDED.

Status entry, as read from STAT_POP:

=========  ==========  ==============================================
bits       field       meaning
=========  ==========  ==============================================
[7:0]      status      device status byte
[15:8]     accum       accumulated status (bit 0 DMA error, bit 1
                       incorrect length, bit 2 protocol error, bit 3
                       request cancelled by status)
[24:16]    xid         exchange
[28:25]    gen         generation of the open
[31]       valid       1 for an entry, 0 when the queue was empty,
                       and then the whole word is 0
=========  ==========  ==============================================

Each successful open reserves one entry in the 512-entry queue. The
reservation is used when the status is posted and freed when the entry is
popped, or by a CLOSE that finds the exchange OPEN. A CLOSE of an ENDED or
CLOSED exchange frees nothing. An open that
finds all 512 entries reserved is refused. So the queue never overflows,
however late firmware pops it.

Register map
------------

AXI4-Lite, 16-bit address, 32-bit data, on ``clk_axi``. Byte strobes are
ignored: every write writes the whole register. Addresses not listed read 0
and ignore writes, with an OKAY response. A register marked "core" needs the
core domain. While the core is in reset or clearing its contexts, an access to
it ends with SLVERR and has no effect, and an access already waiting when the
core enters reset ends with SLVERR too.

==========  =========  ======  ====  ============================================
address     name       access  core  contents
==========  =========  ======  ====  ============================================
0x0000      ID         R       no    0x7C_CE_01_00
0x0004      CTRL       RW      no    bit 0 IRQ enable
0x0008      STATE      R       no    bit 0 core ready (out of reset and cleared)
0x0010      OPEN       W       yes   [8:0] xid, [19:9] first CCW index,
                                     [27:20] initial pacing count,
                                     [29:28] FC port
0x0014      CLOSE      W       yes   [8:0] xid
0x0018      DESC_IDX   RW      yes   [10:0] index of the next descriptor write
0x001C      DESC_LO    RW      yes   [31:0] low half of the descriptor
0x0020      DESC_HI    W       yes   high half; writes the 64-bit descriptor at
                                     DESC_IDX, then DESC_IDX increments
0x0024      STAT_POP   R       yes   head status entry; see below
0x0028      STAT_CNT   R       yes   [9:0] entries waiting, [25:16] entries
                                     reserved
0x002C      DROPS      R       yes   [15:0] dropped completions, [31:16]
                                     dropped headers and credits; each
                                     saturates
0x0030      PROTO      R       yes   [15:0] protocol errors, saturating
0x0034      HELD       RW      yes   [7:0] HELD_COUNT, and a write clears it
                                     (metal ECO); the ECO revision ignores
                                     the write, and the base reads 0
==========  =========  ======  ====  ============================================

Core registers read 0 after ``rst_core_n``, and CTRL reads 0 after
``rst_axi_n``.

A write to OPEN gets SLVERR and changes nothing when the exchange is not
CLOSED, or when no status entry is free. Otherwise its response comes after
the context of the new open has been written, so a header sent after the
response is always taken by the new open. A write to CLOSE responds once the
context is CLOSED. A write to DESC_HI responds once the descriptor is written.

A read of STAT_POP returns the entry at the head of the queue. The entry is
removed only after the R handshake of that read, by a second request that the
slave sends to the core on its own, no sooner than the third ``clk_axi`` edge
after the handshake. A fall of ``rst_axi_n`` before the handshake has put
the slave in reset by then, so an entry is never lost to ``rst_axi_n``.
When the slave enters reset before the removal goes out, the same entry is
read again, and firmware tells the copies apart by xid and generation. A read of a write-only register (OPEN, CLOSE, DESC_HI) returns 0 and a write
to a read-only one is ignored, both with OKAY, except that an access to a
core register gets SLVERR while the core is in reset or clearing. An address
with bits [1:0] not 0 is an address that is not listed.

In the ECO revision HELD reads HELD_COUNT in bits [7:0] and 0 in bits
[31:8]. The count is 0 after ``rst_core_n`` and nothing else clears it. A read
leaves it as it is, and a write is ignored as at every read-only register. It
increments once for each request, at the first event that holds it (see Send
rule). A read returns the count as it stood at the ``clk_core`` edge at which
the core took the read, so an increment at that same edge shows only in the
next read.

In the metal ECO revision a write to HELD also clears HELD_COUNT, whatever its
data, and ends with OKAY. Twite-CCE specification, section HELD clear, gives
the order of a clear and a hold in the same cycle.

``irq`` is high while CTRL bit 0 is set and at least one status entry waits.
It is registered on ``clk_axi``. It rises 8 ``clk_core`` cycles after the
handshake of the header or completion that posts the first waiting entry (7
at the other phase of ``clk_axi``, and later where that event waits at the
arbiter). It falls 12 ``clk_core`` cycles after the R handshake of the
STAT_POP that takes the last entry. A handler may therefore see ``irq`` high
once more with the queue empty.

AXI4-Lite handling
------------------

The slave handles one access at a time. A write needs its address and data
phases, in either order or together, and answers on B. A read answers on R.
When a read and a write are both presented, the write goes first. The next
access starts after the response has been taken.

Ordering where requests meet
----------------------------

=====================================  =======================================
case                                   outcome
=====================================  =======================================
two events on one exchange in          the second sees the first's result;
consecutive cycles                     events take effect in arbitration order
events from different sources in one   round-robin order among header, credit,
cycle                                  completion, chain and close sources;
                                       the order is free, and each is applied
                                       in full
CLOSE while events of the exchange     events granted after the close find it
are in flight                          CLOSED; headers, credits and completions
                                       are dropped and counted; chain and issue
                                       events are dropped uncounted
completion after close and reopen      dropped, since its generation belongs to
                                       the old open (up to 15 reopens)
register write to a descriptor bank    the chain sequencer's read goes first;
that the chain sequencer reads         the write waits at most 2 cycles, after
                                       which it takes the bank; a fetch of a
                                       descriptor while firmware rewrites it
                                       returns the old or the new word
status post and pop in one cycle       the post goes first and the pop follows
                                       one cycle later; a pop of an empty
                                       queue returns valid = 0
prefetched CCW of an old open          the chain-advance event carries the
                                       generation and is dropped at the
                                       pipeline without being counted; so is
                                       any chain or issue event that finds the
                                       exchange CLOSED or ENDED
OPEN of an exchange that is not        SLVERR, nothing changes
CLOSED
=====================================  =======================================

Clocks, resets and test
-----------------------

=================  =====  ==================================================
port               dir    meaning
=================  =====  ==================================================
``clk_core``       in     core clock, 120 MHz
``clk_axi``        in     register clock, 60 MHz, divided from the core
                          source
``rst_core_n``     in     core reset, active low
``rst_axi_n``      in     register slave reset, active low
``test_mode``      in     1 in scan test, 0 in functional mode
``scan_en``        in     1 while the scan chains shift
``scan_in[7:0]``   in     scan chain inputs, one a chain
``scan_out[7:0]``  out    scan chain outputs, one a chain
=================  =====  ==================================================

``test_mode`` and ``scan_en`` are tied low in functional mode. In test mode
the reset pins reach the flops directly, without their synchronizers, and no
macro is accessed while ``scan_en`` is high.

``rst_core_n`` and ``rst_axi_n`` are asynchronous. They may be asserted at
any time, alone or together. Each is sampled on its own domain's clock by a
two-stage synchronizer, when it falls as when it rises. The domain enters
reset on the second edge of that clock after the pin falls (the third where
the first stage goes metastable), and until then its outputs keep their
values and its links go on. A transfer in those edges takes place and is lost
with the reset. Every output changes only just after a rising edge of its own
clock, ``clk_core`` for the streaming links and ``clk_axi`` for the AXI4-Lite
outputs and ``irq``, so a neighbour never sees a reset change an output
between edges. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - what it does
   * - ``rst_core_n``
     - 11 ``clk_core`` cycles
     - Clears the core two or three ``clk_core`` edges after the pin falls.
       All four streaming links then drop ready and ``dma_cmd_valid``.
       After the release the block writes all 512 contexts CLOSED with
       generation 0 and only then raises a ready. Waiting AXI accesses to
       core registers end with SLVERR. Descriptors and queued status are
       lost.
   * - ``rst_axi_n``
     - 7 ``clk_axi`` cycles
     - Clears the register slave, CTRL and ``irq`` two or three ``clk_axi``
       edges after the pin falls. The contexts, descriptors and status queue
       are kept, and the streaming links go on.

Each minimum includes the three edges that the domain may take to enter
reset, and it assumes that the domain's clock runs throughout. Both are
derived in Twite-CCE specification, section Resets.

The context clear ends 518 ``clk_core`` cycles after the release of
``rst_core_n`` has passed its two-stage synchronizer, and the streaming readies
rise one cycle later. The testbench measures 522 cycles from the rising edge
of the pin to the first ready. STATE bit 0 follows through a synchronizer in
the ``clk_axi`` domain.

A reset of one domain alone never makes a false request or acknowledge
between the domains. When ``rst_axi_n`` falls while the core is carrying out
an access, the core finishes it, sends no answer for it, and takes no new
request until it has finished. After ``rst_axi_n`` alone, the first AXI access
may start in the first cycle after the release. It is answered once the core
has seen the release and finished any abandoned access.

A response that waits when ``rst_axi_n`` falls keeps ``axi_bvalid`` or
``axi_rvalid`` high at the first two ``clk_axi`` edges after the fall, and at
the third where the first stage goes metastable. This is an exception to the
AMBA AXI and ACE Protocol Specification, section Reset, which asks a slave to
hold its valids low during reset. It is seen only where the interconnect's
ARESETn and ``rst_axi_n`` are one net. A response that a master in reset
takes in those edges changes nothing in the block, and a STAT_POP so taken
leaves its entry to be read again. The valids are low long before a reset of
the minimum length ends. The integration rule is given in Twite-CCE
integration notes, section Resets.

Because the generations restart at 0 after ``rst_core_n``, the DMA engine must
be reset or drained with the core. A completion that still arrives for a
CLOSED exchange is dropped and counted.

Context
-------

The context of each exchange is 192 bits in six 32-bit slices, slice n in
context macro n.

==========  ========  =====  ================================================
bits        field     width  meaning
==========  ========  =====  ================================================
[1:0]       state     2      0 CLOSED, 1 OPEN, 2 ENDED
[5:2]       gen       4      generation
[7:6]       port      2      FC port
[18:8]      ccw_ptr   11     index of the next descriptor to fetch
[50:19]     cur_addr  32     current CCW data address
[66:51]     cur_res   16     current CCW residual count
[69:67]     cur_flag  3      current CCW flags CD, CC, SLI
[77:70]     cur_cmd   8      current CCW command code
[109:78]    nxt_addr  32     next CCW data address
[125:110]   nxt_cnt   16     next CCW count
[128:126]   nxt_flag  3      next CCW flags CD, CC, SLI
[136:129]   nxt_cmd   8      next CCW command code
[137]       nxt_vld   1      next CCW has been fetched
[145:138]   pacing    8      pacing count
[146]       ack_out   1      device-level acknowledgment outstanding
[158:147]   req_len   12     length minus 1 of the waiting DATA request
[159]       req_vld   1      a DATA request waits
[160]       rsp_wait  1      a CMDRESP request waits
[168:161]   st_byte   8      parked device status
[169]       st_park   1      a status is parked
[173:170]   accum     4      accumulated status bits 0 to 3
[177:174]   inflight  4      DMA commands in flight
[178]       pend      1      pending on queue space
[179]       pf_busy   1      a prefetch of the next CCW is outstanding
[191:180]   spare     12     read and written back unchanged in the base
==========  ========  =====  ================================================

An open writes the whole context, spare bits as 0. The clear after
``rst_core_n`` writes every bit of every context to 0. A CLOSE changes only the
state (and in the revision clears the held flag). The other fields keep their
values until the next OPEN rewrites the whole context. The revision's held flag takes spare bit 180, and the other 11
spare bits stay free.
