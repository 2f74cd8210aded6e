Intake, completions and ring node
=================================

The front of Wainwright-SEG takes work requests and read responses, checks
them, looks up and updates the queue-pair context, and writes each accepted
message into the stores of the back half. It then hands the message over as a
handle. Three units do this work. The intake (``wseg_intake``) holds the
context store and its pipeline. The completion unit (``wseg_cpl``) drives the
``cpl_*`` port, and the ring node (``wseg_ring``) serves the register ring on
``ring_clk`` and reaches the contexts through a handshake into ``core_clk``.

Intake
------

Every ``wr_*`` and ``rr_*`` beat is registered at the pins into a two-entry
buffer, a head register and a skid register. ``wr_ready`` and ``rr_ready``
are high while the skid register is empty and the contexts are cleared, so
both come straight from flip-flops. The head beat is parsed and, when it ends
a message, issued into the context pipeline.

Messages enter the pipeline one a cycle, in acceptance order. Each buffer
entry carries the number of messages of the other kind that were accepted
before it and have not yet been issued. A message goes only when that number
is zero. On a tie, which means that both were accepted on one edge, the work
request goes first.

The table follows a message through the intake with nothing stalled. Cycle 0
is the cycle after the edge that accepts its last beat.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work request
     - Read response
   * - 0
     - Last beat in the head register, errors 1 to 4 known, bank read (S0)
     - Beat in the head register, bank read (S0)
   * - 1
     - Bank output (S1), SGEs of the last scatter beat written
     - Bank output (S1)
   * - 2
     - Context word registered, bypass, enable check, WQE word written and
       slot popped (S2)
     - Context word registered, bypass, enable check, read-request entry
       written and slot popped (S2)
   * - 3
     - Write-back of the MSN for a send (S3), ``msg_valid`` high
     - ``msg_valid`` high

``msg_valid`` is therefore high three cycles after the accepting edge. Every
store write of the message is presented at least one cycle before the handle.

Parsing and errors
~~~~~~~~~~~~~~~~~~

The parser works on the head beat. It keeps the header fields, the beat
index and the error flags of the message under way. A message always ends at a
beat with ``wr_last``, so one error completion or one handle leaves for each
``wr_last``. The checks are as follows.

.. list-table::
   :header-rows: 1

   * - Status
     - Checked on
     - Condition
   * - 1
     - Header beat
     - ``sge_count`` above 8. Every beat up to ``wr_last`` is dropped.
   * - 2
     - Every beat up to the expected final one
     - ``wr_last`` before the final beat, or missing on it
   * - 3
     - Header beat
     - ``opcode`` above 2
   * - 4
     - Scatter beats within the count
     - An entry below ``sge_count`` has a length of 0. The zero detection is
       done on ``wr_data`` before the head register.
   * - 5
     - S2
     - Bit 0 of context word 0 is clear

The flags are collected over the beats, and the lowest set status is
reported. Statuses 1 to 4 are known when the last beat is in the head
register. Such a message passes through the pipeline without a bank access,
so that its error completion keeps its place in the order.

Context store
~~~~~~~~~~~~~

The 1,024 contexts sit in four ``wseg_sram_256x128`` banks (instances
``g_bank[b].u_ctx_sram``). QP q is in bank q[1:0] at row q[9:2]. Each bank
has its own scheduler, with this priority.

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
     - Note
   * - 1
     - Clear after reset
     - All four banks, one row a cycle, for 256 cycles
   * - 2
     - Write-back from S3
     - A send's MSN increment or a ring write
   * - 3
     - Read of S1 again
     - Only after a hold, see below
   * - 4
     - Issue from S0
     - A ring access, else the oldest message

A message or ring access whose bank has a write-back in the same cycle waits
in its head register, and the buffer fills up behind it. A message that
already carries a status from 1 to 4 needs no bank.

Every context access goes through one read-modify-write pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0
     - t
     - Scheduler grant, bank read
   * - S1
     - t + 1
     - Bank output, selected by bank
   * - S2
     - t + 2
     - Word registered, bypass, update computed, stores written, handle or
       error pushed
   * - S3
     - t + 3
     - Write-back, only for an access that changes the word
   * - H
     - t + 4
     - The S3 word held one more cycle for the bypass

