# Floorplan and scan check

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: ok   $message"
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_3_place.odb"}]
set start [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/2_1_floorplan.odb"}]
puts "check: $placed, started from $start"
foreach database [list $placed $start] {
  if {![file exists $database]} {
    puts "check: FAIL $database is missing"
    exit 1
  }
}

# Record every name in the flow constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
source flow/open.tcl
open_design $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
expect {![llength $unmatched]} "every name in constraints/flow.sdc matches ([join $unmatched {, }])"

# Starting utilization and outline
source flow/checks/utilization.tcl
set core [$block getCoreArea]
expect {[$core dx] == [[$start_block getCoreArea] dx] && [$core dy] == [[$start_block getCoreArea] dy]} \
  "core outline is unchanged since the floorplan"

# SRAM decks, orientation and legality
set plan {
  u_input_page R0 west u_slot_mask MX west u_slot_pointer R0 west u_fragment_0 MX west u_fragment_1 R0 west
  u_bank_0 MX east u_bank_1 R0 east u_bank_2 MX east u_bank_3 R0 east
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
expect {[llength $macros] == 9} "nine SRAMs ([llength $macros])"
set decks {west {} east {}}
foreach {wrapper orientation deck} $plan {
  set found [lmap inst $macros { expr {[regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]] ? $inst : [continue]} }]
  if {[llength $found] != 1} {
    fail "$wrapper holds one SRAM"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict lappend decks $deck [list [$box yMin] [$box xMin] $wrapper]
  expect {[$inst getOrient] eq $orientation} "$wrapper is $orientation ([$inst getOrient])"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$wrapper is fixed ([$inst getPlacementStatus])"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$wrapper lies inside the core"
  expect {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} "$wrapper is on the manufacturing grid"
}
foreach deck {west east} {
  set column [lsort -integer -index 0 [dict get $decks $deck]]
  set names [lmap entry $column { lindex $entry 2 }]
  set expected [lmap {wrapper orientation side} $plan { expr {$side eq $deck ? $wrapper : [continue]} }]
  expect {$names eq $expected} "$deck deck runs south to north as $expected"
  expect {[llength [lsort -unique [lmap entry $column { lindex $entry 1 }]]] == 1} "$deck deck is one column"
}
set outlines [lmap inst $macros { list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] }]
set overlaps 0
foreach first $outlines {
  foreach second $outlines {
    lassign $first x1 y1 x2 y2
    lassign $second u1 v1 u2 v2
    if {$first ne $second && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      incr overlaps
    }
  }
}
expect {!$overlaps} "no SRAM overlaps another"

# Deck channel width and the east area's utilization. The deck channel
# carries the trunk, the tap and the decoder's links between D0, D1 and D2,
# and filled Metal4 at 80 um in release 1.0.
set west_edge 0
set east_edge [$block getDieArea]
set east_edge [$east_edge xMax]
foreach {wrapper orientation deck} $plan {
  set box [[lindex [lmap inst $macros { expr {[string match "*$wrapper*" [$inst getName]] ? $inst : [continue]} }] 0] getBBox]
  if {$deck eq "west"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set deck_channel [expr {double($east_edge - $west_edge) / $dbu}]
expect {$deck_channel >= 200.0} [format "deck channel %.1f um wide, at least 200 um" $deck_channel]
set east_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$box xMin] >= $east_edge} {
    set east_cells [expr {$east_cells + double([$box getDX]) * [$box getDY]}]
  }
}
set east_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $east_edge} {
    set east_rows [expr {$east_rows + double([$box xMax] - max([$box xMin], $east_edge)) * ([$box yMax] - [$box yMin])}]
  }
}
set east_share [expr {100.0 * $east_cells / $east_rows}]
expect {$east_share <= 50.0} [format "cells fill %.1f %% of the rows east of the deck channel, at most 50 %%" $east_share]

