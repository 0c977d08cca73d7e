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

# Route the planned clock nets (trunk, tap, heads and branches) before any
# signal net. With the signal nets set aside as special nets, which neither
# router routes, global routing takes each planned net's direct path, and
# detailed routing draws it with its rule. The signal nets are routed later
# around these wires. In r09 the global router took bank 2's branch 1.6 mm
# round the east deck to relieve the deck channel at the tap, which left
# u_gate_bank2 0.27 ns later than the other gates.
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

# Fix the cells on the planned nets, so that no later legalization moves a
# pin from under its wire. The delay cells stay free, since the balance
# stage resizes them, and routing reconnects a pin that moves.
foreach net $planned {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_pad_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
puts "flow: [llength $planned] planned clock nets routed ahead of the signal nets"

save_design 4_1_clock_route
