r10: routing trial, parasitics and clock trunk layers
=====================================================

The 0.45 placement of r09 was routed past the overflow gate (80 tracks over
the reserve), through the final stage and the GDS.

Detailed routing took 57 s and left no violation; the macro spacing of
commit ce17477 removed the 24 violations and 264 final markers of r07.
Antenna checks found nothing.

Timing read +28.0 ps setup at SS and +8.2 ps hold at FF after routing, and
the final stage read +87.7 and -34.5 ps with clock insertion of 160 to 216 ps.
Both were wrong: the router's extraction reaches the timer only through a
SPEF (or an option of its own), so the routing stage had timed the global
routes' estimate and the final stage no wires at all. With write_spef and
read_spef after extraction, the final stage read:

.. code-block:: text

    clock core_clk slow insertion_ps 274.1 to 319.9 mean 298.8 skew_ps 45.7
    clock core_clk fast insertion_ps 185.0 to 213.4 mean 199.1 skew_ps 28.3
    setup_wns_slow_ps 39.0
    hold_wns_fast_ps 8.1

The new rule check failed on the clock trunks: 461 shapes of 77 trunk nets
lay below M6, the longest 47 um of M5 on the gated clock root
``clknet_0__023542_``. The global routes kept the trunks on M6 and M7; the
detailed router moved their vertical runs to M5.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk nets with wire below M6
     - Stray wire (um)
     - Setup at SS after routing (ps)
   * - as above
     - 77
     - 590
     - +39.0
   * - trunks routed first, without timing
     - 88
     - 629
     - +7.3
   * - router's own layer setting on the trunks
     - 23
     - 494
     - +39.4
   * - that setting, trees without a non-default rule (placement with
       the channel caps of r09)
     - 0
     - 0
     - +29.4

The tree builder gives the upper levels double spacing by default. On M7 two
free tracks lie between reserved ones 0.192 um apart, which leaves no room
for a wire with 64 nm on both sides, so those nets could not run vertically
on M7 at all. Trees are now built without the rule, and the layer setting
holds the trunks through detailed routing and repair.
