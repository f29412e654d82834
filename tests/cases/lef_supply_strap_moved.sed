# expect: FAIL: pin VDD: shape M9 233.86 2.151 234.86 158.769 is missing
# expect: FAIL: pin VDD: shape M9 233.94 2.151 234.94 158.769 is new
# expect: lef check: 2 differences: FAIL
# One VDD strap on M9 moved east by one track (0.08 um)
s/^\( *RECT  *\)233\.86 2\.151 234\.86 158\.769 *;/\1233.94 2.151 234.94 158.769 ;/
