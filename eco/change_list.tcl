# Release 1.2 change list: STATUS[11] config_refused from the spare cells of release 1.1
#
# Logic, with r the stored bit and QN = ~r:
#   complete_n       = ~(pready & penable & psel)
#   error_n          = ~(pwrite & pslverr)
#   refused_write    = complete & pwrite & pslverr                    (NOR2 of the two)
#   kept             = r & ~(STATUS write done & pwdata[11])           (AOI21 with QN)
#   next_n           = ~(refused_write & select_config | kept)
#   next             = ~reset & ~next_n                                (NOR2)
#   prdata[11] next  = old next | (STATUS read captured & r)           (OAI21 over the old term)
#
# Spares taken
# Distances are between cell origins in the placed layout. The APB block covers x 28.1 to
# 42.4 um and y 2.7 to 11.9 um, centre (35.0, 7.5). Group 1 stands at x 43.0 to 44.7 um and
# y 15.1 to 15.4 um, 11.5 um from that centre, and group 0 at x 14.6 to 16.8 um and y 15.1 to
# 15.4 um, 21.5 um from it and 17 um from prdata[11], which its read gates feed. They are the
# two nearest groups, and a group holds one gate of each kind, so the next state takes gates of
# both. The two groups are 28.8 um apart, which is nothing against the 10 ns of apb_pclk.
#   spare_1_buf    apb_pwdata[11] port buffer, 15.8 um from the pin at (38.35, 0.13)
#   spare_1_nand2  error_n, 13.0 um from the pwrite buffer and 14.6 um from the pslverr inverter
#   spare_1_aoi21  kept, 10.6 um from the STATUS write enable
#   spare_1_nor2   next, 12.0 um from the reset inverter
#   spare_1_flop   the bit, on leaf 5 of apb_pclk, 6.9 um from its buffer and 5.7 to 9.6 um from
#                  its 24 other sinks
#   spare_0_nand2  complete_n, 19.5 um from the pready and penable gate, 20.6 um from the psel buffer
#   spare_0_nor2   refused_write
#   spare_0_aoi21  next_n, 22.8 um from the CONFIG select inverter
#   spare_0_inv_0  the old prdata[11] next inverted, 18.1 um from its gate
#   spare_0_oai21  the new prdata[11] next, 16.8 um from the register and 20.9 um from the STATUS
#                  read enable
# Left in both groups: inv_1, ao22 and tiehi, and group 0's buf and flop.

# Connections
# Each pin leaves the net it is on (a spare's tie net, or the old net) for the named one, which
# is created where it does not exist yet.
set eco_connections {
  {spare_1_buf A apb_pwdata[11]}
  {spare_1_buf Y config_refused_pwdata_11}

  {spare_1_nand2 A net53}
  {spare_1_nand2 B net1734}
  {spare_1_nand2 Y config_refused_error_n}

  {spare_0_nand2 A _24725_}
  {spare_0_nand2 B net36}
  {spare_0_nand2 Y config_refused_complete_n}

  {spare_0_nor2 A config_refused_complete_n}
  {spare_0_nor2 B config_refused_error_n}
  {spare_0_nor2 Y config_refused_write}

  {spare_1_aoi21 A1 _25344_}
  {spare_1_aoi21 A2 config_refused_pwdata_11}
  {spare_1_aoi21 B config_refused_n}
  {spare_1_aoi21 Y config_refused_kept}

  {spare_0_aoi21 A1 config_refused_write}
  {spare_0_aoi21 A2 _24811_}
  {spare_0_aoi21 B config_refused_kept}
  {spare_0_aoi21 Y config_refused_next_n}

  {spare_1_nor2 A _24730_}
  {spare_1_nor2 B config_refused_next_n}
  {spare_1_nor2 Y config_refused_next}

  {spare_1_flop CLK clknet_leaf_5_apb_pclk}
  {spare_1_flop D config_refused_next}
  {spare_1_flop QN config_refused_n}

  {spare_0_inv_0 A _24833_}
  {spare_0_inv_0 Y config_refused_read_old_n}

  {spare_0_oai21 A1 _24802_}
  {spare_0_oai21 A2 config_refused_n}
  {spare_0_oai21 B config_refused_read_old_n}
  {spare_0_oai21 Y config_refused_read}
  {u_apb.prdata[11]$_DFFE_PP_ D config_refused_read}
}

# Nets of release 1.1 that each connection expects, as a guard against a changed base
# (net: its driver)
set eco_base_drivers {
  net53 {input53 Y}
  net1734 {_42166_ Y}
  _24725_ {_43179_ Y}
  net36 {input36 Y}
  _25344_ {_43798_ Y}
  _24811_ {_43265_ Y}
  _24730_ {_43184_ Y}
  clknet_leaf_5_apb_pclk {clkbuf_leaf_5_apb_pclk Y}
  _24833_ {_43287_ Y}
  _24802_ {_43256_ Y}
}
