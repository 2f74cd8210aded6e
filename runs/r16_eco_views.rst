r16: ECO stage, hand-off views and the whole sign-off
=====================================================

r15 left one miss in the rule report: the trunk net
``clknet_3_1__f__024410_`` ran 0.56 um on M2 between the output of its
driver and the input of its only load, a leaf buffer abutting it in the same
row::

    trunk_stray_shapes 1 nets 1, longest first
      net clknet_3_1__f__024410_ M2 wire (253.653 213.444) (254.214 213.462)
    FAIL clock_trunks

The two pins stood 0.525 um apart, within one 0.57 um gcell, so the pin-layer
guides of the two gcells touched and the detailed router joined them there
instead of going up to M6. A new ECO stage between routing and the final
stage finds every trunk net with wire below M6 more than 0.5 um from its
pins, moves each load within two gcells of the driver three gcells away,
destroys the wires of the moved cell's nets and routes them again
incrementally. Every other instance is locked during legalization. On r16 it
found the one net, moved ``clkbuf_leaf_4__024410_`` by 2.1 um, and rerouted
two nets with no router violation, in 23 s.

A first version picked every trunk load within two gcells of its driver,
whatever its wires. It moved 178 buffers, and core_clk skew at SS rose from
46.8 to 52.7 ps, so the stage now moves only the loads of nets that are
actually routed below M6.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Trunk wire off M6 and M7 beyond 0.5 um of a pin
     - 0.5 um on one net
     - none
   * - Setup at SS, flow's timer (ps)
     - +36.2
     - +36.2
   * - Hold at FF, flow's timer (ps)
     - +6.6
     - +6.6
   * - core_clk skew at SS and FF (ps)
     - 46.8, 28.0
     - 46.8, 28.0
   * - Router violations
     - 0
     - 0

Hand-off views
--------------

``make layout`` now writes the views of the final layout into
``build/pnr/views``. The abstract first came out with every used layer
blocked over the whole die, M7 included, which closed all 1,584 reserved
tracks. The abstract rule check failed on it (one rectangle over the die,
``on track 0``). The view script now replaces the M7 obstruction by 1,584
strips over the runs of free tracks, and the check passes. A version written
with the shapes at drawn size (no bloat) kept the tracks open too, but was
158 MB. The bad copy of the abstract, with one M7 rectangle on track 1188,
fails the check as it must.

The two timing models were written in sessions of one corner each. The FF
model has the FF clock to output (319 ps at the fastest entry of
``desc0_valid``, against 532 ps at SS), so the fast view did not take the
slow delays. A new check (``make views-check``) times the layout flat and
each model in a wrapper with the same neutral constraints, and compares the
worst slack through every port. The first models, written from the block's
constraints less the port drivers, missed it at 804 ports: the input
constraints were up to 31 ps more pessimistic at SS and 19 ps at FF, since
the block's clock uncertainty and derates were written into them, where a
top applies its own. Written without those as well, the models came within
3.6 ps at SS and 0.7 ps at FF on all 1,885 timed ports. The check allows
5 ps, and fails on a bad copy of the SS model with ``desc0_valid`` 20 ps
later (20.6 ps off). The models have not been read by a top design.

The bad copies of the layout checks ran again (``make layout-checks-bad``).
The SLVT check passed its bad copy: since synthesis maps to LVT and SLVT,
only the hold cells are RVT, and turning three in ten of them SLVT gave
12.9%. The bad copy now turns LVT cells (22,901, 36% SLVT), and the check
fails on it. Every other check failed on its bad copy.

Whole sign-off
--------------

``make signoff`` ran on the layout of commit 741da2b (RTL of 90308bc), with
6 threads for the layout. The command took 89 minutes and the own checks 9
more::

    OPEN  mutants      1 of 2 items passed, 371 s
    PASS  slack        36 of 36 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 1980 s
    PASS  ir           2 of 2 items passed, 2496 s
    PASS  clocks       16 of 16 items passed, 4762 s
    PASS  routing      6 of 6 items passed, 5232 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN wseg (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 sign-off
     - r16 sign-off
   * - Setup slack at SS (ps)
     - +40.7
     - +45.1
   * - Hold slack at FF (ps)
     - +4.6
     - +5.1
   * - Clock skew (ps)
     - 47.2
     - 46.3
   * - Clock slew (ps)
     - not in the record
     - 27.1
   * - Static IR drop
     - 1.25%
     - 1.29% (9.0 mV)
   * - Power at the workload (mW)
     - 135.2
     - 135.2
   * - Lines and branches covered
     - pass, figures not in the record
     - 99.1%, 98.5%
   * - Mutants caught, all modules and control
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20

The own checks that ``make signoff`` runs after the command all passed: the
clock, SLVT, outline and rule checks with nothing listed, the scan shift
through all 17 chains, the four-state runs, and the equivalence of the routed
netlist with the RTL (EQUIVALENT in 41 s). The mutant bar stays one short and
listed, as before. The deck's DRC still samples 149 of 744 windows, and the
SRAM power is the sign-off's estimate.

A release run (``signoff run --release``) on the same layout then took about 72
minutes and ended ``SIGNOFF FAIL wseg (not signed off): 28 passed; failed:
mutants``. The release bars found nothing open besides the mutant score,
which the pending list can't excuse there.
