r21: release 1.0
================

Release 1.0 of Wainwright-SEG is commit 4765c1e. r21 is ``make release
SIGNOFF_JOBS=8`` from a clean checkout of that commit: the layout was built
from the committed files (synthesis through the GDS and the views, about ten
minutes), and then ``signoff run signoff/wseg.toml -j 8 --release`` ran on it.
The final DEF is the same file as r18's to r20's (MD5 09ef17f8...), so r21
judged the layout that the whole sign-off r20 recorded in
``runs/signoff.csv``. The commits after e995d5c, where r20 ran, change only
documents and add the make target for this run.

Verdict
-------

SIGNOFF PASS, with the release bars. make release took 152 minutes, the
sign-off command about 142 of them::

    signoff run signoff/wseg.toml -j 8 --release --out build/signoff-release
    signoff 1.6d: wseg (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    ...
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 95 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 117 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  crossings    6 of 6 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  grid         7 of 7 items passed, 993 s
    PASS  lvs          7 of 7 items passed, 1130 s
    PASS  rtl          7 of 7 items passed, 1416 s
    PASS  placement    4 of 4 items passed, 2396 s
    PASS  electrical   13 of 13 items passed, 2666 s
    PASS  parasitics   3 of 3 items passed, 2672 s
    PASS  slack        36 of 36 items passed, 2702 s
    PASS  corners      11 of 11 items passed, 2703 s
    PASS  macros       15 of 15 items passed, 4218 s
    PASS  gatesim      24 of 24 items passed, 4375 s
    PASS  power        4 of 4 items passed, 4661 s
    PASS  mutants      2 of 2 items passed, 5123 s
    PASS  ir           2 of 2 items passed, 5225 s
    PASS  drc          3 of 3 items passed, 5326 s
    PASS  exceptions   3 of 3 items passed, 7731 s
    PASS  clocks       16 of 16 items passed, 7735 s
    PASS  constrained  19 of 19 items passed, 7736 s
    PASS  sdc          21 of 21 items passed, 7740 s
    PASS  routing      6 of 6 items passed, 8489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The line of the lock check is left out above: it was not applicable, since
the clean checkout has no locked originals beside it to compare with, and
``signoff lock`` in the working copy passes. The record check compared the
21 main figures with r20's record, and every one came out equal to it.

Items of the report
-------------------

Excerpts of ``report.json`` (item and text as the sign-off wrote them)::

    slack setup/func/SS    0.042922 ns (at least 0), g_lane[4].u_lane.max_payload_q[0]$_DFFE_PP_/QN to g_lane[4].u_lane.cut_partial_q[13]$_DFFE_PP_/D
    slack hold/func/FF     0.00734 ns (at least 0), g_lane[1].u_lane.stag_q[8]$_DFFE_PP_/QN to g_lane[1].u_lane.stag_q[3]$_DFFE_PP_/SI
    slack output_setup/func/SS  0.10252 ns (at least 0), u_arbiter.g_port[0].out_valid_q$_DFF_P_/QN to desc0_valid
    slack output_hold/func/FF   0.046291 ns (at least 0), u_arbiter.g_port[1].out_q[113]$_DFFE_PP_/QN to desc1_data[130]
    clocks port_skew/func/SS/core_clk  0.020921 ns (at most 0.04255); 0 of 2585 port registers over
    clocks slew/func/TT    25.581 ps (at most 60), u_intake.rr_skid_data[32]$_DFFE_PP_/CLK; 0 of 27386 pins over
    electrical slew/func/SS  0 pins over; worst rebuffer9975/A 0.2636 ns (at most 0.32)
    ir drop/VDD            1.2937 % (at most 3), 9.06 mV at u_wqe_store.g_bank[2].u_wqe_sram.u_macro
    ir drop/VSS            1.3124 % (at most 3), 9.19 mV at clkbuf_leaf_239_core_clk
    power total            140.3 mW on the run test=workload, mode func, corner TT
    routing opens          0 of 123777 signal nets open
    routing rules          0 violations
    coverage lines         99.792 % (at least 90), 961 of 963 covered
    coverage branches      99.773 % (at least 90), 440 of 441 covered
    mutants all            93.333 % (at least 85), 28 of 30 caught
    mutants control        90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    goals bench_latency_cycles  13 (at most 16)
    goals lane_throughput_pct   99.98 (at least 95)

Figures of the run (``report.json``): clock skew 51.0 ps, core_clk insertion
294 ps at SS and 197 ps at FF (mean over the flip-flops), 96,430 logic cells,
119,150 placed cells, utilization 66.6%, 1,632,871 um of wire, 0 router
violations, 0 DRC violations in the sampled windows (the deck ran on 149 of
the die's 744 windows; 87,887 markers lie in 14 rules that stock blocks break
too, which the sign-off does not judge), power 140.3 mW at TT with 105.9 mW
in the SRAMs (estimated from their Liberty). The twelve bench runs took
33.7 s (``rtl_simulation_s``) with the other checks running beside them, under
the 40 s of the plan; r20 measured 28.3 s.

Own checks on the same build
----------------------------

``make own-checks`` ran in the same checkout while the sign-off command was
in its last checks (5 minutes 23 seconds), and every check passed: clock,
SLVT, outline and rule checks with nothing listed, the timing models against
flat timing at every port (worst difference 0.67 ps at SS and 0.30 ps at FF,
tolerance 5 ps), the scan shift through all 17 chains (0 mismatches, 0
unknown), the four-state runs of the RTL and the routed netlist (six control
outputs known from reset on), and the routed netlist's equivalence with the
RTL with ``scan_en`` at 0 (EQUIVALENT, 65 s).

What stays open
---------------

The overflow of global routing against its routing reserve (55 tracks before
the clock tree and 47 after it, with no gcell edge short of its tracks and
detailed routing clean) stays in ``signoff/pending`` as the project's own
row. It is not a check of the sign-off and did not hold the release back.
The notes of the sign-off name what it left out or estimated: the DRC deck's
sampled windows, SRAM power and timing from typical-only models, a static IR
drop, equivalence with ``scan_en`` at 0, and 28 of 86,082 register compare
points of its own equivalence check resting on random cycles.
