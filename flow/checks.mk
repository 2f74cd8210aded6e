# Layout checks

PNR_DIR ?= build/pnr
CHECK_DIR ?= build/checks
BAD_DIR ?= $(CHECK_DIR)/bad
CHECK_THREADS ?= 4
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export CHECK_THREADS

# Read the router's command line, once
ifndef run_router
include tools/pnr.mk
endif

LAYOUT_CHECKS = clock-check vt-check outline-check rule-check views-check mode-check

.PHONY: layout-checks layout-checks-bad mode-check-bad $(LAYOUT_CHECKS)

# Run every check, each one even when another fails
# A failed item passes only where signoff/pending lists it, and a listed item
# that no longer fails is a fault too.
PENDING ?= signoff/pending
layout-checks:
	@rm -f $(addprefix $(CHECK_DIR)/,clocks.rpt vt.rpt outline.rpt rules.rpt gds_rules.rpt lef_rules.rpt wseg_rules.rpt views_slow.rpt views_fast.rpt mode_func.rpt mode_shift.rpt)
	@status=0; for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/checks.mk $$check; \
	  $(PYTHON) scripts/check_pending.py --check $$check --reports $(CHECK_DIR) --pending $(PENDING) || status=1; \
	done; exit $$status

# Hold the router to the checks' thread count
clock-check rule-check views-check layout-checks-bad: PNR_THREADS = $(CHECK_THREADS)

# Measure clock insertion delay, skew and slew on the routed wires
clock-check:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clocks.rpt
	@echo "clock-check: $(PNR_DIR)/wseg.final.odb, log in $(CHECK_DIR)/clocks.log"
	@status=0; \
	( CLOCK_DB=$(PNR_DIR)/wseg.final.odb CHECK_DIR=$(CHECK_DIR) CLOCK_REPORT=$(CHECK_DIR)/clocks.rpt \
	  $(call run_router,scripts/check_clocks.tcl,$(CHECK_DIR)/clocks.log) ) > /dev/null || status=1; \
	if [ -f $(CHECK_DIR)/clocks.rpt ]; then grep -v '^  sram' $(CHECK_DIR)/clocks.rpt; else tail -30 $(CHECK_DIR)/clocks.log; fi; \
	exit $$status

# Count the SLVT share of the final cells
vt-check:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_vt.py vt --def $(PNR_DIR)/wseg.final.def --report $(CHECK_DIR)/vt.rpt

# Measure the starting utilization and outline of the scan netlist
outline-check:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_vt.py outline --def $(PNR_DIR)/wseg.floorplan.def \
	  --placed $(PNR_DIR)/wseg.place.def --floorplan $(PNR_DIR)/reports/floorplan.rpt \
	  --report $(CHECK_DIR)/outline.rpt

# Check reserved tracks, clock trunk layers and padding in the database and the
# GDS, and the reserved tracks in the abstract
# Every part runs, and the target fails if any does.
rule-check:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/rules.rpt
	@echo "rule-check: $(PNR_DIR)/wseg.final.odb, log in $(CHECK_DIR)/rules.log"
	@status=0; \
	( RULE_DB=$(PNR_DIR)/wseg.final.odb RULE_REPORT=$(CHECK_DIR)/rules.rpt \
	  $(call run_router,scripts/check_rules.tcl,$(CHECK_DIR)/rules.log) ) > /dev/null || status=1; \
	if [ -f $(CHECK_DIR)/rules.rpt ]; then cat $(CHECK_DIR)/rules.rpt; else tail -30 $(CHECK_DIR)/rules.log; fi; \
	echo "rule-check: $(PNR_DIR)/wseg.final.gds"; \
	$(KLAYOUT_PYTHON) scripts/check_gds_rules.py --gds $(PNR_DIR)/wseg.final.gds \
	  --report $(CHECK_DIR)/gds_rules.rpt || status=1; \
	echo "rule-check: $(PNR_DIR)/views/wseg.lef"; \
	$(KLAYOUT_PYTHON) scripts/check_gds_rules.py --lef $(PNR_DIR)/views/wseg.lef \
	  --report $(CHECK_DIR)/lef_rules.rpt || status=1; \
	echo "rule-check: rule report"; \
	mkdir -p $(PNR_DIR)/views; \
	$(PYTHON) scripts/rule_report.py --database $(CHECK_DIR)/rules.rpt --gds $(CHECK_DIR)/gds_rules.rpt \
	  --lef $(CHECK_DIR)/lef_rules.rpt --report $(CHECK_DIR)/wseg_rules.rpt $(PNR_DIR)/views/wseg_rules.rpt || status=1; \
	exit $$status

