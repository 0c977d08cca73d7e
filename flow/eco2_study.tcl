# ECO 2 feasibility study

source flow/checks/timing_session.tcl
source flow/eco2_plan.tcl
set database [setting STUDY_DB build/flow/6_final.odb]
set out [setting STUDY_OUT build/eco2/study]
file mkdir $out
puts "study: [open_timing $database slow constraints/func.sdc]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [eco2_plan $block]
set report [open $out/study.txt w]

proc say {text} {
  global report
  puts $report $text
  puts "study: $text"
}

# Tapped nets with their drivers, loads and layers
say "## Tapped nets"
say [format "%-34s %-40s %6s %6s  %s" net driver loads after layers]
foreach {role net change} [dict get $plan tapped] {
  set loads [llength [net_loads $net]]
  set after [expr {$loads + $change}]
  set layers [net_layers $net]
  set high [expr {[dict exists $layers Metal5] || [llength [lsearch -all -glob [dict keys $layers] Via4*]]}]
  say [format "%-34s %-40s %6d %6d  %s%s" "$role [$net getName]" [net_driver $net] $loads $after \
    [dict keys $layers] [expr {$high ? "  METAL5" : ""}]]
  if {$after > 8} {
    say "FAIL $role would drive $after loads"
  }
  if {$high} {
    say "FAIL $role has Metal5 or Via4 wiring and is rerouted"
  }
}

# Spares used, each with its function
say ""
say "## Spares used"
foreach {function name} [dict get $plan spares] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  say [format "%-28s %-22s %-16s %8.2f %8.2f" $function $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# New wires, as the distance between the pins that each joins
say ""
say "## New connections"
foreach {from to} [dict get $plan wires] {
  say [format "%-44s -> %-44s %7.1f um" $from $to [pin_distance $block $from $to]]
}

# Loads of the valid stage and the register pins that each reaches
say ""
say "## Gap term"
foreach net [dict get $plan stage_nets] {
  foreach iterm [net_loads $net] {
    set ends [forward_registers $iterm]
    set inside [inside_gap_cones $ends]
    set moved [expr {[lsearch -exact [dict get $plan stage_loads] [iterm_name $iterm]] >= 0}]
    say [format "%-34s %-8s %-6s %s" [iterm_name $iterm] [expr {$inside ? "inside" : "outside"}] \
      [expr {$moved ? "moved" : "kept"}] [join $ends " "]]
    if {$inside != $moved} {
      say "FAIL [iterm_name $iterm] is [expr {$inside ? "inside" : "outside"}] the cones but [expr {$moved ? "moved" : "kept"}]"
    }
  }
}

# Read-back point against the lane data path
say ""
say "## Read-back"
set point [dict get $plan readback_pin]
say "register-side pin [iterm_name $point] on [[$point getNet] getName], lane data enters at [iterm_name [dict get $plan lane_pin]]"
report_checks -through [get_pins [iterm_name $point]] -format end -group_path_count 1 > $out/readback_slack.txt
report_checks -to [get_pins [iterm_name [dict get $plan readback_d]]] -path_delay max -format full_clock_expanded \
  -fields {cap slew fanout} -digits 3 > $out/readback_path.txt
say "worst path through the read-back point: [slack_through $point] ns"

# Ungated core leaves near the new flop, with the arrival at their sinks
say ""
say "## Clock leaves within 120 um of the flop"
set flop [$block findInst [dict get $plan flop]]
lassign [$flop getLocation] flop_x flop_y
set earliest 1e9
set latest -1e9
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -of_objects $pin]
  if {![string match "*df*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string match "*ring*" [get_full_name $net]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
say [format "core registers: earliest %.3f ns, latest %.3f ns, spread %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match "clknet_*leaf_clock_free*" [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu)}]
  if {$distance > 120} {
    continue
  }
  set arrivals {}
  foreach iterm [net_loads $net] {
    lappend arrivals [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
  }
  say [format "%-44s sinks %d  driver %-14s %6.1f um  arrival %.3f to %.3f ns" [$net getName] [llength $arrivals] \
    [[[$driver getInst] getMaster] getName] $distance [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
say "chosen leaf: [dict get $plan leaf]"

close $report
puts "study: wrote $out/study.txt"
