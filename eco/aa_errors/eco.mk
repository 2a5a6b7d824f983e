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
# It follows the RTL patch and the frozen RTL and flow alone, so that a new
# bench patch does not start the ECO again.
AA_FLOW_BUILD = $(CURDIR)/$(AA_COPY)/flow
AA_SYNTH_NETLIST = $(AA_FLOW_BUILD)/results/ihp-sg13g2/blerx_chip/base/1_2_yosys.v
aa-synth: $(AA_SYNTH_NETLIST)
$(AA_SYNTH_NETLIST): $(AA_ECO_DIR)/rtl.patch $(shell git ls-files rtl flow constraints 2>/dev/null) | $(AA_COPY)/design.json
	$(MAKE) --no-print-directory -C $(AA_COPY)/source -f flow/flow.mk synth FLOW_BUILD=$(AA_FLOW_BUILD)

# The ECO on release 1.0's final database
# The logic difference comes from the patched synthesis, flattened with the
# chip's hierarchy separator. The edit adds the new registers and the changed
# cones beside their loads and removes the logic that drives nothing. The
# frozen flow's route step (flow/eco.tcl) then puts back the decap cells,
# routes in detail with antenna repair, fills and extracts, and its check
# step times every mode at both corners. The judge compares them with
# release 1.0's own check after its timing ECO.
AA_START_ODB ?= $(ECO_RESULTS)/6_final.odb
AA_START_REPORTS ?= $(ECO_REPORTS)
AA_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/blerx_chip/aa_errors
AA_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/blerx_chip/aa_errors
AA_ODB = $(AA_RESULTS)/6_1_fill.odb
AA_NEW_REGISTERS = u_core/aa_max_errors*
# Setup margin of the edit's repair. The third ECO route lost 0.72 ns
# against the estimate on lane 2's compare path (+0.601 to -0.115 ns),
# whose long nets extracted at about 0.4 fF/um in a crowded area, so the
# repair aims at 1.2 ns, not the frozen ECO's 0.2 ns.
AA_SETUP_MARGIN = 1.2
# Hold margin of the changed and new registers' data pins. The second ECO
# route gave lane 0's match register 0.20 ns less hold than its estimate.
AA_HOLD_MARGIN = 0.3
# The specification's fanout limit, which the clock and reset pins of the
# new flops keep on the tree nets that they join
AA_MAX_FANOUT = 8
AA_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
AA_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
AA_RUN = $(ECO_RUN) ECO_WORK=$(AA_REPORTS) ECO_SPEF_SLOW=$(AA_START_REPORTS)/base_slow.spef \
  ECO_SPEF_FAST=$(AA_START_REPORTS)/base_fast.spef
AA_OPENROAD = openroad -no_init -exit $(CURDIR)/$(AA_ECO_DIR)/eco.tcl

