# Cell census

# Count the cells of a block by kind, with their area in um2
# Taps count toward utilization but not toward the cells. Fill and decap
# cells count toward neither. Hold buffers and clock buffers are found by
# the names that repair_timing and the tree builder give them.
proc cell_census {block} {
  set core [$block getCoreArea]
  set census [dict create core_area [expr {[$core dx] * [$core dy] / 1e6}] \
    cells 0 cell_area 0.0 macros 0 macro_area 0.0 tap_area 0.0 \
    holds 0 hold_area 0.0 clock_buffers 0 slvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr census macros
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict set census tap_area [expr {[dict get $census tap_area] + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr census cells
    dict set census cell_area [expr {[dict get $census cell_area] + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict incr census holds
      dict set census hold_area [expr {[dict get $census hold_area] + $area}]
    }
    if {[regexp {(^|/)clkbuf} [$inst getName]]} {
      dict incr census clock_buffers
    }
    if {[string match *_SL $name]} {
      dict incr census slvt
    }
  }
  dict with census {}
  dict set census utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  dict set census slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  dict set census hold_share [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0.0}]
  return $census
}
