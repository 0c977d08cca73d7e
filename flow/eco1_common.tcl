# ECO 1 shared steps

# Return the wire shapes of a net as {layer xmin ymin xmax ymax} lists, vias
# as the boxes of their layers
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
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
        set point [$path_shape cget -point]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lappend boxes [list [$layer getName] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Block the rows under the Metal1 and Metal2 wires of every clock net but
# the given ones, so that no new cell lands with its pins under a clock wire
# that must stay as it is. Return the blockages.
proc block_clock_wires {block skip_nets} {
  set site [[[lindex [[ord::get_db] getLibs] 0] findSite CoreSite] getWidth]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [dict exists $skip_nets [$net getName]]} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {Metal1 Via1 Metal2}} {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $site}] $y1 [expr {$x2 + $site}] $y2]
    }
  }
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
