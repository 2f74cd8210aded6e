Wainwright-SEG specification
============================

Wainwright-SEG (``wseg``) is the transmit segmenter of a 2x400G iWARP RDMA
NIC. It takes sends, RDMA writes and read responses, cuts each message into
DDP segments that each fill one TCP segment, and hands one 512-bit segment
descriptor per segment to one of the two TCP transmit engines. CRC32c and the
payload itself are added downstream. The block is closed as one flat level on
ASAP7 at 1.175 GHz.

What is seen at the ports and through the register ring is specified in the
Wainwright-SEG interface document. This document covers the plan behind it:
the units, memories, clocks and resets, the floorplan and power grid, and the
budgets from which the sizes were derived. The microarchitecture of the units
is described in the intake and segmenter documents.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - Intake
     - ``wseg_intake``
     - Parses beats, checks errors, looks up and updates the QP context,
       writes SGEs and WQEs, builds error completions
     - context store, 4 x ``fakeram_256x128``
   * - WQE store
     - ``wseg_wqe_store``
     - 256 slots of 512 bits with a free list
     - 8 x ``fakeram_256x64``, one address for all eight
   * - Scatter-list store
     - ``wseg_sgl_store``
     - 2,048 SGEs, entries 8w to 8w+7 for slot w, entry j in bank (j + w) mod 8
     - 8 x ``fakeram_256x128``
   * - Read-request queue
     - ``wseg_rrq``
     - 128 addressed slots of 256 bits with a free list
     - 2 x ``fakeram7_64x256``, even slots in bank 0, odd in bank 1
   * - Dispatcher
     - ``wseg_dispatch``
     - Keeps acceptance order per descriptor port in linked lists over all
       384 slots and hands messages to lanes
     - none
   * - Bank crossbar
     - ``wseg_xbar``
     - Grants each scatter-list bank once a cycle and steers its output to a
       lane's window
     - none
   * - Walker lane
     - ``wseg_lane`` (``LANES`` copies)
     - Cuts one segment every eight cycles and builds its descriptor
     - none
   * - Arbiter
     - ``wseg_arbiter``
     - Round-robin from lanes onto ``desc0`` and ``desc1``, output register
       and skid buffer per port
     - none
   * - Completion
     - ``wseg_cpl``
     - Queues completions and drives ``cpl_*``
     - none
   * - Ring node
     - ``wseg_ring``
     - Register ring node on ``ring_clk`` with a request/acknowledge crossing
       into ``core_clk``
     - none

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``wseg_sram_256x128``, ``wseg_sram_256x64``, ``wseg_sram_64x256``,
``wseg_clock_gate`` and ``wseg_sync``. Every macro is single-port, reads old
data on a write, and has its output registered before any logic beyond the
crossbar mux.

Sizes
-----

Lane count
~~~~~~~~~~

A lane needs eight cycles for a segment (prefix sums, cut decision, next index
and offset, window shift, refill request, bank access and crossbar steer), so
``LANES`` lanes give at most ``LANES``/8 descriptors a cycle, shared by the
two descriptor ports. Eight lanes sustain one descriptor a cycle. The bar is 95%
of that rate on the workload, that is 950 descriptors per 1,000 cycles with
eight lanes. ``LANES`` is the size parameter (3 to 10) and is set from the
first synthesis, to come nearest the planned 76,000 instances.

Scatter-list banks
~~~~~~~~~~~~~~~~~~

The workload's messages are 4 to 16 KiB with 1 to 8 SGEs at a MULPDU of
1,448 bytes, so an average message of 10 KiB gives about 7.2 segments and
4.5 SGEs. Each SGE is written once by the intake and read once by a lane,
which is about 1.25 bank accesses per descriptor against eight banks each
giving one access a cycle. Bandwidth is therefore not the limit. Conflicts
are, because the entries of one slot must not pile onto one bank. Entry j of
slot w is placed in bank (j + w) mod 8, so four consecutive entries of a
window hit four banks, and the first entries of different slots spread over
all eight.

Queues
~~~~~~

The WQE store has 256 slots and the read-request queue 128. Both are managed
by free lists, so a long message ties up only its own slot. The dispatcher
keeps each descriptor port's acceptance order in linked lists over all 384
slots, so the stores and not the order limit what is accepted. One port can
hold at most ``LANES`` - 1 lanes, so a stalled port leaves a lane to the
other until its messages fill a store.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.851 ns (1.175 GHz)
     - everything but the ring node's ring side
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
     - ring node
   * - both in mode ``shift``
     - 10 ns (100 MHz)
     - scan shift

