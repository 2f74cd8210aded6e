# Wainwright-SEG

Wainwright-SEG (`wseg`) is the transmit segmenter of a 2x400G iWARP RDMA NIC.
It takes sends, RDMA writes and read responses, cuts every message into DDP
segments that each fill one TCP segment, and hands one 512-bit descriptor per
segment to one of two TCP transmit engines, with one 64-bit completion per
message. It is closed as one flat level on ASAP7 at 1.175 GHz, with 22 SRAM
macros and about 73,000 instances at eight lanes. There is no hierarchy of
hardened blocks, so flat timing across levels does not apply.

<img src="runs/wseg_place.png" alt="Placed layout (r06)" width="480">

**Status: not signed off.** The design is placed on its floorplan and
globally routed. The clock-tree stage has run once (r07), but detailed
routing, GDS and the whole sign-off have not run on the committed flow yet.
The figures below come from run r06 (RTL of commit 64c1763, flow of commit
e09e0bc, run as CI runs it) and from the sign-off command's bench checks in
the same CI run. Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.175 GHz (851 ps) | WNS -14.9 ps after placement, -22.1 ps after global route, no repair yet | r06 |
| Latency, accepted request to first descriptor | at most 16 cycles | 13 cycles | bench `latency` |
| Lane throughput on the workload | at least 95% | 99.96% (999.6 descriptors per 1,000 cycles, 8 lanes) | bench `workload` |
| Instances | about 76,000 | 73,394 at `LANES` = 8 | r06 synthesis |
| SLVT share | at most 25% | 6.7% after synthesis, 10.9% after the clock-tree repair | r06, r07 |
| SRAM macros | 22 | 22 | r06 |
| Starting utilization | 56% | 55.9% | r06 floorplan |
| Outline | about 1.3:1 | core 300.672 x 231.120 um (1.30:1) | r06 floorplan |
| Global-route overflow | none before detailed routing | 157 tracks | r06 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 25 of 30, 16 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | pass | sign-off `coverage` |
| Static IR drop | at most 3% per rail | not measured yet | |
| Clock skew | at most 60 ps | 58.8 ps at SS, 39.5 ps at FF, by the stage's own report | r07 |
| Hold at FF | no violation | +5.3 ps after the clock-tree repair, before routing | r07 |
| Sign-off | SIGNOFF PASS at both corners | lock, design, bench, coverage and early checks pass | |

Every miss above is listed in `signoff/pending` with its figure.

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
| `doc/` | specification, interface, microarchitecture, models and design review |
| `runs/` | run table and records |
| `tests/cases/` | case files written for this project |

Start with `doc/specification.rst` for the plan and `doc/interface.rst` for
what the ports and registers do.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's unit tests, synthesis and its equivalence with
the RTL, floorplan, placement and global route at full size, the flow report
check against `signoff/pending`, the floorplan check and the early sign-off
on the placed DEF. It takes about 20 minutes on 15 cores. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | sign-off lock, design, bench, coverage and mutants, into `build/signoff-bench` |
| `make synth` | synthesis into `build/syn` |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make layout` | floorplan, placement, global route and picture into `build/pnr` |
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
