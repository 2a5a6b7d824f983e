# ECO aa_errors: the per-entry access-address error limit on release 1.0

AA_ECO_DIR = eco/aa_errors
AA_COPY = $(BUILD)/aa_errors
AA_PATCHES = $(sort $(wildcard $(AA_ECO_DIR)/*.patch))
AA_FROZEN = rtl tb model tests constraints flow scripts design.json

.PHONY: aa-copy aa-synth

# Patched copy of the frozen design
# Its design description points at the copy, so that the sign-off run of the
# ECO reads the patched RTL, bench and cases.
aa-copy: $(AA_COPY)/design.json
$(AA_COPY)/design.json: $(AA_PATCHES) $(AA_ECO_DIR)/copy_design.py $(shell git ls-files $(AA_FROZEN) 2>/dev/null)
	rm -rf $(AA_COPY)/source
	mkdir -p $(AA_COPY)/source
	cp -r $(AA_FROZEN) $(AA_COPY)/source/
	for patch in $(AA_PATCHES); do patch -s -p1 -d $(AA_COPY)/source < $$patch || exit 1; done
	$(PYTHON) $(AA_ECO_DIR)/copy_design.py --source $(AA_COPY)/source/design.json --prefix $(AA_COPY)/source --out $@

# Synthesis of the patched copy, with the frozen flow's settings
AA_FLOW_BUILD = $(CURDIR)/$(AA_COPY)/flow
AA_SYNTH_NETLIST = $(AA_FLOW_BUILD)/results/ihp-sg13g2/blerx_chip/base/1_2_yosys.v
aa-synth: $(AA_SYNTH_NETLIST)
$(AA_SYNTH_NETLIST): $(AA_COPY)/design.json
	$(MAKE) --no-print-directory -C $(AA_COPY)/source -f flow/flow.mk synth FLOW_BUILD=$(AA_FLOW_BUILD)
