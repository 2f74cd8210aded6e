# Synthesis

SYN_DIR ?= build/syn
LANES ?= 8
SYN_THREADS ?= 4
DESIGN_JSON ?= design.json

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(ASAP7_LIB)/$(macro).lib)

.PHONY: synth
synth: $(SYN_DIR)/wseg.synth.v

SYN_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/synth.mk constraints/wseg_func.sdc constraints/wseg_common.tcl \
  constraints/wseg_func_ports.tcl

# Stamp the inputs by content, so that dates alone never redo synthesis
$(SYN_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYN_DIR)
	@{ echo "lanes $(LANES) threads $(SYN_THREADS)"; sha256sum $(sort $(SYN_INPUTS)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

.PHONY: FORCE
FORCE:

$(SYN_DIR)/wseg.synth.v: $(SYN_DIR)/synth.inputs
	mkdir -p $(SYN_DIR)
	@echo "synth: LANES=$(LANES), $(SYN_THREADS) threads, log in $(SYN_DIR)/synth.log"
	SYN_DIR=$(SYN_DIR) WSEG_LANES=$(LANES) SYN_THREADS=$(SYN_THREADS) gatesyn tools/synth.tcl $(RTL_FILES) \
	  > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-6]|^wseg:' $(SYN_DIR)/synth.log

# The dispatcher alone at the slow corner, with its own unit constraints
DISPATCH_SYN_DIR ?= build/syn-dispatch
.PHONY: synth-dispatch
synth-dispatch:
	mkdir -p $(DISPATCH_SYN_DIR)
	@echo "synth-dispatch: log in $(DISPATCH_SYN_DIR)/synth.log"
	SYN_DIR=$(DISPATCH_SYN_DIR) SYN_TOP=wseg_dispatch SYN_SDC=constraints/wseg_dispatch.sdc WSEG_LANES=$(LANES) \
	  SYN_THREADS=$(SYN_THREADS) gatesyn tools/synth.tcl rtl/wseg_pkg.sv rtl/wseg_clock_gate.sv rtl/wseg_dispatch.sv \
	  > $(DISPATCH_SYN_DIR)/synth.log 2>&1 || { tail -30 $(DISPATCH_SYN_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-6]|^wseg_dispatch:' $(DISPATCH_SYN_DIR)/synth.log

include tools/eqcheck/eqcheck.mk
