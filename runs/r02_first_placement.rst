r02: first placement, 18 of 22 macros
=====================================

The first full-size placement ran on the netlist of r01 (75,170 instances).

.. code-block:: text

    macros 18, 25583.9 um2 for the planned 22
    core_um 300.672 231.120   start_utilization_pct 56.3
    setup_wns_ps -29.3        setup_tns_ps -128.5      (placement)
    setup_wns_ps -104.9       setup_tns_ps -525.7      (global route)
    Total overflow 399 tracks on 380 gcell edges

The floorplan check failed on the macro count: four ``fakeram_256x64`` banks
were missing. The lanes read only the 180 bits of the WQE word that lay in
banks 0 to 3, so synthesis removed banks 4 to 7 as write-only. The WQE store
now spreads the kept fields over all eight banks, 23 bits each, so that every
macro of both WQE stacks holds live bits (commit 9e39655). The next
synthesis kept all 22 macros.
