# Clock tree and timing reports

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the late clock arrivals at some pins at the slow corner, in ns
proc arrivals {pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        set time [expr {[$path arrival] * 1e9}]
        set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
      }
    }
    $paths finish
    lappend times $latest
  }
  return $times
}

# Return the mean, earliest and latest arrival over some pins
proc spread {pins clock} {
  set times [lsort -real [lmap time [arrivals $pins $clock] { expr {$time eq "" ? [continue] : $time} }]]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
}

# List the clock pins below a net as {pin group} pairs, through buffers,
# delay cells and regional gates. A gate's own clock pin is in group gate.
# The tree builder's dummy loads, with no output net, are left out.
proc clock_sinks {net {group ungated}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_sinks $output $group]
      }
    } elseif {$master eq "sg13g2_slgcp_1"} {
      regexp {^u_gate_([^.]+)} [$inst getName] -> region
      lappend found [list [pin_name $iterm] gate]
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet] $region]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found [list [pin_name $iterm] sram]
    } elseif {$master eq "sg13g2_mux2_2"} {
      lappend found [list [pin_name $iterm] mux]
    } elseif {[llength [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? 1 : [continue]} }]]} {
      lappend found [list [pin_name $iterm] $group]
    }
  }
  return $found
}

# Write the tree's figures at the slow corner, with the late derate
proc report_clock_tree {file_name} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [regexp {^u_clock_mux_(core|ring)\.} [$inst getName] -> domain]} {
      dict set roots $domain [[$inst findITerm X] getNet]
    }
  }
  set groups {}
  foreach entry [clock_sinks [dict get $roots core]] {
    dict lappend groups [lindex $entry 1] [lindex $entry 0]
  }
  set ring_pins [lmap entry [clock_sinks [dict get $roots ring]] { lindex $entry 0 }]
  set registers [concat {*}[dict values [dict remove $groups gate sram mux]]]
  set srams [dict get $groups sram]

  set report [open $file_name w]
  lassign [spread [concat $registers $srams] clk_core] mean earliest latest
  puts $report [format "insertion  mean %.3f, from %.3f to %.3f ns over %d registers and %d SRAM clock pins" \
    $mean $earliest $latest [llength $registers] [llength $srams]]
  puts $report [format "skew       %.3f ns" [expr {$latest - $earliest}]]
  lassign [spread $registers clk_core] register_mean
  lassign [spread $srams clk_core] sram_mean
  puts $report [format "SRAMs      %.3f ns before the register mean" [expr {$register_mean - $sram_mean}]]
  set gate_pins [lsort [dict get $groups gate]]
  set times [arrivals $gate_pins clk_core]
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  puts $report [format "gates      from %.3f to %.3f ns, spread %.0f ps" $first $last [expr {1000 * ($last - $first)}]]
  foreach pin $gate_pins time $times {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    puts $report [format "  %-26s %.3f ns at %6.0f %6.0f um" $pin $time [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach group [lsort [dict keys [dict remove $groups gate mux]]] {
    set pins [dict get $groups $group]
    puts $report [format "  %-10s %5d pins, mean %.3f, from %.3f to %.3f ns" $group [llength $pins] {*}[spread $pins clk_core]]
  }
  lassign [spread $registers clk_scan] core_scan
  lassign [spread $ring_pins clk_scan] ring_scan
  puts $report [format "shift      clk_scan mean %.3f ns at core registers, %.3f ns at ring registers" $core_scan $ring_scan]
  close $report
  puts [string trimright [read [set channel [open $file_name]]]]
  close $channel
}

# Report the worst slacks at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "flow: %s, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Put a delay cell in front of each pin short of a hold margin at either
# corner that has a nanosecond of setup slack to spare, in two rounds, and
# return the count. The cells are named PREFIX_N.
proc mend_hold {margin prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  for {set round 0} {$round < 2} {incr round} {
    set short {}
    foreach corner {fast slow} {
      foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        dict set short [get_full_name [$path pin]] 1
      }
    }
    set chosen {}
    foreach name [dict keys $short] {
      set setup_paths [find_timing_paths -corner slow -path_delay max -to [get_pins $name]]
      if {[llength $setup_paths] == 0 || [[lindex $setup_paths 0] slack] >= 1e-9} {
        lappend chosen $name
      }
    }
    foreach name $chosen {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set cell ${prefix}_$mended
      incr mended
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $cell -net_name ${cell}_net
    }
  }
  return $mended
}

# Report each planned clock net (trunk, tap, branches and heads) whose global
# route leaves the box of its pins by more than 50 um, and return the count
proc report_clock_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {50 * $dbu}]
  set detours 0
  foreach net [$block getNets] {
    if {![regexp {^clock_(trunk|tap|free|sram|bank|decoder|egress|spine)} [$net getName]] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set pin_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set route_box $pin_box
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set route_box [list [expr {min([lindex $route_box 0], [$box xMin])}] [expr {min([lindex $route_box 1], [$box yMin])}] \
        [expr {max([lindex $route_box 2], [$box xMax])}] [expr {max([lindex $route_box 3], [$box yMax])}]]
    }
    set beyond 0
    foreach low {0 1} high {2 3} {
      set beyond [expr {max($beyond, [lindex $pin_box $low] - [lindex $route_box $low], [lindex $route_box $high] - [lindex $pin_box $high])}]
    }
    if {$beyond > $margin} {
      incr detours
      puts [format "flow: clock net %s is routed %.0f um beyond its pins" [$net getName] [expr {double($beyond) / $dbu}]]
    }
  }
  puts "flow: $detours planned clock nets leave the box of their pins"
  return $detours
}

