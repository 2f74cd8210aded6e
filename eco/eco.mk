# Release 1.1 functional ECO on release 1.0's database
#
# Release 1.0's RTL, testbench and layout scripts stay as they are, so that
# make layout still rebuilds its database. The ECO's RTL and testbench changes
# are one patch, applied to a copy of the sources in build/eco/src.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/wseg_1_1.patch
ECO_DESIGN = eco/design.json
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_CONFIG = signoff/wseg_eco.toml
ECO_LANE_COUNTS ?= 3 4 5 6 7 8 9 10
ECO_NEW_TESTS = +test=lane_refill +test=lone_beat +test=ring_commit
ECO_JOBS ?= 4

ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_TB = $(ECO_SRC)/tb/wseg_tb_pkg.sv $(ECO_SRC)/tb/wseg_tb.sv
RELEASE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eco-sources eco-benches eco-lanes eco-check eco-unpatched eco-equivalence eco-frozen eco-synth \
  eco-layout eco-own-checks eco-signoff eco-release

# Copy the sources and apply the patch
# The copy is remade on every call, and the patch must apply without fuzz.
eco-sources:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@echo "eco: applying $(ECO_PATCH) to a copy of rtl/ and tb/ in $(ECO_SRC)"
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)

# $(call eco_lane_top,RTL_FILES,LANES,FOLDER) writes FOLDER/wseg.sv, the top
# with its LANES default set to LANES, and gives the file list with it. The
# testbench never passes a parameter to the block, so each lane count is a
# build of its own.
eco_lane_top = mkdir -p $(3) && sed "s/^  parameter int LANES = 8\$$/  parameter int LANES = $(2)/" \
  $(filter %/wseg.sv,$(1)) > $(3)/wseg.sv && grep -q "^  parameter int LANES = $(2)\$$" $(3)/wseg.sv \
  || { echo "eco: could not set LANES to $(2) in $(3)/wseg.sv"; exit 1; }
eco_lane_files = $(filter %/wseg_pkg.sv,$(1)) $(2)/wseg.sv $(filter-out %/wseg_pkg.sv %/wseg.sv,$(1))

# Build the patched testbench at each lane count
ECO_BENCH_DIR = $(ECO_DIR)/bench
eco-benches: eco-sources $(SIM_CELLS)
	@for lanes in $(ECO_LANE_COUNTS); do \
	  echo "eco: building the testbench at $$lanes lanes"; \
	  $(call eco_lane_top,$(ECO_RTL),$$lanes,$(ECO_BENCH_DIR)/lanes_$$lanes); \
	  $(call build_bench,$(ECO_BENCH_DIR)/lanes_$$lanes,$$lanes,$(ECO_SRC)/tb,$(call eco_lane_files,$(ECO_RTL),$(ECO_BENCH_DIR)/lanes_$$lanes) $(ECO_TB)) || exit 1; \
	done

# Every run at every lane count, the new runs included
eco-lanes: eco-benches
	$(PYTHON) scripts/bench_matrix.py --design $(ECO_DESIGN) --extra $(ECO_NEW_TESTS) \
	  --lanes $(ECO_LANE_COUNTS) --bench '$(ECO_BENCH_DIR)/lanes_{lanes}/obj/bench' \
	  --logs $(ECO_DIR)/lanes --report $(ECO_DIR)/lanes/report.txt --jobs $(ECO_JOBS)

