# ECO 2 connections judged at global route

source flow/open.tcl
source flow/report.tcl
set out build/eco2/judge
file mkdir $out
open_design build/flow/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ten worst setup endpoints of release 1.3, from its extracted parasitics
read_spef -corner slow build/flow/6_final_slow.spef
read_spef -corner fast build/flow/6_final_fast.spef
set endpoints {}
set paths [find_timing_paths -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 9] {
  lappend endpoints [get_property $path endpoint]
}

# Slack at each endpoint, worst setup at the slow corner
proc endpoint_slacks {endpoints} {
  set slacks {}
  foreach pin $endpoints {
    set path [lindex [find_timing_paths -corner slow -path_delay max -to $pin] 0]
    dict set slacks [get_full_name $pin] [format %.3f [get_property $path slack]]
  }
  return $slacks
}

# Register clock arrivals at the slow corner: earliest, latest, and the leaf's sinks
proc clock_figures {leaf} {
  set earliest 1e9
  set latest -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -of_objects $pin]
    if {[string match "*ring*" [get_full_name $net]] || ![string match "*df*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    dict set sinks [get_full_name $pin] [format %.3f [get_property $pin arrival_max_rise]]
  }
  return [list [format %.3f $earliest] [format %.3f $latest] $sinks]
}

# Global-route parasitics before the change, for a like-for-like comparison
set extracted_slacks [endpoint_slacks $endpoints]
global_route -start_incremental
estimate_parasitics -global_routing
set before_slacks [endpoint_slacks $endpoints]
source flow/eco2_plan.tcl
set before_clock [clock_figures [dict get [eco2_plan $block] leaf]]

# Make the connections as the edit does, then route the changed nets
set ::eco2_judging 1
source flow/eco2_edit.tcl
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set after_slacks [endpoint_slacks $endpoints]
set after_clock [clock_figures [dict get $plan leaf]]

# Report
set channel [open $out/judge.txt w]
proc line {channel text} {
  puts $channel $text
  puts "judge: $text"
}
line $channel "## Ten worst setup endpoints of release 1.3, slow corner: extracted, then global-route estimate before and after"
foreach pin [dict keys $after_slacks] {
  line $channel [format "%-60s %8s %8s %8s" $pin [dict get $extracted_slacks $pin] [dict get $before_slacks $pin] \
    [dict get $after_slacks $pin]]
}
line $channel ""
line $channel "## Register clock arrivals, global-route estimate (before edit, after)"
line $channel "earliest [lindex $before_clock 0] [lindex $after_clock 0]  latest [lindex $before_clock 1] [lindex $after_clock 1]"
dict for {pin arrival} [lindex $after_clock 2] {
  set old [expr {[dict exists [lindex $before_clock 2] $pin] ? [dict get [lindex $before_clock 2] $pin] : "new"}]
  line $channel [format "%-60s %8s %8s" $pin $old $arrival]
}
close $channel