# Compare the timing models with flat timing of the layout, port by port
# Each corner is timed flat and then as its model, in sessions of their own.
views-check:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/views_slow.rpt $(CHECK_DIR)/views_fast.rpt
	@status=0; for corner in slow fast; do \
	  echo "views-check: $(PNR_DIR)/views/wseg_$$corner.lib, log in $(CHECK_DIR)/views_$$corner.log"; \
	  ( export CHECK_DIR=$(CHECK_DIR) PNR_DIR=$(PNR_DIR) PNR_CORNER=$$corner; \
	    VIEW_SESSION=flat $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/views_flat_$$corner.log); \
	    VIEW_SESSION=model $(call run_router,scripts/check_views.tcl,$(CHECK_DIR)/views_$$corner.log) ) > /dev/null || status=1; \
	  if [ -f $(CHECK_DIR)/views_$$corner.rpt ]; then cat $(CHECK_DIR)/views_$$corner.rpt; \
	  else tail -20 $(CHECK_DIR)/views_flat_$$corner.log $(CHECK_DIR)/views_$$corner.log; fi; \
	done; exit $$status

# Count the registers that each mode clocks, and the scan enable's timed paths
# The open timer runs it, because under a constant test enable it disables a
# clock gate's CLK to GCLK arcs, where the router's timer keeps one of them.
# MODE_SHIFT_SDC names another shift constraint file, for a bad copy.
MODE_SHIFT_SDC ?= constraints/wseg_shift.sdc
MODE_NETLIST ?= $(PNR_DIR)/wseg.final.v
mode-check:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/mode_func.rpt $(CHECK_DIR)/mode_shift.rpt
	@status=0; for mode in func shift; do \
	  sdc=$$( [ $$mode = shift ] && echo $(MODE_SHIFT_SDC) || echo constraints/wseg_func.sdc ); \
	  echo "mode-check: $$mode mode, $$sdc on $(MODE_NETLIST), log in $(CHECK_DIR)/mode_$$mode.log"; \
	  MODE_NAME=$$mode MODE_SDC=$$sdc MODE_NETLIST=$(MODE_NETLIST) CHECK_DIR=$(CHECK_DIR) \
	    sta -no_splash -exit scripts/check_modes.tcl > $(CHECK_DIR)/mode_$$mode.log 2>&1 || status=1; \
	  if [ -f $(CHECK_DIR)/mode_$$mode.rpt ]; then cat $(CHECK_DIR)/mode_$$mode.rpt; \
	  else grep -v '^Warning' $(CHECK_DIR)/mode_$$mode.log | tail -20; status=1; fi; \
	done; exit $$status

