# Wainwright-SEG

Wainwright-SEG (`wseg`) is the transmit segmenter of a 2x400G iWARP RDMA NIC.
It takes sends, RDMA writes and read responses, cuts every message into DDP
segments that each fill one TCP segment, and hands one 512-bit descriptor per
segment to one of two TCP transmit engines, with one 64-bit completion per
message. It is closed as one flat level on ASAP7 at 1.175 GHz, with 22 SRAM
macros and about 96,000 instances after synthesis at eight lanes.

<img src="runs/wseg_layout.png" alt="Layout of release 1.3: SRAM rows north and south with their pin channels, the dispatcher on the west, the walker lanes and arbiter on the east, port groups on their edges" width="480">

The picture is drawn from release 1.3's final DEF by
`flow/readme_picture.py` (`make build/pnr/wseg.readme.png`). Each unit's
standard cells are shown as a coloured density; cells without a unit in
their name take the unit of their net neighbours.

**Status: release 1.3 (sources of commit da29150) is signed off: its
release run r32 (`make release` from a clean checkout of 3fcfc0c) ended
SIGNOFF PASS with the release bars, 28 checks passing and every recorded
figure equal to r31's (`runs/r32_release.rst`). Its whole sign-off r31
(`make signoff` from a clean checkout of da29150) ended SIGNOFF PASS with
27 checks, and every own check passed (`runs/r31_signoff.rst`).**
Release 1.3 is a new layout built by `make layout` from the RTL (r30). Its
ring node sends its own response frame whole and never right after a
forwarded lone beat, its shift mode clocks every register and times
`scan_en`, and its RTL carries the refill fix of release 1.1, so it handles
every lane count from 3 to 10. Every pin stands where release 1.0 put it,
and the abstract is release 1.0's LEF byte for byte.

Release 1.1.1 is commit 30c66c9, signed off by its release run r25
(`runs/r25_eco_release.rst`): release 1.0's layout with the refill fix
proven to change no gate at eight lanes. Release 1.1 (commit e077fdf) is
the same block, not signed off by the command (r24). Release 1.0 is commit
4765c1e, signed off by its release run r21; its RTL handles only 4 and 8
lanes correctly. Release 1.2, spare cells and decap on release 1.1's
database, was built and drilled (r26, r27) but not signed off or released.
The ECO and spare scripts of releases 1.1 to 1.2 (`eco/`, `flow/spares.mk`,
`flow/spare_*.tcl`, `flow/decap.tcl`, `flow/metal_eco.tcl`,
`flow/functional_eco.tcl` and their configurations in `signoff/`) run at
commit c46e507, whose make file includes them. The layout of release 1.3
needs none of them, and they are outside the build and CI.

