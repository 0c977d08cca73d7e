# ECO change record

source flow/open.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {message} {
  puts "eco_changes: $message"
  flush stdout
}

proc counted {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# List the placed cells by name, leaving out the fill, which an ECO removes
# and inserts again under new names
proc cell_table {block} {
  set cells [dict create]
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      incr fill
      continue
    }
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $cells $fill]
}

# Decode each routed net into its sorted wire shapes and vias, so that two
# nets compare equal exactly when they hold the same geometry
proc wire_table {block} {
  set wires [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] ""
      continue
    }
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set name [$via getName]
        } else {
          set name [[$shape getTechLayer] getName]
        }
        lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    dict set wires [$net getName] [join [lsort $shapes] \n]
  }
  return $wires
}

# Find the clock nets: those the flow marks as clock, those on a clock pin of
# a flop, latch, clock gate or SRAM, and those joined to them through
# buffers, inverters and delay cells in either direction
proc input_terms {inst} {
  return [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

proc clock_nets {block} {
  set clock [dict create]
  set queue {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set seed [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        set seed 1
      }
    }

    # Skip the SRAMs' test clocks, which tie cells hold low
    if {$seed} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [input_terms [$iterm getInst]]] == 0} {
          set seed 0
        }
      }
    }
    if {$seed} {
      dict set clock [$net getName] 1
      lappend queue $net
    }
  }

  # Walk through the tree's buffers both ways
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set neighbours {}
    foreach iterm [$net getITerms] {
      set inputs [input_terms [$iterm getInst]]
      if {[llength $inputs] != 1} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend neighbours [[lindex $inputs 0] getNet]
      } elseif {[$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend neighbours [$output getNet]
          }
        }
      }
    }
    foreach neighbour $neighbours {
      if {$neighbour ne "NULL" && ![dict exists $clock [$neighbour getName]]} {
        dict set clock [$neighbour getName] 1
        lappend queue $neighbour
      }
    }
  }
  return $clock
}

proc read_block {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    error "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# Sort the start cells into bins for the nearest-cell search
proc bin_cells {cells size} {
  set bins [dict create]
  dict for {name row} $cells {
    lassign $row master x y orient center_x center_y
    dict lappend bins "[expr {$center_x / $size}] [expr {$center_y / $size}]" [list $name $center_x $center_y]
  }
  return $bins
}

# Search rings of bins outwards until no closer cell can remain
proc nearest_cell {bins size x y} {
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  set best ""
  set best_distance Inf
  set limit [expr {[dict size $bins] + 2}]
  for {set ring 0} {$ring < $limit} {incr ring} {
    if {$best ne "" && $best_distance <= ($ring - 1) * $size} {
      break
    }
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || ![dict exists $bins "[expr {$column + $dx}] [expr {$row + $dy}]"]} {
          continue
        }
        foreach entry [dict get $bins "[expr {$column + $dx}] [expr {$row + $dy}]"] {
          lassign $entry name cell_x cell_y
          set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
          if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
          }
        }
      }
    }
  }
  return [list $best $best_distance]
}

proc write_list {path title rows} {
  set channel [open $path w]
  puts $channel "# $title, written by flow/checks/eco_changes.tcl"
  puts $channel "# start $::start_path"
  puts $channel "# eco   $::eco_path"
  foreach row $rows {
    puts $channel $row
  }
  close $channel
}

