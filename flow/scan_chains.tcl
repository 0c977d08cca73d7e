# Scan chains

source flow/open.tcl
open_design [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/flow/3_1_global_place.odb"}]
set block [ord::get_db_block]
set chain_count 8

# Name the clock regions by the nets that clock them: each regional gate's
# GCLK, the core root mux for the ungated flops, and the ring root mux
set region_order {ungated decoder egress bank0 bank1 bank2 bank3}
set clock_regions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1" && [regexp {^u_gate_([^.]+)\.} [$inst getName] -> region]} {
    dict set clock_regions [[$inst findITerm GCLK] getNet] $region
  } elseif {$master eq "sg13g2_mux2_2" && [regexp {^u_clock_mux_(core|ring)\.} [$inst getName] -> domain]} {
    dict set clock_regions [[$inst findITerm X] getNet] [expr {$domain eq "core" ? "ungated" : "ring"}]
  }
}
set found [lsort [dict values $clock_regions]]
if {$found ne [lsort [concat $region_order ring]]} {
  error "flow: clock regions found are $found, not [concat $region_order ring]"
}

# Sort the scan flops into their regions
set region_of {}
set region_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_regions $net]} {
    error "flow: [$inst getName] is clocked by [expr {$net eq "NULL" ? "nothing" : [$net getName]}], in no clock region"
  }
  set region [dict get $clock_regions $net]
  dict set region_of $inst $region
  dict lappend region_flops $region $inst
}
foreach region [concat $region_order ring] {
  puts [format "flow: %-8s %5d scan flops" $region [llength [dict get $region_flops $region]]]
}

