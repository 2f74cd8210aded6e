r20: whole sign-off of the fixed dispatcher
===========================================

The gate-level runs of r17 hung because the dispatcher's refill round robin
indexed lanes 4 to 7 through a signed size cast (fixed at 529a7b4). Two
whole sign-offs were then run from clean checkouts on the layout of that RTL.
The flow is deterministic, and the final DEF of r18 (CI at 529a7b4), r19 and
r20 is the same file (MD5 09ef17f8...).

Testbench time
--------------

The twelve bench runs took 41 s in CI at 529a7b4, over the plan's 40 s. Most
of the time went into two drains of one QP's backlog at MULPDU 64, in the
``errors`` run (50,494 cycles) and the ``reset_ring`` run (59,879 cycles).
Messages in those two backlogs are now capped at 8 segments, and the WQE store
still fills in both. Walking the lane lists over the high slots in steps of
two, which was tried first, let the mutant on table entry 182 survive, so
that phase was kept as it was.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``errors``
     - 4.47
     - 1.79
   * - ``reset_ring``
     - 5.29
     - 1.32
   * - All twelve (sign-off's ``rtl_simulation_s``)
     - 35.4
     - 28.3

Coverage (961 of 963 lines, 440 of 441 branches) and the mutants caught (28
of 30, 18 of 20 in control logic, survivors 7, 29, 95 and 105) are unchanged.
In CI at e995d5c the runs took 30.6 s, with a sign-off running beside them.

Whole sign-off
--------------

The first whole sign-off (r19) ran with ``--record`` from a clean checkout of
dc9da06, with the old bench, on four cores. By 117 minutes power, IR drop and
23 other checks had passed, with only the stale pending rows of power and IR
failing, and all 79 gate-level runs that had ended passed (44 of 44 on the
synthesized netlist, 35 of 36 on the routed one, one still running). It was
then stopped, so that the whole sign-off of the commit with the shorter bench
and the pruned pending list could run in its place. r19 left no report.

r20 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of e995d5c. The command took 134 minutes on eight cores, and the two
timing audits at SS, each on one core, took most of the last hour::

    PASS  power        4 of 4 items passed, 2597 s
    PASS  slack        36 of 36 items passed, 2756 s
    PASS  ir           2 of 2 items passed, 3564 s
    PASS  gatesim      24 of 24 items passed, 3634 s
    PASS  drc          3 of 3 items passed, 4335 s
            note: the deck ran on 149 of the die's 744 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4462 s
    PASS  clocks       16 of 16 items passed, 7375 s
    PASS  routing      6 of 6 items passed, 8040 s
    SIGNOFF PASS wseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every gate-level run passes on both netlists from all four starts (three
seeds and all ones).

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 sign-off
     - r20 sign-off
   * - Setup slack at SS (ps)
     - +24.3
     - +42.9 (``g_lane[4]`` ``max_payload_q`` to ``cut_partial_q``)
   * - Hold slack at FF (ps)
     - +7.0
     - +7.3 (a scan link in ``g_lane[1]``)
   * - Clock skew (ps)
     - 36.5
     - 51.0
   * - Port-register skew, core_clk at SS (ps)
     - not kept
     - 20.9 (at most 42.55)
   * - Clock slew (ps)
     - 25.2
     - 25.6
   * - Static IR drop
     - not measured
     - 1.31% (VSS), 1.29% (VDD)
   * - Power at the workload, TT (mW)
     - not measured
     - 140.3 (105.9 in the SRAMs, 16.6 in the clock)
   * - Gate-level runs
     - 8 of 24
     - 24 of 24
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Logic cells, routed
     - 96,080 (120,035 placed)
     - 96,430 (119,150 placed)
   * - Utilization
     - 66.7%
     - 66.6%

The flow's own timer gives +34.5 ps of setup and +7.4 ps of hold on the same
database (final report). The sign-off's skew of 51.0 ps is within the 60 ps
limit and matches the flow's 51.3 ps at SS after detailed routing.

The own checks that ``make signoff`` ran after the command all passed: the
clock, SLVT, outline and rule checks with nothing listed, the timing models
against flat timing (0.67 ps at SS, 0.30 ps at FF), the scan shift through
all 17 chains, the four-state runs of the RTL and the routed netlist, and
the routed netlist's equivalence with the RTL (EQUIVALENT in 82 s). The
layout had been built by a first start of the same command, with
``--release`` added, which the sign-off refused, since a release run compares
its figures with a record written by a run of its own. ``make signoff`` then
took 140 minutes.

The sign-off wrote its figures to ``runs/signoff.csv`` (``--record``), which
the record check of later runs compares with. ``runs/wseg_final.png`` and
``runs/wseg_congestion.png`` show r20's layout and its global-route
congestion after the clock tree; ``runs/wseg_place.png`` is still r17's
placement.

Overflow trial
--------------

Global routing still leaves 55 tracks before the clock tree and 47 after it
over the capacity less the routing reserve, at the macro pin channels and the
east edge, with no edge short of its tracks. A trial on the same RTL widened
the second and fifth macro channels by 2 um more (``macro_channels`` 8, 12,
14, 8 and 10 um). It left 41 tracks after the tree, with setup at +28.4 ps
in place of +34.5 ps, and was not adopted. The row stays in the pending list.
