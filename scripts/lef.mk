# LEF abstract against release 1.2's
# Needs VIEWS of the top Makefile. Sign-off's frozen check skips the supply pins and reads no
# LEF, so this comparison is what holds the die's abstract to release 1.2's.

LEF_DIR := $(BUILD)/lef
LEF_REFERENCE ?= signoff/lef_1_2.summary
LEF_CHECK_FILE ?= $(VIEWS)/scrubbird.lef
LEF_DAMAGES := $(sort $(wildcard tests/cases/lef_*.sed))
LEF_SMALL := tests/cases/abstract_small.lef
PYTHON ?= python3

.PHONY: lef-check lef-check-bad lef-check-bad-small lef-reference

lef-check:
	@mkdir -p $(LEF_DIR)
	@$(PYTHON) scripts/lef_summary.py compare $(LEF_REFERENCE) $(LEF_CHECK_FILE) | tee $(LEF_DIR)/check.txt; \
	  exit $${PIPESTATUS[0]}

# Each damage of tests/cases/lef_*.sed goes to a copy of the checked LEF, which must pass intact.
# The check must fail on each copy with every line that the case's "# expect:" lines give.
lef-check-bad:
	@rm -rf $(LEF_DIR)/bad
	@mkdir -p $(LEF_DIR)/bad
	@$(PYTHON) scripts/lef_summary.py compare $(LEF_REFERENCE) $(LEF_CHECK_FILE) > $(LEF_DIR)/bad/intact.txt \
	  || { cat $(LEF_DIR)/bad/intact.txt; echo "lef check: $(LEF_CHECK_FILE) fails intact, so no damage can be told"; exit 1; }
	@test -n "$(LEF_DAMAGES)" || { echo "lef check: no damage in tests/cases"; exit 1; }
	@for damage in $(LEF_DAMAGES); do \
	  name=$$(basename $$damage .sed); \
	  copy=$(LEF_DIR)/bad/$$name.lef; \
	  sed -f $$damage $(LEF_CHECK_FILE) > $$copy || exit 1; \
	  ! cmp -s $(LEF_CHECK_FILE) $$copy || { echo "$$name: the damage changed nothing"; exit 1; }; \
	  ! $(PYTHON) scripts/lef_summary.py compare $(LEF_REFERENCE) $$copy > $(LEF_DIR)/bad/$$name.txt \
	    || { cat $(LEF_DIR)/bad/$$name.txt; echo "$$name: the check passed a damaged LEF"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$damage); \
	  test -n "$$expected" || { echo "$$name: the case gives no expected line"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(LEF_DIR)/bad/$$name.txt \
	      || { cat $(LEF_DIR)/bad/$$name.txt; echo "$$name: missed: $$line"; exit 1; }; \
	  done <<< "$$expected" || exit 1; \
	  echo "$$name: $$(grep -m 1 '^FAIL' $(LEF_DIR)/bad/$$name.txt)"; \
	done
	@! $(PYTHON) scripts/lef_summary.py compare $(LEF_REFERENCE) $(LEF_DIR)/bad/missing.lef > $(LEF_DIR)/bad/missing.txt \
	  || { echo "missing: the check passed without a LEF"; exit 1; }
	@grep -q "^lef check: could not run: FAIL" $(LEF_DIR)/bad/missing.txt || { echo "missing: no failure for a missing LEF"; exit 1; }
	@echo "missing: $$(grep -m 1 '^FAIL' $(LEF_DIR)/bad/missing.txt)"
	@echo "lef check: $(words $(LEF_DAMAGES)) damages and a missing file caught: PASS"

# The same damages on a small abstract of the project's own, against its summary written here,
# for CI, which has no views.
lef-check-bad-small:
	@mkdir -p $(LEF_DIR)/small
	@$(PYTHON) scripts/lef_summary.py summary $(LEF_SMALL) --label $(LEF_SMALL) --out $(LEF_DIR)/small/reference.summary
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lef-check-bad LEF_CHECK_FILE=$(LEF_SMALL) \
	  LEF_REFERENCE=$(LEF_DIR)/small/reference.summary LEF_DIR=$(LEF_DIR)/small

# The reference is written from the views of a release run, here release 1.2's.
LEF_REFERENCE_LABEL ?= release 1.2's views (scrubbird.lef of the run release_1_2)

lef-reference:
	@test -n "$(LEF_REFERENCE_SOURCE)" || { echo "lef-reference: give LEF_REFERENCE_SOURCE, the LEF of a release run's views"; exit 1; }
	$(PYTHON) scripts/lef_summary.py summary $(LEF_REFERENCE_SOURCE) --label "$(LEF_REFERENCE_LABEL)" --out $(LEF_REFERENCE)
