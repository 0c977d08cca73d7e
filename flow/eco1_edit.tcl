# ECO 1 netlist edits

source flow/open.tcl
source flow/eco1_common.tcl
open_design build/flow/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out build/eco1/flow
set reports $out/reports
file mkdir $reports
remove_fillers

# Note every cell and its place, and the cells that nothing reads
proc unread {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set start_insts {}
set unread_at_start {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
  if {![[$inst getMaster] isBlock] && [unread $inst]} {
    dict set unread_at_start [$inst getName] 1
  }
}
puts "eco1: [dict size $start_insts] cells at the start, [dict size $unread_at_start] of them unread"
set channel [open $reports/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

# Return the net that a token of the edits names
proc token_net {token} {
  global block
  lassign [split $token :] kind
  set name [string range $token [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    net {
      set net [$block findNet $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {\\ {}} $name]]
      }
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default {
      error "eco1: unknown net token $token"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: no net for $token"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $inst_name has no pin $pin"
  }
  return $iterm
}

# Apply the edits: new registers as scan flops, new cells, their pins, then
# the changed endpoints, each on the new cone's output
set channel [open $out/edits.txt]
set lines [split [read $channel] \n]
close $channel
set new_insts {}
set new_registers {}
set changed_nets {}
set endpoints 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    register {
      lassign $fields kind name master
      set scan_master [[ord::get_db] findMaster [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]]
      set inst [odb::dbInst_create $block $scan_master $name]
      lappend new_insts $inst
      lappend new_registers $inst
    }
    cell {
      lassign $fields kind name master
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "eco1: could not create $name ($master)"
      }
      lappend new_insts $inst
    }
    connect {
      lassign $fields kind name pin token
      set net [token_net $token]
      [find_iterm $name $pin] connect $net
      dict set changed_nets [$net getName] 1
    }
    endpoint {
      lassign $fields kind name pin token
      set iterm [find_iterm $name $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set changed_nets [$old getName] 1
      }
      $iterm disconnect
      set net [token_net $token]
      $iterm connect $net
      dict set changed_nets [$net getName] 1
      incr endpoints
    }
    default {
      error "eco1: unknown edit $line"
    }
  }
}
puts "eco1: [llength $new_registers] registers and [expr {[llength $new_insts] - [llength $new_registers]}] cells added, $endpoints endpoints driven again"

# Tie each new flop's unused inputs as the flow ties the others' and give
# it the scan enable of the nearest flop later, once it is placed
foreach inst $new_registers {
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "eco1: [$inst getName] $pin is already connected"
    }
  }
}

