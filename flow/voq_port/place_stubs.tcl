# Cells off the rail ends east of the last bank

set block [ord::get_db_block]
set east_bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && ($east_bank eq {} || [[$inst getBBox] xMax] > [$east_bank xMax])} {
    set east_bank [$inst getBBox]
  }
}

# Keep the first 1.5 um of these rows empty
# The rows start past the bank's pin channel, whose straps they don't
# reach, so each rail runs 4.7 um from its first strap to a dead end. On
# route 12 a clock buffer at that end set the VSS drop at 1.026% against
# 1.0%. A strap pair inside these rows would drop via stacks across the
# strip's M3 and M4 tracks beside the beat flops, so the cells stay off the
# rail ends instead.
set strip_left 1e9
set strip_bottom 1e9
set strip_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$east_bank xMax]} {
    set strip_left [expr {min($strip_left, [$box xMin])}]
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}
set endcap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set x1 [expr {($strip_left + $endcap) / 1e3}]
set x2 [expr {$x1 + 1.5}]
create_blockage -region [list $x1 [expr {$strip_bottom / 1e3}] $x2 [expr {$strip_top / 1e3}]]
puts [format "rail ends kept clear east of the last bank: %.3f to %.3f um, %.2f to %.2f um high" \
  $x1 $x2 [expr {$strip_bottom / 1e3}] [expr {$strip_top / 1e3}]]
