# Hold buffers, threshold flavours and utilization

set target census
source tests/targets/common.tcl
source flow/cell_census.tcl
set input [latest_database]
require $input "database of $level"
puts "$target: $level on $input"
read_db $input
set census [cell_census [ord::get_db_block]]
dict with census {}
puts [format "      %d cells of %.1f um2, %d macros of %.1f um2, core %.1f um2" $cells $cell_area $macros $macro_area $core_area]

# Judge the hold buffers and the SLVT share
judge [expr {$hold_share < [dict get $limits hold_share]}] [format "hold buffers %d, %.1f um2, %.2f%% of cell area (under %.0f%%)" \
  $holds $hold_area $hold_share [dict get $limits hold_share]]
judge [expr {$slvt_share <= [dict get $limits slvt_share]}] [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" \
  $slvt $cells $slvt_share [dict get $limits slvt_share]]

# Report utilization here and at the floorplan
# The 54% of the partition is a starting figure, which the floorplan check
# holds at the floorplan, so it is reported here and not judged.
puts [format "note  utilization %.1f%% in this database" $utilization]
set floorplan $build/2_floorplan.odb
if {[file exists $floorplan] && [file normalize $floorplan] ne [file normalize $input]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set start_census [cell_census [[$floorplan_db getChip] getBlock]]
  set start_utilization [expr {100 * ([dict get $start_census cell_area] + [dict get $start_census macro_area]) / [dict get $start_census core_area]}]
  puts [format "note  utilization %.1f%% at the floorplan, cells and macros over the core%s" $start_utilization \
    [expr {$level eq "voq_port" ? " (54% planned)" : ""}]]
}
finish
