# voq implementation settings

set design voq
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_2048x39}
set view_corner [dict get {SS slow FF fast TT typical} [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
# The routed partition's hand-off views, from the floorplan on, so that the
# top is placed and signed off on one abstract and one timing view
set block_lefs {build/voq_port/handoff/voq_port.lef}
set block_libs [list build/voq_port/handoff/voq_port_$view_corner.lib]
set sdc_files {constraints/voq_flow.sdc constraints/voq.sdc}
set signal_layers {M2 M7}
set scan_chains {core_clk {16 17 18 19 20 21 22} cfg_clk {23}}

# Keep no buffers from the placer's timing iterations. The buffers kept at
# an overflow of 0.19 set global placement diverging, which left a flop in
# the notch, and repair_design buffers the placed netlist anyway.
set placement_options {-keep_resize_below_overflow 0}

# Fix the port buffers and the write and fabric port registers at their
# pins for global placement, keep every cell out of the notch, give each
# partition's core reset a repeater chain before the first repair_design,
# so that the chains hang on the port buffer's own net, gate the scan ports
# with test_mode, repair setup before legalizing, and report the
# functional mode. Repair aims 20 ps above zero, because legalization took
# 9.8 ps from the free-index paths that it had brought to zero. Repair may
# swap cells on failing paths to SLVT. The SLVT cells with slack to spare
# then go back to LVT, those with the most slack first, until at most 26% of
# cells are SLVT, which keeps the limit of 28% with room for the later
# stages. Once legal, setup is repaired once more, aiming 5 ps above zero,
# and the moved cells legalized again: on route 8 the first repair stopped
# at -42.6 ps, legalization took the worst path to -48.0 ps, and a second
# repair on that placement reached -14.2 ps, with 7.1 um of displacement
# at most when legalized again.
set placement_steps {
  before_global {source flow/voq/place_ports.tcl}
  after_global {release_port_registers; clear_notch}
  before_repair {source flow/voq/place_resets.tcl}
  repair {
    source flow/voq/place_scan_ports.tcl
    repair_timing -setup -setup_margin 20 -repair_tns 100
    clear_notch
    source flow/voq/place_vt.tcl
    recover_slvt {100 60 30} 20 26
  }
  legalized {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 5 -repair_tns 100
    detailed_placement -max_displacement {100 50}
  }
  reports {source flow/voq/place_func.tcl}
}

# Let hold repair use the kit's RVT delay cells
# The platform bars every *xp* cell, the HB delay cells among them, so the
# hold repairs strung BUFx2 cells, 15,585 on route 10 (9.41% of the cell
# area). At FF an HB4xp67 takes 42 to 50 ps for 0.102 um2 and an HB1xp67
# 18 ps for 0.058 um2, where a BUFx2 takes 15 ps for 0.073 um2. The cells
# are freed only around each hold repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair hold after the tree and at global route
# On the floorplan with the read port's band, hold repair after the tree
# put in 7,149 buffers and legalized them all. Before the band, 732 of
# 14,686 found no site beside the read buffer's macros (DPL-0036).
set repair_hold 1

# Repair slew and load at global route while the overflow stays in one place
# On trial voq_route_4, 200 of its 229 edges over lay in one 5 by 25 um
# spot at the read buffer's pin edge. On trial voq_route_5, repair_design
# left 137 edges over, but the timing repair's 671 buffers and 622 resized
# cells, once legalized, took the next route to 1,368, with hold at -125
# ps on its detours, so the timing repair waits for an overflow of 50. The
# synthesis that keeps the RTL's register names left 415 edges over, 297 of
# them at that pin edge, and nothing near the corner.
set repair_design_overflow_limit 600

# Stop the detailed route after its twelfth rip-up pass
# On the congested route 3, from the fifth pass on, the count fell by about
# 2% a pass (1,806 to 1,626 over four passes of 3.3 minutes), which would
# have taken hours to the 64th. With no global-route overflow the passes
# after the fourth are short, and the partition's route fell from 29,503
# markers to 1,006 in nine passes. The markers left are read at sign-off.
set route_passes 12

# Route the whole top again after its post-route repair
# The incremental global route stopped the repair on routes 6 and 7 (see
# flow/eco.tcl), so the repair's layout gets new guides for every net and a
# whole detailed route, 31 minutes on route 7.
set eco_full_guides 1

# Keep the unchanged nets' wires in that whole route
# On route 10 the repair's estimate read -36.6 ps and the new route's
# extraction -78.0 ps. Of the 13,364 nets above 5 fF whose pins the repair
# left alone, 3,379 (25.3%) extracted with over 20% other capacitance or
# over 30% other resistance after the new route, at the same totals (151.8
# and 152.1 pF), so the routes that the repair had timed were replaced.
set eco_keep_wires 1

# Repair hold in the post-route repair with 15 ps of margin
# The whole route after the repair moves the clock wires too. On route 8 an
# output of partition 3 into the dequeue scheduler, left at 5 ps or more
# by the repair's estimate, read -10.2 ps at the slow corner at sign-off.
set eco_hold_margin 15
