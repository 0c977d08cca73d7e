# ECO 1 routing of the changed nets
#
# An incremental detailed route in the design database also re-routes the
# changed nets' neighbours, clock nets among them (96 clock nets and 1,674
# nets in all for 779 changed ones, run e1a). So the changed nets are routed
# in a scratch database read from the DEF, in which every other routed net is
# a special net whose shapes the router cannot move, and their wiring is
# spliced into the DEF of the design (flow/eco1_splice.py). The scratch
# database is read from the DEF because the router crashed on special nets
# made in a database read from the .odb.

source flow/open.tcl
source flow/eco1_common.tcl
set out build/eco1/flow
set reports $out/reports
set stage [expr {[info exists ::env(ECO1_ROUTE_STEP)] ? $::env(ECO1_ROUTE_STEP) : "scratch"}]

# Write the DEF of the repaired design with the list of nets to route
proc write_scratch_input {} {
  global out reports
  open_design $out/6_2_repair.odb
  set block [ord::get_db_block]

  # Note the nets that came without wires although the patch left their
  # pins alone. A repair that resizes a cell and gives its master back takes
  # the wires off its other nets, so these get their start wiring back from
  # release 1.1's DEF before the scratch route (flow/eco1_splice.py).
  set listed {}
  set channel [open $reports/eco_nets.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\S+ (\S+)$} $line -> name]} {
      dict set listed $name 1
    }
  }
  close $channel
  set start_nets {}
  set channel [open build/flow/6_final.def]
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {$in_nets && [regexp {^    - (\S+)} $line -> name]} {
      dict set start_nets $name 1
    }
  }
  close $channel
  set restore {}
  set channel [open $out/restore_nets.txt w]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $listed [$net getName]] \
        && [dict exists $start_nets [$net getName]] \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      puts $channel [$net getName]
      dict set restore [$net getName] 1
    }
  }
  close $channel

  # Find the start cells whose master changed, since their pins moved under
  # every net they meet
  set start_master {}
  set channel [open $reports/start_cells.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> name master]} {
      dict set start_master $name $master
    }
  }
  close $channel
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name] || [dict get $start_master $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco1: $resized start cells resized"


  # Route the leaf clock nets that gained new clock pins afresh
  set channel [open $reports/eco_nets.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^clock_leaf (\S+)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco1: no clock leaf net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $channel

  # Route again the signal nets whose Metal1 or Metal2 wires pass within
  # 0.2 um of a pin of a new or resized cell, since they can close the pin
  # to the router
  set footprints {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set bin_x [expr {[$box xMin] / 20000}]
      set bin_y [expr {[$box yMin] / 20000}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          dict lappend footprints [expr {$bin_x + $dx}],[expr {$bin_y + $dy}] \
            [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]]
        }
      }
    }
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set hit 0
    foreach box [wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {Metal1 Via1 Metal2}} {
        continue
      }
      set key [expr {$x1 / 20000}],[expr {$y1 / 20000}]
      if {![dict exists $footprints $key]} {
        continue
      }
      foreach cell [dict get $footprints $key] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr crossing
    }
  }
  puts "eco1: $crossing nets pass over a pin of a new or resized cell on Metal1 or Metal2"

  # Route again the held nets that a first scratch route met in its markers
  if {[file exists $out/route_conflicts.txt]} {
    set channel [open $out/route_conflicts.txt]
    set conflicts [split [string trim [read $channel]] \n]
    close $channel
    foreach name $conflicts {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco1: [llength $conflicts] held nets that the first scratch route met, routed again"
  }

  # Route every net that has pins but no wire
  set channel [open $out/route_nets.txt w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [dict exists $restore [$net getName]]} {
      continue
    }
    puts $channel [$net getName]
    incr count
  }
  close $channel
  puts "eco1: $count nets to route, [dict size $restore] to get their start wiring back"
  write_def $out/6_2_repair.def
}

# Read the LEFs and a DEF into an empty database
proc read_design_def {def} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $def
}