``core_clk`` enters at the middle of the north edge. Its trunk, every clock
net above the last buffer level, is routed on M6 and M7 only: an M7 spine
south to the centre of the block and M6 branches east and west to the intake,
the scatter-list store, the lanes and the arbiter. The spine avoids the
reserved M7 tracks. SRAM clock pins hang on the register tree rather than on
a separate macro tree, so that the macros and the registers that they feed
see the same insertion delay. The tree builder takes each SRAM clock pin as a
sink of the register tree behind a leaf buffer of its own and balances it
with the registers. Skew is at most 60 ps at every corner.

Each lane and each port's output stage has its own clock gate, enabled while
it holds work. Synthesis may add data-enable gates. The test enable of every
gate is ``scan_en``. The shift mode's constraints leave ``scan_en`` free
rather than at 1, because a constant on a gate's test enable makes the timer
drop the gate's clock arcs and every register behind it. Both modes then
clock every register, and ``scan_en`` is timed in shift mode at 10 ns with a
fifth of the period as its input budget.

Both resets are synchronous to their own clock and timed like the interface
beside them. ``core_rst_n`` is registered at the pin and spread through a
pipelined reset tree, since the scan flops of the kit have no asynchronous
reset. The ring crossing is a four-phase request/acknowledge handshake with a
two-stage synchronizer in each direction, and each reset also clears its half
of the crossing through a synchronizer into the other domain.

Scan
~~~~

There are 17 scan chains: chains 0 to 15 on ``core_clk`` and chain 16 on
``ring_clk``. Plain flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after a first global placement. No chain
ends on the first stage of a synchronizer. The kit's scan flip-flop has only
an inverted output, so the chains invert from flop to flop.

Budgets
-------

All figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Period less setup uncertainty
     - 851 - 25 = 826 ps
   * - SRAM clock to output (typical-only view, 10% derate)
     - 218 x 1.1 = 240 ps, which leaves about 540 ps from a bank output to the
       crossbar register
   * - SRAM input setup (derated)
     - 55 ps
   * - Input ports to the first register
     - 526 ps (``wr_*``, ``core_rst_n``), 401 ps (``rr_*``)
   * - Register next to the pins to output ports
     - 446 ps (descriptors), 486 ps (completions)
   * - Ring ports
     - 4,000 - 25 - 1,800 = 2,175 ps
   * - SLVT share
     - at most 25% of instances, LVT is unrestricted

Latency
~~~~~~~

From the edge that accepts a work request's last beat to the first descriptor
valid, the bound is 16 cycles. The plan spends 12.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register
     - 1
   * - Scatter write and context update
     - 2
   * - Dispatch
     - 1
   * - First window read from the banks and crossbar steer
     - 2
   * - Prefix sums and cut
     - 3
   * - Descriptor build
     - 1
   * - Arbiter and port register
     - 2

Read responses meet the same bound. The first window always comes from the
banks, never from a register that a following request can overwrite. The RTL
takes 13 cycles on the latency run of the testbench (back-to-back two-beat
sends); the segmenter document gives its cycle table.

Floorplan
---------

Data flows from west to east. The ``wr_*`` and ``rr_*`` pins take the west
edge, the descriptor and completion pins the east edge, and the ring, scan
and clock pins the north edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 12
     - 16,854
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - 5,618
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
   * - all macros
     -
     - 22
     - 25,584

Every macro stands upright (R0, or mirrored about its vertical axis), because
its pins lie along one long vertical edge and its M4 supply stripes run east
to west, so that the M5 straps cross them. The macros form two rows, one flush
with the north edge and one with the south edge, starting about 25 um from the
west edge so that the intake's input registers can use the whole height of
the west edge. In each row the macros stand in back-to-back pairs whose pin
edges face a vertical channel of about 8 um, and every channel opens onto the
logic band between the rows. The channel of the read-request bank and the
first scatter-list bank is 12 um wide, because about 790 pins face it against
540 to 560 in the others. Two 256x64 banks stack in one 84 um slot. Macros
that stand back to back, and the two banks of a stack, keep at least 0.1 um
apart. Their M4 obstructions count as wide metal, which needs 72 nm to the
next obstruction and to the neighbour's supply stripes, and the first routing
trial found that rule broken where banks stood 22 to 40 nm apart.

Global placement keeps the cell density at most 35% in each channel's column,
the whole core high, so that the channels' wires have room where they turn
into the logic band. The cap is dropped after global placement.

.. list-table::
   :header-rows: 1

   * - Part of the row, west to east
     - North row
     - South row
   * - Intake memories
     - WQE banks 0 to 3, context banks 0 and 1
     - WQE banks 4 to 7, context banks 2 and 3
   * - Read-request queue
     - bank 0
     - bank 1
   * - Scatter-list banks
     - banks 0 to 3
     - banks 4 to 7

