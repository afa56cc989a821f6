# Target script setup

set level $::env(LEVEL)
set build build/$level
set failures {}

# Targets of the specification, in ps, um and percent
set limits [dict create \
  core_insertion 595.0 core_base_insertion 450.0 core_base_partition 250.0 core_skew_partition 80.0 core_skew_hierarchy 100.0 \
  mac_insertion 350.0 mac_skew 80.0 offset 120.0 hold_share 10.0 slvt_share 28.0 channel 12.0]

# Pick the level's latest database unless one is named
proc latest_database {} {
  global build
  if {[info exists ::env(DATABASE)]} {
    return $::env(DATABASE)
  }
  foreach stage {6_final 6_2_global_route 6_1_cts 5_place 2_floorplan} {
    if {[file exists $build/$stage.odb]} {
      return $build/$stage.odb
    }
  }
  return ""
}

# Print one judged figure and keep its failure
proc judge {ok text} {
  global failures
  puts [format "%-5s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    lappend failures $text
  }
}

# Print the verdict and leave with its status
proc finish {} {
  global failures level target
  if {[llength $failures]} {
    puts "$target: $level FAIL ([llength $failures] failed)"
    exit 1
  }
  puts "$target: $level PASS"
  exit 0
}

# Fail at once on a missing input
proc require {path what} {
  global level target
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL  $what is missing ([expr {$path eq "" ? "none found" : $path}])"
    puts "$target: $level FAIL (missing input)"
    exit 1
  }
}
