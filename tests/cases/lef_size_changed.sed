# expect: FAIL: size is 257.472 161.136, not 257.472 160.92
# expect: lef check: 1 difference: FAIL
# One more row of 0.216 um
s/^\( *SIZE 257\.472 BY\) 160\.92 *;/\1 161.136 ;/
