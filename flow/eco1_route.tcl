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
set out build/eco1/flow
set reports $out/reports
set stage [expr {[info exists ::env(ECO1_ROUTE_STEP)] ? $::env(ECO1_ROUTE_STEP) : "scratch"}]

# Write the DEF of the repaired design with the list of nets to route
proc write_scratch_input {} {
  global out reports
  open_design $out/6_2_repair.odb
  set block [ord::get_db_block]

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

  # Route every net that has pins but no wire
  set channel [open $out/route_nets.txt w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    puts $channel [$net getName]
    incr count
  }
  close $channel
  puts "eco1: $count nets to route"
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

  # Turn each held net's wires and vias into special shapes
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
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas -report_file $reports/eco_antennas.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    incr rounds
  }
  write_def $out/6_3_scratch.def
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
