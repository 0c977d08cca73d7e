# Clock tree

source flow/open.tcl
source flow/report.tcl
open_design build/flow/3_3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports build/flow/reports

# Estimate clock wires from release 1.0's extracted tree, with the
# capacitance scaled per corner as sign-off scales it. The platform's Metal4
# and Metal5 figures (1.26e-4 pF/um, unscaled) came 0.1 to 0.24 ns short at
# the regional trees: extraction gave the tree's nets 1.6e-4 pF/um, and the
# leaf nets run mostly on Metal2 and Metal3.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set_wire_rc -clock -resistance 0.8e-3 -capacitance [expr {1.6e-4 * $factor}] -corner $corner
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find a leaf cell of the RTL by its wrapper's name
proc find_cell {wrapper master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$wrapper.*" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "flow: no $master in $wrapper"
}

set root_mux [find_cell u_clock_mux_core sg13g2_mux2_2]
set ring_mux [find_cell u_clock_mux_ring sg13g2_mux2_2]
set gates {}
foreach region {bank0 bank1 bank2 bank3 decoder egress} {
  dict set gates $region [find_cell u_gate_$region sg13g2_slgcp_1]
}
set core_clock [[$root_mux findITerm X] getNet]

# Sort the sinks of clk_core into the gated regions, the ungated flops and
# the SRAM clock pins, by the nets that feed them
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}
set group_sinks {}
dict for {region gate} $gates {
  dict set group_sinks $region [sinks [[$gate findITerm GCLK] getNet]]
}
set ungated {}
set sram_pins {}
foreach iterm [sinks $core_clock] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend ungated $iterm
  }
}

# Return the centroid of some pins in microns
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}

# Return the middle of the outline of some pins in microns
proc outline_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
}

# Floorplan landmarks: the deck channel, the south channel and the central
# tap. The tap lies in the deck channel level with the joint of the two
# lowest west SRAMs, between the mouths of D0 and D1. From there every gate
# but bank 0's lies north or east, so no branch doubles back, and the
# channel is clear of the D1 pin band and the decoder's links.
set west_right 0
set east_left [$core xMax]
set east_right 0
set srams {}
set west_srams {}
set east_centres {}
set west_centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend srams $outline
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set west_right [expr {max($west_right, [$box xMax])}]
    lappend west_srams $outline
    lappend west_centres [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
    set east_right [expr {max($east_right, [$box xMax])}]
    lappend east_centres [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set west_srams [lsort -real -index 1 $west_srams]
set channel_x [um [expr {($west_right + $east_left) / 2}]]
set south_y [expr {([um [$core yMin]] + [lindex $west_srams 0 1]) / 2}]
set tap_x $channel_x
set tap_y [expr {([lindex $west_srams 0 1] + [lindex $west_srams 1 3]) / 2}]
puts [format "flow: deck channel at x %.1f, south channel at y %.1f, central tap at %.1f %.1f um" \
  $channel_x $south_y $tap_x $tap_y]

# Name the channel that holds a point in microns. A channel of a deck is
# counted by the SRAMs whose middle lies south of it, so an SRAM's clock pin
# on its edge falls in the channel that the pin faces.
set halo 10.0
proc channel_of {x y} {
  if {$x <= [um $::west_right]} {
    return west_[llength [lmap centre $::west_centres { expr {$centre < $y ? 1 : [continue]} }]]
  } elseif {$x < [um $::east_left]} {
    return deck
  } elseif {$x <= [um $::east_right]} {
    return east_[llength [lmap centre $::east_centres { expr {$centre < $y ? 1 : [continue]} }]]
  }
  return strip
}

# Return the point where a spine in the deck channel meets a channel, at a
# height in microns
proc mouth {channel side y} {
  set inset [expr {$::halo + 8.0}]
  if {[string match west_* $channel]} {
    return [list [expr {[um $::west_right] + $inset}] $y]
  } elseif {[string match east_* $channel]} {
    return [list [expr {[um $::east_left] - $inset}] $y]
  }
  return [list $::channel_x $y]
}

# Move a point that falls on an SRAM or its halo to the nearer channel edge
proc clear_of_srams {x y} {
  set margin 12.0
  foreach outline $::srams {
    lassign $outline x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      set y [expr {$y - $y1 < $y2 - $y ? $y1 - $margin : $y2 + $margin}]
    }
  }
  return [list $x $y]
}

# Place a cell centred on a point in microns
proc place_cell {inst x y} {
  lassign [clear_of_srams $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Fix a cell on the row and site nearest a point, so that legalization moves
# its neighbours instead of the cell
proc fix_cell {inst x y} {
  lassign [clear_of_srams $x $y] x y
  set master [$inst getMaster]
  set left [expr {round($x * $::dbu - [$master getWidth] / 2)}]
  set bottom [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$left < [$box xMin] || $left + [$master getWidth] > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $bottom)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $row
      set best $distance
    }
  }
  set box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  set left [expr {[$box xMin] + $site * round(double($left - [$box xMin]) / $site)}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

# Add a buffer fed from a net, and return its output net. The net must not
# take the buffer's name, or SPEF readers take its nodes for the buffer's pins.
set built_nets {}
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::built_nets $output
  return $output
}

# Return the point at a distance along a polyline of {x y} points
proc along {points distance} {
  foreach {x1 y1} [lindex $points 0] break
  foreach point [lrange $points 1 end] {
    lassign $point x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length || $length == 0} {
      set fraction [expr {$length == 0 ? 0 : $distance / $length}]
      return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
    lassign $point x1 y1
  }
  return [list $x1 $y1]
}
proc path_length {points} {
  set total 0.0
  foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $second 0] - [lindex $first 0]) + abs([lindex $second 1] - [lindex $first 1])}]
  }
  return $total
}

