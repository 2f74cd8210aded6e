r23: whole sign-off of release 1.1
==================================

r23 is ``make eco-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 7ba3cbf. It built release 1.0's layout from the
committed files (the same final DEF as r18 to r21, MD5 09ef17f8...), ran the
ECO stage on it (the proof, then the ECO database, GDS and views), synthesized
the patched RTL as the sign-off's reference netlist, ran ``signoff run
signoff/wseg_eco.toml -j 8 --record`` and then every own check of the ECO.
The make target took 145 minutes, the sign-off command 122 of them.

Verdict
-------

SIGNOFF OPEN: 26 checks pass, and only the frozen check and five of the
goals are open, each under a tool row of ``signoff/pending``::

    signoff 1.6d: wseg_eco (block, asap7)
    OPEN  frozen       0 of 1 items passed, 52 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  design       14 of 14 items passed, 198 s
    PASS  crossings    6 of 6 items passed, 291 s
    PASS  grid         7 of 7 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  placement    4 of 4 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  lvs          7 of 7 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 1143 s
    PASS  electrical   13 of 13 items passed, 1865 s
    PASS  parasitics   3 of 3 items passed, 1870 s
    PASS  slack        36 of 36 items passed, 1881 s
    PASS  corners      11 of 11 items passed, 1882 s
    PASS  power        4 of 4 items passed, 2506 s
    PASS  macros       15 of 15 items passed, 3195 s
    PASS  gatesim      24 of 24 items passed, 3554 s
    PASS  ir           2 of 2 items passed, 3646 s
    PASS  mutants      2 of 2 items passed, 3850 s
    PASS  drc          3 of 3 items passed, 4072 s
    PASS  exceptions   3 of 3 items passed, 6651 s
    PASS  clocks       16 of 16 items passed, 6652 s
    PASS  constrained  19 of 19 items passed, 6654 s
    PASS  sdc          21 of 21 items passed, 6656 s
    PASS  routing      6 of 6 items passed, 7341 s
    OPEN  goals        4 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wseg_eco (not signed off): 26 passed; open: frozen, goals;
      not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the checkout's folder, as in r21.
The goals that pass are latency, lane throughput, die area and the cell
limit. The five open ones (cells added, removed, resized and moved, nets
rerouted, each at most 0) need figures that only the frozen check measures.
The frozen check stops because the ECO's final layout is byte for byte its
start, release 1.0's final DEF (see r22). ``make eco-frozen``, which stands
in, passed in the same checkout.

The ``rtl`` check compared the routed netlist with the patched RTL and
passed, with 15 of 86,082 compare points of the dispatcher's port heads
resting on 20,000 random cycles (28 in r21 against release 1.0's RTL). The
``equiv`` check compared it with the synthesis of the patched RTL (96,826
cells by the ``size`` check) and passed. The mutants drawn from the patched
RTL are caught as in r21 (28 of 30 and 18 of 20), with the same four
survivors. The bench's clock item notes that the runs applied 0.852 ns for
the 0.851 ns period, the testbench's rounding named in r22.

Figures
-------

The figures equal r21's, since the layout is the same:

========================= =========== ===========
Figure                    r21         r23
========================= =========== ===========
Setup slack, SS           +42.9 ps    +42.9 ps
Hold slack, FF            +7.3 ps     +7.3 ps
Clock skew                51.0 ps     51.0 ps
Clock slew                25.6 ps     25.6 ps
Port skew                 20.9 ps     20.9 ps
IR drop                   1.31%       1.31%
Power at TT (estimated)   140.3 mW    140.3 mW
Coverage, lines/branches  99.8/99.8%  99.8/99.8%
Mutants, all/control      28/30 18/20 28/30 18/20
Bench runs                33.7 s      30.7 s
========================= =========== ===========

Own checks
----------

``make eco-own-checks`` ran in the same checkout after the sign-off, and
every part passed:

- ``make eco-frozen``: the ECO's DEF (MD5 09ef17f8...) and netlist (MD5
  0f74cdf5...) equal release 1.0's.
- ``make eco-lanes``: 120 of 120 runs at 3 to 10 lanes, 272 s of runs, with
  the rates of r22.
- ``make eco-unpatched``: ``lane_refill`` fails on release 1.0's RTL at 3
  lanes, as it must.
- Layout checks on the ECO database: clock, SLVT share, outline, rules
  (database, GDS and abstract) and the timing models against flat timing
  (0.67 ps at SS, 0.30 ps at FF), all PASS with nothing listed.
- Scan shift through all 17 chains of the ECO's netlist, and the four-state
  runs of the patched RTL and of the ECO's netlist (6 control outputs known
  from reset on).
- The ECO's netlist EQUIVALENT to the patched RTL with ``scan_en`` at 0 (62 s).

The README picture that the ECO stage drew in this checkout is the committed
``runs/wseg_layout.png``, byte for byte.

Not run
-------

The release run of release 1.1 (``make eco-release``) was not made. With the
frozen check's tool rows open it cannot end in SIGNOFF PASS under the
release bars.

Correction
----------

The frozen check's stop on a layout equal to its start is deliberate, not a
fault of the command. The ECO's configuration no longer has a frozen table
(commit 30c66c9, release run r25).
