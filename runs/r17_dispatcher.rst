r17: linked-list dispatcher at the frozen outline
=================================================

A review of r16 found that the stores could not reach the capacity that the
requirements give them (design review items R11 to R14). Each port's
acceptance order was a 32-entry ring, so a stalled port stopped the input
with fewer than 100 of the 256 WQE slots used, and a port head whose QP's
lane had no wait room held up every later message of its port. The
dispatcher now keeps each port's order in linked lists over all 384 slots,
one list per port and one per lane (Wainwright-SEG segmenter, section
Dispatcher). A second review, of the specification of the change, found
seven faults (D1 to D7), which were fixed before the RTL was written.

Dispatcher alone
----------------

``make -f tools/synth.mk synth-dispatch`` synthesizes ``wseg_dispatch`` at
SS with its own constraints (inputs 90 ps after the edge, outputs 150 ps
before it). The first version had 45,342 instances and missed the clock by
73 ps by the layout estimate: each of the 7,296 table bits had a hold
multiplexer, because the synthesis keeps registers under their own names and
then infers no clock gate for them, and the table was read through a 9-bit
decoder behind each head register.

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Worst slack, layout estimate
   * - First version
     - 45,342
     - -72.8 ps (head to ``lane_next``)
   * - Port writes enabled from registers only, one enable an entry
     - 41,521
     - -80.7 ps
   * - One clock gate per table entry (384 ``wseg_clock_gate``)
     - 30,543
     - -68.5 ps
   * - Lane tails taken before the port turn
     - 30,356
     - -80.4 ps
   * - Heads predecoded in three groups of 3 bits, outputs at the lane's
       start registers (150 ps)
     - 29,692
     - +4.2 ps

The estimate names the worst path of each kind. Between registers it is the
refill path (the registered, predecoded lane head through the table read to
the lane list's head) at +22.9 ps, so the pop path from a port head has at
least that. The worst of all (+4.2 ps) starts at a lane's QP input and runs
through the owner compare to a wait count. The plan had budgeted about 18,000
instances; the review of the specification estimated 27,000 to 34,000.

Layout
------

The floorplan now takes the frozen outline as fixed figures. The layout SDC
is a file of its own (functional budgets with ``scan_en`` free), hold cells
are counted by the class of path that they serve, scan chains are stitched
by clock net, the two fullest macro channels are 2 um wider, and the ECO stage
repairs the hold that detailed routing leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Synthesized instances
     - 71,046
     - 96,459
   * - Flip-flops
     - 20,977
     - 27,386
   * - Standard-cell area of the scan netlist (um2)
     - 13,187
     - 17,854
   * - Starting utilization at the frozen outline
     - 55.8%
     - 62.5%
   * - Standard-cell area, routed (um2)
     - 16,248
     - 20,782
   * - Utilization, routed
     - 60%
     - 67%
   * - Setup slack at SS, flow's timer (ps)
     - +36.2
     - +21.0
   * - Hold slack at FF, flow's timer (ps)
     - +6.6
     - +6.7
   * - Hold cells
     - 13,053
     - 6,289
   * - Overflow before and after the tree (tracks)
     - 3, 29
     - 47, 45
   * - Router violations
     - 0
     - 0

Hold cells by class
~~~~~~~~~~~~~~~~~~~

The final report follows every chain of hold cells to its real driver and
sinks, and counts it in the first class that applies: a port at either end,
an SRAM input, a scan-in pin, anything else.

.. list-table::
   :header-rows: 1

   * - Class
     - r16 rebuilt
     - r16 netlist, chains by clock net
     - r17
   * - Ports
     - 0
     - 2
     - 3
   * - SRAM inputs
     - 67
     - 77
     - 299
   * - Scan shift (QN to SI)
     - 10,204
     - 4,220
     - 4,373
   * - Other
     - 2,782
     - 3,228
     - 1,614
   * - Total
     - 13,053
     - 7,527
     - 6,289

Most of the hold cells of r11 to r16 (13,714 in r11) sat on scan links. The
chains ran through the die by place alone, so most links joined flip-flops
behind different clock gates, and the skew between those branches (up to
40 ps at FF, for example from lane 2's gated tree to lane 4's) fell on
paths with no logic. Stitching flip-flops of one clock net within a 10 um
square together, and running the groups in columns, cut that class by 59%
on the same netlist, for 58.5 mm of chain links in place of 36.5 mm. The
scan cells left serve links between groups and the hold margin on links
within one branch. Between the r16 netlist and r17 the SRAM class rose from
77 to 299 and the other class fell from 3,228 to 1,614; their causes were not
traced.

The first layout of the new netlist (r17a) overflowed by 87 tracks at global
route and 83 after the tree, in the context banks' channel, the
read-request channel and at the east edge. Widening the first two channels
by 2 um each gave 47 and 45. The rest sits at the mouths of the macro pin
channels and at the descriptor pins of the east edge, and stays listed. That
run also left hold at -0.2 ps after detailed routing; the ECO stage now
repairs hold on the route stage's extraction with a 2 ps margin and routes
the new cells incrementally (316 cells, +6.7 ps, no router violation).

Testbench and mutants
---------------------

The testbench, written from the interface's new Ordering and Capacity
sections, passes all twelve runs on the new RTL in 34.7 s (``make bench``,
commit 92c813a). Its new phases fill the WQE store and then the read-request
store behind a stalled ``desc1`` (258 and 139 accepted and not fully cut, as
the interface gives), run design review R12's sequence (both ports keep
0.300 descriptors a cycle while the 1 MiB write is cut), and reset the core
with both stores full. A monitor in every run fails a ready held low for
more than 64 cycles with no store full; the longest such stall seen was 4
cycles.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - r16
     - r17
   * - All modules (bar 26 of 30)
     - 25
     - 27
   * - Control logic (bar 14 of 20)
     - 16
     - 18

