# Release 1.2: spare cells and decap on release 1.1's post-tree database
#
# Release 1.1's database is release 1.0's, so make layout builds the start.
# The spare stage, the routing stage with decap and the ECO stage write their
# databases into build/spares/pnr, and release 1.0's final stage, GDS and
# views run there unchanged.

SPARE_DIR = build/spares
SPARE_PNR_DIR = $(SPARE_DIR)/pnr
SPARE_START_DB = build/pnr/wseg.cts.odb
SPARE_CONFIG = signoff/wseg_spares.toml
SPARE_LOG_DIR = $(SPARE_PNR_DIR)/logs
SPARE_SDC_FILES = constraints/wseg_layout.sdc constraints/wseg_common.tcl constraints/wseg_func_ports.tcl
SPARE_SETUP = flow/setup.tcl flow/rules.tcl flow/report.tcl tools/pnr.mk $(SPARE_SDC_FILES)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

SPARE_INPUTS_spares = $(SPARE_SETUP) flow/spares.tcl $(SPARE_START_DB)
SPARE_INPUTS_route = $(SPARE_SETUP) flow/spare_route.tcl flow/decap.tcl flow/decap_tiles.csv flow/decap_cells.csv \
  $(SPARE_PNR_DIR)/wseg.spares.odb
SPARE_INPUTS_eco = $(SPARE_SETUP) flow/spare_eco.tcl $(SPARE_PNR_DIR)/wseg.route.odb

# Run a stage of release 1.2 in its own folder
spare_router = PNR_DIR=$(SPARE_PNR_DIR) PNR_SDC=constraints/wseg_layout.sdc SPARE_START_DB=$(SPARE_START_DB) \
  $(call run_router,$(1),$(SPARE_LOG_DIR)/$(2).log)

.PHONY: spare-start spare-layout spare-decap-char spare-decap-char-bad spare-decap-plan spare-own-checks \
  spare-signoff spare-release
.PRECIOUS: $(SPARE_PNR_DIR)/%.inputs

