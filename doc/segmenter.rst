Wainwright-SEG segmenter
========================

The segmenter is the back half of ``wseg``. It takes message handles from
the intake, reads each message's work request (WQE) or read-request entry
and its scatter/gather entries (SGEs), cuts the message into segments and
sends one descriptor per segment to ``desc0`` or ``desc1``. It also returns
the completion of every accepted message. You will find the result of a cut
defined in the interface document, section Segmentation. This document shows
how the units reach it, cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
   * - WQE store
     - ``wseg_wqe_store``
     - ``u_wqe_store``
   * - Scatter-list store
     - ``wseg_sgl_store``
     - ``u_sgl_store``
   * - Read-request queue
     - ``wseg_rrq``
     - ``u_rrq``
   * - Dispatcher
     - ``wseg_dispatch``
     - ``u_dispatch``
   * - Bank crossbar
     - ``wseg_xbar``
     - ``u_xbar``
   * - Walker lane
     - ``wseg_lane``
     - ``g_lane[i].u_lane``
   * - Arbiter
     - ``wseg_arbiter``
     - ``u_arbiter``

The package ``wseg_pkg`` holds the types and field positions that these units use.

Data flow
---------

The intake writes a work request's WQE and SGEs, or a read response's entry,
before it offers the message's handle. The dispatcher keeps the handles in
acceptance order for each descriptor port and hands each one to a lane. The
lane reads the WQE or read-request entry and the first four SGEs, cuts one
segment every eight cycles from a window of four entries, and refills the
window as entries are used up. The arbiter takes the lanes' descriptors onto
the two ports and sends a completion to the completion unit once a message's
last descriptor has been transferred.

Stores
------

WQE store
~~~~~~~~~

A WQE slot is kept in eight 256x64 macros (``g_bank[b].u_wqe_sram``) that
share one address. Only the 180 bits of the fields below are stored, 23 bits
in each bank, so that every macro of both rows holds live bits and the read
wires split between the north and south rows. The top 41 bits of every bank
are written as 0 and never read. The store reads for one lane a cycle,
chosen round-robin, and an intake write takes the whole store for its
cycle. The fields are registered after the read
and offered to all lanes with a one-hot valid.

.. list-table:: WQE fields read by a lane
   :header-rows: 1

   * - WQE bits
     - Field
     - Width kept
   * - [1:0]
     - opcode (0 send, 1 send with solicited event, 2 RDMA write)
     - 2
   * - [7:4]
     - SGE count
     - 4
   * - [45:32]
     - MULPDU
     - 14
   * - [95:64]
     - ``wr_id``
     - 32
   * - [127:96]
     - STag
     - 32
   * - [191:128]
     - tagged offset
     - 64
   * - [223:192]
     - MSN
     - 32

The free list is a 256-bit map with two free slots taken out ahead of it.
``wqe_free_slot`` is the first of these two, and an allocation only moves the
second one up, so the intake's allocation drives a few registers and not the
map. The map refills the pair from its lowest set bit. Bit i of the map
stands for slot {i[5:0], i[7:6]}, so slots taken one after another are four
apart. A new work request's first four SGEs then lie in the four banks that
the previous request's first window does not read, and the two do not meet
on a bank when messages arrive back to back. A lane gives its slot back in
the cycle that it builds the message's last descriptor, since it reads no
WQE field or SGE after that.

Scatter-list store
~~~~~~~~~~~~~~~~~~

Entry j of slot w is at row w of bank (j + w) mod 8 (``g_bank[b].u_sgl_sram``,
256x128). Each bank's read data is registered in the store, 88 bits of it:
the address and the 24-bit length. Bits [127:88] are written as received and
never read.

Read-request queue
~~~~~~~~~~~~~~~~~~

The 128 slots lie in two 64x256 macros (``g_bank[b].u_rrq_sram``), even
slots in bank 0 at row slot/2 and odd slots in bank 1. The queue reads for
one lane a cycle, round-robin, and a lane whose bank takes an intake write
waits a cycle. The slot is free again in the cycle of its read. The free list
works as in the WQE store, without the permutation.

Dispatcher
----------

The dispatcher keeps every handle that the intake has offered and no lane
has taken yet. It can hold all of them at once, so ``msg_*`` has no ready and
only a full store stops the intake (see the interface document, section
Capacity).