The free-slot hold's mutants, unreachable before, are now caught, and the
pending row went. The survivors are a write on table entry 182 that a stale
port tail names (caught once a later phase put lane lists on high-numbered
slots, commit dd44a75), a WQE bank write after its only read, two clock-gate
enables (29 and 95) and the crossbar's priority, which only changes the
order between QPs. With ``patience = 4`` the check's proof still left the
two clock-gate enables as survivors.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
63ee504 (the same layout, final DEF identical to the working build's). The
command took 168 minutes on four cores, most of it in the gate-level runs::

    PASS  slack        36 of 36 items passed, 2970 s
    PASS  clocks       16 of 16 items passed, 7240 s
    FAIL  gatesim      8 of 24 items passed, 8050 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors),
            after: ERROR cycle 35716 ring cycle 7607: watchdog: 27 messages outstanding and no
            output for 20000 cycles
    ERROR power        0 of 1 items passed, 2279 s
    ERROR ir           0 of 1 items passed, 2279 s
    PASS  mutants      2 of 2 items passed, 10073 s
    SIGNOFF FAIL wseg (not signed off): 24 passed; failed: gatesim, power, ir; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 sign-off
     - r17 sign-off
   * - Setup slack at SS (ps)
     - +45.1
     - +24.3
   * - Hold slack at FF (ps)
     - +5.1
     - +7.0
   * - Clock skew (ps)
     - 46.3
     - 36.5
   * - Clock slew (ps)
     - 27.1
     - 25.2
   * - Static IR drop
     - 1.29%
     - not measured
   * - Power at the workload (mW)
     - 135.2
     - not measured
   * - Lines and branches covered
     - 99.1%, 98.5%
     - 99.8%, 99.8%
   * - Logic cells, routed
     - 99,037
     - 96,080 (120,035 placed)

Eight of the twelve runs hang on both the synthesized and the routed netlist,
from every start, while the RTL passes them all and the routed netlist is
proved equal to the RTL. Power and IR drop take their activity from the
workload run on the routed netlist, which hangs too, so neither has a
figure. A run of the RTL with only the dispatcher replaced by its own
synthesized netlist (``make -f tools/synth.mk synth-dispatch``) hangs in the
shared case after 309 of 325 outputs, as in the sign-off. A copy of the RTL
dispatcher, run in lockstep beside the netlist on the same inputs, first
differs at 1,433 ns, where the RTL hands a read response to lane 5 on the
empty-list bypass and the netlist does not. The sign-off's own register
comparison notes that 47 of 86,082 compare points, all on the dispatcher's
port heads, rest on 20,000 random cycles rather than a proof. The own equivalence
check of the routed netlist passed (EQUIVALENT in 78 s), but its verdict
lets the RTL power up in whatever state serves, so it does not show that the
two agree from every power-up state. Which of the two simulations departs
from the hardware, the gated clocks of the 384 table entries or a register
that no reset sets, was not found in this run; the three checks stay listed
with that cause.

The own checks that ``make signoff`` ran after the command all passed: the
clock, SLVT, outline and rule checks with nothing listed, the timing models
against flat timing, the scan shift through all 17 chains, the four-state
runs of the RTL and the routed netlist, and the routed netlist's
equivalence. ``make signoff`` took 183 minutes in all.

The sign-off wrote its figures to ``runs/signoff.csv`` (``--record``), which
the record check compares later runs with.

Cause of the gate-level hang
----------------------------

After the sign-off, the dispatcher's synthesis log gave the lead: a warning
that the read of ``refill_ready`` at ``wseg_dispatch.sv`` line 280 could pass
the end of its vector, where "simulation gives x there, the netlist any
value". The refill round robin indexed its lanes with
``LANE_BITS'(int'(refill_turn_q) + step)``. A size cast keeps the sign of its
operand, so lanes 4 to 7 came out as negative indexes, which synthesis read
as no lane, while the simulator took the cast as unsigned. The RTL therefore
refilled every lane in simulation, and the netlists never refilled lanes 4 to
7 from their lists. Commit 529a7b4 keeps the lane number an unsigned 3-bit
count. With it, the run of the RTL with only the dispatcher replaced by its
synthesized netlist passes the shared case with all 325 outputs, where it
had hung after 309, and the warning is gone. The whole sign-off has not yet
been run on the fix.
