Protocol models
===============

Two Murphi models check the rules that keep messages in order and keep the
QP contexts consistent. The first follows messages from the intake through
the dispatcher, the lanes and the arbiter to the descriptor ports and the
completion port. The second follows the context store cycle by cycle, with
its bank schedulers, its four-stage read-modify-write pipeline and its
bypass. Both are checked with Rumur (version 2025.02.02, Debian package
``rumur``) and are kept at the smallest size at which requests collide.

Running the models
------------------

You run both models with ``make model``. The target generates each
verifier into ``build/model/``, compiles it with ``-O2 -mcx16``, runs it on
two threads with a time-out of five minutes, and prints one line per
model::

   model ordering: PASS, no error found, 640140 states in 93 s
   model context: PASS, no error found, 452817 states in 54 s

The target fails when a model finds an error, when a cover property is
never reached, or when a run times out. The full output, including any
error trace, is in ``build/model/<name>.log``. The models are not part of
CI.

Deadlock detection in Rumur is switched off. Progress is checked instead
by liveness properties, which Rumur proves in the strong form that from
every reachable state a state with the property can still be reached.

.. list-table:: Measured runs (two threads on a shared machine)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``murphi/ordering.m``
     - 2 QPs, 3 lanes, 2 ports, 2 WQE slots, 2 read-request slots, one wait
       entry per lane, 3 messages in flight, 1 or 2 segments
     - 640,140
     - 93 s
   * - ``murphi/context.m``
     - 2 banks, QP 0 and QP 4 in bank 0, QP 1 in bank 1, 2 clear rows,
       2-bit MSN, at most 3 accesses in flight or waiting
     - 452,817
     - 54 s

Message ordering model
----------------------

The model holds the messages as the hardware carries them, plus a
reference list per QP in acceptance order. The dispatcher's port lists and
lane lists are linked through one table, as in the RTL, and every rule is
one step of one unit.

.. list-table:: Steps of the ordering model
   :header-rows: 1

   * - Step
     - Behaviour in the model
   * - Intake acceptance
     - A work request takes a WQE slot and a read response takes a
       read-request slot, and its handle is pushed onto the list of its QP's
       port. When every slot of its kind is held, the message waits in the
       intake and no later message is accepted until a slot of that kind is
       freed. Same-cycle acceptance of a work request and a read response is
       covered in both orders.
   * - Dispatch
     - One port head goes per step. It moves to the tail of the lane list
       that holds its QP on the same port. Otherwise it goes to the lane
       that owns its QP on the same port, into the wait entry or, when the
       wait entry is full, into the lane's list. Otherwise it goes to the
       lane that holds its QP's last descriptor, once that lane cuts nothing
       and has no wait entry or list, and waits while that lane cuts another
       QP. Otherwise it takes an idle lane of the port. An empty lane is only
       taken while the port holds fewer than ``LANES`` - 1 lanes, counting
       lanes that only hold a list.
   * - Lane list refill
     - A lane whose list holds handles and whose wait entry is free takes
       the head of its list. Any such lane can be refilled in a step.
   * - Lane
     - A lane that cuts nothing starts a handed handle at once, otherwise
       the handle waits in the wait entry. A lane cuts one segment into its
       descriptor register. A work request reads its WQE slot at every
       segment and frees the slot at its last cut. A read response copies
       its slot into lane registers at its first cut and frees the slot
       there. The last cut and the start of the oldest waiting handle are
       one step.
   * - Arbiter
     - A descriptor moves from a lane into its port's output register or
       skid buffer (two entries).
   * - Port
     - A descriptor leaves whenever ``descN_ready`` is high. Ready can drop
       at any time, and one port can stall for ever.
   * - Completion
     - One completion is queued when the last descriptor of a message is
       accepted, and leaves whenever ``cpl_ready`` is high.
   * - Ring
     - The ring can move a QP to the other port once per run while its
       messages are in flight.

The checks are as follows.

* Handles: every list is linked from its head to its tail, and every
  stored message is in exactly one place (a port list, a lane list, a wait
  entry or a lane) until its last cut. A lane list only holds handles of
  the lane's QP and port, and a handle waits in a lane only while the lane
  cuts.
* Ownership: a slot is freed exactly once and only by the message that
  holds it, a WQE slot is held until the last cut and a read-request slot
  until the lane has copied it, every held slot belongs to a live message,
  and a store never holds more messages than it has slots. A QP holds at
  most one lane per port, counting the lane that holds its last
  descriptor. A lane, its wait entry and its list hold one QP on one port,
  and its descriptor register holds a descriptor for the same port. A port
  holds at most ``LANES`` - 1 lanes.
* Data: every descriptor carries its own message's slot contents, and a
  slot is never read after it was freed.
* Order: per QP and port, messages leave in acceptance order, their
  segments leave in order and never interleave with another message of the
  QP, and the completion follows the last descriptor and keeps the same
  order.
* Progress: every accepted message completes, except a message with a
  descriptor still to send on a port that has stalled for ever, and a
  message that waits in the intake while the stalled port's messages hold
  every slot of its kind. The messages of the other port still complete.