# True where a point in microns lies on an SRAM or within 12 um of it
proc on_sram {x y} {
  foreach outline $::srams {
    lassign $outline x1 y1 x2 y2
    if {$x > $x1 - 12.0 && $x < $x2 + 12.0 && $y > $y1 - 12.0 && $y < $y2 + 12.0} {
      return 1
    }
  }
  return 0
}

# Build a chain of buffers spread evenly along a path, and return its last
# net. A buffer that would land on an SRAM slides on along the path until
# clear of it, so that no wire between two buffers must cross an SRAM
# upright, where only Metal5 is free and it runs across.
proc add_chain {prefix master input points stages} {
  set length [path_length $points]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    while {$distance < $length && [on_sram {*}[along $points $distance]]} {
      set distance [expr {$distance + 2.0}]
    }
    lassign [along $points $distance] x y
    set net [add_buffer ${prefix}_$stage $master $net $x $y]
  }
  return $net
}

# Move pins onto a net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Place each bank gate at the centroid of the flops that it drives. The
# decoder's and the egress's flops lie in channels that SRAMs separate, so
# their gates sit on the spine that feeds those channels, in the deck
# channel. The egress's flops gather at the west ends of E0 and E1, where
# the banks' outputs leave, and in the deck channel beside them, so a spine
# in the east strip (r12c) reached most of them over 700 um of leaf tree.
set spine_sides {decoder deck egress deck sram_west deck sram_east deck}
set targets {}
dict for {region gate} $gates {
  lassign [centroid [dict get $group_sinks $region]] x y
  if {$region eq "decoder"} {
    set x [expr {[um $west_right] + $halo + 30.0}]
  } elseif {$region eq "egress"} {
    set x [expr {[um $east_left] - $halo - 30.0}]
  }
  fix_cell $gate $x $y
  dict set targets $region [list $x $y]
  puts [format "flow: u_gate_%-8s at %7.1f %7.1f um for %4d flops" $region $x $y [llength [dict get $group_sinks $region]]]
}

