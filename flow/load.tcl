# Library and design loading

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build build/$level
set placement_options {}
source flow/$level/level.tcl
if {[info exists sdc_override]} {
  set sdc_files $sdc_override
}
set_thread_count $::env(THREADS)

# One corner, every threshold flavour, the slow one unless named
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Netlist or database
if {[file extension $input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform/setRC.tcl
