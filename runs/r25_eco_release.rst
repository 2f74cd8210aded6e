r25: release run of release 1.1.1
=================================

r25 is ``make eco-release SIGNOFF_JOBS=8`` from a clean checkout of commit
30c66c9. That commit takes the [frozen] table and the goals on changed cells
and rerouted nets out of the ECO's configuration, and their three rows out
of ``signoff/pending``. The ECO's layout is release 1.0's, file for file, so
the frozen check had nothing to measure on it, and it refused that on
purpose; ``make eco-frozen`` is the record that no cell or wire changed. The
sources and scripts are release 1.1's (7ba3cbf), and ``make eco-release``
now runs the ECO's own checks after the release bars.

The make target rebuilt release 1.0's layout from the committed files (the
same final DEF as r18 to r24, MD5 09ef17f8...), proved the patched RTL at
eight lanes equal to release 1.0's routed netlist, wrote the ECO database,
GDS and views, synthesized the patched RTL and ran ``signoff run
signoff/wseg_eco.toml -j 8 --release``, then the ECO's own checks. The make
target took 3 h 41 min (13,249 s) and ended with exit 0. The sign-off
command ran from 04:22 to 07:27 UTC (11,039 s to its last check); other runs
on the machine beside it (release 1.2's layout, drill and checks) slowed its
single-threaded timing audits, which ended about 36 minutes later than in
r24's run.

Verdict
-------

SIGNOFF PASS, exit 0: 28 checks pass and six are not applicable::

    signoff 1.6d: wseg_eco (block, asap7)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  structure    7 of 7 items passed, 174 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 208 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  placement    4 of 4 items passed, 377 s
    PASS  grid         7 of 7 items passed, 494 s
    PASS  crossings    6 of 6 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 587 s
    PASS  equiv        6 of 6 items passed, 623 s
    PASS  rtl          7 of 7 items passed, 2517 s
    PASS  lvs          7 of 7 items passed, 2523 s
    PASS  power        4 of 4 items passed, 2946 s
    PASS  electrical   13 of 13 items passed, 3161 s
    PASS  parasitics   3 of 3 items passed, 3172 s
    PASS  slack        36 of 36 items passed, 3186 s
    PASS  corners      11 of 11 items passed, 3188 s
    PASS  ir           2 of 2 items passed, 5929 s
    PASS  macros       15 of 15 items passed, 5994 s
    PASS  gatesim      24 of 24 items passed, 6039 s
    PASS  drc          3 of 3 items passed, 6749 s
    PASS  mutants      2 of 2 items passed, 6900 s
    PASS  exceptions   3 of 3 items passed, 10092 s
    PASS  clocks       16 of 16 items passed, 10095 s
    PASS  constrained  19 of 19 items passed, 10096 s
    PASS  sdc          21 of 21 items passed, 10099 s
    PASS  routing      6 of 6 items passed, 11039 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wseg_eco: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

The line of the lock check is left out above: it was not applicable, since
the clean checkout has no locked originals beside it to compare with, as in
r21, r23 and r24; ``signoff lock`` in the working copy passes. The frozen
check is not applicable because the configuration has no [frozen] table.
The goals that remain are latency (13 cycles, at most 16), lane throughput
(99.98%, at least 95) and die area (71,604 um2), and die area's two bounds.

Figures against r23
-------------------

The record check compared the 21 main figures with r23's record in
``runs/signoff.csv``: every one is equal, so ``runs/signoff.csv`` is not
changed.

============================ ============== ==============
Figure                       r23            r25
============================ ============== ==============
Setup slack, SS              +42.9 ps       +42.9 ps
Hold slack, FF               +7.3 ps        +7.3 ps
Descriptors per kcycle       999.8          999.8
Latency                      13 cycles      13 cycles
Cells after synthesis        96,826         96,826
Cell area                    20,371 um2     20,371 um2
Power at TT                  140.29 mW      140.29 mW
Static IR drop               1.31%          1.31%
Clock skew, sign-off         51.0 ps        51.0 ps
Wire length                  1.633 m        1.633 m
============================ ============== ==============

The ``rtl`` check passed with 15 of 86,082 compare points resting on 20,000
random cycles, as in r23 and r24; coverage 99.8% of lines and branches;
mutants 28 of 30 and 18 of 20 with the same four survivors. The bench's
twelve runs took 44 s with the other checks running beside them, over the
plan's 40 s, which the check notes and does not fail (33.7 s in r21).

Own checks
----------

``make eco-own-checks`` ran after the sign-off in the same checkout, and
every part passed:

- ``make eco-frozen``: the ECO's DEF (MD5 09ef17f8) and netlist (MD5
  0f74cdf5) equal release 1.0's byte for byte;
- every testbench run at each lane count from 3 to 10: 120 of 120 pass, and
  ``lane_refill`` on release 1.0's RTL at three lanes fails as it must;
- the layout checks on the ECO database: clock, SLVT share, outline, rules
  and timing models, each PASS with nothing listed;
- scan shift through all 17 chains, the four-state runs of the patched RTL
  and of the netlist, and the proof of the netlist against the patched RTL
  (EQUIVALENT, 120 s).