# Order flops along a serpentine through bands 30 um high, south to north
proc serpentine {flops} {
  set band [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Lay the regions end to end and cut them into equal chains, the ring flops
# joining the last one behind a lockup latch. The cuts depend only on the
# region sizes, so each chain ends in the same region in every build.
set core_count 0
set region_start {}
foreach region $region_order {
  dict set region_start $region $core_count
  incr core_count [llength [dict get $region_flops $region]]
}
set total [expr {$core_count + [llength [dict get $region_flops ring]]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set end_slots {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set slot [expr {($chain + 1) * $length - 1}]
  foreach region $region_order {
    set offset [expr {$slot - [dict get $region_start $region]}]
    if {$offset >= 0 && $offset < [llength [dict get $region_flops $region]]} {
      dict lappend end_slots $region [list $chain $offset]
    }
  }
}

# Take each chain's last flop by name, not by place: the last of its region
# in dictionary order, or the one before it where two chains end in one
# region. The signoff crossing entry from u_ring to scan_out relies on chain
# 7 ending on the same ring flop in every build.
dict set end_slots ring [list [list [expr {$chain_count - 1}] [expr {[llength [dict get $region_flops ring]] - 1}]]]
set chain_ends {}
dict for {region slots} $end_slots {
  set names [lreverse [lsort -dictionary [lmap inst [dict get $region_flops $region] { $inst getName }]]]
  foreach entry [lsort -integer -decreasing -index 0 $slots] name [lrange $names 0 [expr {[llength $slots] - 1}]] {
    lassign $entry chain offset
    dict set chain_ends $chain [list [$block findInst $name] $region $offset]
  }
}

# Check that no end is a synchronizer's first stage. Its data input comes
# from a constant, from ports alone, or from a register of the other domain,
# so every start point of the data cone is checked, not only its driver.
proc first_stage {inst} {
  global region_of
  set ring [expr {[dict get $region_of $inst] eq "ring"}]
  set registers 0
  foreach pin [get_fanin -to [get_pins "[$inst getName]/D"] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set source [[sta::sta_to_db_pin $pin] getInst]
    if {$source eq $inst} {
      continue
    }
    if {[dict exists $region_of $source] && ([dict get $region_of $source] eq "ring") != $ring} {
      return "its data input comes from [$source getName] in the other clock domain"
    }
    if {![dict exists $region_of $source] && $ring} {
      return "its data input comes from [$source getName] in the core domain"
    }
    incr registers
  }
  if {!$registers} {
    return "its data input comes from no register"
  }
  return ""
}
foreach chain [lsort -integer [dict keys $chain_ends]] {
  lassign [dict get $chain_ends $chain] inst region
  set reason [first_stage $inst]
  if {$reason ne ""} {
    error "flow: chain $chain would end on [$inst getName], a synchronizer first stage: $reason"
  }
  puts "flow: chain $chain ends on [$inst getName] in $region"
}

# Order each region along its own serpentine, alternately south to north and
# north to south so that the hop into the next region stays short, and move
# each chain's end to its cut
set ordered {}
set end_insts [lmap {chain entry} $chain_ends { lindex $entry 0 }]
foreach region $region_order {
  set flops [serpentine [lmap inst [dict get $region_flops $region] { expr {$inst in $end_insts ? [continue] : $inst} }]]
  if {[lsearch $region_order $region] % 2} {
    set flops [lreverse $flops]
  }
  set ends [lmap {chain entry} $chain_ends { expr {[lindex $entry 1] eq $region ? [list [lindex $entry 0] [lindex $entry 2]] : [continue]} }]
  foreach end [lsort -integer -index 1 $ends] {
    lassign $end inst offset
    set flops [linsert $flops $offset $inst]
  }
  lappend ordered {*}$flops
}
set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set last_core [lrange $ordered [expr {($chain_count - 1) * $length}] end]
set ring_end [lindex [dict get $chain_ends [expr {$chain_count - 1}]] 0]
set ring_ordered [concat [serpentine [lmap inst [dict get $region_flops ring] { expr {$inst eq $ring_end ? [continue] : $inst} }]] [list $ring_end]]

# Connect every scan enable to scan_en
set enable [[$block findBTerm scan_en] getNet]
dict for {inst region} $region_of {
  [$inst findITerm SCE] connect $enable
}

# Bridge the last chain from clk_core to clk_ring with a lockup latch, which
# opens on the low phase of the core flop's clock and so gives the ring flop
# half a cycle of hold while both domains run on clk_scan.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set launch [lindex $last_core end]
set latch [odb::dbInst_create $block $latch_master scan_lockup]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net
[$latch findITerm RESET_B] connect $tie_net
[$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
foreach inst [list $latch $tie] {
  $inst setLocation {*}[$launch getLocation]
  $inst setPlacementStatus PLACED
}
lappend chains [concat $last_core [list $latch] $ring_ordered]

# Return the net on a pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out. Every hop into another core
# region gets a delay cell beside its capturing flop, because the regions'
# clock arrivals differ by up to 0.27 ns and moved by another 0.12 ns once
# extracted in r09, which the hold repair on estimated wires cannot see.
set hop_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set hops {}
set delay_count 0
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst ""
  set previous_region ""
  foreach inst $members {
    if {$inst eq $latch} {
      lappend hops [list $chain $previous_region ring [$previous_inst getName] \
        [[lindex $members [expr {[lsearch -exact $members $inst] + 1}]] getName] [$latch getName]]
      [$inst findITerm D] connect $previous
      set previous [pin_net $inst Q]
      set previous_region ring
      lappend lines "$chain [$inst getName]"
      continue
    }
    set region [dict get $region_of $inst]
    if {$previous_region ne "" && $previous_region ne $region} {
      set name scan_hop_$delay_count
      incr delay_count
      set delay [odb::dbInst_create $block $hop_master $name]
      [$delay findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${name}_net]
      [$delay findITerm X] connect $previous
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      lappend hops [list $chain $previous_region $region [$previous_inst getName] [$inst getName] $name]
    }
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
    set previous_inst $inst
    set previous_region $region
    lappend lines "$chain [$inst getName]"
  }

  # Take scan_out from the tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
  $port connect $previous
  puts [format "flow: chain %d has %d cells, from %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Write the chains, with the region changes as comment lines ahead of them
set report [open build/flow/reports/scan_chains.txt w]
puts $report "# [llength $hops] region changes: chain, from region, to region, launch, capture, cell on the hop"
foreach hop $hops {
  puts $report "# [join $hop]"
  puts "flow: region change [join $hop]"
}
puts $report [join $lines \n]
close $report
puts "flow: [llength $hops] region changes, $delay_count with a delay cell"

# Buffer the ports, now that the scan ports are connected
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
buffer_ports
global_connect

save_design 3_2_scan_chains
