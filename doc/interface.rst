Wainwright-SEG interface
========================

Wainwright-SEG (``wseg``) takes RDMA work requests and read responses and
cuts each message into DDP segments. Every segment leaves as one 512-bit
descriptor on one of two descriptor ports, and every message ends with one
64-bit completion. This document gives everything that can be seen at the
ports and through the register ring. You can verify the block from it alone.

Ports
-----

Every data interface is valid/ready. A transfer happens on a rising
``core_clk`` edge at which valid and ready are both high. Valid, once
asserted, is held with stable data until the transfer, and ready may depend
on nothing combinational from the same interface's valid. A figure of N
cycles after an edge means that the signal is sampled on the N-th edge after
it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.175 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, synchronous
   * - ``wr_valid``, ``wr_last``, ``wr_data``, ``wr_ready``
     - in, in, in, out
     - 1, 1, 512, 1
     - ``core_clk``
     - work-request beats from host DMA
   * - ``rr_valid``, ``rr_data``, ``rr_ready``
     - in, in, out
     - 1, 256, 1
     - ``core_clk``
     - read responses queued by the receive side
   * - ``desc0_valid``, ``desc0_data``, ``desc0_ready``
     - out, out, in
     - 1, 512, 1
     - ``core_clk``
     - descriptors to TCP transmit engine 0
   * - ``desc1_valid``, ``desc1_data``, ``desc1_ready``
     - out, out, in
     - 1, 512, 1
     - ``core_clk``
     - descriptors to TCP transmit engine 1
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - out, out, in
     - 1, 64, 1
     - ``core_clk``
     - completions
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronous
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - register ring input (no ready)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - register ring output (no ready)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 17, 17
     - both
     - scan shift enable and chains (chain 16 on ``ring_clk``)

While ``desc0_valid``, ``desc1_valid`` or ``cpl_valid`` is low, the port's data
does not change from one cycle to the next. In normal operation it keeps the
last transferred word. After a core reset has dropped valid it may hold a word
that was never transferred, and it is undefined before the first valid.
``ring_out_data`` is 0 while ``ring_out_valid`` is low.

``scan_en`` must be low in functional operation. In the RTL, ``scan_out`` is
driven low and ``scan_in`` is unused. The chains are stitched in the layout.

The top module has one parameter, ``LANES``, the number of walker lanes
(3 to 10). The register ``STATUS`` reports it.

Work requests
-------------

A work request is one header beat followed by zero, one or two scatter beats.
``wr_last`` is high on the final beat only. The number of beats is
1 + ceil(n / 4), where n is the SGE count of the header. A message with no
SGE is a zero-length message.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - ``opcode``
     - 0 send, 1 send with solicited event, 2 RDMA write; any other value is invalid
   * - [7:4]
     - ``sge_count``
     - number of scatter/gather entries, 0 to 8
   * - [17:8]
     - ``qp``
     - queue pair, 0 to 1023
   * - [31:18]
     - reserved
     - ignored
   * - [63:32]
     - ``wr_id``
     - returned in the completion
   * - [95:64]
     - ``stag``
     - sink STag (RDMA write only)
   * - [159:96]
     - ``tagged_offset``
     - sink tagged offset (RDMA write only)
   * - [511:160]
     - reserved
     - ignored

For a send, ``stag`` and ``tagged_offset`` are ignored.

Scatter beat
~~~~~~~~~~~~

A scatter beat holds four scatter/gather entries (SGEs). Entry k of the beat
is in bits [128k+127:128k]. The first scatter beat holds SGEs 0 to 3 and the
second holds SGEs 4 to 7. Entries beyond ``sge_count`` in the last beat are
ignored.

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Field
     - Meaning
   * - [63:0]
     - ``address``
     - host address of the first byte
   * - [87:64]
     - ``length``
     - bytes, 1 to 16,777,215; 0 is an error
   * - [127:88]
     - reserved
     - ignored

Read responses
--------------

