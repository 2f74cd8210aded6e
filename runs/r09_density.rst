r09: placement density, channel caps and the routing reserve
============================================================

With the SRAMs on the tree (r08), global routing after the clock tree left
1,776 tracks of overflow (M2 462, M4 635, M6 605). The congestion map put it
in the logic band in line with the macro channels, above all in front of the
read-request channel and among the scatter-list banks. The cells fill only
37% of the free core area, but a placement density target of 0.60 let them
pack the band. Each trial below ran floorplan to global route after the
tree on the same netlist with 6 threads, on the narrower M6 straps
(0.16 um); the 0.60 row is r08's, on 0.288 um straps and 8 threads.

.. list-table::
   :header-rows: 1

   * - Density
     - Placed WNS (ps)
     - WNS after the tree (ps)
     - Overflow after the tree (tracks)
     - Die above 100%
   * - 0.60 (r08)
     - -4.3
     - +3.3
     - 1,776
     - 0.6%
   * - 0.50
     - -24.6
     - +13.5
     - 139
     - 0.1%
   * - 0.45
     - -24.2
     - +17.5
     - 80
     - 0.0%
   * - 0.40
     - -50.2
     - -38.5
     - 53
     - 0.1%

Density 0.45 was kept. The last few tracks moved from run to run: the
overflow against the capacity less the routing reserve stayed at 5 to 17
tracks whatever was tried on the 0.45 placement.

.. list-table::
   :header-rows: 1

   * - Trial on the 0.45 tree
     - Overflow (tracks)
   * - reserve 0.25
     - 80
   * - reserve 0.20
     - 7
   * - reserve 0.20 on M2 to M4, 0.15 on M5 to M7
     - 12
   * - reserve 0.18
     - 16
   * - reserve 0.15
     - 5
   * - reserve 0.20, global routing without timing weights
     - 17
   * - reserve 0.20, 200 rounds on congestion
     - 7

In every trial the router reported that all overflowing edges still had free
tracks. A routing trial past the gate at reserve 0.25 and 80 tracks routed
in detail with no violation (r10). So the routing stage keeps the stock
reserve of a quarter and stops on any gcell edge short of its real tracks;
the overflow against the reserve is reported and listed in
``signoff/pending``.

A cap of 35% cell density over each channel's column, for global placement
only, took the placed slack from -24.2 to +16.0 ps (setup after the tree
+2.6 ps) but not the overflow: 10 tracks at reserve 0.20 against 7 without
it. It was kept for the slack. An incremental global placement after hold
repair, to spread the 6,200 new cells, cost 340 ps of setup and was dropped.

With the caps, the stock reserve and the trees built without a non-default
rule (r10), the committed flow's trial d45n had 15 tracks over the reserve
and no edge short of tracks.

What was not tried: wider channels than 12 um (one trial with the fourth
channel at 12 um gave 142 tracks at 0.45, within the spread seen above), and
clocking the port registers early to spare the 5,600 hold cells at the edges,
which the sign-off limit of 30 ps from the mean allows only in part.
