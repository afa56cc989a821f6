# Clock insertion and skew

set target clock_tree
source tests/targets/common.tcl
source tests/targets/timing.tcl
source tests/targets/clocks.tcl

judge $tree_built "clock tree built in $input"
if {$tree_built} {
  judge_clocks [dict get $limits [expr {$level eq "voq_port" ? "core_skew_partition" : "core_skew_hierarchy"}]]
}
finish
