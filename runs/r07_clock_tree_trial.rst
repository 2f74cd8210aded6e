r07: first clock tree, and a routing trial
==========================================

The clock-tree, routing and final stages (commit 00bb5d9) ran on the
placement of r05 in a build folder of their own, with 6 threads.

Clock tree and repair (70 s):

.. code-block:: text

    clock core_clk slow insertion_ps 304.0 to 362.8 mean 328.2 skew_ps 58.8 macro_offset_ps 34.6
    clock core_clk fast insertion_ps 204.6 to 244.1 mean 218.8 skew_ps 39.5 macro_offset_ps 25.3
    clock core_clk pin_slew_max_ps 55.9
    clock ring_clk slow insertion_ps 161.6 to 167.0 mean 163.8 skew_ps 5.4

Setup at SS went from -124.5 to +11.3 ps and hold at FF from -44.1 to +5.3
ps, with 7,045 hold buffers. The SLVT share rose to 10.9%. Skew is the
spread of the registers' and SRAMs' clock arrivals, measured by the stage's
own report. The route stage then stopped, as it must, on 2,480 tracks of
overflow (M4 1,183, M6 577, M2 492).

A trial with routability-driven placement (r06) was let past the overflow
gate to see the rest of the flow. These figures come from that trial, with
parasitics estimated from the global routes, not extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF, hold at SS after detailed route (ps)
     - +1.0, +1.7, +0.6
   * - Skew at SS and FF (ps)
     - 52.8, 32.3
   * - Router violations
     - 24, all on M4 in the 22 to 40 nm gaps between back-to-back macros
   * - Final DRC markers
     - 272, mostly supply straps too close to the two 64x256 banks
   * - Wire length
     - about 1.40 m
   * - Clock trunks
     - 662 nets, 28.7 mm on M6 and M7, 1.2 mm elsewhere for pin access

Extraction refused the layout because of two shorts, so no sign-off timing
was run. What failed here is the next work: the macro rows must not leave
gaps below the M4 spacing, the supply straps must clear the 64x256 banks,
and the overflow must reach zero before detailed routing.
