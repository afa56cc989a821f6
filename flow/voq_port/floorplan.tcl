# voq_port floorplan

set input $::env(NETLIST)
source flow/load.tcl
set block [ord::get_db_block]

# Find the macros by master
set regfiles {}
set banks {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch [$master getName] {
    fakeregfile_64x64 { lappend regfiles $inst }
    fakeram7_64x256 { lappend banks $inst }
    default { set cell_area [expr {$cell_area + $area}]; continue }
  }
  set macro_area [expr {$macro_area + $area}]
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $regfiles] != 5 || [llength $banks] != 3} {
  error "expected five FIFO macros and three banks, found [llength $regfiles] and [llength $banks]"
}

# Take the core outline fixed at RTL freeze
# 325 rows and 494 eight-site steps gave 54% of the synthesized cells and
# macros then. The outline stays fixed, so that the top's column and the
# partition's pins keep their place whatever a later netlist needs, and the
# utilization is only reported.
set row 0.27
set site 0.054
set margin 1.08
set rows 325
set core_height [expr {$rows * $row}]
set core_width [expr {494 * 8 * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um (%.0f um2)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width * $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Place the banks at the east end of the south edge
# Pins face east into a channel, toward the beat register at the east pins,
# because the read data of banks facing west pulled beat flops up to 170 um
# from their pins. A strip of rows is kept between the last bank's channel
# and the east edge, because the core-side pins beside the banks need their
# buffers and entry flops at the pins. The banks stand 21.6 um above the
# core's south edge, because the read and write data that cross a
# neighbouring bank overflowed 6 um channels closed at the edge, and the
# router then cut through the banks. Bank 2's pin channel is 11.4 um wide
# and bank 1's 9.6 um. Bank 2's read data leave its channel to the south,
# beside the admit stage's wires between the rows below and above the
# banks, and at 9.6 um the channel's south mouth overflowed by 32. The east
# strip is 18.7 um wide, because bank 0's read data and the beat flops
# share it, and a strip of 15 um overflowed on M3 and M5 at the bank's
# south-east corner.
set channel 6.0
set east_strip 18.69
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1e3}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / 1e3}]
set bank_gaps {11.4 9.6}
set corridor 21.6
set x [expr {$core_right - 3 * $bank_width - [tcl::mathop::+ {*}$bank_gaps] - $east_strip}]

# Place bank 2 westmost and bank 0 eastmost. Banks 0 and 1 feed the first
# beat straight from their read pins, which lie at the banks' south end, so
# they go nearest the beat pins. Bank 2 only loads the second-beat register,
# which has a whole cycle to reach the beat register.
foreach bank [lreverse $banks] gap [concat $bank_gaps 0] {
  place_macro -macro_name [$bank getName] -location [list $x [expr {$core_bottom + $corridor}]] -orientation MY
  set x [expr {$x + $bank_width + $gap}]
}

# Place the FIFO macros as a block near the west pins
# Three columns of two, each pin edge facing east into its own channel.
set fifo_width [expr {[[[lindex $regfiles 0] getMaster] getWidth] / 1e3}]
set fifo_height [expr {[[[lindex $regfiles 0] getMaster] getHeight] / 1e3}]
set fifo_gap 2.16
set fifo_left [expr {$core_left + 15.0}]
set fifo_bottom [expr {$core_bottom + ($core_height - 2 * $fifo_height - $fifo_gap) / 2}]
set index 0
foreach regfile $regfiles {
  set x [expr {$fifo_left + ($index / 2) * ($fifo_width + $channel)}]
  set y [expr {$fifo_bottom + ($index % 2) * ($fifo_height + $fifo_gap)}]
  place_macro -macro_name [$regfile getName] -location [list $x $y] -orientation MY
  incr index
}

