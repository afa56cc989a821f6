# voq scheduled late offsets

# Registers whose clock comes later by a chain of delay cells
# The free cache's allocation stage captures the index buffers' counts
# through the buffers' select, and set the top's worst setup path on route
# 11 (-36.1 ps at sign-off on alloc_stage_index), with these registers on
# a branch of the tree 67 ps before the counts' at global route (run record
# voq route 12). On that layout the paths that they launch keep 518 ps of
# setup, and the paths into them 44 ps of hold with placement parasitics.
# The macro index, also on route 11's list (-19.0 ps), launches into the
# ring macro's write data at -8.5 ps, so it takes no offset. Each group of
# the registers on one leaf net gets its own chain, named offset_LABEL_K
# with K counting from the leaf net, so that the offsets table finds it.
# The aim is in ps after the registers' arrival without it.
set late_offsets {
  alloc {{u_enqueue/u_free_cache/alloc_stage_index*} 30.0}
}
# Drive the chains with SLVT cells
# On route 13 the LVT BUFx2 at the end of the largest chain, with 22
# registers, gave them 60.1 ps of clock slew at TT against 60 ps.
set late_offset_cell BUFx2_ASAP7_75t_SL

proc clock_pins_of {patterns} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set offset_report [open $reports/6_cts_offsets.txt w]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {label spec} $late_offsets {
  lassign $spec patterns aim
  set pins [clock_pins_of $patterns]
  if {![llength $pins]} {
    error "late offset $label: no clock pin matches $patterns"
  }

  # Group the clock pins by their leaf net
  set groups {}
  foreach pin $pins {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set index 0
  dict for {net_name group} $groups {
    set before [mean_arrival $group]
    set place [pins_middle $group]

    # Add cells ahead of the sinks until the aim is within half a cell
    set cells {}
    set arrival $before
    while {[llength $cells] < 4} {
      set loads $group
      if {[llength $cells]} {
        set loads [get_pins -of_objects [get_cells [[lindex $cells 0] getName]] -filter "direction == input"]
      }
      insert_buffer -buffer_cell $late_offset_cell -buffer_name offset_${label}${index}_new \
        -load_pins $loads -location $place
      set head [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      set cells [linsert $cells 0 $head]
      estimate_parasitics -placement
      set arrival [mean_arrival $group]
      set step [expr {($arrival - $before) / [llength $cells]}]
      if {$arrival - $before + $step / 2.0 >= $aim} {
        break
      }
    }

    # Name the chain from the leaf net
    set k 0
    foreach cell $cells {
      $cell rename offset_${label}${index}_$k
      incr k
    }
    set line [format "offset_%s%d: %d registers on %s, %d cells, %.1f ps after %.1f ps" $label $index \
      [llength $group] $net_name [llength $cells] [expr {$arrival - $before}] $before]
    puts $line
    puts $offset_report $line
    incr index
  }
}
close $offset_report
detailed_placement
estimate_parasitics -placement
