# Clock tree shapes

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {message} {
  puts "clock_picture: $message"
  flush stdout
}

set database [setting PICTURE_DB build/flow/6_final.odb]
set shapes_file [setting PICTURE_SHAPES build/flow/reports/clock_tree_shapes.txt]
set trunk_patterns [setting PICTURE_TRUNK {clock_trunk_*_net clock_tap_net}]
set branch_patterns [setting PICTURE_BRANCH {clock_*_net}]
set leaf_patterns [setting PICTURE_LEAF {clknet_*}]
set added_file [setting PICTURE_ADDED ""]

if {![file exists $database]} {
  error "$database is missing"
}
say "reading $database"
read_db $database
set block [ord::get_db_block]
file mkdir [file dirname $shapes_file]
set output [open $shapes_file w]
puts $output "units [$block getDbUnitsPerMicron]"

# Die and SRAMs
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    set box [$inst getBBox]
    puts $output "sram [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr srams
  }
}
say "found $srams SRAMs"

# Write the routed segments of a net. Vias are left out, because they are
# smaller than a pixel at this scale.
proc write_wire {output class net} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set segments 0
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $output "wire $class [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr segments
      }
    }
  }
  return $segments
}

# Find the clock cells
proc find_cell {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc write_marker {output kind label inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $output "marker $kind $label $x $y"
}

set root [find_cell u_clock_mux_core.*]
write_marker $output root u_clock_mux_core $root
write_marker $output tap clock_tap [find_cell clock_tap]
foreach wrapper {u_gate_bank0 u_gate_bank1 u_gate_bank2 u_gate_bank3 u_gate_decoder u_gate_egress} {
  set gate [find_cell $wrapper.*]
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    error "[$gate getName] is a [[$gate getMaster] getName], not a clock gate"
  }
  write_marker $output gate $wrapper $gate
}
say "found the root mux, the tap and six gates"

# Sort the clock nets into trunk, branches and leaves. A net takes the first
# class whose pattern it matches, so the trunk comes out of the branch
# pattern. The root mux output is trunk under any name.
set root_net [[$root findITerm X] getNet]
set classes {trunk branch leaf}
set class_patterns [dict create trunk $trunk_patterns branch $branch_patterns leaf $leaf_patterns]
foreach class $classes {
  dict set net_count $class 0
  dict set segment_count $class 0
}
foreach pattern [concat $trunk_patterns $branch_patterns $leaf_patterns] {
  dict set pattern_count $pattern 0
}
foreach net [$block getNets] {
  set name [$net getName]
  set class ""
  foreach candidate $classes {
    foreach pattern [dict get $class_patterns $candidate] {
      if {[string match $pattern $name]} {
        dict incr pattern_count $pattern
        set class $candidate
        break
      }
    }
    if {$class ne ""} {
      break
    }
  }
  if {$net eq $root_net} {
    set class trunk
  }
  if {$class eq ""} {
    continue
  }

  # Leave out a leaf net that reaches no input pin, since it has nothing to
  # route. Any other net without a wire stops the picture.
  set sinks [lmap term [$net getITerms] { expr {[$term getIoType] eq "INPUT" ? $term : [continue]} }]
  if {$class eq "leaf" && [$net getWire] eq "NULL" && ![llength $sinks] && ![llength [$net getBTerms]]} {
    say "note leaf net $name reaches no input pin and is not drawn"
    continue
  }

  # Planned nets must be routed with their rule
  if {[$net getWire] eq "NULL"} {
    error "$class net $name has no routed wire"
  }
  if {$class ne "leaf" && $net ne $root_net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      error "$class net $name is not routed with the clock_trunk rule"
    }
  }
  dict incr net_count $class
  dict incr segment_count $class [write_wire $output $class $net]
}

# Mark the cells that an ECO added, and the clock nets of its new flops
if {$added_file ne ""} {
  if {![file exists $added_file]} {
    error "$added_file is missing"
  }
  set channel [open $added_file]
  set added_lines [split [read $channel] \n]
  close $channel
  set added_count 0
  set added_flops 0
  foreach line $added_lines {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || ([lindex $fields 0] eq "removed" && [llength $fields] == 3)} {
      continue
    }
    if {[llength $fields] != 5 || [lindex $fields 0] ne "added"} {
      error "unparsed line in $added_file: $line"
    }
    set name [lindex $fields 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$added_file names $name, which $database does not hold"
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      write_marker $output added_cell $name $inst
    } else {
      write_marker $output added_flop $name $inst
      set clock_net [$clock_pin getNet]
      if {$clock_net eq "NULL"} {
        error "the clock pin of $name is not connected"
      }
      puts $output "added_net [$clock_net getName]"
      incr added_flops
    }
    incr added_count
  }
  if {$added_count == 0} {
    error "$added_file lists no added cell"
  }
  say "marked $added_count added cells, $added_flops of them flops"
}
close $output

# Fail on a pattern that matches nothing
set empty 0
dict for {pattern count} $pattern_count {
  if {$count == 0} {
    say "FAIL no net matches $pattern"
    incr empty
  }
}
foreach class $classes {
  say "$class: [dict get $net_count $class] nets, [dict get $segment_count $class] segments"
}
if {$empty > 0} {
  error "$empty net patterns match nothing"
}
say "wrote $shapes_file"
