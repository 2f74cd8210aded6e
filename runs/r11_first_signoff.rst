r11: first full layout and whole sign-off
=========================================

The committed flow ran from synthesis to GDS in ``build/pnr`` with 6
threads: LVT as the base flavour with SLVT on critical paths (RVT only for
hold delay cells), placement density 0.45 with caps over the channels, the
SRAM clock pins on the register tree, trees without a non-default rule, the
trunks held to M6 and M7, and the routing gate on edges short of tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Overflow (tracks)
     - Time (s)
   * - Synthesis (71,046 instances, 6.4% SLVT)
     - +26.2 by the layout estimate
     -
     -
     -
   * - Placement
     - -11.9
     -
     - 10 at global route
     -
   * - Clock tree and repair
     - -18.8
     - +5.1
     -
     - 120
   * - Routing, extracted
     - +33.0
     - +4.6
     - 46, none short of tracks
     - 77 (detailed route 35)
   * - Final, extracted
     - +33.0
     - +4.6
     -
     - 16

After routing there were no router violations, no antenna violations, no
illegal macro, no unconnected supply pin and no unrouted net. core_clk skew
was 50.0 ps at SS and 31.7 ps at FF with the SRAMs within 16.2 ps of the
registers' mean, and the slowest clock pin had 34.0 ps of slew. SLVT was
13.25% of 98,019 cells. The routed netlist held 13,714 hold cells, against
6,600 with the RVT base of r09: the faster LVT flops leave less hold margin.
The worst setup path ends at a lane's prefix sum (``prefix_q``), the worst
hold endpoint is a WQE bank's write data.

The own checks all passed on this layout: clock-check, vt-check,
outline-check, rule-check (no trunk wire off M6 and M7, no shape on a
reserved track in the database or the GDS, no padding fault), the scan shift
through all 17 chains, the four-state run of the routed netlist, and the
equivalence of the routed netlist with the RTL (54 s).

The whole sign-off (``signoff run signoff/wseg.toml``) ran on this GDS.
It took 81 minutes, most of it in two
timing audits, and ended in SIGNOFF FAIL:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  structure    4 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  drc          3 of 6 items passed
    FAIL  electrical   12 of 13 items passed
    OPEN  mutants      1 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL wseg (not signed off): 23 passed; failed: structure, crossings, drc, electrical, record; open: mutants

Its figures: setup slack +39.4 ps at SS, hold slack +1.6 ps at FF, clock
skew 46.4 ps, clock slew 23.4 ps at TT, port skew 23.0 ps, power 134.3 mW
(105.6 mW of it in the SRAMs, whose power is an estimate), static IR drop
1.42% (9.9 mV). The failures and their fixes are in r12.
