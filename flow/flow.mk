# Layout stages

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/syn/wseg.synth.v
PNR_SDC ?= constraints/wseg_func.sdc
REPORTS_DIR = $(PNR_DIR)/reports
export PNR_DIR PNR_NETLIST PNR_SDC REPORTS_DIR

include tools/pnr.mk

LOG_DIR = $(PNR_DIR)/logs
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SDC_FILES = $(wildcard $(PNR_SDC) constraints/wseg_common.tcl constraints/wseg_func_ports.tcl)

# From the clock tree on, layout times the functional mode with the scan enable
# free, so that the shift paths get hold repair too.
LAYOUT_SDC = constraints/wseg_layout.sdc
LAYOUT_SDC_FILES = $(LAYOUT_SDC) constraints/wseg_common.tcl constraints/wseg_func_ports.tcl
SETUP = flow/setup.tcl flow/rules.tcl tools/pnr.mk

FLOORPLAN_INPUTS = $(SETUP) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins.csv flow/pdn.tcl \
  $(wildcard flow/scan_swap.tcl) $(PNR_NETLIST) $(SDC_FILES)
PLACE_INPUTS = $(SETUP) flow/place.tcl $(wildcard flow/scan_stitch.tcl) $(SDC_FILES) \
  $(PNR_DIR)/wseg.floorplan.odb
GROUTE_INPUTS = $(SETUP) flow/groute.tcl $(SDC_FILES) $(PNR_DIR)/wseg.place.odb
CTS_INPUTS = $(SETUP) flow/report.tcl flow/cts.tcl $(LAYOUT_SDC_FILES) $(PNR_DIR)/wseg.place.odb
ROUTE_INPUTS = $(SETUP) flow/report.tcl flow/route.tcl $(LAYOUT_SDC_FILES) $(PNR_DIR)/wseg.cts.odb
ECO_INPUTS = $(SETUP) flow/report.tcl flow/eco.tcl $(LAYOUT_SDC_FILES) $(PNR_DIR)/wseg.route.odb
FINAL_INPUTS = $(SETUP) flow/report.tcl flow/final.tcl $(LAYOUT_SDC_FILES) $(PNR_DIR)/wseg.eco.odb

.PHONY: all floorplan place groute cts route eco final gds views congestion picture check clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(PNR_DIR)/%.inputs

all: groute picture check