# Return every shape of a net's wire as a list of layer or via names and
# coordinates
proc wire_shapes {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Return the wire shapes of every planned clock net (trunk, tap, heads and
# branches) by name
proc planned_clock_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(trunk|tap|free|sram|bank|decoder|egress|spine)} [$net getName]] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set shapes [$net getName] [wire_shapes $net]
    }
  }
  return $shapes
}

# Report the planned clock nets whose wires differ from some earlier shapes,
# and return their count
proc compare_planned_clock_shapes {before} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name shapes} $before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_shapes $net] ne $shapes} {
      incr moved
      puts "flow: planned clock net $name was routed again"
    }
  }
  puts "flow: [expr {[dict size $before] - $moved}] of [dict size $before] planned clock nets kept their wires"
  return $moved
}

# Return the late clk_core arrival (ns) at a pin and the pins of its path,
# at the scenes whose name matches ::level_scene
set ::level_scene slow
proc late_clock_path {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $::level_scene \\S+ clk_core \\^ \\(clock prop" [$path tag]] &&
        ($worst eq "" || [$path arrival] > [$worst arrival])} {
      set worst $path
    }
  }
  $paths finish
  if {$worst eq ""} {
    return {}
  }
  return [list [expr {[$worst arrival] * 1e9}] [lreverse [lmap step [$worst pins] { get_full_name $step }]]]
}

