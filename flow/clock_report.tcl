# Clock network report

source flow/checks/timing_session.tcl
source flow/open.tcl
set stage [setting CLOCK_STAGE cts]
set stage_databases {cts 4_cts balance 4_1_balance final 6_final}
set shares_file [setting CLOCK_SHARES build/scripts/clock_shares/shares.txt]
set signoff_power [setting CLOCK_SIGNOFF_POWER ""]
set report_file [setting CLOCK_OUT build/flow/reports/clock_network_$stage.txt]
set lines {}

# Specification and sign-off limits
set insertion_limit 2.7
set skew_limit 0.6
set gate_spread_limit 0.150
set slew_limit 0.150

proc add {args} {
  lappend ::lines [format {*}$args]
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc pins_of {net} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Return the net on the one connected output of an instance, or NULL
proc output_net {inst} {
  set net NULL
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      set net [$pin net]
    }
  }
  $iterator finish
  return $net
}

proc input_count {inst} {
  set count 0
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    if {[get_property [$iterator next] direction] eq "input"} {
      incr count
    }
  }
  $iterator finish
  return $count
}

proc append_to {name field value} {
  global nets
  set values [dict get $nets $name $field]
  lappend values $value
  dict set nets $name $field $values
}

# Walk a clock net and everything below it. Each net records its driver, its
# register clock pins and its clock cells (buffers, inverters, delay cells,
# gates and the tree builder's dummy loads); each cell its input and output.
proc walk {net} {
  global nets cells register_pins
  set name [get_full_name $net]
  if {[dict exists $nets $name]} {
    return
  }
  dict set nets $name [dict create net $net registers {} roots {} others {} children {}]
  foreach pin [pins_of $net] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    if {[$pin is_driver]} {
      dict set nets $name driver $inst_name
      continue
    }
    if {[$inst find_pin GCLK] ne "NULL" && [$pin port_name] eq "CLK"} {
      set kind gate
      set output [[$inst find_pin GCLK] net]
    } elseif {[dict exists $register_pins $pin]} {
      append_to $name registers $pin
      continue
    } elseif {[string match u_clock_mux_* $inst_name]} {
      append_to $name roots $inst_name
      continue
    } elseif {[input_count $inst] != 1} {
      append_to $name others [get_full_name $pin]
      continue
    } else {
      set output [output_net $inst]
      set kind [expr {$output eq "NULL" ? "dummy" : "cell"}]
    }
    set output_name [expr {$output eq "NULL" ? "" : [get_full_name $output]}]
    dict set cells $inst_name [dict create inst $inst master [get_property $inst ref_name] kind $kind \
      input $name output $output_name]
    append_to $name children $inst_name
    if {$output ne "NULL"} {
      walk $output
    }
  }
}

# Sum what lies below a net: gates, register pins, SRAM pins and root muxes
proc cone {name} {
  global nets cells cones
  if {[dict exists $cones $name]} {
    return [dict get $cones $name]
  }
  set gates {}
  set registers [llength [dict get $nets $name registers]]
  set srams [llength [lmap pin [dict get $nets $name registers] { expr {[is_sram $pin] ? 1 : [continue]} }]]
  set roots [llength [dict get $nets $name roots]]
  foreach child [dict get $nets $name children] {
    if {[dict get $cells $child kind] eq "gate"} {
      lappend gates $child
    }
    set output [dict get $cells $child output]
    if {$output ne ""} {
      set below [cone $output]
      lappend gates {*}[dict get $below gates]
      incr registers [dict get $below registers]
      incr srams [dict get $below srams]
      incr roots [dict get $below roots]
    }
  }
  set result [dict create gates [lsort -unique $gates] registers $registers srams $srams roots $roots]
  dict set cones $name $result
  return $result
}