A read response is one 256-bit beat on ``rr_*``. It asks the block to send
``length`` bytes from ``source_address`` as an RDMA read response message.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``qp``
     - queue pair
   * - [31:10]
     - reserved
     - ignored
   * - [63:32]
     - ``tag``
     - returned in the completion in place of ``wr_id``
   * - [95:64]
     - ``stag``
     - sink STag from the read request
   * - [159:96]
     - ``tagged_offset``
     - sink tagged offset from the read request
   * - [223:160]
     - ``source_address``
     - host address of the first byte
   * - [255:224]
     - ``length``
     - bytes, 0 to 4,294,967,295

Segmentation
------------

Every accepted message is cut into one or more segments, and every segment
leaves as one descriptor. A message takes the QP context as it stands when
the message is accepted (see `Ordering`_): its port, its MULPDU and, for a
send, the MSN.

The header length H is 14 bytes for a tagged message (RDMA write and read
response) and 18 bytes for an untagged one (send). The largest payload of a
segment is P = MULPDU - H.

The SGEs of a work request are taken in order. A window holds the next four
entries that are not yet fully sent (fewer at the end of the message), and
the first of them may be partly sent. Each segment carries

    payload = min(P, bytes not yet sent in the window's entries)

and takes them from the window's entries in order. Its gather list has one
entry for every SGE that contributes bytes, with the SGE's address advanced
by the bytes of that SGE sent before, and the bytes taken. A segment
therefore has at most four gather entries. A read response is one entry of
``length`` bytes at ``source_address``, so each of its segments has one gather
entry.

A message of zero length (a work request with ``sge_count`` 0, or a read
response with ``length`` 0) gives one segment with a header only: payload 0,
no gather entry, last flag set.

For each segment:

- ULPDU length = H + payload. It never exceeds the QP's MULPDU.
- pad = (4 - (2 + ULPDU length) mod 4) mod 4, so 2 + ULPDU + pad is a multiple
  of 4. The MPA length field carries the ULPDU length.
- For a tagged message, the tagged offset is the message's ``tagged_offset``
  plus the payload bytes sent before this segment, modulo 2^64.
- For a send, the message offset (MO) is the payload bytes sent before this
  segment, the queue number (QN) is 0 and the MSN is the message's MSN.
- The last flag is set on the final segment of the message only.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``qp``
     - queue pair
   * - [13:10]
     - ``rdmap_opcode``
     - 0 RDMA write, 2 read response, 3 send, 5 send with solicited event
   * - [14]
     - ``tagged``
     - DDP tagged flag (1 for RDMA write and read response)
   * - [15]
     - ``last``
     - DDP last flag
   * - [18:16]
     - ``gather_count``
     - gather entries in use, 0 to 4
   * - [20:19]
     - ``pad``
     - MPA pad bytes, 0 to 3
   * - [31:21]
     - reserved
     - 0
   * - [47:32]
     - ``mpa_length``
     - ULPDU length in bytes (header and payload)
   * - [63:48]
     - ``payload_length``
     - payload bytes of the segment
   * - [95:64]
     - ``stag`` or ``queue_number``
     - tagged: STag; untagged: QN (0)
   * - [159:96]
     - ``tagged_offset`` or ``msn`` and ``message_offset``
     - tagged: tagged offset [159:96]; untagged: MSN [127:96], MO [159:128]
   * - [191:160]
     - ``wr_id``
     - the message's ``wr_id`` (``tag`` for a read response)
   * - [192+80k+79:192+80k]
     - gather entry k (k = 0 to 3)
     - address [63:0] and length [79:64] of the entry

Gather entries at and above ``gather_count`` are zero.

Completion
~~~~~~~~~~

One completion leaves for every message, accepted or refused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``wr_id``
     - from the header (``tag`` for a read response)
   * - [41:32]
     - ``qp``
     - queue pair
   * - [45:42]
     - ``opcode``
     - the header's opcode as received; 4 for a read response
   * - [49:46]
     - ``status``
     - 0 success, otherwise the error code below
   * - [63:50]
     - reserved
     - 0

The completion of an accepted message leaves after its last descriptor has
been transferred on its descriptor port.

Errors
~~~~~~

A work request with an error changes nothing that a later message can see,
and takes no MSN. Its beats up to and including the one with ``wr_last`` are taken and
dropped, and exactly one completion with the error's status leaves. Where
several errors apply, the lowest code is reported.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 1
     - ``BAD_SGE_COUNT``
     - ``sge_count`` above 8
   * - 2
     - ``LAST_MISMATCH``
     - ``wr_last`` on a beat before the final one, or missing on the final one
   * - 3
     - ``BAD_OPCODE``
     - ``opcode`` above 2
   * - 4
     - ``BAD_SGE_LENGTH``
     - an SGE within ``sge_count`` has length 0
   * - 5
     - ``QP_DISABLED``
     - the QP's context is not enabled

For ``BAD_SGE_COUNT`` the beats are dropped up to ``wr_last``, whenever it comes.
For ``LAST_MISMATCH`` with an early ``wr_last``, the message ends at that beat.
With a missing ``wr_last``, the beats are dropped up to the next ``wr_last``.

A read response for a QP whose context is not enabled is taken and dropped,
and one completion with status 5 leaves. A read response has no other error.

Ordering
--------

A work request is accepted on the edge that transfers its last beat, and a
read response on the edge that transfers its beat. Acceptance order is the
order of these edges.

- Messages of one QP on one port are cut in acceptance order. All
  descriptors of a message leave on one port in segment order, and the
  descriptors of two messages of one QP never interleave on a port. When the
  ring moves a QP to the other port, its messages on the two ports may be
  cut at the same time.
- When a work request and a read response are accepted on the same edge, the
  order between them is free, for one QP too.
- Between different QPs, the order of descriptors and completions is free.
- Completions of the accepted messages of one QP on one port leave in
  acceptance order. An error completion is not ordered against the
  completions of accepted messages.
- A message keeps the port, MULPDU and MSN that its QP's context had at its
  acceptance. A ring write that changes the context affects messages accepted
  after the ring response leaves ``ring_out``, and messages accepted before
  the ring request's first beat entered ``ring_in``. For those in between the
  outcome is free, but the context is always updated as if the accesses were
  done one at a time in some order.
- The MSN of a send is the context's next MSN at acceptance, which then
  increments by one, modulo 2^32. RDMA writes, read responses and refused
  messages leave the MSN alone.
- One port stalled (ready low) slows the other port, and stops it once the
  stalled port's messages fill a store. The block hands at most ``LANES`` - 1
  lanes to one port, so the other port keeps at least one lane and gets at
  least one descriptor every eight cycles while its messages are taken in.
  Both inputs are in-order streams shared by the two ports, and the stalled
  port's messages keep their slots. The intake stops as soon as the oldest
  message that has no slot yet finds its store full, whichever port it is
  for, and stays stopped until the stalled port resumes. Each ready falls
  once its own input registers are full, and up to two messages of the other
  kind are still accepted and wait behind it (see Capacity).

Capacity
--------

A work request holds its WQE slot from its acceptance until its lane has
built its last descriptor, whether or not that descriptor has left. A read
response holds its read-request slot until its lane reads the slot at its
first segment, and then holds only its lane. The block has 256 WQE slots and
128 read-request slots. Accepted messages can wait for their ports in any
order of ports and QPs, so only the slots limit what is accepted.

A message takes its slot in the intake, a few cycles after its acceptance.
When no slot of its kind is free, the intake stops with that message and
every message accepted after it. Each ready falls once its own input
registers are full, and up to two messages of the other kind are still
accepted and wait behind it. The intake then holds a few accepted messages
without a slot:

.. list-table::
   :header-rows: 1

   * - Messages offered back to back
     - Accepted without a slot when the offered input's ready stays low
   * - Read responses, or work requests without SGEs (one beat)
     - 4, or 3 when a context bank conflict delayed the message behind the
       waiting one
   * - Work requests of two beats (1 to 4 SGEs)
     - 2
   * - Work requests of three beats or more
     - 1

For example, with ``desc1_ready`` low and only port-1 messages of several
segments each, ``wr_ready`` stays low once 258 work requests of two beats are
accepted and not fully cut. With read responses of several segments on
``LANES`` - 1 QPs or more, ``rr_ready`` stays low once 128 + (``LANES`` - 1) + 4 are accepted: 128 in slots,
``LANES`` - 1 in the port's lanes and 4 in the intake, so 139 at eight
lanes. The intake starts again in acceptance order as soon as
a slot of the waiting message's kind is freed. A message for a disabled QP
also waits for a slot before it is refused.

Apart from a full store, ``wr_ready`` and ``rr_ready`` are low only for short
stalls: a context bank conflict, a scatter write that waits for its bank, a
ring access being issued, an error completion that can't be queued while
``cpl_ready`` is low, and the clear after a core reset. With ``cpl_ready``
high, none of them holds the readies low for more than 64 cycles.

Throughput and latency
----------------------

Each lane cuts one segment every eight ``core_clk`` cycles, so eight lanes
sustain one descriptor a cycle. With both ports ready and no other traffic,
the first descriptor of a work request is valid at most 16 cycles after the
edge that accepts its last beat, and the first descriptor of a read response
at most 16 cycles after the edge that accepts it.

Register ring
-------------

The register ring is a daisy chain of nodes on ``ring_clk``. Wainwright-SEG is
one node. A frame is two consecutive beats with valid high: a command beat
and a data beat. The ring carries one request at a time. The master must not
send a request until the response to the previous one has come back.

Command beat
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``address``
     - register word address
   * - [21:16]
     - reserved
     - forwarded unchanged
   * - [27:22]
     - ``hops``
     - nodes to pass before the target
   * - [29:28]
     - ``status``
     - in a response: 0 done, 1 refused, 2 aborted; ignored in a request
   * - [30]
     - ``write``
     - 1 write, 0 read
   * - [31]
     - ``response``
     - 1 in a response frame

The data beat carries the write data of a write request, and the read data
(or the written data) of a response, and is ignored in a read request.

Node behaviour
~~~~~~~~~~~~~~

- A response frame on ``ring_in`` is forwarded unchanged.
- A request with ``hops`` above 0 is forwarded with ``hops`` decremented.
- A request with ``hops`` equal to 0 is taken by this node, which sends the
  response frame (same address, ``hops`` 0, ``write`` as requested,
  ``response`` 1, status, data) once the access is done.
- Forwarded frames leave ``ring_out`` two ``ring_clk`` cycles after they enter,
  beat for beat.
- A request taken while the node is still busy with an earlier one is
  dropped.
- A command beat that is not followed by a data beat in the next cycle is a
  lone beat. A lone request with ``hops`` equal to 0 is ignored: the node
  sends no response and changes nothing. Any other lone beat is forwarded as
  a lone beat, two ``ring_clk`` cycles after it entered, with ``hops``
  decremented in a request and unchanged in a response. Each later node
  treats it by the same rule, so a lone beat never starts an access.
- A response copies the request's reserved bits [21:16]. It carries the
  written data for a write that was done, and 0 when refused or aborted.
- When a forwarded frame and the node's own response are due at once, the
  forwarded frame goes first. The response's two beats leave in consecutive
  cycles, and never in the cycle right after a forwarded lone beat, with
  which they would form a frame.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x57534547
   * - 0x0001
     - ``STATUS``
     - read
     - [0] core ready (out of reset and contexts cleared), [11:8] ``LANES``,
       other bits read 0
   * - 0x1000 + 4q + w
     - ``CONTEXT[q]`` word w
     - read, write
     - word w (0 to 3) of the context of QP q

Any other address, and a write to ``ID`` or ``STATUS``, is refused: the
response has status 1, read data 0, and nothing changes.

Context
~~~~~~~

Each QP has a 128-bit context of four 32-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [0]
     - ``enable``
   * - 0
     - [1]
     - ``port`` (0 for ``desc0``, 1 for ``desc1``)
   * - 0
     - [15:2]
     - reserved, stored as written
   * - 0
     - [31:16]
     - ``mulpdu``, bytes
   * - 1
     - [31:0]
     - ``next_msn``
   * - 2, 3
     - [31:0]
     - software words, stored as written

A write to word 0 with ``enable`` 1 and ``mulpdu`` outside 64 to 9,216 is
refused. After a core reset every context reads 0 (disabled).

Context accesses go through the core. While the core is in reset, or clearing
contexts after it, a context access is held and not answered. It completes
once ``STATUS`` core ready is 1. If the core reset asserts while a context
access is held or under way, the response has status 2 (aborted) and the
clear leaves no effect of it. A core reset that asserts less than
10 ``core_clk`` cycles after the previous one was released may act as part of
it: an access held by the first is then completed after the second clear
instead of aborted. ``ID`` and ``STATUS`` are answered by the ring node
itself, whatever the core does.

A context access is committed on the ``core_clk`` edge at which the intake
issues it into the context pipeline. The intake issues it only after every
message accepted before the access reached the intake, so an access waits
there while such a message waits for a WQE or read-request slot (a full
store). A committed access takes effect even if the ring reset asserts
before its response has left. The response's command beat is transferred on
``ring_out`` at least four ``ring_clk`` edges after the access was committed.
So if ``ring_rst_n`` is first sampled low on the edge just before the one
that would transfer that beat, the access has taken effect and no response is
sent. A refused access is answered without being issued and changes nothing.

Resets
------

Both resets are active low and synchronous to their own clock.

Core reset
~~~~~~~~~~

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles. Let E0 be the
first ``core_clk`` edge that samples it low.

- A beat transferred on ``wr_*`` or ``rr_*`` at E0 is dropped, together with
  every message not yet complete. A descriptor or completion transferred at
  E0 counts as delivered. After E0 the block sends no completion for the
  dropped messages.
- From E0 until the contexts are cleared, ``wr_ready``, ``rr_ready``,
  ``desc0_valid``, ``desc1_valid`` and ``cpl_valid`` are low.
- After the first edge that samples ``core_rst_n`` high, the block clears all
  1,024 contexts in 256 cycles and then raises ``wr_ready`` and ``rr_ready``,
  at most 260 cycles after that edge. A beat presented earlier simply waits.
  ``STATUS`` core ready shows the core as it was up to three ``ring_clk``
  cycles before the edge that takes the request's data beat.
- The ring node is not reset. A context access in progress is answered with
  status 2.
- The first ``wr_*`` beat after a core reset is taken as a header, so the
  source restarts at a header beat and may withdraw, from E0 on, a beat that
  was not transferred.

Ring reset
~~~~~~~~~~

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles.

- ``ring_out_valid`` is low from the edge after the first one that samples
  ``ring_rst_n`` low; a beat transferred on that first edge counts. While it
  is low, ring beats are ignored, and a frame in progress is lost.
- A context access that is committed (see Context) is completed in the core,
  and its response is not sent. One that is not yet committed, in the node,
  in the crossing or waiting in the intake, is dropped without effect and
  without a response.
- Let R0 be the first ``ring_clk`` edge that samples ``ring_rst_n`` high. A
  frame whose first beat is transferred at the next edge, or later, is taken.
- The core keeps working. Contexts are not changed by the ring reset.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both may be asserted in any order and overlap in any way. Once both have
been high for 260 ``core_clk`` cycles and 2 ``ring_clk`` cycles, the block is
as after a power-up reset: no message, contexts cleared, ring idle.
