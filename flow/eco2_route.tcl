# ECO 2 routing of the changed nets

source flow/open.tcl
source flow/eco2_common.tcl
set out build/eco2/flow
set reports $out/reports
set start_db [setting ECO2_START_DB build/flow/6_final.odb]
set nets_file [setting ECO2_ROUTE_NETS $reports/eco_nets.txt]
set before_file [setting ECO2_ROUTE_BEFORE $reports/eco_route_before.txt]
set step [setting ECO2_ROUTE_STEP scratch]

proc say {message} {
  puts "eco2: $message"
  flush stdout
}

proc elapsed {started} {
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc read_design_def {def} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $def
}

# Check the edit against release 1.3 and write the DEF to route from
proc write_scratch_input {} {
  global out start_db nets_file before_file frozen_layers
  set listed [read_names $nets_file]
  if {![dict size $listed]} {
    error "$nets_file lists no net"
  }
  read_db $out/6_1_edit.odb
  set block [ord::get_db_block]
  set start_block [read_block $start_db]

  # A metal-only edit keeps every cell
  if {[llength [$block getInsts]] != [llength [$start_block getInsts]]} {
    error "the edited database holds [llength [$block getInsts]] cells, release 1.3's [llength [$start_block getInsts]]"
  }

  # Find every net whose pins changed, which must be exactly the listed
  # ones. The edit starts from release 1.3's database, so its cells keep
  # their ids, and a spare that takes a register's name changes no net.
  set start_pins {}
  foreach net [$start_block getNets] {
    if {![$net isSpecial]} {
      dict set start_pins [$net getName] [net_pins $net id]
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net id]} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $start_pins] {
    if {[$block findNet $name] eq "NULL"} {
      dict set changed $name 1
    }
  }
  set unlisted [lmap name [dict keys $changed] { expr {[dict exists $listed $name] ? [continue] : $name} }]
  if {[llength $unlisted]} {
    error "[llength $unlisted] nets changed their pins but are not in [file tail $nets_file]: [join [lrange $unlisted 0 9]]"
  }
  set unchanged [lmap name [dict keys $listed] { expr {[dict exists $changed $name] ? [continue] : $name} }]
  say "[dict size $changed] nets changed their pins, [dict size $listed] listed"
  if {[llength $unchanged]} {
    say "note: [llength $unchanged] listed nets kept their pins and are routed again all the same: [join [lrange $unchanged 0 9]]"
  }

  # Refuse a listed net whose old wiring reaches a frozen layer, because
  # routing it again whole on Metal1 to Metal4 would change that layer
  set channel [open $before_file w]
  puts $channel "# Listed nets in $start_db: net, layers, wire length (um), pins"
  set frozen {}
  foreach name [lsort [dict keys $listed]] {
    set net [$start_block findNet $name]
    if {$net eq "NULL"} {
      puts $channel "$name - 0.0 0"
      continue
    }
    set used [wire_layers $net]
    puts $channel "$name [join [layer_summary $used]] [llength [net_pins $net]]"
    foreach layer $frozen_layers {
      if {[dict exists $used $layer]} {
        lappend frozen "$name ($layer)"
        break
      }
    }
  }
  close $channel
  if {[llength $frozen]} {
    error "[llength $frozen] listed nets have release 1.3 wiring on a frozen layer, so they cannot be routed again whole: [join [lrange $frozen 0 9]]"
  }

  # Take the old wiring off the listed nets, and make sure that the edit
  # left every other net's wiring in place
  set lost {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $listed $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {[$net getWire] eq "NULL"} {
      set start [$start_block findNet $name]
      if {$start ne "NULL" && [$start getWire] ne "NULL"} {
        lappend lost $name
      }
    }
  }
  if {[llength $lost]} {
    error "[llength $lost] nets that are not listed lost their wiring in the edit: [join [lrange $lost 0 9]]"
  }

  # List the nets to route, those with two pins or more
  set channel [open $out/route_nets.txt w]
  set count 0
  foreach name [lsort [dict keys $listed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      say "listed net $name is gone from the edited database"
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      say "listed net $name has one pin or none and stays without wire"
    } else {
      puts $channel $name
      incr count
    }
  }
  close $channel
  say "$count nets to route"
  write_def $out/6_1_edit.def
  say "wrote $out/6_1_edit.def"
}

