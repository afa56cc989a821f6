# Cells thinned at the south mouth of FIFO macro 4's channel

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_fifo.g_word\\\[4\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set fifo [$inst getBBox]
  }
}

# Thin the rows below the channel's mouth
# The macro's read-data pins start 0.1 um above its south edge, and the
# admit stage's wires between the rows below the block and those above
# macro 4 climb the same channel, so the detailed route of placement 15
# with its strap strips left 10 of its last 14 markers at that corner. The
# cap keeps the pins of the admit stage's select cells away from it.
set x1 [expr {[$fifo xMax] / 1e3 - 3.0}]
set x2 [expr {[$fifo xMax] / 1e3 + 9.0}]
set y2 [expr {[$fifo yMin] / 1e3 - 2.0}]
create_blockage -region [list $x1 [expr {$y2 - 6.0}] $x2 $y2] -max_density 30
puts [format "rows thinned below FIFO macro 4's channel: %.1f to %.1f um" $x1 $x2]
