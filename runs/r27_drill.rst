r27: drill of the metal-only ECO stage on release 1.2
======================================================

r27 is a drill, not a release. It qualifies the metal-only ECO stage
(``flow/metal_eco.tcl``) on a scratch copy of r26's layout with ``make
spare-drill`` at commit 00f98a9. CI does not run it.

The change
----------

Completion bit 50, reserved and tied low, carries the last cycle's
handshake (``cpl_valid`` and ``cpl_ready`` both high). The RTL patch
(``eco/drill_rtl.patch``, on release 1.1's RTL) adds one register,
``fire_n_q <= !fire``, and drives bit 50 with its complement. The netlist
change (``eco/drill_netlist.tcl``) takes cluster 76, about 11 um from the
completion unit's output register:

============================ ======================================
Spare                        Connections after the change
============================ ======================================
``spare_c76_nand2_0``        A ``cpl_valid``, B the buffered
                             ``cpl_ready``, Y ``drill_fire_n``
``spare_c76_hold_0``         A ``drill_fire_n``, Y
                             ``drill_fire_n_held``
``spare_c76_dff_0``          D ``drill_fire_n_held``, CLK leaf
                             ``clknet_leaf_268_core_clk``, QN
                             ``drill_fire``
``_167326_`` (bit 50's       A ``drill_fire`` (was the tie net)
port buffer)
============================ ======================================

The first run had no hold buffer. It routed cleanly, but the flip-flop's
data missed hold at FF by 7.7 ps, because the ``cpl_ready`` pin's path is
short against the leaf's clock arrival::

    spare_c76_dff_0/D (DFFHQNx1_ASAP7_75t_L)  236.42  228.76   -7.66 (VIOLATED)

The cluster's hold buffer went into the data path (design review R22), and
the second run met hold.

Results
-------

The stage changed 8 nets and routed them again on the final database. The
frozen check refused none of it: no cell was added, removed, resized or
moved.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Router and antenna violations after the change
     - 0 and 0
   * - Setup, SS / FF (flow's timer, extracted), whole block
     - +30.3 / +205.3 ps, as r26
   * - Hold, SS / FF, whole block
     - +22.9 / +6.7 ps, as r26
   * - The spare flip-flop's D, setup SS / FF
     - +295.1 / +380.3 ps
   * - The spare flip-flop's D, hold SS / FF
     - +35.6 / +7.6 ps (-7.7 ps at FF without the hold buffer)
   * - ``cpl_data[50]``, setup SS / FF
     - +209.5 / +342.1 ps
   * - ``cpl_data[50]``, hold SS / FF
     - +177.0 / +89.5 ps
   * - Leaf 268 at the spare flip-flop (clock check), SS
     - arrival 308.3 ps, 18.3 ps after the registers' mean, slew 24.5 ps
   * - The same, FF
     - arrival 203.0 ps, 10.5 ps after the mean, slew 16.2 ps
   * - Clock skew, core_clk SS / FF
     - 53.5 / 32.4 ps (limit 60), as r26; clock check PASS
   * - Proof of the changed netlist against the changed RTL
     - EQUIVALENT in 120 s (96 s in a second run)
   * - The same proof with the NAND's B input moved onto ``cpl_valid``
       (``make spare-drill-bad``)
     - no answer in 600 s (exit 2), so the target fails as it must; it
       was not shown unequal
   * - Frozen check, ``signoff/wseg_drill.toml``
     - PASS, 7 of 7: placement, base layers, clock tree, pins, pin order
       and outline unchanged, the except used
   * - Goals on cells added, removed, resized and moved
     - 0, 0, 0 and 0: PASS; 10 nets rerouted

From ``signoff run signoff/wseg_drill.toml --only frozen,goals``::

    signoff 1.6d: wseg_drill (block, asap7)
    PASS  frozen       7 of 7 items passed, 509 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        4 of 4 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

The frozen check's only allowance is ``spare_c76_dff_0``, a new sink of
the clock tree, which its note names (``clock_tree: frozen.except allows 1
changes``).

Proof
-----

With the hints of the synthesis that fed the layout, and with hints from a
synthesis of the changed RTL alone, the proof got no answer in 600 s: the
changed RTL has one register more, and the search found no pairing for it.
``make spare-drill`` now synthesizes the changed RTL and gives the spare
flip-flop, in the proof's copy of the netlist, the name that synthesis gave
``fire_n_q``. The registers stay free, and every output and macro pin is
compared.

Not done
--------

The drill's layout was not run through the whole sign-off, and its bench
would fail on bit 50 by design, since the interface keeps that bit at 0.