The word used at S2 is the one of the write-back in S3 if it has the same QP,
else the one in H if that has the same QP, else the registered bank word. A
read issued in cycle t misses the write-backs of cycles t + 1 and t + 2, which
are exactly S3 and H when it reaches S2. A write-back in cycle t itself would
take the bank, so no read can be issued then. This is the read-after-write
adapter ``readNew`` that the clash-prelude 0.10.5 changes add to
``CLaSH.Prelude.BlockRam``, taken to the depth of this pipeline. Ring reads
and writes use the same pipeline, so no send can write back a word older than
a ring write.

A work request or read response in S2 needs a free slot from the back half.
If ``wqe_free_valid`` or ``rrq_free_valid`` is low, S2 holds, and S0 and S1
hold behind it. While it holds, the S2 word register is loaded with its own
bypassed word each cycle, because S3 and H drain behind it. The bank output
of S1 is lost during a hold, so S1 reads its bank again in the first cycle
after the hold, when no write-back can be pending.

A ring access waits until every message that was accepted before the request
reached ``core_clk`` has been issued. It then goes before any newer message.

Scatter writes
~~~~~~~~~~~~~~

A scatter beat within the SGE count moves from the head register into a
second register, and its SGEs are written from there one cycle later. Entry j
of slot w goes to bank (j + w) mod 8 at row w, as received, and only entries
below the SGE count are written. The slot is ``wqe_free_slot``. It is the
slot that the message will pop in S2, as long as no older work request is
still in S1 or S2. The second register waits for that, and for
``wqe_free_valid``. A one-bit tag, toggled by every work request, tells the
message's own S1 or S2 entry from an older one. No message is issued while
this register holds an unwritten last beat.

A refused work request leaves its slot free. Its SGEs stay in the slot and
are overwritten by the next message.

Handles and error completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S2 pushes a handle into a four-entry queue that drives ``msg_*``, or an error
entry into a four-entry queue that drives ``err_*``. A message is issued only
while both queues can take every message in S1 and S2 and this one, so the
pipeline never has to stop for a full queue. The dispatcher takes a handle
every cycle (it has room for every slot), so only the error queue can
fill, while ``cpl_ready`` holds completions back.

.. list-table::
   :header-rows: 1

   * - Handle field
     - Work request
     - Read response
   * - ``msg_is_read``
     - 0
     - 1
   * - ``msg_slot``
     - WQE slot
     - Read-request slot in [6:0], bit 7 is 0
   * - ``msg_qp``
     - QP
     - QP
   * - ``msg_port``
     - Bit 1 of context word 0
     - Bit 1 of context word 0

An error completion has the completion format of the interface, with the
header's opcode (4 for a read response), its ``wr_id`` (``tag`` for a read
response) and the status.

Words written to the back half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - WQE bits
     - Field
   * - [3:0]
     - opcode
   * - [7:4]
     - SGE count
   * - [17:8]
     - QP
   * - [18]
     - port
   * - [47:32]
     - MULPDU
   * - [95:64]
     - ``wr_id``
   * - [127:96]
     - ``stag``
   * - [191:128]
     - tagged offset
   * - [223:192]
     - MSN, the context's ``next_msn`` before the increment

All other WQE bits are 0. The MSN is written for every opcode, and only a
send increments it.

.. list-table::
   :header-rows: 1

   * - Read-request bits
     - Field
   * - [9:0]
     - QP
   * - [10]
     - port
   * - [15:11]
     - 0
   * - [31:16]
     - MULPDU
   * - [255:32]
     - bits [255:32] of the read response as received

Clear after reset
~~~~~~~~~~~~~~~~~

While the intake's reset is asserted, and for 256 cycles after it, every bank
writes 0 to one row a cycle. ``core_ready`` is low until the last row has
been written, and holds ``wr_ready``, ``rr_ready`` and ring context accesses
back. With the pin register and two reset-tree stages in front of the intake,
``wr_ready`` rises 258 cycles after the first edge that samples
``core_rst_n`` high.

Stalls
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
   * - Write-back in the bank of the oldest message
     - That message waits one cycle
   * - Ring access ready to issue
     - Messages newer than it wait until it has been issued
   * - No WQE or read-request slot for the message in S2
     - S0 to S2 hold
   * - Handle or error queue without room for the messages in flight
     - No message is issued
   * - Scatter register not yet written
     - The next scatter beat waits in the head register

Completion queue
----------------

``wseg_cpl`` merges the intake's error completions and the back half's done
completions into a 16-entry queue. Both ``err_ready`` and ``done_ready`` are
high while at least two entries are free, so both sources can push in one
cycle and neither can starve the other. Bits [63:50] are reserved and are not
stored.

