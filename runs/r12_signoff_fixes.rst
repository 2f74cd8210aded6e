r12 to r15: fixes from the first whole sign-off
===============================================

The whole sign-off of r11 failed five checks besides the listed mutant miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding on r11
     - Cause
     - Fix
   * - structure
     - 62 constant outputs, 22 unread inputs
     - reserved bits of the descriptor, completion and read-response
       formats, and the top bits of length and opcode fields whose range
       never reaches them
     - listed under ``[[allow]]`` with the reason; the lists were taken from
       the RTL elaborated flat, which gives exactly those bits besides the
       scan ports
   * - crossings
     - 147 crossings with no scheme
     - the ring handshake and its data had no ``[[crossing]]`` entries
     - synchronisers, the reset and the qualified request and response words
       listed
   * - electrical
     - 389 ports met logic with no buffer
     - the flow did not buffer ports
     - placement buffers every port (r12); repair then hung a gate onto
       ``desc1_ready`` again, so the nets from ports to their buffers are
       kept from repair (r13)
   * - drc
     - 142 M4.S.2, 76 M4.W.5 and 5 V7.M7.EN.1 markers in the sampled
       windows
     - the GDS drew the SRAMs' LEF pins and supply stripes in metal, 24 nm
       apart; the M7 straps ended on their last V7 cut
     - the GDS keeps only the SRAMs' outline, as the sign-off takes black
       boxes from their LEF pins (r13); the M7 straps run to the die edge
       (r12)
   * - record
     - no row in ``runs/signoff.csv``
     - first whole run
     - the whole run of r14 was made with ``--record``

r12 also moved the SRAMs' pin edges midway between M5 tracks, on the guess
that vias dropped onto the pins made the narrow M4 shapes. The markers stayed
(200 M4.S.2 and 142 M4.W.5 in r12's windows) and sat on the pin squares
themselves, which led to the real cause above. The move was kept, since the
router now reaches every pin along M4.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Overflow over the reserve (tracks)
     - Sign-off checks run
   * - r12
     - +19.3
     - +2.5
     - 12
     - drc fails (M4 in the abstracts), electrical fails (``desc1_ready``)
   * - r13
     - +33.5
     - +5.5
     - 23
     - drc, lvs and electrical pass
   * - r14
     - +33.5
     - +5.5
     - 23
     - whole sign-off, see below
   * - r15
     - +36.2
     - +6.6
     - 29
     - drc, lvs, grid, ir, electrical, placement, macros and routing

r14 is r13's flow run again in ``build/pnr``; its reports equal r13's. Its
M7 straps ran to the die edge and so became supply pins on M7, which the
floorplan check refused. r15 ends them at the outermost M8 straps again and
keeps the last V7 cut off their ends by centring 19 of the 21 cuts of each
array. Since r15 changed only the grid, the whole sign-off was not repeated
on it; the checks of the drawn layout were. CI from a fresh clone rebuilt
r15 exactly (setup +36.2 ps, hold +6.6 ps).

The rule check on r14 and r15 found one trunk net,
``clknet_3_1__f__024410_``, running 0.56 um on M2 straight between the pins
of two abutting tree buffers, 0.06 um beyond the check's allowance for pin
access. It is listed in ``signoff/pending``; no ECO was written for it.
Setup and hold here are the flow's own, on parasitics it extracted itself.
The drc check runs the deck on 149 of the die's 744 windows, drawn at
random; the other windows were not checked.

The whole sign-off of r14, run with ``--record`` (101 minutes, most of it in
the two timing audits):

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN wseg (not signed off): 27 passed; open: mutants

Figures: setup slack +40.7 ps at SS, hold slack +4.6 ps at FF, clock skew
47.2 ps, clock slew 23.6 ps at TT, port skew 18.3 ps, power 135.2 mW
(105.6 mW of it the SRAMs' estimate), static IR drop 1.25% (8.8 mV), wire
length 1.467 m, no deck marker beyond a stock block's in the sampled
windows. The worst setup path runs from a lane's ``remain_q`` through the
full-adder chain of the prefix sums:

.. code-block:: text

    0.3338 ^ clockgate$_865/GCLK (ICGx5p33DC_ASAP7_75t_L)
    0.3915 v g_lane[2].u_lane.remain_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    0.4476 ^ _080417_/CON (FAx1_ASAP7_75t_SL)
    ...
    1.0679 ^ g_lane[2].u_lane.prefix_q[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The sign-off's figures are written to ``runs/signoff.csv``.