# The new refill run on release 1.0's RTL at three lanes must fail
# Release 1.0's refill reads a lane bit out of range at three lanes. That bit
# is read as 0 here, as the sign-off's build reads it; read as 1, it moves the
# turn to the missing lane 3 and from there to lane 0, which hides the fault.
ECO_UNPATCHED_DIR = $(ECO_DIR)/unpatched
eco-unpatched: eco-sources $(SIM_CELLS)
	@echo "eco: building the patched testbench on release 1.0's RTL at 3 lanes"
	@$(call eco_lane_top,$(RELEASE_RTL),3,$(ECO_UNPATCHED_DIR))
	@$(call build_bench,$(ECO_UNPATCHED_DIR),3,$(ECO_SRC)/tb,$(call eco_lane_files,$(RELEASE_RTL),$(ECO_UNPATCHED_DIR)) $(ECO_TB),zero)
	$(PYTHON) scripts/bench_matrix.py --design $(ECO_DESIGN) --only +test=lane_refill --lanes 3 \
	  --bench '$(ECO_UNPATCHED_DIR)/obj/bench' --logs $(ECO_UNPATCHED_DIR)/runs \
	  --report $(ECO_UNPATCHED_DIR)/report.txt --expect-fail

# Patched RTL at eight lanes against release 1.0's routed netlist
ECO_START_NETLIST = $(PNR_DIR)/wseg.final.v
eco-equivalence: eco-sources
	@test -f $(ECO_START_NETLIST) || { echo "eco: no routed netlist $(ECO_START_NETLIST), run make layout"; exit 1; }
	$(MAKE) equivalence-layout DESIGN_JSON=$(ECO_DESIGN) LAYOUT_NETLIST=$(ECO_START_NETLIST) \
	  EQ_LAYOUT_DIR=$$(mkdir -p $(ECO_DIR)/eq && readlink -f $(ECO_DIR)/eq)

# The ECO's DEF and netlist against release 1.0's, byte for byte
# This is the record that the ECO changed no cell and no wire. The ECO's
# configuration has no frozen table: its layout is the same file as its
# start, which gives that check nothing to measure, so a byte comparison
# judges it. ECO_FROZEN_FAULT=1 compares a copy of the ECO's DEF in which
# one cell has another x coordinate, to see the check fail.
ECO_FROZEN_FAULT ?=
ECO_FROZEN_DIR = $(if $(ECO_FROZEN_FAULT),$(ECO_DIR)/frozen-fault,$(ECO_PNR_DIR))
eco-frozen:
ifneq ($(ECO_FROZEN_FAULT),)
	@rm -rf $(ECO_FROZEN_DIR) && mkdir -p $(ECO_FROZEN_DIR)
	@cp $(ECO_PNR_DIR)/wseg.final.v $(ECO_FROZEN_DIR)/
	sed -e '0,/+ PLACED ( [0-9]/s/+ PLACED ( \([0-9]*\)/+ PLACED ( \11/' $(ECO_PNR_DIR)/wseg.final.def \
	  > $(ECO_FROZEN_DIR)/wseg.final.def
endif
	@status=0; for file in wseg.final.def wseg.final.v; do \
	  if [ ! -f $(PNR_DIR)/$$file ] || [ ! -f $(ECO_FROZEN_DIR)/$$file ]; then \
	    echo "eco-frozen: FAIL $$file missing in $(PNR_DIR) or $(ECO_FROZEN_DIR)"; status=1; \
	  elif cmp -s $(PNR_DIR)/$$file $(ECO_FROZEN_DIR)/$$file; then \
	    echo "eco-frozen: $(ECO_FROZEN_DIR)/$$file equals $(PNR_DIR)/$$file, MD5 $$(md5sum < $(PNR_DIR)/$$file | cut -c1-8)"; \
	  else \
	    echo "eco-frozen: FAIL $(ECO_FROZEN_DIR)/$$file differs from $(PNR_DIR)/$$file"; \
	    cmp $(PNR_DIR)/$$file $(ECO_FROZEN_DIR)/$$file | head -1; status=1; \
	  fi; \
	done; exit $$status

# Short checks for CI
eco-check:
	$(MAKE) eco-benches ECO_LANE_COUNTS="3 6"
	$(PYTHON) scripts/bench_matrix.py --design $(ECO_DESIGN) --only +test=lane_refill --lanes 3 6 \
	  --bench '$(ECO_BENCH_DIR)/lanes_{lanes}/obj/bench' --logs $(ECO_DIR)/check \
	  --report $(ECO_DIR)/check/report.txt --jobs 2
	$(MAKE) eco-unpatched
	$(MAKE) eco-equivalence

