r08: SRAM clock pins on the register tree
=========================================

The clock-tree stage took the 22 SRAM clock pins off their nets, built the
trees, and hung each macro on a copy of the nearest register leaf buffer and
the two tree buffers above it. On the first placement of the floorplan with
spaced macros (density 0.60, 8 threads) that put the macros far from the
registers:

.. code-block:: text

    clock core_clk slow insertion_ps 246.5 to 367.8 mean 309.7 skew_ps 121.3 macro_range_ps -63.2 58.1
    clock core_clk fast insertion_ps 170.1 to 242.2 mean 210.6 skew_ps 72.1 macro_range_ps -40.5 31.6

The nearest leaf of the same clock source lay up to 146 um from the clock
pins of the north scatter-list banks, which sit at the far end of each
84 um macro, so those chains drove long wires and came late. Chains near a
leaf drove one pin each and came early. A trimming loop that took buffers
off late chains and added them to early ones made it worse, because the late
chains needed repeaters, not fewer levels, and was dropped.

Keeping the SRAM clock pins on their nets lets the tree builder cluster each
with the register tree behind a leaf buffer of its own (same placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - Copied chains
     - On the tree
   * - Skew at SS, FF (ps)
     - 121.3, 72.1
     - 32.9, 29.2
   * - SRAMs from the registers' mean at SS (ps)
     - -63.2 to +58.1
     - -10.7 to +11.1
   * - Hold delay cells and buffers after repair
     - 9,766
     - 6,602
   * - Setup at SS, hold at FF after repair (ps)
     - +9.4, +6.2
     - +3.3, +5.7
   * - Global-route overflow after the tree (tracks)
     - 500
     - 1,776

The overflow rose with the same placement, so it was not a property of the
tree; r09 takes it up. Hold repair used the HB delay cells in both runs
(4,193 HB1, 2,446 HB3, 1,643 HB4 and 1,401 HB2 with copied chains). About
3,500 of the hold cells sit at the west edge behind the work-request and
read-request inputs and 2,100 to 2,600 at the east edge before the descriptor
outputs, because the port budgets start from the registers' mean clock
arrival and hold there needs 10 to 40 ps.