Closed: timing at both corners in both modes, with every register clocked
in each mode and `scan_en` timed in shift mode, clocks, the stores'
capacity (design review items R11 to R14), routing to GDS inside the outline
fixed at freeze with no router violation, the manufacturability rules, the
hand-off views that the Wainwright-SEG integration notes describe, the lane
counts from 3 to 10, and the ring's lone beats, commit point and response
frames (design review R15 to R17). Open: global routing's overflow against
its routing reserve, with no edge short of its tracks (the project's own
row in `signoff/pending`). The figures below come from release 1.3's
layout run r30, its whole sign-off r31 and its release run r32. The runs
are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.175 GHz (851 ps) | setup slack +38.1 ps by the sign-off; +32.4 ps by the flow's timer | sign-off `slack` (r31), r30 final report |
| Hold at FF | no violation | hold slack +6.8 ps by the sign-off in each mode; +7.1 ps by the flow's timer | sign-off `slack` (r31), r30 final report |
| Shift mode | every register clocked, `scan_en` timed at 10 ns | 27,408 of 27,408 register and SRAM clock pins clocked in each mode; 58,022 timed paths from `scan_en`, setup slack +5.28 ns at SS by the sign-off; 1,442 clocked with `scan_en` held at 1 (bad copy, fails) | `make mode-check`, `make mode-check-bad`, sign-off `slack`, `clocks` (r30, r31) |
| Latency, accepted request to first descriptor | at most 16 cycles | 13 cycles | bench `latency` (r31) |
| Lane throughput on the workload | at least 95% | 99.98% (999.8 descriptors per 1,000 cycles, 8 lanes) | bench `workload` (r31) |
| Stores' capacity | 256 work requests, 128 read responses | reached: a stalled port's messages fill each store, and only a full store holds the inputs low | bench `long_message`, `reset_core` (r31) |
| Ring frames | a forwarded frame first, the node's response whole | `ring_collide` passes at every lane count and fails on the ring node without its fix | `make lanes`, `make ring-unfixed` (r31) |
| Lane counts | `LANES` 3 to 10 | 128 of 128 testbench runs pass, `lane_refill`, `lone_beat`, `ring_commit` and `ring_collide` among them | `make lanes` (r31) |
| Instances | about 76,000 | 96,272 after synthesis (the dispatcher's lists add about 26,000); 95,819 logic cells; 118,112 placed cells routed, fillers and taps aside | synthesis report (r30), sign-off `size` (r31) |
| SLVT share | at most 25% | 6.8% after synthesis, 6.2% routed | r30, `make vt-check` |
| SRAM macros | 22 | 22 | r31 |
| Outline | fixed at freeze: die 304.128 x 235.440 um | the same; starting utilization 62.5%, 66.4% routed | r30, `make outline-check`, sign-off (r31) |
| Pins | the abstract's pins | release 1.0's: the LEF is release 1.0's byte for byte | r30 |
| Clock skew, SRAM clock pins included | at most 60 ps | 39.7 ps at SS, 30.8 ps at FF (core_clk); 42.0 ps by the sign-off | r30 `make clock-check`, sign-off `clocks` (r31) |
| Clock-pin slew | at most 60 ps | 35.1 ps at SS; 24.8 ps by the sign-off | r30 `make clock-check`, sign-off `clocks` (r31) |
| Global-route overflow | none before detailed routing | no gcell edge short of tracks; 54 tracks before the tree and 66 after it over the routing reserve (listed) | r30 |
| Router violations | none | 0 | r30, sign-off `routing` (r31) |
| Deck DRC, LVS | no class of error beyond a stock block's | drc: no marker of a rule that stock blocks keep, in the sampled windows; lvs: pass, SRAMs as black boxes | sign-off `drc`, `lvs` (r31) |
| Static IR drop | at most 3% per rail | 1.39% (VSS), 1.29% (VDD), static, SRAM power estimated | sign-off `ir` (r31) |
| Power at the workload | no limit given | 140.3 mW at TT, 105.8 mW of it in the SRAMs (estimated) | sign-off `power` (r31) |
| Clock trunks on M6 and M7, reserved M7 tracks, padding | report on database and GDS | rule report: 0 shapes on the 1,584 reserved tracks in the database, the GDS and the abstract; 99.2% of trunk wire on M6 and M7, the rest within 0.5 um of a pin; 23,204 instances with six or more signal pins, all padded | r30, `make rule-check` |
| Scan chains | 17, every flip-flop | 17 chains, 27,386 flip-flops, shift test passes on every chain | r31, `make scan-shift` |
| Equivalence of the routed netlist with the RTL | proved | EQUIVALENT with `scan_en` at 0 in 34 s (own check), with the RTL allowed to power up in whatever state serves; the sign-off's own comparison proves every register and output | r31, `make equivalence-layout`, sign-off `equiv` |
| Gate-level runs | the bench passes on both netlists | 24 of 24 items: every run passes on the synthesized and the routed netlist from four starts | sign-off `gatesim` (r31) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, rule report | all built; the timing models' slack at every port within 0.90 ps of flat timing at SS and 0.51 ps at FF | r30, `make views-check` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off `mutants` (r31) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | sign-off `coverage` (r31) |
| Bench time | twelve runs in at most 40 s | 14.5 s with the other checks running beside the bench | sign-off `bench` (r31) |
| Sign-off | SIGNOFF PASS at both corners | release 1.3: SIGNOFF PASS with the release bars, 28 checks, and the whole sign-off with 27; release 1.1.1 and 1.0: SIGNOFF PASS with the release bars, 28 checks | sign-off, r32, r31, r25 and r21 |

The global router keeps a quarter of each layer's tracks for detailed
routing, and leaves overflow against that reduced capacity at the mouths of
the macro pin channels and at the east edge's descriptor pins, with no edge
short of its real tracks. Detailed routing then ends with no violation. The
routing stage therefore stops only on an edge short of tracks, and lists the
rest. Widening two more macro channels left 41 tracks and cost 6 ps of setup
(r19t). The deck's DRC runs on a random fifth of the die's windows, so the
rest of the die was not checked by it.

The four mutants that survive are a WQE bank write after the entry's only
read, two clock-gate enables whose change is to power only, and the
crossbar's priority between QPs, which the specification leaves free.

The testbench rounds the clock period twice, so its core clock runs at
852 ps for the 851 ps period; the sign-off's bench check notes it and
accepts it within its 1%. It is left as it is, because the `ring_commit`
and `ring_collide` runs repeat accesses at the two clocks' alignment. The
sign-off runs the testbench's twelve runs of the plan at eight lanes only;
the other lane counts and the four newer runs are run by `make lanes`.

The block is closed as one flat level. There is no hierarchy of hardened
blocks, so flat timing across levels does not apply.

### RTL freeze

The RTL was frozen at commit 17749b5, on the RTL of commit 90308bc. The
outline that 56% starting utilization and 1.3:1 gave, measured by
`make outline-check` on the scan netlist and the macros, is fixed, and the
floorplan takes it as given:

| | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 304.128 | 235.440 | 71,603.9 |
| Core | 300.672 | 231.120 | 69,491.3 |

Later RTL changes need a reason from a report, a review or a failing test,
named in their commit message. The dispatcher's linked lists (commit
c9e0b72) name design review items R11 to R14 and D1 to D7.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `wseg` |
| `eco/` | release 1.1's patch, make rules and design file, and the metal-only drill's patches and design file, which run at commit c46e507 and are outside the build |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking testbench (`wseg_tb`) written from the interface specification |
| `model/` | Python reference model of the interface specification |
| `murphi/` | Murphi models of message ordering and the context pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, the layout's functional constraints with `scan_en` free, and the dispatcher synthesized alone |
| `flow/` | layout scripts (OpenROAD commands) and their make rules; the spare, decap and metal-only ECO stages of release 1.2 (`flow/spares.mk`) run at commit c46e507 and are outside the build |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, models, design review and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | case files written for this project |
| `tests/faults/` | a deliberate fault for `make ring-unfixed` |

