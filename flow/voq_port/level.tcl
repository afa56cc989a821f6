# voq_port implementation settings

set design voq_port
set macro_masters {fakeregfile_64x64 fakeram7_64x256}
set block_lefs {}
set block_libs {}
set sdc_files {constraints/voq_port_flow.sdc constraints/voq_port.sdc}
set signal_layers {M2 M5}
set scan_chains {core_clk {0 1 2} mac_clk {3}}

# Keep cells off the strap columns, the channel mouth where the detailed
# route stalls and the rail ends east of the last bank
set placement_steps {
  before_global {
    source flow/voq_port/place_straps.tcl
    source flow/voq_port/place_mouths.tcl
    source flow/voq_port/place_stubs.tcl
    source flow/voq_port/place_ties.tcl
  }
}

# Repair hold at global route on placement parasitics
# The global router's incremental update inside the hold repair stopped
# with GRT-0183 on a FIFO write-entry net at commit cce0a17 (flow/route.tcl).
set hold_repair_parasitics placement

# Route again the nets within 2 um of a marker that a route left, in the
# post-route repair (flow/eco.tcl); ECO_MARKER_RADIUS gives a trial another
# radius
set eco_marker_radius [expr {[info exists ::env(ECO_MARKER_RADIUS)] ? $::env(ECO_MARKER_RADIUS) : 2}]

# A repair round on an earlier round's layout gives every net a new guide
# and keeps the unchanged nets' wires, as the top does: on route 14's first
# round's layout, the incremental global route stopped the second round's
# slew repair with RSZ-0074 on a net whose guide reached one of its two pins
if {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne "6_3_fill"} {
  set eco_full_guides 1
  set eco_keep_wires 1
}
