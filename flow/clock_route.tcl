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

# Route the planned clock nets (trunk, tap, heads and branches) before any
# signal net. With the other nets set aside as special nets, which neither
# router routes, global routing takes each planned net's direct path, and
# detailed routing draws it with its rule. The signal nets are routed later
# around these wires. In r09 the global router took bank 2's branch 1.6 mm
# round the east deck to relieve the deck channel at the tap, which left
# u_gate_bank2 0.27 ns later than the other gates. The trees below the gates
# stay with the signal nets, because the route stage's repairs need
# estimated parasitics on them, and extracted ones stop the resizer from
# inserting buffers (r11).
set planned {}
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[regexp {^clock_(trunk|tap|free|sram|bank|decoder|egress)} [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    lappend planned $net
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
puts "flow: [llength $planned] planned clock nets routed ahead of the signal nets"

save_design 4_1_clock_route