Start with `doc/specification.rst` for the plan and `doc/interface.rst` for
what the ports and registers do.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's unit tests, synthesis and its equivalence with
the RTL, the four-state run of the RTL, the layout at full size from the
floorplan through detailed routing, the ECO stage, the GDS and the hand-off
views, the flow report check against `signoff/pending`, the floorplan and
scan check, the layout checks (clock tree, SLVT share, outline,
manufacturing rules, timing models against flat timing, registers clocked in
each mode), the scan shift through every chain, the four-state run and the
equivalence of the routed netlist, the early sign-off on the placed DEF,
and the four newer testbench runs at 3 and 8 lanes with the ring fault
(`make ring-check`). It took 15 minutes (918 s) from a fresh clone with an
empty HOME on 15 cores at commit 074b5d6; the commits after it change only
documents and records.
`make signoff` runs the whole sign-off and every own check of the layout
from a clean checkout; the whole sign-off is not part of CI. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | sign-off lock, design, bench, coverage and mutants, into `build/signoff-bench` |
| `make synth` | synthesis into `build/syn` |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make layout` | floorplan to routed database, ECO stage, GDS, pictures and hand-off views into `build/pnr` |
| `make build/pnr/wseg.readme.png` | the README picture from the final DEF |
| `make layout-checks` | clock tree, SLVT share, outline and manufacturing rules (with the rule report, `wseg_rules.rpt` among the views) on the layout, the timing models against flat timing (`make views-check`), and the registers clocked in each mode with the timed paths from `scan_en` (`make mode-check`) |
| `make layout-checks-bad` | each layout check on a bad copy of its input, where it must fail (`make mode-check-bad` for the mode check alone) |
| `make -f tools/synth.mk synth-dispatch` | the dispatcher alone at SS, into `build/syn-dispatch` |
| `make scan-shift` | shift a pattern through every scan chain of the routed netlist |
| `make xcheck`, `make xcheck-gates` | four-state run of the RTL and of the routed netlist through both resets |
| `make equivalence-layout` | equivalence of the routed netlist with the RTL, scan held off |
| `make signoff` | the whole sign-off (four cores) and every own check, into `build/signoff`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | the sign-off with the release bars, into `build/signoff-release`; it compares its figures with `runs/signoff.csv`, so that record must come from a whole sign-off of the same layout |
| `make early` | early sign-off on the placed DEF |
| `make lanes` | every testbench run, `lane_refill`, `lone_beat`, `ring_commit` and `ring_collide` included, at each lane count from 3 to 10, into `build/lanes` |
| `make ring-unfixed` | the `ring_collide` run on a ring node with `tests/faults/ring_split.patch`, where it must fail |
| `make ring-check` | the four newer runs at 3 and 8 lanes, and `make ring-unfixed` (in CI) |
| `make refcheck` | the testbench against the reference model on `tests/cases` |
| `make model` | Murphi models, outside CI (needs Debian's `rumur`) |

Every stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere, and every result is rebuilt from the
committed files.

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, `patch` and
the DejaVu fonts (for the README picture). The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in `tools/README.rst`. `scripts/install_deps.sh` installs the
Debian packages that the checks use and checks that the rest is present.