# Keep-outs around the SRAMs and at the channel mouths
set global [info exists ::env(CHECK_GLOBAL)]
set halo [expr {round(10.0 * $dbu)}]
proc near_sram {box} {
  foreach outline $::outlines {
    lassign $outline u1 v1 u2 v2
    if {[$box xMax] > $u1 - $::halo && [$box xMin] < $u2 + $::halo && [$box yMax] > $v1 - $::halo && [$box yMin] < $v2 + $::halo} {
      return 1
    }
  }
  return 0
}
set rows [lmap row [$block getRows] { expr {[near_sram [$row getBBox]] ? [$row getName] : [continue]} }]
expect {![llength $rows]} "no row within 10 um of an SRAM ([llength $rows]: [lrange $rows 0 4])"
if {$global} {
  puts "check: cells are held to the keep-outs once legalized"
} else {
  set intruders [lmap inst [$block getInsts] {
    expr {![[$inst getMaster] isBlock] && [near_sram [$inst getBBox]] ? [$inst getName] : [continue]}
  }]
  expect {![llength $intruders]} "no cell within 10 um of an SRAM ([llength $intruders]: [lrange $intruders 0 4])"
}
set soft [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? $blockage : [continue]} }]
expect {[llength $soft] == 7} "soft blockages in the seven channel mouths ([llength $soft])"

# Pin sides
set die [$block getDieArea]
set sides {
  west {ing_data* ing_valid ing_sync}
  east {egr_data* egr_valid egr_sync}
  north {ring_in_* ring_out_* clk_ring rst_ring_n}
  south {clk_core clk_scan rst_core_n test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not the $wanted"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    fail "$name is on $layer"
  }
}
pass "signal pins checked against their edges"
set clock [[$block findBTerm clk_core] getBBox]
expect {[$clock xMin] - [$core xMin] < 20 * $dbu && [$clock yMin] == [$die yMin]} "clk_core enters at the southwest corner"