The logic band between the rows holds the intake at the west end, the
crossbar beside the scatter-list channels, then the lanes, which continue over
the full height east of the rows, and the arbiter against the east edge.

The outline was derived at RTL freeze as a rectangle of about 1.3:1 at 56%
starting utilization, counting the standard cells of the scan netlist and the
macros (25,584 um2), snapped to the row and track grids. It is now fixed: the
core is 300.672 x 231.120 um in a die of 304.128 x 235.440 um. The floorplan
script takes these figures and reports the starting utilization at that
outline. The dispatcher's linked lists, added after freeze, raise it from
55.8% to 62.5% (r17).

Power grid
----------

The grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.16 um)
at a 5.4 um pitch, M7 straps of the minimum width (0.032 um) on free M7 tracks
only, and M8 and M9 straps (1.6 um) that are the block's supply pins. The M6
straps only pass current between the M5 and M7 straps that cross them a few
microns apart, so they are kept narrow to leave M6 tracks to the signals. The M7 straps are the only path from M8 down to M6, so
their number is sized for the drop. The macros' M4 supply stripes are crossed
by M5 straps. The static IR drop must stay within 3% on each rail at the
workload's power, with every SRAM counted at 1.5 mW.

Spare cells and decap
---------------------

Release 1.2 is a plan that was built and drilled but not released. Its
stages (``flow/spares.mk``) run at commit c46e507 on release 1.1's database,
and are outside the build of later releases. It adds spare cells and decap
to release 1.1's database at the stage after the clock tree, so that a later logic fix can be made in metal
alone and the supply has charge beside the cells that draw it. The logic,
the placement of every start cell, the clock tree, the pins and the outline
stay as they are. Every start cell is locked through release 1.2's stages,
so the legalizer places only the spares, their tie cells and the cells that
repair adds.

Spare cells
~~~~~~~~~~~

A fix in this block most often needs a gate or two in front of a register,
an inverted or buffered copy of a net, a wider AND-OR term, a parity bit or
a delay for hold. Each cluster holds that mix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - Two-input NAND
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - Two-input NOR
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - Inverter
     - ``INVx2_ASAP7_75t_L``
     - 1
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - AND-OR-invert
     - ``AOI22x1_ASAP7_75t_L``
     - 1
   * - OR-AND-invert
     - ``OAI22x1_ASAP7_75t_L``
     - 1
   * - Exclusive OR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - Hold buffer, the kind that hold repair uses
     - ``HB1xp67_ASAP7_75t_R``
     - 1
   * - Flip-flop without scan
     - ``DFFHQNx1_ASAP7_75t_L``
     - 2
   * - Tie cell of the cluster
     - ``TIELOx1_ASAP7_75t_L``
     - 1

The clusters are spread by the logic itself. The logic cells of the
post-tree database are binned into squares of 26 um, and every square with
20 logic cells or more gets one cluster at the centroid of its cells. On a
square grid of pitch p, no point is further than p/sqrt(2) from a grid point,
so 26 um keeps every logic cell within about 18 um of a centre, and the
centroids bring the clusters onto the logic where the squares are partly
empty. The spare stage gives 87 clusters of 12 spares and a tie cell each,
1,044 spares (1.08% of the 96,430 logic cells) and 1,131 cells with the ties.
It measures, after legalization, the distance from every logic cell to the
nearest cluster: at most 19.7 um, 9.2 um on average (r26).

Every input of a spare, the flip-flops' clock and data pins included, is
tied low by the cluster's own ``TIELOx1`` on the net ``spare_cNN_tie``, and
every output is left open. The spare flip-flops are not scan flip-flops and
are on no chain. Their clocks are tied low, so that they add no sink to the
tree (design review R21). Every spare and every tie cell of a spare has a
name that begins with ``spare`` (``spare_c07_nand2_1``, ``spare_c07_tielo``),
which is the one pattern that the frozen check's ``except`` names (R19).
Repair is kept off the spares and every tie net.

A metal-only fix takes the spares nearest the logic that it changes. It
moves the spare's inputs from the tie net onto the nets that the fix needs,
drives the fix's net from the spare's output, and routes only the touched
nets again. A spare flip-flop takes its clock from a leaf net of the tree
near it, which adds one sink after the tree, so the clock script measures
that leaf's skew and slew on the changed layout. A fix between nearby
registers that needs hold delay takes the cluster's hold buffer (R22).

The metal-only ECO stage takes such a fix written as connections
(``eco_connect INSTANCE PIN NET``) on the final database, refuses any change
of a cell, and routes only the touched nets again. The proof compares the
changed netlist with the changed RTL, with the spare flip-flop paired by name
to the new register. The drill r27 qualified the stage with a NAND, a hold
buffer and a flip-flop of one cluster.