# Stamp a stage's inputs by content
$(SPARE_PNR_DIR)/%.inputs: FORCE
	@mkdir -p $(SPARE_LOG_DIR) $(SPARE_PNR_DIR)/reports
	@{ echo "threads $(PNR_THREADS)"; sha256sum $(sort $(SPARE_INPUTS_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "spares $*: inputs changed"; fi

$(SPARE_PNR_DIR)/spares.inputs: $(SPARE_START_DB)
$(SPARE_PNR_DIR)/route.inputs: $(SPARE_PNR_DIR)/wseg.spares.odb
$(SPARE_PNR_DIR)/eco.inputs: $(SPARE_PNR_DIR)/wseg.route.odb

# Release 1.1's post-tree database
spare-start: synth
	$(MAKE) -f flow/flow.mk cts build/pnr/wseg.cts.def

$(SPARE_START_DB): spare-start

# Place the spare clusters and their ties
$(SPARE_PNR_DIR)/wseg.spares.odb: $(SPARE_PNR_DIR)/spares.inputs
	@echo "spares: log in $(SPARE_LOG_DIR)/spares.log"
	@$(call spare_router,flow/spares.tcl,spares)
	@grep -E '^(clusters|spare_cells|nearest_cluster_max_um|setup_wns_ps|hold_wns_ps)' $(SPARE_PNR_DIR)/reports/spares.rpt

# Repair, decap and routing
$(SPARE_PNR_DIR)/wseg.route.odb: $(SPARE_PNR_DIR)/route.inputs
	@echo "spares route: log in $(SPARE_LOG_DIR)/route.log"
	@$(call spare_router,flow/spare_route.tcl,route)
	@grep -E '^(overflow|edges_short|start_cells|decap_cells|drc_count|antenna_count|setup_wns_ps|hold_wns_ps|#)' \
	  $(SPARE_PNR_DIR)/reports/route.rpt

# Hold repair after routing
$(SPARE_PNR_DIR)/wseg.eco.odb: $(SPARE_PNR_DIR)/eco.inputs
	@echo "spares eco: log in $(SPARE_LOG_DIR)/eco.log"
	@$(call spare_router,flow/spare_eco.tcl,eco)
	@grep -E '^(stray_trunk_nets|hold_cells_added|rerouted_nets|drc_count|antenna_count|setup_wns_ps|hold_wns_ps)' \
	  $(SPARE_PNR_DIR)/reports/eco.rpt

# Fill, GDS, views and the README picture
spare-layout: spare-start $(SPARE_PNR_DIR)/wseg.eco.odb
	$(MAKE) -f flow/flow.mk PNR_DIR=$(SPARE_PNR_DIR) -o $(SPARE_PNR_DIR)/wseg.eco.odb final views
	$(KLAYOUT_PYTHON) flow/readme_picture.py --def $(SPARE_PNR_DIR)/wseg.final.def \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --png $(SPARE_PNR_DIR)/wseg.readme.png

# Characterize the decap cells in the circuit simulator
SPARE_CHAR_ARGS = --netlist-dir $(PDK_ROOT)/asap7/netlist --model-dir $(PDK_ROOT)/asap7/models/ngspice \
  --osdi $(PDK_ROOT)/asap7/models/osdi/bsimcmg.osdi --cell-models $(SIM_CELLS)
spare-decap-char: $(SIM_CELLS)
	$(PYTHON) scripts/decap_char.py $(SPARE_CHAR_ARGS) --out $(SPARE_DIR)/decap
	@diff -q <(sed 1d $(SPARE_DIR)/decap/decap.csv) <(sed 1d flow/decap_cells.csv) \
	  || { echo "spare-decap-char: the table differs from flow/decap_cells.csv"; exit 1; }

# The same decks without device models must fail
spare-decap-char-bad: $(SIM_CELLS)
	@if $(PYTHON) scripts/decap_char.py $(SPARE_CHAR_ARGS) --out $(SPARE_DIR)/decap-bad --fault missing-model; then \
	  echo "spare-decap-char-bad: FAIL, the decks without models passed"; exit 1; \
	else echo "spare-decap-char-bad: the decks without models failed, as they must"; fi

# Region targets from a sign-off's power table of release 1.1's layout
SPARE_POWER_TABLE ?= build/signoff-eco-release/power/instances.tsv
spare-decap-plan:
	$(PYTHON) scripts/decap_plan.py --power $(SPARE_POWER_TABLE) --def build/eco/pnr/wseg.final.def \
	  --out flow/decap_tiles.csv

# Own checks of release 1.2
# The outline check reads the floorplan and placement of the start, which
# release 1.2 keeps.
SPARE_CHECK_DIR = $(SPARE_DIR)/checks
spare-own-checks: eco-sources
	@test -f $(SPARE_PNR_DIR)/wseg.final.odb || { echo "spares: no final database, run make spare-layout"; exit 1; }
	cp build/pnr/wseg.floorplan.def build/pnr/wseg.place.def $(SPARE_PNR_DIR)/
	cp build/pnr/reports/floorplan.rpt build/pnr/reports/scan_chains.txt $(SPARE_PNR_DIR)/reports/
	@status=0; \
	$(MAKE) spare-decap-char || status=1; \
	$(MAKE) spare-decap-char-bad || status=1; \
	$(MAKE) layout-checks PNR_DIR=$(SPARE_PNR_DIR) CHECK_DIR=$(SPARE_CHECK_DIR) || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(SPARE_PNR_DIR)/wseg.final.v SCAN_CHAINS=$(SPARE_PNR_DIR)/reports/scan_chains.txt \
	  SIM_DIR=$(SPARE_DIR)/sim || status=1; \
	$(MAKE) xcheck-gates XCHECK_NETLIST=$(SPARE_PNR_DIR)/wseg.final.v SIM_DIR=$(SPARE_DIR)/sim || status=1; \
	$(MAKE) equivalence-layout DESIGN_JSON=$(ECO_DESIGN) LAYOUT_NETLIST=$(SPARE_PNR_DIR)/wseg.final.v \
	  EQ_LAYOUT_DIR=$$(mkdir -p $(SPARE_DIR)/eq && readlink -f $(SPARE_DIR)/eq) || status=1; \
	exit $$status

# Whole sign-off of release 1.2, then its own checks
spare-signoff: spare-layout eco-synth
	@status=0; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff-spares || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	exit $$status

# Release run of release 1.2, then its own checks
spare-release: spare-layout eco-synth
	@status=0; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff-spares-release || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	exit $$status

# Metal-only ECO drill
# The drill qualifies the metal-only ECO stage on a scratch copy of release
# 1.2 and is never released. Its RTL patch goes on release 1.1's sources, its
# netlist change joins spare cells, and it is proven, timed and frozen-checked
# on its own layout.
DRILL_DIR = $(SPARE_DIR)/drill
DRILL_PNR_DIR = $(DRILL_DIR)/pnr
DRILL_SRC = $(DRILL_DIR)/src
DRILL_DESIGN = eco/drill_design.json
DRILL_CONFIG = signoff/wseg_drill.toml
DRILL_CLOCK_PIN = spare_c76_dff_0/CLK

DRILL_REGISTER = spare_c76_dff_0 u_cpl.fire_n_q
DRILL_EQ = $(MAKE) equivalence-layout DESIGN_JSON=$(DRILL_DESIGN) LAYOUT_NETLIST=$(DRILL_PNR_DIR)/wseg.final.v \
  LAYOUT_HINTS=$(DRILL_DIR)/syn/hints EQ_LAYOUT_RENAME="$(DRILL_REGISTER)"

.PHONY: spare-drill-sources spare-drill spare-drill-bad

spare-drill-sources: eco-sources
	@rm -rf $(DRILL_SRC) && mkdir -p $(DRILL_SRC)
	@cp -r $(ECO_SRC)/rtl $(DRILL_SRC)/
	@echo "drill: applying eco/drill_rtl.patch to a copy of release 1.1's RTL in $(DRILL_SRC)"
	patch -d $(DRILL_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/drill_rtl.patch

# Synthesize the changed RTL for the proof's hints
# The hints of release 1.0's synthesis no longer lead the search once the RTL
# has a register more, and without hints the proof found no answer in 600 s.
spare-drill: spare-drill-sources
	@test -f $(SPARE_PNR_DIR)/wseg.final.odb || { echo "drill: no release 1.2 database, run make spare-layout"; exit 1; }
	$(MAKE) synth DESIGN_JSON=$(DRILL_DESIGN) SYN_DIR=$(DRILL_DIR)/syn
	@rm -rf $(DRILL_PNR_DIR) && mkdir -p $(DRILL_PNR_DIR)/logs $(DRILL_PNR_DIR)/reports
	@echo "drill: metal-only ECO, log in $(DRILL_PNR_DIR)/logs/metal_eco.log"
	@PNR_DIR=$(DRILL_PNR_DIR) PNR_SDC=constraints/wseg_layout.sdc METAL_ECO_DB=$(SPARE_PNR_DIR)/wseg.final.odb \
	  METAL_ECO_CHANGES=eco/drill_netlist.tcl $(call run_router,flow/metal_eco.tcl,$(DRILL_PNR_DIR)/logs/metal_eco.log)
	@grep -E '^(changed_nets|drc_count|antenna_count|clock|setup_wns|hold_wns)' $(DRILL_PNR_DIR)/reports/metal_eco.rpt
	@status=0; \
	$(DRILL_EQ) EQ_LAYOUT_DIR=$$(mkdir -p $(DRILL_DIR)/eq && readlink -f $(DRILL_DIR)/eq) || status=1; \
	$(MAKE) clock-check PNR_DIR=$(DRILL_PNR_DIR) CHECK_DIR=$(DRILL_DIR)/checks CLOCK_WATCH=$(DRILL_CLOCK_PIN) || status=1; \
	signoff run $(DRILL_CONFIG) --only frozen,goals --out build/signoff-drill || status=1; \
	exit $$status

# The proof must fail with the NAND's second input on the wrong net
spare-drill-bad:
	@if $(DRILL_EQ) EQ_LAYOUT_REPIN="spare_c76_nand2_0 B cpl_valid" \
	  EQ_LAYOUT_DIR=$$(mkdir -p $(DRILL_DIR)/eq-bad && readlink -f $(DRILL_DIR)/eq-bad); then \
	  echo "spare-drill-bad: FAIL, the proof passed a wrong drill netlist"; exit 1; \
	else echo "spare-drill-bad: the proof failed on the wrong drill netlist, as it must"; fi
