r05: placement with port registers next to the pins
===================================================

The flow ran at full size in a fresh clone of commit 780bbb1 (RTL of commit
64c1763), as CI runs it: synthesis with 4 threads, then floorplan, placement
and global route with 6.

.. code-block:: text

    wseg: LANES 8, 73394 instances, 73084 without buffers and ties, 4906 SLVT (6.7%)
    core_um 300.672 231.120   die_um 304.128 235.440   start_utilization_pct 55.9
    cells 73372 flops 20977 macros 22
    setup_wns_ps -2.3         setup_tns_ps -2.3        (placement)
    setup_wns_ps -43.7        setup_tns_ps -410.7      (global route)
    Total overflow 336 tracks, 0.5% of the die above 100%

Driving the descriptor and completion data from registers next to the pins
again (commit 51045c4) took the placed WNS from -80.3 ps (r04) to -2.3 ps,
the best placed figure so far, and within 5% of the period. The slack lost
between placement and global route comes from the wire estimate of the
routed guides; no timing repair runs after placement yet. The overflow sits
at the mouths of the macro channels and in the logic band, and is listed in
``signoff/pending`` until the routing stage relieves it.

Equivalence of the synthesized netlist with the RTL passed in the same CI
run. The early sign-off on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc (r03 and this run).