Decap
~~~~~

No Liberty view of the kit has the decap cells (R20), so each size that the
project's gate-level cell models define (``DECAPx1`` to ``DECAPx10``) is
characterized in the circuit simulator from the kit's cell netlists and
device models. The table of ``make spare-decap-char`` is committed as
``flow/decap_cells.csv``. The RVT cells are used: they hold the same charge
as the others and leak the least.

.. list-table::
   :header-rows: 1

   * - RVT cell
     - Width (um)
     - C at TT (fF)
     - C at SS (fF)
     - Leakage at TT, 25 C (pA)
     - Leakage at SS, 100 C (pA)
   * - ``DECAPx1``
     - 0.216
     - 0.396
     - 0.324
     - 2.5
     - 3.1
   * - ``DECAPx2``
     - 0.324
     - 0.791
     - 0.649
     - 4.8
     - 6.3
   * - ``DECAPx4``
     - 0.540
     - 1.582
     - 1.298
     - 9.4
     - 12.3
   * - ``DECAPx6``
     - 0.756
     - 2.374
     - 1.947
     - 14.3
     - 18.5
   * - ``DECAPx10``
     - 1.188
     - 3.956
     - 3.244
     - 23.5
     - 31.0

The capacitance is the small-signal value at 1.175 GHz with the cell at its
supply (0.70 V at TT, 0.63 V at SS). Both transistors of a decap are on with
no voltage across them, so only gate and junction leakage remain, some two
orders of magnitude below an inverter's.

The amount follows from the charge that each region draws per cycle. The
die is cut into regions of 20 x 20 um, and the standard cells' internal and
switching power in each region comes from the sign-off's power report of
release 1.1 at the workload (r24, 34.10 mW in all, the SRAMs aside). A region
that draws power P takes Q = P / (V f) per cycle, 41.5 pC for the whole
block at 0.70 V and 1.175 GHz. The decap is to hold 5% of that charge within
a droop of 5% of the supply, so a region's target is C = 0.05 Q / 35 mV.
That gives 59.2 pF for the block and 1.68 pF for the busiest region.
``make spare-decap-plan`` writes the targets into ``flow/decap_tiles.csv``.

Decap goes in after the route stage's repair, just before detailed routing.
In each region it first takes the free runs within 2 um of a clock buffer or
gate, whose current comes at the clock edge, and then the shortest free runs,
each filled with the widest decap that fits. It stops at the region's target
or when half of the region's free area is used. The long runs, where a later
base-layer fix would place its cells, stay plain filler, and a padded cell
keeps its free site. Regions whose power needs more than half of their free
area fall short of their target (34 of 160 in r26), and the block gets
52.0 pF of the 59.2 pF in 34,725 cells and 4,844 um2.

The decap's leakage is an estimate from the table above and stands beside
the sign-off's power figure, which counts no leakage for cells without a
Liberty view: 312 nA at TT and 407 nA at SS, 100 C in r26, some 0.2 uW.
That current is added to the supply current behind the static drop, where
it is two parts in a million.

Manufacturability rules
-----------------------

One flow script applies the product's rules to the kit at build time, and
each rule only tightens it.

.. list-table::
   :header-rows: 1

   * - Rule
     - How the flow applies it
   * - Every third M7 track is reserved for top-level feedthroughs
     - M7 tracks are counted from the die's west edge on the kit's M7 grid
       (pitch 0.064 um, offset 0.016 um). Tracks 0, 3, 6 and so on are
       reserved, and each is covered by a routing obstruction of exactly the
       wire's footprint (0.032 um, centred on the track), so that the
       router's own spacing keeps the two free tracks between them legal.
       The abstract keeps them clear. The block must be placed on a 0.192 um
       multiple of the chip's reserved-track origin.
   * - Clock trunks on M6 and M7 only
     - Every clock net above the last buffer level gets the layer range M6
       to M7 before routing.
   * - One site of padding on each side of a cell with six or more signal
       pins
     - The masters are found by a query of their pins and padded before every
       legalization.

A report on the routed database, the GDS and the abstract shows that no
block shape lies on a reserved track, every trunk wire is on M6 or M7, and
every qualifying instance is padded. Where the router joins a trunk's driver
and a load beside it on the pin layers, the ECO stage moves that load three
gcells away and routes its nets again, so the trunk goes up to M6 and M7.

The abstract blocks every layer that the block uses over the whole die,
except M7, where only the runs of free tracks are blocked, to the edges of
their wires. A top wire on a reserved track then keeps exactly its spacing to
the block's own M7 wires. The views handed to integration are described in
the integration notes.
