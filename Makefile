# Wainwright-SEG build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/wseg.toml
# The whole sign-off of some 120,000 cells fits the machine's memory on four cores.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# the record check compares later runs with.
SIGNOFF_FLAGS ?=
PLACED_DEF = build/pnr/wseg.place.def

include tools/synth.mk
include model/refcheck.mk
include murphi/model.mk
include tools/sim.mk
include flow/checks.mk
include eco/eco.mk
include flow/spares.mk

.PHONY: help ci bench unit-tests layout flow-check place-check early own-checks signoff release

help:
	@echo "make ci          what CI runs: bench and mutants, model tests, layout, flow, floorplan and early checks"
	@echo "make bench       sign-off lock, design, bench, coverage and mutants"
	@echo "make synth       synthesis into build/syn"
	@echo "make equivalence equivalence of the synthesized netlist with the RTL"
	@echo "make layout      floorplan to routed database, GDS and hand-off views, with pictures, into build/pnr"
	@echo "make early       early sign-off on the placed DEF"
	@echo "make layout-checks clock skew and slew, SLVT share, outline and manufacturing rules on the layout"
	@echo "make equivalence-layout equivalence of the layout's netlist with the RTL"
	@echo "make signoff     the whole sign-off and every own check on the layout, from a clean checkout"
	@echo "make release     the sign-off with the release bars, once runs/signoff.csv holds the same layout's record"
	@echo "make refcheck    testbench against the reference model on tests/cases"
	@echo "make model       Murphi models of ordering and the context pipeline (outside CI)"
	@echo "make scan-shift  shift a pattern through every scan chain of the layout's netlist"
	@echo "make xcheck      four-state simulation of the RTL through both resets"
	@echo "make xcheck-gates the same on the layout's netlist"
	@echo "make eco-check   release 1.1 ECO: the patch applies, the refill run at 3 and 6 lanes, the proof at 8"
	@echo "make eco-lanes   release 1.1 ECO: every testbench run at every lane count from 3 to 10"
	@echo "make eco-layout  release 1.1 ECO: the proof, then the ECO database, GDS and views in build/eco/pnr"
	@echo "make eco-signoff release 1.1 ECO: its whole sign-off and own checks, from a clean checkout"
	@echo "make eco-release release 1.1 ECO: its sign-off with the release bars and its own checks"
	@echo "make spare-layout release 1.2: spare cells and decap on release 1.1's post-tree database, in build/spares/pnr"
	@echo "make spare-own-checks release 1.2: decap characterization and every own check of its layout"
	@echo "make spare-signoff release 1.2: its whole sign-off and own checks, from a clean checkout"
	@echo "make spare-release release 1.2: its sign-off with the release bars and its own checks"

# Testbench, coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Reference model unit tests
unit-tests: refmodel-test

# Layout at full size, through detailed routing to the GDS and the hand-off views
layout: synth
	$(MAKE) -f flow/flow.mk groute final picture views

# Flow reports against the pending list
flow-check: layout
	$(PYTHON) scripts/check_flow.py --reports build/pnr/reports --pending signoff/pending

# Floorplan targets on the placed design
place-check: layout
	$(MAKE) -f flow/flow.mk check

# Constraints and taps on the placed design
early: layout
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# Own checks of the layout
own-checks: layout
	$(MAKE) layout-checks
	$(MAKE) scan-shift
	$(MAKE) xcheck
	$(MAKE) xcheck-gates
	$(MAKE) equivalence-layout

# Whole sign-off, then the own checks
# Both run, and the target fails if either does.
signoff: layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Release run
# It compares its figures with runs/signoff.csv, so the record of a whole
# sign-off of the same layout must be committed first.
release: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff-release

ci:
	@echo "ci: bench, coverage and mutants"
	$(MAKE) bench
	@echo "ci: reference model unit tests"
	$(MAKE) unit-tests
	@echo "ci: synthesis and equivalence"
	$(MAKE) equivalence
	@echo "ci: four-state simulation of the RTL"
	$(MAKE) xcheck
	@echo "ci: layout at full size"
	$(MAKE) layout
	$(MAKE) flow-check
	$(MAKE) place-check
	@echo "ci: own checks of the layout"
	$(MAKE) layout-checks
	$(MAKE) scan-shift
	$(MAKE) xcheck-gates
	$(MAKE) equivalence-layout
	@echo "ci: early sign-off on the placed design"
	$(MAKE) early
	@echo "ci: release 1.1 ECO, short checks"
	$(MAKE) eco-check
	@echo "ci: done"