Note that a stalled port keeps its WQE and read-request slots. Once its
messages hold every slot of one kind, the next message of that kind waits
in the intake and holds up the messages behind it for both ports, because
both ports share one intake. The model checks the messages already
accepted, including the one that waits in the intake, not the rate of new
ones.

Cover properties confirm that the run reaches the following:

* two QPs queued on one port, and one QP with messages on both ports,
* a full wait entry behind a message of its QP,
* a lane list that holds a handle, and a lane that counts for its port
  with only a list,
* a port head handed to a lane while a lane list of the same port holds
  another QP, so the port goes on past the blocked QP,
* a full WQE store with a work request waiting in the intake,
* a port head that waits while the lane with its QP's last descriptor cuts
  another QP, and a lane that starts another QP behind a descriptor,
* descriptors in two lanes of one port, and a full skid buffer,
* messages of one port completing while the other port is stalled.

What the ordering model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has 2 QPs, 3 lanes, 2 ports, 2 WQE slots, 2 read-request slots,
one wait entry per lane, and 1 or 2 segments per message. At most three
messages are in flight, counting a message that waits in the intake. The
run explores 640,140 states in 93 s on two threads.

* Each lane has one wait entry instead of two, so three messages of one QP
  reach a lane list. The lane list is used only behind a full wait entry,
  so the depth changes when a list is used, not how.
* Three messages are enough to see a port head pass a blocked QP. The model
  may delay a refill until the listed lane's first message has completed
  and its number is taken by a message of another QP.
* Three lanes are used so that a port can hold two lanes, which a head
  needs to pass a blocked QP. With four messages the run had explored
  3.5 million states after five minutes, with 0.8 million still queued.
* Slots are not numbered. A message holds its slot or not, and the link
  table is indexed by message, because a slot number names one message
  from the intake's write until the slot is freed.
* Any lane with a list and a free wait entry can be refilled in any step.
  The choice one cycle ahead, its turn order and the rule that leaves out
  the lane just refilled are not modelled.
* A list takes one push or one pop per step. The table's three read ports,
  the lane-list write one cycle late and its forwarding to a refill, and a
  push and pop in the same cycle are not modelled.
* The ports' turns are not modelled, because the heads go in any order.
  The offered handle is always pushed onto its port list and decided as the
  head, which gives the same lane as the direct hand-out.
* A head takes any idle lane, not the lowest-numbered one.
* The last cut of a message and the start of the next handle are one step,
  so a lane that builds its last segment is idle only after that step (see
  the decisions below).
* The ring moves a QP at most once per run. Both QPs start on one port, so
  a single move also reaches every state of a split start.
* The arbiter may take any lane with a descriptor, so round-robin fairness
  is not modelled.
* Segment sizes, the window, the scatter-list banks and the crossbar are
  left out. A segment is one step of its lane.
* Malformed work requests, error completions and disabled QPs are left
  out.

Context pipeline model
----------------------

One rule is one ``core_clk`` cycle. In each cycle a work-request lookup, a
read-response lookup and a ring access can arrive, each as a free choice,
and each bank scheduler grants its port in this order:

#. the write-back of the access in S3, if it changes the word,
#. the ring access, once the clear is done,
#. the clear of the next row,
#. one lookup. When both lookups want the same bank, the one that lost the
   previous such conflict wins.

A lookup that is not granted stays in its request register, which is the
stall that holds ``wr_ready`` or ``rr_ready`` low. A granted access reads
the bank in its issue cycle (S0), the bank word is registered in S1, the
update is computed in S2, and S3 writes it back. Only sends to an enabled
QP and ring writes write back. The model keeps every table: the bank
words, the S1, S2 and S3 registers of both banks, the bypass register, the
request registers, the ring crossing register and the clear counter.

The word used in S2 is taken from the first of these that holds the same
QP:

#. the access in S3, if it writes back (distance 1),
#. the bypass register, which holds the access that left S3 in the previous
   cycle if it wrote back (distance 2),
#. the registered bank word.

At distance 3 the write-back owns the bank port and the read waits one
cycle, so it reads the written word.

The context word holds the enable bit and a 2-bit MSN. Two bits are the
smallest width that separates a word that misses two in-flight sends from
the correct one. A ring access waits in the crossing until the clear is
done and is acknowledged as it leaves S3. Core reset can come in any cycle.
It empties the pipeline, drops the waiting lookups and the ring access
without an acknowledge, keeps the bank contents and restarts the clear.

The checks are as follows.

* Data: the S2 word of every access equals the word of a sequential
  reference model stepped in issue order. Because the work-request port
  holds one lookup at a time, issue order is acceptance order, so the MSNs
  of one QP's sends are consecutive.
* No lost update: once the clear is done, the bank word of every QP without
  an access in flight equals the reference. The reference contains every
  ring write, so an acknowledged ring write persists until a later access
  changes it, and no stale write-back can restore an older word.
* Bank ownership: no bank sees more than one access in a cycle.
* Progress: from every state, a state is reachable in which the clear is
  done and no lookup or ring access waits.

Cover properties confirm that the run reaches a distance-1 and a
distance-2 bypass that change the word, a lookup held by a write-back, two
lookups in one bank, a ring write directly behind a send of its QP, and a
ring access held during the clear.

