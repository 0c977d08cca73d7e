# ECO 2 layout picture

source flow/eco2_common.tcl

proc say {message} {
  puts "eco2_picture: $message"
  flush stdout
}

set database [setting LAYOUT_DB build/eco2/flow/6_final.odb]
set cells_file [setting LAYOUT_CELLS build/eco2/flow/reports/eco_cells.txt]
set nets_file [setting LAYOUT_NETS build/eco2/flow/reports/eco_nets.txt]
set caption [setting LAYOUT_CAPTION ""]
set image [setting LAYOUT_IMAGE build/eco2/docs/layout.png]
set work_dir [setting LAYOUT_WORK build/eco2/docs/layout]

# Read the spares that the ECO uses, one a line with the instance first
proc read_cells {} {
  global cells_file
  if {![file isfile $cells_file]} {
    error "$cells_file is missing"
  }
  set names {}
  set channel [open $cells_file]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] && [string index [lindex $fields 0] 0] ne "#"} {
      lappend names [lindex $fields 0]
    }
  }
  close $channel
  if {![llength $names]} {
    error "$cells_file lists no cell"
  }
  return $names
}

# Write the marks for one frame: rings round the cells, flops larger, and
# the listed nets' wires as lines. A frame maps um to pixels from its
# top left corner at a scale in pixels per um.
proc frame_marks {cells wires left top scale} {
  set marks "fill none\nstroke #ff00ff\nstroke-width [expr {max(3, round(0.6 * $scale))}]"
  foreach wire $wires {
    lassign $wire x1 y1 x2 y2
    append marks [format "\nline %d,%d %d,%d" [expr {round(($x1 - $left) * $scale)}] [expr {round(($top - $y1) * $scale)}] \
      [expr {round(($x2 - $left) * $scale)}] [expr {round(($top - $y2) * $scale)}]]
  }
  append marks "\nstroke #00e5ff\nstroke-width [expr {max(4, round(0.5 * $scale))}]"
  foreach cell $cells {
    lassign $cell x y flop
    set radius [expr {round(max(8, 3 * $scale) * ($flop ? 1.8 : 1))}]
    set px [expr {round(($x - $left) * $scale)}]
    set py [expr {round(($top - $y) * $scale)}]
    append marks "\ncircle $px,$py [expr {$px + $radius}],$py"
  }
  return $marks
}

proc draw {} {
  global database nets_file caption image work_dir
  if {![file isfile $database]} {
    error "$database is missing"
  }
  if {$caption eq ""} {
    error "no caption given (LAYOUT_CAPTION names the release and run)"
  }
  set names [read_cells]
  set listed [read_names $nets_file]
  say "reading $database"
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Find the cells and the centre lines of the listed nets' wires, in um
  set cells {}
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "[file tail $::cells_file] names $name, which $database does not hold"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend cells [list $x $y [expr {[$inst findITerm CLK] ne "NULL"}]]
    lappend xs $x
    lappend ys $y
  }
  set wires {}
  set length 0.0
  foreach name [dict keys $listed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {![string match Metal* $layer]} {
        continue
      }
      set x1 [expr {$x1 / $dbu}]
      set y1 [expr {$y1 / $dbu}]
      set x2 [expr {$x2 / $dbu}]
      set y2 [expr {$y2 / $dbu}]
      if {$x2 - $x1 > $y2 - $y1} {
        set middle [expr {($y1 + $y2) / 2}]
        lappend wires [list $x1 $middle $x2 $middle]
        set length [expr {$length + $x2 - $x1}]
      } else {
        set middle [expr {($x1 + $x2) / 2}]
        lappend wires [list $middle $y1 $middle $y2]
        set length [expr {$length + $y2 - $y1}]
      }
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  file mkdir $work_dir [file dirname $image]

  # Draw the whole die at 1 um a pixel, framed with the margin of the
  # routed picture, 5 % of the shorter side. The layout is dimmed, and the
  # ECO's area ringed in white, because its marks are a few pixels wide.
  set die [$block getDieArea]
  set margin [expr {0.05 * min([$die dx], [$die dy]) / $dbu}]
  set left [expr {[$die xMin] / $dbu - $margin}]
  set bottom [expr {[$die yMin] / $dbu - $margin}]
  set right [expr {[$die xMax] / $dbu + $margin}]
  set top [expr {[$die yMax] / $dbu + $margin}]
  set layout $work_dir/layout_full.png
  file delete $layout
  save_image -resolution 1.0 -area [list $left $bottom $right $top] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $layout
  if {![file exists $layout]} {
    error "$layout was not written"
  }
  set line [format "%s: %d spares (cyan) and %d nets routed by the ECO, %.0f um (magenta), in the white ring" $caption [llength $cells] \
    [dict size $listed] $length]
  set area_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $left)}]
  set area_y [expr {round($top - ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  set area_radius [expr {round(max(40, hypot([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 2 + 25))}]
  set area_ring "fill none\nstroke #ffffff\nstroke-width 6\ncircle $area_x,$area_y [expr {$area_x + $area_radius}],$area_y"
  exec -ignorestderr convert $layout -fill black -colorize 40% -draw [frame_marks $cells $wires $left $top 1.0] \
    -draw $area_ring -resize 900x -background white \
    -gravity south -splice 0x22 -font DejaVu-Sans -pointsize 13 -fill black -annotate +0+4 $line -colors 128 PNG8:$image
  say "wrote $image: $line"

  # Draw the ECO's own area again, 1,800 pixels wide before scaling
  set zoom_margin 20.0
  set zoom_left [expr {[tcl::mathfunc::min {*}$xs] - $zoom_margin}]
  set zoom_right [expr {[tcl::mathfunc::max {*}$xs] + $zoom_margin}]
  set zoom_bottom [expr {[tcl::mathfunc::min {*}$ys] - $zoom_margin}]
  set zoom_top [expr {[tcl::mathfunc::max {*}$ys] + $zoom_margin}]
  set resolution [expr {max(0.05, ($zoom_right - $zoom_left) / 1800.0)}]
  set zoom_full $work_dir/zoom_full.png
  set zoom_image [file rootname $image]_zoom.png
  file delete $zoom_full
  save_image -resolution $resolution -area [list $zoom_left $zoom_bottom $zoom_right $zoom_top] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $zoom_full
  if {![file exists $zoom_full]} {
    error "$zoom_full was not written"
  }
  set zoom_line [format "%s: the ECO's area, %.0f x %.0f um" $caption [expr {$zoom_right - $zoom_left}] \
    [expr {$zoom_top - $zoom_bottom}]]
  exec -ignorestderr convert $zoom_full -fill black -colorize 60% -draw [frame_marks $cells $wires $zoom_left $zoom_top [expr {1.0 / $resolution}]] \
    -resize 900x -background white -gravity south -splice 0x22 -font DejaVu-Sans -pointsize 13 -fill black \
    -annotate +0+4 $zoom_line -colors 128 PNG8:$zoom_image
  say "wrote $zoom_image: $zoom_line"
}

if {[catch draw message]} {
  say "FAIL $message"
  exit 1
}
