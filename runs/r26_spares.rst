r26: release 1.2 layout, spare cells and decap
===============================================

r26 is the first build of release 1.2 with ``make spare-layout`` in the
working tree, at the layout scripts of commit 1a9cc49, on release 1.0's
post-tree database of the same build (release 1.1's, since the ECO changed no
cell). It was followed by ``make spare-own-checks`` and by a run of the
sign-off's frozen check in a scratch configuration equal to
``signoff/wseg_spares.toml``'s frozen table. The whole sign-off and the
release run of release 1.2 have not been run yet.

Spare stage
-----------

The spare stage locked all 127,129 placed cells of the post-tree database and
placed 87 clusters, one on the logic centroid of each 26 um square that holds
20 logic cells or more. Only the new cells were legalized. From
``reports/spares.rpt``::

    clusters 87
    spare_cells 1131
    cluster_spread_um 3.78
    nearest_cluster_max_um 19.71
    nearest_cluster_mean_um 9.18

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 174 each
   * - Inverter, buffer
     - ``INVx2_ASAP7_75t_L``, ``BUFx2_ASAP7_75t_L``
     - 87 each
   * - AOI22, OAI22, XOR2
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 87 each
   * - Hold buffer
     - ``HB1xp67_ASAP7_75t_R``
     - 87
   * - Flip-flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 174
   * - Tie cell
     - ``TIELOx1_ASAP7_75t_L``
     - 87
   * - All spares, ties aside
     -
     - 1,044 (1.08% of 96,430 logic cells)

Routing stage and decap
-----------------------

The first trial let repair run with only the start cells locked. Repair then
took every spare tie net for overloaded and put 1,568 buffers behind the tie
cells. With the spares' tie nets kept from repair, the start's own tie cells
that feed SRAM pins were still served by two new tie cells, and the frozen
check of that trial counted two start cells as removed (``cells_removed=2``),
although no start instance left the DEF: the two old tie cells had lost their
loads. Keeping repair off every tie net ended both. Locked start cells were
not resized by repair (``start_cells_resized 0``), so the reverting of grown
cells never acted.

=============================== ============== ====================
Routing stage                   release 1.0    r26
=============================== ============== ====================
Setup before repair (GR)        -0.9 ps        -8.0 ps
Setup after repair (GR)         +12.8 ps       +22.1 ps
Buffers removed by repair       434            0
Cells resized by repair         8,177          285, no start cell
Buffers added by setup repair   243            579
Hold buffers of the stage       1,871          1,805
Overflow of the global route    47             36
Detailed route violations       0              0
=============================== ============== ====================

Decap went in after the repair, before detailed routing, from
``flow/decap_tiles.csv`` (targets from r24's power report):

============ ====== ========== ================
RVT cell     Count  Area (um2) C at TT (pF)
============ ====== ========== ================
DECAPx10     5,166  1,657.0    20.44
DECAPx6      4,708  961.0      11.17
DECAPx4      5,306  773.6      8.40
DECAPx2      10,712 937.1      8.48
DECAPx1      8,833  515.1      3.49
All          34,725 4,843.9    51.98 (42.63 at SS)
============ ====== ========== ================

The block's target was 59.22 pF. 126 of the 160 regions reached theirs, and
34 stopped at half of their free area. The busiest regions got about half of
their target (the first, at 0.97 mW, 0.80 of 1.68 pF), and the lowest share
reached was 13%. The decap's leakage from the characterization is 312 nA at
TT (0.22 uW at 0.70 V) and 407 nA at SS, 100 C (0.26 uW at 0.63 V), against
140.3 mW of the sign-off's power at TT in r21. That current adds about two
parts in a million to the supply current behind the static drop, so the IR
margin is not changed in any digit that the sign-off prints.

Timing and checks
-----------------

The ECO stage found no stray trunk and added 539 hold cells, and the final
stage filled the rows and found 0 routing and 0 antenna violations. By the
flow's timer on extracted wires:

======================== ============ ============
Final                    r21 (1.0)    r26 (1.2)
======================== ============ ============
Setup, SS                +34.5 ps     +30.3 ps
Hold, FF                 +7.4 ps      +6.7 ps
Skew core_clk, SS / FF   51.3 / 31.9  53.5 / 32.4
Hold cells in all        6,188        6,169
======================== ============ ============

The frozen check ran on the same scripts' layout built in a scratch folder
with four threads, whose final DEF equals r26's byte for byte (MD5
67f40a38...). In a scratch configuration (start release 1.1's post-tree
DEF, keep ports, logic, clock tree, placement, pins, pin order and outline,
``except = ["spare*"]``) passed all eight items, with
``cells_added=4127 cells_removed=0 cells_resized=0 cells_moved=0``. Its
notes say that the except allows 174 changes in the logic and in the clock
tree: the spare flip-flops, as design review R19 expected. A DEF comparison
of the start with the final layout found no start cell moved, resized or
removed.

``make spare-own-checks`` passed every item in 8 minutes:

- the decap characterization reproduces ``flow/decap_cells.csv``, and the
  decks without device models fail;
- clock check: skew 53.5 ps at SS and 32.4 ps at FF on core_clk (limit 60),
  the spare flip-flops on no clock;
- SLVT share 8.53% (limit 25), decap left out; it was 7.4% in r21, whose
  routing-stage repair moved start cells to other thresholds;
- outline unchanged; rule report: no shape on a reserved track in the
  database, GDS or abstract, no trunk wire below M6 beyond pin access, all
  22,891 qualifying instances padded (no spare qualifies);
- the timing models within 0.65 ps (SS) and 0.32 ps (FF) of flat timing;
- scan shift through all 17 chains, the spare flip-flops on none;
- four-state run of the netlist: every control output known from reset;
- the netlist proven equal to release 1.1's RTL, spares included
  (EQUIVALENT, 94 s).

The abstract (``views/wseg.lef``) is byte for byte release 1.1's, so its
pins, size and obstructions are unchanged.

Not run: the sign-off command's whole run and release run of
``signoff/wseg_spares.toml``, so power and IR drop with decap, the DRC and
LVS decks, gate-level runs and the sign-off's timing are not yet measured.

Picture
-------

``runs/wseg_spares.png`` is drawn from r26's final DEF by
``flow/readme_picture.py``: the units' cells as before, decap left out, and a
mark on each of the 87 spare clusters.