# Group the ungated flops by channel, so that each channel gets a small
# tree of its own and no tree net crosses an SRAM
set free_groups {}
foreach iterm $ungated {
  lassign [$iterm getAvgXY] found x y
  dict lappend free_groups free_[channel_of [um $x] [um $y]] $iterm
}
# Halve the widest group whose pins spread over a limit (um), at the median
# along whichever axis leaves the halves more compact, until none does or
# there are as many groups as a buffer may drive
proc scatter {points} {
  set count [llength $points]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)}]
  set total 0.0
  foreach point $points {
    set total [expr {$total + ([lindex $point 0] - $mean_x) ** 2 + ([lindex $point 1] - $mean_y) ** 2}]
  }
  return $total
}
proc extent {iterms} {
  set points [lmap iterm $iterms { lassign [$iterm getAvgXY] found x y; list [um $x] [um $y] }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
proc compact_groups {groups limit {most 8}} {
  while {[dict size $groups] < $most} {
    set widest ""
    dict for {group iterms} $groups {
      if {[llength $iterms] < 2} {
        continue
      }
      set size [extent $iterms]
      if {$size > $limit && ($widest eq "" || $size > $widest_size)} {
        set widest $group
        set widest_size $size
      }
    }
    if {$widest eq ""} {
      break
    }
    set points [lmap iterm [dict get $groups $widest] { lassign [$iterm getAvgXY] found x y; list [um $x] [um $y] $iterm }]
    set half [expr {[llength $points] / 2}]
    set best ""
    foreach axis {0 1} {
      set sorted [lsort -real -index $axis $points]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      set total [expr {[scatter $first] + [scatter $second]}]
      if {$best eq "" || $total < $best} {
        set best $total
        set halves [list $first $second]
      }
    }
    set groups [dict remove $groups $widest]
    dict set groups ${widest}_0 [lmap point [lindex $halves 0] { lindex $point 2 }]
    dict set groups ${widest}_1 [lmap point [lindex $halves 1] { lindex $point 2 }]
  }
  return $groups
}
set free_groups [compact_groups $free_groups 900.0 14]
dict for {group iterms} $free_groups {
  dict set targets $group [centroid $iterms]
  dict set group_sinks $group $iterms
  puts [format "flow: %-16s %4d flops around %7.1f %7.1f um" $group [llength $iterms] {*}[dict get $targets $group]]
}

# Split the SRAM clock pins by deck, and end each deck's branch on the deck
# channel's side of its column, where its spine runs
foreach iterm $sram_pins {
  set deck [expr {[[[$iterm getInst] getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" ? "sram_west" : "sram_east"}]
  dict lappend group_sinks $deck $iterm
}
dict set targets sram_west [list [expr {[um $west_right] + $halo + 30.0}] [lindex [centroid [dict get $group_sinks sram_west]] 1]]
dict set targets sram_east [list [expr {[um $east_left] - $halo - 30.0}] [lindex [centroid [dict get $group_sinks sram_east]] 1]]

# Put the root mux at the southwest corner beside clk_core, and legalize
# the gates and the mux before the trunk is laid out from them
set clock_pin [[$block findBTerm clk_core] getBBox]
set root_x [expr {[um [$clock_pin xMin]] + 5.0}]
set root_y [expr {[um [$core yMin]] + 2.0}]
fix_cell $root_mux $root_x $root_y
detailed_placement
foreach region [dict keys $gates] {
  lassign [[[dict get $gates $region] findITerm CLK] getAvgXY] found x y
  dict set targets $region [list [um $x] [um $y]]
}

# Lay the trunk from the root mux east along the south channel and north up
# the deck channel to the central tap, with a buffer every trunk step and
# the last one at the tap
set trunk_step 800.0
set trunk_path [list [list $root_x $root_y] [list $root_x $south_y] [list $channel_x $south_y] [list $tap_x $tap_y]]
set trunk_stages [expr {int(ceil([path_length $trunk_path] / $trunk_step))}]
set root_loads [sinks $core_clock]
set trunk [add_chain clock_trunk sg13g2_buf_16 $core_clock $trunk_path $trunk_stages]
set tap [add_buffer clock_tap sg13g2_buf_16 $trunk $tap_x $tap_y]
puts [format "flow: trunk of %.0f um in %d stages to the tap" [path_length $trunk_path] $trunk_stages]

# Feed the ungated quadrants and the two SRAM decks through one head buffer
# each at the tap, which keeps the tap within the fanout limit and stands in
# for the delay of a gate
set heads [dict create \
  free [add_buffer clock_free sg13g2_buf_16 $tap $tap_x $tap_y] \
  sram [add_buffer clock_sram sg13g2_buf_16 $tap $tap_x $tap_y]]

# Run every branch from the tap up or down the deck channel, then across to
# its target. All branches have the same number of stages as the longest.
# A target beyond the east deck is reached across the deck on Metal5 at the
# tap's height and then along the deck's east side. The deck channel north
# and south of the tap is the busiest column on Metal4, while Metal5 over
# the SRAMs carries nothing but straps. Bank 2's branch up the channel was
# taken 1.6 mm round the deck by the global router in r09.
set east_side [expr {[um $east_right] + 20.0}]
set branch_paths {}
dict for {group target} $targets {
  lassign $target x y
  if {$x > $east_side} {
    dict set branch_paths $group [list [list $tap_x $tap_y] [list $east_side $tap_y] [list $east_side $y] [list $x $y]]
  } else {
    dict set branch_paths $group [list [list $tap_x $tap_y] [list $tap_x $y] [list $x $y]]
  }
}
set longest 0.0
dict for {group points} $branch_paths {
  set longest [expr {max($longest, [path_length $points])}]
}
set branch_stages [expr {max(1, int(ceil($longest / $trunk_step)))}]
set driver_distance 150.0
puts [format "flow: longest branch %.0f um, %d stages on every branch" $longest $branch_stages]
set group_nets {}
dict for {group points} $branch_paths {
  regexp {^[a-z]+} $group kind
  set source $tap
  if {[dict exists $heads $kind]} {
    set source [dict get $heads $kind]
    if {[llength [sinks $source]] >= 8} {
      set source [dict get $heads [expr {$kind eq "free" ? "sram" : "free"}]]
    }
    if {[llength [sinks $source]] >= 8} {
      error "flow: both head buffers at the tap have eight loads"
    }
  }
  set net [add_chain clock_$group sg13g2_buf_16 $source $points $branch_stages]
  puts [format "flow: branch %-16s %6.0f um" $group [path_length $points]]
  if {![dict exists $gates $group]} {
    move_pins [dict get $group_sinks $group] $net
    dict set group_nets $group $net
    continue
  }

  set gate [dict get $gates $group]
  move_pins [list [$gate findITerm CLK]] $net
  set gated [[$gate findITerm GCLK] getNet]
  dict set group_nets $group $gated

  # Drive the region's tree from a strong buffer beside the gate where the
  # tree's root, at the middle of the region's outline, lies far from the
  # centroid. The gate's own weak output would be slow over that distance.
  lassign [dict get $targets $group] x y
  lassign [outline_middle [sinks $gated]] middle_x middle_y
  if {abs($middle_x - $x) + abs($middle_y - $y) > $driver_distance || [dict exists $spine_sides $group]} {
    set loads [sinks $gated]
    set driven [add_buffer clock_${group}_driver sg13g2_buf_16 $gated $x $y]
    fix_cell [[$driven getFirstOutput] getInst] [expr {$x + 10.0}] $y
    move_pins $loads $driven
    dict set group_nets $group $driven
    puts [format "flow: u_gate_%s drives its tree through a buffer, %.0f um from the tree's root" $group \
      [expr {abs($middle_x - $x) + abs($middle_y - $y)}]]
  }
}

# Give each region that spans channels separated by SRAMs one leaf tree per
# channel, fed from a buffer where the channel meets the region's spine. A
# tree over several channels would cross an SRAM upright, where only Metal5
# is free, and release 1.0's decoder tree spread 0.62 ns that way.
dict for {group side} $spine_sides {
  set net [dict get $group_nets $group]
  set by_channel {}
  foreach iterm [dict get $group_sinks $group] {
    lassign [$iterm getAvgXY] found x y
    dict lappend by_channel [channel_of [um $x] [um $y]] $iterm
  }
  if {[dict size $by_channel] < 2} {
    continue
  }
  set group_sinks [dict remove $group_sinks $group]
  set group_nets [dict remove $group_nets $group]

  # Halve a channel's share where it spreads over 500 um, such as the
  # decoder's registers in the deck channel, which reach from D0 to D2 and
  # came 0.1 ns later than the rest of the region under one tree in r12b.
  # The region's driver feeds at most eight leaf trees, since nine in r12d
  # broke the library's fanout limit at sign-off.
  set by_channel [compact_groups $by_channel 500.0]
  dict for {channel iterms} $by_channel {
    lassign [centroid $iterms] x y
    if {[string match west_* $channel] || [string match east_* $channel]} {
      lassign [mouth $channel $side $y] x y
    }
    set leaf [add_buffer clock_spine_${group}_$channel sg13g2_buf_16 $net $x $y]
    move_pins $iterms $leaf
    dict set group_sinks ${group}_$channel $iterms
    dict set group_nets ${group}_$channel $leaf
    puts [format "flow: %-16s %4d sinks in %-7s fed at %7.1f %7.1f um" $group [llength $iterms] $channel $x $y]
  }
}

foreach iterm $root_loads {
  if {[$iterm getNet] eq $core_clock} {
    error "flow: [pin_name $iterm] was left on the root net"
  }
}
detailed_placement

# Build each region's tree below its gate or branch, and the ring tree
set ring_pins [lmap iterm [sinks [[$ring_mux findITerm X] getNet]] { pin_name $iterm }]
estimate_parasitics -placement
set tree_nets [concat [lmap net [dict values $group_nets] { $net getName }] [[[$ring_mux findITerm X] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 -apply_ndr none

# Split the clock nets that the tree builder leaves over the library's fanout
# limit of 8. Where a tree's top levels span less than the buffer distance,
# its root drives every buffer of a lower level at once. The loads are
# halved along the wider side of their outline until each part has at most
# eight, and each part gets a buffer at its centroid.
proc split_loads {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}
set split_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![string match clknet_* [$net getName]] || $driver eq "NULL" || [llength [sinks $net]] <= 8} {
    continue
  }
  set parts [split_loads [sinks $net]]
  foreach part $parts {
    lassign [centroid $part] x y
    set name clock_split_$split_count
    incr split_count
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [lmap iterm $part { pin_name $iterm }] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
  puts [format "flow: %s split into %d parts of at most 8 loads" [$net getName] [llength $parts]]
}

# Move each register that sits over 200 um from its leaf buffer to the
# nearest leaf buffer of its own group that has room, or else give it a
# buffer of its own. The tree builder can leave a register that placement
# pulled away from its cluster on a buffer hundreds of microns off, where its
# clock slew breaks the limit, and a buffer of its own makes it a level later
# than the rest of its group.
set group_of {}
dict for {group iterms} $group_sinks {
  foreach iterm $iterms {
    dict set group_of [pin_name $iterm] $group
  }
}
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![string match clknet_* [$net getName]] || $driver eq "NULL"} {
    continue
  }
  foreach iterm [sinks $net] {
    if {[dict exists $group_of [pin_name $iterm]]} {
      dict lappend leaf_nets [dict get $group_of [pin_name $iterm]] $net
      break
    }
  }
}
set moved_count 0
set near_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![string match clknet_* [$net getName]] || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [sinks $net] {
    lassign [$iterm getAvgXY] found x y
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]] && abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} {
      lappend far $iterm
    }
  }
  set stranded {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set best ""
    if {[dict exists $group_of [pin_name $iterm]]} {
      foreach candidate [dict get $leaf_nets [dict get $group_of [pin_name $iterm]]] {
        if {$candidate eq $net || [llength [sinks $candidate]] >= 8} {
          continue
        }
        lassign [[$candidate getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance <= 200 * $dbu && ($best eq "" || $distance < $best_distance)} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend stranded $iterm
    } else {
      $iterm disconnect
      $iterm connect $best
      incr moved_count
    }
  }
  if {[llength $stranded] == 0} {
    continue
  }
  # Hang the buffer beside the leaf buffer where the net above it has room,
  # so that the registers stay at their group's depth, or else one level
  # higher, where the evening step below delays them. Hung below the leaf,
  # they came about 0.2 ns late, which no later step mends.
  set source $net
  set parts [llength [split_loads $stranded]]
  set above $net
  foreach level {1 2} {
    set input [[[$above getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set above [$input getNet]
    if {[llength [sinks $above]] + $parts <= 8} {
      set source $above
      move_pins $stranded $source
      break
    }
  }
  foreach part [split_loads $stranded] {
    lassign [centroid $part] x y
    set name clock_near_$near_count
    incr near_count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$source getName] -load_pins [lmap iterm $part { pin_name $iterm }] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
}
puts "flow: $moved_count registers over 200 um from their leaf buffer moved to a nearer one, $near_count buffers for the rest"
detailed_placement

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf_|dlygate|slgcp)} [[$inst getMaster] getName]]
}

# Size the clock buffers for power. The tree builder and the plan above use
# sg13g2_buf_16 throughout, and a buf_16 that switches in every cycle costs
# about 23 uW. Each buffer takes the smallest cell whose load limit covers
# its net at the slow corner, leaves first, so that each parent sees its
# children's new input pins. The trees that switch in every cycle (ungated
# flops, SRAM pins and their branches) are sized for power, with buf_2
# leaves. The trees behind the gates, which are closed most of the time, set
# the insertion delay, so their leaves start at buf_4 and their inner levels
# at buf_8. The trunk, tap and gate branches keep their buf_16.
set size_limits {
  leaf  {sg13g2_buf_2 0.045 sg13g2_buf_4 0.090 sg13g2_buf_8 0.180 sg13g2_buf_16 10.0}
  inner {sg13g2_buf_4 0.090 sg13g2_buf_8 0.180 sg13g2_buf_16 10.0}
  gated_leaf  {sg13g2_buf_4 0.090 sg13g2_buf_8 0.180 sg13g2_buf_16 10.0}
  gated_inner {sg13g2_buf_8 0.120 sg13g2_buf_16 10.0}
}
set leaf_spread_limit 0.010
array set lib_pin_caps {}
proc lib_pin_cap {master pin} {
  global lib_pin_caps
  if {![info exists lib_pin_caps($master/$pin)]} {
    set lib_pin_caps($master/$pin) 0.0
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells $master] 0]] {
      if {[get_full_name $lib_pin] eq $pin} {
        set lib_pin_caps($master/$pin) [get_property $lib_pin capacitance]
      }
    }
  }
  return $lib_pin_caps($master/$pin)
}
proc wire_cap {net} {
  sta::redirect_string_begin
  report_net -digits 5 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low range high]} {
    error "flow: no wire capacitance for [$net getName]"
  }
  return [expr {$range eq "" ? $low : max($low, $high)}]
}