proc is_sram {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Label the clock cells below a net, which lies on the trunk, at the tap, on
# a head, branch or group, in a gated region or in the ring tree. Below the
# tap a cell with a gate in its cone is a branch and one without is a head.
# A head's loads start the ungated groups and SRAM decks, each named after
# its first branch buffer. A cell whose cone ends at the ring root mux alone
# feeds clk_core to its scan input.
proc label {name context row} {
  global nets cells labels group_roots region_roots
  foreach child [dict get $nets $name children] {
    set cell [dict get $cells $child]
    set output [dict get $cell output]
    if {[dict get $cell kind] eq "gate"} {
      set region [gate_region $child]
      dict set labels $child $region
      dict set region_roots $region $output
      label $output region $region
      continue
    }
    if {[dict exists $labels $child]} {
      continue
    }
    if {$output ne "" && $context ni {region ring} && [dict get [cone $output] registers] == 0 && [dict get [cone $output] roots]} {
      dict set labels $child "scan feed"
      label $output group "scan feed"
      continue
    }
    if {[dict get $cell kind] eq "dummy" || $context in {region ring group}} {
      dict set labels $child $row
      if {$output ne ""} {
        label $output $context $row
      }
      continue
    }
    if {[llength [dict get [cone $output] gates]]} {
      dict set labels $child branches
      label $output branch branches
    } elseif {$context eq "tap"} {
      dict set labels $child heads
      label $output head heads
    } else {
      regsub {_[0-9]+$} [regsub {^clock_} $child ""] "" group
      dict set labels $child $group
      dict set group_roots $group $output
      label $output group $group
    }
  }
}

proc gate_region {inst_name} {
  if {[regexp {^u_gate_([^./]+)} $inst_name -> region]} {
    return $region
  }
  return $inst_name
}

# Find the late clk_core rising arrival (ns) at a pin at the slow corner
proc slow_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop} [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clk_core arrival at [get_full_name $pin] at the slow corner"
  }
  return $latest
}

# Return the slower of the rising and falling slews (ns) at a pin at a corner
proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
    if {![string is double -strict $slew]} {
      error "unparsed slew '$slew' at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc load_ff {net corner} {
  return [expr {[$net capacitance [sta::find_scene $corner] max] * 1e15}]
}

proc short_master {master} {
  return [regsub {^sg13g2_} $master ""]
}

proc width {master} {
  return [expr {max(5, [string length [short_master $master]])}]
}

# True where the global-route guides of every clock net hold each of its pins
proc guides_reach_pins {} {
  global nets
  dict for {name entry} $nets {
    set net [sta::sta_to_db_net [dict get $entry net]]
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    if {![llength $boxes]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        puts "clock_report: the guides of $name miss [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        return 0
      }
    }
  }
  return 1
}

