# voq port registers at their pins

# Registers of the write and fabric ports are fixed beside their pins during
# global placement, so that the placer draws their logic toward the port
# instead of leaving the registers in the middle of the spine. The read
# port's pins face the macros along the notch's south edge, with no room for
# a register band between, so its registers are left to the placer.

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# A buffer or inverter that the placer or buffer_ports put in the way
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { incr outputs }
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [$inst findITerm [lindex $inputs 0]]
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The register that drives an output port through at most reach stages
proc output_register {net reach} {
  for {set step 0} {$step <= $reach} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# The one register that an input port feeds, through at most reach stages
proc input_register {net reach} {
  for {set step 0} {$step <= $reach} {incr step} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1} {
      return NULL
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_sequential $inst]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : "NULL"}]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Find the notch from its placement blockage
set core [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# Put each register just inside the core from its pin
set port_patterns {mem_wr_* fab_*}
set reach 3
set step [expr {round(1.5 * 1000)}]
set port_registers {}
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $port_patterns {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  set net [$bterm getNet]
  if {!$matched || $net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inst [output_register $net $reach]
  } else {
    set inst [input_register $net $reach]
  }
  if {$inst eq "NULL" || [lsearch -exact $port_registers $inst] >= 0} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$x >= [$core xMax]} {
    set x [expr {[$core xMax] - $step - $width}]
  } else {
    set x [expr {$notch_x - $step - $width}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend port_registers $inst
}
puts "port registers fixed at their pins: [llength $port_registers]"

proc release_port_registers {} {
  foreach inst $::port_registers {
    $inst setPlacementStatus PLACED
  }
}