floorplan: $(PNR_DIR)/wseg.floorplan.odb
place: $(PNR_DIR)/wseg.place.odb
groute: $(PNR_DIR)/wseg.groute.odb
cts: $(PNR_DIR)/wseg.cts.odb
route: $(PNR_DIR)/wseg.route.odb
eco: $(PNR_DIR)/wseg.eco.odb
final: $(PNR_DIR)/wseg.final.gds $(PNR_DIR)/wseg.final.png
gds: $(PNR_DIR)/wseg.final.gds
picture: $(PNR_DIR)/wseg.place.png

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hashes of the inputs, their names or the
# settings change, so dates alone never redo a stage.
$(PNR_DIR)/%.inputs: FORCE
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@{ echo "netlist $(PNR_NETLIST) threads $(PNR_THREADS)"; \
	   sha256sum $(sort $(INPUTS_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_groute = $(GROUTE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
$(PNR_DIR)/place.inputs: $(PNR_DIR)/wseg.floorplan.odb
$(PNR_DIR)/groute.inputs: $(PNR_DIR)/wseg.place.odb
$(PNR_DIR)/cts.inputs: $(PNR_DIR)/wseg.place.odb
$(PNR_DIR)/route.inputs: $(PNR_DIR)/wseg.cts.odb
$(PNR_DIR)/eco.inputs: $(PNR_DIR)/wseg.route.odb
$(PNR_DIR)/final.inputs: $(PNR_DIR)/wseg.eco.odb

# Floorplan, pins, grid and taps
$(PNR_DIR)/wseg.floorplan.odb: $(PNR_DIR)/floorplan.inputs
	@echo "floorplan: $(PNR_NETLIST), log in $(LOG_DIR)/floorplan.log"
	@$(call run_router,flow/floorplan.tcl,$(LOG_DIR)/floorplan.log)
	@cat $(REPORTS_DIR)/floorplan.rpt

# Global and detailed placement
$(PNR_DIR)/wseg.place.odb: $(PNR_DIR)/place.inputs
	@echo "place: log in $(LOG_DIR)/place.log"
	@$(call run_router,flow/place.tcl,$(LOG_DIR)/place.log)
	@head -3 $(REPORTS_DIR)/place.rpt

$(PNR_DIR)/wseg.floorplan.def: $(PNR_DIR)/wseg.floorplan.odb
$(PNR_DIR)/wseg.place.def: $(PNR_DIR)/wseg.place.odb

# Global route for congestion
$(PNR_DIR)/wseg.groute.odb: $(PNR_DIR)/groute.inputs
	@echo "groute: log in $(LOG_DIR)/groute.log"
	@$(call run_router,flow/groute.tcl,$(LOG_DIR)/groute.log)
	@grep -E '$(ROUTER_CONGESTION)' $(LOG_DIR)/groute.log >> $(REPORTS_DIR)/groute.rpt || true
	@grep -E '^Total|setup_|$(ROUTER_CONGESTION)' $(REPORTS_DIR)/groute.rpt

# Clock tree and timing repair
$(PNR_DIR)/wseg.cts.odb: $(PNR_DIR)/cts.inputs
	@echo "cts: log in $(LOG_DIR)/cts.log"
	@start=$$(date +%s); PNR_SDC=$(LAYOUT_SDC) $(call run_router,flow/cts.tcl,$(LOG_DIR)/cts.log); \
	  echo "cts: $$(( $$(date +%s) - start )) s"
	@grep -E '^(clock|setup_wns_ps|hold_wns_ps|slvt_share_pct|#)' $(REPORTS_DIR)/cts.rpt

$(PNR_DIR)/wseg.cts.def: $(PNR_DIR)/wseg.cts.odb

# Global and detailed routing
$(PNR_DIR)/wseg.route.odb: $(PNR_DIR)/route.inputs
	@echo "route: log in $(LOG_DIR)/route.log"
	@start=$$(date +%s); PNR_SDC=$(LAYOUT_SDC) $(call run_router,flow/route.tcl,$(LOG_DIR)/route.log); \
	  echo "route: $$(( $$(date +%s) - start )) s"
	@grep -E '^(overflow|drc_count|antenna|trunk_nets|gated_trunk_nets|clock|setup_wns_ps|hold_wns_ps|#)' $(REPORTS_DIR)/route.rpt

$(PNR_DIR)/wseg.route.def: $(PNR_DIR)/wseg.route.odb

# Congestion map of the last global route, also of one that stopped on overflow
congestion: $(PNR_DIR)/wseg.cts.odb
	python3 flow/congestion.py --guides $(PNR_DIR)/wseg.route.guide --def $(PNR_DIR)/wseg.cts.def \
	  --report $(REPORTS_DIR)/route_congestion.rpt --png $(PNR_DIR)/wseg.route_congestion.png

# Repairs on the routed database
$(PNR_DIR)/wseg.eco.odb: $(PNR_DIR)/eco.inputs
	@echo "eco: log in $(LOG_DIR)/eco.log"
	@start=$$(date +%s); PNR_SDC=$(LAYOUT_SDC) $(call run_router,flow/eco.tcl,$(LOG_DIR)/eco.log); \
	  echo "eco: $$(( $$(date +%s) - start )) s"
	@grep -E '^(stray_trunk_nets|moved_instances|hold_cells_added|drc_count|antenna|trunk_nets|setup_wns_ps|hold_wns_ps)' $(REPORTS_DIR)/eco.rpt

$(PNR_DIR)/wseg.eco.def: $(PNR_DIR)/wseg.eco.odb

# Fill, checks and the final database
$(PNR_DIR)/wseg.final.odb: $(PNR_DIR)/final.inputs
	@echo "final: log in $(LOG_DIR)/final.log"
	@start=$$(date +%s); PNR_SDC=$(LAYOUT_SDC) $(call run_router,flow/final.tcl,$(LOG_DIR)/final.log); \
	  echo "final: $$(( $$(date +%s) - start )) s"
	@grep -E '^(drc_count|antenna|trunk_nets|gated_trunk_nets|clock|setup_wns_ps|hold_wns_ps|slvt_share_pct)|hold_cells_' $(REPORTS_DIR)/final.rpt

$(PNR_DIR)/wseg.final.def $(PNR_DIR)/wseg.final.v $(PNR_DIR)/wseg.final.spef: $(PNR_DIR)/wseg.final.odb

# GDS from the final DEF and the kit's cell layouts, with a picture
$(PNR_DIR)/wseg.final.gds: $(PNR_DIR)/wseg.final.odb flow/gds.py
	@echo "gds: $@"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(PNR_DIR)/wseg.final.def --gds $@ --png $(PNR_DIR)/wseg.final.png \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -4 $(LOG_DIR)/gds.log

$(PNR_DIR)/wseg.final.png: $(PNR_DIR)/wseg.final.gds

# Hand-off views
# Each timing view is written in a session of its own corner, and each mode's
# constraints in one of their own.
VIEW_DIR = $(PNR_DIR)/views
VIEWS = $(addprefix $(VIEW_DIR)/wseg,.gds .lef .v .spef _func.sdc _shift.sdc _slow.lib _fast.lib)
views: $(VIEWS)

$(VIEW_DIR)/wseg.lef: $(PNR_DIR)/wseg.final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "views: $@"
	@VIEW=lef VIEW_FILE=$@ $(call run_router,flow/views.tcl,$(LOG_DIR)/view_lef.log)

$(VIEW_DIR)/wseg_%.lib: $(PNR_DIR)/wseg.final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "views: $@"
	@VIEW=lib PNR_CORNER=$* VIEW_FILE=$@ $(call run_router,flow/views.tcl,$(LOG_DIR)/view_$*.log)

$(VIEW_DIR)/wseg_%.sdc: $(PNR_DIR)/wseg.final.odb flow/views.tcl constraints/wseg_%.sdc constraints/wseg_common.tcl \
  constraints/wseg_func_ports.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "views: $@"
	@VIEW=sdc PNR_SDC=constraints/wseg_$*.sdc VIEW_FILE=$@ $(call run_router,flow/views.tcl,$(LOG_DIR)/view_$*.log)

$(VIEW_DIR)/wseg.%: $(PNR_DIR)/wseg.final.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Picture of the placement
$(PNR_DIR)/wseg.place.png: $(PNR_DIR)/wseg.place.odb flow/picture.tcl
	@echo "picture: $@"
	@PICTURE_DEF=$(PNR_DIR)/wseg.place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# Floorplan targets on the placed design
check: $(PNR_DIR)/wseg.place.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/wseg.floorplan.def --chains $(REPORTS_DIR)/scan_chains.txt $(PNR_DIR)/wseg.place.def

clean:
	rm -rf $(PNR_DIR)
