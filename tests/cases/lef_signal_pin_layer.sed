# expect: FAIL: pin clk: shape M7 128.704 0 128.736 0.256 is missing
# expect: FAIL: pin clk: shape M5 128.704 0 128.736 0.256 is new
# expect: lef check: 2 differences: FAIL
# The clock pin moved from M7 to M5
/^ *PIN clk$/,/^ *END clk$/s/LAYER M7 ;/LAYER M5 ;/