The head of the queue is loaded into an output register next to the pins,
which drives ``cpl_data`` with no logic in between, apart from the reserved
bits. ``cpl_valid`` is the register's valid bit ANDed with ``port_enable``, the
pin-registered core reset from the top. The output register loads when it is
empty or its completion is transferred, so the port sustains one completion
a cycle. A completion is valid on the port from the edge after the one that
pushes it, at the earliest.

Every load of the output register is gated with ``core_rst_n`` straight from
the pin, because ``port_enable`` only falls after the edge that first samples
the reset. The register then holds from that edge on, whatever the delay of
the unit reset, and ``cpl_data`` does not change while ``cpl_valid`` is low.
After a core reset it can show a completion that was offered and not taken.

Ring node
---------

``ring_rst_n``, ``ring_in_valid`` and ``ring_in_data`` are registered at the
pins. The registered reset resets every ``ring_clk`` register of the node,
so the node leaves reset on the first edge that samples ``ring_rst_n`` high
(R0), and the input register takes a beat at R0 + 1. The first valid beat after an invalid one is
a command beat, and the next valid beat is its data beat. A frame broken by an
invalid cycle is not taken.

A forwarded frame goes from the input register to the output register, so each
beat leaves two cycles after it entered. A request with ``hops`` above 0 leaves
with ``hops`` decremented, and a response leaves unchanged. The output register
is masked while the registered reset is low, and holds 0 while it is not
valid. The node's own response frame goes out in the first two consecutive
cycles in which no beat is forwarded, and not in the cycle right after a
forwarded lone beat. The node starts the command beat only when the beat that
``ring_in`` transfers on the same edge will not be forwarded, because that
beat would leave next.

.. list-table::
   :header-rows: 1

   * - Request
     - Answered by
     - Status and data
   * - Read of ``ID`` or ``STATUS``
     - The node, at once
     - done, register value
   * - Any write to ``ID`` or ``STATUS``, any address outside the map
     - The node, at once
     - refused, 0
   * - Context read or write
     - The intake
     - done with the read or written data, or refused with 0
   * - Context access when the core reset asserts
     - The node
     - aborted, 0

The intake refuses a write to word 0 that sets ``enable`` with a MULPDU below
64 or above 9,216, without any context access. While the node is busy with a
request, from its data beat until its response has left, a new request for it
is dropped.

Crossing into ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

A context access crosses as a four-phase handshake. The node holds the
address, write flag and data in ``ring_clk`` registers, then raises
``ctx_req``. It passes a ``wseg_sync`` into ``core_clk``. The intake copies the
fields into its own registers when it first sees the request, serves it, and
raises ``ctx_ack`` with ``ctx_status`` and ``ctx_rdata`` held. The
acknowledge passes a ``wseg_sync`` back into ``ring_clk``, where the node
takes the response and drops its request. The intake drops ``ctx_ack`` once
it sees the request low. The node raises a new request only while the
acknowledge it sees is low and the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
   * - ``ctx_req``
     - ring node register
     - intake
     - ``u_request_sync`` in ``core_clk``
   * - acknowledge
     - register in ``core_clk``, cleared by the core reset
     - ring node
     - ``u_ack_sync`` in ``ring_clk``
   * - core reset
     - pin-registered ``core_rst_n``
     - ring node
     - ``u_core_reset_sync`` in ``ring_clk``
   * - core ready
     - intake
     - ``STATUS`` bit 0
     - ``u_ready_sync`` in ``ring_clk``

The write flag, QP, word and data are held while ``ctx_req`` is high, and
``ctx_status`` and ``ctx_rdata`` are held while the acknowledge is high.

Resets
~~~~~~

A core reset clears the acknowledge register in the cycle after the pin
register goes low, before any acknowledge raised later could cross. In
``ring_clk``, a falling edge of the synchronized core reset while a context
access is pending (held or under way) answers it as aborted. A request taken
while the core is already in reset waits until the core is out of reset and
its contexts are cleared, and then completes.

A ring reset clears the request register, and the intake sees the request
fall through ``u_request_sync``. A request not yet issued is dropped. An
access already in the pipeline completes, and no acknowledge is raised for
it. The acknowledge synchronizer is cleared by the ring reset, and the
acknowledge is low again long before the shortest ring reset (4 ``ring_clk``
cycles) ends.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entries
   * - Work-request input buffer
     - 2 beats
   * - Read-response input buffer
     - 2
   * - Scatter register
     - 1 beat
   * - Context pipeline
     - 1 access per stage, S1 to S3, and H
   * - Handle queue
     - 4
   * - Error completion queue
     - 4
   * - Completion queue
     - 16, and the output register
