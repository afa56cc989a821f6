# Scan chain stitching by location

# The clock port that a clock pin hangs from, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops of each clock into a serpentine over bands of rows
set band 2.7
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / 1e3 / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}

# Cut each clock's order into its chains and connect them
# The scan flop has only QN, so every stage inverts the shifted bit.
dict for {clock chains} $scan_chains {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
  set count [llength $chains]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set shift [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $ordered $index 2]
      [$inst findITerm SI] connect $shift
      set shift [[$inst findITerm QN] getNet]
      if {$shift eq "NULL"} {
        set shift [odb::dbNet_create $block "scan_chain${chain}_$index"]
        [$inst findITerm QN] connect $shift
      }
    }

    # Take the scan output from its tie cell
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[$tied getFirstOutput] getInst]
      odb::dbNet_destroy $tied
      odb::dbInst_destroy $tie
    }
    $output connect $shift
    puts "chain $chain on $clock: [expr {$last - $first + 1}] flops"
  }
}
