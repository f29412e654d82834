# expect: unknown statement VIA 233.86 80.46 VIA89 in a port of pin VDD
# expect: lef check: could not run: FAIL
# A via in VDD's port, which the summary does not read
/^ *PIN VDD$/,/^ *END VDD$/{
  /^ *LAYER M9 ;/a\
        VIA 233.86 80.46 VIA89 ;
}
