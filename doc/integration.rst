Wainwright-SEG integration notes
================================

Wainwright-SEG is delivered as one hardened block, ``wseg``, closed flat on
ASAP7 at 1.175 GHz. You place it in the NIC top as a macro and time it with
its Liberty models. ``make layout`` builds every view below into
``build/pnr/views`` from a clean checkout.

These notes describe release 1.3, a layout built from the RTL by ``make
layout``, and signed off by its release run r32 (SIGNOFF PASS with the
release bars). Every figure below that names r30 or r31 was measured on it:
r30 is the layout run, and r31 its whole sign-off from a clean checkout. Its
abstract is release 1.0's LEF byte for byte, since every pin is placed
where release 1.0 had it.

Release 1.3 differs from release 1.1.1 in three ways that matter to you:

* The ring node never splits its own response frame. A forwarded frame that
  arrives while the response is due leaves first, two ``ring_clk`` cycles
  after it entered, and the response's two beats follow in consecutive
  cycles. The response never leaves in the cycle right after a forwarded
  lone beat.
* The shift mode's constraints leave ``scan_en`` free, so every register is
  clocked in both modes and ``scan_en`` is timed (see Test).
* The RTL handles every ``LANES`` from 3 to 10, since the refill fix of
  release 1.1 is in the RTL itself. ``make lanes`` runs every testbench run
  at each of these counts. The delivered block has eight lanes.

Release 1.1.1 (commit 30c66c9) is release 1.0's layout with the refill fix
proven to change no gate at eight lanes, and its views are release 1.0's. Its
release scripts and patches stay in ``eco/`` and run at commit c46e507.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wseg.gds``
     - Routed layout with the kit's cell layouts merged in. The three SRAM
       masters have no layout in the kit, so only their outlines are drawn,
       on the boundary layer (235). Stream the memory layouts in at the top.
   * - ``wseg.lef``
     - Abstract. Every layer that the block uses is blocked over the whole
       die, except M7, which is blocked only over its free tracks.
   * - ``wseg.v``
     - Scan-inserted netlist of the routed layout
   * - ``wseg.spef``
     - Parasitics extracted from the routed layout with the platform's rules.
       The same file serves both corners.
   * - ``wseg_func.sdc``, ``wseg_shift.sdc``
     - Constraints of the two modes, with every port budget written out as a
       number
   * - ``wseg_slow.lib``, ``wseg_fast.lib``
     - Timing models at the SS and FF corners, one cell ``wseg`` each
   * - ``wseg_rules.rpt``
     - Rule report of the routed database, the GDS and the abstract (see
       Manufacturing rules). ``make rule-check`` writes it.

Placement
---------

Place the block unrotated (R0), with its west edge on a 0.192 um multiple of
the chip's reserved-track origin. The M7 tracks of the block then fall on the
chip's tracks, and tracks 0, 3, 6 and so on, counted from the block's west
edge, are the chip's reserved feedthrough tracks. The abstract leaves each of
them open with exactly the spacing to the block's own M7 wires, so a top wire
of the default width (0.032 um) can run straight over the block on any of
them.

The die is 304.128 um by 235.440 um. The signal pins are on M4 along the
west and east edges and on M5 along the north edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``wr_*``, ``rr_*``, ``core_rst_n``
   * - East
     - ``desc0_*``, ``desc1_*``, ``cpl_*``
   * - North
     - ``core_clk``, ``ring_clk``, ``ring_*``, ``ring_rst_n``, ``scan_*``

The supply pins are the block's M8 and M9 straps (``VDD`` and ``VSS``,
1.6 um wide at a 10.8 um pitch). Connect the top's grid to them from M9 or
above. The static IR drop inside the block was 1.39% on VSS and 1.29% on VDD
at the workload's power (140.3 mW at TT) on r31, fed from the block's M9 pins,
so the top's own drop must stay within the remaining 1.61% of the 3% budget.

Manufacturing rules
-------------------

The rule report (``wseg_rules.rpt``) is built from the routed database, the
GDS and the abstract, and fails if any figure is not as the rules require.
On r30 it reads:

