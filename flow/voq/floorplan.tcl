# voq floorplan

set input $::env(NETLIST)
source flow/load.tcl
source flow/pins.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the partitions and macros by master
set ports {}
set banks {}
set queue_state {}
set free_cache {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    voq_port { lappend ports $inst }
    fakeram7_64x256 { lappend banks $inst }
    fakeram_256x64 { lappend queue_state $inst }
    fakeram7_2048x39 { lappend free_cache $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set ports [lsort -command $by_name $ports]
set banks [lsort -command $by_name $banks]
if {[llength $ports] != 4 || [llength $banks] != 4 || [llength $queue_state] != 2 || [llength $free_cache] != 1} {
  error "expected four partitions and seven macros"
}
foreach inst $queue_state {
  if {[string match *tail* [$inst getName]]} {
    set tail_macro $inst
  } else {
    set head_macro $inst
  }
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

# Take the die outline fixed at RTL freeze
# The width was set by the strip, a partition and the spine beside a notch
# of a third of the width, and the height by four partitions and three
# channels, with one row more, because place_macro snaps each partition to
# its pin grid, which lifted port 3's top edge 36 nm above the core.
set margin 1.08
set strip 15.0
set gap 2.7
lassign [master_size [lindex $ports 0]] port_width port_height
set die_width 407.808
set die_height 370.17
if {$margin + $strip + $port_width > $die_width * 2.0 / 3.0 - 30.0 \
    || 2 * $margin + 4 * $port_height + 3 * $gap > $die_height} {
  error "the partition ($port_width x $port_height um) does not fit the fixed outline"
}
set notch_bottom [expr {round($die_height * 2.0 / 3.0 / 0.27) * 0.27}]
set notch_left [expr {round(($die_width - $die_width / 3.0) / 0.054) * 0.054}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), partitions %.2f x %.2f um" \
  $die_width $die_height $notch_left $notch_bottom $port_width $port_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Stand the partitions in a column west of the spine, port 0 southmost
# Port 3 is mirrored so that its core-side pins face the notch's corner.
set port_left [expr {$margin + $strip}]
set index 0
foreach port $ports {
  set y [expr {$margin + $index * ($port_height + $gap)}]
  set orient [expr {$index == 3 ? "MX" : "R0"}]
  place_macro -macro_name [$port getName] -location [list $port_left $y] -orientation $orient
  incr index
}

# Leave a band under the notch's south edge for the read port
# The read data comes down from the pins on that edge, so its registers and
# wires need rows there before the macros start. The response's bits run
# west along the band to the free cache's index buffers and the head state,
# and east to the read buffer's second column. With a band of 20 um, the
# global route of voq_route_6 left 415 edges over, all of them on the
# horizontal layers M2, M4 and M6 where the band meets the read buffer's
# first pin edge, so the band takes 30 um.
set channel 6.0
set band 30.0
set macro_top [expr {$notch_bottom - $band}]

# Put the free cache upright on the south edge, east of the spine
# In the spine it left the frame buses of ports 0 and 1 half the width on
# their way to the corner.
lassign [master_size $free_cache] width height
set free_cache_left [expr {$notch_left + $channel}]
place_macro -macro_name [$free_cache getName] \
  -location [list $free_cache_left $margin] -orientation R0
set free_cache_top [expr {$margin + $height}]

# Put the tail state on the free cache, pins to the west
# Stacked there, it leaves the corner's southeast side to the write
# arbiter's logic. It stands flush with the notch's west edge, 6 um west of
# the free cache, to leave the head state's pins room beside it.
place_macro -macro_name [$tail_macro getName] \
  -location [list $notch_left [expr {$free_cache_top + $channel}]] -orientation R0

# Put the read buffer below the band at the east end
# Two columns of two, pins to the west, with the head state beside them.
lassign [master_size [lindex $banks 0]] width height
set column_left [expr {$core_right - 2 * $width - $channel}]
set index 0
foreach bank $banks {
  set x [expr {$column_left + ($index / 2) * ($width + $channel)}]
  set y [expr {$macro_top - ($index % 2 + 1) * $height - ($index % 2) * 2.16}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  incr index
}
lassign [master_size $head_macro] head_width head_height
# Leave 18 um between the head state and the read buffer's pin edge
# The read data from the notch's south edge turns there into the pins of the
# read buffer's first column. With 12 um, 200 of the 229 edges that the
# global route of trial voq_route_4 left over lay in that gap.
set head_gap [expr {3 * $channel}]
place_macro -macro_name [$head_macro getName] \
  -location [list [expr {$column_left - $head_gap - $head_width}] [expr {$macro_top - $head_height}]] -orientation R0

# Block the notch on every layer
# Rows that reach into it or end on its south edge are cut at its west edge,
# so that no tap or cell stands where the grid is left out and no rail runs
# along the edge out of the straps' reach.
set notch_x [expr {round($notch_left * 1000)}]
set notch_y [expr {round($notch_bottom * 1000)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $notch_left $notch_bottom $die_width $die_height]

# Limit the cell density around the notch's corner during global placement
# On the first routed top, 1,514 of 1,632 router markers, and 304 of 379 of
# the global route's overflow on trial voq_cts_4, lay within 5 to 20 um of
# the corner, among the free cache's index buffers, the spill data and the
# write arbiter, which the write port's pins on the notch's west edge and
# the clock pins beside the corner draw together. The same holds for the 12
# um gap between the head state's macro and the read buffer's first column,
# where the read data turns from the band into the gap. The placement stage
# drops these partial blockages after global placement.
set corner_reach 15.0
create_blockage -region [list [expr {$notch_left - $corner_reach}] [expr {$notch_bottom - $corner_reach}] \
  [expr {$notch_left + $corner_reach}] $notch_bottom] -max_density 30
create_blockage -region [list [expr {$notch_left - $corner_reach}] $notch_bottom \
  $notch_left [expr {$notch_bottom + $corner_reach}]] -max_density 30
set head_right [expr {$column_left - $head_gap}]
create_blockage -region [list $head_right [expr {$macro_top - $head_height}] $column_left $macro_top] -max_density 30
# The same limit at 40% holds in the band over the head gap and the read
# buffer's first column, where voq_route_6 placed 1,548 cells of the free
# cache's index buffers and 1,008 of the head state among the turning wires.
create_blockage -region [list $head_right $macro_top [expr {$column_left + $width}] $notch_bottom] -max_density 40
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_left * 1000)}] [expr {round($notch_bottom * 1000)}] \
      [expr {round($die_width * 1000)}] [expr {round($die_height * 1000)}]
  }
}

