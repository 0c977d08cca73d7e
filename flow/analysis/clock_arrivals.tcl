# Clock cell arrivals at one stage

source flow/checks/timing_session.tcl
source flow/report.tcl
set database [setting ANALYSIS_DB build/flow/6_final.odb]
set parasitics [setting ANALYSIS_PARASITICS extracted]
set table [setting ANALYSIS_OUT build/analysis/clock_arrivals.txt]
set spef_out [setting ANALYSIS_SPEF_OUT ""]
if {![file exists $database]} {
  error "database $database is missing"
}

# Read the slow corner and mode func as the timing session does
lassign [dict get $corner_views slow] cells macros
read_liberty $platform_dir/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$macros.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source $platform_dir/setRC.tcl

# Set the parasitics of the stage: the clock stage's placement estimate,
# the global routes stored in the database, or an extracted SPEF file
set estimate_args {}
if {$spef_out ne ""} {
  set estimate_args [list -spef_file $spef_out]
}
switch $parasitics {
  placement {
    set_wire_rc -clock -resistance 0.8e-3 -capacitance [expr {1.6e-4 * 1.12}]
    estimate_parasitics -placement {*}$estimate_args
  }
  global_route {
    # Scale the layer capacitance here, because open.tcl's proc sets it per
    # corner of the flow's two-corner session, and this session has one
    foreach line [split [exec cat $platform_dir/setRC.tcl] \n] {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        set index [lsearch -exact $arguments -capacitance]
        if {$index >= 0} {
          lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * 1.12}]
        }
        $command {*}$arguments
      }
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    estimate_parasitics -global_routing {*}$estimate_args
  }
  extracted {
    set spef [setting ANALYSIS_SPEF [file rootname $database].spef]
    if {![file exists $spef]} {
      error "SPEF $spef is missing"
    }
    read_scaled_spef $spef slow
  }
  default {
    error "unknown parasitics $parasitics"
  }
}
puts "clock_arrivals: $database, parasitics $parasitics"
sta::worst_slack_cmd max

# Walk the clk_core tree from the root mux down to the register clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst u_clock_mux_core.u_cell]
if {$root eq "NULL"} {
  error "no root mux u_clock_mux_core.u_cell"
}
set queue [list [list $root 0 root]]
set rows {}
set sinks 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry inst level parent
  set master [[$inst getMaster] getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {A A0 A1 CLK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {$input eq "" || [[$iterm getMTerm] getName] in {A0 CLK}} {
      set input $iterm
    }
  }
  lassign [$inst getLocation] x y
  set in_pin [expr {$input eq "" ? "" : [pin_name $input]}]
  set out_pin [expr {$output eq "" ? "" : [pin_name $output]}]
  set in_arrival [expr {$in_pin eq "" ? 0.0 : [get_property [get_pins $in_pin] arrival_max_rise]}]
  set in_slew [expr {$in_pin eq "" ? 0.0 : [get_property [get_pins $in_pin] slew_max_rise]}]
  set out_arrival [expr {$out_pin eq "" ? 0.0 : [get_property [get_pins $out_pin] arrival_max_rise]}]
  set out_slew [expr {$out_pin eq "" ? 0.0 : [get_property [get_pins $out_pin] slew_max_rise]}]
  set net_name -
  set loads 0
  set register_loads 0
  if {$output ne ""} {
    set net [$output getNet]
    set net_name [$net getName]
    foreach load [$net getITerms] {
      if {$load eq $output} {
        continue
      }
      incr loads
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp|mux2|antenna)} $load_master]} {
        lappend queue [list $load_inst [expr {$level + 1}] [$inst getName]]
      } else {
        incr register_loads
        incr sinks
        lassign [$load_inst getLocation] sink_x sink_y
        set sink_pin [pin_name $load]
        lappend rows [format "sink %s %s %d %s %.1f %.1f %.4f %.4f - - - - -" $sink_pin $load_master \
          [expr {$level + 1}] [$inst getName] [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}] \
          [get_property [get_pins $sink_pin] arrival_max_rise] [get_property [get_pins $sink_pin] slew_max_rise]]
      }
    }
  }
  lappend rows [format "cell %s %s %d %s %.1f %.1f %.4f %.4f %.4f %.4f %s %d %d" [$inst getName] $master $level $parent \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $in_arrival $in_slew $out_arrival $out_slew $net_name $loads $register_loads]
}

# Write the table
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "# clk_core tree, late rise at the slow corner, $database, parasitics $parasitics"
puts $channel "# kind name master level parent x y in_arrival in_slew out_arrival out_slew net loads register_loads"
puts $channel [join $rows \n]
close $channel
puts "clock_arrivals: [llength $rows] rows, $sinks register clock pins, written to $table"
