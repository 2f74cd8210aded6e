Runs
====

Each row is one run of the flow at full size, at the slow corner (SS, 0.63 V,
100 C) with OCV derates and the setup uncertainty. Slack is in ps, area is the
standard-cell area in um2 as the stage reports it. A record of each run that
decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - r01
     - first integration
     - synthesis (``LANES`` 3 to 10)
     - 4.1 (estimate)
     -
     - not timed
     -
     -
     - 34,399
   * - r02
     - first integration
     - global route
     - -104.9 (placed -29.3)
     - -525.7 (placed -128.5)
     - not timed
     - 399
     -
     - 37,363
   * - r03
     - 9e39655
     - global route
     - -9.9 (placed -12.7)
     - -26.6 (placed -187.4)
     - not timed
     - 440
     -
     - 40,369
   * - r04
     - 6dd5f58
     - global route
     - -99.0 (placed -80.3)
     - -19,826 (placed -14,840)
     - not timed
     - 1,065
     -
     - 40,481
   * - r05
     - 64c1763
     - global route
     - -43.7 (placed -2.3)
     - -410.7 (placed -2.3)
     - not timed
     - 336
     -
     - 39,871
   * - r06
     - 64c1763
     - global route
     - -22.1 (placed -14.9)
     - -367.0 (placed -75.4)
     - not timed
     - 157
     -
     - 39,879
   * - r07
     - 64c1763
     - clock tree (route stopped on overflow); detailed route in a trial
     - +11.3 after the tree; +1.0 routed, estimated
     - 0 routed, estimated
     - +5.3 after the tree; +1.7 routed (FF)
     - 2,480; 439 in the trial
     - 24 router, 272 final (trial)
     - not reported
   * - r08
     - 90308bc
     - clock tree, with the SRAMs on copied chains and then on the tree
     - +9.4, then +3.3 after the tree
     - 0 after the tree
     - +6.2, then +5.7 after the tree
     - 500, then 1,776 after the tree
     -
     - not reported
   * - r09
     - 90308bc
     - global route after the tree, density 0.40 to 0.60 and reserve trials
     - +17.5 after the tree at 0.45 (placed -24.2)
     - not reported
     - +5.0 after the tree at 0.45
     - 80 at 0.45; 5 to 17 in the reserve trials
     -
     - not reported
   * - r10
     - 90308bc
     - detailed route and GDS in trials past the gate
     - +39.0 routed, extracted
     - 0
     - +8.1 routed (FF), extracted
     - 80 (trial past the gate)
     - 0 router, 0 final
     - not reported
   * - r11
     - 90308bc
     - whole flow and whole sign-off (LVT base)
     - +33.0 routed, extracted; +39.4 by the sign-off
     - 0
     - +4.6 routed (FF); +1.6 by the sign-off
     - 46, none short of tracks
     - 0 router; 223 deck markers in sampled windows
     - 15,806 cells (sign-off)
   * - r12
     - 90308bc
     - whole flow; drc and electrical on their own
     - +19.3 routed, extracted
     - 0
     - +2.5 routed (FF)
     - 12, none short of tracks
     - 0 router; 342 deck markers in sampled windows
     - not reported
   * - r13
     - 90308bc
     - whole flow; drc, lvs and electrical on their own
     - +33.5 routed, extracted
     - 0
     - +5.5 routed (FF)
     - 23, none short of tracks
     - 0 router; 0 deck markers in sampled windows
     - not reported
   * - r14
     - 90308bc
     - r13's flow in ``build/pnr``, whole sign-off recorded
     - +33.5 routed, extracted; +40.7 by the sign-off
     - 0
     - +5.5 routed (FF); +4.6 by the sign-off
     - 23, none short of tracks
     - 0 router; 0 deck markers beyond a stock block's (sampled windows)
     - 16,005 cells (sign-off)
   * - r15
     - 90308bc
     - whole flow, grid fixed; drawn-layout sign-off checks on their own
     - +36.2 routed, extracted
     - 0
     - +6.6 routed (FF), extracted
     - 29, none short of tracks
     - 0 router; 0 deck markers beyond a stock block's (sampled windows)
     - 15,951 (99,037 cells, fillers and taps aside)
   * - r16
     - 90308bc
     - whole flow with the ECO stage and the hand-off views; whole sign-off
       (OPEN, only mutants)
     - +36.2 routed, extracted; +45.1 by the sign-off
     - 0
     - +6.6 routed (FF), extracted; +5.1 by the sign-off
     - 29, none short of tracks
     - 0 router; 0 deck markers beyond a stock block's (sampled windows)
     - 15,951 (99,037 cells, fillers and taps aside)
   * - r17a
     - c9e0b72
     - whole flow on the dispatcher's linked lists; channels as before
     - +20.4 routed, extracted
     - 0
     - +5.8 routed (FF), extracted
     - 87 before the tree, 83 after; none short of tracks
     - 0 router
     - not kept (its report was overwritten by r17)
   * - r17
     - c9e0b72
     - whole flow, two macro channels 2 um wider, hold repair in the ECO
       stage; whole sign-off from a clean checkout (FAIL: gate-level runs,
       power, IR)
     - +21.0 routed, extracted; +24.3 by the sign-off
     - 0
     - +6.7 routed (FF), extracted; +7.0 by the sign-off
     - 47 before the tree, 45 after; none short of tracks
     - 0 router
     - 20,782
   * - r18
     - 529a7b4
     - whole flow in CI from a fresh clone (refill index fixed); no whole
       sign-off yet
     - +34.5 routed, extracted
     - 0
     - +7.4 routed (FF), extracted
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668 (96,876 synthesized instances, 6,188 hold cells)

   * - r19
     - dc9da06
     - whole sign-off from a clean checkout on r18's layout (same final
       DEF), stopped after 117 minutes for r20; power, IR drop and 79 of 79
       ended gate-level runs passed
     - +34.5 routed, extracted
     - 0
     - +7.4 routed (FF), extracted
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668
   * - r19t
     - dc9da06
     - trial: second and fifth macro channels 2 um wider, through the ECO
       stage; not adopted
     - +28.4 routed, extracted
     -
     - +7.4 routed (FF), extracted
     - 41 after the tree
     - 0 router
     -
   * - r20
     - e995d5c
     - whole sign-off from a clean checkout (same final DEF as r18), with
       ``--record``: SIGNOFF PASS
     - +34.5 routed, extracted; +42.9 by the sign-off
     - 0
     - +7.4 routed (FF), extracted; +7.3 by the sign-off
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668 (20,371.1 by the sign-off)
   * - r21
     - 4765c1e
     - release run from a clean checkout (``make release``, same final
       DEF as r20): SIGNOFF PASS with the release bars, record equal to
       r20's; release 1.0
     - +34.5 routed, extracted; +42.9 by the sign-off
     - 0
     - +7.4 routed (FF), extracted; +7.3 by the sign-off
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668 (20,371.1 by the sign-off)
   * - r22
     - release 1.0's RTL with ``eco/wseg_1_1.patch`` (570cf5d to 7ba3cbf)
     - functional ECO in the working tree: the patched RTL at eight lanes
       proven equal to release 1.0's routed netlist; the ECO database byte
       for byte release 1.0's; 120 of 120 testbench runs pass at 3 to 10
       lanes
     - +34.5 (release 1.0's database)
     - 0
     - +7.4 (FF)
     - unchanged
     - unchanged
     - unchanged
   * - r23
     - 7ba3cbf (release 1.1)
     - whole sign-off of the ECO from a clean checkout (``make
       eco-signoff``): SIGNOFF OPEN, 26 checks pass, the frozen check and
       five goals open under tool rows; every own check passes
     - +34.5 routed, extracted; +42.9 by the sign-off
     - 0
     - +7.4 routed (FF), extracted; +7.3 by the sign-off
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668 (20,371.1 by the sign-off)
   * - r24
     - e077fdf (release 1.1's sources, as 7ba3cbf)
     - release run of the ECO from a clean checkout (``make eco-release``):
       SIGNOFF FAIL, 27 checks pass, the frozen check and five goals fail
       (the tool rows, which the release bars don't take); record equal to
       r23's
     - +34.5 routed, extracted; +42.9 by the sign-off
     - 0
     - +7.4 routed (FF), extracted; +7.3 by the sign-off
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668 (20,371.1 by the sign-off)
   * - r25
     - 30c66c9 (release 1.1.1, release 1.1's sources)
     - release run of the ECO from a clean checkout (``make eco-release``),
       its configuration without the frozen table: SIGNOFF PASS, 28 checks
       pass; record equal to r23's
     - +34.5 routed, extracted; +42.9 by the sign-off
     - 0
     - +7.4 routed (FF), extracted; +7.3 by the sign-off
     - 55 before the tree, 47 after; none short of tracks
     - 0 router
     - 20,668 (20,371.1 by the sign-off)
   * - r26
     - release 1.1's RTL, layout scripts of 1a9cc49 (release 1.2)
     - spare cells and decap on release 1.1's post-tree database (``make
       spare-layout`` in the working tree), to GDS and views; every own
       check passes; frozen check in a scratch configuration passes with
       no start cell moved, resized or removed; not signed off
     - +30.3 routed, extracted
     - 0
     - +6.7 routed (FF), extracted
     - 36; none short of tracks
     - 0 router
     - 20,878 (decap aside)
   * - r27
     - release 1.1's RTL with ``eco/drill_rtl.patch`` (drill, not released)
     - metal-only ECO drill on r26's layout (``make spare-drill``): a spare
       NAND, hold buffer and flip-flop on completion bit 50; proof
       EQUIVALENT, frozen check PASS with 0 cells added, removed, resized or
       moved
     - +30.3 routed, extracted
     - 0
     - +6.7 routed (FF), extracted
     - incremental, 8 nets
     - 0 router
     - as r26
   * - r28
     - 2fffcb5 (ring node mended, refill fix in the RTL), shift mode with
       ``scan_en`` free
     - layout to GDS and views (``make layout``); every layout check
       passes; the pin placer moved 1,764 pins along their edges
     - +36.8 routed, extracted
     - 0
     - +8.1 routed (FF), extracted
     - 54 before the tree, 38 after; none short of tracks
     - 0 router
     - 20,520
   * - r29
     - a6f9d0b, then d0f970b
     - whole sign-off of r28 from a clean checkout, twice, both stopped:
       crossings failed in shift mode on the reset crossing listed for the
       functional mode only (mended in d0f970b), then stopped for r30
     - as r28
     - 0
     - as r28
     - as r28
     - 0 router
     - as r28
   * - r30
     - 2023943 (r28's RTL and constraints, release 1.0's pins)
     - layout to GDS and views (``make layout``), abstract byte for byte
       release 1.0's; every layout check passes; release 1.3
     - +32.4 routed, extracted
     - 0
     - +7.1 routed (FF), extracted
     - 54 before the tree, 66 after; none short of tracks
     - 0 router
     - 20,534
   * - r31
     - da29150 (release 1.3)
     - whole sign-off from a clean checkout (``make signoff``, same final
       DEF as r30): SIGNOFF PASS, 27 checks, both modes; every own check
       passes; figures recorded
     - +32.4 routed, extracted; +38.1 by the sign-off
     - 0
     - +7.1 routed (FF), extracted; +6.8 by the sign-off
     - 54 before the tree, 66 after; none short of tracks
     - 0 router
     - 20,534 (20,236.8 by the sign-off)
   * - r32
     - 3fcfc0c (release 1.3, sources of da29150)
     - release run from a clean checkout (``make release``, same final DEF
       as r30 and r31): SIGNOFF PASS with the release bars, 28 checks;
       record equal to r31's
     - +32.4 routed, extracted; +38.1 by the sign-off
     - 0
     - +7.1 routed (FF), extracted; +6.8 by the sign-off
     - 54 before the tree, 66 after; none short of tracks
     - 0 router
     - 20,534 (20,236.8 by the sign-off)
