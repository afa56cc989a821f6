# Abstract and timing view of a hardened level, one corner a session

set views build/$::env(LEVEL)/views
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

# Drop the raw resets' bounds, so that the model keeps a check on their pins
# against the clocks that they reach. The level above bounds the whole path
# from its own ports. test_mode keeps its false path and gets no check,
# because neither level times it.
regsub -all -line {^set_(max_delay|false_path) .*raw_resets.*$} $sdc_text {} sdc_text
set handle [open $views/views.sdc w]
puts $handle $sdc_text
close $handle
set sdc_override [list $views/views.sdc]

set input build/$::env(LEVEL)/$::env(VIEW_SOURCE)
source flow/load.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $views/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
