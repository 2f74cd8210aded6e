r03: placement with all 22 macros
=================================

Synthesis and the layout flow through global route ran on the RTL of commit
9e39655 with the intake as it then stood in the work tree. The flow used 6
threads.

.. code-block:: text

    cells 75729 flops 21943 macros 22
    core_um 302.400 233.280   die_um 305.856 237.600   start_utilization_pct 55.7
    setup_wns_ps -12.7        setup_tns_ps -187.4      (placement)
    setup_wns_ps -9.9         setup_tns_ps -26.6       (global route)
    Total overflow 440 tracks on 428 gcell edges, 0.6% of the die above 100%
    check: PASS, 0 of 6 checks failed

The worst placed path ran from ``desc0_ready`` through the arbiter's port
logic into the enable of an inferred clock gate, 12.7 ps short. The early
sign-off on the placed DEF passed lock, placement (taps), exceptions,
constrained and sdc. Placed timing was within 5% of the period (43 ps).
