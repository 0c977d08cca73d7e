# Layout picture

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {message} {
  puts "layout_picture: $message"
  flush stdout
}

set database [setting LAYOUT_DB build/flow/6_final.odb]
set cells_file [setting LAYOUT_CELLS build/docs/layout_cells.txt]
set label [setting LAYOUT_LABEL "marked cells"]
set caption [setting LAYOUT_CAPTION ""]
set image [setting LAYOUT_IMAGE build/docs/layout.png]
set work_dir [setting LAYOUT_WORK build/docs/layout]

# Read the cell list, one instance a line, each optionally after the name of
# the group that it is ringed with
proc read_cells {} {
  global cells_file
  set groups [dict create]
  set channel [open $cells_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[llength $fields] > 2} {
      close $channel
      error "unparsed line $number in $cells_file: $line"
    }
    dict lappend groups [lindex $fields 0] [lindex $fields end]
  }
  close $channel
  if {![dict size $groups]} {
    error "$cells_file lists no cell"
  }
  return $groups
}

proc draw {} {
  global database cells_file label caption image work_dir

  foreach path [list $database $cells_file] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }
  if {$caption eq ""} {
    error "no caption given (LAYOUT_CAPTION names the release and run)"
  }
  set groups [read_cells]
  say "reading $database"
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Frame the die with the margin that the routed picture gets by default,
  # 5 % of the shorter side. At 1 um a pixel, a cell's pixel then follows
  # from its place.
  set die [$block getDieArea]
  set margin [expr {0.05 * min([$die dx], [$die dy])}]
  set left [expr {([$die xMin] - $margin) / $dbu}]
  set bottom [expr {([$die yMin] - $margin) / $dbu}]
  set right [expr {([$die xMax] + $margin) / $dbu}]
  set top [expr {([$die yMax] + $margin) / $dbu}]

  # Ring each group around the box of its cells
  set rings {}
  set cells 0
  dict for {group names} $groups {
    set xs {}
    set ys {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$cells_file names $name, which $database does not hold"
      }
      set cell [$inst getBBox]
      lappend xs [$cell xMin] [$cell xMax]
      lappend ys [$cell yMin] [$cell yMax]
      incr cells
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set x [expr {round(($x0 + $x1) / 2.0 / $dbu - $left)}]
    set y [expr {round($top - ($y0 + $y1) / 2.0 / $dbu)}]
    set radius [expr {round(max(14.0, hypot($x1 - $x0, $y1 - $y0) / 2.0 / $dbu + 10))}]
    lappend rings [list $x $y $radius]
  }

  # Draw the routed layout as the flow's picture does
  file mkdir $work_dir [file dirname $image]
  set layout $work_dir/layout_full.png
  file delete $layout
  save_image -resolution 1.0 -area [list $left $bottom $right $top] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $layout
  if {![file exists $layout]} {
    error "$layout was not written"
  }
  say "wrote $layout"

  # Ring the groups, scale to 900 px wide and add the caption line
  set marks "fill none\nstroke #00e5ff\nstroke-width 5"
  foreach ring $rings {
    lassign $ring x y radius
    append marks "\ncircle $x,$y [expr {$x + $radius}],$y"
  }
  set counted [expr {$cells == [llength $rings] ? "" : " ($cells cells)"}]
  set line "$caption: [llength $rings] $label$counted ringed in cyan"
  exec -ignorestderr convert $layout -draw $marks -resize 900x -background white -gravity south -splice 0x22 \
    -font DejaVu-Sans -pointsize 13 -fill black -annotate +0+4 $line -colors 128 PNG8:$image
  say "wrote $image: $line"
}

if {[catch draw message]} {
  say "FAIL $message"
  exit 1
}
