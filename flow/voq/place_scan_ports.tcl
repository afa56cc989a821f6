# voq scan port gates

# Gate each scan input's fanout and each scan output's driver with test_mode
# The functional mode holds test_mode at 0, so these ports then carry a
# constant and have no setup or hold check there, without an exception. In
# shift test_mode is 1 and every gate passes its chain. The gates go in after
# the chains are stitched, because stitching connects the first flop of a
# chain straight to its scan input's net.
set gate_cell AND2x2_ASAP7_75t_R
set enable_cell BUFx4_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R

# Put a new cell on the nearest core spot to a port's pin
proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find test_mode behind its port buffer
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set loads {}
foreach iterm [$test_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
  set test_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Drive the gates from a buffer of their own beside the test_mode pin
# The buffer and its net take different names, since a Verilog reader
# rejects an instance and a net of one name in one module.
set enable_master [[ord::get_db] findMaster $enable_cell]
set enable [odb::dbInst_create $block $enable_master scan_gate_enable_buffer]
set enable_net [odb::dbNet_create $block scan_gate_enable]
[$enable findITerm A] connect $test_net
[$enable findITerm Y] connect $enable_net
place_at_pin $enable $test_port

# Gate each scan port behind a port buffer of its own
# An input's gate drives the cells that its pin drove, and an output's gate
# takes the place of its driver. A buffer stands between each gate and its
# pin, since the sign-off rules want every port to meet a buffer first; route
# 6, with the gates at the pins, left 45 scan ports without one.
set gate_master [[ord::get_db] findMaster $gate_cell]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set gated {scan_in 0 scan_out 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [$bterm getName] -> port index] || $net eq "NULL"} {
    continue
  }
  set inner [odb::dbNet_create $block ${port}_inner_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set gate [odb::dbInst_create $block $gate_master ${port}_gate_$index]
  [$gate findITerm B] connect $enable_net
  set buffer [odb::dbInst_create $block $buffer_master ${port}_port_buffer_$index]
  set outer [odb::dbNet_create $block ${port}_outer_$index]
  if {$port eq "scan_in"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
    [$gate findITerm A] connect $outer
    [$gate findITerm Y] connect $inner
  } else {
    [$gate findITerm A] connect $inner
    [$gate findITerm Y] connect $outer
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  }
  place_at_pin $buffer $bterm
  place_at_pin $gate $bterm
  dict incr gated $port
}

# Stop on a port that was not gated
dict for {port count} $gated {
  if {$count != [llength [get_ports $port*]]} {
    error "gated $count of [llength [get_ports $port*]] ports $port"
  }
}
puts "scan ports gated by test_mode: [dict get $gated scan_in] inputs, [dict get $gated scan_out] outputs"