# Cut the rows beside every macro and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $channel -halo_width_y 1.0

# Keep cells out of the gaps between the partitions
# Each gap leaves a few rows between two partitions that cover M2 to M5, so
# a cell there reaches its neighbours only along the gap or over a
# partition on M6 and above. On route 8 the placement's repair put two of
# the write arbiter's wire buffers in the gaps north of partitions 1 and 2,
# and global routing took their net across partition 2 on M3, where the
# abstract leaves no track: all 158 edges over were on that net, and the
# route stage skipped its timing repair.
for {set k 1} {$k < 4} {incr k} {
  set top [expr {$margin + $k * ($port_height + $gap)}]
  create_blockage -region [list $port_left [expr {$top - $gap}] [expr {$port_left + $port_width}] $top]
}

# MAC ports on the west edge, each along its partition, clock in the middle
for {set k 0} {$k < 4} {incr k} {
  set names {}
  foreach pin [get_ports "mac${k}_*"] {
    lappend names [get_full_name $pin]
  }
  set names [linsert $names [expr {[llength $names] / 2}] mac_clk$k mac_rst_n$k]
  set bottom [expr {$margin + $k * ($port_height + $gap)}]
  set step [expr {$port_height / [llength $names]}]
  place_pin_line $names M4 0 [expr {$bottom + $step / 2}] 0 $step
}

# Fabric port on the east edge below the read buffer
# The pins stand four M4 tracks apart, so that the port registers fit in a
# band beside them under the read buffer's macros.
set names {}
foreach pin [get_ports fab_*] {
  lappend names [get_full_name $pin]
}
set step 0.192
lassign [master_size [lindex $banks 0]] bank_width bank_height
set read_buffer_bottom [expr {$macro_top - 2 * $bank_height - 2.16}]
place_pin_line $names M4 $die_width [expr {$read_buffer_bottom - 2.0 - [llength $names] * $step}] 0 $step

# Write port on the notch's west inner edge, read port on its south inner edge
# Each pin lies wholly outside the notch's obstruction, with one end on its
# edge, because a pin that straddles it leaves its gcell no free track.
proc pin_length {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / 1e3}]
  return [expr {max(2 * $width, ceil([$layer getArea] / $width / 0.012) * 0.012)}]
}
set names {}
foreach pin [get_ports mem_wr_*] {
  lappend names [get_full_name $pin]
}
set step [expr {($core_top - $notch_bottom - 2.0) / [llength $names]}]
set x [expr {$notch_left - [pin_length M4] / 2}]
place_pin_line $names M4 $x [expr {$notch_bottom + 2.0}] 0 $step 0
set names {}
foreach pin [get_ports {mem_rd_* mem_rsp_*}] {
  lappend names [get_full_name $pin]
}
set step [expr {($core_right - $notch_left - 6.0) / [llength $names]}]
set y [expr {$notch_bottom - [pin_length M5] / 2}]
place_pin_line $names M5 [expr {$notch_left + 6.0}] $y $step 0 0

# Clocks on the notch's south edge beside its inner corner
place_pin_line {core_clk cfg_clk} M5 [expr {$notch_left + 2.0}] $y 1.0 0 0

# Resets and test on the south edge under the spine, AXI4-Lite east of the free cache
set names {}
foreach pattern {core_rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*} {
  foreach pin [get_ports $pattern] {
    lappend names [get_full_name $pin]
  }
}
set south_left [expr {$port_left + $port_width + 2.0}]
set step [expr {($free_cache_left - 2.0 - $south_left) / [llength $names]}]
place_pin_line $names M5 $south_left 0 $step 0
set names {}
foreach pin [get_ports axi_*] {
  lappend names [get_full_name $pin]
}
lassign [master_size $free_cache] width height
set axi_left [expr {$free_cache_left + $width + $channel}]
set step [expr {($core_right - $axi_left) / [llength $names]}]
place_pin_line $names M5 $axi_left 0 $step 0

write_db $build/2_floorplan.odb
