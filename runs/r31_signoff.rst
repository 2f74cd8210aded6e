r31: whole sign-off of release 1.3
==================================

r31 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of da29150. It built the layout from the committed files (the same
final DEF as r30, MD5 c8f5bc86...), ran ``signoff run signoff/wseg.toml -j
8 --record`` on it, and then every own check. make signoff took 4,594 s,
the sign-off command 4,042 s of them. Its 19 figures are in
``runs/signoff.csv`` (074b5d6).

Verdict
-------

SIGNOFF PASS, 27 checks::

    signoff 1.6d: wseg (block, asap7); logs in .../s3-build/signoff
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  crossings    8 of 8 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 842 s
    PASS  rtl          7 of 7 items passed, 881 s
    PASS  placement    4 of 4 items passed, 909 s
    PASS  power        4 of 4 items passed, 1210 s
    PASS  electrical   13 of 13 items passed, 1346 s
    PASS  parasitics   3 of 3 items passed, 1346 s
    PASS  slack        36 of 36 items passed, 1350 s
    PASS  corners      11 of 11 items passed, 1350 s
    PASS  macros       15 of 15 items passed, 1951 s
    PASS  gatesim      24 of 24 items passed, 2025 s
    PASS  ir           2 of 2 items passed, 2062 s
    PASS  drc          3 of 3 items passed, 2343 s
    PASS  mutants      2 of 2 items passed, 2468 s
    PASS  exceptions   3 of 3 items passed, 4006 s
    PASS  constrained  19 of 19 items passed, 4007 s
    PASS  clocks       16 of 16 items passed, 4007 s
    PASS  sdc          21 of 21 items passed, 4009 s
    PASS  routing      6 of 6 items passed, 4042 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both modes
----------

The clock check found 27,408 clock pins in the tree in each mode
(``tree/func``, ``tree/shift``), where release 1.1.1's shift mode left the
registers behind the clock gates without a clock. Slack by mode and corner::

    setup/func/SS   pass 0.038127 ns, g_lane[4].u_lane.max_payload_q[0] to g_lane[4].u_lane.cut_partial_q[13]
    hold/func/FF    pass 0.006775 ns, u_cpl.entry[4][22] to u_cpl.entry[3][22]/SI
    setup/shift/SS  pass 5.2822 ns (at least 0), scan_en to u_dispatch.g_entry[276].u_clock_gate.u_cell/SE
    hold/shift/FF   pass 0.006775 ns, u_cpl.entry[4][22] to u_cpl.entry[3][22]/SI

Shift mode now times ``scan_en``, whose input delay on each clock reaches
the other clock's registers under the crossing bounds of the common
constraints (one period at most, hold dropped between the asynchronous
clocks). The excepted endpoints therefore rose from 332 in r20's record to
58,354, and the exceptions check passed.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20/r21 (release 1.0)
     - r31 (release 1.3)
   * - Setup slack at SS
     - +42.9 ps
     - +38.1 ps
   * - Hold slack at FF
     - +7.3 ps
     - +6.8 ps
   * - Clock skew, clock-pin slew (sign-off)
     - 51.0, 25.6 ps
     - 42.0, 24.8 ps
   * - Port skew at SS (at most 42.55 ps)
     - 20.9 ps
     - 21.2 ps
   * - Static IR drop, VSS and VDD
     - 1.31%, 1.29%
     - 1.39%, 1.29%
   * - Power at the workload, TT (SRAMs, estimated)
     - 140.29 mW (105.9)
     - 140.32 mW (105.83)
   * - Logic cells, placed cells
     - 96,430, 119,150
     - 95,819, 118,112
   * - Cell area, utilization
     - 20,371.1 um2, 66.6%
     - 20,236.8 um2, 66.4%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 7, 29, 95, 105)
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Workload, latency
     - 999.8 per kcycle, 13 cycles
     - 999.8 per kcycle, 13 cycles

The sign-off's own equivalence proved all 27,386 registers' next states,
clocks and resets and all 1,126 outputs equal to the synthesized netlist,
with ``scan_en`` at 0. In r20, 28 of its compare points had rested on random
cycles.

Own checks
----------

Every own check passed after the sign-off: the layout checks (skew 39.7 ps
at SS, slew 35.1 ps, SLVT 6.23%, rule report with 0 shapes on reserved
tracks and 23,204 padded instances, timing models within 0.90 ps at SS and
0.51 ps at FF, mode check 27,408 of 27,408 clock pins in each mode), the
scan shift through 17 chains, the four-state runs of the RTL and the routed
netlist, the routed netlist EQUIVALENT to the RTL (34 s), ``make lanes``
with 128 of 128 runs at 3 to 10 lanes (``ring_collide`` passing at every
count), and ``make ring-unfixed``, in which ``ring_collide`` failed on the
ring node without its fix, as it must.

The release run with the release bars is r32. The testbench's core clock
is 852 ps for the 851 ps period, which the bench and power checks accept
within their tolerance. The deck's DRC ran on 149 of 744 windows.
