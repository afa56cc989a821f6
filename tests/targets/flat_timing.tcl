# Flat timing across the hierarchy

# Run in sta, one corner a session:
#   env LEVEL=voq CORNER=SS sta -exit -no_init tests/targets/flat_timing.tcl
# Each level's final netlist and parasitics are those that its sign-off run
# leaves in build/signoff/NAME (layout/final.v, parasitics/CORNER.spef).
# PORT_SIGNOFF and TOP_SIGNOFF name other folders.
set target flat_timing
source tests/targets/common.tcl
source tests/targets/clocks.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set port_out [expr {[info exists ::env(PORT_SIGNOFF)] ? $::env(PORT_SIGNOFF) : "build/signoff/voq_port"}]
set top_out [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/voq"}]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "$target: corner $corner, partition from $port_out, top from $top_out"

# Read the kit's cells and the macros' typical views at this corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach master {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link both levels' netlists into one design
# A missing top netlist fails the run. TOP_NETLIST can name a stand-in, such
# as the synthesized top, so that the partitions' side can be timed before
# the top is routed, and the verdict then stays FAIL.
set port_netlist $port_out/layout/final.v
require $port_netlist "partition netlist"
set top_netlist $top_out/layout/final.v
if {![file exists $top_netlist]} {
  judge 0 "top netlist is missing ($top_netlist)"
  require [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : ""}] "stand-in for the top netlist"
  set top_netlist $::env(TOP_NETLIST)
  puts "note  top netlist taken from $top_netlist"
}
read_verilog $port_netlist
read_verilog $top_netlist
link_design voq

# Read the partition's parasitics into each copy and the top's own
set copies [lmap cell [get_cells -quiet u_port*] {get_full_name $cell}]
judge [expr {[llength $copies] == 4}] "[llength $copies] partition copies linked (4 planned)"
foreach copy $copies {
  set spef $port_out/parasitics/$corner.spef
  if {[file exists $spef]} {
    read_spef -path $copy $spef
  } else {
    judge 0 "partition parasitics are missing ($spef)"
  }
}
set spef $top_out/parasitics/$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  judge 0 "top parasitics are missing ($spef), so the top's wires have no delay"
}

# Time the functional mode with the clocks propagated
set ::clock_tree_built 1
foreach sdc {constraints/voq_func.sdc constraints/voq.sdc} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Bound each copy's crossings as the partition's own constraints do
# The top's constraints see the partitions as blocks, so the Gray pointers
# and reset indications that cross into a copy's synchronizers need the
# partition's bound here too.
set bound [get_property [get_clocks core_clk] period]
foreach copy $copies {
  set first_stages [get_cells -quiet $copy/*stage1*]
  judge [expr {[llength $first_stages] > 0}] "[llength $first_stages] synchronizer first stages in $copy"
  set_max_delay -ignore_clock_latency $bound -to $first_stages
  set_false_path -hold -to $first_stages
}

# Judge the slack of this corner and the paths that cross a partition edge
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
judge [expr {[get_property $worst slack] >= 0}] [format "%s slack %.1f ps at %s, %s -> %s" $check [get_property $worst slack] $corner \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
foreach copy $copies {
  set path [lindex [find_timing_paths -through [get_pins $copy/*] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "      worst %s path across the edge of %s %.1f ps, %s -> %s" $check $copy [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
file mkdir build/voq/reports
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -digits 1 > build/voq/reports/flat_$corner.txt

# Judge the clocks across the hierarchy at the slow corner
if {$corner eq "SS"} {
  judge_clocks [dict get $limits core_skew_hierarchy]
}
finish
