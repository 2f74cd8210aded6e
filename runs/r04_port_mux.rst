r04: placement with a mux after the port registers
==================================================

The bench found that descriptor and completion data changed one to three
cycles after the first edge of a core reset. The first fix (commits 4e737d4
and 6dd5f58) kept three slots per port in rotation and drove the port data
through a 3:1 mux selected by a head pointer. The bench passed, but
placement at the slow corner lost 68 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Instances
     - 75,729
     - 73,628
   * - Placed WNS (ps)
     - -12.7
     - -80.3
   * - Placed TNS (ps)
     - -187.4
     - -14,840.2
   * - WNS after global route (ps)
     - -9.9
     - -99.0
   * - Overflow (tracks)
     - 440
     - 1,065

The worst path ran from ``u_arbiter.g_port[0].head_q[1]`` through a buffer
tree of 47 loads and the mux to ``desc0_data[331]``: 526 ps against the 446
ps that the 380 ps output budget leaves. The rule was relaxed to data that
stays unchanged while valid is low, so that a register next to the pins can
drive them again, with its loads stopped from the reset's first edge.
