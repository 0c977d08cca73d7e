# Clock tree figures

source flow/checks/timing_session.tcl
set database [setting CHECK_DB build/flow/6_final.odb]
set work_dir [setting CHECK_OUT build/scripts/clock_tree]
set plan_database [setting CHECK_PLAN_DB build/flow/4_cts.odb]
set route_report [setting CHECK_ROUTE_CLOCK ""]
set figures_file [setting CHECK_FIGURES ""]
set run [setting CHECK_RUN ""]
set plan_run [setting CHECK_PLAN_RUN $run]
set title [setting CHECK_TITLE "Clock trunk latencies"]
set gating_doc [setting CHECK_GATING_DOC doc/gating.rst]
set target [setting CHECK_TARGET trunk-plan]
set gate_wrappers {u_gate_bank0 u_gate_bank1 u_gate_bank2 u_gate_bank3 u_gate_decoder u_gate_egress}
set script [info script]
set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "clock_tree: ok   $message"
    return 1
  }
  incr ::failures
  puts "clock_tree: FAIL $message"
  return 0
}

# Find the late arrival of the clk_core rising edge at a pin (ns) and its path
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop} [$path tag]] &&
        ($worst eq "" || [$path arrival] > [$worst arrival])} {
      set worst $path
    }
  }
  $paths finish
  if {$worst eq ""} {
    return {}
  }
  return [list [expr {[$worst arrival] * 1e9}] [lmap step [$worst pins] { get_full_name $step }]]
}

# Format one row of a list table
proc table_row {args} {
  return "   * - [join $args "\n     - "]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread_ps {values} {
  return [expr {1000 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
}

# Read each gate's clock pin arrival (ns) from the gates section of a flow
# clock report, keyed by the gate's wrapper
proc reported_gate_arrivals {file_name wrappers} {
  if {![file exists $file_name]} {
    error "global route clock report $file_name is missing"
  }
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines {^gates\s+from }]
  if {$start < 0} {
    error "no gates line in $file_name"
  }
  if {![regexp {^gates\s+from [0-9.]+ to [0-9.]+ ns, spread [0-9]+ ps$} [lindex $lines $start]]} {
    error "unparsed line in $file_name: [lindex $lines $start]"
  }
  set arrivals [dict create]
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![regexp {^\s+(u_gate_[^.\s]+)\.\S+/CLK\s+([0-9.]+) ns at } $line -> wrapper arrival]} {
      break
    }
    if {[dict exists $arrivals $wrapper]} {
      error "$file_name gives $wrapper twice"
    }
    dict set arrivals $wrapper $arrival
  }
  foreach wrapper $wrappers {
    if {![dict exists $arrivals $wrapper]} {
      error "$file_name gives no clock pin arrival for $wrapper"
    }
  }
  if {[dict size $arrivals] != [llength $wrappers]} {
    error "$file_name gives [dict size $arrivals] gates, not [llength $wrappers]"
  }
  return $arrivals
}

# Return the slower of the rising and falling slews (ns) at a pin
proc slew_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [list [sta::cmd_scene]] max 0 4]
    if {![string is double -strict $slew]} {
      error "unparsed slew '$slew' at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Find the one cell whose name matches a pattern and whose master has a pin
proc find_cell {pattern mterm} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm $mterm] ne "NULL" ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern with a pin $mterm, not one"
  }
  return [lindex $found 0]
}

# List the root mux, the central tap and the six gates, each with the pin timed
proc branches {} {
  set rows [list "root mux" [find_cell u_clock_mux_core.* X] X "central tap" [find_cell clock_tap X] X]
  foreach wrapper $::gate_wrappers {
    lappend rows $wrapper [find_cell $wrapper.* GCLK] CLK
  }
  return $rows
}

