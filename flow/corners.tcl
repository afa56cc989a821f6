# Two-corner loading

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build build/$level
set repair_hold 1
source flow/$level/level.tcl
set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold
# The kit links its fast SIMPLE RVT library under a second date, so only
# the names of 2021 and 2022 are read.
define_corners slow fast
source $platform/liberty_suppressions.tcl

# Silence the arcs that the fast SIMPLE RVT library has beyond the slow one
suppress_message STA 1111
if {[info exists ::env(CORNER)]} {
  set given_corner $::env(CORNER)
}

# Time hardened blocks on their routed views from the tree on
# Placement reads the views of the placed block, whose clocks are ideal. A
# routed view carries the block's own clock insertion, which the tree at
# the level above must allow for.
proc block_views {} {
  if {[info exists ::env(BLOCK_VIEWS)]} {
    set ::block_libs [string map [list /views/ /$::env(BLOCK_VIEWS)/] $::block_libs]
  }
}
foreach {corner kit} {slow SS fast FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${kit}_nldm_2\[12\]*.lib*]] {
    read_liberty -corner $corner $lib
  }

  # Give the macros' typical view to both corners, under the SDC's derate
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }

  # Give each corner the hardened blocks' view of that corner
  # The level's settings choose the views by CORNER, which is put back after.
  set ::env(CORNER) $kit
  source flow/$level/level.tcl
  block_views
  foreach lib $block_libs {
    read_liberty -corner $corner $lib
  }
}
unset ::env(CORNER)
if {[info exists given_corner]} {
  set ::env(CORNER) $given_corner
}
source flow/$level/level.tcl
block_views

read_db $input

# Read a routed layout's extraction ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Picked on ideal wires, it
# stood 23 ps from the extracted mean on the top's route 14, and the repair
# left inputs at +8.3 ps that sign-off read at -15.3 ps.
if {[info exists sdc_parasitics]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $sdc_parasitics
  }
}
foreach sdc $sdc_files {
  read_sdc $sdc
}

# Take the level's own timing settings, where it has them
if {[file exists flow/$level/timing.tcl]} {
  source flow/$level/timing.tcl
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock M4-M5
