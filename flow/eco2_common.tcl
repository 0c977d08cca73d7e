# ECO 2 shared steps

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Layers and vias that the ECO may not touch, and those its wiring may use
set frozen_layers {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
set eco_layers {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3}

# Read a list of nets, one name a line, with # comments
proc read_names {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength [regexp -all -inline {\S+} $line]] != 1} {
      close $channel
      error "unparsed line in $path: $line"
    }
    dict set names $line 1
  }
  close $channel
  return $names
}

# Open a database beside the one that the session works on
proc read_block {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# Return a net's pins as a sorted list of instance/pin and port names, or
# with the instances by their database id, which a rename keeps
proc net_pins {net {key name}} {
  set pins [lmap iterm [$net getITerms] {
    string cat [expr {$key eq "id" ? [[$iterm getInst] getId] : [[$iterm getInst] getName]}] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] { string cat PIN/ [$bterm getName] }]
  return [lsort $pins]
}

# Return the shapes of a net's wire as {name xmin ymin xmax ymax} lists,
# with a via named by its via and a wire by its layer
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Return the layers that a net's wire uses, vias by their cut layer, with
# the wire length in um on each routing layer: {layer length ...}
proc wire_layers {net} {
  set used {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $used
  }
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr used [$layer getName] 0
          }
        }
      } else {
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set layer [[$shape getTechLayer] getName]
        dict set used $layer [expr {([dict exists $used $layer] ? [dict get $used $layer] : 0) + $length}]
      }
    }
  }
  return $used
}

# Write one line of a layer table: the net, the layers it uses and its length
proc layer_summary {used} {
  set total 0.0
  set names {}
  foreach layer [lsort [dict keys $used]] {
    set total [expr {$total + [dict get $used $layer]}]
    lappend names $layer
  }
  if {![llength $names]} {
    return [list - 0.0]
  }
  return [list [join $names ,] [format %.1f $total]]
}
