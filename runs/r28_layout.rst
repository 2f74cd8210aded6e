r28: release 1.3 layout
=======================

Release 1.3 is a new layout from the RTL, built by ``make layout``. It takes
two faults out of release 1.1.1, whose layout was release 1.0's. The
dispatcher's refill fix of release 1.1, until then a patch applied to a copy
of the RTL, is now in ``rtl/`` itself, and proven unchanged at eight lanes as
before.

Ring node
---------

The node loaded its response's command beat into the output register
whenever the input register held no beat to forward. The beat that the input
register took on the same edge left on the next one, ahead of the response's
data beat, so a forwarded frame landed between the response's two beats. A
read of ``ID`` (command 0x00280000) followed, one idle edge later, by another
node's response frame 0xCE5C89C7, 0x92258664 gave on ``ring_out``::

    ring_out by edge 4:80280000 5:ce5c89c7 6:92258664 7:57534547,
    expected 5:ce5c89c7 6:92258664 7:80280000 8:57534547

The command beat now starts only when the beat arriving on ``ring_in`` will
not be forwarded. The new testbench run ``ring_collide`` also sweeps lone
forwarded beats, and found that a response command beat could leave on the
edge right after a forwarded lone beat, with which the next node pairs it as
a frame (ID read beside a lone request with hops left)::

    ring_collide: ID read beside a lone request beat with hops left entering
    on edge 2: beat 801f0000 on edge 5, right behind the forwarded lone beat

The command beat now also waits when the beat forwarded on the last edge was
a lone one. ``ring_collide`` checks every ``ring_out`` beat and its edge for
ID, STATUS and context responses beside response frames, request frames with
hops and lone beats of both kinds, entering on every edge around the
response. It passes on the fixed node (488 beats, every one expected, 1.9 s)
and fails on the node with ``tests/faults/ring_split.patch`` (``make
ring-unfixed``, BENCH FAIL with the frame split above).

Shift mode
----------

The shift constraints held ``scan_en`` at 1 on its port. Every clock gate's
test enable is ``scan_en``, and under that constant the open timer disables
the gate's CLK to GCLK arcs, so the registers behind a gate had no clock in
shift mode, and ``scan_en`` was timed in no mode. ``scan_en`` is now free in
shift mode. ``make mode-check`` counts the clock pins that each mode clocks:

.. list-table::
   :header-rows: 1

   * - Shift constraints, final netlist of r28
     - Clocked register and SRAM clock pins
     - Timed paths from ``scan_en``
   * - ``scan_en`` held at 1 on its port (``make mode-check-bad``)
     - 1,442 of 27,408 (FAIL)
     - 0 (FAIL)
   * - ``scan_en`` free
     - 27,408 of 27,408
     - 58,022, worst setup slack 6,713.5 ps by ideal clocks

The functional mode clocks 27,408 of 27,408. With the routed parasitics in
the flow's timer, shift mode has a hold slack of +8.1 ps at FF (a scan link
into ``u_intake.rr_head_data[185]``), +28.5 ps from ``scan_en``, and a
setup slack of 5,847.9 ps from ``scan_en`` at SS. The layout's false path
on the setup of ``scan_en`` stays, with the reason that shift mode times it.

Layout
------

Synthesis gave 96,272 instances (6.8% SLVT), 27,386 flip-flops and 22 SRAMs.
The flow and its settings are release 1.0's. The clean checkout of the sign-off run r29 built the same
final DEF (MD5 bc163e9a...).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.0)
     - r28
   * - Setup WNS at SS, flow's timer, final
     - +34.5 ps
     - +36.8 ps
   * - Hold WNS at FF, flow's timer, final
     - +7.4 ps
     - +8.1 ps
   * - Global-route overflow against the reserve, before and after the tree
     - 55, 47 tracks
     - 54, 38 tracks
   * - Router violations
     - 0
     - 0
   * - Skew at SS and FF, ``core_clk`` (``make clock-check``)
     - 51.3, 31.9 ps
     - 45.6, 30.6 ps
   * - Clock-pin slew at SS
     - 35.7 ps
     - 34.7 ps
   * - SLVT share routed
     - 7.4%
     - 7.0%
   * - Timing models against flat timing, SS and FF
     - 0.67, 0.30 ps
     - 0.90, 0.37 ps

The rule check finds 0 shapes on the 1,584 reserved M7 tracks in the
database, the GDS and the abstract, 24,742.9 of 24,952.2 um of trunk wire on
M6 and M7 (99.2%) with no stray shape, and 23,206 padded instances. Every
layout check passed (``make layout-checks``), the routed netlist is
EQUIVALENT to the RTL with ``scan_en`` at 0 (44 s), and ``make lanes`` passed
128 of 128 runs at 3 to 10 lanes.

``runs/r28_final.png`` and ``runs/r28_congestion.png`` show r28's layout and
its global-route congestion after the clock tree: 29 gcells over the
capacity less the routing reserve, at the mouths of the macro channels and
at the east edge's descriptor pins, where release 1.0's were.

The abstract has release 1.0's size, pin edges and pin layers, but the pin
placer, which spreads each port group along its edge from the netlist, put
1,764 of the 1,972 signal pins elsewhere along their edge than in release
1.0, by up to 67.4 um (LEF compared with release 1.0's, rebuilt by ``make
layout`` at commit c46e507 with its final DEF MD5 09ef17f8). The next layout
(r30) therefore takes every pin from release 1.0's DEF.

The sign-off of this layout was started twice and stopped (r29).
