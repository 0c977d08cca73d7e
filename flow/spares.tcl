# Spare cell clusters

source flow/landmarks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
floorplan_landmarks $block
puts [format "flow: trunk from %.1f %.1f um along the south channel at y %.1f and the deck channel at x %.1f to the tap at %.1f %.1f um" \
  $root_x $root_y $south_y $channel_x $tap_x $tap_y]

set tie_fanout 8
lassign [spare_cluster_size $block] cluster_width cluster_height
set sites [spare_sites $block]

# Return the row that holds a span in microns with its bottom nearest a height
proc nearest_row {x1 x2 y} {
  global block dbu
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x1 * $dbu < [$box xMin] || $x2 * $dbu > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y * $dbu)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $row
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "flow: no row holds $x1 to $x2 um near y $y um"
  }
  return $nearest
}

# Name a spare by its cluster, its cell and a count
proc spare_name {prefix master counts} {
  upvar $counts count
  regexp {^sg13g2_(.*?)(_\d+)?$} $master -> cell
  set number [expr {[dict exists $count $cell] ? [dict get $count $cell] : 0}]
  dict set count $cell [expr {$number + 1}]
  return ${prefix}_${cell}_$number
}

set spare_count 0
foreach site $sites {
  lassign $site column row centre_x centre_y
  set prefix spare_${column}_$row
  set counts {}
  set cells {}
  set ties {}

  # Create the cells and fix them on the rows and sites nearest the centre,
  # so that legalization moves the placed cells beneath them instead. Left
  # movable, spares were moved up to 11 um, two of them into the trunk's margin.
  set left [expr {$centre_x - $cluster_width / 2}]
  set bottom [expr {$centre_y - $cluster_height / 2}]
  foreach masters $spare_rows {
    set cell_row [nearest_row $left [expr {$left + $cluster_width}] $bottom]
    set row_box [$cell_row getBBox]
    set site_width [[$cell_row getSite] getWidth]
    set x [expr {[$row_box xMin] + $site_width * round(($left * $dbu - [$row_box xMin]) / $site_width)}]
    foreach master_name $masters {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master [spare_name $prefix $master_name counts]]
      $inst setOrient [$cell_row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if {$master_name eq "sg13g2_tielo"} {
        lappend ties $inst
      } else {
        lappend cells $inst
      }
    }
    set bottom [expr {[$row_box yMax] / double($dbu)}]
  }

  # Tie the inputs low, at most eight to a tie cell, the flop on its own
  set flop_pins {}
  set gate_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$inst getMaster] getName] eq "sg13g2_dfrbp_1"} {
        lappend flop_pins $iterm
      } else {
        lappend gate_pins $iterm
      }
    }
  }
  set groups [list $flop_pins]
  for {set first 0} {$first < [llength $gate_pins]} {incr first $tie_fanout} {
    lappend groups [lrange $gate_pins $first [expr {$first + $tie_fanout - 1}]]
  }
  if {[llength $groups] != [llength $ties]} {
    error "flow: $prefix has [llength $ties] tie cells for [llength $groups] groups of inputs"
  }

  # Keep the repairs off the gates' tie nets. The flop and its tie net are
  # left free, because the tree builder stops on a dont_touch flop.
  foreach tie $ties group $groups {
    set net [odb::dbNet_create $block [string map {tielo low} [$tie getName]]]
    [$tie findITerm L_LO] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    if {$group ne $flop_pins} {
      $net setDoNotTouch 1
    }
  }
  incr spare_count [llength $cells]
  puts [format "flow: spare cluster %-12s at %7.1f %7.1f um, %d cells and %d tie cells" \
    $prefix $centre_x $centre_y [llength $cells] [llength $ties]]
}

# Connect the supplies, then keep the repairs off every spare but the flop
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
puts "flow: [llength $sites] spare clusters, $spare_count spare cells"
