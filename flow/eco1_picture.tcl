# ECO layout picture

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {message} {
  puts "eco1_picture: $message"
  flush stdout
}

set database [setting LAYOUT_DB build/eco1/flow/6_final.odb]
set cells_file [setting LAYOUT_CELLS build/eco1/flow/reports/eco_cells.txt]
set image [setting LAYOUT_IMAGE build/eco1/docs/layout.png]
set marks_file [setting LAYOUT_MARKS build/eco1/docs/layout_marks.mvg]
set caption_file [setting LAYOUT_CAPTION build/eco1/docs/layout_caption.txt]

proc draw {} {
  global database cells_file image marks_file caption_file

  foreach path [list $database $cells_file] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }
  say "reading $database"
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Frame the die with the margin that the release picture gets by default,
  # 5 % of the shorter side. At 1 um a pixel, a cell's pixel then follows
  # from its place.
  set die [$block getDieArea]
  set margin [expr {0.05 * min([$die dx], [$die dy])}]
  set left [expr {([$die xMin] - $margin) / $dbu}]
  set bottom [expr {([$die yMin] - $margin) / $dbu}]
  set right [expr {([$die xMax] + $margin) / $dbu}]
  set top [expr {([$die yMax] + $margin) / $dbu}]

  # Find each added cell
  set channel [open $cells_file]
  set lines [split [read $channel] \n]
  close $channel
  set flops {}
  set logic {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || ([lindex $fields 0] eq "removed" && [llength $fields] == 3)} {
      continue
    }
    if {[llength $fields] != 5 || [lindex $fields 0] ne "added"} {
      error "unparsed line in $cells_file: $line"
    }
    set name [lindex $fields 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$cells_file names $name, which $database does not hold"
    }
    set box [$inst getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $left)}]
    set y [expr {round($top - ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend flops [list $x $y]
    } else {
      lappend logic [list $x $y]
    }
  }
  if {![llength $flops] && ![llength $logic]} {
    error "$cells_file lists no added cell"
  }

  # Draw as the release picture is drawn
  file mkdir [file dirname $image] [file dirname $marks_file]
  save_image -resolution 1.0 -area [list $left $bottom $right $top] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
  if {![file exists $image]} {
    error "$image was not written"
  }
  say "wrote $image"

  # Ring each added cell, flops larger
  set channel [open $marks_file w]
  puts $channel "fill none\nstroke #ffffff\nstroke-width 3"
  foreach point $logic {
    lassign $point x y
    puts $channel "circle $x,$y [expr {$x + 7}],$y"
  }
  puts $channel "stroke #00e5ff\nstroke-width 5"
  foreach point $flops {
    lassign $point x y
    puts $channel "circle $x,$y [expr {$x + 14}],$y"
  }
  close $channel
  set caption "[llength $flops] added flops ringed in cyan, [llength $logic] added logic cells in white"
  set channel [open $caption_file w]
  puts $channel $caption
  close $channel
  say "wrote $marks_file: $caption"
}

if {[catch draw message]} {
  say "FAIL $message"
  exit 1
}
