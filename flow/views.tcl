# Abstract and timing view of a hardened level, one corner a session

set routed [expr {$::env(VIEW_SOURCE) eq "6_final.odb"}]
set views build/$::env(LEVEL)/[expr {$routed ? "handoff" : "views"}]
file mkdir $views

# Write the constraints again without the driving cell, which the timing
# model would otherwise count into every arc.
source flow/$::env(LEVEL)/level.tcl
set sdc_text ""
foreach sdc $sdc_files {
  set handle [open $sdc]
  append sdc_text [read $handle] "\n"
  close $handle
}
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text

# Leave the raw reset pins without a check in the model
# The pins split a raw reset's one-cycle bound between the levels. The
# partition's own constraints bound the half from its pins, and the top
# bounds its half up to these pins. A check in the model would add the test
# mode's reset bypass to the top's half. test_mode keeps its false path and
# gets no check, because neither level times it.
regsub -all -line {^set_max_delay .*raw_resets.*$} $sdc_text {set_false_path -setup -from $raw_resets} sdc_text
set handle [open $views/views.sdc w]
puts $handle $sdc_text
close $handle
set sdc_override [list $views/views.sdc]

# Time a routed level on its built tree and extracted parasitics
set input build/$::env(LEVEL)/$::env(VIEW_SOURCE)
if {$routed} {
  set ::clock_tree_built 1
}
source flow/load.tcl
if {$routed} {
  read_spef build/$::env(LEVEL)/6_final.spef
} else {
  estimate_parasitics -placement
}

set view $views/${design}_$::env(VIEW_CORNER).lib
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view

# Give each clock pin the latency to its clocked sinks
# The derates are unset first, because the model is made with them set
# aside. A view that can't be mended is deleted, so that no stale clock
# tree path is handed off.
if {$routed} {
  source flow/clock_tree_paths.tcl
  unset_timing_derate
  if {[catch {set_clock_tree_paths $view [clock_pins] [clock_latencies]} message]} {
    file delete $view
    error $message
  }
}

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  if {$routed} {
    write_verilog $views/$design.v
  }
}

# Give the notch's corners, an obstruction at the die's northeast corner, to
# the LEF's outline step
if {$routed} {
  set die [[ord::get_db_block] getDieArea]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set handle [open $views/notch.txt w]
      puts $handle [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
        [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
      close $handle
    }
  }
}
