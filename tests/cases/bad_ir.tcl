# Bad IR case: one cell 2.3% below the supply

set folder build/voq/cases/bad_ir
file mkdir $folder
foreach {net good bad block} {VDD 0.695 0.684 0.62 VSS 0.004 0.016 0.08} {
  set handle [open $folder/$net.voltage.csv w]
  puts $handle "Instance,Terminal,Layer,X location,Y location,Voltage"
  puts $handle "u_axi/_350_,$net,M1,300.0000,10.0000,$good"
  puts $handle "u_enqueue/u_write_arbiter/_100_,$net,M1,250.0000,240.0000,$bad"
  puts $handle "u_port0,$net,M1,123.8640,46.2810,$block"
  close $handle
}
puts "bad_ir: $folder"
