# Equivalence of the synthesized netlist with the RTL

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQ_DIR = $(shell mkdir -p $(SYN_DIR) && readlink -f $(SYN_DIR))/eq

# Join the Liberty files into the job's list
comma := ,
space := $(subst x, ,x)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYN_LIBS),'$(lib)'))

# $(call eq_reference,FOLDER) writes the RTL without scan_out as FOLDER/in/ref.v
define eq_reference
@echo "eqcheck: writing the reference from the RTL"
gatesyn ref --top wseg $(addprefix --lib ,$(SYN_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
endef

.PHONY: equivalence
equivalence: $(SYN_DIR)/wseg.synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(EQ_DIR))
	python3 tools/eqcheck/drop_outputs.py $< $(EQ_DIR)/in/net.v wseg scan_out
	cp -r $(SYN_DIR)/hints $(EQ_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(SYN_THREADS)|" \
	  tools/eqcheck/wseg.yaml.in > $(EQ_DIR)/wseg.yaml
	@echo "eqcheck: proving $< against the RTL"
	cd $(EQ_DIR) && eqcheck --config wseg.yaml

# Equivalence of the layout's netlist with the RTL

LAYOUT_NETLIST ?= build/pnr/wseg.final.v
LAYOUT_HINTS ?= $(SYN_DIR)/hints
EQ_LAYOUT_FAULT ?=
EQ_LAYOUT_RENAME ?=
EQ_LAYOUT_REPIN ?=
EQ_LAYOUT_DIR = $(shell mkdir -p build/eq-layout/check && readlink -f build/eq-layout/check)

# The layout keeps the register and clock gate names of synthesis, so the
# hints of the synthesis that fed the layout still pair the registers.
# Without them the search paired no registers and gave no answer after 14
# minutes.
#
# Fillers, taps and decaps are dropped from a copy of the netlist, because
# the Liberty files don't define them and the job refuses any cell that the
# checker would drop or guess by itself (no_guess). That rule also refuses
# clock_gates: as_enables, which changes nothing for this netlist, so the
# clock gates are compared as cells.
#
# EQ_LAYOUT_FAULT=1 swaps two inputs of one gate in the copy, to see the
# check fail. EQ_LAYOUT_RENAME="INSTANCE REGISTER" gives a spare flip-flop of
# a metal-only change the name that synthesis of the changed RTL gave the
# register that it implements, and
# EQ_LAYOUT_REPIN="INSTANCE PIN NET" moves one pin in the copy, as a fault.
.PHONY: equivalence-layout
equivalence-layout: $(LAYOUT_NETLIST)
	@test -d $(LAYOUT_HINTS) || { echo "eqcheck: no hints in $(LAYOUT_HINTS), run synthesis first"; exit 1; }
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/in
	$(call eq_reference,$(EQ_LAYOUT_DIR))
	python3 tools/eqcheck/layout_netlist.py $(if $(EQ_LAYOUT_FAULT),--fault) \
	  $(if $(EQ_LAYOUT_RENAME),--rename $(EQ_LAYOUT_RENAME) --names $(LAYOUT_HINTS)/../wseg.synth.v) \
	  $(if $(EQ_LAYOUT_REPIN),--repin $(EQ_LAYOUT_REPIN)) \
	  $< $(EQ_LAYOUT_DIR)/layout.v
	python3 tools/eqcheck/drop_outputs.py $(EQ_LAYOUT_DIR)/layout.v $(EQ_LAYOUT_DIR)/in/net.v wseg scan_out
	cp -r $(LAYOUT_HINTS) $(EQ_LAYOUT_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(SYN_THREADS)|" \
	  tools/eqcheck/wseg_layout.yaml.in > $(EQ_LAYOUT_DIR)/wseg.yaml
	@echo "eqcheck: proving $< against the RTL"
	(cd $(EQ_LAYOUT_DIR) && eqcheck --config wseg.yaml); status=$$?; \
	  python3 tools/eqcheck/report_summary.py $(EQ_LAYOUT_DIR)/report.json $$status; exit $$status
