# Drops the condition on the clock gates' clock-to-output arcs in a run-time copy of the kit's
# sequential Liberty. The kit gives the falling arc "when ENA or SE" beside an unconditional arc,
# the only one that passes a rising edge. With SE held at 1 that condition holds, and OpenSTA then
# disables the unconditional arc (report_constant calls it constant SE=1), which leaves the
# registers behind every clock gate untimed in the shift mode.
/timing_type : combinational_\(rise\|fall\) *;/{
  n
  /when : "(ENA) + (!ENA \* SE)";/d
}
