# Port buffers
# Every switching port must meet a buffer or an inverter, never other logic. Placement buffers each port, but the
# stitched scan outputs hang on their last flop, and timing repair can rebuild a port buffer into
# the logic behind it (det_out_ready). Each such port gets a buffer of its own beside its pin.

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk apb_pclk}} {
    continue
  }
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength [lmap iterm $loads {if {[is_buffer [$iterm getInst]]} continue; set iterm}]] == 0} {
      continue
    }
  } elseif {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength $loads] == 0} {
    continue
  }

  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffer_net_$name"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend restored [$bterm getName]
}
utl::info FLW 960 "[llength $restored] ports given a buffer again: [join $restored {, }]"