# Route the listed nets with every other net held as a special net. An
# incremental route in the design database also moves neighbours and clock
# trunks, so the listed nets are routed in a scratch database read from the
# DEF, and their wiring is spliced into the edited design's DEF
# (flow/eco2_splice.py). The router crashed on special nets made in a
# database read from the .odb, hence the DEF.
proc route_scratch {} {
  global out reports
  set started [clock milliseconds]
  read_design_def $out/6_1_edit.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set to_route [read_names $out/route_nets.txt]

  # Read each net's patches from the DEF, which the path iterator leaves out
  set patches {}
  set channel [open $out/6_1_edit.def]
  set name ""
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^    - (\S+)} $line -> entry]} {
      set name $entry
    }
    if {[regexp {(\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $channel

  # Turn each held net's wires, vias and patches into special shapes
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
      continue
    }

    # Hold an unrouted net too, or the router would take it up
    if {$wire eq "NULL"} {
      $net setSpecial
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
          error "patch of [$net getName] on unknown layer $layer"
        }
        odb::dbSBox_create $special $tech_layer $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  say "$held routed nets held as special nets, [dict size $to_route] to route ([elapsed $started])"

  # Route on Metal2 to Metal4, Metal1 for pin access, with the release's
  # reductions. The layers bind the detailed route too.
  set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set started [clock milliseconds]
  global_route -congestion_iterations 100 -congestion_report_file $reports/eco_route_congestion.rpt
  say "global route took [elapsed $started]"

  # Hop long wires up a layer where they break the antenna ratio. A diode
  # is a new cell, which a metal-only change cannot have.
  repair_antennas -jumper_only

  # Route in detail, and hop again while an antenna is left
  set started [clock milliseconds]
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  say "detailed route took [elapsed $started]"
  set rounds 0
  while {[check_antennas -report_file $reports/eco_route_antennas.rpt] && $rounds < 3} {
    incr rounds
    say "antenna round $rounds"
    repair_antennas -jumper_only
    set started [clock milliseconds]
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    say "detailed route took [elapsed $started]"
  }
  set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]

  # Count the markers and the nets left open
  set channel [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set open_nets {}
  foreach name [dict keys $to_route] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend open_nets $name
    }
  }
  say "$markers routing markers, $antennas antenna violations, [llength $open_nets] nets without wire, after $rounds antenna rounds"
  write_def $out/6_2_scratch.def
  if {$markers || $antennas || [llength $open_nets]} {
    error "the scratch route left $markers markers, $antennas antenna violations and [llength $open_nets] nets without wire ($reports/eco_route_drc.rpt, $reports/eco_route_antennas.rpt)"
  }
}

# Read the spliced DEF, give the cells and nets back the settings that DEF
# does not carry, and write the routed database
proc write_routed {} {
  global out reports start_db nets_file eco_layers
  read_design_def $out/6_2_route.def
  set block [ord::get_db_block]
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect

  # Restore FIRM placement, which DEF writes as FIXED, and dont_touch
  set edit_block [read_block $out/6_1_edit.odb]
  set restored 0
  foreach inst [$edit_block getInsts] {
    set copy [$block findInst [$inst getName]]
    if {$copy eq "NULL"} {
      error "[$inst getName] is missing from the spliced DEF"
    }
    if {[$copy getPlacementStatus] ne [$inst getPlacementStatus]} {
      $copy setPlacementStatus [$inst getPlacementStatus]
      incr restored
    }
    if {[$inst isDoNotTouch]} {
      $copy setDoNotTouch 1
    }
  }
  foreach net [$edit_block getNets] {
    if {[$net isDoNotTouch]} {
      [$block findNet [$net getName]] setDoNotTouch 1
    }
  }
  say "placement status restored on $restored cells"
  write_db $out/6_2_route.odb
  say "wrote $out/6_2_route.odb"

  # Table each listed net's layers before and after
  set start_block [read_block $start_db]
  set channel [open $reports/eco_route_layers.txt w]
  puts $channel [format "%-56s %-36s %9s  %-36s %9s" "# net" "release 1.3 layers" "um" "ECO layers" "um"]
  set outside {}
  foreach name [lsort [dict keys [read_names $nets_file]]] {
    set before [list - 0.0]
    set start_net [$start_block findNet $name]
    if {$start_net ne "NULL"} {
      set before [layer_summary [wire_layers $start_net]]
    }
    set after [list - 0.0]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set used [wire_layers $net]
      set after [layer_summary $used]
      foreach layer [dict keys $used] {
        if {$layer ni $eco_layers} {
          lappend outside "$name ($layer)"
        }
      }
    }
    puts $channel [format "%-56s %-36s %9s  %-36s %9s" $name {*}$before {*}$after]
  }
  close $channel
  set channel [open $reports/eco_route_layers.txt]
  foreach line [split [string trimright [read $channel]] \n] {
    say $line
  }
  close $channel
  if {[llength $outside]} {
    error "[llength $outside] listed nets use a layer outside Metal1 to Metal4: [join [lrange $outside 0 9]]"
  }
}

if {[catch {
  switch $step {
    input { write_scratch_input }
    scratch { route_scratch }
    routed { write_routed }
    default { error "unknown route step $step" }
  }
} message]} {
  say "FAIL $message"
  exit 1
}
