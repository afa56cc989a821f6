# voq_port power grid

set input build/$::env(LEVEL)/2_floorplan.odb
source flow/load.tcl

# Supply pins on the M6 straps
set grid_pins M6
source flow/pdn_rails.tcl

# Add M5 straps over the FIFO block
# A FIFO macro is 8.4 um wide, so the core pitch of 5.4 um crosses it with
# one or two straps of each net, and its M4 supply pins and the short rows
# between the macros dropped more than 1% through them. Two more sets,
# offset by a third of the pitch, make the pitch 1.8 um across the block.
set block [ord::get_db_block]
set fifo_left 1e9
set fifo_right 0
set fifo_bottom 1e9
set fifo_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set fifo_left [expr {min($fifo_left, [$box xMin] / 1e3)}]
    set fifo_right [expr {max($fifo_right, [$box xMax] / 1e3)}]
    set fifo_bottom [expr {min($fifo_bottom, [$box yMin] / 1e3)}]
    set fifo_top [expr {max($fifo_top, [$box yMax] / 1e3)}]
  }
}
set core_left [expr {[[$block getCoreArea] xMin] / 1e3}]
set strap_pitch 5.4
set first [expr {floor(($fifo_left - $core_left) / $strap_pitch) * $strap_pitch + 0.3}]
set count [expr {int(ceil(($fifo_right - $core_left - $first) / $strap_pitch)) + 1}]
set extra_centres {}
foreach shift {1.8 3.6} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$first + $shift}] -number_of_straps $count
  for {set number 0} {$number < $count} {incr number} {
    set centre [expr {$core_left + $first + $shift + $number * $strap_pitch}]
    lappend extra_centres $centre [expr {$centre + 0.192}]
  }
}
puts [format "FIFO block %.2f to %.2f um: %d more M5 straps of each net" $fifo_left $fifo_right [expr {2 * $count}]]

pdngen

# Keep the added straps' vias to the rails inside the FIFO block
# Each via stack, with its M3 and M4 pads, from M5 down to an M2 rail blocks M3 and M4 tracks, and
# with the added straps over the whole core height the rows south of the
# block, where the fill-count loop is placed, overflowed by 367 at global
# route. Below and above the block the added straps carry no vias.
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni {M2 M3 M4} || (![$box isVia] && $layer eq "M2")} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2e3}]
      if {$y > $fifo_bottom && $y < $fifo_top} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2e3}]
      foreach centre $extra_centres {
        if {abs($x - $centre) < 0.01} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "vias to the rails taken off the added straps outside the FIFO block: $removed"

# Replace a strap by its pieces inside the given spans of height
proc keep_spans {swire box spans} {
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
  odb::dbSBox_destroy $box
  foreach span $spans {
    lassign $span low high
    set low [expr {max($low, $y1)}]
    set high [expr {min($high, $y2)}]
    if {$high > $low} {
      odb::dbSBox_create $swire $layer $x1 $low $x2 $high $shape
    }
  }
}

# Cut the added straps to the FIFO block's height
# Outside the block they connect to nothing below M5, yet they took M5
# tracks from the admit stage's wires, most at the south mouth of FIFO
# macro 4's pin channel, where the detailed route of placement 15 with its
# strap strips kept its last markers.
set fifo_low [expr {round($fifo_bottom * 1e3)}]
set fifo_high [expr {round($fifo_top * 1e3)}]
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2e3}]
      set added 0
      foreach centre $extra_centres {
        if {abs($x - $centre) < 0.01} {
          set added 1
        }
      }
      if {!$added} {
        continue
      }
      if {[$box isVia]} {
        if {[[[$box getBlockVia] getBottomLayer] getName] eq "M5" && ([$box yMin] < $fifo_low || [$box yMax] > $fifo_high)} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      keep_spans $swire $box [list [list $fifo_low $fifo_high]]
      incr cut
    }
  }
}
puts "added straps cut to the FIFO block: $cut"

# Take the straps out of the banks' pin channels
# No row or macro pin lies under a strap between two banks, so there it
# only takes M5 tracks from the channel's read and write data, and the
# global route overflowed at the south mouth of bank 2's channel. Straps
# inside a bank's halo stay, since the bank's supply pins may reach them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [$inst getBBox]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set halo 1000
set margin 2000
set channel_cuts {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  lappend channel_cuts [list [expr {[$west xMax] + $halo}] [expr {[$east xMin] - $halo}] \
    [expr {max([$west yMin], [$east yMin]) - $margin}] [expr {min([$west yMax], [$east yMax]) + $margin}]]
}
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach span $channel_cuts {
        lassign $span left right low high
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMax] < $low || [$box yMin] > $high} {
          continue
        }
        if {[$box isVia]} {
          if {[[[$box getBlockVia] getBottomLayer] getName] ne "M5"} {
            error "a via below M5 lies in a bank channel at [$box xMin] [$box yMin]"
          }
          odb::dbSBox_destroy $box
          break
        }
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        keep_spans $swire $box [list [list [$box yMin] $low] [list $high [$box yMax]]]
        incr cut
        break
      }
    }
  }
}
puts "straps cut in the banks' pin channels: $cut"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