# $(call expect_failure,TARGET,FOLDER)
# TARGET must fail on the bad copy in FOLDER, and its reports there must hold
# every line of FOLDER/expected.txt.
expect_failure = \
  if $(MAKE) --no-print-directory -f flow/checks.mk $(1) PNR_DIR=$(2) CHECK_DIR=$(2) > $(2)/check.out 2>&1; then \
    echo "$(1) passed a bad input"; exit 1; \
  fi; \
  while read -r line; do \
    cat $(2)/*.rpt $(2)/*_offenders.txt 2> /dev/null | grep -qF -- "$$line" \
      || { echo "$(1) failed, but not with '$$line'"; tail -20 $(2)/check.out; exit 1; }; \
  done < $(2)/expected.txt; \
  echo "$(1) failed on the bad copy as it must: $$(grep -h '^FAIL' $(2)/*.rpt | tr '\n' ' ')"

# Run each check on a bad copy of its input
# The copies are made from PNR_DIR at run time, each in its own folder.
layout-checks-bad:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)/clocks $(BAD_DIR)/vt $(BAD_DIR)/outline/reports $(BAD_DIR)/rules
	@echo "bad copy for clock-check: the west half's clock buffers made RVT"
	@CLOCK_DB=$(PNR_DIR)/wseg.final.odb CLOCK_MUTATE=$(BAD_DIR)/clocks \
	  $(call run_router,scripts/check_clocks.tcl,$(BAD_DIR)/clocks/mutate.log)
	@echo skew_core_clk_slow > $(BAD_DIR)/clocks/expected.txt
	@$(call expect_failure,clock-check,$(BAD_DIR)/clocks)
	@echo "bad copy for vt-check: three in ten LVT cells made SLVT"
	@$(PYTHON) scripts/check_vt.py vt --def $(PNR_DIR)/wseg.final.def --report /dev/null \
	  --mutate $(BAD_DIR)/vt/wseg.final.def
	@echo "FAIL slvt_share" > $(BAD_DIR)/vt/expected.txt
	@$(call expect_failure,vt-check,$(BAD_DIR)/vt)
	@echo "bad copy for outline-check: the top fifth of the rows dropped"
	@$(PYTHON) scripts/check_vt.py outline --def $(PNR_DIR)/wseg.floorplan.def --report /dev/null \
	  --mutate $(BAD_DIR)/outline/wseg.floorplan.def
	@ln -s $(abspath $(PNR_DIR)/wseg.place.def) $(BAD_DIR)/outline/wseg.place.def
	@ln -s $(abspath $(PNR_DIR)/reports/floorplan.rpt) $(BAD_DIR)/outline/reports/floorplan.rpt
	@echo "FAIL frozen_outline" > $(BAD_DIR)/outline/expected.txt
	@$(call expect_failure,outline-check,$(BAD_DIR)/outline)
	@echo "bad copy for rule-check: a box on a reserved track, a stray trunk wire, a cell against its neighbour, an obstruction on a reserved track of the abstract"
	@RULE_DB=$(PNR_DIR)/wseg.final.odb RULE_MUTATE=$(BAD_DIR)/rules \
	  $(call run_router,scripts/check_rules.tcl,$(BAD_DIR)/rules/mutate.log)
	@$(KLAYOUT_PYTHON) scripts/check_gds_rules.py --gds $(PNR_DIR)/wseg.final.gds --report /dev/null \
	  --mutate $(BAD_DIR)/rules/wseg.final.gds
	@mkdir -p $(BAD_DIR)/rules/views
	@$(KLAYOUT_PYTHON) scripts/check_gds_rules.py --lef $(PNR_DIR)/views/wseg.lef --report /dev/null \
	  --mutate $(BAD_DIR)/rules/views/wseg.lef
	@cat $(BAD_DIR)/rules/rules_expected.txt $(BAD_DIR)/rules/gds_rules_expected.txt \
	  $(BAD_DIR)/rules/views/lef_rules_expected.txt > $(BAD_DIR)/rules/expected.txt
	@echo "FAIL check_verdict clock_trunks padding reserved_tracks" >> $(BAD_DIR)/rules/expected.txt
	@$(call expect_failure,rule-check,$(BAD_DIR)/rules)
	@echo "bad copy for the rule report: the padding lines cut from the database check's report"
	@grep -v '^padd' $(CHECK_DIR)/rules.rpt > $(BAD_DIR)/rules/rules_cut.rpt
	@if $(PYTHON) scripts/rule_report.py --database $(BAD_DIR)/rules/rules_cut.rpt --gds $(CHECK_DIR)/gds_rules.rpt \
	  --lef $(CHECK_DIR)/lef_rules.rpt --report $(BAD_DIR)/rules/cut_report.rpt > $(BAD_DIR)/rules/cut.out 2>&1; then \
	  echo "the rule report passed a report without its padding lines"; exit 1; fi
	@grep -qF "no line 'padded_masters_used" $(BAD_DIR)/rules/cut.out \
	  || { echo "the rule report failed, but not on the missing padding lines"; cat $(BAD_DIR)/rules/cut.out; exit 1; }
	@echo "the rule report failed on the cut report as it must: $$(tail -1 $(BAD_DIR)/rules/cut.out)"
	@echo "bad copy for views-check: the SS model's desc0_valid 20 ps later"
	@mkdir -p $(BAD_DIR)/views
	@CHECK_DIR=$(BAD_DIR)/views PNR_DIR=$(PNR_DIR) PNR_CORNER=slow VIEW_SESSION=model VIEW_MUTATE=$(BAD_DIR)/views/views \
	  $(call run_router,scripts/check_views.tcl,$(BAD_DIR)/views/mutate.log)
	@for file in wseg.final.odb wseg.final.spef views/wseg.lef views/wseg_fast.lib; do \
	  ln -sf $(abspath $(PNR_DIR))/$$file $(BAD_DIR)/views/$$file; done
	@printf 'FAIL model_slow\ndesc0_valid flat\n' > $(BAD_DIR)/views/expected.txt
	@$(call expect_failure,views-check,$(BAD_DIR)/views)
	@$(MAKE) --no-print-directory -f flow/checks.mk mode-check-bad

# Run the mode check on shift constraints that hold the scan enable at 1
mode-check-bad:
	@rm -rf $(BAD_DIR)/modes
	@echo "bad copy for mode-check: the shift constraints with the scan enable held at 1 on its port"
	@mkdir -p $(BAD_DIR)/modes
	@cp constraints/wseg_common.tcl $(BAD_DIR)/modes/
	@sed 's/^source .*wseg_common.tcl.*$$/set_case_analysis 1 [get_ports scan_en]\n&/' constraints/wseg_shift.sdc \
	  > $(BAD_DIR)/modes/wseg_shift.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(BAD_DIR)/modes/wseg_shift.sdc \
	  || { echo "mode-check: could not write the bad shift constraints"; exit 1; }
	@printf 'FAIL clocked_registers_shift scan_en_timed_shift\n' > $(BAD_DIR)/modes/expected.txt
	@if $(MAKE) --no-print-directory -f flow/checks.mk mode-check CHECK_DIR=$(BAD_DIR)/modes \
	  MODE_NETLIST=$(MODE_NETLIST) MODE_SHIFT_SDC=$(BAD_DIR)/modes/wseg_shift.sdc > $(BAD_DIR)/modes/check.out 2>&1; then \
	  echo "mode-check passed a bad input"; exit 1; fi
	@grep -qF "$$(cat $(BAD_DIR)/modes/expected.txt)" $(BAD_DIR)/modes/mode_shift.rpt \
	  || { echo "mode-check failed, but not with '$$(cat $(BAD_DIR)/modes/expected.txt)'"; tail -20 $(BAD_DIR)/modes/check.out; exit 1; }
	@echo "mode-check failed on the bad copy as it must: $$(grep -h '^\(FAIL\|unclocked_register_pins\)' $(BAD_DIR)/modes/mode_shift.rpt | tr '\n' ' ')"
