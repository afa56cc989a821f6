# Flat timing session

# One corner and one mode a session, in sta, on the files that run.py names
# in the FLAT_* variables. FLAT_LEVEL voq_port times the partition alone.
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
fconfigure stdout -buffering line
puts "flat: $level, $mode mode at $corner, [expr {$side eq "max" ? "setup" : "hold"}]"

proc figure {args} {
  puts "FIGURE [join $args "\t"]"
}

# Slack, startpoint and endpoint of a path, read before the next search
# frees it
proc path_values {path} {
  if {$path eq ""} {
    return {}
  }
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc path_figure {kind label values} {
  if {![llength $values]} {
    figure $kind $label none
  } else {
    figure $kind $label {*}$values
  }
}

# Read the cells and the macros' typical views
# Warning 1212 is the kit's own, on timing groups of output pins, which the
# flow suppresses too.
suppress_msg 1212
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach master {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link the netlists, the partition as a module
read_verilog $::env(FLAT_PORT_NETLIST)
if {$level eq "voq"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
puts "flat: linking $level"
link_design $level
set copies {}
if {$level eq "voq"} {
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] == 1 && [get_property $cell ref_name] eq "voq_port"} {
      lappend copies $copy
    }
  }
  figure copies [llength $copies]
}

# Count leaf cells that no library defines, fill and taps aside
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {![regexp {^(FILLER|TAPCELL)} [get_property $cell ref_name]]} {
    if {$unlinked < 10} {
      puts "flat: unlinked cell [get_full_name $cell] ([get_property $cell ref_name])"
    }
    incr unlinked
  }
}
figure unlinked $unlinked

# Read the parasitics, the partition's into every copy
if {$level eq "voq"} {
  puts "flat: reading $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    puts "flat: reading $::env(FLAT_PORT_SPEF) into $copy"
    read_spef -path $copy $::env(FLAT_PORT_SPEF)
  }
} else {
  read_spef $::env(FLAT_PORT_SPEF)
}
puts "flat: parasitics read"

# Read the level's sign-off constraints of this mode on the built tree
set ::clock_tree_built 1
foreach sdc [list constraints/${level}_$mode.sdc constraints/$level.sdc] {
  puts "flat: reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Give every copy the partition's own exceptions
# The top's constraints see a partition as a block, so the partition's
# macro derate and the bound on its synchronizers' first stages are set here
# as its own constraints set them.
if {$level eq "voq"} {
  set regfiles [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -early -cell_delay 0.90 $regfiles
  set_timing_derate -late -cell_delay 1.10 $regfiles
  set_timing_derate -late -cell_check 1.10 $regfiles
  set bound [get_property [get_clocks core_clk] period]
  foreach copy $copies {
    set first_stages [get_cells -quiet $copy/*stage1*]
    figure first_stages $copy [llength $first_stages]
    set_max_delay -ignore_clock_latency $bound -to $first_stages
    set_false_path -hold -to $first_stages
  }
}

# Count unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/check_setup.txt
set unconstrained 0
set handle [open $out/check_setup.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  }
}
close $handle
figure unconstrained $unconstrained

# Report the worst slack and total negative slack of each path group
# The groups are the capture clocks and those of set_max_delay paths.
puts "flat: timing"
set worst {}
foreach group [sta::path_group_names] {
  set values [path_values [lindex [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1] 0]]
  if {![llength $values]} {
    continue
  }
  set total 0
  set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach failed $failing {
    set total [expr {$total + [get_property $failed slack]}]
  }
  figure group $group [lindex $values 0] [format %.1f $total] [llength $failing]
  if {![llength $worst] || [lindex $values 0] < [lindex $worst 0]} {
    set worst $values
  }
}
path_figure worst all $worst
set registers [all_registers -cells]
set path [lindex [find_timing_paths -from $registers -path_delay $side -group_path_count 1 -sort_by_slack] 0]
path_figure registers all [path_values $path]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $out/worst.txt

# Report the paths through each partition's edge and those inside it
foreach copy $copies {
  set path [lindex [find_timing_paths -through [get_pins $copy/*] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  path_figure edge $copy [path_values $path]
  report_checks -through [get_pins $copy/*] -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -digits 1 > $out/edge_$copy.txt
}
if {$level eq "voq"} {
  foreach copy $copies {
    set cells {}
    foreach cell $registers {
      if {[string match $copy/* [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
    set path [lindex [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    path_figure inside $copy [path_values $path]
  }
} else {
  set path [lindex [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  path_figure inside $level [path_values $path]
}

# Measure the top's half of each raw reset, up to each partition
# The block bounds a raw reset to one core cycle, which the specification
# splits at a partition's reset pin: half to the top, half inside the
# partition. A partition's pin is no endpoint flat, so the arrival at the
# first cell inside the partition, on the worst path through its pin, stands
# for the top's half. It includes the few microns of wire inside the
# partition up to that cell, which leans to the safe side.
if {$level eq "voq" && $side eq "max"} {
  set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
  set raw [get_ports {core_rst_n cfg_rst_n mac_rst_n*}]
  foreach copy $copies {
    foreach pin {core_rst_n mac_rst_n} {
      set path [lindex [find_timing_paths -from $raw -through [get_pins $copy/$pin] -path_delay max \
        -group_path_count 1] 0]
      set arrival none
      if {$path ne ""} {
        set start ""
        foreach point [get_property $path points] {
          if {$start eq ""} {
            set start [get_property $point arrival]
          }
          if {[string match $copy/* [get_full_name [get_property $point pin]]]} {
            set arrival [format %.1f [expr {[get_property $point arrival] - $start}]]
            break
          }
        }
      }
      figure reset_half $copy/$pin $arrival [format %.1f $half]
    }
  }
}

# Count paths on the top's scan ports, which the functional mode holds still
if {$level eq "voq" && $mode eq "func"} {
  set scan [llength [find_timing_paths -from [get_ports scan_in*] -path_delay min_max -group_path_count 100]]
  incr scan [llength [find_timing_paths -to [get_ports scan_out*] -path_delay min_max -group_path_count 100]]
  figure scan_paths $scan
}
puts "flat: session done"