# Synthesis of the patched RTL, the sign-off's reference netlist
eco-synth: eco-sources
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN) SYN_DIR=$(ECO_DIR)/syn

# ECO stage: prove the patched RTL equal to the routed netlist, then write the
# ECO's database from release 1.0's, with no cell or wire changed
eco-layout: layout
	$(MAKE) eco-equivalence
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	@echo "eco: writing the ECO database, log in $(ECO_PNR_DIR)/logs/functional_eco.log"
	@ECO_START_DB=$(PNR_DIR)/wseg.final.odb PNR_DIR=$(ECO_PNR_DIR) PNR_SDC=constraints/wseg_layout.sdc \
	  $(call run_router,flow/functional_eco.tcl,$(ECO_PNR_DIR)/logs/functional_eco.log)
	@grep -E '^(start_database|instances|nets|routed_nets|parasitics|setup_wns_ps|hold_wns_ps)' \
	  $(ECO_PNR_DIR)/reports/functional_eco.rpt
	@# Take the earlier stages' files that the layout checks read
	cp $(PNR_DIR)/wseg.floorplan.def $(PNR_DIR)/wseg.place.def $(ECO_PNR_DIR)/
	cp $(PNR_DIR)/reports/floorplan.rpt $(PNR_DIR)/reports/scan_chains.txt $(ECO_PNR_DIR)/reports/
	@# The database is the ECO stage's, never the final stage's
	$(MAKE) -f flow/flow.mk PNR_DIR=$(ECO_PNR_DIR) -o $(ECO_PNR_DIR)/wseg.final.odb $(ECO_PNR_DIR)/wseg.final.gds views
	$(MAKE) $(ECO_PNR_DIR)/wseg.readme.png

# Picture for the README: macros, channels, pin edges and logic regions
$(ECO_PNR_DIR)/wseg.readme.png: $(ECO_PNR_DIR)/wseg.final.def flow/readme_picture.py
	$(PYTHON) flow/readme_picture.py --def $< --lef-dir $(FLOW_HOME)/platforms/asap7/lef --png $@

# Own checks of the ECO: the lane counts, the layout checks on the ECO
# database, and the four-state and equivalence runs with the patched RTL
eco-own-checks:
	@test -f $(ECO_PNR_DIR)/wseg.final.odb || { echo "eco: no ECO database, run make eco-layout"; exit 1; }
	@status=0; \
	$(MAKE) eco-frozen || status=1; \
	$(MAKE) eco-lanes || status=1; \
	$(MAKE) eco-unpatched || status=1; \
	$(MAKE) layout-checks PNR_DIR=$(ECO_PNR_DIR) CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR_DIR)/wseg.final.v SCAN_CHAINS=$(ECO_PNR_DIR)/reports/scan_chains.txt \
	  SIM_DIR=$(ECO_DIR)/sim || status=1; \
	$(MAKE) xcheck DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(ECO_DIR)/sim || status=1; \
	$(MAKE) xcheck-gates XCHECK_NETLIST=$(ECO_PNR_DIR)/wseg.final.v SIM_DIR=$(ECO_DIR)/sim || status=1; \
	$(MAKE) equivalence-layout DESIGN_JSON=$(ECO_DESIGN) LAYOUT_NETLIST=$(ECO_PNR_DIR)/wseg.final.v \
	  EQ_LAYOUT_DIR=$$(mkdir -p $(ECO_DIR)/eq-eco && readlink -f $(ECO_DIR)/eq-eco) || status=1; \
	exit $$status

# Whole sign-off of the ECO, then its own checks
eco-signoff: eco-layout eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff-eco || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# Release run of the ECO, then its own checks
eco-release: eco-layout eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff-eco-release || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status
