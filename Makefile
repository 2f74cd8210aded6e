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

.PHONY: help ci bench unit-tests benches lanes ring-unfixed ring-check layout flow-check place-check early own-checks \
  signoff release

help:
	@echo "make ci          what CI runs: bench and mutants, model tests, layout, flow, floorplan and early checks"
	@echo "make bench       sign-off lock, design, bench, coverage and mutants"
	@echo "make lanes       every testbench run at every lane count from 3 to 10"
	@echo "make ring-unfixed the ring collision run on a ring node without its fix, which must fail"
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

# Testbench, coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Testbench at each lane count
# The testbench never passes a parameter to the block, so each lane count is a
# build of the top with its LANES default changed.
LANE_COUNTS ?= 3 4 5 6 7 8 9 10
LANES_DIR = build/lanes
LANES_JOBS ?= 4
EXTRA_TESTS = +test=lane_refill +test=lone_beat +test=ring_commit +test=ring_collide
BENCH_TB = tb/wseg_tb_pkg.sv tb/wseg_tb.sv

# $(call lane_top,RTL_FILES,LANES,FOLDER) writes FOLDER/wseg.sv with LANES set
lane_top = mkdir -p $(3) && sed "s/^  parameter int LANES = 8\$$/  parameter int LANES = $(2)/" \
  $(filter %/wseg.sv,$(1)) > $(3)/wseg.sv && grep -q "^  parameter int LANES = $(2)\$$" $(3)/wseg.sv \
  || { echo "lanes: could not set LANES to $(2) in $(3)/wseg.sv"; exit 1; }
lane_files = $(filter %/wseg_pkg.sv,$(1)) $(2)/wseg.sv $(filter-out %/wseg_pkg.sv %/wseg.sv,$(1))

benches: $(SIM_CELLS)
	@for lanes in $(LANE_COUNTS); do \
	  echo "lanes: building the testbench at $$lanes lanes"; \
	  $(call lane_top,$(SIM_RTL),$$lanes,$(LANES_DIR)/lanes_$$lanes); \
	  $(call build_bench,$(LANES_DIR)/lanes_$$lanes,$$lanes,tb,$(call lane_files,$(SIM_RTL),$(LANES_DIR)/lanes_$$lanes) $(BENCH_TB)) || exit 1; \
	done

# Run every testbench run at every lane count
lanes: benches
	$(PYTHON) scripts/bench_matrix.py --design design.json --extra $(EXTRA_TESTS) \
	  --lanes $(LANE_COUNTS) --bench '$(LANES_DIR)/lanes_{lanes}/obj/bench' \
	  --logs $(LANES_DIR)/runs --report $(LANES_DIR)/report.txt --jobs $(LANES_JOBS)

# Run the ring collision run on a ring node without its fix, where it must fail
UNFIXED_DIR = build/ring-unfixed
ring-unfixed: $(SIM_CELLS)
	@rm -rf $(UNFIXED_DIR) && mkdir -p $(UNFIXED_DIR)/src
	@cp -r rtl $(UNFIXED_DIR)/src/
	patch -d $(UNFIXED_DIR)/src -p1 --fuzz=0 --no-backup-if-mismatch < tests/faults/ring_split.patch
	@echo "ring-unfixed: building the testbench at 8 lanes"
	@$(call build_bench,$(UNFIXED_DIR),8,tb,$(patsubst rtl/%,$(UNFIXED_DIR)/src/rtl/%,$(SIM_RTL)) $(BENCH_TB))
	$(PYTHON) scripts/bench_matrix.py --design design.json --only +test=ring_collide --lanes 8 \
	  --bench '$(UNFIXED_DIR)/obj/bench' --logs $(UNFIXED_DIR)/runs --report $(UNFIXED_DIR)/report.txt --expect-fail

# Short checks for CI: the newer runs at 3 and 8 lanes, and the fault
ring-check:
	$(MAKE) benches LANE_COUNTS="3 8"
	$(PYTHON) scripts/bench_matrix.py --design design.json --only $(EXTRA_TESTS) --lanes 3 8 \
	  --bench '$(LANES_DIR)/lanes_{lanes}/obj/bench' --logs $(LANES_DIR)/check \
	  --report $(LANES_DIR)/check/report.txt --jobs $(LANES_JOBS)
	$(MAKE) ring-unfixed

# Reference model unit tests
unit-tests: refmodel-test

# Layout at full size, through detailed routing to the GDS and the hand-off views
layout: synth
	$(MAKE) -f flow/flow.mk groute final picture views

# Picture for the README: macros, channels, pin edges and logic regions
build/pnr/wseg.readme.png: build/pnr/wseg.final.def flow/readme_picture.py
	$(PYTHON) flow/readme_picture.py --def $< --lef-dir $(FLOW_HOME)/platforms/asap7/lef --png $@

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
# Each one runs, and the target fails if any does.
own-checks: layout
	@status=0; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-gates || status=1; \
	$(MAKE) equivalence-layout || status=1; \
	$(MAKE) lanes || status=1; \
	$(MAKE) ring-unfixed || status=1; \
	exit $$status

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
	@echo "ci: newer testbench runs at 3 and 8 lanes, and the ring fault"
	$(MAKE) ring-check
	@echo "ci: done"
