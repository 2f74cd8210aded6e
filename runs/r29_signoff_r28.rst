r29: sign-off of r28, stopped
=============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran twice from a
clean checkout on r28's layout, and both runs were stopped before their end.
Neither is a verdict.

The first run, at a6f9d0b, failed the crossings check in shift mode::

    FAIL  crossings    7 of 8 items passed, 247 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry:
            core_rst_n_q (core_clk) to u_ring.u_core_reset_sync.stage1 (ring_clk)

With ``scan_en`` held at 1 in shift mode, the synchronizer's D path from
the registered core reset was switched off there, and the configuration
listed that reset crossing for the functional mode only. With ``scan_en``
free the path is live in both modes, so the entry now covers every mode
(d0f970b). ``signoff run signoff/wseg.toml --only crossings`` then passed,
8 of 8 items. Up to the stop, after 721 s, size, structure, bench, design,
placement, equiv, coverage, grid, lvs and rtl had passed.

The second run, at d0f970b, passed crossings (8 of 8) and every check that
had ended (size, structure, bench, placement, design, coverage, equiv)
when it was stopped, because r28 had moved the block's pins (see r28) and
the layout was to be made again with release 1.0's pins (r30).
