r24: release run of release 1.1
===============================

r24 is ``make eco-release SIGNOFF_JOBS=8`` from a clean checkout of commit
e077fdf. It built release 1.0's layout from the committed files (the same
final DEF as r18 to r23, MD5 09ef17f8...), ran the ECO stage on it (the
patched RTL at eight lanes EQUIVALENT to release 1.0's routed netlist with
``scan_en`` at 0, 70 s, then the ECO database, GDS and views), synthesized
the patched RTL, and ran ``signoff run signoff/wseg_eco.toml -j 8 --release``.
The make target took 167 minutes (22:38 to 01:25 UTC), the sign-off command
149 of them. The sources are those of r23 (7ba3cbf); the commits between
change only documents, records, the tools' notes and the reason text of the
frozen check's row in ``signoff/pending``.

Verdict
-------

SIGNOFF FAIL, exit 1: 27 checks pass, and the frozen check and five of the
goals fail. The release bars take no pending row, so the tool rows that left
r23 OPEN fail here. Nothing else failed::

    signoff 1.6d: wseg_eco (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    ERROR frozen       0 of 1 items passed, 51 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  size         2 of 2 items passed, 84 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 133 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  design       14 of 14 items passed, 250 s
    PASS  crossings    6 of 6 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  coverage     3 of 3 items passed, 496 s
    PASS  placement    4 of 4 items passed, 1263 s
    PASS  lvs          7 of 7 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1390 s
    PASS  grid         7 of 7 items passed, 1622 s
    PASS  electrical   13 of 13 items passed, 2263 s
    PASS  parasitics   3 of 3 items passed, 2272 s
    PASS  slack        36 of 36 items passed, 2284 s
    PASS  corners      11 of 11 items passed, 2285 s
    PASS  power        4 of 4 items passed, 4223 s
    PASS  macros       15 of 15 items passed, 4917 s
    PASS  gatesim      24 of 24 items passed, 4975 s
    PASS  ir           2 of 2 items passed, 5188 s
    PASS  drc          3 of 3 items passed, 5702 s
    PASS  mutants      2 of 2 items passed, 5837 s
    PASS  exceptions   3 of 3 items passed, 8146 s
    PASS  constrained  19 of 19 items passed, 8149 s
    PASS  clocks       16 of 16 items passed, 8149 s
    PASS  sdc          21 of 21 items passed, 8152 s
    PASS  routing      6 of 6 items passed, 8902 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        4 of 9 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
            error cells_removed: this run measured no figure cells_removed; ...
            error cells_resized: this run measured no figure cells_resized; ...
            error cells_moved: this run measured no figure cells_moved; ...
            error nets_rerouted: this run measured no figure nets_rerouted; ...
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL wseg_eco (not signed off): 27 passed; failed: frozen, goals;
      not applicable: lock, antenna, rebuilt, levels, faults

The line of the lock check is left out above: it was not applicable, since
the clean checkout has no locked originals beside it to compare with, as in
r21 and r23; ``signoff lock`` in the working copy passes.

The frozen check stopped as in r23: the ECO's final DEF is byte for byte its
start, release 1.0's final DEF, and the check stops on a final layout equal
to its start instead of measuring it. The five failed goals (cells added,
removed, resized and moved, nets rerouted, each at most 0) are the figures
that only the frozen check measures. The goals that pass are latency (13
cycles, at most 16), lane throughput (99.98%, at least 95) and die area
(71,604 um2).

Before this run the frozen check was run again alone with the same signoff
version (``--only frozen,goals``): the same stop. Release 1.0's final ODB was
also tried as the start, in a configuration kept out of the repository; the
check's own OpenROAD could not read it (database schema revision 0.139 is
newer than its 0.129). The start stays the DEF.

The record check compared the 21 main figures with r23's record in
``runs/signoff.csv``, and every one came out equal to it: setup slack
+42.9 ps at SS, hold slack +7.3 ps at FF, 999.8 descriptors per kcycle,
latency 13 cycles, 96,826 cells after synthesis, cell area 20,371 um2, power
140.29 mW, wire length 1.633 m. The ``rtl`` check passed with 15 of 86,082
compare points resting on 20,000 random cycles, as in r23; coverage 99.8% of
lines and branches; mutants 28 of 30 and 18 of 20 with the same four
survivors as r21 and r23.

Meaning for release 1.1
-----------------------

Release 1.1 (the sources of 7ba3cbf, built from e077fdf in this run) is not
signed off by the sign-off command: only SIGNOFF PASS is, and r24 ended in
SIGNOFF FAIL on the frozen check alone. Every other check passed under the
release bars. What the frozen check would judge, that the ECO changed no
cell, placement, wire or pin of release 1.0, stands on ``make eco-frozen``
(byte comparison of the ECO's DEF and netlist with release 1.0's, seen to
fail on a copy with one cell moved; passed in r23's checkout) and on the
proof that the ECO stage runs (passed here). The tool rows
``wseg_eco:frozen``, ``wseg_eco:goals:cells_*`` and
``wseg_eco:goals:nets_rerouted`` stay open in ``signoff/pending``.

Not run in this checkout: the ECO's own checks (``make eco-own-checks``),
which r23 ran on the same sources and layout.

Release 1.0's whole sign-off (``make signoff SIGNOFF_JOBS=8``) was started
in the same checkout after r24, on the same layout, and was stopped after
62 minutes of its sign-off command, before it ended, for want of time. By
then 16 checks had passed and none had failed; this is not a result, and
release 1.0's configuration was last signed off whole by r20 and under the
release bars by r21. Its configuration, RTL and scripts have not changed
since.

Correction
----------

The frozen check refuses a final layout that is the same file as its start
on purpose, since such a comparison proves nothing; it was not a fault of the
command, and the rows above were not true tool rows. Commit 30c66c9 takes
the frozen table and its goals out of the ECO's configuration, and its
release run r25 ended SIGNOFF PASS.
