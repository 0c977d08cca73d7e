# Floorplan landmarks

# Find the deck channel, the south channel, the central tap and the trunk
# path from the SRAMs and the clk_core pin. The SRAM columns' edges are in
# database units, every other figure in microns, as the clock stage uses them.
proc floorplan_landmarks {block} {
  global channel_x south_y tap_x tap_y west_right east_left east_right
  global srams west_srams west_centres east_centres root_x root_y trunk_path
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]

  # Sort the SRAMs into the west and east columns
  set west_right 0
  set east_left [$core xMax]
  set east_right 0
  set srams {}
  set west_srams {}
  set west_centres {}
  set east_centres {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set outline [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set centre [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    lappend srams $outline
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      set west_right [expr {max($west_right, [$box xMax])}]
      lappend west_srams $outline
      lappend west_centres $centre
    } else {
      set east_left [expr {min($east_left, [$box xMin])}]
      set east_right [expr {max($east_right, [$box xMax])}]
      lappend east_centres $centre
    }
  }
  if {[llength $west_srams] < 2 || ![llength $east_centres]} {
    error "flow: landmarks need two west SRAMs and one east SRAM, found [llength $west_srams] and [llength $east_centres]"
  }
  set west_srams [lsort -real -index 1 $west_srams]

  # Place the channels and the tap
  set channel_x [expr {($west_right + $east_left) / 2 / $dbu}]
  set south_y [expr {([$core yMin] / $dbu + [lindex $west_srams 0 1]) / 2}]
  set tap_x $channel_x
  set tap_y [expr {([lindex $west_srams 0 1] + [lindex $west_srams 1 3]) / 2}]

  # Run the trunk from the root mux beside clk_core to the tap
  set clock_pin [[$block findBTerm clk_core] getBBox]
  set root_x [expr {[$clock_pin xMin] / $dbu + 5.0}]
  set root_y [expr {[$core yMin] / $dbu + 2.0}]
  set trunk_path [list [list $root_x $root_y] [list $root_x $south_y] [list $channel_x $south_y] [list $tap_x $tap_y]]
}

