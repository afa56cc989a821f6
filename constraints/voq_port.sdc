# voq_port interfaces and exceptions

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate,
# on their setup checks too.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mac [at_mean_arrival mac_clk]

# MAC input
set mac_inputs [get_ports {mac_valid mac_queue[*] mac_data[*]}]
set_input_delay {*}$mac -max 1200 $mac_inputs
set_input_delay {*}$mac -min 0 $mac_inputs

# Requests from the top, registered on entry
set requests [get_ports {enq_* deq_* cfg_req_*}]
set_input_delay {*}$core -max 600 $requests
set_input_delay {*}$core -min 0 $requests

# Frame handshake
set_input_delay {*}$core -max 500 [get_ports frm_ready]
set_input_delay {*}$core -min 0 [get_ports frm_ready]

# Outputs to the top, each from a flop
set responses [get_ports {frm_valid frm_last frm_queue[*] frm_cells[*] frm_data[*] backlog[*] cfg_rsp_*}]
set_output_delay {*}$core -max 600 $responses
set_output_delay {*}$core -min 0 $responses

# Test ports
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 300 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$mac -max 300 [get_ports scan_in[3]]
set_input_delay {*}$mac -min 0 [get_ports scan_in[3]]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 300 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_output_delay {*}$mac -max 300 [get_ports scan_out[3]]
set_output_delay {*}$mac -min 0 [get_ports scan_out[3]]

# Clock-domain crossings
set bound [get_property [get_clocks core_clk] period]

# A raw reset reaches only its synchronizer, and in test mode the bypass
# beside it. Its release is resampled there, and the block bounds the whole
# path to one core cycle. The partition takes the half of it from its own
# pin, the top the half up to that pin, so bound the path here to half a
# core cycle and drop the hold and removal checks.
set raw_resets [get_ports {core_rst_n mac_rst_n}]
set_max_delay -ignore_clock_latency [expr {$bound / 2}] -from $raw_resets
set_false_path -hold -from $raw_resets

# Gray pointers and reset indications enter the other domain only through a
# two-flop synchronizer. Bound them to one core cycle so that the bits of a
# pointer arrive together, and drop the hold check on the asynchronous edge.
set first_stages [get_cells -hierarchical *stage1*]
set_max_delay -ignore_clock_latency $bound -to $first_stages
set_false_path -hold -to $first_stages