# Place each new cell at the middle of its nets' middles, leaving out nets
# of over 16 pins (resets, enables, the code's fanout), and settle the new
# cells among themselves over a few rounds
set spread_limit 16
set cell_pins {}
foreach inst $new_insts {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set others [concat [lmap other [$net getITerms] { expr {[$other getInst] eq $inst ? [continue] : $other} }] [$net getBTerms]]
    if {[llength $others] > $spread_limit} {
      continue
    }
    lappend pins $others
  }
  dict set cell_pins $inst $pins
}
set is_new {}
foreach inst $new_insts {
  dict set is_new $inst 1
}
proc pin_location {pin} {
  global is_new position
  if {[string match *dbBTerm* $pin]} {
    lassign [$pin getFirstPinLocation] found x y
    return [list $x $y]
  }
  set inst [$pin getInst]
  if {[dict exists $is_new $inst]} {
    return [dict get $position $inst]
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}
set position {}
set core [$block getCoreArea]
foreach inst $new_insts {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  set moved {}
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pins [dict get $cell_pins $inst] {
      set net_x 0.0
      set net_y 0.0
      set net_count 0
      foreach pin $pins {
        if {$round == 0 && ![string match *dbBTerm* $pin] && [dict exists $is_new [$pin getInst]]} {
          continue
        }
        lassign [pin_location $pin] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr net_count
      }
      if {$net_count} {
        set sum_x [expr {$sum_x + $net_x / $net_count}]
        set sum_y [expr {$sum_y + $net_y / $net_count}]
        incr count
      }
    }
    if {$count} {
      lappend moved $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  foreach {inst location} $moved {
    dict set position $inst $location
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

# Name each clock net by the root that feeds it: the core root mux for the
# ungated flops, a regional gate, or the ring root mux
set root_of {}
set frontier {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_mux2_2" && [regexp {^u_clock_mux_(core|ring)\.} [$inst getName] -> domain]} {
    set net [[$inst findITerm X] getNet]
    dict set root_of $net [expr {$domain eq "core" ? "ungated" : "ring"}]
    lappend frontier $net
  } elseif {$master eq "sg13g2_slgcp_1" && [regexp {^u_gate_([^.]+)\.} [$inst getName] -> region]} {
    set net [[$inst findITerm GCLK] getNet]
    dict set root_of $net $region
    lappend frontier $net
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master findMTerm SCD] ne "NULL" || [$master isBlock]} {
      continue
    }
    if {[$master getName] in {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_dllrq_1}} {
      continue
    }
    foreach output [$inst getITerms] {
      set driven [$output getNet]
      if {[$output isOutputSignal] && $driven ne "NULL" && ![dict exists $root_of $driven]} {
        dict set root_of $driven [dict get $root_of $net]
        lappend frontier $driven
      }
    }
  }
}

# Join each new flop's clock pin to the nearest ungated leaf net with room,
# by the distance to the leaf's nearest pin
set leaf_limit 8
set leaves {}
dict for {net root} $root_of {
  if {$root ne "ungated"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
  }
  dict set leaves $net [list $sinks $points]
}
puts "eco1: [dict size $leaves] ungated leaf nets"
set clock_leaves {}
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {net entry} $leaves {
    lassign $entry sinks points
    if {$sinks >= $leaf_limit} {
      continue
    }
    set distance ""
    foreach point $points {
      lassign $point leaf_x leaf_y
      set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no ungated leaf net with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set leaves $best [lreplace [dict get $leaves $best] 0 0 [expr {[lindex [dict get $leaves $best] 0] + 1}]]
  dict set clock_leaves [$best getName] 1
  puts [format "eco1: %s clocked by %s, %.1f um from its nearest pin" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Stitch each new flop into the chain link between two ungated flops that
# it lengthens least, so that no chain changes its count or its ends
set channel [open build/flow/reports/scan_chains.txt]
set scan_lines [split [string trimright [read $channel] \n] \n]
close $channel
set links {}
set previous ""
foreach line $scan_lines {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: scan report names $name, which the database lacks"
  }
  if {$previous ne "" && [lindex $previous 0] eq $chain} {
    lappend links [list [lindex $previous 1] $inst]
  }
  set previous [list $chain $inst]
}
proc region_of {inst} {
  global root_of
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  return [expr {$net ne "NULL" && [dict exists $root_of $net] ? [dict get $root_of $net] : ""}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set insert_after {}
foreach inst $new_registers {
  set best ""
  set best_cost 0
  foreach link $links {
    lassign $link launch capture
    if {[region_of $launch] ne "ungated" || [region_of $capture] ne "ungated"} {
      continue
    }
    set cost [expr {[distance $launch $inst] + [distance $inst $capture] - [distance $launch $capture]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco1: no ungated scan link for [$inst getName]"
  }
  lassign $best launch capture
  set scan_in [[$capture findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$capture findITerm SCE] getNet]
  [$capture findITerm SCD] disconnect
  [$capture findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set changed_nets [$scan_in getName] 1
  dict set changed_nets [[[$inst findITerm Q] getNet] getName] 1
  dict set changed_nets [[[$inst findITerm SCE] getNet] getName] 1
  set index [lsearch -exact $links $best]
  set links [lreplace $links $index $index [list $launch $inst] [list $inst $capture]]
  if {[dict exists $insert_after [$launch getName]]} {
    dict set insert_after [$inst getName] [dict get $insert_after [$launch getName]]
  }
  dict set insert_after [$launch getName] [$inst getName]
  puts [format "eco1: %s stitched between %s and %s, %.1f um longer" [$inst getName] [$launch getName] \
    [$capture getName] [expr {double($best_cost) / $dbu}]]
}

# Write the chains with the new flops in place
set channel [open $reports/scan_chains.txt w]
foreach line $scan_lines {
  puts $channel $line
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] chain name
  while {[dict exists $insert_after $name]} {
    set name [dict get $insert_after $name]
    puts $channel "$chain $name"
  }
}
close $channel

# Sweep the cells that nothing reads any more, with their diodes and nets
set removed {}
set removed_nets {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL" || [dict exists $unread_at_start [$inst getName]]} {
      continue
    }
    if {[$master getName] eq "sg13g2_antennanp" || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {[unread $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      dict set changed_nets [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr loads
        }
      }
      if {$loads == 0 && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
          lappend removed [list [[$iterm getInst] getName] sg13g2_antennanp]
          odb::dbInst_destroy [$iterm getInst]
        }
        dict set removed_nets [$net getName] 1
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco1: [llength $removed] cells swept"

# Legalize the new cells around the others, which stay where they are, and
# off the rows under the clock wires that stay too
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages [block_clock_wires $block $clock_leaves]
puts "eco1: [llength $blockages] blockages over clock wires"
detailed_placement
remove_blockages $blockages
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Record the edits
set channel [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[dict exists $clock_leaves $name]} {
    continue
  }
  if {[$block findNet $name] ne "NULL" || [dict exists $removed_nets $name]} {
    puts $channel "changed $name"
  }
}
foreach name [lsort [dict keys $clock_leaves]] {
  puts $channel "clock_leaf $name"
}
close $channel
set channel [open $reports/eco_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $removed {
  puts $channel "removed [join $entry { }]"
}
close $channel
puts "eco1: [dict size $changed_nets] nets changed, [dict size $removed_nets] of them removed, [dict size $clock_leaves] clock leaf nets joined"

write_db $out/6_1_edit.odb
puts "eco1: wrote $out/6_1_edit.odb"
