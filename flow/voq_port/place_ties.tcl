# Shared, buffered ties for runs of adjacent macro pins

# Each FIFO macro takes its 64 write-mask pins tied high, and FIFO macro 4
# also 26 write-data pins tied low. After repair_tie_fanout each pin has a
# tie cell of its own, and since the channels that the macros' pins face
# have no rows, the legalizer puts those cells 5 to 20 um away, west of the
# macro or above it (346 pins on route 13). Their wires then turn round the
# macro's corner into the pin column: on route 13's 38-pass route, 8 of
# the 13 router markers lay at FIFO macro 1's north-east corner, among
# them four of these tie nets. Here each run of up to eight adjacent pins
# on one constant is driven by one BUFx4 behind one tie cell, which leaves
# one wire a run round the corner instead of eight. A tie cell alone would
# drive eight 5 fF pins over 10 um of wire far past the 320 ps slew limit.
set tie_run 8
set tie_buffer BUFx4_ASAP7_75t_R
set buffer_master [[ord::get_db] findMaster $tie_buffer]
set block [ord::get_db_block]

# Gather each macro pin whose net joins a tie cell to that pin alone
set tied [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] > 0
        || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} bus
    set key [list [$inst getName] [[[$driver getInst] getMaster] getName] $bus]
    dict lappend tied $key [list $y $x $iterm $driver]
  }
}

# Cut each bus into runs of adjacent pins and drive each run once
# Pins count as adjacent 0.2 um apart or less, two M4 tracks on this kit.
set runs 0
set removed 0
dict for {key pins} $tied {
  set run {}
  set last_y {}
  set pins [lsort -real -index 0 $pins]
  lappend pins {}
  foreach pin $pins {
    if {$pin ne {} && $run ne {} && [llength $run] < $tie_run && [lindex $pin 0] - $last_y <= 200} {
      lappend run $pin
      set last_y [lindex $pin 0]
      continue
    }
    if {[llength $run] > 1} {
      # Keep the first pin's tie cell, put a buffer behind it, and move the
      # run's pins onto the buffer
      lassign [lindex $run 0] y x iterm driver
      set name "tie_run_$runs"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set out_net [odb::dbNet_create $block ${name}_net]
      set tie_net [$driver getNet]
      set sum_x 0
      set sum_y 0
      foreach member $run {
        lassign $member member_y member_x member_iterm member_driver
        set sum_x [expr {$sum_x + $member_x}]
        set sum_y [expr {$sum_y + $member_y}]
        set member_net [$member_iterm getNet]
        $member_iterm disconnect
        $member_iterm connect $out_net
        if {$member_driver ne $driver} {
          set member_tie [$member_driver getInst]
          odb::dbInst_destroy $member_tie
          odb::dbNet_destroy $member_net
          incr removed
        }
      }
      foreach bterm [$buffer getITerms] {
        set mterm [$bterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $bterm connect $tie_net
        } else {
          $bterm connect $out_net
        }
      }
      set count [llength $run]
      $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $buffer setPlacementStatus PLACED
      incr runs
    }
    set run [list $pin]
    set last_y [lindex $pin 0]
  }
}
puts "macro pins on shared ties: [dict size $tied] buses, $runs runs of up to $tie_run pins, $removed tie cells removed"
