# Netlist and estimated parasitics of a top database

# For a trial before the top is routed in detail: run.py passes the
# database, which must hold a global route, and the folder to write to.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach master {fakeram7_64x256 fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(FLAT_DATABASE)
source $platform/setRC.tcl

# Write the netlist and the wires' parasitics from the global route
write_verilog $::env(FLAT_OUT)/voq.v
estimate_parasitics -global_routing -spef_file $::env(FLAT_OUT)/voq_estimated.spef
puts "flat: wrote $::env(FLAT_OUT)/voq.v and voq_estimated.spef"
