# voq timing in the functional mode

# Hold the test inputs low, as the functional mode does, so that the figures
# leave out the shift paths that the flow keeps in view.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Count the checks left on the scan ports, which their gates hold constant
# The flow's own bound on the scan inputs now ends at each gate's input, so
# such path delays are left out of the count.
set scan_checks 0
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min_max -group_path_count 100] {
  incr scan_checks [expr {![$path is_path_delay]}]
}
foreach path [find_timing_paths -to [get_ports scan_out*] -path_delay min_max -group_path_count 100] {
  incr scan_checks [expr {![$path is_path_delay]}]
}
puts "scan ports, functional mode: $scan_checks timed checks"
if {$scan_checks > 0} {
  error "the functional mode times $scan_checks checks on the scan ports"
}

report_worst_slack -max > $build/reports/5_place_func_wns.txt
report_tns > $build/reports/5_place_func_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $build/reports/5_place_func_setup.txt
set table [open $build/reports/5_place_func_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  puts $table [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
puts "setup, functional mode: [exec cat $build/reports/5_place_func_wns.txt] [exec cat $build/reports/5_place_func_tns.txt]"
unset_case_analysis [get_ports {scan_en test_mode}]