# Return the markers of the last detailed route, and the held nets in them
# or beside the markers of a routed net alone, which only routing them again
# can clear: {markers nets clock_nets}
proc marker_conflicts {block report_file} {
  # Note the held nets in the markers that are left, which only routing them
  # again can clear, clock nets aside
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set conflicts {}
  set clock_conflicts {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_conflicts $name 1
    } else {
      dict set conflicts $name 1
    }
  }
  # A marker between a routed net and a cell or SRAM, with no held net in it,
  # means that the pin has no clean way in: route the held nets within
  # 1.5 um of it too
  set lone_boxes {}
  foreach {entry sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set held_here 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set held_here 1
      }
    }
    if {!$held_here && [string match *inst:* $sources]} {
      set dbu [$block getDbUnitsPerMicron]
      lappend lone_boxes [list [expr {round(($x1 - 1.5) * $dbu)}] [expr {round(($y1 - 1.5) * $dbu)}] \
        [expr {round(($x2 + 1.5) * $dbu)}] [expr {round(($y2 + 1.5) * $dbu)}]]
    }
  }
  if {[llength $lone_boxes]} {
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          foreach box $lone_boxes {
            lassign $box bx1 by1 bx2 by2
            if {[$sbox xMin] < $bx2 && [$sbox xMax] > $bx1 && [$sbox yMin] < $by2 && [$sbox yMax] > $by1} {
              if {[$net getSigType] eq "CLOCK"} {
                dict set clock_conflicts [$net getName] 1
              } else {
                dict set conflicts [$net getName] 1
              }
            }
          }
        }
      }
    }
  }
  set markers [regexp -all -line {^violation type:} $report]
  puts "eco1: $markers markers, with [dict size $conflicts] held nets and [dict size $clock_conflicts] held clock nets"

  return [list $markers [dict keys $conflicts] [dict keys $clock_conflicts]]
}

# End this round with the held nets to route in the next, if there are any
proc next_round {conflicts} {
  if {[llength $conflicts] > 0 && [info exists ::env(ECO1_ROUTE_CONFLICTS)]} {
    set channel [open $::env(ECO1_ROUTE_CONFLICTS) a]
    foreach name $conflicts {
      puts $channel $name
    }
    close $channel
    exit
  }
}

# Route the listed nets with every other routed net held as a special net
proc route_scratch {} {
  global out reports
  read_design_def $out/6_2_repair.def
  set block [ord::get_db_block]
  set to_route {}
  set channel [open $out/route_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    dict set to_route $name 1
  }
  close $channel

  # Read each net's patches from the DEF, which the path iterator below
  # leaves out
  set patches {}
  set channel [open $out/6_2_repair.def]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^    - (\S+)} $line -> entry]} {
      set name $entry
    }
    if {[regexp {(\S+) (?:TAPER )?\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $channel
  set tech [[ord::get_db] getTech]

  # Turn each held net's wires, vias and patches into special shapes
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $to_route [$net getName]]} {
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
          error "eco1: patch of [$net getName] on unknown layer $layer"
        }
        odb::dbSBox_create $special $tech_layer $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco1: $held routed nets held as special nets, [dict size $to_route] to route"

  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_iterations 100 -congestion_report_file $reports/eco_route_congestion.rpt
  set iterations [expr {[info exists ::env(ECO1_ROUTE_ITERATIONS)] ? $::env(ECO1_ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -droute_end_iter $iterations

  # Stop for another round while a marker needs a held net routed again, and
  # route on when the markers left touch routed nets alone
  lassign [marker_conflicts $block $reports/eco_route_drc.rpt] markers conflicts clock_conflicts
  next_round $conflicts
  if {$markers > 0} {
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  }
  set rounds 0
  while {[check_antennas -report_file $reports/eco_antennas.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    incr rounds
  }
  lassign [marker_conflicts $block $reports/eco_route_drc.rpt] markers conflicts clock_conflicts
  next_round $conflicts
  write_def $out/6_3_scratch.def
  if {[info exists ::env(ECO1_ROUTE_CONFLICTS)]} {
    close [open $out/route_done w]
  }
}

# Read the spliced DEF and write the routed database
proc write_routed {} {
  global out
  read_design_def $out/6_3_route.def
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  write_db $out/6_3_route.odb
  puts "eco1: wrote $out/6_3_route.odb"
}

switch $stage {
  input { write_scratch_input }
  scratch { route_scratch }
  routed { write_routed }
  default { error "eco1: unknown route step $stage" }
}
