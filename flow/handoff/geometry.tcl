# Rectangle sums

# Split what is left of a box after the cuts into rectangles: cut the box into
# slabs at every cut's left and right edge, take the free spans of each slab,
# and join neighbouring slabs with equal spans
proc free_rectangles {box cuts} {
  lassign $box left bottom right top
  set edges [list $left $right]
  foreach cut $cuts {
    lappend edges [lindex $cut 0] [lindex $cut 2]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set open {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covered {}
    foreach cut $cuts {
      lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
      if {$cut_x0 < $x1 && $cut_x1 > $x0} {
        lappend covered [list $cut_y0 $cut_y1]
      }
    }
    set spans {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend spans [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend spans [list $y $top]
    }
    set next {}
    foreach span $spans {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $x0}]
      dict set next $span $start
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rectangles [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]]
}

# Grow each pin shape by a margin, within the box
proc notches {box shapes margin} {
  lassign $box left bottom right top
  lmap shape $shapes {
    lassign $shape x0 y0 x1 y1
    list [expr {max($x0 - $margin, $left)}] [expr {max($y0 - $margin, $bottom)}] \
      [expr {min($x1 + $margin, $right)}] [expr {min($y1 + $margin, $top)}]
  }
}

proc area {rectangles} {
  set sum 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set sum [expr {$sum + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $sum
}
