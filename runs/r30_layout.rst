r30: release 1.3 layout with release 1.0's pins
===============================================

r30 is r28 with every signal pin taken from release 1.0's final DEF
(``flow/pins.csv``, written by ``scripts/pin_table.py``) instead of the pin
placer. RTL, constraints and every other setting are r28's. It is the layout
of release 1.3, built by ``make layout`` (commit 2023943), final DEF MD5
c8f5bc86....

The abstract is release 1.0's LEF byte for byte (compared with the LEF of
``make layout`` at commit c46e507, whose final DEF has release 1.0's MD5
09ef17f8), so the block's size, pins and obstructions are unchanged for the
top.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.0)
     - r28 (pins placed)
     - r30 (release 1.0's pins)
   * - Setup WNS at SS, flow's timer, final
     - +34.5 ps
     - +36.8 ps
     - +32.4 ps
   * - Hold WNS at FF, flow's timer, final
     - +7.4 ps
     - +8.1 ps
     - +7.1 ps
   * - Global-route overflow against the reserve, before and after the tree
     - 55, 47 tracks
     - 54, 38 tracks
     - 54, 66 tracks
   * - Router violations
     - 0
     - 0
     - 0
   * - Skew at SS and FF, ``core_clk`` (``make clock-check``)
     - 51.3, 31.9 ps
     - 45.6, 30.6 ps
     - 39.7, 30.8 ps
   * - Clock-pin slew at SS
     - 35.7 ps
     - 34.7 ps
     - 35.1 ps
   * - SLVT share routed
     - 7.4%
     - 7.0%
     - 6.2%
   * - Timing models against flat timing, SS and FF
     - 0.67, 0.30 ps
     - 0.90, 0.37 ps
     - 0.90, 0.51 ps

The overflow after the tree is higher than r28's and r21's, at the same
places (the mouths of the macro pin channels and the east edge's descriptor
pins, ``runs/r30_congestion.png``), with no gcell edge short of its tracks
and no router violation. It stays listed in ``signoff/pending``.

Shift mode in the flow's timer with the routed parasitics: hold slack +7.1
ps at FF (a scan link into ``u_cpl.entry[3][22]``), +28.3 ps from
``scan_en``, and setup slack 5,225.4 ps from ``scan_en`` at SS. ``make
mode-check`` clocks 27,408 of 27,408 register and SRAM clock pins in each
mode and finds 58,022 timed paths from ``scan_en`` in shift mode. With
release 1.1.1's shift constraints (commit c46e507) on the same netlist it
fails: 1,442 of 27,408 clocked and no timed path from ``scan_en``
(``clocked_registers_shift scan_en_timed_shift``); ``make mode-check-bad``,
which puts the constant back into a copy of the present file, fails the same
way.

Every layout check passed (``make layout-checks``): rule report 0 shapes on
the 1,584 reserved M7 tracks in the database, the GDS and the abstract,
21,500.0 of 21,673.2 um of trunk wire on M6 and M7 (99.2%) with no stray
shape, 23,204 padded instances; floorplan check PASS with every pin on its
interface's side. The routed netlist is EQUIVALENT to the RTL with
``scan_en`` at 0 (53 s).

The README picture (``runs/wseg_layout.png``) is drawn from r30's final DEF.