.. list-table::
   :header-rows: 1

   * - Rule
     - r30
   * - Every third M7 track, from the die's west edge, reserved
     - 1,584 of 4,752 tracks reserved (the first at x = 0.016 um, 0.064 um
       pitch), with 0 block shapes on them in the database, the GDS and
       the abstract
   * - Clock trunks on M6 and M7 only
     - 487 trunk nets, 9,420.4 um on M6 and 12,079.6 um on M7 (99.20%).
       The 173.3 um below M6 lie within 0.5 um of a cell pin, where the via
       stack meets the pin, and no trunk shape below M6 reaches further.
   * - One site of padding each side of a cell with six or more signal pins
     - 23,204 such instances, all padded

Timing
------

The models were written from the routed layout, each in a session with only
its own corner loaded, so the fast model carries the fast clock-to-output
delays. They include the clock insertion delay from ``core_clk`` and
``ring_clk`` to every register and SRAM, so the top's clock tree must reach
the block's clock pins early enough to balance it. Time the block with
propagated clocks. With ideal clocks the timer takes the block's insertion
off its arcs again (it shows as a negative clock network delay), as if the
top's clock reached the block's registers at time zero.

The models carry no port driving cell, clock uncertainty or derate. A model
counts the clock port's driver into every arc, and your top applies its own
drivers, uncertainty and derates to the model's arcs as to any cell. With
the block's own uncertainty and derates written in, the input constraints
were 31 ps more pessimistic than flat timing at SS.

``make views-check`` times the routed layout flat and then each model in a
wrapper, with every port at zero delay on its own clock, and compares the
worst slack through each port. On r30 the models came within 0.90 ps of
flat timing at SS (setup) and 0.51 ps at FF (hold) on all 1,885 timed ports. The
other 84 ports are the constant outputs and unread inputs that the
interface reserves.

.. list-table::
   :header-rows: 1

   * - Clock insertion delay, run r30
     - SS
     - FF
   * - ``core_clk``, mean (range)
     - 312 ps (291 to 331)
     - 202 ps (187 to 218)
   * - ``ring_clk``, mean (range)
     - 140 ps (138 to 142)
     - 92 ps (91 to 93)

The port budgets of the specification count from the mean clock arrival at
the registers, so the written constraints give each port delay with a
register's clock pin as its reference. ``core_clk`` and ``ring_clk`` are
asynchronous. Only the block's own synchronizers cross between them, and the
top needs no path between the two clocks at the block's ports.

The SRAMs have typical views only, with a 10% derate in the block's
constraints. Figures that rest on them are estimates.

Resets
------

Both resets are synchronous and active low, and each is registered inside
the block before it fans out.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After its release
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The block clears all 1,024 contexts in 256 cycles and raises
       ``wr_ready`` and ``rr_ready`` at most 260 cycles after the first edge
       that samples the reset high
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - A frame whose first beat comes on the edge after the release, or
       later, is taken

The interface document, section Resets, gives what each reset drops.

Test
----

The netlist has 17 scan chains of SDFH flip-flops: 16 of 1,701 flip-flops
each on ``core_clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one of
170 on ``ring_clk`` (``scan_in[16]`` to ``scan_out[16]``), in r30. ASAP7's
scan flip-flop has only an inverted output, so a chain inverts its data once
for every flip-flop on it.
``scan_en`` reaches every chain and every clock gate's test enable through its
own buffer tree. The shift mode's constraints (``wseg_shift.sdc``) time both
clocks at 10 ns and leave ``scan_en`` free, with 2 ns of input budget on each
clock. Every register is then clocked through its gate, and the setup and
hold of ``scan_en`` at every flip-flop and gate are timed. Keep ``scan_en``
free in your own shift-mode timing. A constant 1 on it makes the timer drop
the gates' CLK to GCLK arcs, which on r30 left 25,966 of the 27,408 register
and SRAM clock pins without a clock (``make mode-check-bad``). The
functional constraints hold ``scan_en`` at 0.

What was not checked
--------------------

* The deck's DRC runs on a sample of the die's windows, not on all of them.
* The SRAMs have typical views only. Timing through them carries a 10%
  derate and is an estimate, and their power is the sign-off's estimate.
* The timing models have not been read by a top design.
* Power takes its activity from a gate-level run without cell delays, so
  glitch power is left out.