# Return the distance in microns between a box and the trunk path
proc trunk_distance {x1 y1 x2 y2} {
  set nearest ""
  foreach first [lrange $::trunk_path 0 end-1] second [lrange $::trunk_path 1 end] {
    lassign [concat $first $second] u1 v1 u2 v2
    set gap_x [expr {max(0.0, min($u1, $u2) - $x2, $x1 - max($u1, $u2))}]
    set gap_y [expr {max(0.0, min($v1, $v2) - $y2, $y1 - max($v1, $v2))}]
    set distance [expr {hypot($gap_x, $gap_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Return the distance in microns between a box and the nearest SRAM
proc sram_distance {x1 y1 x2 y2} {
  set nearest ""
  foreach outline $::srams {
    lassign $outline u1 v1 u2 v2
    set distance [expr {hypot(max(0.0, $u1 - $x2, $x1 - $u2), max(0.0, $v1 - $y2, $y1 - $v2))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Spare cluster layout, in two rows with the flop and its own tie cell in
# the lower one. Every input is tied low, which holds the flop in reset with
# Q at 0 and gives every gate a constant output, so no tie high is needed.
set spare_rows {
  {sg13g2_dfrbp_1 sg13g2_tielo sg13g2_mux2_1}
  {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_tielo sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_tielo}
}
set spare_pitch 200.0
set spare_sram_margin 15.0
set spare_trunk_margin 20.0
set spare_share 0.2
set spare_strip {30.0 60.0}

# Return a cluster's width and height in microns
proc spare_cluster_size {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set widths [lmap masters $::spare_rows {
    tcl::mathop::+ {*}[lmap master $masters { [[ord::get_db] findMaster $master] getWidth }]
  }]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [list [expr {[tcl::mathfunc::max {*}$widths] / $dbu}] [expr {[llength $::spare_rows] * $height / $dbu}]]
}

# Return the free area in square microns of a box outside a list of
# keep-outs, and whether it holds a free strip of the given width and length
proc free_area {x1 y1 x2 y2 keepouts width length} {
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach box $keepouts {
    lassign $box u1 v1 u2 v2
    foreach x [list $u1 $u2] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    foreach y [list $v1 $v2] {
      if {$y > $y1 && $y < $y2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]

  # Mark each piece between the edges free or covered
  set free {}
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set column {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set x [expr {($left + $right) / 2}]
      set y [expr {($bottom + $top) / 2}]
      set open 1
      foreach box $keepouts {
        lassign $box u1 v1 u2 v2
        if {$x > $u1 && $x < $u2 && $y > $v1 && $y < $v2} {
          set open 0
          break
        }
      }
      lappend column $open
      if {$open} {
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
      }
    }
    lappend free $column
  }

  # Look for a free rectangle of the strip's size either way round
  set count [llength $free]
  for {set first 0} {$first < $count} {incr first} {
    set rows [lindex $free $first]
    for {set last $first} {$last < $count} {incr last} {
      set rows [lmap open $rows other [lindex $free $last] { expr {$open && $other} }]
      set span [expr {[lindex $xs [expr {$last + 1}]] - [lindex $xs $first]}]
      set run 0.0
      foreach open $rows bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set run [expr {$open ? $run + $top - $bottom : 0.0}]
        if {min($span, $run) >= $width && max($span, $run) >= $length} {
          return [list $area 1]
        }
      }
    }
  }
  return [list $area 0]
}

# Spare cluster sites. A grid of 200 um pitch starts at the core's lower
# left corner. Every grid cell gets a cluster whose part of the core, outside
# the SRAMs grown by 15 um and the trunk path grown by 20 um, covers at least
# 20% of 200 x 200 um or holds a strip of 30 x 60 um. The cluster sits at the
# free point nearest the grid cell's centre, within the grid cell and the
# core, where it keeps those margins with 3 um more on each side for the snap
# to the nearest row and site.
proc spare_sites {block} {
  global spare_pitch spare_sram_margin spare_trunk_margin spare_share spare_strip
  lassign [spare_cluster_size $block] width height
  set half_x [expr {$width / 2 + 3.0}]
  set half_y [expr {$height / 2 + 3.0}]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_x1 core_y1 core_x2 core_y2

  # Collect the keep-outs, once as they are for the free area and once
  # grown by the cluster's half size for its centre. The nearest free point
  # to the centre takes its x and y from the centre, an edge or the grid
  # cell's bounds.
  set margins {}
  foreach outline $::srams {
    lassign $outline u1 v1 u2 v2
    lappend margins [list $u1 $v1 $u2 $v2 $spare_sram_margin]
  }
  foreach first [lrange $::trunk_path 0 end-1] second [lrange $::trunk_path 1 end] {
    lassign [concat $first $second] u1 v1 u2 v2
    lappend margins [list [expr {min($u1, $u2)}] [expr {min($v1, $v2)}] [expr {max($u1, $u2)}] [expr {max($v1, $v2)}] $spare_trunk_margin]
  }
  set areas {}
  set keepouts {}
  foreach entry $margins {
    lassign $entry u1 v1 u2 v2 margin
    lappend areas [list [expr {$u1 - $margin}] [expr {$v1 - $margin}] [expr {$u2 + $margin}] [expr {$v2 + $margin}]]
    lappend keepouts [list [expr {$u1 - $margin - $half_x}] [expr {$v1 - $margin - $half_y}] \
      [expr {$u2 + $margin + $half_x}] [expr {$v2 + $margin + $half_y}]]
  }
  set edges_x [concat {*}[lmap box $keepouts { list [lindex $box 0] [lindex $box 2] }]]
  set edges_y [concat {*}[lmap box $keepouts { list [lindex $box 1] [lindex $box 3] }]]

  set sites {}
  set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
  set rows [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set centre_x [expr {$core_x1 + ($column + 0.5) * $spare_pitch}]
      set centre_y [expr {$core_y1 + ($row + 0.5) * $spare_pitch}]

      # Measure the grid cell's free area in the core
      lassign [free_area [expr {$centre_x - $spare_pitch / 2}] [expr {$centre_y - $spare_pitch / 2}] \
        [expr {min($core_x2, $centre_x + $spare_pitch / 2)}] [expr {min($core_y2, $centre_y + $spare_pitch / 2)}] \
        $areas {*}$spare_strip] area strip
      if {$area < $spare_share * $spare_pitch * $spare_pitch && !$strip} {
        continue
      }

      # Keep the box inside the core and its centre inside the grid cell
      set low_x [expr {max($core_x1 + $half_x, $centre_x - $spare_pitch / 2)}]
      set high_x [expr {min($core_x2 - $half_x, $centre_x + $spare_pitch / 2)}]
      set low_y [expr {max($core_y1 + $half_y, $centre_y - $spare_pitch / 2)}]
      set high_y [expr {min($core_y2 - $half_y, $centre_y + $spare_pitch / 2)}]
      set best ""
      foreach x [concat $centre_x $low_x $high_x $edges_x] {
        if {$x < $low_x || $x > $high_x} {
          continue
        }
        foreach y [concat $centre_y $low_y $high_y $edges_y] {
          if {$y < $low_y || $y > $high_y} {
            continue
          }
          set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
          if {$best ne "" && $distance >= $best} {
            continue
          }
          set free 1
          foreach box $keepouts {
            lassign $box u1 v1 u2 v2
            if {$x > $u1 && $x < $u2 && $y > $v1 && $y < $v2} {
              set free 0
              break
            }
          }
          if {$free} {
            set best $distance
            set site [list $column $row $x $y]
          }
        }
      }

      # Stop on a grid cell that needs a cluster and has no room for one
      if {$best eq ""} {
        error [format "flow: grid cell %d %d at %.1f %.1f um holds %.0f um2 of free area and no place for a spare cluster" \
          $column $row $centre_x $centre_y $area]
      }
      lappend sites $site
    }
  }
  return $sites
}