Handles and lists
~~~~~~~~~~~~~~~~~

A handle is numbered by its slot: WQE slot s is handle s (0 to 255) and
read-request slot s is handle 256 + s (256 to 383). A slot is taken by
exactly one message until it is freed, and it is freed only after the
dispatcher has handed the handle out, so the number names one waiting
message.

The waiting handles stand in linked lists over one table of 384 entries.
Entry h holds the number of the handle that follows h in its list (9 bits)
and that handle's QP (10 bits). There are two port lists and one list for
each lane:

.. list-table::
   :header-rows: 1

   * - List
     - Holds
     - Order
   * - Port list 0 and 1
     - Handles of the port that wait for a lane
     - Acceptance order of the port
   * - Lane list 0 to ``LANES`` - 1
     - Handles of the QP that the lane holds, beyond its two wait entries
     - Acceptance order of that QP on the lane's port

Each list has a valid bit, a head and a tail. A port list also keeps its
head's QP, and a lane list its QP and port, which all its handles share. A
handle is in exactly one list, or in a lane's wait entries, or handed to a
lane.

Each cycle a list takes at most one push at its tail and one pop at its
head:

* A push onto an empty list loads the head (and QP) and the tail. A push
  onto a list that holds handles writes the new handle into the tail's
  entry and moves the tail.
* A pop loads the head from the head's entry. When the popped head is the
  only handle, the list becomes empty, or takes the handle pushed in the
  same cycle as its new head without a table read.

The table has three read ports and two write ports. Each port list reads
its head's entry (19 bits) every cycle, because which port pops is decided
late in the cycle. The lane lists share one read port of 9 bits, addressed
by a register (see Lane lists). A push onto a port list writes 19 bits in
the same cycle. A push onto a lane list writes the 9-bit number one cycle
later, because the lane's tail is known only late in the cycle. A refill
that reads that entry in the cycle of the write takes the new value. Every
pop therefore reads the table from a registered address, and the QP that
decides where the new head goes is in a register from the start of the
next cycle (design review item R14).

Where a handle goes
~~~~~~~~~~~~~~~~~~~

A lane owns a QP on a port while it cuts one of the QP's messages, or while
its wait entries or its list hold the QP's handles. Every cycle the
dispatcher looks for a lane for three candidates: the head of each port
list, and the handle offered on ``msg_*`` when its port list is empty. For
each candidate it takes the first of these that applies:

#. A lane whose list holds the candidate's QP on the same port. The
   candidate moves to the tail of that list.
#. A lane that owns the candidate's QP on the same port. The candidate is
   handed to the lane if fewer than two wait entries are used, and moves to
   the lane's list if both are used.
#. A lane that holds the QP's last descriptor in its descriptor register.
   The candidate is handed to it if the lane cuts nothing and its wait
   entries and list are empty. It waits at its port's head while the lane
   cuts another QP, until the arbiter has taken the descriptor.
#. An idle lane of the port, the lowest-numbered one. A lane is idle when
   its list and wait entries are empty, and it either cuts nothing and its
   descriptor register is empty or holds a descriptor for the same port, or
   it is in the one cycle in which it builds the last segment of a message
   for the same port and can take its next message. Such a lane takes the
   handle in that cycle and never puts it into its wait entries, so a lane
   never owns two QPs. An empty lane is only taken while the port holds
   fewer than ``LANES`` - 1 lanes.

A handle handed to a lane starts there in the same cycle if the lane can
take a message, and otherwise enters the lane's wait entries, which the
lane takes from in later cycles before anything else. Only a port head
moves into a lane list. The offered handle takes cases 2 to 4 only without
a move, and otherwise is pushed onto its port list and is decided as the
head in the next cycle.

One port head goes a cycle, whether to a lane or to a lane list. When both
heads can go the ports take turns, port 0 first after reset. The offered
handle goes only when neither head can, and otherwise is pushed onto its
port list.

A head whose QP's lane has no wait room moves aside, so a long message no
longer holds up the other QPs of its port (design review item R12). A head
still holds up its port while no lane qualifies for it (the port holds
``LANES`` - 1 lanes, all busy) and, briefly, in case 3.

