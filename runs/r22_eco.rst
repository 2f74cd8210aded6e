r22: release 1.1 ECO, the lane-list refill fault
================================================

Release 1.1 is release 1.0's layout with a fix of the dispatcher's refill
round robin (design review item R15), made as a functional ECO. r22 is the
set of runs in the working tree that made and checked the patch, at commits
570cf5d to 7ba3cbf. The whole sign-off of the ECO from a clean checkout is
r23.

The fault
---------

The refill round robin chooses which lane's list refills its wait entries
next. It added its step to the turn in ``LANE_BITS`` bits, so the lane number
wrapped at a power of two instead of at ``LANES``. At three lanes, from turn 0
it looked at lanes 1, 2 and 3, and never at lane 0. With QP 7 on port 0 at
MULPDU 64 and eight 500-byte RDMA writes of QP 7 back to back, lane 0 took the
first message, its two wait entries the next two, and the other five went to
lane 0's list, which was never refilled.

The new run ``lane_refill`` is that case. On release 1.0's RTL it fails at
every lane count that is not a power of two (patched testbench, release 1.0's
RTL, an X read as 0 as in the sign-off's build)::

    ERROR cycle 1958 ring cycle 417: lane_refill: 30 of 80 descriptors and 3 of 8
    completions after 1536 cycles, none for wr_id 4 (0 descriptors) 5 (0 descriptors) ...
    BENCH FAIL (1 errors)

============= ===== ===== ===== ===== ===== ===== ===== =====
``LANES``     3     4     5     6     7     8     9     10
============= ===== ===== ===== ===== ===== ===== ===== =====
release 1.0   fail  pass  fail  fail  fail  pass  fail  fail
patched       pass  pass  pass  pass  pass  pass  pass  pass
============= ===== ===== ===== ===== ===== ===== ===== =====

At three lanes the faulty loop also reads lane bit 3, which does not exist.
The sign-off's simulator build reads it as 0. The team's simulator, with an X
read as a random value, drew 1 there, which moved the turn to lane 3 and from
there to lane 0, so the run passed on the faulty RTL. ``make eco-unpatched``
therefore builds with an X read as 0.

Fix and search for the same fault
---------------------------------

The patch computes the turn plus the step in an unsigned integer and takes
``LANES`` off when the sum reaches it. At eight lanes this is the old
function. Every other turn, pointer, index and counter of the 17 RTL files
was read for the same wrap at 3 to 10 lanes: 35 items, among them the
round-robin priorities of the store reads, the crossbar and the descriptor
arbiter (masks of ``LANES`` bits, which need no wrap), the dispatcher's lane
counts, handle numbers and their predecode, the 256 and 128 slot free lists,
the scatter-list bank arithmetic (eight banks), the 16-entry completion
queue, the context banks, the lane's eight-phase loop, and the ring's hop
count and ``STATUS`` lane field. No other fault was found. The fix was also
checked against its rule for every turn and every set of ready lanes at each
count from 3 to 10, in a small harness outside the repository, with no
mismatch; the old loop broke the rule in 3, 25, 16, 7, 501 and 372 cases at
3, 5, 6, 7, 9 and 10 lanes.

Proof at eight lanes
--------------------

``make eco-equivalence`` proves the patched RTL at eight lanes equal to
release 1.0's routed netlist, with ``scan_en`` at 0::

    eqcheck: EQUIVALENT, exit 0, 61 s wall, 150 s CPU, 2696 MB peak, 4 threads

With a deliberately wrong wrap in a copy of the patch (the sum less
``LANES`` - 1), the same target failed: the proof ended without an answer
after its 600 s budget (exit 2, 14,850 points that differ in the search), and
only exit 0 passes.

So no gate changes. The ECO stage (``make eco-layout``) runs the proof, then
reads release 1.0's final database and writes the ECO's database, DEF,
netlist and parasitics, streams the GDS and writes the hand-off views. The
ECO's DEF is byte for byte release 1.0's (MD5 09ef17f8...), and so are its
netlist, SPEF, LEF, Liberty models and SDC views. Only the GDS differs, in
its time stamps. The stage timed the database as release 1.0's final stage
did: setup +34.5 ps at SS and hold +7.4 ps at FF.

The sign-off's frozen check stops on this start::

    ERROR frozen       0 of 1 items passed, 43 s
            error run: frozen.start is the final layout itself

It does so also with the start copied to another path, so it refuses a final
layout whose content equals its start. It then measures none of the figures
(cells added, removed, resized and moved, nets rerouted) that the ECO's goals
hold to 0. Both stand in ``signoff/pending`` as tool rows, and ``make
eco-frozen`` stands in: it compares the ECO's DEF and netlist with release
1.0's byte for byte. On a copy of the DEF with one filler's x coordinate
changed it failed as it must.

Lane counts
-----------

``make eco-lanes`` builds the patched testbench at each count from 3 to 10
and runs the sign-off's twelve runs and the three new ones (``lane_refill``,
``lone_beat``, ``ring_commit``): 120 of 120 pass, in 288 s of runs. The
workload's rate is recorded, not judged, at counts other than eight:

=========================== ====== ===== ===== ====== ===== ===== ====== ======
``LANES``                   3      4     5     6      7     8     9      10
=========================== ====== ===== ===== ====== ===== ===== ====== ======
descriptors per kcycle      375.0  486.5 624.9 750.0  874.8 999.8 1124.4 1249.4
% of ``LANES`` / 8 a cycle  100.00 97.30 99.98 100.00 99.98 99.98 99.95  99.95
=========================== ====== ===== ===== ====== ===== ===== ====== ======

Three steps of the existing runs assumed eight lanes, and the testbench now
follows the interface at any count. The paced sends beside the 1 MiB write
in ``long_message`` are offered at what ``LANES`` - 1 lanes cut. The read
responses that fill their store in ``long_message``, and the full stores of
``reset_core``, use at least one QP for each lane, since a QP's messages on
one port are cut one at a time. The eight-lane stimulus is unchanged.

Ring corners
------------

``lone_beat`` sends a lone request with ``hops`` above 0 (0x00EA1234 in,
0x00AA1234 out two ``ring_clk`` cycles later, with no beat behind it), a lone
response (forwarded unchanged) and lone requests addressed to the node (a
context write and an ``ID`` read: no response, the context unchanged), then a
normal frame. ``ring_commit`` drops a context write that waits behind a full
store with the ring reset (no response, the context unchanged after the
store drains), and, on the other side of the commit point, sends the ring
reset so that it is first sampled one and three edges before the response's
command beat would leave: the write took effect and no response came. Both
pass at every lane count. The node's RTL is unchanged; the interface now
states what it does (R16, R17).

Not checked, and weaknesses found
---------------------------------

- The testbench rounds the clock period twice, so its core clock is 852 ps,
  not 851 ps. Only the alignment of the two clocks depends on it in an RTL
  run; it is left as it is in release 1.1, since ``ring_commit`` repeats
  accesses at that alignment.
- Whether the node's own response may start on the edge right after a
  forwarded lone beat is not stated, and no run puts the two together.
- ``single_sge`` still holds its 95% bar at every count, and passes; four
  lanes reach 97.3% of their rate on the workload.
- The lane-count runs use the team's simulator with the sign-off's options;
  the sign-off itself runs only the eight-lane configuration.
