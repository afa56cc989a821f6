# Census check, bad input

# On a copy of the partition after its clock tree, give every hold buffer
# the largest buffer's master and every other cell its SLVT twin. Hold
# buffers then take over 10% of the cell area and SLVT cells over 28%.
# tests/targets/census.tcl must fail on the result:
#   openroad -exit -no_init tests/cases/bad_census.tcl
#   env LEVEL=voq_port DATABASE=build/voq_port/cases/bad_census.odb openroad -exit -no_init tests/targets/census.tcl
read_db build/voq_port/6_1_cts.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap the masters
set largest [$db findMaster BUFx24_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    $inst swapMaster $largest
  } elseif {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

file mkdir build/voq_port/cases
write_db build/voq_port/cases/bad_census.odb
