Wainwright-SEG integration notes
================================

Wainwright-SEG is delivered as one hardened block, ``wseg``, closed flat on
ASAP7 at 1.175 GHz. You place it in the NIC top as a macro and time it with
its Liberty models. ``make layout`` builds every view below into
``build/pnr/views`` from a clean checkout.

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

Placement
---------

Place the block unrotated (R0), with its west edge on a 0.192 um multiple of
the chip's reserved-track origin. The M7 tracks of the block then fall on the
chip's tracks, and tracks 0, 3, 6 and so on, counted from the block's west
edge, are the chip's reserved feedthrough tracks. The abstract leaves each of
them open with exactly the spacing to the block's own M7 wires, so a top wire
of the default width (0.032 um) can run straight over the block on any of
them. ``make rule-check`` checks the abstract, the GDS and the routed
database for shapes on those tracks.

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
above. The static IR drop inside the block was 1.25% at the workload's power
(run r14), so the top's own drop must stay within the rest of the 3% budget.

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
worst slack through each port. On r16 the models came within 3.6 ps of flat
timing at SS (setup) and 0.7 ps at FF (hold) on all 1,885 timed ports. The
other 84 ports are the constant outputs and unread inputs that the
interface reserves.

.. list-table::
   :header-rows: 1

   * - Clock insertion delay, run r16
     - SS
     - FF
   * - ``core_clk``, mean (range)
     - 310 ps (285 to 331)
     - 201 ps (186 to 214)
   * - ``ring_clk``, mean (range)
     - 166 ps (164 to 168)
     - 114 ps (113 to 115)

The port budgets of the specification count from the mean clock arrival at
the registers, so the written constraints give each port delay with a
register's clock pin as its reference. ``core_clk`` and ``ring_clk`` are
asynchronous. Only the block's own synchronizers cross between them, and the
top needs no path between the two clocks at the block's ports.

The SRAMs have typical views only, with a 10% derate in the block's
constraints. Figures that rest on them are estimates.

Test
----

The netlist has 17 scan chains of SDFH flip-flops: 16 on ``core_clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``ring_clk``
(``scan_in[16]`` to ``scan_out[16]``). ASAP7's scan flip-flop has only an
inverted output, so a chain inverts its data once for every flip-flop on it.
``scan_en`` reaches every chain and every clock gate's test enable through its
own buffer tree. The shift mode's constraints hold ``scan_en`` high and time
both clocks at 10 ns.