proc report {} {
  global stage stage_databases shares_file signoff_power report_file lines platform_dir sram_dir srams
  global nets cells cones labels group_roots region_roots register_pins group_kind
  global insertion_limit skew_limit gate_spread_limit slew_limit

  if {![dict exists $stage_databases $stage]} {
    error "unknown stage $stage (cts, balance or final)"
  }
  set database [setting CLOCK_DB build/flow/[dict get $stage_databases $stage].odb]
  puts "clock_report: stage $stage, database $database"
  if {![file exists $database]} {
    error "database $database is missing"
  }

  # Read each gate's closed cycles over the workload window from the gate
  # monitor's lines (GATE name closed_cycles N window_cycles M closed_share F)
  if {![file exists $shares_file]} {
    error "open shares $shares_file are missing (make clock-shares writes them)"
  }
  set open_shares {}
  set channel [open $shares_file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^GATE (\S+) closed_cycles ([0-9]+) window_cycles ([0-9]+) closed_share \S+$} $line -> gate closed window] ||
        $window == 0} {
      close $channel
      error "unparsed line in $shares_file: $line"
    }
    dict set open_shares $gate [expr {1.0 - double($closed) / $window}]
    set window_cycles $window
  }
  close $channel
  if {![dict size $open_shares]} {
    error "no gate lines in $shares_file"
  }
  puts "clock_report: open shares of [dict size $open_shares] gates over $window_cycles cycles from $shares_file"

  # Read the slow, fast and typical views and the database in mode func
  define_corners slow fast typical
  foreach {corner cells_view macros_view} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
      fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C typical sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} {
    read_liberty -corner $corner $platform_dir/lib/$cells_view.lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_$macros_view.lib
    }
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # Walk both trees from their root muxes
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins $pin 1
  }
  set nets {}
  set cells {}
  set cones {}
  set roots {}
  foreach domain {core ring} {
    set found [get_cells -quiet u_clock_mux_$domain.*]
    set found [lmap inst $found { expr {[[sta::sta_to_db_inst $inst] findITerm X] ne "NULL" ? $inst : [continue]} }]
    if {[llength $found] != 1} {
      error "[llength $found] root muxes in u_clock_mux_$domain, not one"
    }
    set mux [lindex $found 0]
    set net [[$mux find_pin X] net]
    walk $net
    dict set roots $domain [list [get_full_name $mux] [get_full_name $net] $mux]
    dict set cells [get_full_name $mux] [dict create inst $mux master [get_property $mux ref_name] kind root \
      input "" output [get_full_name $net]]
  }
  lassign [dict get $roots core] core_mux core_net
  lassign [dict get $roots ring] ring_mux ring_net
  puts "clock_report: [dict size $cells] clock cells on [dict size $nets] clock nets"

  # Find the tap, the deepest cell whose cone holds every gate, and the trunk above it
  set gates [dict get [cone $core_net] gates]
  if {![llength $gates]} {
    error "no regional gate below $core_mux"
  }
  set labels [dict create $core_mux "root mux" $ring_mux "ring tree"]
  set path [list $core_net]
  while {1} {
    set next ""
    foreach child [dict get $nets [lindex $path end] children] {
      set output [dict get $cells $child output]
      if {$output ne "" && [llength [dict get [cone $output] gates]] == [llength $gates]} {
        set next $output
      }
    }
    if {$next eq ""} {
      break
    }
    lappend path $next
  }
  if {[llength $path] < 2} {
    error "no clock cell drives all [llength $gates] gates"
  }
  set tap [dict get $nets [lindex $path end] driver]
  foreach name [lrange $path 1 end-1] {
    dict set labels [dict get $nets $name driver] trunk
  }
  dict set labels $tap tap
  set group_roots {}
  set region_roots {}
  foreach name [lrange $path 0 end-1] {
    label $name trunk trunk
  }
  label [lindex $path end] tap tap
  label $ring_net ring "ring tree"
  dict set region_roots "ring tree" $ring_net
  foreach name [dict keys $cells] {
    if {![dict exists $labels $name]} {
      error "clock cell $name has no place in the tree"
    }
  }
  foreach gate $gates {
    set wrapper [lindex [split $gate .] 0]
    if {![dict exists $open_shares $wrapper]} {
      error "no open share for $wrapper in $shares_file"
    }
  }
  puts "clock_report: tap $tap, [llength $gates] gates, [dict size $group_roots] ungated groups"

  # Order the rows: ahead of the gates, behind each gate, the ring tree
  set regions [lsort [lmap gate $gates { gate_region $gate }]]
  set rows [list "root mux" trunk tap heads branches {*}[lsort [dict keys $group_roots]] {*}$regions "scan feed" "ring tree"]
  set rows [lmap row $rows { expr {$row in [dict values $labels] ? $row : [continue]} }]
  set ahead [lmap row $rows { expr {$row in $regions || $row in {"scan feed" "ring tree"} ? [continue] : $row} }]
  set group_kind {}
  dict for {group net} $group_roots {
    set below [cone $net]
    dict set group_kind $group [expr {[dict get $below srams] == [dict get $below registers] ? "SRAM deck" : "ungated flops"}]
  }

  # Label each net by its driver, and the registers by their net
  set net_row {}
  dict for {name entry} $nets {
    dict set net_row $name [dict get $labels [dict get $entry driver]]
  }
  set sinks {}
  dict for {name entry} $nets {
    foreach pin [dict get $entry registers] {
      dict lappend sinks [dict get $net_row $name] $pin
    }
  }
  set core_sinks [concat {*}[lmap row $rows { expr {$row in {"scan feed" "ring tree"} || ![dict exists $sinks $row] ? [continue] : [dict get $sinks $row]} }]]
  if {![llength $core_sinks]} {
    error "no register clock pin below $core_mux"
  }

  # Set the parasitics for the stage
  source $platform_dir/setRC.tcl
  scale_wire_capacitance
  set spef [setting CLOCK_SPEF [expr {$stage eq "final" ? "[file rootname $database].spef" : ""}]]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "SPEF $spef is missing (set CLOCK_SPEF)"
    }
    puts "clock_report: reading $spef"
    read_scaled_spef $spef slow -corner slow
    read_spef -corner typical $spef
    set parasitics "extracted, read from $spef (capacitance x1.12 slow, x1.0 typical)"
  } elseif {$stage eq "cts"} {
    foreach {corner factor} {slow 1.12 fast 0.88 typical 1.0} {
      set_wire_rc -clock -resistance 0.8e-3 -capacitance [expr {1.6e-4 * $factor}] -corner $corner
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires 0.8e-3 kohm/um and 1.6e-4 pF/um (x1.12 slow, x1.0 typical)"
  } else {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    if {[guides_reach_pins]} {
      set parasitics "estimated from the database's global routes"
    } else {
      # Route again as the route stage does, because the balance stage
      # legalizes resized cells after its own global route
      puts "clock_report: routing globally"
      set_global_routing_layer_adjustment Metal2 0.65
      set_global_routing_layer_adjustment Metal3 0.5
      set_global_routing_layer_adjustment Metal4-Metal5 0.15
      global_route -congestion_iterations 100
      set parasitics "estimated from a new global route, since the database's guides miss some clock pins"
    }
    estimate_parasitics -global_routing
    append parasitics " (platform layer RC, capacitance x1.12 slow, x1.0 typical)"
  }
  puts "clock_report: parasitics $parasitics"
  sta::worst_slack_cmd max

  # 1. Clock cells by master and region
  puts "clock_report: cells by master"
  set masters [lsort -dictionary -unique [lmap {name cell} $cells { dict get $cell master }]]
  set counts {}
  set dummies {}
  dict for {name cell} $cells {
    set row [dict get $labels $name]
    dict incr counts [list $row [dict get $cell master]]
    dict incr counts [list total [dict get $cell master]]
    if {[dict get $cell kind] eq "dummy"} {
      dict incr dummies $row
      dict incr dummies total
    }
  }
  add "1. Clock cells by master and region"
  add ""
  add "Cells ahead of the gates switch in every cycle. A gate is counted in its own region. Dummy loads are"
  add "the tree builder's cells with no output net, and are counted among the cells."
  add ""
  set header [format "%-18s" region]
  foreach master $masters {
    append header [format " %*s" [width $master] [short_master $master]]
  }
  set others [concat {*}[lmap {name entry} $nets { dict get $entry others }]]
  if {[llength $others]} {
    add "Loads on other cells, left out (%d): %s" [llength $others] [join [lrange $others 0 4] ", "]
    add ""
  }
  add "%s %7s %7s" $header cells dummies
  foreach row [concat $rows total] {
    set text [format "%-18s" [row_title $row]]
    set total 0
    foreach master $masters {
      set count [expr {[dict exists $counts [list $row $master]] ? [dict get $counts [list $row $master]] : 0}]
      incr total $count
      append text [format " %*s" [width $master] [expr {$count ? $count : "."}]]
    }
    add "%s %7d %7d" $text $total [expr {[dict exists $dummies $row] ? [dict get $dummies $row] : 0}]
  }
  set by_count [lsort -integer -decreasing -index 0 [lmap master $masters { list [dict get $counts [list total $master]] $master }]]
  set cell_summary [join [lmap entry $by_count { format "%d %s" [lindex $entry 0] [short_master [lindex $entry 1]] }] ", "]
  add ""

  # 2. Leaf sink counts
  puts "clock_report: leaves"
  add "2. Leaf nets and their sinks"
  add ""
  add "A leaf net drives flop or SRAM clock pins, and its sinks are those pins. Other loads on it (a delay"
  add "cell or a dummy) count toward its fanout, not its sinks."
  add ""
  add "%-18s %6s %5s %5s %5s %5s %5s %5s %5s %5s %5s %7s %8s" region leaves 1 2 3 4 5 6 7 8 >8 "7 or 8" "mean"
  set leaf_total 0
  set full_total 0
  set histogram_total {}
  foreach row $rows {
    set histogram {}
    set leaves 0
    set full 0
    set sink_count 0
    dict for {name entry} $nets {
      set count [llength [dict get $entry registers]]
      if {$count == 0 || [dict get $net_row $name] ne $row} {
        continue
      }
      incr leaves
      incr sink_count $count
      set bin [expr {$count > 8 ? ">8" : $count}]
      dict incr histogram $bin
      dict incr histogram_total $bin
      if {$count == 7 || $count == 8} {
        incr full
      }
    }
    if {!$leaves} {
      continue
    }
    incr leaf_total $leaves
    incr full_total $full
    set text [format "%-18s %6d" [row_title $row] $leaves]
    foreach bin {1 2 3 4 5 6 7 8 >8} {
      append text [format " %5s" [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : "."}]]
    }
    add "%s %7d %8.2f" $text $full [expr {double($sink_count) / $leaves}]
  }
  if {!$leaf_total} {
    error "no leaf net found"
  }
  set text [format "%-18s %6d" total $leaf_total]
  foreach bin {1 2 3 4 5 6 7 8 >8} {
    append text [format " %5s" [expr {[dict exists $histogram_total $bin] ? [dict get $histogram_total $bin] : "."}]]
  }
  add "%s %7d %8.2f" $text $full_total [expr {double([llength $core_sinks] + [llength [dict get $sinks "ring tree"]]) / $leaf_total}]
  add ""

  # 3. Load spread per level of each regional tree
  puts "clock_report: levels"
  add "3. Net load by level of each regional tree (slow corner)"
  add ""
  add "Level 0 is the net of the gate's output, of the group's first branch buffer or of the ring root mux."
  add "Loads are the pins and wire of each net in fF."
  add ""
  add "%-18s %5s %5s %8s %8s %8s  %s" region level nets "min fF" "max fF" range drivers
  set level_rows 0
  foreach row $rows {
    if {![dict exists $region_roots $row] && ![dict exists $group_roots $row]} {
      continue
    }
    set level [list [expr {[dict exists $region_roots $row] ? [dict get $region_roots $row] : [dict get $group_roots $row]}]]
    set depth 0
    while {[llength $level]} {
      set loads [lmap name $level { load_ff [dict get $nets $name net] slow }]
      set drivers {}
      foreach name $level {
        dict incr drivers [short_master [dict get $cells [dict get $nets $name driver] master]]
      }
      set min [tcl::mathfunc::min {*}$loads]
      set max [tcl::mathfunc::max {*}$loads]
      add "%-18s %5d %5d %8.1f %8.1f %8.1f  %s" [row_title $row] $depth [llength $level] $min $max [expr {$max - $min}] \
        [join [lmap {master count} $drivers { format "%d %s" $count $master }] ", "]
      incr level_rows
      set next {}
      foreach name $level {
        foreach child [dict get $nets $name children] {
          set output [dict get $cells $child output]
          if {$output ne ""} {
            lappend next $output
          }
        }
      }
      set level $next
      incr depth
    }
  }
  if {!$level_rows} {
    error "no regional tree level found"
  }
  add ""

  # 4. The gates at the slow corner
  puts "clock_report: gates"
  add "4. Regional gates (slow corner, late, 5 %% derate)"
  add ""
  add "%-22s %10s %10s %10s %10s %10s" gate "CLK ns" "load fF" "delay ns" "edge ns" "open share"
  set gate_arrivals {}
  foreach gate $gates {
    set inst [dict get $cells $gate inst]
    set clock_pin [$inst find_pin CLK]
    set gated_pin [$inst find_pin GCLK]
    set arrival [slow_arrival $clock_pin]
    dict set gate_arrivals $gate $arrival
    add "%-22s %10.3f %10.1f %10.3f %10.3f %9.1f%%" $gate $arrival [load_ff [$gated_pin net] slow] \
      [expr {[slow_arrival $gated_pin] - $arrival}] [slew_at $gated_pin slow] \
      [expr {100 * [dict get $open_shares [lindex [split $gate .] 0]]}]
  }
  set gate_spread [expr {[tcl::mathfunc::max {*}[dict values $gate_arrivals]] - [tcl::mathfunc::min {*}[dict values $gate_arrivals]]}]
  add ""

  # 5. Clock pin slews
  puts "clock_report: slews"
  add "5. Slowest clock pin slews"
  add ""
  add "The slower of the rising and falling slews at flop and SRAM clock pins, and at every pin of the"
  add "clock network (cells and gates included). Sign-off's limit is %.0f ps at the typical corner." [expr {1000 * $slew_limit}]
  add ""
  set tree_pins {}
  dict for {name entry} $nets {
    foreach pin [pins_of [dict get $entry net]] {
      if {![$pin is_top_level_port]} {
        lappend tree_pins $pin
      }
    }
  }
  set all_sinks [concat $core_sinks [dict get $sinks "ring tree"]]
  foreach corner {slow typical} {
    set measured [lmap pin $tree_pins { list [slew_at $pin $corner] $pin }]
    set measured [lsort -real -decreasing -index 0 $measured]
    set register_slews [lmap entry $measured { expr {[dict exists $register_pins [lindex $entry 1]] ? $entry : [continue]} }]
    if {![llength $register_slews]} {
      error "no register clock pin slew at the $corner corner"
    }
    set over [llength [lmap entry $measured { expr {[lindex $entry 0] > $slew_limit ? 1 : [continue]} }]]
    set worst_register [lindex $register_slews 0 0]
    dict set worst_slews $corner $worst_register
    add "%s corner: %d clock network pins, worst %.0f ps at %s; %d pins over %.0f ps" $corner [llength $measured] \
      [expr {1000 * [lindex $measured 0 0]}] [get_full_name [lindex $measured 0 1]] $over [expr {1000 * $slew_limit}]
    foreach entry [lrange $register_slews 0 4] {
      lassign $entry slew pin
      add "  %6.0f ps  %s" [expr {1000 * $slew}] [get_full_name $pin]
    }
  }
  add ""

  # 6. Power on the workload at the typical corner. OpenSTA toggles every
  # clock pin at its clock's rate and ignores an activity set on it, so the
  # power of each cell behind a gate is scaled by the gate's open share
  # afterwards. A gate keeps its own internal power, since its clock pin
  # toggles in every cycle. No other pin toggles, so a flop's power is that
  # of its clock pin.
  puts "clock_report: power"
  set_power_activity -global -activity 0.0
  set_power_activity -input -activity 0.0
  set scene [sta::find_scene typical]
  foreach {clock net} [list clk_core $core_net clk_ring $ring_net] {
    set period [get_property [get_clocks $clock] period]
    set driver [[sta::sta_to_db_net [dict get $nets $net net]] getFirstOutput]
    set activity [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] activity]
    if {[lindex $activity 2] ne "clock" || abs([lindex $activity 0] * $period * 1e-9 - 2.0) > 0.02} {
      error "the activity of $net is '$activity', not $clock's toggle rate"
    }
    dict set periods $clock $period
  }
  set row_share {}
  foreach row $rows {
    dict set row_share $row 1.0
  }
  foreach gate $gates {
    dict set row_share [gate_region $gate] [dict get $open_shares [lindex [split $gate .] 0]]
  }
  set power {}
  set walked 0.0
  dict for {name cell} $cells {
    set row [dict get $labels $name]
    set share [dict get $row_share $row]
    lassign [sta::instance_power [dict get $cell inst] $scene] internal switching leakage total
    set walked [expr {$walked + $total}]
    if {[dict get $cell kind] ne "gate"} {
      set internal [expr {$internal * $share}]
    }
    set switching [expr {$switching * $share}]
    foreach part {internal switching leakage total} value [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]] {
      dict set power [list $row $part] [expr {[lookup $power [list $row $part] 0.0] + $value}]
      dict set power [list all $part] [expr {[lookup $power [list all $part] 0.0] + $value}]
    }
  }
  set flops {}
  foreach row $rows {
    if {![dict exists $sinks $row]} {
      continue
    }
    foreach pin [dict get $sinks $row] {
      if {[is_sram $pin]} {
        continue
      }
      dict incr flops [list $row count]
      dict incr flops [list all count]
      lassign [sta::instance_power [$pin instance] $scene] internal switching leakage total
      set internal [expr {$internal * [dict get $row_share $row]}]
      foreach key [list [list $row internal] [list $row leakage] [list all internal] [list all leakage]] value [list $internal $leakage $internal $leakage] {
        dict set flops $key [expr {[lookup $flops $key 0.0] + $value}]
      }
    }
  }

  # Check the walk against OpenSTA's own clock group, before scaling
  set design [sta::design_power $scene]
  set clock_group [lindex $design 15]
  set sequential_group [lindex $design 7]
  if {abs($walked - $clock_group) > 0.02 * $clock_group} {
    error [format "OpenSTA's clock group holds %s mW, the walked clock cells %s mW" [mw $clock_group] [mw $walked]]
  }
  set estimate [dict get $power [list all total]]

  add "6. Clock power on the workload (typical corner, mW)"
  add ""
  add "OpenSTA's report_power at the typical corner for each clock cell, with its clock toggling at its period"
  add "(clk_core %.4f ns, clk_ring %.0f ns). Behind a gate the internal and switching power are scaled by the" \
    [dict get $periods clk_core] [dict get $periods clk_ring]
  add "gate's open share, its enabled cycles over the %d cycles of the workload window in %s," $window_cycles $shares_file
  add "and a gate's own switching power too. A cell's switching power is that of the net it drives. A flop's"
  add "power here is that of its clock pin, since no other pin toggles, and sign-off counts it as sequential power."
  add ""
  add "%-18s %6s %6s %9s %9s %9s %9s  %6s %9s %9s" region cells open internal switching leakage total flops internal leakage
  foreach row [concat $rows all] {
    set count [expr {$row eq "all" ? [dict size $cells] : [llength [lmap {name label} $labels { expr {$label eq $row ? 1 : [continue]} }]]}]
    set share [expr {$row eq "all" ? "" : [format %.1f%% [expr {100 * [dict get $row_share $row]}]]}]
    add "%-18s %6d %6s %9s %9s %9s %9s  %6d %9s %9s" [row_title $row] $count $share \
      [mw [lookup $power [list $row internal] 0.0]] [mw [lookup $power [list $row switching] 0.0]] \
      [mw [lookup $power [list $row leakage] 0.0]] [mw [lookup $power [list $row total] 0.0]] \
      [lookup $flops [list $row count] 0] [mw [lookup $flops [list $row internal] 0.0]] \
      [mw [lookup $flops [list $row leakage] 0.0]]
  }
  set part_ahead [tcl::mathop::+ {*}[lmap row $ahead { lookup $power [list $row total] 0.0 }]]
  set part_behind [tcl::mathop::+ {*}[lmap row $regions { lookup $power [list $row total] 0.0 }]]
  set part_ring [expr {[lookup $power [list "scan feed" total] 0.0] + [lookup $power [list "ring tree" total] 0.0]}]
  add ""
  add "Ahead of the gates %s mW, behind the gates %s mW, ring tree and its scan feed %s mW." \
    [mw $part_ahead] [mw $part_behind] [mw $part_ring]
  add "Unscaled, OpenSTA's clock group holds %s mW (the walked cells %s mW) and its sequential group %s mW." \
    [mw $clock_group] [mw $walked] [mw $sequential_group]

  # Compare with sign-off's power of each instance
  set calibration ""
  if {$signoff_power ne ""} {
    puts "clock_report: reading $signoff_power"
    if {![file exists $signoff_power]} {
      error "sign-off power table $signoff_power is missing"
    }
    set channel [open $signoff_power]
    gets $channel header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
      close $channel
      error "unparsed header in $signoff_power: $header"
    }
    set table {}
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        close $channel
        error "unparsed line in $signoff_power: $line"
      }
      dict set table [lindex $fields 0] [lindex $fields 5]
    }
    close $channel
    set measured {}
    set missing 0
    dict for {name cell} $cells {
      set key [string map {\\ ""} $name]
      if {![dict exists $table $key]} {
        incr missing
        continue
      }
      set row [dict get $labels $name]
      dict set measured $row [expr {[lookup $measured $row 0.0] + [dict get $table $key]}]
      dict set measured all [expr {[lookup $measured all 0.0] + [dict get $table $key]}]
    }
    set flop_measured {}
    foreach row $rows {
      foreach pin [expr {[dict exists $sinks $row] ? [dict get $sinks $row] : {}}] {
        set key [string map {\\ ""} [get_full_name [$pin instance]]]
        if {[is_sram $pin]} {
          continue
        }
        if {![dict exists $table $key]} {
          incr missing
          continue
        }
        dict set flop_measured $row [expr {[lookup $flop_measured $row 0.0] + [dict get $table $key]}]
        dict set flop_measured all [expr {[lookup $flop_measured all 0.0] + [dict get $table $key]}]
      }
    }
    if {$missing} {
      error "$missing clock cells and flops of the database are not in $signoff_power"
    }
    add ""
    add "Against sign-off's power of each instance in %s:" $signoff_power
    add ""
    add "%-18s %9s %9s %7s  %9s %9s" region estimate sign-off error "flops" "sign-off"
    foreach row [concat $rows all] {
      set estimate [lookup $power [list $row total] 0.0]
      set signoff [lookup $measured $row 0.0]
      add "%-18s %9s %9s %6.1f%%  %9s %9s" [row_title $row] [mw $estimate] [mw $signoff] \
        [expr {$signoff > 0 ? 100 * ($estimate - $signoff) / $signoff : 0.0}] \
        [mw [expr {[lookup $flops [list $row internal] 0.0] + [lookup $flops [list $row leakage] 0.0]}]] \
        [mw [lookup $flop_measured $row 0.0]]
    }
    set calibration [format ", %+.1f%% against sign-off's %s mW on the same cells" \
      [expr {100 * ($estimate - [dict get $measured all]) / [dict get $measured all]}] [mw [dict get $measured all]]]
  }
  add ""

  # Time the clock targets at the slow corner
  puts "clock_report: arrivals at [llength $core_sinks] clk_core register clock pins"
  set latest ""
  set earliest ""
  foreach pin $core_sinks {
    set arrival [slow_arrival $pin]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set core_flops [expr {[lookup $flops {all count} 0] - [lookup $flops {{ring tree} count} 0]}]
  set gated_flops [tcl::mathop::+ {*}[lmap region $regions { lookup $flops [list $region count] 0 }]]

  # Put the header and summary above the sections
  set sections $lines
  set lines {}
  add "Clock network report, stage %s" $stage
  add ""
  add "Database    %s" $database
  add "Parasitics  %s" $parasitics
  add "Mode        func (constraints/func.sdc)"
  add ""
  add "Summary"
  add ""
  add "Clock cells      %d: %s" [dict size $cells] $cell_summary
  add "Clock power      %s mW on the workload at the typical corner%s" [mw $estimate] $calibration
  add "                 ahead of the gates %s, behind the gates %s, ring tree %s" [mw $part_ahead] [mw $part_behind] [mw $part_ring]
  add "Flop clock pins  %s mW more, in sign-off's sequential power" \
    [mw [expr {[lookup $flops {all internal} 0.0] + [lookup $flops {all leakage} 0.0]}]]
  add "Insertion        %.3f ns at %s (limit %.1f ns)" $latest $latest_pin $insertion_limit
  add "Skew             %.3f ns over %d clk_core register clock pins (limit %.1f ns)" [expr {$latest - $earliest}] \
    [llength $core_sinks] $skew_limit
  add "Gate spread      %.0f ps over %d gates (limit %.0f ps)" [expr {1000 * $gate_spread}] [llength $gates] \
    [expr {1000 * $gate_spread_limit}]
  add "Gated flops      %.1f%% (%d of %d clk_core flops)" [expr {100.0 * $gated_flops / max(1, $core_flops)}] \
    $gated_flops $core_flops
  add "Leaves           %d, %d of them with 7 or 8 sinks" $leaf_total $full_total
  add "Clock pin slew   %.0f ps at the typical corner (limit %.0f ps), %.0f ps at the slow corner" \
    [expr {1000 * [dict get $worst_slews typical]}] [expr {1000 * $slew_limit}] [expr {1000 * [dict get $worst_slews slow]}]
  add ""
  set lines [concat $lines $sections]

  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}

# Name a row by its place in the tree
proc row_title {row} {
  if {[dict exists $::group_kind $row] && [dict get $::group_kind $row] eq "SRAM deck"} {
    return "$row (SRAM)"
  }
  return $row
}

set group_kind {}
file delete $report_file
if {[catch {report} message]} {
  puts "clock_report: FAIL $message"
  exit 1
}
puts [join [lrange $lines 0 [expr {[lsearch -exact $lines "1. Clock cells by master and region"] - 1}]] \n]
puts "clock_report: wrote $report_file"
