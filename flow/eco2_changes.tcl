# ECO 2 change record

source flow/eco2_common.tcl

proc progress {message} {
  puts "eco2_changes: $message"
  flush stdout
}

proc counted {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# List every cell by name, fill included: master, place, orientation, status
proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# Decode each regular net's wire into its sorted shapes, so that two nets
# compare equal exactly when they hold the same geometry
proc wire_table {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [join [lsort [lmap shape [wire_shapes $net] { join $shape }]] \n]
    }
  }
  return $wires
}

# The same for each special net's shapes, the supply grid among them
proc special_table {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set name [$via getName]
        } else {
          set name [[$box getTechLayer] getName]
        }
        lappend shapes "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
    if {[llength $shapes]} {
      dict set wires [$net getName] [join [lsort $shapes] \n]
    }
  }
  return $wires
}

proc write_list {path title rows} {
  set channel [open $path w]
  puts $channel "# $title, written by flow/eco2_changes.tcl"
  puts $channel "# start $::start_path"
  puts $channel "# eco   $::eco_path"
  foreach row $rows {
    puts $channel $row
  }
  close $channel
}

proc main {} {
  global start_path eco_path dbu frozen_layers eco_layers
  set start_path [setting ECO2_START_DB build/flow/6_final.odb]
  set eco_path [setting ECO2_DB build/eco2/flow/6_final.odb]
  set nets_path [setting ECO2_NETS build/eco2/flow/reports/eco_nets.txt]
  set out [setting ECO2_OUT build/eco2/scripts/eco2_changes]
  set started [clock milliseconds]

  progress "reading $nets_path"
  set listed [read_names $nets_path]
  progress "[counted [dict size $listed] net] listed"
  progress "reading $start_path"
  set start_block [read_block $start_path]
  progress "reading $eco_path"
  set eco_block [read_block $eco_path]
  set dbu [$start_block getDbUnitsPerMicron]
  if {[$eco_block getDbUnitsPerMicron] != $dbu} {
    error "the databases differ in units per micron ($dbu and [$eco_block getDbUnitsPerMicron])"
  }

  # Compare the cells, fill included, by name
  progress "comparing cells"
  set start_cells [cell_table $start_block]
  set eco_cells [cell_table $eco_block]
  progress "[dict size $start_cells] start cells, [dict size $eco_cells] ECO cells"
  set added {}
  set resized {}
  set moved {}
  set status {}
  dict for {name row} $eco_cells {
    lassign $row master x y orient placement
    if {![dict exists $start_cells $name]} {
      dict set added $name $row
      continue
    }
    lassign [dict get $start_cells $name] start_master start_x start_y start_orient start_placement
    if {$master ne $start_master} {
      lappend resized [format "%-48s %-24s %-24s" $name $start_master $master]
    }
    if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
      lappend moved [format "%-48s %10s %10s %-4s %10s %10s %-4s" $name [microns $start_x] [microns $start_y] \
        $start_orient [microns $x] [microns $y] $orient]
    }
    if {$placement ne $start_placement} {
      lappend status [format "%-48s %-8s %-8s" $name $start_placement $placement]
    }
  }
  set removed {}
  dict for {name row} $start_cells {
    if {![dict exists $eco_cells $name]} {
      dict set removed $name $row
    }
  }

  # A cell that only took a new name, with the same master in the same
  # place, keeps the base layers: the new register that a spare becomes
  set renamed {}
  set renamed_from {}
  set by_place {}
  dict for {name row} $removed {
    lassign $row master x y orient
    dict set by_place "$master $x $y $orient" $name
  }
  dict for {name row} $added {
    lassign $row master x y orient
    set place "$master $x $y $orient"
    if {[dict exists $by_place $place]} {
      set old [dict get $by_place $place]
      lappend renamed [format "%-48s %-48s %-24s %10s %10s" $old $name $master [microns $x] [microns $y]]
      dict set renamed_from $name $old
      dict unset by_place $place
      dict unset removed $old
      dict unset added $name
    }
  }
  set added_rows [lmap {name row} $added {
    lassign $row master x y orient
    format "%-48s %-24s %10s %10s %-4s" $name $master [microns $x] [microns $y] $orient
  }]
  set removed_rows [lmap {name row} $removed {
    lassign $row master x y orient
    format "%-48s %-24s %10s %10s %-4s" $name $master [microns $x] [microns $y] $orient
  }]
  progress "[dict size $added] added, [dict size $removed] removed, [llength $resized] resized, [llength $moved] moved,\
    [llength $renamed] renamed in place"

  # Find the clock sinks that the ECO adds: registers whose clock pin moved
  # onto a clock net. The spare flop's clock pin was on its tie net.
  set sinks {}
  foreach inst [$eco_block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set start_name [$inst getName]
    if {[dict exists $renamed_from $start_name]} {
      set start_name [dict get $renamed_from $start_name]
    }
    set start_net NULL
    set start_inst [$start_block findInst $start_name]
    if {$start_inst ne "NULL" && [$start_inst findITerm CLK] ne "NULL"} {
      set start_net [[$start_inst findITerm CLK] getNet]
    }
    if {[$net getSigType] eq "CLOCK" && ($start_net eq "NULL" || [$start_net getName] ne [$net getName])} {
      lappend sinks [format "%-48s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$net getName]]
    }
  }

  # Compare the regular nets' wiring
  progress "decoding the start wiring"
  set start_wires [wire_table $start_block]
  progress "decoding the ECO wiring"
  set eco_wires [wire_table $eco_block]
  set rerouted [dict create]
  dict for {name shapes} $eco_wires {
    if {![dict exists $start_wires $name]} {
      if {$shapes ne ""} {
        dict set rerouted $name new
      }
    } elseif {[dict get $start_wires $name] ne $shapes} {
      dict set rerouted $name rerouted
    }
  }
  dict for {name shapes} $start_wires {
    if {![dict exists $eco_wires $name] && $shapes ne ""} {
      dict set rerouted $name gone
    }
  }

  # Compare the special nets' wiring, which no ECO step may touch
  progress "decoding the special wiring"
  set start_special [special_table $start_block]
  set eco_special [special_table $eco_block]
  set special_changed {}
  foreach name [lsort -unique [concat [dict keys $start_special] [dict keys $eco_special]]] {
    if {![dict exists $start_special $name] || ![dict exists $eco_special $name] \
        || [dict get $start_special $name] ne [dict get $eco_special $name]} {
      lappend special_changed $name
    }
  }

  # Hold the rerouted nets against the list, and their layers against the
  # frozen ones
  set unlisted {}
  set not_rerouted {}
  set unwired {}
  set outside {}
  set frozen_lost {}
  set net_rows {}
  foreach name [lsort -unique [concat [dict keys $rerouted] [dict keys $listed]]] {
    set start_net [$start_block findNet $name]
    set eco_net [$eco_block findNet $name]
    if {$start_net eq "NULL" && $eco_net eq "NULL"} {
      error "$nets_path lists $name, which neither database holds"
    }
    set start_used [expr {$start_net eq "NULL" ? {} : [wire_layers $start_net]}]
    set eco_used [expr {$eco_net eq "NULL" ? {} : [wire_layers $eco_net]}]
    set is_listed [dict exists $listed $name]
    set kind [expr {[dict exists $rerouted $name] ? [dict get $rerouted $name] : "same"}]
    if {!$is_listed} {
      lappend unlisted $name
    } elseif {$kind eq "same"} {
      if {[dict size $start_used] || [dict size $eco_used]} {
        lappend not_rerouted $name
      } else {
        set kind unwired
        lappend unwired $name
      }
    }
    if {$is_listed} {
      foreach layer [dict keys $eco_used] {
        if {$layer ni $eco_layers} {
          lappend outside "$name ($layer)"
        }
      }
      foreach layer [dict keys $start_used] {
        if {$layer in $frozen_layers} {
          lappend frozen_lost "$name ($layer)"
        }
      }
    }
    set clock [expr {($eco_net ne "NULL" && [$eco_net getSigType] eq "CLOCK") \
      || ($start_net ne "NULL" && [$start_net getSigType] eq "CLOCK") ? "clock" : "signal"}]
    lassign [layer_summary $start_used] start_layers start_length
    lassign [layer_summary $eco_used] eco_layers_used eco_length
    lappend net_rows [format "%-56s %-8s %-6s %-3s %-32s %9s  %-32s %9s" $name $kind $clock \
      [expr {$is_listed ? "yes" : "no"}] $start_layers $start_length $eco_layers_used $eco_length]
  }
  progress "[counted [dict size $rerouted] net] with changed wiring, [llength $unlisted] of them not listed"

  # Write the lists
  file mkdir $out
  write_list $out/cells_added.txt "Cells added: name, master, x and y (um), orientation" $added_rows
  write_list $out/cells_removed.txt "Cells removed: name, master, x and y (um), orientation" $removed_rows
  write_list $out/cells_resized.txt "Cells resized: name, start master, ECO master" $resized
  write_list $out/cells_moved.txt "Cells moved: name, start x, y and orientation, ECO x, y and orientation" $moved
  write_list $out/cells_renamed.txt "Cells renamed in place: start name, ECO name, master, x and y (um)" $renamed
  write_list $out/clock_sinks_added.txt "Clock sinks added: name, master, clock net" $sinks
  write_list $out/cells_status.txt "Cells whose placement status changed: name, start, ECO" $status
  write_list $out/nets_rerouted.txt \
    "Nets rerouted or listed: name, kind, clock or signal, listed, start layers and length (um), ECO layers and length (um)" \
    $net_rows

  # Judge the changes
  set failures {}
  foreach {count noun} [list [dict size $added] "cell added" [dict size $removed] "cell removed" \
      [llength $resized] "cell resized" [llength $moved] "cell moved"] {
    if {$count} {
      lappend failures [counted $count $noun]
    }
  }
  if {[llength $unlisted]} {
    lappend failures "[counted [llength $unlisted] net] rerouted but not listed: [join [lrange $unlisted 0 9]]"
  }
  if {[llength $not_rerouted]} {
    lappend failures "[counted [llength $not_rerouted] "listed net"] kept [expr {[llength $not_rerouted] == 1 ? "its" : "their"}] wiring: [join [lrange $not_rerouted 0 9]]"
  }
  if {[llength $outside]} {
    lappend failures "[counted [llength $outside] "listed net layer"] outside Metal1 to Metal4 and Via1 to Via3: [join [lrange $outside 0 9]]"
  }
  if {[llength $frozen_lost]} {
    lappend failures "[counted [llength $frozen_lost] "listed net"] had wiring on a frozen layer: [join [lrange $frozen_lost 0 9]]"
  }
  if {[llength $special_changed]} {
    lappend failures "[counted [llength $special_changed] "special net"] with changed wiring: [join [lrange $special_changed 0 9]]"
  }

  # Write the summary table
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set rerouted_listed [expr {[dict size $rerouted] - [llength $unlisted]}]
  set rows [list \
    [list "Cells added" [dict size $added] 0] \
    [list "Cells removed" [dict size $removed] 0] \
    [list "Cells resized" [llength $resized] 0] \
    [list "Cells moved" [llength $moved] 0] \
    [list "Cells renamed in place" [llength $renamed] ""] \
    [list "Cells with a new placement status" [llength $status] ""] \
    [list "Clock sinks added" [llength $sinks] ""] \
    [list "Nets listed" [dict size $listed] ""] \
    [list "Listed nets rerouted" $rerouted_listed "[expr {[dict size $listed] - [llength $unwired]}] (listed, less unwired)"] \
    [list "Listed nets without wire" [llength $unwired] ""] \
    [list "Nets rerouted, not listed" [llength $unlisted] 0] \
    [list "Listed nets outside Metal1 to Metal4" [llength $outside] 0] \
    [list "Listed nets once on a frozen layer" [llength $frozen_lost] 0] \
    [list "Special nets changed" [llength $special_changed] 0]]
  set rule "[string repeat = 38]  [string repeat = 10]  [string repeat = 30]"
  set channel [open $out/summary.rst w]
  puts $channel "ECO 2 changes from [file tail $start_path] to [file tail $eco_path]: $verdict"
  puts $channel ""
  puts $channel ".. Written by flow/eco2_changes.tcl, start $start_path, ECO $eco_path, nets $nets_path"
  puts $channel ""
  puts $channel $rule
  puts $channel [format "%-38s  %-10s  %s" Figure Count Target]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format "%-38s  %-10s  %s" {*}$row]]
  }
  puts $channel $rule
  close $channel

  set channel [open $out/summary.rst]
  foreach line [split [string trimright [read $channel]] \n] {
    progress $line
  }
  close $channel
  foreach row $renamed {
    progress "note: renamed in place $row"
  }
  progress "reports in $out, [expr {([clock milliseconds] - $started) / 1000.0}] s"
  foreach failure $failures {
    progress "FAIL $failure"
  }
  return [llength $failures]
}

# Run the comparison under a catch, so that any error ends in a FAIL line
# and a non-zero exit
if {[catch {main} failures]} {
  puts "eco2_changes: FAIL $failures"
  exit 1
}
if {$failures} {
  exit 1
}
puts "eco2_changes: PASS"
