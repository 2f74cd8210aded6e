r01: first synthesis and the lane count
=======================================

The first complete RTL was synthesized at the slow corner for every accepted
lane count, with the project's synthesis script and 4 threads. The RTL was
the first integration of all units, before the WQE fields were spread over
the eight WQE banks (so 18 macros were kept, see r02).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Instances
     - 45,138
     - 52,225
     - 57,689
     - 63,540
     - 69,863
     - 75,912
     - 82,282
     - 87,670

A lane costs about 6,100 instances. Eight lanes come nearest the planned
76,000 instances, so ``LANES`` stays at 8. The SLVT share was between 3.5%
and 6.6% at every point. At eight lanes the synthesis log read::

    75912 cells, 21943 of them registers, area 34398.7
    wseg: LANES 8, 75912 instances, 75584 without buffers and ties, 3855 SLVT (5.1%)
    wseg: worst slack 4.1 ps by the layout estimate

The count moves with later RTL changes (73,628 at commit 6dd5f58), and eight
lanes stay nearest the plan.
