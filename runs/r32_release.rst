r32: release run of release 1.3
===============================

r32 is ``make release SIGNOFF_JOBS=8`` from a clean checkout of 3fcfc0c,
whose sources are da29150's (the commits after it change documents and
records, and add r31's record to ``runs/signoff.csv``). It built the layout
from the committed files, the same final DEF as r30 and r31 (MD5
c8f5bc86...), and ran ``signoff run signoff/wseg.toml -j 8 --release`` on
it. make release took 4,290 s.

Verdict
-------

SIGNOFF PASS, with the release bars, 28 checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 81 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  crossings    8 of 8 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  placement    4 of 4 items passed, 446 s
    PASS  grid         7 of 7 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 815 s
    PASS  parasitics   3 of 3 items passed, 1174 s
    PASS  electrical   13 of 13 items passed, 1174 s
    PASS  slack        36 of 36 items passed, 1178 s
    PASS  corners      11 of 11 items passed, 1178 s
    PASS  power        4 of 4 items passed, 1324 s
    PASS  macros       15 of 15 items passed, 1632 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 2226 s
    PASS  mutants      2 of 2 items passed, 2381 s
    PASS  routing      6 of 6 items passed, 3970 s
    PASS  exceptions   3 of 3 items passed, 3973 s
    PASS  clocks       16 of 16 items passed, 3974 s
    PASS  constrained  19 of 19 items passed, 3974 s
    PASS  sdc          21 of 21 items passed, 3975 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The line of the lock check is left out above: it was not applicable, since
the clean checkout has no locked originals beside it, and ``signoff lock``
in the working copy passes. The record check compared the 19 figures of
r31's record and found every one equal to it, among them setup slack
+38.1 ps, hold slack +6.8 ps, power 140.32 mW and 999.8 descriptors per
kcycle. Shift mode gave r31's slack again: setup +5.28 ns from ``scan_en`` at SS
and hold +6.8 ps at FF. The twelve bench runs took 14.2 s
(``rtl_simulation_s``) beside the other checks.

The own checks were not rerun after r32: they ran after r31 on the same
final DEF and passed.