# Write each clk_core sink's arrival split by tree level: trunk (root to the
# tap's output), branch (to the gate's clock pin, or to the top of an
# ungated group's tree), gate (through the gate and its driver), regional
# tree (to the input of the leaf buffer) and leaf. Return the lines.
proc report_clock_levels {file_name stage} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^u_clock_mux_core\.} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
      set root [[$inst findITerm X] getNet]
    }
  }
  sta::worst_slack_cmd max
  set cache {}
  set lines [list "# clk_core arrival by tree level (ns, late, $::level_scene corner), $stage" \
    "# region pin arrival trunk branch gate tree leaf"]
  foreach entry [clock_sinks $root] {
    lassign $entry sink region
    if {$region in {gate mux}} {
      continue
    }
    lassign [late_clock_path $sink] arrival pins
    if {$arrival eq ""} {
      error "no clk_core arrival at $sink"
    }
    set times {}
    foreach pin $pins {
      if {![dict exists $cache $pin]} {
        dict set cache $pin [expr {[string first / $pin] < 0 ? 0.0 : [lindex [late_clock_path $pin] 0]}]
      }
      lappend times [dict get $cache $pin]
    }
    set tap [lsearch -regexp $pins {^clock_tap/X$}]
    set entry_index [lsearch -regexp $pins {^u_gate_}]
    set root_index -1
    for {set index [expr {$tap + 1}]} {$index < [llength $pins]} {incr index} {
      set inst [file dirname [lindex $pins $index]]
      if {$entry_index >= 0} {
        if {$index <= $entry_index || [regexp {^u_gate_} $inst] || [regexp {^clock_.*_driver$} $inst]} {
          continue
        }
      } elseif {[regexp {^clock_(free|sram)$} $inst] ||
          (![regexp {^clock_(spine|pad|split|near|ring)_} $inst] && [regexp {^clock_\S+_[0-9]+$} $inst])} {
        continue
      } else {
        set entry_index $index
      }
      set root_index $index
      break
    }
    if {$tap < 0 || $entry_index < 0 || $root_index < 0} {
      error "cannot split the clock path to $sink into levels"
    }
    set leaf_index [expr {max($root_index, [llength $pins] - 3)}]
    lassign [lmap index [list $tap $entry_index $root_index $leaf_index] { lindex $times $index }] tap_time entry_time root_time leaf_time
    lappend lines [format "%s %s %.4f %.4f %.4f %.4f %.4f %.4f" $region $sink $arrival $tap_time \
      [expr {$entry_time - $tap_time}] [expr {$root_time - $entry_time}] [expr {$leaf_time - $root_time}] \
      [expr {$arrival - $leaf_time}]]
  }
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  puts "flow: clock levels of [expr {[llength $lines] - 2}] sinks written to $file_name"
  return $lines
}

# Count the global-route guides that cross a cut line 40 um long, 30 um from
# the central tap on each side, against the tracks that cross it. Metal4 runs
# upright and Metal5 across, so the north and south cuts count Metal4 and the
# east and west cuts Metal5.
proc report_tap_site {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst clock_tap]
  if {$tap eq "NULL"} {
    error "no clock_tap in the design"
  }
  lassign [[$tap findITerm X] getAvgXY] found tap_x tap_y

  set reach [expr {round(30 * $dbu)}]
  set half [expr {round(20 * $dbu)}]
  set cuts [list \
    north Metal4 [list [expr {$tap_x - $half}] [expr {$tap_y + $reach}] [expr {$tap_x + $half}] [expr {$tap_y + $reach}]] \
    south Metal4 [list [expr {$tap_x - $half}] [expr {$tap_y - $reach}] [expr {$tap_x + $half}] [expr {$tap_y - $reach}]] \
    east Metal5 [list [expr {$tap_x + $reach}] [expr {$tap_y - $half}] [expr {$tap_x + $reach}] [expr {$tap_y + $half}]] \
    west Metal5 [list [expr {$tap_x - $reach}] [expr {$tap_y - $half}] [expr {$tap_x - $reach}] [expr {$tap_y + $half}]]]
  set guides 0
  foreach {side layer line} $cuts {
    dict set crossings $side 0
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr guides
      set name [[$guide getLayer] getName]
      set box [$guide getBox]
      foreach {side layer line} $cuts {
        lassign $line x1 y1 x2 y2
        if {$name eq $layer && [$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
          dict incr crossings $side
        }
      }
    }
  }
  if {$guides == 0} {
    error "the design holds no global-route guides"
  }
  puts [format "flow: clock_tap at %.1f %.1f um" [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
  foreach {side layer line} $cuts {
    set tracks [expr {int(40.0 / 0.48)}]
    if {$layer eq "Metal5"} {
      set tracks [expr {int(40.0 / 0.42)}]
    }
    puts [format "flow: %-5s %s guides crossing a 40 um cut: %3d, tracks %3d" $side $layer [dict get $crossings $side] $tracks]
  }
}
