# Drops the condition on the clock gates' clock-to-output arcs in a run-time copy of the kit's
# sequential Liberty. The kit passes the clock only "when ENA or SE", and OpenSTA then passes no
# rising edge through a gate whose SE is held at 1, which leaves the registers behind every clock
# gate untimed in the shift mode.
/timing_type : combinational_\(rise\|fall\) *;/{
  n
  /when : "(ENA) + (!ENA \* SE)";/d
}
