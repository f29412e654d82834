# Document check
# Every .rst file that git tracks is parsed with docutils, and any warning or error fails.

# Debian's python3-docutils serves the system interpreter only, which need not be the python3
# first on PATH.
DOCS_PYTHON ?= /usr/bin/python3
DOCS_BAD_CASE := tests/cases/broken_table.rst

.PHONY: check-docs check-docs-bad

# The bad case is a tracked .rst file too, so the check of the tree leaves out that one path.
check-docs:
	@$(DOCS_PYTHON) scripts/check_rst.py --exclude $(DOCS_BAD_CASE)

check-docs-bad:
	@output=$$($(DOCS_PYTHON) scripts/check_rst.py $(DOCS_BAD_CASE)); status=$$?; \
	  echo "$$output"; \
	  test $$status -eq 1 || { echo "documents: the check exited with $$status on a broken table"; exit 1; }; \
	  echo "$$output" | grep -q "^$(DOCS_BAD_CASE):[0-9]*: ERROR: Malformed table" \
	    || { echo "documents: the broken table was not reported"; exit 1; }; \
	  echo "$$output" | grep -q "^documents: 1 files parsed, 1 with errors: FAIL$$" \
	    || { echo "documents: no failing summary for the broken table"; exit 1; }; \
	  echo "documents: the broken table caught: PASS"
