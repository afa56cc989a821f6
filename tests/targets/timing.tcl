# Timing session for the target scripts

# Load one corner of the level with its functional constraints
# The flow's loader reads the libraries, the macros' and partitions' views
# and the database. The constraints are read here, after the database
# shows whether a clock tree has been built.
set input [latest_database]
require $input "database of $level"
puts "$target: $level on $input"
set sdc_override {}
source flow/load.tcl
source flow/cell_census.tcl
set block [ord::get_db_block]
set census [cell_census $block]
set tree_built [expr {[dict get $census clock_buffers] > 0}]

set ::clock_tree_built $tree_built
foreach sdc [list constraints/${level}_func.sdc constraints/$level.sdc] {
  require $sdc "functional constraints"
  read_sdc $sdc
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the layout's parasitics, or estimate them from placement
# A database whose cells are not placed yet gives no wire figures, so its
# timing is shown with ideal wires and the run fails.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $input].spef"}]
if {$unplaced} {
  judge 0 "$unplaced cells of $input are not placed, so its wires have no delay"
  set parasitics "no"
} elseif {[file exists $spef]} {
  puts "$target: parasitics from $spef"
  read_spef $spef
  set parasitics extracted
} else {
  puts "$target: no SPEF beside the database, parasitics estimated from placement"
  estimate_parasitics -placement
  set parasitics placement
}
puts "$target: corner $corner, clocks [expr {$tree_built ? "propagated through [dict get $census clock_buffers] tree buffers" : "ideal, no tree built"}]"
