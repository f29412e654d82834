# Damages a copy of the pin order file: two north pins swapped, a south pin
# moved to M4 and an east pin listed on the west edge

/ par_dn_flit\[0\]$/{
  h
  d
}
/ par_dn_flit\[1\]$/G
/ loc_in_valid$/s/^south M[57] /south M4 /
/ chb_up_valid$/s/^east  /west  /