# Clock gates and muxes from the RTL
foreach {name master} {u_gate_bank0 sg13g2_slgcp_1 u_gate_bank1 sg13g2_slgcp_1 u_gate_bank2 sg13g2_slgcp_1
                       u_gate_bank3 sg13g2_slgcp_1 u_gate_decoder sg13g2_slgcp_1 u_gate_egress sg13g2_slgcp_1
                       u_clock_mux_core sg13g2_mux2_2 u_clock_mux_ring sg13g2_mux2_2} {
  set found [lmap inst [$block getInsts] { expr {[string match "$name.*" [$inst getName]] && [[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  expect {[llength $found] == 1} "$name keeps its $master"
}

# Routing layers and supply
set tech [ord::get_db_tech]
expect {[$block getMaxRoutingLayer] == [[$tech findLayer Metal5] getRoutingLevel]} "signals route no higher than Metal5"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set layers [lsort -unique [lmap bpin [[$block findBTerm $net] getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]]
  expect {$layers eq "TopMetal1"} "$net pins are on TopMetal1 ($layers)"
  set drawn {}
  set straps 0
  set on_rails 0
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict set drawn [[$wire getTechLayer] getName] 1
      if {[[$wire getTechLayer] getName] eq "Metal5" && [$wire getDX] >= 0.9 * [$core dx]} {
        incr straps
        set offset [expr {(([$wire yMin] + [$wire yMax]) / 2 - [$core yMin]) % $row_height}]
        if {abs(2 * $offset - $row_height) > 10} {
          incr on_rails
        }
      }
    }
  }
  expect {![dict exists $drawn TopMetal2]} "$net draws nothing on TopMetal2"
  expect {$straps >= [$core dy] / (40 * $dbu)} "$net has a Metal5 strap across the core at least every 40 um ($straps)"
  expect {!$on_rails} "$net Metal5 straps lie between the Metal1 rails ($on_rails on or near a rail)"
  if {[catch {check_power_grid -net $net {*}[expr {$global ? "-floorplanning" : ""}]} message]} {
    fail "$net grid: $message"
  } else {
    pass "$net reaches every supply pin"
  }
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
expect {![llength $open]} "every supply pin is connected ([llength $open]: [lrange $open 0 4])"

# Scan chains
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend loads {*}[through_buffers [[$inst findITerm X] getNet]]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}
proc chain_input {load} {
  if {[string match *dbBTerm $load]} {
    return [string match scan_out* [$load getName]]
  }
  set pin [[$load getMTerm] getName]
  return [expr {$pin eq "SCD" || $pin eq "D" && [[[$load getInst] getMaster] getName] eq "sg13g2_dllrq_1"}]
}
set ring {}
foreach inst [all_registers -clock clk_ring -cells] {
  dict set ring [[sta::sta_to_db_inst $inst] getName] 1
}
set scan_flops [lmap inst [$block getInsts] { expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]} }]
set stitched {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set domains {}
  while {1} {
    set next [lmap load [through_buffers $net] { expr {[chain_input $load] ? $load : [continue]} }]
    if {[llength $next] != 1 || [string match *dbBTerm $next]} {
      break
    }
    set inst [$next getInst]
    lappend members $inst
    lappend domains [expr {[string match *dllrq* [[$inst getMaster] getName]] ? "lockup" : [dict exists $ring [$inst getName]] ? "ring" : "core"}]
    set net [[$inst findITerm Q] getNet]
  }
  set ends_out [expr {[llength $next] == 1 && [string match *dbBTerm $next] && [$next getName] eq "scan_out\[$chain\]"}]
  expect {$ends_out} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] cells"
  foreach inst $members {
    dict incr stitched $inst
  }
  set previous ""
  foreach domain $domains {
    if {$previous ne "" && $previous ne "lockup" && $domain ne "lockup" && $domain ne $previous} {
      fail "chain $chain passes from $previous to $domain without a lockup latch"
    }
    set previous $domain
  }
  set last [lindex $members end]
  if {$last ne ""} {
    set source [[[$last findITerm D] getNet] getFirstOutput]
    set first [expr {$source eq "NULL" || [string match *tie* [[[$source getInst] getMaster] getName]] ||
                     ([[[$source getInst] getMaster] findMTerm CLK] ne "NULL" &&
                      [dict exists $ring [[$source getInst] getName]] != [dict exists $ring [$last getName]])}]
    expect {!$first} "chain $chain does not end on a synchronizer's first stage"
  }
}
set missing [lmap inst $scan_flops { expr {[dict exists $stitched $inst] ? [continue] : [$inst getName]} }]
expect {![llength $missing]} "every scan flop is in a chain ([llength $missing] left out)"
set enables [lmap iterm [through_buffers [[$block findBTerm scan_en] getNet]] {
  expr {[string match *dbITerm $iterm] && [[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL" ? 1 : [continue]}
}]
expect {[llength $enables] == [llength $scan_flops]} "scan_en reaches all [llength $scan_flops] scan enables ([llength $enables])"

# Spare clusters at the grid sites
source flow/landmarks.tcl
floorplan_landmarks $block
if {[catch {spare_sites $block} sites]} {
  fail "spare grid sites: $sites"
  set sites {}
}
set wanted_cells {sg13g2_buf_4 1 sg13g2_dfrbp_1 1 sg13g2_inv_2 2 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} {
    dict lappend clusters "$column $row" $inst
  }
}
set missing {}
set incomplete {}
set far {}
foreach site $sites {
  lassign $site column row x y
  if {![dict exists $clusters "$column $row"]} {
    lappend missing spare_${column}_$row
    continue
  }
  set cells {}
  set ties 0
  foreach inst [dict get $clusters "$column $row"] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      incr ties
    } else {
      dict incr cells $master
    }
    set box [$inst getBBox]
    set offset [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$offset > 30.0} {
      lappend far [format "%s %.0f um" [$inst getName] $offset]
    }
  }
  set found [lsort -stride 2 -index 0 $cells]
  if {$found ne $wanted_cells || !$ties} {
    lappend incomplete "spare_${column}_$row ($found, $ties tie cells)"
  }
}
set strays [lmap key [dict keys $clusters] {
  expr {[lsearch -exact [lmap site $sites { lrange $site 0 1 }] $key] < 0 ? "spare_[join $key _]" : [continue]}
}]
set spares [concat {*}[dict values $clusters]]
puts "check: [dict size $clusters] spare clusters of [llength $spares] cells for [llength $sites] grid sites"
expect {![llength $missing]} "every grid site has a spare cluster ([llength $missing] missing: [lrange $missing 0 4])"
expect {![llength $incomplete]} "every spare cluster is complete ([llength $incomplete] incomplete: [lrange $incomplete 0 2])"
expect {![llength $strays]} "no spare cluster lies off the grid sites ([llength $strays]: [lrange $strays 0 4])"
expect {![llength $far]} "every spare lies within 30 um of its site ([llength $far]: [lrange $far 0 4])"

