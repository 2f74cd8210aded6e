Runs
====

Each row is one run of the flow at full size, at the slow corner (SS, 0.63 V,
100 C) with OCV derates and the setup uncertainty. Slack is in ps, area is the
standard-cell area in um2 as the stage reports it. A record of each run that
decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - r01
     - first integration
     - synthesis (``LANES`` 3 to 10)
     - 4.1 (estimate)
     -
     - not timed
     -
     -
     - 34,399
   * - r02
     - first integration
     - global route
     - -104.9 (placed -29.3)
     - -525.7 (placed -128.5)
     - not timed
     - 399
     -
     - 37,363
   * - r03
     - 9e39655
     - global route
     - -9.9 (placed -12.7)
     - -26.6 (placed -187.4)
     - not timed
     - 440
     -
     - 40,369
   * - r04
     - 6dd5f58
     - global route
     - -99.0 (placed -80.3)
     - -19,826 (placed -14,840)
     - not timed
     - 1,065
     -
     - 40,481
   * - r05
     - 64c1763
     - global route
     - -43.7 (placed -2.3)
     - -410.7 (placed -2.3)
     - not timed
     - 336
     -
     - 39,871
   * - r06
     - 64c1763
     - global route
     - -22.1 (placed -14.9)
     - -367.0 (placed -75.4)
     - not timed
     - 157
     -
     - 39,879
   * - r07
     - 64c1763
     - clock tree (route stopped on overflow); detailed route in a trial
     - +11.3 after the tree; +1.0 routed, estimated
     - 0 routed, estimated
     - +5.3 after the tree; +1.7 routed (FF)
     - 2,480; 439 in the trial
     - 24 router, 272 final (trial)
     - not reported
