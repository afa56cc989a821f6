# Buffer chains for bad cases

# Put a chain of buffers named PREFIX_K between a pin and its net, K
# counting from the net, as the flow names a late offset's cells
# The cells stand on the pin, which is enough for placement parasitics.
proc insert_chain {iterm prefix count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set number 1} {$number <= $count} {incr number} {
    set inst [odb::dbInst_create $block $master ${prefix}_$number]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net$number]
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
}

# Write the case's database beside a link to its source's SPEF
proc write_case {database spef} {
  file mkdir [file dirname $database]
  write_db $database
  set link [file rootname $database].spef
  file delete $link
  file link -symbolic $link [file normalize $spef]
}
