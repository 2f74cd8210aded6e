# Scan shift and four-state simulation

PYTHON ?= python3
DESIGN_JSON ?= design.json
SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
SCAN_NETLIST ?= build/pnr/wseg.final.v
SCAN_CHAINS ?= build/pnr/reports/scan_chains.txt
XCHECK_NETLIST ?= $(SCAN_NETLIST)

# Bad inputs, to see the checks fail. SCAN_BYPASS=N takes one flip-flop off
# chain N in a copy of the netlist, SCAN_SHORTEN=N lists chain N one flip-flop
# short, and XCHECK_UNRESET=FILE:REGISTER drops the register's reset in a copy.
SCAN_BYPASS ?=
SCAN_SHORTEN ?=
XCHECK_UNRESET ?=

POPPY = timeout $(SIM_TIMEOUT) poppy sim --seed $(SIM_SEED) --threads $(SIM_THREADS)
SIM_MACROS = $(wildcard macros/*.v)

.PHONY: scan-shift xcheck xcheck-gates

# Kit cell models in every flavour
SIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(SIM_DIR)/asap7_cells.v

$(SIM_CELLS): scripts/scan_shift.py $(wildcard $(SIM_KIT)/*.v)
	$(PYTHON) scripts/scan_shift.py cells $(SIM_KIT) $@

# Shift through every chain of the scan netlist
SCAN_RUN = $(SIM_DIR)/scan
SCAN_SIM_NETLIST = $(if $(SCAN_BYPASS),$(SCAN_RUN)/netlist.v,$(SCAN_NETLIST))
SCAN_SIM_CHAINS = $(if $(SCAN_SHORTEN),$(SCAN_RUN)/scan_chains.txt,$(SCAN_CHAINS))

scan-shift: $(SIM_CELLS)
	@rm -rf $(SCAN_RUN) && mkdir -p $(SCAN_RUN)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: netlist $(SCAN_NETLIST) not found"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: chain report $(SCAN_CHAINS) not found"; exit 1; }
ifneq ($(SCAN_BYPASS),)
	$(PYTHON) scripts/scan_shift.py bypass $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BYPASS) $(SCAN_SIM_NETLIST)
endif
ifneq ($(SCAN_SHORTEN),)
	$(PYTHON) scripts/scan_shift.py shorten $(SCAN_CHAINS) $(SCAN_SHORTEN) $(SCAN_SIM_CHAINS)
endif
	$(PYTHON) scripts/scan_shift.py expect $(SCAN_SIM_CHAINS) $(SCAN_RUN)/chains.txt
	@echo "scan-shift: simulating $(SCAN_SIM_NETLIST), log in $(SCAN_RUN)/sim.log"
	set -o pipefail; $(POPPY) -nospecify --top scan_shift_tb +chains=$(SCAN_RUN)/chains.txt \
	  tb/scan_shift_tb.sv $(SCAN_SIM_NETLIST) $(SIM_CELLS) $(SIM_MACROS) 2>&1 | tee $(SCAN_RUN)/sim.log
	@grep -q '^scan shift: passed' $(SCAN_RUN)/sim.log || { echo "scan-shift: no pass line in the log"; exit 1; }

# RTL from X through both resets
SIM_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_RUN = $(SIM_DIR)/xcheck
XCHECK_SOURCE = $(word 1,$(subst :, ,$(XCHECK_UNRESET)))
XCHECK_REGISTER = $(word 2,$(subst :, ,$(XCHECK_UNRESET)))
XCHECK_RTL = $(if $(XCHECK_UNRESET),$(filter-out $(XCHECK_SOURCE),$(SIM_RTL)) $(XCHECK_RUN)/$(notdir $(XCHECK_SOURCE)),$(SIM_RTL))

xcheck: $(SIM_CELLS)
	@rm -rf $(XCHECK_RUN) && mkdir -p $(XCHECK_RUN)
ifneq ($(XCHECK_UNRESET),)
	$(PYTHON) scripts/scan_shift.py unreset $(XCHECK_SOURCE) $(XCHECK_REGISTER) $(XCHECK_RUN)/$(notdir $(XCHECK_SOURCE))
endif
	@echo "xcheck: simulating the RTL in four states, log in $(XCHECK_RUN)/sim.log"
	set -o pipefail; $(POPPY) --top xcheck_tb tb/xcheck_tb.sv $(XCHECK_RTL) $(SIM_MACROS) $(SIM_CELLS) 2>&1 \
	  | tee $(XCHECK_RUN)/sim.log
	@grep -q '^xcheck: passed' $(XCHECK_RUN)/sim.log || { echo "xcheck: no pass line in the log"; exit 1; }

# Gate netlist from X through both resets, with scan_en low
xcheck-gates: $(SIM_CELLS)
	@rm -rf $(SIM_DIR)/xcheck-gates && mkdir -p $(SIM_DIR)/xcheck-gates
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-gates: netlist $(XCHECK_NETLIST) not found"; exit 1; }
	@echo "xcheck-gates: simulating $(XCHECK_NETLIST) in four states, log in $(SIM_DIR)/xcheck-gates/sim.log"
	set -o pipefail; $(POPPY) -nospecify --top xcheck_tb tb/xcheck_tb.sv $(XCHECK_NETLIST) $(SIM_CELLS) $(SIM_MACROS) 2>&1 \
	  | tee $(SIM_DIR)/xcheck-gates/sim.log
	@grep -q '^xcheck: passed' $(SIM_DIR)/xcheck-gates/sim.log || { echo "xcheck-gates: no pass line in the log"; exit 1; }

# Testbench at a given lane count, built for two-state runs as the sign-off
# builds it
BENCH_OPTIONS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --binary --prefix Vbench --top-module wseg_tb -o bench \
  --x-initial unique -j $(SIM_THREADS)

# $(call build_bench,FOLDER,LANES,INCLUDE_FOLDER,FILES[,zero]) leaves FOLDER/obj/bench
# With zero, an X that the design reads, such as a bit selected out of range,
# reads as 0, as in the sign-off's build. Otherwise each such read takes a
# random value, which the simulator drew as 1 for release 1.0's refill at three
# lanes, where the sign-off's build reads 0.
build_bench = mkdir -p $(1) && poppy verilate $(BENCH_OPTIONS) --x-assign $(if $(5),0,unique) --Mdir $(1)/obj \
  -GLANES=$(2) -I$(3) $(SIM_MACROS) $(SIM_CELLS) $(4) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