# Time the branch pins of the planning database and write them to the figures file
proc record_planned {} {
  global database figures_file

  puts "clock_tree: planned arrivals in $database at the slow corner, mode func, 5 % OCV"
  if {![file exists $database]} {
    error "planning database $database is missing"
  }
  set parasitics [open_timing $database slow constraints/func.sdc]
  if {![string match estimated* $parasitics]} {
    error "planning database $database holds detailed routing, so its parasitics are $parasitics"
  }
  sta::worst_slack_cmd max
  set lines {}
  foreach {row inst pin} [branches] {
    set arrival [lindex [late_arrival [get_pins [$inst getName]/$pin]] 0]
    if {$arrival eq ""} {
      error "clk_core does not reach $row in $database"
    }
    puts [format "clock_tree: planned %-14s %.3f ns" $row $arrival]
    lappend lines [list $row [format %.3f $arrival]]
  }
  set channel [open $figures_file w]
  puts $channel "# Planned arrivals (ns) from flow/checks/clock_tree.tcl on $database, parasitics estimated from placement"
  puts $channel [join $lines \n]
  close $channel
}

# Run the planning database in a session of its own, because a session
# holds one database, and read back its figures
proc planned_arrivals {} {
  global plan_database work_dir script

  if {![file exists $plan_database]} {
    error "planning database $plan_database is missing (set CHECK_PLAN_DB)"
  }
  file mkdir $work_dir
  set figures $work_dir/planned_arrivals.txt
  file delete $figures
  flush stdout
  if {[catch {exec env CHECK_DB=$plan_database CHECK_FIGURES=$figures \
      openroad -exit -no_init -threads [ord::thread_count] $script >@ stdout 2>@ stderr}]} {
    error "the planning session on $plan_database failed"
  }
  if {![file exists $figures]} {
    error "the planning session wrote no $figures"
  }

  # Read one row name and arrival per line
  set planned [dict create]
  set channel [open $figures]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count] || $count != 2 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      error "unparsed line in $figures: $line"
    }
    dict set planned {*}$line
  }
  close $channel
  return $planned
}