Lane lists and wait entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane whose list holds handles and whose wait entries have room is
refilled from its list, one lane a cycle. The lane is chosen one cycle
ahead, in turn from the lane after the last one chosen, with lane 0 after
lane ``LANES`` - 1, and its head is registered as the table's read address.
Release 1.0's RTL wrapped the turn at the next power of two instead, which
strands lists at lane counts other than 4 and 8 (design review R15). The choice holds in the next
cycle, because the chosen list loses its head only by a refill and its wait
entries gain a handle only by a refill. The lane being refilled is left out
of the next choice. A handle is handed to a lane's wait entries from a port
head only while the lane's list is empty, so a refill and a hand-out never
meet in one lane.

While its list or wait entries hold handles, a lane stays on their QP and
port even if it cuts nothing. It counts as one of its port's lanes, and no
other QP may start in it. The list empties only through the lane's own wait
entries, in order, so every later handle of the QP stays behind it. A lane,
its wait entries and its list always hold one QP on one port.

Ports and reset
~~~~~~~~~~~~~~~

A port holds at most ``LANES`` - 1 lanes, counting lanes that cut, hold a
descriptor, or have wait entries or a list of the port. A stalled port keeps
its lanes and its lists, and the other port keeps at least one lane.

The dispatcher's reset, from the core reset, clears the valid bits of every
list, the wait counts, the port turn and the refill choice. Heads, tails,
wait entries and the table are not reset: each is read only while a valid
bit or count covers it. The stores, the intake and the lanes are reset on
the same edge, so no slot is left taken by a handle that the dispatcher has
dropped.

The dispatcher matches on QP and port together. Two messages of one QP whose
context named different ports at their acceptance can therefore be cut at
the same time by two lanes. Their descriptors leave on different ports, and
order on each port is kept.

Walker lane
-----------

Window
~~~~~~

A lane holds four window registers of a 64-bit address and a 32-bit length.
Window register r only ever holds entries from bank r or bank r + 4. Four
consecutive entries of a slot lie in four consecutive banks, so their bank
numbers differ modulo 4. The crossbar therefore needs a 2:1 mux per window
register, and a refill goes into the register that the used entry leaves,
without moving the others. ``base`` (3 bits) is the bank of the first entry
of the window, and ``base`` mod 4 is its window register. A read response's
single entry is taken into window register 0 with ``base`` 0.

The lane keeps the number of entries not yet fully sent (``entries_left``,
from the SGE count, or 1 for a read response with a nonzero length) and the
bytes already sent from the first entry (``first_offset``). Entry k of the
window is valid while k < ``entries_left``. The window is full when the
registers of all valid entries have been filled.

Loop
~~~~

The lane cuts one segment in a loop of eight phases. Phase 0 waits until the
window is full and the message's fields have arrived.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - 0, load
     - Put the entries in window order. Subtract ``first_offset`` from the
       first length. Saturate every length at 16,383 (above the largest
       payload, 9,202) and zero the invalid ones. Take the first address.
   * - 1, sum
     - Form the prefix sums S1 to S4 of the saturated lengths with two
       levels of 16-bit adders. Add ``first_offset`` to the low half of the
       first address.
   * - 2, cut
     - Compare each prefix sum with the payload limit P = MULPDU - H. Entry k
       is used up if S(k+1) <= P and contributes if S(k) < P. Payload is S4
       if S4 <= P, else P. A used-up entry gives its whole length, and the
       first one not used up gives P - S(k). The last flag is S4 <= P with
       ``entries_left`` <= 4. Request the entry four places on for every used-up
       entry that has one. Carry into the upper half of the first address.
       The lane stays in this phase while its descriptor register is full.
   * - 3, build
     - Load the descriptor register. Move ``base`` and ``entries_left`` on by the
       entries used up, and add the low halves of ``first_offset`` and of the
       sequence offset. On the last segment, give back the WQE slot and take
       the next handle.
   * - 4, carry
     - Add the carries into the upper halves of ``first_offset`` and of the
       sequence offset.
   * - 5 to 7
     - Spare. Refills land.

The sequence offset is one 64-bit register that holds the tagged offset of
the next segment of a tagged message, or {message offset, MSN} of a send,
so the descriptor takes bits [159:96] from it as they are. The 64-bit sums
are split into 32-bit halves over phases 1 and 2 (first address) and
phases 3 and 4 (sequence offset), because a 64-bit add takes about a whole
cycle.