What the context model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full size ran well past five minutes, so the traffic is cut down.

* At most three accesses are in the pipelines or waiting at once. Three are
  enough for an access that follows a distance-2 and a distance-1 update of
  its QP.
* Ring accesses reach bank 0 only, and a ring write of the MSN always
  writes 0. QP 1 in bank 1 therefore stays disabled, takes lookups only and
  never writes back. It still checks that both lookup ports can issue into
  different banks in one cycle and that a stall in one bank leaves the
  other free.
* RDMA writes are not modelled apart from read responses, because both
  read the context and write nothing back.
* Progress is shown for the case in which requests pause. A lookup that
  keeps losing to a stream of higher-priority accesses is not checked.

Decisions the models rely on
----------------------------

The RTL and the specification must follow these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A lane belongs to its QP and port from the dispatch of its first
       message until the arbiter has taken its last descriptor, not only
       until the last cut.
     - A lane freed at the last cut lets the next message of the same QP
       take another lane and overtake the descriptor that still waits in
       the first lane.
   * - The dispatcher matches a lane by QP and port.
     - See the second counterexample below.
   * - Order is kept per QP and port. After the ring moves a QP to the
       other port, its new messages may leave before its older messages on
       the old port. Software that needs order across the move waits for
       all the QP's completions before moving it.
     - See the first counterexample below.
   * - Read-request slots are addressed and come from a free list. A lane
       copies the whole entry into its own registers at the first cut and
       frees the slot there. A WQE slot is freed at the last cut.
     - The dispatcher carries the slot number, and slots free out of
       order when one port stalls.
   * - A port head whose QP has a lane list moves to the tail of that list,
       and a head whose QP's lane has full wait entries starts that list.
       A head then holds up its port only while no lane qualifies for it, or
       briefly while the lane with its QP's last descriptor cuts another QP.
     - A head that takes an idle lane while its QP is in a lane list puts
       the QP in two lanes, and its message leaves ahead of the listed ones.
   * - A lane that builds its last segment takes a handle handed to it in
       that cycle. It never puts another QP's handle into its wait entries.
     - Otherwise the lane owns two QPs, their handles share one lane list,
       and a later message of one QP takes an idle lane ahead of its listed
       message.
   * - The bypass compares the QP and takes only accesses that write back,
       the newest first.
     - As in the registered write enable of the read-after-write adapter
       (``readNew`` in clash-prelude 0.10.5).
   * - A conflict between the two lookups in one bank goes to the lookup
       that lost the previous conflict.
     - Fixed priority would let a stream of work requests starve read
       responses.
   * - A ring access is acknowledged when it leaves S3.
     - Its write-back has then reached the bank.

Counterexamples
---------------

Both counterexamples came from the ordering model with the dispatch rule
as first written, which matched a lane by QP only and required order per
QP across both ports. The corrected model passes. Neither needs a change to
the context pipeline.

Order lost when a QP moves to the other port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. QP A is on port 0. Work request M1 of QP A is accepted and queued for
   port 0.
#. The ring moves QP A to port 1.
#. Work request M2 of QP A is accepted and queued for port 1.
#. M2 is dispatched, cut and accepted on ``desc1`` while M1 still waits in
   the port 0 queue.

The check "message left ahead of an older message of its QP" fails. Keeping
order across the move would make the new port wait for the old one, so a
stalled port would stop the other port. The rule therefore becomes order per
QP and port, which is what the interface specification states in its
ordering section. The directed test is
``tests/cases/model_port_move_order.txt``.

Lane shared by two ports after a move
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. QP A and QP B are on port 0. Work request M1 of QP B and work request M2
   of QP A are accepted for port 0.
#. The ring moves QP A to port 1, and read response M3 of QP A is accepted
   for port 1.
#. M1 takes lane 1 and M3 takes lane 0.
#. M2, the head of port 0, finds QP A in lane 0 and queues behind M3.

Lane 0 now holds messages for both ports. Once M3 is cut, port 0 holds two
lanes, and if port 1 stalls with M3's descriptor, M2 can never leave, so
port 0 is stopped by port 1. The invariant "a port holds at most LANES - 1
lanes" fails. With the lane matched by QP and port, M2 waits for an idle
lane instead. The directed test is ``tests/cases/model_lane_two_ports.txt``.

Checking the models
-------------------

Each model was run once with a rule broken on purpose, and the target
failed as expected.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Result
   * - Ordering: a port head may take an idle lane while its QP's handles
       stand in another lane's list
     - ``invariant "a QP holds at most one lane per port" failed`` after
       94,038 states. Three QP 1 messages go to lane 1 (one cut, one waiting,
       one in its list), the first completes, and a new QP 1 read response
       takes idle lane 0. Without that invariant the run fails on "message
       left ahead of an older message of its QP" after 171,631 states.
   * - Context: the distance-2 bypass removed
     - ``S2 word differs from the sequential model`` after 7,040 states.
       After the clear, a ring write enables QP 0, and a read response for
       QP 0 issued two cycles later reads the disabled word from the bank.
