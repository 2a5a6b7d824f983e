# Reference model and bench cases
MODEL_ENV := OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 PYTHONDONTWRITEBYTECODE=1
MODEL_CASES := $(BUILD)/model/cases

.PHONY: cases check-cases model

# Regenerate tests/cases
cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --out tests/cases

# The largest cases are written from their fixed seeds at build time and not
# committed (about two minutes)
BUILT_CASES := noise clean
BUILT_CASE_FILES := $(foreach name,$(BUILT_CASES),tests/cases/$(name)/expect.mem)
.PHONY: built-cases
built-cases: $(BUILT_CASE_FILES)
$(BUILT_CASE_FILES): tests/cases/%/expect.mem: $(wildcard model/*.py)
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --out tests/cases $*

# Committed cases equal a fresh generation, and the reference receiver decodes
# them and the built ones
check-cases: built-cases
	rm -rf $(MODEL_CASES)
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --committed --out $(MODEL_CASES)
	diff -r $(foreach name,$(BUILT_CASES),-x $(name)) tests/cases $(MODEL_CASES)
	$(MODEL_ENV) $(PYTHON) model/test_ble.py
	$(MODEL_ENV) $(PYTHON) model/check_cases.py --cases tests/cases

# Cases through the bit-exact channelizer, and the noise margin
model:
	$(MODEL_ENV) $(PYTHON) model/check_cases.py --cases tests/cases --exact
	$(MODEL_ENV) $(PYTHON) model/check_cases.py --margin