A refill requested in phase 2 is granted in phase 3 at the earliest and is
in its window register three edges after the grant. A refill granted as late
as phase 5 still arrives before phase 0, so a lane that loses a bank twice
loses no cycle.

The lane takes its next handle in phase 3 of the current message's last
segment. The handle is registered at the end of phase 3 and the first reads
go out in phase 4. A grant in phase 4 or 5 fills the window before phase 0,
so a lane with a handle waiting starts the next message eight cycles after
the last segment of the current one. A lane that takes a handle while idle
starts its loop as soon as the window is full.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Read
     - When
     - Where
   * - WQE
     - the cycle after a work request's handle is taken
     - WQE store, slot
   * - First window
     - with the WQE read, entries 0 to 3 whatever the SGE count
     - banks slot to slot + 3, row slot
   * - Refill
     - end of phase 2
     - bank ``base`` + 4 + k for used-up entry k, row slot
   * - Read response
     - the cycle after a read response's handle is taken
     - read-request queue, slot

The first window is read before the SGE count is known. Entries beyond the
count are read and masked, which costs bank accesses but no time.

Latency
~~~~~~~

The first descriptor of a message reaches its port in nine edges from the
edge on which ``msg_valid`` is high, when no other message
competes for the banks, the WQE store or the port.

.. list-table::
   :header-rows: 1

   * - Edge after the handshake
     - Register loaded
   * - 0
     - the lane's handle (the handshake edge itself, for an idle lane)
   * - 1
     - WQE and scatter-list macros read (the reads go out in the cycle after 0)
   * - 2
     - store output registers
   * - 3
     - window registers and message fields
   * - 4
     - saturated lengths (phase 0)
   * - 5
     - prefix sums (phase 1)
   * - 6
     - cut (phase 2)
   * - 7
     - lane descriptor register (phase 3)
   * - 8
     - port output register, valid

``desc0_valid`` or ``desc1_valid`` is first sampled high at edge 9. The
intake offers the handle at most 4 edges after it accepts the message, so you
can expect 13 edges in all, and 14 if the first window loses one cycle to an
intake write.

Descriptor register
~~~~~~~~~~~~~~~~~~~

The lane holds its descriptor without the bits that are always zero (487
bits, ``segment_t``). The arbiter places it in the 512-bit word at the port.
The tagged flag follows from the RDMAP opcode and is decoded as the port's
output register is loaded. Every length fits 14 bits, because no ULPDU
exceeds the largest MULPDU.

.. list-table:: ``segment_t``
   :header-rows: 1

   * - Field
     - Bits
     - Descriptor bits
   * - ``qp``
     - 10
     - [9:0]
   * - ``opcode`` (RDMAP)
     - 3
     - [12:10]
   * - ``last``
     - 1
     - [15]
   * - ``gather_count``
     - 3
     - [18:16]
   * - ``pad``
     - 2
     - [20:19]
   * - ``mpa_length``
     - 14
     - [45:32]
   * - ``payload``
     - 14
     - [61:48]
   * - ``stag``
     - 32
     - [95:64]
   * - ``offset``
     - 64
     - [159:96]
   * - ``wr_id``
     - 32
     - [191:160]
   * - ``gather_address`` k
     - 4 x 64
     - [192+80k+63:192+80k]
   * - ``gather_length`` k
     - 4 x 14
     - [192+80k+77:192+80k+64]

Bank crossbar
-------------

Each bank is granted to one requester a cycle. An intake write always wins
its bank, and lanes take turns behind it with a round-robin pointer per
bank. The lane is picked without the intake write, which arrives late in the
cycle, and the write then only blocks the grant and selects the address. The
grant is carried for two cycles to the bank's output register. Window
register r of lane L is then loaded from bank r or bank r + 4, whichever was
granted to L two cycles before.

Arbiter
-------

Each port has an output register and a skid register of one descriptor
each. The output register drives ``desc0_data`` or ``desc1_data`` with no logic
in between, apart from the bits that are always zero. Its valid bit, ANDed
with the east port enable (see `Clocks and reset`_), drives ``desc0_valid`` or
``desc1_valid``.

While the skid register is empty, the port takes one lane's descriptor a
cycle, round-robin among the lanes whose descriptor is for the port. The
descriptor goes straight into the output register if that register is empty
or transferring, and into the skid register otherwise. A full skid register
stops the lanes and is emptied into the output register first, so the port
sustains one descriptor a cycle.