proc measure {} {
  global database work_dir plan_database route_report gate_wrappers run plan_run title gating_doc target

  if {![file exists $database]} {
    error "$database is missing"
  }
  set routed_gates {}
  if {$route_report ne ""} {
    set routed_gates [reported_gate_arrivals $route_report $gate_wrappers]
    puts "clock_tree: gate clock pins at global route from $route_report"
  } else {
    puts "clock_tree: note no global route clock report given (CHECK_ROUTE_CLOCK), so the plan leaves out the gates at global route"
  }
  set planned [planned_arrivals]

  puts "clock_tree: $database at the slow corner, mode func, 5 % OCV"
  set parasitics [open_timing $database slow constraints/func.sdc]
  puts "clock_tree: parasitics $parasitics"
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Specification targets
  set insertion_limit 2.7
  set skew_limit 0.6
  set gate_spread_limit 0.150
  set gated_share_limit 85.0

  # Gate spread at global route, leaving 16 ps for the drift to extraction
  set route_spread_limit 0.134

  # Time the root mux, the central tap and the six gates
  set rows {}
  set gates {}
  set gate_cells {}
  set gate_outputs {}
  foreach {row inst pin} [branches] {
    set arrival [lindex [late_arrival [get_pins [$inst getName]/$pin]] 0]
    if {$arrival eq ""} {
      error "clk_core does not reach $row"
    }
    if {![dict exists $planned $row]} {
      error "the planning session gave no arrival for $row"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set rows $row [dict create x $x y $y arrival $arrival planned [dict get $planned $row]]
    if {$pin eq "CLK"} {
      dict set gates $row $arrival
      dict set gate_cells $row $inst
      dict set gate_outputs [$inst getName]/GCLK $row
    }
    puts [format "clock_tree: %-14s at %4.0f, %4.0f um, %s %.3f ns, planned %.3f ns" \
      $row $x $y [expr {$pin eq "CLK" ? "clock pin" : "output"}] $arrival [dict get $planned $row]]
  }
  puts "clock_tree: found [dict size $gates] regional gates"

  # Load, delay and edge at each gate's output
  set gate_figures {}
  dict for {row inst} $gate_cells {
    set output [get_pins [$inst getName]/GCLK]
    set net [$output net]
    set output_arrival [lindex [late_arrival $output] 0]
    if {$net eq "NULL" || $output_arrival eq ""} {
      error "clk_core does not pass through $row"
    }
    set loads [expr {[llength [[sta::sta_to_db_net $net] getITerms]] - 1}]
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    set delay [expr {$output_arrival - [dict get $gates $row]}]
    set edge [slew_at $output]
    dict set gate_figures $row [list $loads $load $delay $edge]
    puts [format "clock_tree: %-14s output %d loads, %.1f fF, delay %.3f ns, edge %.3f ns" $row $loads $load $delay $edge]
  }

  # Sort the clock pins into gated flops, ungated flops and SRAMs
  set ungated {}
  set behind {}
  set srams {}
  set worst_pin ""
  set worst_arrival 0.0
  set blocked {}
  set pins [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
  foreach pin $pins {
    set name [get_full_name $pin]
    set found [late_arrival $pin]
    if {![llength $found]} {
      lappend blocked $name
      continue
    }
    lassign $found arrival steps
    if {$arrival > $worst_arrival} {
      set worst_arrival $arrival
      set worst_pin $name
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend srams [list $name $arrival]
      continue
    }
    set region ""
    foreach step $steps {
      if {[dict exists $gate_outputs $step]} {
        set region [dict get $gate_outputs $step]
        break
      }
    }
    if {$region eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend behind $region $arrival
    }
  }
  set gated [concat {*}[dict values $behind]]
  set flops [concat $gated $ungated]
  set sram_arrivals [lmap entry $srams { lindex $entry 1 }]
  puts "clock_tree: [llength $flops] flops and [llength $srams] SRAM clock pins on clk_core"

  # Leave out registers that clk_core reaches only through a path that mode
  # func holds off, such as the ring root mux's scan input
  if {[llength $blocked]} {
    puts "clock_tree: note [llength $blocked] register clock pins get no clk_core edge in mode func: [lrange $blocked 0 4]"
  }
  if {![llength $flops] || ![llength $srams]} {
    error "clk_core reaches [llength $flops] flops and [llength $srams] SRAM clock pins"
  }

  # Insertion delay and skew
  set all [concat $flops $sram_arrivals]
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  set over [llength [lmap arrival $all { expr {$arrival > $insertion_limit ? 1 : [continue]} }]]
  set met [expect {$latest <= $insertion_limit} [format "insertion delay %.3f ns at most %.1f ns (%s, %d pins over)" \
    $latest $insertion_limit $worst_pin $over]]
  set targets [list [list "Insertion delay" [format "%.1f ns or less" $insertion_limit] [format "%.3f ns" $latest] $met]]
  set skew [expr {$latest - $earliest}]
  set met [expect {$skew <= $skew_limit} [format "skew %.3f ns at most %.1f ns (arrivals %.3f to %.3f ns)" \
    $skew $skew_limit $earliest $latest]]
  lappend targets [list "Skew" [format "%.1f ns or less" $skew_limit] [format "%.3f ns" $skew] $met]

  # Skew between launch and capture of timed paths
  foreach side {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$side
    set text [sta::redirect_string_end]
    set clock_part [lindex [regexp -inline {Clock clk_core\n(?:[^\n]+\n)*?\s*(-?[0-9.]+) (?:setup|hold) skew} $text] 1]
    set uncertainty [lindex [regexp -inline {Clock clk_core\n(?:[^\n]+\n)*?\s*(-?[0-9.]+) clock uncertainty} $text] 1]
    if {$clock_part eq "" || $uncertainty eq ""} {
      error "report_clock_skew -$side gave no reading for clk_core"
    }
    puts [format "clock_tree: note %s skew of timed paths %.3f ns, of which %.3f ns is uncertainty" \
      $side $clock_part $uncertainty]
  }

  # Regional gates, from the clock stage to the measured database
  set planned_spread [spread_ps [lmap row [dict keys $gates] { dict get $planned $row }]]
  puts [format "clock_tree: note regional gate clock pins planned within %.0f ps of each other" $planned_spread]
  if {[dict size $routed_gates]} {
    set routed_spread [expr {round([spread_ps [dict values $routed_gates]])}]
    set met [expect {$routed_spread <= 1000 * $route_spread_limit} [format \
      "regional gate clock pins within %.0f ps of each other at global route, at most %.0f ps" \
      $routed_spread [expr {1000 * $route_spread_limit}]]]
    lappend targets [list "Spread of the gate clock pins at global route" \
      [format "%.0f ps or less" [expr {1000 * $route_spread_limit}]] [format "%.0f ps" $routed_spread] $met]
  }
  set gate_arrivals [dict values $gates]
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  set met [expect {$spread <= $gate_spread_limit} [format "regional gate clock pins within %.0f ps of each other, at most %.0f ps" \
    [expr {1000 * $spread}] [expr {1000 * $gate_spread_limit}]]]
  lappend targets [list "Spread of the gate clock pins" [format "%.0f ps or less" [expr {1000 * $gate_spread_limit}]] \
    [format "%.0f ps" [expr {1000 * $spread}]] $met]
  set share [expr {100.0 * [llength $gated] / [llength $flops]}]
  set met [expect {$share >= $gated_share_limit} [format "%.1f %% of clk_core flops behind the gates (%d of %d), at least %.0f %%" \
    $share [llength $gated] [llength $flops] $gated_share_limit]]
  lappend targets [list "clk_core flops behind the gates" [format "%.0f %% or more" $gated_share_limit] \
    [format "%.1f %% (%d of %d)" $share [llength $gated] [llength $flops]] $met]
  puts [format "clock_tree: note SRAM clock pins %+.3f ns against the flops' mean (%.3f to %.3f ns)" \
    [expr {[mean $sram_arrivals] - [mean $flops]}] [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

  # Write the trunk plan
  file mkdir $work_dir
  set plan [open $work_dir/trunk_plan.rst w]
  set source "$database and $plan_database"
  if {$run ne "" && $plan_run eq $run} {
    append source " of run $run"
  } elseif {$run ne ""} {
    set source "$database of run $run and $plan_database of run $plan_run"
  }
  puts $plan ".. Generated by flow/checks/clock_tree.tcl (make $target) from $source. Do not edit."
  puts $plan ""
  puts $plan $title
  puts $plan [string repeat = [string length $title]]
  puts $plan ""
  puts $plan "The table gives the late arrivals of the clk_core rising edge in mode func at the slow"
  puts $plan "corner (1.08 V, 125 C), with 5 % OCV. For the root mux and the central tap the arrival"
  puts $plan "is read at the cell's output, and for a regional gate at its clock pin. Measured figures"
  puts $plan "come from $database, with parasitics $parasitics."
  puts $plan "Planned figures are the clock stage's placement estimate. They time the same pins in"
  puts $plan "$plan_database at the same corner and mode, with parasitics estimated from placement."
  if {$run ne "" && $plan_run eq $run} {
    puts $plan "Both databases are from run $run."
  } elseif {$run ne ""} {
    puts $plan "The measured database is from run $run, the planning database from run $plan_run."
  }
  if {[dict size $routed_gates]} {
    puts $plan "Global route figures are given for the gates only, as read from $route_report,"
    puts $plan "which the global route stage writes after its timing repair."
  }
  puts $plan ""
  puts $plan ".. list-table::"
  puts $plan "   :header-rows: 1"
  puts $plan ""
  set stages [expr {[dict size $routed_gates] ? {Planned {Global route} Measured} : {Planned Measured}}]
  puts $plan [table_row Branch "Location (um)" {*}[lmap stage $stages { format "%s (ns)" $stage }] \
    Sinks "Sink mean (ns)" "Sink latest (ns)"]
  set blank [lrepeat [llength $stages] ""]
  dict for {name row} $rows {
    set cells [list $name [format "%.0f, %.0f" [dict get $row x] [dict get $row y]] [format %.3f [dict get $row planned]]]
    if {[dict exists $routed_gates $name]} {
      lappend cells [format %.3f [dict get $routed_gates $name]]
    } elseif {[dict size $routed_gates]} {
      lappend cells ""
    }
    lappend cells [format %.3f [dict get $row arrival]]
    if {![dict exists $gates $name]} {
      puts $plan [table_row {*}$cells "" "" ""]
      continue
    }
    if {![dict exists $behind $name]} {
      error "$name clocks no flop"
    }
    set arrivals [dict get $behind $name]
    set sinks [list [llength $arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts [format "clock_tree: %-14s %4d flops, mean %.3f ns, latest %.3f ns" $name {*}$sinks]
    puts $plan [table_row {*}$cells {*}[format "%d %.3f %.3f" {*}$sinks]]
  }
  if {[llength $ungated]} {
    puts $plan [table_row "ungated flops" "" {*}$blank [llength $ungated] \
      [format %.3f [mean $ungated]] [format %.3f [tcl::mathfunc::max {*}$ungated]]]
  }
  puts $plan [table_row "SRAM clock pins" "" {*}$blank [llength $srams] \
    [format %.3f [mean $sram_arrivals]] [format %.3f [tcl::mathfunc::max {*}$sram_arrivals]]]

  # Gate outputs on the measured database
  puts $plan ""
  puts $plan "Regional gates"
  puts $plan "--------------"
  puts $plan ""
  puts $plan "Each regional gate drives the cells on its output net. The table gives, on the measured"
  puts $plan "database at the same corner and derate, the count of those loads, the net's load (pins and"
  puts $plan "wire), the gate's delay from its clock pin to its output, and the output edge, which is"
  puts $plan "the slower of the rising and falling slews there."
  puts $plan ""
  puts $plan ".. list-table::"
  puts $plan "   :header-rows: 1"
  puts $plan ""
  puts $plan [table_row Gate Loads "Load (fF)" "Delay (ns)" "Edge (ns)"]
  dict for {row figures} $gate_figures {
    puts $plan [table_row $row {*}[format "%d %.1f %.3f %.3f" {*}$figures]]
  }

  # Targets against the measured figures
  puts $plan ""
  puts $plan "Targets"
  puts $plan "-------"
  puts $plan ""
  puts $plan "The specification's clock targets are read on the measured figures, over every clk_core"
  puts $plan "flop and SRAM clock pin."
  if {[dict size $routed_gates]} {
    puts $plan [format "The spread of the gate clock pins is also held to %.0f ps at global route, which leaves %.0f ps" \
      [expr {1000 * $route_spread_limit}] [expr {1000 * ($gate_spread_limit - $route_spread_limit)}]]
    puts $plan "for its drift to extraction."
  }
  puts $plan [format "At the clock stage the gate clock pins spread over %.0f ps, before the balance stage resizes" $planned_spread]
  puts $plan "the delay cells in front of the early gates on the global routes."
  puts $plan "The gates' enable rules and each gate's closed share on the workload are given in the clock"
  puts $plan "gating notes (``$gating_doc``)."
  puts $plan ""
  puts $plan ".. list-table::"
  puts $plan "   :header-rows: 1"
  puts $plan ""
  puts $plan [table_row Target Limit Measured Result]
  foreach target $targets {
    lassign $target name limit measured met
    puts $plan [table_row $name $limit $measured [expr {$met ? "pass" : "miss"}]]
  }
  close $plan
  puts "clock_tree: wrote $work_dir/trunk_plan.rst"
}

if {$figures_file ne ""} {
  if {[catch {record_planned} message]} {
    puts "clock_tree: FAIL $message"
    exit 1
  }
  puts "clock_tree: wrote $figures_file"
  exit 0
}

if {[catch {measure} message]} {
  puts "clock_tree: FAIL $message"
  exit 1
}
if {$failures} {
  puts "clock_tree: FAIL, $failures targets missed"
  exit 1
}
puts "clock_tree: PASS"
