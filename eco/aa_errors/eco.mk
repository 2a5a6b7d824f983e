# ECO aa_errors: the per-entry access-address error limit on release 1.0

AA_ECO_DIR = eco/aa_errors
AA_COPY = $(BUILD)/aa_errors
AA_PATCHES = $(sort $(wildcard $(AA_ECO_DIR)/*.patch))
AA_FROZEN = rtl tb model tests constraints flow scripts design.json
AA_CASES = $(AA_ECO_DIR)/cases
AA_CASE_NAMES = limits_0_1 limits_2_0 limits_1_3

.PHONY: aa-copy aa-synth aa-cases aa-check-cases aa-units

# Patched copy of the frozen design
# Its design description points at the copy, so that the sign-off run of the
# ECO reads the patched RTL, bench and cases. The cases of release 1.1 join
# the copy's tests/cases.
aa-copy: $(AA_COPY)/design.json
$(AA_COPY)/design.json: $(AA_PATCHES) $(AA_ECO_DIR)/copy_design.py $(shell git ls-files $(AA_FROZEN) $(AA_CASES) 2>/dev/null)
	rm -rf $(AA_COPY)/source
	mkdir -p $(AA_COPY)/source
	cp -r $(AA_FROZEN) $(AA_COPY)/source/
	for patch in $(AA_PATCHES); do patch -s -p1 -d $(AA_COPY)/source < $$patch || exit 1; done
	[ ! -d $(AA_CASES) ] || cp -r $(AA_CASES)/. $(AA_COPY)/source/tests/cases/
	$(PYTHON) $(AA_ECO_DIR)/copy_design.py --source $(AA_COPY)/source/design.json --prefix $(AA_COPY)/source --out $@

# Cases of release 1.1, written by the patched model
AA_MODEL = $(AA_COPY)/source/model
aa-cases: $(AA_COPY)/design.json
	$(MODEL_ENV) $(PYTHON) $(AA_MODEL)/make_cases.py --out $(AA_CASES) $(AA_CASE_NAMES)

# The committed cases of both releases equal a fresh generation by the
# patched model, and its reference receiver decodes them all
AA_CHECK = $(AA_COPY)/cases
aa-check-cases: $(AA_COPY)/design.json
	rm -rf $(AA_CHECK)
	$(MODEL_ENV) $(PYTHON) $(AA_MODEL)/make_cases.py --out $(AA_CHECK)/release_1_0
	diff -r tests/cases $(AA_CHECK)/release_1_0
	$(MODEL_ENV) $(PYTHON) $(AA_MODEL)/make_cases.py --out $(AA_CHECK)/limits $(AA_CASE_NAMES)
	diff -r $(AA_CASES) $(AA_CHECK)/limits
	$(MODEL_ENV) $(PYTHON) $(AA_MODEL)/test_ble.py
	$(MODEL_ENV) $(PYTHON) $(AA_MODEL)/check_cases.py --cases tests/cases
	$(MODEL_ENV) $(PYTHON) $(AA_MODEL)/check_cases.py --cases $(AA_CASES)

# Unit bench of the access comparison with the register file, on the copy
aa-units: $(AA_COPY)/design.json
	bash $(AA_ECO_DIR)/unit/run.sh $(AA_COPY)/source

# Synthesis of the patched copy, with the frozen flow's settings
AA_FLOW_BUILD = $(CURDIR)/$(AA_COPY)/flow
AA_SYNTH_NETLIST = $(AA_FLOW_BUILD)/results/ihp-sg13g2/blerx_chip/base/1_2_yosys.v
aa-synth: $(AA_SYNTH_NETLIST)
$(AA_SYNTH_NETLIST): $(AA_COPY)/design.json
	$(MAKE) --no-print-directory -C $(AA_COPY)/source -f flow/flow.mk synth FLOW_BUILD=$(AA_FLOW_BUILD)