.. list-table::
   :header-rows: 1

   * - Output register
     - Skid register
     - Lane descriptor taken
     - Output register loaded from
   * - empty or transferring
     - empty
     - yes
     - the lane
   * - full, not ready
     - empty
     - yes, into the skid register
     - (holds)
   * - empty or transferring
     - full
     - no
     - the skid register
   * - full, not ready
     - full
     - no
     - (holds)

The lanes are popped on the skid register's valid bit alone, so the port's
ready never reaches a lane. The skid register copies every descriptor taken
while it is empty, and the copy only counts when the output register could
not take the descriptor. Its enable therefore does not depend on ready
either. The port's ready reaches only the output register's enable, two valid
bits and the completion count.

Every load of the output register is gated with ``core_rst_n`` straight from
the pin. The registered port enable only falls after the edge that first
samples the reset, and a descriptor loaded on that edge would change the
data while valid is low. With the pin in the gate, the output register holds
from that edge on, until the port is valid again. The data therefore does
not change while valid is low. In normal operation it is the last
transferred descriptor, and after a core reset it can be a descriptor that
was offered and not taken. The port enable still gates valid and the
transfer count.

When a last descriptor is transferred, its completion (``wr_id``, QP and the
opcode mapped back from the RDMAP opcode, status 0) enters a two-entry
completion queue of the port. The entry is written from the output register
while a last descriptor is offered, and is counted when that descriptor is
transferred, which keeps ready off the entry's enable. A lane's last
descriptor is taken only when the completions owed by the queue, the output
register and the skid register leave room for its own. Until then the port
takes the other lanes' descriptors. The two ports' completions
merge onto ``done_valid`` and ``done_data``, and the one offered stays
offered until ``done_ready`` takes it.

The completion unit drives ``cpl_*`` from an output register in the same way,
filled from its 16-entry queue.

Clocks and reset
----------------

Every unit runs on ``core_clk``. Each lane and each port of the arbiter
has its own clock gate (``wseg_clock_gate``, test enable ``scan_en``). A lane's
gate is open while the lane cuts a message, holds a descriptor, has a handle
waiting or offered, has not yet wrapped its loop to phase 0, or is in reset.
A port's gate is open while its output or skid register or its completion
queue is full, a lane offers it a descriptor, or it is in reset.

The top registers ``core_rst_n`` at the pin (``core_rst_n_q``) and copies it
into one more register for each unit and each lane. A unit's registers are
therefore reset two edges after the edge that first samples ``core_rst_n``
low, and run again two edges after the edge that first samples it high. Two
more pin registers, one for the west ports and one for the east ports, gate
``wr_ready``, ``rr_ready``, ``desc0_valid``, ``desc1_valid`` and ``cpl_valid``,
which go low at the edge that first samples the reset. The east register goes
into the arbiter and the completion unit, where a transfer is counted only
while it is high. The output registers of both units take ``core_rst_n``
straight from the pin, as described under `Arbiter`_. The ring node takes
``core_rst_n_q`` itself.

Queue sizes
-----------

.. list-table::
   :header-rows: 1

   * - Queue
     - Size
   * - Handles in the dispatcher's lists
     - 384, every WQE and read-request slot
   * - Handles waiting in a lane
     - 2, besides the message being cut and the last descriptor
   * - WQE slots
     - 256, two taken out ahead
   * - Read-request slots
     - 128, two taken out ahead
   * - Descriptor register per lane
     - 1
   * - Descriptor registers per port
     - 2, the output register and the skid register
   * - Completion output register at ``cpl_*``
     - 1, behind the 16-entry completion queue
   * - Completions per port
     - 2

Stalls
------

.. list-table::
   :header-rows: 1

   * - Where
     - Waits while
   * - Head of a port list
     - its QP's last descriptor waits in a lane that cuts another QP, or no
       lane qualifies
   * - Lane, phase 0
     - the window or the message's fields are missing
   * - Lane, phase 2
     - its descriptor register is full
   * - Lane read
     - an intake write or another lane takes the bank, the WQE store or the
       read-request bank
   * - Lane descriptor into a port
     - the skid register is full, or it is a last descriptor and the completion
       queue has no room for it
   * - Port output register
     - the port is not ready, or the core reset has disabled the port
   * - Completion queue
     - ``done_ready`` is low
