# expect: no MACRO scrubbird (macros: scrubbird_1_1)
# expect: lef check: could not run: FAIL
# The abstract of another macro name
s/^MACRO scrubbird$/MACRO scrubbird_1_1/
s/^END scrubbird$/END scrubbird_1_1/
