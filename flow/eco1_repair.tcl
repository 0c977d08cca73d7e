# ECO 1 repair of the new and changed nets

source flow/open.tcl
source flow/report.tcl
source flow/eco1_common.tcl
open_design build/eco1/flow/6_1_edit.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out build/eco1/flow
set reports $out/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Read the edits' cells and nets
set new_insts {}
set channel [open $reports/eco_cells.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1: no cell $name"
    }
    lappend new_insts $inst
  }
}
close $channel
set open_nets {}
set removed_nets 0
set clock_leaves {}
set channel [open $reports/eco_nets.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^clock_leaf (\S+)$} $line -> name]} {
    dict set clock_leaves $name 1
  }
  if {[regexp {^changed (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr removed_nets
      continue
    }
    dict set open_nets [$net getName] $net
  }
}
close $channel
puts "eco1: [llength $new_insts] new cells, [dict size $open_nets] changed nets and $removed_nets removed ones"

# Hold every other net as it is, and every cell that meets only such nets,
# so that the repair works only on the new and changed nets: it may buffer
# them and size their drivers and loads
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch true
    lappend kept_nets $net
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set touched 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $open_nets [$net getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $inst setDoNotTouch true
    lappend kept_insts $inst
  }
}
puts "eco1: [llength $kept_insts] cells and [llength $kept_nets] nets held"

# Route every net globally, with the changed ones afresh, and time the
# design on the global routes
foreach net [dict values $open_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 100 -congestion_report_file $reports/repair_congestion.rpt
estimate_parasitics -global_routing
report_corners "ECO edits on global routes"

# Report the paths through the new cells before the repair
proc new_pins {} {
  global new_insts
  set pins {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
report_checks -corner slow -path_delay max -through [new_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/repair_setup_before.rpt
report_checks -corner fast -path_delay min -through [new_pins] -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/repair_hold_before.rpt

# Repair slew, capacitance and fanout, then setup and hold, with the route
# stage's margins. The repair runs outside an incremental global route,
# which would take the wires off every net of a cell that it resizes, start
# cells whose masters are given back below included.
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -allow_setup_violations

# Give every start cell that the repair resized its own master back, since a
# wider cell would overlap its neighbours where it stands, and its pins would
# move under the wires of every net it meets
set start_cells {}
set channel [open $reports/start_cells.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+) (\S+)$} $line -> name master]} {
    dict set start_cells $name $master
  }
}
close $channel
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $start_cells $name]]
    incr restored
  }
}
puts "eco1: $restored resized start cells given their own masters back"

# Legalize the new cells around the start cells, which stay where they are,
# and off the rows under the clock wires that stay too
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages [block_clock_wires $block $clock_leaves]
detailed_placement
remove_blockages $blockages
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_corners "ECO repaired on global routes"
report_checks -corner slow -path_delay max -through [new_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/repair_setup.rpt
report_checks -corner fast -path_delay min -through [new_pins] -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_drv.rpt

# Release the holds before the database is written
foreach inst $kept_insts {
  $inst setDoNotTouch false
}
foreach net $kept_nets {
  $net setDoNotTouch false
}
check_placement -verbose
write_db $out/6_2_repair.odb
puts "eco1: wrote $out/6_2_repair.odb"
