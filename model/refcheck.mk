# Reference model comparison

REF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PYTHON ?= python3
VERILATOR ?= verilator
REF_DIR := build/ref
REF_CASES := $(sort $(wildcard tests/cases/*.case))
REF_TIMEOUT ?= 900
REF_DESIGN ?= design.json

.PHONY: refcheck refcheck-build refmodel-test FORCE

refmodel-test:
	$(PYTHON) -m unittest -v tests/test_refmodel.py

ifeq ($(wildcard $(REF_DESIGN)),)

refcheck refcheck-build:
	@echo "refcheck: $(REF_DESIGN) not found, so there is no RTL or testbench file list to build"
	@exit 1

else

# Read the file lists and the top
ref_query = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(REF_DESIGN)")); $(1)')
REF_TOP := $(call ref_query,print(design["bench"]["top"]))
REF_FILES := $(call ref_query,print(" ".join(dict.fromkeys(design["files"] + design["bench"]["files"]))))
REF_LANES := $(call ref_query,print(design.get("parameters", {}).get("LANES", 8)))
REF_MACROS := $(call ref_query,print(" ".join(design.get("macros", []))))
REF_MACRO_MODELS := $(addprefix macros/,$(addsuffix .v,$(REF_MACROS)))
REF_SOURCES := $(filter-out %.svh %.vh,$(REF_FILES)) $(REF_MACRO_MODELS) $(REF_DIR)/kit_cells.sv
REF_INCLUDES := $(sort $(dir $(REF_FILES)) $(call ref_query,print(" ".join(design.get("inc", []) + design["bench"].get("inc", [])))))
REF_MISSING := $(filter-out $(wildcard $(REF_FILES) $(REF_MACRO_MODELS)),$(REF_FILES) $(REF_MACRO_MODELS))
REF_SIM := $(REF_DIR)/obj/V$(REF_TOP)
LANES ?= $(REF_LANES)

ifeq ($(REF_TOP),)
refcheck refcheck-build:
	@echo "refcheck: $(REF_DESIGN) gives no bench top (expected \"bench\": {\"top\": ..., \"files\": [...]})"
	@exit 1
else ifneq ($(REF_MISSING),)
refcheck refcheck-build:
	@echo "refcheck: files listed in $(REF_DESIGN) are missing: $(REF_MISSING)"
	@exit 1
else

refcheck-build: $(REF_SIM)

# Record the build command, so that a changed file list rebuilds
REF_COMMAND := --top-module $(REF_TOP) $(addprefix -I,$(REF_INCLUDES)) $(REF_SOURCES)
$(REF_DIR)/command.txt: FORCE
	@mkdir -p $(REF_DIR)
	@echo '$(REF_COMMAND)' | cmp -s - $@ || echo '$(REF_COMMAND)' > $@

FORCE:

# Model the kit clock gate that the RTL instantiates, since the kit's Verilog needs UDPs
define REF_KIT_CELLS
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
endef
export REF_KIT_CELLS

$(REF_DIR)/kit_cells.sv: $(REF_MAKEFILE)
	@mkdir -p $(REF_DIR)
	@echo "$$REF_KIT_CELLS" > $@

# Build the testbench on two cores and one simulation thread
# Split large functions and compile at -O1, because the default -Os spent over half an hour
# on one 15 MB generated file.
$(REF_SIM): $(REF_SOURCES) $(REF_DESIGN) $(REF_MAKEFILE) $(REF_DIR)/command.txt
	@mkdir -p $(REF_DIR)
	@rm -f $@
	@echo "refcheck: building $(REF_TOP) from $(words $(REF_SOURCES)) files"
	$(VERILATOR) --binary --timing --threads 1 -j 2 -Wno-fatal \
	  --output-split 20000 --output-split-cfuncs 2000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(REF_DIR)/obj $(REF_COMMAND) > $(REF_DIR)/build.log 2>&1 \
	  || { grep "^%Error" $(REF_DIR)/build.log | head -n 20; echo "refcheck: build failed, see $(REF_DIR)/build.log"; exit 1; }
	@touch $@

# Run every case and compare its log with the model
refcheck: $(REF_SIM)
	@test -n "$(REF_CASES)" || { echo "refcheck: no case file in tests/cases"; exit 1; }
	@failed=0; \
	for case in $(REF_CASES); do \
	  name=$$(basename $$case .case); \
	  log=$(REF_DIR)/$$name.log; \
	  echo "refcheck: simulating $$case"; \
	  if ! timeout $(REF_TIMEOUT) $(REF_SIM) +test=case +case=$$case > $$log 2>&1; then \
	    echo "refcheck: simulation of $$case exited with an error or timed out, see $$log"; \
	    failed=1; \
	  fi; \
	  $(PYTHON) scripts/refcheck.py --lanes $(LANES) $$case $$log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "refcheck: FAILED"; exit 1; fi; \
	echo "refcheck: all cases match the model"

endif
endif
