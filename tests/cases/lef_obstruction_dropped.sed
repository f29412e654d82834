# expect: FAIL: obstruction layer M8 is missing
# expect: lef check: 1 difference: FAIL
# The obstruction on M8 left out
/^ *OBS *$/,/^ *END *$/{
  /^ *LAYER M8 *;/{
    N
    d
  }
}