proc main {} {
  global start_path eco_path dbu
  set start_path [setting ECO_START_DB build/flow/6_final.odb]
  set eco_path [setting ECO_DB build/eco1/flow/6_final.odb]
  set nets_path [setting ECO_NETS build/eco1/flow/reports/eco_nets.txt]
  set out [setting ECO_OUT build/eco1/scripts/eco_changes]
  set started [clock milliseconds]

  foreach path [list $start_path $eco_path $nets_path] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }

  # Read the ECO's net list
  progress "reading $nets_path"
  set listed_changed [dict create]
  set listed_leaf [dict create]
  set channel [open $nets_path]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(changed|clock_leaf)\s+(\S+)\s*$} $line -> kind name]} {
      close $channel
      error "unparsed line $number of $nets_path: $line"
    }
    if {$kind eq "changed"} {
      dict set listed_changed $name 1
    } else {
      dict set listed_leaf $name 1
    }
  }
  close $channel
  progress "[counted [dict size $listed_changed] "changed net"] and [counted [dict size $listed_leaf] "clock leaf net"] listed"

  # Open the ECO database as the flow does, and the start database beside it
  progress "reading $eco_path"
  if {[catch {open_design $eco_path} message]} {
    error "cannot read $eco_path: $message"
  }
  set eco_block [ord::get_db_block]
  if {$eco_block eq "NULL"} {
    error "$eco_path holds no block"
  }
  progress "reading $start_path"
  set start_block [read_block $start_path]
  set dbu [$start_block getDbUnitsPerMicron]
  if {[$eco_block getDbUnitsPerMicron] != $dbu} {
    error "the databases differ in units per micron ($dbu and [$eco_block getDbUnitsPerMicron])"
  }

  # Compare the cells
  progress "comparing cells"
  lassign [cell_table $start_block] start_cells start_fill
  lassign [cell_table $eco_block] eco_cells eco_fill
  progress "[dict size $start_cells] start cells, [dict size $eco_cells] ECO cells, fill $start_fill and $eco_fill"
  set bin_size [expr {20 * $dbu}]
  set bins [bin_cells $start_cells $bin_size]
  set added {}
  set resized {}
  set moved {}
  set moved_names {}
  dict for {name row} $eco_cells {
    lassign $row master x y orient center_x center_y
    if {![dict exists $start_cells $name]} {
      lassign [nearest_cell $bins $bin_size $center_x $center_y] nearest distance
      lappend added [format "%-40s %-24s %10s %10s %-4s %-40s %8.3f" $name $master [microns $x] [microns $y] \
        $orient $nearest [expr {$distance / $dbu}]]
      continue
    }
    lassign [dict get $start_cells $name] start_master start_x start_y start_orient
    if {$master ne $start_master} {
      lappend resized [format "%-40s %-24s %-24s" $name $start_master $master]
    }
    if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
      lappend moved_names $name
      lappend moved [format "%-40s %10s %10s %-4s %10s %10s %-4s" $name [microns $start_x] [microns $start_y] \
        $start_orient [microns $x] [microns $y] $orient]
    }
  }
  set removed {}
  dict for {name row} $start_cells {
    if {![dict exists $eco_cells $name]} {
      lassign $row master x y orient
      lappend removed [format "%-40s %-24s %10s %10s %-4s" $name $master [microns $x] [microns $y] $orient]
    }
  }
  progress "[llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

  # Compare the wiring
  progress "decoding the start wiring"
  set start_wires [wire_table $start_block]
  progress "decoding the ECO wiring"
  set eco_wires [wire_table $eco_block]
  progress "finding the clock nets"
  set start_clock [clock_nets $start_block]
  set eco_clock [clock_nets $eco_block]
  progress "[dict size $start_clock] start clock nets, [dict size $eco_clock] ECO clock nets"

  set rerouted [dict create]
  dict for {name shapes} $eco_wires {
    if {![dict exists $start_wires $name]} {
      dict set rerouted $name new
    } elseif {[dict get $start_wires $name] ne $shapes} {
      dict set rerouted $name rerouted
    }
  }
  dict for {name shapes} $start_wires {
    if {![dict exists $eco_wires $name]} {
      dict set rerouted $name gone
    }
  }

  # Sort the changed nets into clock and signal nets
  set net_rows {}
  set clock_rows {}
  set unlisted_clock {}
  foreach name [lsort [dict keys $rerouted]] {
    set kind [dict get $rerouted $name]
    set listed [join [concat [expr {[dict exists $listed_changed $name] ? "changed" : [list]}] \
      [expr {[dict exists $listed_leaf $name] ? "clock_leaf" : [list]}]] ,]
    if {$listed eq ""} {
      set listed -
    }
    set is_clock [expr {[dict exists $start_clock $name] || [dict exists $eco_clock $name]}]
    lappend net_rows [format "%-50s %-8s %-6s %s" $name $kind [expr {$is_clock ? "clock" : "signal"}] $listed]
    if {$is_clock} {
      lappend clock_rows [format "%-50s %-8s %s" $name $kind $listed]
      if {![dict exists $listed_leaf $name]} {
        lappend unlisted_clock $name
      }
    }
  }
  progress "[counted [dict size $rerouted] net] with changed wiring, [llength $clock_rows] of them clock nets"

  # Check the listed nets against both databases
  set unknown {}
  set listed_still 0
  foreach name [lsort -unique [concat [dict keys $listed_changed] [dict keys $listed_leaf]]] {
    if {![dict exists $start_wires $name] && ![dict exists $eco_wires $name]} {
      lappend unknown $name
    } elseif {![dict exists $rerouted $name]} {
      incr listed_still
    }
  }
  if {[llength $unknown]} {
    error "$nets_path lists [counted [llength $unknown] net] that neither database holds: [join [lrange $unknown 0 9]]"
  }
  set leaf_not_clock [lmap name [dict keys $listed_leaf] {
    expr {[dict exists $eco_clock $name] ? [continue] : $name}
  }]

  # Write the lists
  file mkdir $out
  write_list $out/cells_added.txt "Cells added: name, master, x and y (um), orientation, nearest start cell, distance (um)" $added
  write_list $out/cells_removed.txt "Cells removed: name, master, x and y (um), orientation" $removed
  write_list $out/cells_resized.txt "Cells resized: name, start master, ECO master" $resized
  write_list $out/cells_moved.txt "Cells moved: name, start x, y and orientation, ECO x, y and orientation" $moved
  write_list $out/nets_rerouted.txt "Nets whose wiring changed: name, kind, clock or signal, listed in ECO_NETS as" $net_rows
  write_list $out/clock_nets_rerouted.txt "Clock nets whose wiring changed: name, kind, listed in ECO_NETS as" $clock_rows

  # Judge the changes
  set limit [expr {2 * [dict size $listed_changed]}]
  set failures {}
  if {[llength $moved]} {
    lappend failures "[counted [llength $moved] "start cell"] moved: [join [lrange $moved_names 0 9]]"
  }
  if {[llength $unlisted_clock]} {
    lappend failures "[counted [llength $unlisted_clock] "clock net"] rerouted but not listed as clock_leaf: [join [lrange $unlisted_clock 0 9]]"
  }
  if {[dict size $rerouted] > $limit} {
    lappend failures "[counted [dict size $rerouted] net] rerouted, over twice the [counted [dict size $listed_changed] "changed net"] listed ($limit)"
  }

  # Write the summary table
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set rows [list \
    [list "Cells added" [llength $added] ""] \
    [list "Cells removed" [llength $removed] ""] \
    [list "Cells resized" [llength $resized] ""] \
    [list "Start cells moved" [llength $moved] 0] \
    [list "Fill cells, start and ECO" "$start_fill, $eco_fill" ""] \
    [list "Nets rerouted" [dict size $rerouted] "$limit (twice [dict size $listed_changed] changed)"] \
    [list "Clock nets rerouted" [llength $clock_rows] "[dict size $listed_leaf] listed as clock_leaf"] \
    [list "Clock nets rerouted, not clock_leaf" [llength $unlisted_clock] 0] \
    [list "Listed nets not rerouted" $listed_still ""] \
    [list "clock_leaf nets that are no clock net" [llength $leaf_not_clock] ""]]
  set rule "[string repeat = 38]  [string repeat = 16]  [string repeat = 26]"
  set channel [open $out/summary.rst w]
  puts $channel "ECO changes from [file tail $start_path] to [file tail $eco_path]: $verdict"
  puts $channel ""
  puts $channel ".. Written by flow/checks/eco_changes.tcl, start $start_path, ECO $eco_path, nets $nets_path"
  puts $channel ""
  puts $channel $rule
  puts $channel [format "%-38s  %-16s  %s" Figure Count Limit]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format "%-38s  %-16s  %s" {*}$row]]
  }
  puts $channel $rule
  close $channel

  set channel [open $out/summary.rst]
  foreach line [split [string trimright [read $channel]] \n] {
    progress $line
  }
  close $channel
  if {[llength $leaf_not_clock]} {
    progress "note: clock_leaf nets that are no clock net of the ECO database: [join [lrange $leaf_not_clock 0 9]]"
  }
  progress "reports in $out, [expr {([clock milliseconds] - $started) / 1000.0}] s"
  foreach failure $failures {
    progress "FAIL $failure"
  }
  return [llength $failures]
}

# Run the comparison under a catch, so that any error, not only the
# expected ones, ends in a FAIL line and a non-zero exit
if {[catch {main} failures]} {
  puts "eco_changes: FAIL $failures"
  exit 1
}
if {$failures} {
  exit 1
}
puts "eco_changes: PASS"