# Cut the rows beside every macro
# The cut on the pin side is a full channel, which keeps cells out of the
# pin channel and leaves room to escape the M4 pins. The backs of the
# westmost FIFO column and of bank 2 face no channel, so they keep 1.08 and
# 3 um instead, which gives placement 460 um2 more rows in a core that it
# otherwise fills to 62%. Bank 2 keeps 3 um, because the admit stage's
# wires run up its west edge and turn at its south-west corner. The 2 um
# above and below each macro leave tracks free where the read data, at the
# foot of each pin edge, turns round the macro's corner. The rows are cut
# here, because tapcell cuts the same halo on every side of a macro, and
# tapcell then only inserts its cells.
set back_gaps [list $regfiles 1.08 $banks 3.0]
set macro_gap_y 2.0
set cuts {}
foreach {group back_gap} $back_gaps {
  set west_edge [tcl::mathfunc::min {*}[lmap macro $group {[$macro getBBox] xMin}]]
  foreach macro $group {
    set box [$macro getBBox]
    set back [expr {[$box xMin] == $west_edge ? $back_gap : $channel}]
    if {[$macro getOrient] eq "MY"} {
      set left $back
      set right $channel
    } else {
      set left $channel
      set right $back
    }
    lappend cuts [list [expr {[$box xMin] - round($left * 1e3)}] [expr {[$box yMin] - round($macro_gap_y * 1e3)}] \
      [expr {[$box xMax] + round($right * 1e3)}] [expr {[$box yMax] + round($macro_gap_y * 1e3)}]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set shortest [expr {20 * $site_width}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set spans {}
  foreach cut $cuts {
    lassign $cut x1 y1 x2 y2
    if {$y1 < [$row_box yMax] && [$row_box yMin] < $y2 && $x1 < [$row_box xMax] && [$row_box xMin] < $x2} {
      lappend spans [list $x1 $x2]
    }
  }
  if {![llength $spans]} {
    continue
  }
  set origin [$row_box xMin]
  set start $origin
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    lappend pieces [list $start [expr {$origin + ($x1 - $origin) / $site_width * $site_width}]]
    set start [expr {max($start, $origin + ($x2 - $origin + $site_width - 1) / $site_width * $site_width)}]
  }
  lappend pieces [list $start [$row_box xMax]]
  set index 0
  foreach piece $pieces {
    lassign $piece x1 x2
    set sites [expr {($x2 - $x1) / $site_width}]
    if {$sites * $site_width >= $shortest} {
      odb::dbRow_create $block [$row getName]_[incr index] [$row getSite] $x1 [$row_box yMin] \
        [$row getOrient] [$row getDirection] $sites $site_width
    }
  }
  odb::dbRow_destroy $row
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# Thin the cells along the banks' long edges
# Buses leave the pin channels at both ends and turn east along the banks'
# top and bottom edges, where full rows left no tracks for the turn and the
# global router cut across the bank corners instead.
set edge_band 4.0
foreach bank $banks {
  set box [$bank getBBox]
  set left [expr {[$box xMin] / 1e3 - $channel}]
  set right [expr {[$box xMax] / 1e3 + $channel}]
  set bottom [expr {[$box yMin] / 1e3}]
  set top [expr {[$box yMax] / 1e3}]
  create_blockage -region [list $left $top $right [expr {$top + $edge_band}]] -max_density 30
  create_blockage -region [list $left [expr {$bottom - $edge_band}] $right $bottom] -max_density 30
}

# Thin the cells west of the FIFO block
# The macros' M2 and M4 obstructions close the block to horizontal wires,
# so every net between these rows and the admit stage east of the block
# runs through the rows below or above it. Filled like the rest of the
# core, the west rows took 2,247 admit cells, and the route below the block
# overflowed by 362, with wires cut through the macros. At 30% they hold
# the MAC side's registers and the FIFO's write-side buffers.
set fifo_west [expr {[[[lindex $regfiles 0] getBBox] xMin] / 1e3 - [lindex $back_gaps 1]}]
create_blockage -region [list $core_left $core_bottom $fifo_west $core_top] -max_density 30

# MAC side along the whole west edge, clock and reset in the middle
source flow/pins.tcl
set west {}
foreach port {mac_valid mac_queue mac_data} {
  foreach pin [get_ports $port*] {
    lappend west [get_full_name $pin]
  }
}
set west [linsert $west [expr {[llength $west] / 2}] mac_clk mac_rst_n]
set step [expr {$core_height / [llength $west]}]
place_pin_line $west M4 0 [expr {$core_top - $step / 2}] 0 -$step

# Core side on the east edge, from its north end
# The frame beats come first, because they run to the write arbiter at the
# notch's corner, and the clock comes last, above the banks. frm_ready
# stands in the middle of the beat pins, since it feeds every beat flop.
set east {}
foreach port {frm_valid frm_last frm_queue frm_cells frm_data backlog enq_ deq_ cfg_ scan_ test_mode core_rst_n core_clk} {
  foreach pin [get_ports $port*] {
    lappend east [get_full_name $pin]
  }
}
set beats [lsearch -all $east frm_data*]
set middle [expr {([lindex $beats 0] + [lindex $beats end] + 1) / 2}]
set east [linsert $east $middle frm_ready]
place_pin_line $east M4 $die_width [expr {$core_top - 0.5}] 0 -0.096

write_db $build/2_floorplan.odb
