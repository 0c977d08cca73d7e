# Clock tree figures

source flow/checks/timing_session.tcl
set database [setting CHECK_DB build/flow/6_final.odb]
set work_dir [setting CHECK_OUT build/scripts/clock_tree]
set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "clock_tree: ok   $message"
  } else {
    incr ::failures
    puts "clock_tree: FAIL $message"
  }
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc measure {} {
  global database work_dir

  puts "clock_tree: $database at the slow corner, mode func, 5 % OCV"
  if {![file exists $database]} {
    error "$database is missing"
  }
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

  # Find the six regional gates
  set gates {}
  set gate_outputs {}
  foreach wrapper {u_gate_bank0 u_gate_bank1 u_gate_bank2 u_gate_bank3 u_gate_decoder u_gate_egress} {
    set found [lmap inst [$block getInsts] {
      expr {[string match "$wrapper.*" [$inst getName]] && [[$inst getMaster] findMTerm GCLK] ne "NULL" ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
      error "$wrapper holds [llength $found] clock gate cells, not one"
    }
    set inst [lindex $found 0]
    set arrival [lindex [late_arrival [get_pins [$inst getName]/CLK]] 0]
    if {$arrival eq ""} {
      error "clk_core does not reach $wrapper"
    }
    set box [$inst getBBox]
    dict set gates $wrapper [dict create arrival $arrival \
      x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set gate_outputs [$inst getName]/GCLK $wrapper
  }
  puts "clock_tree: found [dict size $gates] regional gates"

  # Find the root mux
  set root [lmap inst [$block getInsts] {
    expr {[string match "u_clock_mux_core.*" [$inst getName]] && [[$inst getMaster] findMTerm X] ne "NULL" ? $inst : [continue]}
  }]
  if {[llength $root] != 1} {
    error "u_clock_mux_core holds [llength $root] cells, not one"
  }
  set root_arrival [lindex [late_arrival [get_pins [[lindex $root 0] getName]/X]] 0]
  if {$root_arrival eq ""} {
    error "clk_core does not reach the root mux"
  }
  set box [[lindex $root 0] getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts [format "clock_tree: root mux at %4.0f, %4.0f um, output %.3f ns" $root_x $root_y $root_arrival]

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
  expect {$latest <= $insertion_limit} [format "insertion delay %.3f ns at most %.1f ns (%s, %d pins over)" \
    $latest $insertion_limit $worst_pin $over]
  expect {$latest - $earliest <= $skew_limit} [format "skew %.3f ns at most %.1f ns (arrivals %.3f to %.3f ns)" \
    [expr {$latest - $earliest}] $skew_limit $earliest $latest]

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

  # Regional gates
  set gate_arrivals [lmap {name gate} $gates { dict get $gate arrival }]
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  expect {$spread <= $gate_spread_limit} [format "regional gate clock pins within %.0f ps of each other, at most %.0f ps" \
    [expr {1000 * $spread}] [expr {1000 * $gate_spread_limit}]]
  set share [expr {100.0 * [llength $gated] / [llength $flops]}]
  expect {$share >= $gated_share_limit} [format "%.1f %% of clk_core flops behind the gates (%d of %d), at least %.0f %%" \
    $share [llength $gated] [llength $flops] $gated_share_limit]
  puts [format "clock_tree: note SRAM clock pins %+.3f ns against the flops' mean (%.3f to %.3f ns)" \
    [expr {[mean $sram_arrivals] - [mean $flops]}] [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

  # Write the trunk plan
  file mkdir $work_dir
  set plan [open $work_dir/trunk_plan.rst w]
  puts $plan ".. Generated by flow/checks/clock_tree.tcl (make trunk-plan) from $database. Do not edit."
  puts $plan ""
  puts $plan "Clock trunk latencies"
  puts $plan "====================="
  puts $plan ""
  puts $plan "Late arrivals of the clk_core rising edge in mode func at the slow corner (1.08 V, 125 C),"
  puts $plan "with 5 % OCV and parasitics $parasitics."
  puts $plan ""
  puts $plan ".. list-table::"
  puts $plan "   :header-rows: 1"
  puts $plan ""
  puts $plan "   * - Branch\n     - Location (um)\n     - Clock pin (ns)\n     - Sinks\n     - Sink mean (ns)\n     - Sink latest (ns)"
  puts $plan [format "   * - root mux\n     - %.0f, %.0f\n     - %.3f (output)\n     - \n     - \n     - " \
    $root_x $root_y $root_arrival]
  dict for {name gate} $gates {
    if {![dict exists $behind $name]} {
      error "$name clocks no flop"
    }
    set arrivals [dict get $behind $name]
    set row [list $name [dict get $gate x] [dict get $gate y] [dict get $gate arrival] [llength $arrivals] \
      [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts [format "clock_tree: %-14s at %4.0f, %4.0f um, clock pin %.3f ns, %4d flops, mean %.3f ns, latest %.3f ns" {*}$row]
    puts $plan [format "   * - %s\n     - %.0f, %.0f\n     - %.3f\n     - %d\n     - %.3f\n     - %.3f" {*}$row]
  }
  if {[llength $ungated]} {
    puts $plan [format "   * - ungated flops\n     - \n     - \n     - %d\n     - %.3f\n     - %.3f" [llength $ungated] \
      [mean $ungated] [tcl::mathfunc::max {*}$ungated]]
  }
  puts $plan [format "   * - SRAM clock pins\n     - \n     - \n     - %d\n     - %.3f\n     - %.3f" [llength $srams] \
    [mean $sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  close $plan
  puts "clock_tree: wrote $work_dir/trunk_plan.rst"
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
