# Floorplan check, bad input

# Turn one FIFO macro and move one core-side pin to the MAC edge on a copy
# of the placed partition. tests/check_floorplan.py must fail on the result:
#   openroad -exit -no_init tests/cases/bad_floorplan.tcl
#   openroad -exit -no_init -python tests/check_floorplan.py voq_port build/voq_port/cases/bad_floorplan.odb
read_db build/voq_port/5_place.odb
set block [ord::get_db_block]

# Turn a FIFO macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# Move frm_ready to the west edge
source flow/pins.tcl
place_pin_line frm_ready M4 0 45.0 0 0

file mkdir build/voq_port/cases
write_db build/voq_port/cases/bad_floorplan.odb