# Keep-outs round the SRAMs and the trunk
set crowded {}
foreach inst $spares {
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)}}]
  set sram_gap [sram_distance {*}$outline]
  set trunk_gap [trunk_distance {*}$outline]
  if {$sram_gap < $spare_sram_margin || $trunk_gap < $spare_trunk_margin} {
    lappend crowded [format "%s %.1f um from an SRAM, %.1f um from the trunk" [$inst getName] $sram_gap $trunk_gap]
  }
}
expect {![llength $crowded]} "every spare keeps 15 um from the SRAMs and 20 um from the trunk ([llength $crowded]: [lrange $crowded 0 2])"

# Tie cells, dont_touch and the flop's pins
set untied {}
set touchable {}
foreach inst $spares {
  set master [$inst getMaster]
  set flop [expr {[$master getName] eq "sg13g2_dfrbp_1"}]
  if {[$inst isDoNotTouch] == $flop} {
    lappend touchable [$inst getName]
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  regexp {^spare_\d+_\d+_} [$inst getName] prefix
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${prefix}tie* [[$driver getInst] getName]]} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
expect {![llength $untied]} "every spare input is tied by a tie cell of its cluster ([llength $untied]: [lrange $untied 0 4])"
expect {![llength $touchable]} "every spare and tie cell is dont_touch but the flops ([llength $touchable]: [lrange $touchable 0 4])"
set wide_ties {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [llength [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
      if {$loads > 8} {
        lappend wide_ties "[$inst getName] $loads"
      }
    }
  }
}
expect {![llength $wide_ties]} "no tie cell drives more than 8 inputs ([llength $wide_ties]: [lrange $wide_ties 0 4])"

# Spares off the scan chains and the clock nets. A scan net is one that
# reaches a scan data or enable pin, a scan port or a chain member's output,
# through buffers.
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] &&
        [[$inst findITerm X] getNet] ne "NULL"} {
      lappend nets {*}[buffered_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}
set scan_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out|en)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach net [buffered_nets [$bterm getNet]] {
      dict set scan_nets $net 1
    }
  }
}
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set scan_nets [$iterm getNet] 1
    }
  }
}
foreach inst [dict keys $stitched] {
  set iterm [$inst findITerm Q]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach net [buffered_nets [$iterm getNet]] {
      dict set scan_nets $net 1
    }
  }
}
set in_chains {}
set on_clocks {}
set scan_spares {}
foreach inst $spares {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm SCE] ne "NULL"} {
    lappend scan_spares [$inst getName]
  }
  if {[dict exists $stitched $inst]} {
    lappend in_chains [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $scan_nets $net]} {
      lappend in_chains $name
    }
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [get_pins $name]]} {
      lappend on_clocks $name
    }
  }
}
expect {![llength $scan_spares]} "no spare is a scan flop ([llength $scan_spares]: [lrange $scan_spares 0 4])"
expect {![llength $in_chains]} "no spare is in a scan chain or on a scan net ([llength $in_chains]: [lrange $in_chains 0 4])"
expect {![llength $on_clocks]} "no spare is on a clock net ([llength $on_clocks]: [lrange $on_clocks 0 4])"

# Constrained endpoints
source flow/checks/endpoints.tcl

# Placement legality, once the cells are legalized
if {$global} {
  puts "check: legality is not judged after global placement"
} elseif {[catch {check_placement} message]} {
  fail "check_placement: $message"
} else {
  pass "placement is legal"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
