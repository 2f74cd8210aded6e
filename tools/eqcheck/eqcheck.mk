# Equivalence of the synthesized netlist with the RTL

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQ_DIR = $(shell mkdir -p $(SYN_DIR) && readlink -f $(SYN_DIR))/eq

# Join the Liberty files into the job's list
comma := ,
space := $(subst x, ,x)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYN_LIBS),'$(lib)'))

.PHONY: equivalence
equivalence: $(SYN_DIR)/wseg.synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: writing the reference from the RTL"
	gatesyn ref --top wseg $(addprefix --lib ,$(SYN_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $< $(EQ_DIR)/in/net.v wseg scan_out
	cp -r $(SYN_DIR)/hints $(EQ_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(SYN_THREADS)|" \
	  tools/eqcheck/wseg.yaml.in > $(EQ_DIR)/wseg.yaml
	@echo "eqcheck: proving $< against the RTL"
	cd $(EQ_DIR) && eqcheck --config wseg.yaml