# Walk the clock network from the root muxes through buffers, delay cells
# and gates, and give each buffer its height above the sinks and whether a
# gate lies above it
proc walk_clock {net gated} {
  global heights behind_gate
  set height -1
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {![is_clock_cell $inst]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set below_gate [expr {$gated || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]}]
    set below [walk_clock [$output getNet] $below_gate]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set heights $inst [expr {$below + 1}]
      dict set behind_gate $inst $gated
    }
    set height [expr {max($height, $below + 1)}]
  }
  return $height
}
set heights {}
set behind_gate {}
walk_clock $core_clock 0
walk_clock [[$ring_mux findITerm X] getNet] 0

# Keep the trunk, tap and the gates' branch chains. The heads and the
# ungated groups' branches are sized like the rest.
set fixed_names {}
foreach net $built_nets {
  set name [regsub {_net$} [$net getName] {}]
  if {[regexp {^clock_(trunk_[0-9]+|tap|(bank[0-9]|decoder|egress)_[0-9]+)$} $name]} {
    dict set fixed_names $name 1
  }
}
estimate_parasitics -placement
set choices {}
set leaf_loads {}
foreach inst [lsort -command {apply {{a b} { expr {[dict get $::heights $a] - [dict get $::heights $b]} }}} [dict keys $heights]] {
  if {[dict exists $fixed_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set load [wire_cap $net]
  set leaf 0
  foreach iterm [sinks $net] {
    set master [[$iterm getInst] getMaster]
    set master_name [$master getName]
    if {[dict exists $choices [$iterm getInst]]} {
      set master_name [dict get $choices [$iterm getInst]]
    }
    set load [expr {$load + [lib_pin_cap $master_name [[$iterm getMTerm] getName]]}]
    if {![is_clock_cell [$iterm getInst]] && ![string match sg13g2_inv_* $master_name]} {
      set leaf 1
    }
  }
  set kind [expr {$leaf ? "leaf" : "inner"}]
  if {[dict get $behind_gate $inst]} {
    set kind gated_$kind
  }
  foreach {master limit} [dict get $size_limits $kind] {
    if {$load <= $limit} {
      break
    }
  }
  dict set choices $inst $master
  if {$kind in {leaf gated_leaf}} {
    set region other
    foreach iterm [sinks $net] {
      if {[dict exists $group_of [pin_name $iterm]]} {
        set region [dict get $group_of [pin_name $iterm]]
        break
      }
    }
    dict lappend leaf_loads $region [list $inst $load]
  }
}

# Give a leaf whose load lies over 10 fF above its group's median the next
# size (a buf_2 a buf_4, behind a gate a buf_4 a buf_8), since a buf_2 moves
# about 2.3 ps per fF at the slow corner and a buf_4 about 1.2, and uneven
# leaves would widen the group's spread
set uneven 0
dict for {region entries} $leaf_loads {
  set loads [lsort -real [lmap entry $entries { lindex $entry 1 }]]
  set median [lindex $loads [expr {[llength $loads] / 2}]]
  foreach entry $entries {
    lassign $entry inst load
    set master [dict get $choices $inst]
    set steps [expr {[dict get $behind_gate $inst] ? {sg13g2_buf_4} : {sg13g2_buf_2}}]
    if {$master in $steps && $load > $median + $leaf_spread_limit} {
      dict set choices $inst [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8} $master]
      incr uneven
    }
  }
}
set counts {}
dict for {inst master} $choices {
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [$inst getName] $master
  }
  dict incr counts $master
}
puts "flow: clock buffers sized by load: [lsort -stride 2 -index 0 $counts], $uneven uneven leaves taken up one size"

