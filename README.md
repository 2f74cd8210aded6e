# Wainwright-SEG

Wainwright-SEG (`wseg`) is the transmit segmenter of a 2x400G iWARP RDMA NIC.
It takes sends, RDMA writes and read responses, cuts every message into DDP
segments that each fill one TCP segment, and hands one 512-bit descriptor per
segment to one of two TCP transmit engines, with one 64-bit completion per
message. It is closed as one flat level on ASAP7 at 1.175 GHz, with 22 SRAM
macros and about 71,000 instances after synthesis at eight lanes.

<img src="runs/wseg_place.png" alt="Placed layout (r16): macro rows north and south, logic band and lanes" width="480">

**Status: not signed off.** The design is routed to GDS at full size with no
router violation, and `make layout` also builds the hand-off views (GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF and SDC), which the
Wainwright-SEG integration notes describe. The last whole sign-off, on r16, ends
SIGNOFF OPEN: every check passes but the mutant score, which is one mutant
short and listed in `signoff/pending`. The RTL is frozen (see below). The
figures come from run r16 (RTL of commit 90308bc, layout of the flow of
commit 741da2b, which later commits rebuild unchanged) and its whole
sign-off. Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.175 GHz (851 ps) | setup slack +45.1 ps by the sign-off; +36.2 ps by the flow's timer | sign-off `slack`, r16 final report |
| Hold at FF | no violation | hold slack +5.1 ps by the sign-off; +6.6 ps by the flow's timer | sign-off `slack`, r16 final report |
| Latency, accepted request to first descriptor | at most 16 cycles | 13 cycles | bench `latency` |
| Lane throughput on the workload | at least 95% | 99.96% (999.6 descriptors per 1,000 cycles, 8 lanes) | bench `workload` |
| Instances | about 76,000 | 71,046 after synthesis; 99,037 routed, fillers and taps aside | synthesis report, r16 `make vt-check` |
| SLVT share | at most 25% | 6.4% after synthesis, 8.9% routed | r16 |
| SRAM macros | 22 | 22 | r16 |
| Starting utilization | 56% | 55.79% | r16, `make outline-check` |
| Outline | about 1.3:1 | core 300.672 x 231.120 um (1.30:1) | r16, `make outline-check` |
| Clock skew, SRAM clock pins included | at most 60 ps | 46.8 ps at SS, 28.0 ps at FF (core_clk); 46.3 ps by the sign-off | r16 `make clock-check`, sign-off `clocks` |
| Clock-pin slew | at most 60 ps | 34.0 ps at SS; 27.1 ps by the sign-off | r16, `make clock-check`, sign-off `clocks` |
| Global-route overflow | none before detailed routing | no gcell edge short of tracks; 29 tracks over the routing reserve (listed) | r16 |
| Router violations | none | 0 | r16 |
| Deck DRC, LVS | no class of error beyond a stock block's | drc: no marker of a rule that stock blocks keep, in the sampled windows; lvs: pass, SRAMs as black boxes | sign-off `drc`, `lvs` (r16) |
| Static IR drop | at most 3% per rail | 1.29% (9.0 mV), static, SRAM power estimated | sign-off `ir` (r16) |
| Power at the workload | no limit given | 135.2 mW, SRAM power estimated | sign-off `power` (r16) |
| Clock trunks on M6 and M7, reserved M7 tracks, padding | report on database and GDS | no shape on a reserved track in the database, the GDS or the abstract; every trunk wire on M6 or M7 after the ECO stage; no padding fault | r16, `make rule-check` |
| Scan chains | 17, every flip-flop | 17 chains, 20,977 flip-flops, shift test passes on every chain | r16, `make scan-shift` |
| Equivalence of the routed netlist with the RTL | proved | EQUIVALENT with `scan_en` at 0, in 41 s | r16, `make equivalence-layout` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built by `make layout`; the timing models' slack at every port within 3.6 ps of flat timing at SS and 0.7 ps at FF | r16, `make views-check` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 25 of 30 (listed), 16 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.5% of branches | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at both corners | SIGNOFF OPEN: 28 checks pass, mutants open and listed | sign-off, r16 |

Every miss above is listed in `signoff/pending` with its figure. The global
router keeps a quarter of each layer's tracks for detailed routing, and
leaves 3 to 46 tracks of overflow against that reduced capacity at every
setting tried (r09 to r15), with no edge short of its real tracks; detailed
routing then ends with no violation. The routing stage therefore stops only
on an edge short of tracks, and lists the rest. The deck's DRC runs on a
random fifth of the die's windows (149 of 744), so the rest of the die was
not checked by it.

The block is closed as one flat level. There is no hierarchy of hardened
blocks, so flat timing across levels does not apply.

### RTL freeze

The RTL is frozen from commit 17749b5, on the RTL of commit 90308bc. The
outline that 56% starting utilization and 1.3:1 give, measured by
`make outline-check` on the scan netlist and the macros, is fixed from now
on:

| | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 304.128 | 235.440 | 71,603.9 |
| Core | 300.672 | 231.120 | 69,491.3 |

Later RTL changes need a reason from a report, a review or a failing test,
named in their commit message.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `wseg` |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking testbench (`wseg_tb`) written from the interface specification |
| `model/` | Python reference model of the interface specification |
| `murphi/` | Murphi models of message ordering and the context pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts (OpenROAD commands) and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, models, design review and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | case files written for this project |

Start with `doc/specification.rst` for the plan and `doc/interface.rst` for
what the ports and registers do.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's unit tests, synthesis and its equivalence with
the RTL, the four-state run of the RTL, the layout at full size from the
floorplan through detailed routing, the ECO stage, the GDS and the hand-off
views, the flow report check against
`signoff/pending`, the floorplan and scan check, the layout checks (clock
tree, SLVT share, outline, manufacturing rules, timing models against flat
timing), the scan shift through every
chain, the four-state run and the equivalence of the routed netlist, and the
early sign-off on the placed DEF. It took 20 minutes (1,173 s) from a fresh clone with an empty HOME on 15 cores, at commit 76b5db5.
`make signoff` runs the whole sign-off and every own check of the layout
from a clean checkout; the whole sign-off is not part of CI. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | sign-off lock, design, bench, coverage and mutants, into `build/signoff-bench` |
| `make synth` | synthesis into `build/syn` |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make layout` | floorplan to routed database, ECO stage, GDS, pictures and hand-off views into `build/pnr` |
| `make layout-checks` | clock tree, SLVT share, outline and manufacturing rules on the layout, and the timing models against flat timing (`make views-check`) |
| `make scan-shift` | shift a pattern through every scan chain of the routed netlist |
| `make xcheck`, `make xcheck-gates` | four-state run of the RTL and of the routed netlist through both resets |
| `make equivalence-layout` | equivalence of the routed netlist with the RTL, scan held off |
| `make signoff` | the whole sign-off and every own check, into `build/signoff` |
| `make early` | early sign-off on the placed DEF |
| `make refcheck` | the testbench against the reference model on `tests/cases` |
| `make model` | Murphi models, outside CI (needs Debian's `rumur`) |

Every stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere, and every result is rebuilt from the
committed files.

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and Verilator, Yosys, OpenROAD, KLayout and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in `tools/README.rst`. `scripts/install_deps.sh` installs the
Debian packages that the checks use and checks that the rest is present.
