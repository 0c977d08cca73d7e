# Clock route

source flow/open.tcl
source flow/report.tcl
open_design build/flow/4_cts.odb
set block [ord::get_db_block]
set reports build/flow/reports
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Keep the clock's inner nets on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Find every pin's access points while all nets are still signal nets.
# Detailed routing below skips the pins of the nets set aside, and a later
# detailed route that finds those pins without points stops with DRT-1231.
pin_access

# Route the clock nets before any signal net. With the signal nets set aside
# as special nets, which neither router routes, global routing takes each
# clock net's direct path, and detailed routing draws it, the planned nets
# (trunk, tap, heads and branches) with their rule. The signal nets are
# routed later around these wires. In r09 the global router took bank 2's
# branch 1.6 mm round the east deck to relieve the deck channel at the tap,
# which left u_gate_bank2 0.27 ns later than the other gates, and a trial
# stitching of the scan chains saw the decoder tree's root net detour too.
set clock_nets {}
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    $net setSpecial
    lappend aside $net
  }
}
global_route -congestion_iterations 100
report_clock_detours
detailed_route -output_drc $reports/clock_route_drc.rpt -verbose 1
foreach net $aside {
  $net clearSpecial
}

# Fix the planned buffers, so that no later legalization moves a pin from
# under its wire. A register or delay cell that moves is reconnected by the
# detailed route of all nets.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|free|sram|bank|decoder|egress)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
puts "flow: [llength $clock_nets] clock nets routed ahead of the signal nets"

save_design 4_1_clock_route
