# Shared tie cells for runs of adjacent macro pins

# Each FIFO macro takes its 64 write-mask pins tied high, and FIFO macro 4
# also 26 write-data pins tied low. After repair_tie_fanout each pin has a
# tie cell of its own, and since the channels that the macros' pins face
# have no rows, the legalizer puts those cells 5 to 20 um away, west of the
# macro or above it (346 pins on route 13). Their wires then turn round the
# macro's corner into the pin column: on route 13's 38-pass route, 10 of
# the 13 router markers lay at FIFO macro 1's north-east corner, two of
# them on these tie nets (four at pass 32). Here each run of up to eight
# adjacent pins on one constant shares one tie cell, which leaves one wire
# a run round the corner instead of eight. The tie cell has no timing arc, so the
# run's slew is that of its short wire along the pin column. A buffer
# behind each tie, tried first, left all 346 pins as unconstrained
# endpoints in the placement's check.
set tie_run 8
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

# Cut each bus into runs of adjacent pins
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
      # Keep the first pin's tie cell and move the run's other pins onto it
      set driver [lindex $run 0 3]
      set tie_net [$driver getNet]
      foreach member [lrange $run 1 end] {
        lassign $member member_y member_x member_iterm member_driver
        set member_net [$member_iterm getNet]
        $member_iterm disconnect
        $member_iterm connect $tie_net
        odb::dbInst_destroy [$member_driver getInst]
        odb::dbNet_destroy $member_net
        incr removed
      }
      incr runs
    }
    set run [list $pin]
    set last_y [lindex $pin 0]
  }
}
puts "macro pins on shared ties: [dict size $tied] buses, $runs runs of up to $tie_run pins, $removed tie cells removed"
