Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan. Items
R11 to R14 come from a review of the design after RTL freeze, and D1 to D7
from a review of the specification of the dispatcher change that followed,
by a reviewer who had no part in it and had the requirements, the plan and
that specification. R15 to R17 come from a probe of release 1.0's RTL at the
other lane counts that the interface allows and on the register ring's
corners, and R18 to R22 from a review of the plan for release 1.2's spare
cells and decap. Each row gives a case that broke the design, how it was fixed and
what covers it now. A finding whose cover has not yet run is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A blockage of a reserved M7 track plus its spacing left no legal M7
       track between two reserved ones, so the clock trunk and the supply path
       from M8 to M6 could not be routed.
     - high
     - The obstruction covers only the wire's footprint (0.032 um on the track
       centre). M7 supply straps are 0.032 um wide on free tracks.
     - Rule check of the routed database, GDS and abstract, router DRC of
       the final stage, and the sign-off's routing and DRC checks (r20, r21)
   * - R2
     - With the window read again every loop, 4 KiB one-SGE sends at MULPDU
       1,448 loaded bank 0 with four accesses per three descriptors, which
       capped throughput near 0.75 descriptors a cycle.
     - high
     - A lane keeps its window and reads only the entries that enter it.
       Entry j of slot w lies in bank (j + w) mod 8, so first entries spread
       over all banks.
     - Testbench runs ``workload`` and ``single_sge``
   * - R3
     - Requests for QPs 0 and 4 two cycles apart needed a write-back and a
       read of bank 0 in one cycle, and a ring write that disabled a QP
       between its read and write-back was overwritten by the stale word.
     - high
     - One scheduler per context bank, write-backs first, intake stalls on
       conflict. Ring accesses use the same read-modify-write pipeline and
       its bypass.
     - Murphi model of the context pipeline, testbench run ``context``
   * - R4
     - In-order slot allocation let a 1 MiB write hold ``wr_ready`` low for
       about 3,600 cycles, and a stalled ``desc1`` filled every lane.
     - high
     - WQE slots come from a free list. Dispatch keeps acceptance order per
       port, and one port holds at most ``LANES`` - 1 lanes.
     - Testbench run ``long_message``
   * - R5
     - An SGE count of 12 wrote into the next slot's entries, and a MULPDU of
       18 on a send gave a payload of 0, so the message never ended.
     - high
     - An SGE count above 8 is refused at the header. The ring refuses a
       MULPDU outside 64 to 9,216 on an enabled context.
     - Testbench run ``errors``
   * - R6
     - Turned macros made the WQE row 336 um long in a 300 um core, and the
       intake's macros covered 66% of their region.
     - high
     - Every macro stands upright in north and south edge rows of
       back-to-back pairs, with pin channels onto a central logic band.
     - Placement picture and congestion map, floorplan check of macro
       orientation
   * - R7
     - Turned macros put their M4 supply stripes parallel to the M5 straps,
       so 8 of 22 macros reached no strap.
     - medium
     - Macros stay upright (R0 or mirrored about the vertical axis).
     - Sign-off grid and macros checks (r20, r21)
   * - R8
     - A two-stage reset synchronizer kept the ring node in reset for two
       more edges, so a frame beat then was lost.
     - medium
     - Both resets are synchronous with port budgets. The ring node takes a
       frame on the edge after the one that samples ``ring_rst_n`` high.
     - Testbench run ``reset_ring``
   * - R9
     - A registered ``wr_ready`` counted a beat for the host on the edge that
       first sampled reset, and the input register was cleared on that edge.
     - medium
     - The specification drops a beat taken on that edge, and the ports hold
       ready and valid low from the next cycle on.
     - Testbench runs ``reset_core`` and ``reset_both``
   * - R10
     - Back-to-back two-beat sends overwrote the register from which the
       first window was read.
     - medium
     - The first window comes from the banks. The latency plan spends 12 of
       the 16 cycles.
     - Testbench run ``latency``
   * - S1
     - A read response for a QP disabled by a core reset or by teardown was
       cut with a MULPDU of 0, giving a payload limit of 65,522 bytes or a
       message that never ends.
     - high
     - A read response for a disabled QP is taken, dropped and answered with
       a ``QP_DISABLED`` completion.
     - Testbench run ``errors``
   * - S2
     - The post-reset clear overwrote a context that the ring had already
       written and acknowledged.
     - high
     - Ring context accesses are held in the crossing, unanswered, until the
       clear has finished.
     - Murphi model of the context pipeline, testbench run ``reset_core``
   * - S3
     - A single read-response FIFO could not hand port 1 its oldest message
       while port 0 was stalled with an older one at the head.
     - high
     - The read-request queue is 128 addressed slots with a free list, and
       the dispatcher carries the slot number.
     - Murphi model of message ordering, testbench run ``long_message``
   * - S4
     - Four zero-length SGEs ahead of a non-empty one gave a zero-byte cut,
       so the lane either sent spurious header-only segments or hung.
     - high
     - The intake refuses a zero-length SGE with ``BAD_SGE_LENGTH``. A
       zero-length message carries no SGE.
     - Testbench run ``errors``
   * - M1
     - A message waited for port 0, the ring moved its QP to port 1, and the
       next message of the QP left on ``desc1`` first. Holding it back would
       let a stalled port stop the other one.
     - medium
     - Order is kept per QP and port. A QP moved to the other port may be cut
       on both ports at once.
     - Murphi model of message ordering, ``model_port_move_order`` case
   * - M2
     - After a port move, a port-0 message queued behind a port-1 message in
       one lane, so port 0 held two lanes and could not leave while port 1
       stalled.
     - high
     - The dispatcher matches a lane by QP and port.
     - Murphi model of message ordering, ``model_lane_two_ports`` case
   * - R11
     - With ``desc1_ready`` low, port 1's 32-entry order filled, the next
       port-1 request waited in the intake and ``wr_ready`` fell with fewer
       than 100 WQE slots in use. Port 0 stopped behind it, more than 150
       slots stayed unused, and the intake's hold on a full store could not
       be reached.
     - high
     - The order of each port is kept in linked lists over all 384 slots, so
       only a full store holds ``wr_ready`` or ``rr_ready`` low. The outline
       stays as fixed at freeze.
     - Testbench run ``long_message`` (stores filled behind a stalled port),
       Murphi model of message ordering, mutant check
   * - R12
     - QP 10 posted a 1 MiB RDMA write and three sends. Two sends filled lane
       0's wait entries, the third became port 0's head with no room, and
       every later port-0 message queued behind it until the stores filled
       and ``wr_ready`` fell, with seven lanes idle.
     - high
     - A head whose QP's lane has no wait room moves to that lane's own list,
       and the lane refills its wait entries from it.
     - Testbench run ``long_message`` (this sequence), Murphi model of
       message ordering
   * - R13
     - With ``desc1_ready`` low and sends for both ports, freed slots were
       refilled by port-1 messages until all 256 held them, and
       ``wr_ready`` stayed low. The claim that a stalled port never stops
       the other was false.
     - high, stated
     - None inside the block, since both inputs are shared in-order streams.
       The interface states the behaviour and its figures (Ordering,
       Capacity).
     - Testbench run ``long_message`` (the figures of Capacity)
   * - R14
     - Handing out heads on consecutive cycles needed the next handle and
       then its QP, two 384-way reads in series against about 785 ps.
     - medium
     - Each table entry holds the next handle and that handle's QP, so a pop
       is one read from a registered head.
     - Synthesis of the dispatcher alone at the slow corner, placed timing
   * - D1
     - A handle waiting in a lane's wait entries while the lane cut nothing
       matched no case, so the QP's next message could start in another
       lane and leave first.
     - high
     - A lane owns the QP of its wait entries and list as well as the one it
       cuts, and a candidate matches the owner.
     - Murphi model of message ordering, testbench runs
   * - D2
     - A lane building its last segment counted as idle with a handle in its
       wait entries, so another QP could be handed to it and a handle lost.
     - medium
     - A lane is idle only with empty wait entries and an empty list.
     - Murphi model of message ordering, testbench runs
   * - D3
     - The lane-list refill picked its lane by round robin and then read the
       table through an 8:1 mux of heads, about 870 ps against 717.
     - high
     - The refill lane is chosen a cycle ahead and its head registered,
       predecoded, as the read address. A lane-list write lands a cycle late
       from registers, with a bypass to the refill read.
     - Synthesis of the dispatcher alone at the slow corner, placed timing
   * - D4
     - The table needs three read ports and two write ports, about 27,000 to
       34,000 instances rather than the 18,000 planned.
     - medium
     - Each entry has its own clock gate, only the next-handle field has a
       write multiplexer, and the lane lists read 9 bits. The dispatcher
       alone synthesizes to 29,692 instances.
     - Synthesis of the dispatcher alone, utilization at the fixed outline
   * - D5
     - The ordering rule said the other port keeps going while slots of its
       own kind are free, but the intake stops at its oldest message, so a
       full read-request store behind a stalled port stops work requests
       for the other port too.
     - medium
     - The interface states that both inputs stop as soon as the oldest
       message without a slot finds its store full.
     - Testbench run ``long_message``
   * - D6
     - The capacity figures left out read responses in lanes, which no
       longer hold their slot, so ``rr_ready`` stays high up to ``LANES``
       messages longer than stated.
     - low
     - The interface gives when each kind frees its slot and the counts at
       the stop.
     - Testbench run ``long_message``
   * - D7
     - The statement that a long message holds up only its own QP was false
       while a head waits for a lane of a port at its limit.
     - low
     - The statement was corrected.
     - Document only
   * - R15
     - At ``LANES`` = 3, QP 7 enabled on port 0 at MULPDU 64, then eight
       500-byte RDMA writes on QP 7 back to back with every ready high. Only
       the first three messages left (30 descriptors, 3 completions), and the
       rest never did. The dispatcher's refill round robin added its step in
       ``LANE_BITS`` bits, so it wrapped at 4 and never reached lane 0 from
       turn 0. ``LANES`` 5, 6 and 10 failed in simulation, 7 and 9 by
       reading, and 4 and 8 passed.
     - high
     - The refill turn wraps at ``LANES``. At eight lanes the function is
       unchanged, so release 1.1 ships the fix as a functional ECO on release
       1.0's database.
     - Testbench run ``lane_refill`` and every other run at each lane count
       from 3 to 10, and the proof of the patched RTL against release 1.0's
       routed netlist (r22, r23, r25)
   * - R16
     - A command beat with ``hops`` above 0 and no data beat behind it
       (0x00EA1234) left the node as 0x00AA1234, where the interface said
       that such a beat is ignored.
     - low
     - The interface states that a lone request addressed to the node is
       ignored and that any other lone beat is forwarded as a lone beat,
       ``hops`` decremented in a request. A lone beat never starts an access
       at a later node, so the node is unchanged.
     - Testbench run ``lone_beat`` (r22, r23)
   * - R17
     - A context access that waited in the intake behind a full store was
       dropped without effect when the ring reset asserted, while the
       interface said that an access that has reached the core is completed
       there, without defining "reached".
     - low
     - The interface defines the commit point (the issue into the context
       pipeline), states that an access not yet committed is dropped without
       effect and gives the latest ring reset that still finds the access
       committed.
     - Testbench run ``ring_commit``, both sides of the commit point (r22, r23)
   * - R18
     - Release 1.2 reruns routing and the ECO stage on the post-tree
       database. The routing stage's repair adds buffers and hold cells and
       legalizes with nothing locked, so start cells are pushed aside, and
       the ECO stage moves clock-trunk loads by three gcells. The frozen
       check's placement and clock-tree items and a cells_moved goal of 0
       then fail on cells that are neither spares nor decap.
     - high
     - Every start cell is locked through release 1.2's stages, so only
       repair cells, spares and ties are legalized. Repair removes no
       buffer, and the trunk fix reroutes instead of moving a load. Decap
       goes in after the routing stage's repair.
     - Frozen check of release 1.2's layout in a scratch configuration with
       its table (r26: no start cell moved, resized or removed); open until
       release 1.2's own sign-off runs
   * - R19
     - Decap cells have supply pins only and never appear in the frozen
       check's netlist, and tie cells appear in none of its items, so an
       except pattern for either matches nothing and the check's ``listed``
       item fails.
     - medium
     - One pattern, ``spare*``, with its reason. The spares' tie cells are
       named under it, and the decap is counted in the run record.
     - Frozen check of release 1.2's layout in a scratch configuration
       (r26: ``listed`` passed, the except allowing the 174 spare
       flip-flops); open until release 1.2's own sign-off runs
   * - R20
     - No Liberty view of the kit has the decap cells, so the sign-off's
       power and IR checks count them as zero leakage and no view gives
       their capacitance. The basis for the amount could not be computed.
     - medium
     - Each size used is characterized in the circuit simulator from the
       kit's netlists and models. The amount comes from those figures, and
       the leakage is stated as an estimate beside the sign-off's power.
     - ``make spare-decap-char``, which reproduces the committed table, and
       ``make spare-decap-char-bad``, which fails on decks without models
       (r26)
   * - R21
     - With the spare flip-flops' clocks tied, a fix that uses one moves its
       clock pin onto a leaf and fails a clock-tree keep. Hung on the leaves
       instead, they add sinks after the tree and spend skew.
     - medium
     - The spare flip-flops' clocks are tied low. The drill connects one to
       a leaf, names it in its configuration's except, and measures that
       leaf's skew and slew.
     - Drill r27: frozen check PASS with one allowed clock-tree change, the
       leaf's arrival 18.3 ps after the mean and slew 24.5 ps at SS
   * - R22
     - The spares held no hold-delay cell, and a drill judged only by the
       frozen check and the proof would count as qualified with a hold miss.
     - low
     - Each cluster has a hold buffer of the flow's hold kind, and the
       drill's routed result must meet setup and hold at both corners.
     - Drill r27: without the hold buffer the spare flip-flop missed hold by
       7.7 ps at FF; with it, setup and hold are met at both corners