.PHONY: aa-eco aa-final
aa-eco: $(AA_ODB)
$(AA_ODB): $(AA_START_ODB) $(AA_SYNTH_NETLIST) $(AA_ECO_DIR)/eco.tcl $(AA_ECO_DIR)/cone.py flow/eco.tcl
	mkdir -p $(AA_RESULTS) $(AA_REPORTS)
	printf '%s\n' "read_liberty -lib $(AA_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib" \
	  "read_liberty -lib $(AA_PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
	  "read_liberty -lib $(AA_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  "read_liberty -lib $(AA_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  "read_verilog $(AA_SYNTH_NETLIST)" "hierarchy -top blerx_chip" \
	  "setattr -mod -unset keep_hierarchy *" "flatten -separator /" \
	  "write_json $(AA_REPORTS)/patched.json" > $(AA_REPORTS)/flatten.ys
	yosys -q -l $(AA_REPORTS)/flatten.log $(AA_REPORTS)/flatten.ys
	set -o pipefail; $(AA_RUN) ECO_STEP=names ECO_INPUT_ODB=$(AA_START_ODB) $(AA_OPENROAD) 2>&1 | tee $(AA_REPORTS)/names.log > /dev/null
	$(PYTHON) $(AA_ECO_DIR)/cone.py --netlist $(AA_REPORTS)/patched.json \
	  --chip-cells $(AA_REPORTS)/chip_cells.txt --chip-nets $(AA_REPORTS)/chip_nets.txt \
	  --new '$(AA_NEW_REGISTERS)' --out $(AA_REPORTS)/changes.json --report $(AA_REPORTS)/difference.txt
	set -o pipefail; $(AA_RUN) ECO_STEP=edit ECO_SETUP_MARGIN=$(AA_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(AA_HOLD_MARGIN) ECO_MAX_FANOUT=$(AA_MAX_FANOUT) ECO_INPUT_ODB=$(AA_START_ODB) ECO_CHANGES=$(AA_REPORTS)/changes.json \
	  ECO_OUTPUT_ODB=$(AA_RESULTS)/eco_placed.odb $(AA_OPENROAD) 2>&1 | tee $(AA_REPORTS)/edit.log > /dev/null
	set -o pipefail; $(AA_RUN) ECO_STEP=route ECO_INPUT_ODB=$(AA_RESULTS)/eco_placed.odb ECO_OUTPUT_ODB=$(AA_RESULTS)/eco.odb \
	  $(ECO_OPENROAD) 2>&1 | tee $(AA_REPORTS)/route.log > /dev/null
	set -o pipefail; pids=; for corner in slow fast; do \
	  ( $(AA_RUN) ECO_THREADS=2 ECO_STEP=check ECO_CHECK_CORNER=$$corner ECO_CHECK_ODB=$(AA_RESULTS)/eco.odb \
	      ECO_CHECK_SPEF=$(AA_REPORTS)/eco_$$corner.spef ECO_CHECK_ANTENNAS=1 \
	      ECO_CHECK_TABLE=$(AA_REPORTS)/check_after_$$corner.tsv \
	      $(ECO_OPENROAD) 2>&1 | tee $(AA_REPORTS)/check_after_$$corner.log > /dev/null ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	set -o pipefail; pids=; for corner in slow fast; do \
	  ( $(AA_RUN) ECO_STEP=paths ECO_PATHS_CORNER=$$corner ECO_INPUT_ODB=$(AA_RESULTS)/eco.odb \
	      ECO_PATHS_SPEF=$(AA_REPORTS)/eco_$$corner.spef ECO_CELLS_ADDED=$(AA_REPORTS)/cells_added.txt \
	      ECO_PATHS_REPORT=$(AA_REPORTS)/paths_$$corner.rpt \
	      $(AA_OPENROAD) 2>&1 | tee $(AA_REPORTS)/paths_$$corner.log > /dev/null ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	set -o pipefail; $(AA_RUN) ECO_STEP=judge ECO_JUDGE_BEFORE=$(AA_START_REPORTS)/check_after \
	  ECO_JUDGE_AFTER=$(AA_REPORTS)/check_after $(AA_OPENROAD) 2>&1 | tee $(AA_REPORTS)/judge.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(AA_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(AA_RESULTS)/6_final.sdc
	mv $(AA_RESULTS)/eco.odb $@

# The ECO chip's final report and GDS in the flow's variant aa_errors, its
# clock report, then seal ring and fill as for release 1.0
aa-final: $(AA_ODB)
	$(FLOW_ORFS) FLOW_VARIANT=aa_errors do-6_report do-gds
	$(MAKE) --no-print-directory -f flow/flow.mk clock-report CLOCK_REPORT_ODB=$(AA_RESULTS)/6_final.odb \
	  CLOCK_REPORT_PARASITICS=extracted CLOCK_REPORT_STAGE=6_final_aa_errors
	$(MAKE) --no-print-directory -f flow/flow.mk seal-fill FINAL_RESULTS=$(AA_RESULTS) FLOW_REPORTS=$(AA_REPORTS)

# Layout picture of the ECO chip with the new cells marked
.PHONY: aa-image
aa-image:
	klayout -zz -r $(AA_ECO_DIR)/image.py -rd def=$(AA_RESULTS)/6_final.def -rd png=$(FLOW_BUILD)/aa_errors.png \
	  -rd lyp=$(FLOW_PLATFORM_DIR)/sg13g2.lyp -rd lefs="$(FLOW_IMAGE_LEFS)" -rd cells=$(AA_REPORTS)/cells_added.txt
