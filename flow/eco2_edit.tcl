# ECO 2 connections from the spares

source flow/eco2_plan.tcl
set start_db [expr {[info exists ::env(ECO2_START_DB)] ? $::env(ECO2_START_DB) : "build/flow/6_final.odb"}]
set flow_dir [expr {[info exists ::env(ECO2_FLOW)] ? $::env(ECO2_FLOW) : "build/eco2/flow"}]
file mkdir $flow_dir/reports

# A judging session reads the database itself and writes none
if {![info exists ::eco2_judging]} {
  read_db $start_db
}
set block [ord::get_db_block]
set plan [eco2_plan $block]

# Names of the new nets, by the spare pin that drives each
set flop [dict get $plan flop]
set table_cluster [dict get $plan table_cluster]
set egress_cluster [dict get $plan egress_cluster]
set spares [dict get $plan spares]
set new_names [dict create \
  $flop/Q eco2_gap_fill \
  $flop/Q_N eco2_gap_fill_low \
  ${table_cluster}_mux2_0/X eco2_gap_fill_next \
  ${table_cluster}_nor2_0/Y eco2_read_term \
  ${table_cluster}_inv_0/Y eco2_register_terms_low \
  ${table_cluster}_nor2_1/Y eco2_register_terms \
  ${egress_cluster}_nor2_0/Y eco2_gap_fill_outside_shift \
  ${egress_cluster}_nor2_1/Y eco2_stage_nor_gap_fill \
  ${egress_cluster}_inv_0/Y eco2_stage_or_gap_fill]

# Record the pins of every net before the change
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
  }
  return [lsort $pins]
}
set before {}
foreach {from to} [dict get $plan wires] {
  foreach name [list $from $to] {
    set net [[find_iterm $block $name] getNet]
    if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
      dict set before [$net getName] [pin_set $net]
    }
  }
}

# Take each used spare input off its tie net; the tie cells stay. The
# spares were placed as dont_touch, which a used one no longer needs.
set used {}
foreach {function name} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: spare $name is missing"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tie [$iterm getNet]
    if {![string match "spare_*_low_*" [$tie getName]]} {
      error "eco2: [iterm_name $iterm] is on [$tie getName], not a spare tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    puts "eco2: freed [iterm_name $iterm] from [$tie getName]"
  }
  lappend used $name
}

# Make each connection, driver pin to load pin
foreach {from to} [dict get $plan wires] {
  set driver [find_iterm $block $from]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [dict get $new_names $from]]
    $driver connect $net
    dict set before [$net getName] {}
    puts "eco2: new net [$net getName] from $from"
  }
  set load [find_iterm $block $to]
  if {[$load getNet] ne "NULL"} {
    puts "eco2: moved $to from [[$load getNet] getName]"
    $load disconnect
  }
  $load connect $net
  puts "eco2: $from -> $to on [$net getName]"
}

# Every net whose pins changed, with its pins before and after
set changed {}
foreach name [lsort [dict keys $before]] {
  set net [$block findNet $name]
  set after [pin_set $net]
  if {$after ne [dict get $before $name]} {
    lappend changed $name
  }
}
set channel [open $flow_dir/reports/eco_nets.txt w]
foreach name $changed {
  puts $channel $name
}
close $channel
set channel [open $flow_dir/reports/eco_nets_pins.txt w]
foreach name $changed {
  set net [$block findNet $name]
  set after [pin_set $net]
  set gone [lmap pin [dict get $before $name] {expr {$pin in $after ? [continue] : $pin}}]
  set added [lmap pin $after {expr {$pin in [dict get $before $name] ? [continue] : $pin}}]
  puts $channel [format "%-44s loads %2d  removed {%s}  added {%s}" $name [llength [net_loads $net]] \
    [join $gone " "] [join $added " "]]
}
close $channel
set channel [open $flow_dir/reports/eco_cells.txt w]
foreach {function name} $spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f" $name [master_of $inst] $function \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
puts "eco2: [llength $used] spares used, [llength $changed] nets with changed pins"

# Fanout limit of the library on every net that gained a pin (R34)
foreach name $changed {
  set loads [llength [net_loads [$block findNet $name]]]
  if {$loads > 8} {
    error "eco2: $name drives $loads loads"
  }
}

if {![info exists ::eco2_judging]} {
  write_db $flow_dir/6_1_edit.odb
  puts "eco2: wrote $flow_dir/6_1_edit.odb"
}
