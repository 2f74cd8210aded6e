r06: routability-driven placement
=================================

The clock-tree trial of r07 stopped at global route with 2,480 tracks of
overflow, and its congestion map put the demand where the scatter-list
crossbar meets the macro channels (x about 140 to 230 um, y about 95 to 150
um), at the mouths of the 8 um channels, and in a patch among the lanes. A
trial that added routability to the placement objective brought that figure
to 439 tracks; lowering the placement density to 0.55 as well made it worse
(630). Placement is now timing- and routability-driven (commit e09e0bc).

On the netlist of r05, through global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Placed WNS (ps)
     - -2.3
     - -14.9
   * - Placed TNS (ps)
     - -2.3
     - -75.4
   * - WNS after global route (ps)
     - -43.7
     - -22.1
   * - TNS after global route (ps)
     - -410.7
     - -367.0
   * - Overflow (tracks)
     - 336
     - 157
   * - Die above 100%
     - 0.5%
     - 0.1%

The remaining overflow is channel and crossbar geometry. The next step is
wider scatter-list channels or keeping cells out of the 8 um channels.
