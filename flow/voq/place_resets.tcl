# voq reset trunks to the partitions

# Drive each partition's core_rst_n pin from a chain of repeaters of its own
# The block bounds a raw reset to one core cycle, and the specification
# splits it at the partition's reset pin: half a cycle, 444.4 ps, from the
# block's pin to the partition's. No timer takes that pin as an endpoint, so
# the repair leaves the net as the placer drew it, and on route 6 the core
# reset reached partition 3, the farthest from the pin on the south edge,
# after 501.2 ps (flat timing at SS). Each partition's pin gets the buffer
# beside it and repeaters every 60 um back along the spine to the net's
# driver, so that its wire is as long as the path and no longer.
set reset_cell BUFx12f_ASAP7_75t_L
set reset_spacing 60.0

proc reset_trunks {} {
  set block [ord::get_db_block]
  set port [$block findBTerm core_rst_n]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [[$port getNet] getITerms]] != 1} {
    error "core_rst_n: expected one port buffer on the pin's net"
  }
  lassign [$driver getLocation] root_x root_y
  set root_x [expr {$root_x / 1e3}]
  set root_y [expr {$root_y / 1e3}]
  set trunks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "voq_port"} {
      continue
    }
    set iterm [$inst findITerm core_rst_n]
    set pin [$inst getName]/core_rst_n
    set label [string map {/ _} [$inst getName]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "$pin has no place"
    }
    set x [expr {$x / 1e3 + 1.0}]
    set y [expr {$y / 1e3}]
    # insert_buffer may append a number to the names given, so each new
    # buffer is found by the name that it returns.
    set head [$block findInst [get_full_name [insert_buffer -buffer_cell $::reset_cell \
      -buffer_name reset_${label}_pin -net_name reset_${label}_pin_net -load_pins [get_pins $pin] -location [list $x $y]]]]

    # Up the column beside the pin, then along the south rows to the driver
    set rise [expr {$root_y - $y}]
    set run [expr {$root_x - $x}]
    set length [expr {abs($rise) + abs($run)}]
    set segments [expr {max(1, int(ceil($length / $::reset_spacing)))}]
    for {set k 1} {$k < $segments} {incr k} {
      set distance [expr {$length * $k / $segments}]
      if {$distance <= abs($rise)} {
        set point [list $x [expr {$y + ($rise < 0 ? -$distance : $distance)}]]
      } else {
        set point [list [expr {$x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}] $root_y]
      }
      set name reset_${label}_repeater_$k
      set head [$block findInst [get_full_name [insert_buffer -buffer_cell $::reset_cell -buffer_name $name \
        -net_name ${name}_net -load_pins [get_pins [$head getName]/A] -location $point]]]
    }
    puts [format "%s: reset trunk of %d buffers over %.0f um" $pin $segments $length]
    incr trunks
  }
  if {$trunks != 4} {
    error "expected four partitions' core_rst_n pins, found $trunks"
  }
}
reset_trunks