# Remove the tree builder's dummy loads from the trees that switch in every
# cycle. They even out the loads of its own buffer sizes, and each costs
# about 1 uW there.
set dummies 0
dict for {inst gated} $behind_gate {
  if {$gated} {
    continue
  }
  foreach iterm [sinks [[$inst findITerm X] getNet]] {
    set load [$iterm getInst]
    if {[string match sg13g2_inv_* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] eq "NULL"} {
      odb::dbInst_destroy $load
      incr dummies
    }
  }
}
puts "flow: $dummies dummy loads removed from the ungated trees"
detailed_placement

# Take the inner levels of the slowest gated groups up one size at a time,
# twice at most, until each group's mean arrival meets the target. Larger
# leaves load the levels above them and gained nothing. The far bank
# regions set the insertion delay, and their gates are closed about 94% of
# the time, so a larger cell there costs little.
set group_target 2.45
set_propagated_clock [all_clocks]
proc group_of_buffer {inst} {
  global group_of
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [sinks $net] {
    if {[dict exists $group_of [pin_name $iterm]]} {
      return [dict get $group_of [pin_name $iterm]]
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set found [group_of_buffer [$iterm getInst]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set gated_cells {}
dict for {inst master} $choices {
  if {[dict get $behind_gate $inst]} {
    set kind [expr {[dict get $heights $inst] == 0 ? "leaf" : "inner"}]
    dict lappend gated_cells [group_of_buffer $inst] [list $inst $kind]
  }
}
set upsized {}
foreach kind {inner inner} {
  estimate_parasitics -placement
  set gate_times {}
  dict for {region gate} $gates {
    dict set gate_times $region [lindex [arrivals [list [$gate getName]/CLK] clk_core] 0]
  }
  set latest_gate [tcl::mathfunc::max {*}[dict values $gate_times]]
  dict for {group entries} $gated_cells {
    if {![dict exists $group_sinks $group] || ![regexp {^(bank[0-9]|decoder|egress)} $group region]} {
      continue
    }
    # Count the padding that will bring the group's gate to the latest gate
    set pins [lmap iterm [dict get $group_sinks $group] { pin_name $iterm }]
    set mean [expr {[lindex [spread $pins clk_core] 0] + $latest_gate - [dict get $gate_times $region]}]
    if {$mean <= $group_target} {
      continue
    }
    foreach entry $entries {
      lassign $entry inst entry_kind
      set master [[$inst getMaster] getName]
      set larger [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} $master]
      if {$entry_kind eq $kind && $larger ne $master} {
        replace_cell [$inst getName] $larger
        dict incr upsized $group
      }
    }
    puts [format "flow: %-16s mean %.3f ns over %.3f, %s cells taken up one size" $group $mean $group_target $kind]
  }
}
detailed_placement

# Return the pin that drives a net
proc driver_pin {net} {
  set iterm [$net getFirstOutput]
  return [pin_name $iterm]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set group_pins [dict map {group iterms} $group_sinks { lmap iterm $iterms { pin_name $iterm } }]
set gate_pins [lmap gate [dict values $gates] { string cat [$gate getName] /CLK }]

# Add delay cells beside the loads of a net until the mean arrival at some
# pins reaches a goal. Each step takes the largest cell that fits the
# shortfall, and takes it out again if the pins then overshoot. The cell is
# found as the net's new driver, because insert_buffer numbers its names.
set pad_delays {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.12 sg13g2_buf_4 0.08}
set tolerance 0.04
set pad_count 0
proc pad_net {net pins clock goal} {
  global pad_delays tolerance pad_count
  lassign [centroid [sinks $net]] x y
  foreach {pad delay} $pad_delays {
    while {$goal - [lindex [spread $pins $clock] 0] > max($tolerance, $delay - $tolerance)} {
      set name clock_pad_$pad_count
      incr pad_count
      insert_buffer -buffer_cell $pad -net [$net getName] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      if {[lindex [spread $pins $clock] 0] > $goal + $tolerance} {
        set inst [[$net getFirstOutput] getInst]
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        odb::dbInst_destroy $inst
        $driver disconnect
        $driver connect $net
        odb::dbNet_destroy $input
        estimate_parasitics -placement
        break
      }
    }
  }
}

# Even out the gates' clock pins with delay cells in front of the early ones
set times [arrivals $gate_pins clk_core]
set latest [tcl::mathfunc::max {*}$times]
foreach gate [dict values $gates] {
  pad_net [[$gate findITerm CLK] getNet] [list [$gate getName]/CLK] clk_core $latest
}
detailed_placement
estimate_parasitics -placement
set times [arrivals $gate_pins clk_core]
puts [format "flow: gate clock pins from %.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# Delay the early groups at the root of their trees until every register
# group meets the latest one, and the SRAMs come the planned offset earlier
set sram_offset 0.15
set means [dict map {group pins} $group_pins { lindex [spread $pins clk_core] 0 }]
set latest [tcl::mathfunc::max {*}[dict values [dict filter $means key free_* bank* decoder* egress*]]]
puts "flow: group means before padding: [dict map {group mean} $means { format %.3f $mean }]"
dict for {group pins} $group_pins {
  set goal [expr {[string match sram_* $group] ? $latest - $sram_offset : $latest}]
  pad_net [dict get $group_nets $group] $pins clk_core $goal
}

# Give every gate and group but the latest one a delay cell, even where the
# padding added none, so that the balance stage can resize it on the global
# routes. In r12a two bank regions without one stayed 0.12 ns early. A
# gate's cell and a gated group's are buf_8, the fastest size that the
# balance stage may choose, since a buf_4 there added 0.15 to 0.2 ns to the
# regions that set the insertion delay. An ungated group's is a buf_4,
# since its padding switches in every cycle.
set fastest_pad 0
proc add_fastest_pad {net master} {
  if {[string match clock_pad_* [[[$net getFirstOutput] getInst] getName]]} {
    return 0
  }
  foreach iterm [sinks $net] {
    if {[string match clock_pad_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  lassign [centroid [sinks $net]] x y
  set name clock_pad_$::pad_count
  incr ::pad_count
  insert_buffer -buffer_cell $master -net [$net getName] -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return 1
}
estimate_parasitics -placement
set times [arrivals $gate_pins clk_core]
set latest_gate [lindex $gate_pins [lsearch -exact $times [tcl::mathfunc::max {*}$times]]]
foreach gate [dict values $gates] {
  if {"[$gate getName]/CLK" ne $latest_gate} {
    incr fastest_pad [add_fastest_pad [[$gate findITerm CLK] getNet] sg13g2_buf_8]
  }
}
set means [dict map {group pins} $group_pins { lindex [spread $pins clk_core] 0 }]
set latest_mean [tcl::mathfunc::max {*}[dict values $means]]
dict for {group mean} $means {
  if {$mean != $latest_mean} {
    set master [expr {[regexp {^(bank|decoder|egress)} $group] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    incr fastest_pad [add_fastest_pad [dict get $group_nets $group] $master]
  }
}
puts "flow: $fastest_pad gates and groups given a delay cell for the balance stage"
detailed_placement
estimate_parasitics -placement
dict for {group pins} $group_pins {
  puts [format "flow: %-16s %4d sinks, clk_core arrival mean %.3f, from %.3f to %.3f ns" \
    $group [llength $pins] {*}[spread $pins clk_core]]
}

# Delay each register that its tree reaches over 60 ps before the median of
# its group, with a buffer in front of it on its own net. The tree builder
# hangs a few registers a level higher than the rest, and the fanout split
# leaves some beside buffers on one net. A buf_1 in front of a whole leaf
# made its registers 0.3 ns late, with a 400 ps edge at the slow corner.
set evened 0
dict for {group pins} $group_pins {
  if {[string match sram_* $group]} {
    continue
  }
  set times [arrivals $pins clk_core]
  set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
  set early {}
  foreach pin $pins time $times {
    if {$median - $time > 0.06} {
      dict lappend early [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName] $pin
    }
  }
  dict for {net_name loads} $early {
    lassign [centroid [lmap pin $loads { sta::sta_to_db_pin [get_pins $pin] }]] x y
    set master [expr {[llength $loads] > 3 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $master -net $net_name -load_pins $loads -location [list $x $y] \
      -buffer_name clock_even_$evened -net_name clock_even_${evened}_net
    incr evened
  }
}
puts "flow: $evened buffers in front of registers over 60 ps early"
detailed_placement
estimate_parasitics -placement
dict for {group pins} $group_pins {
  puts [format "flow: %-16s %4d sinks, clk_core arrival mean %.3f, from %.3f to %.3f ns" \
    $group [llength $pins] {*}[spread $pins clk_core]]
}

# Reconnect the ring root mux's clk_scan input (A1 of u_clock_mux_ring) by
# odb to the ungated core tree, at the tap whose arrival plus the ring tree's
# own depth meets the core registers. clk_scan clocks both domains in shift
# mode, and taken straight from its port it would reach the ring registers
# about 2 ns before the core ones, which breaks hold between them.
set register_pins [concat {*}[dict values [dict filter $group_pins key free_* bank* decoder* egress*]]]
set ring_a1 [$ring_mux findITerm A1]
set ring_depth [expr {[lindex [spread $ring_pins clk_scan] 0] - [lindex [arrivals [list [pin_name $ring_a1]] clk_scan] 0]}]
$ring_a1 disconnect
estimate_parasitics -placement
set core_mean [lindex [spread $register_pins clk_scan] 0]
set wanted [expr {$core_mean - $ring_depth}]
set best ""
foreach net $built_nets {
  set name [$net getName]
  if {![string match clock_trunk* $name] && ![string match clock_tap* $name] && ![string match clock_free* $name]} {
    continue
  }
  set time [lindex [arrivals [list [driver_pin $net]] clk_scan] 0]
  if {$time < $wanted - 0.15 && ($best eq "" || $time > $best_time)} {
    set best $net
    set best_time $time
  }
}
lassign [$ring_a1 getAvgXY] found x y
set ring_feed [add_buffer clock_ring_feed sg13g2_buf_8 $best [um $x] [um $y]]
$ring_a1 connect $ring_feed
puts [format "flow: ring mux clk_scan input from %s at %.3f ns, wanted %.3f ns" [$best getName] $best_time $wanted]
estimate_parasitics -placement
pad_net $ring_feed $ring_pins clk_scan $core_mean
detailed_placement
estimate_parasitics -placement
puts [format "flow: clk_scan arrival mean %.3f ns at core registers, %.3f ns at ring registers" \
  $core_mean [lindex [spread $ring_pins clk_scan] 0]]

# Route the trunk and branches with double width and spacing
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [um [expr {2 * [$layer getWidth]}]]
  lappend spacings $name [um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $built_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Give the regional trees' inner nets the same rule. Extraction of release
# 1.0 gave them 1.6e-4 pF/um against 1.17e-4 on the spaced trunk, and their
# coupling was the largest share of the drift from the clock stage to
# sign-off. The leaf nets keep the default rule for pin access.
set inner_count 0
foreach net [$block getNets] {
  if {![regexp {^(clknet_|clock_split_|clock_spine_)} [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set inner 1
  foreach iterm [sinks $net] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {$inner} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr inner_count
  }
}
puts "flow: $inner_count inner tree nets routed with double width and spacing"

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and capacitance, then setup and hold at both corners. The SRAM
# inputs hold up to 1.03 ns at the slow corner, which takes delay cells in
# front of about a thousand pins.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree at the slow corner with the late derate
estimate_parasitics -placement
report_clock_tree $reports/cts_clock.txt
report_clock_levels $reports/clock_levels_cts.txt "clock stage, parasitics estimated from placement"

# Report timing at both corners
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "flow: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/cts_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_design_area

save_design 4_cts
