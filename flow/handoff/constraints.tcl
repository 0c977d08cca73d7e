# Hand-off constraints of one mode

set mode [lindex $argv 0]
set out_dir [lindex $argv 1]
set work_dir $out_dir/work
set corners {slow typical fast}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the constraints as the timer wrote them. Each command is recorded with
# its object queries turned into tagged lists such as {port ing_valid}.
set commands {}
proc record {command args} {
  lappend ::commands [list $command $args]
  return ""
}
proc query {kind names} {
  return [list $kind {*}$names]
}
set parser [interp create -safe]
foreach {query kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
  $parser alias $query query $kind
}
$parser alias unknown record
$parser eval [read_file $work_dir/$mode.raw.sdc]
interp delete $parser
puts "handoff: [llength $commands] constraints in $work_dir/$mode.raw.sdc"

# Read the ports and the mean clock arrivals of each corner
set buses {}
foreach line [split [string trim [read_file $work_dir/$mode.ports]] \n] {
  lassign $line direction port
  if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
    dict lappend buses $bus $port
  }
}
set arrivals {}
foreach corner $corners {
  dict set arrivals $corner [string trim [read_file $work_dir/${corner}_$mode.arrival]]
}

# An argument that is a tagged object or a list of them
proc objects {word} {
  set kinds {port clock pin cell net}
  if {[llength $word] > 1 && [lindex $word 0] in $kinds} {
    return [list $word]
  }
  if {[llength $word] >= 1 && [llength [lindex $word 0]] > 1 && [lindex $word 0 0] in $kinds} {
    return $word
  }
  return {}
}

# Write ports as buses where every bit is named
proc port_names {names} {
  set names [lsort -unique -dictionary $names]
  dict for {bus bits} $::buses {
    if {[llength [lmap bit $bits { expr {$bit in $names ? $bit : [continue]} }]] == [llength $bits]} {
      set names [lmap name $names { expr {$name in $bits ? [continue] : $name} }]
      lappend names "$bus\[*\]"
    }
  }
  return [lsort -dictionary $names]
}

proc render {words} {
  set text {}
  foreach word $words {
    set found [objects $word]
    if {![llength $found]} {
      lappend text [expr {[string match {*[ {}\[\]$]*} $word] ? "{$word}" : $word}]
      continue
    }
    set kind [lindex $found 0 0]
    set names {}
    foreach object $found {
      if {[lindex $object 0] ne $kind} {
        error "handoff: mixed objects in $words"
      }
      lappend names {*}[lrange $object 1 end]
    }
    if {$kind in {pin cell net}} {
      error "handoff: the chip cannot see the $kind names in: $words"
    }
    if {$kind eq "port"} {
      set names [port_names $names]
    }
    lappend text "\[get_${kind}s {[join $names]}\]"
  }
  return [join $text]
}

# Take a port delay's clock off its reference pin. The budget then counts
# from the same clock's arrival at the port registers, which a virtual clock
# of that name with _ports appended carries as its source latency.
set port_clocks {}
proc port_delay {command words} {
  set kept {}
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -- $word {
      -add_delay {}
      -reference_pin {
        incr index
        set referenced 1
      }
      -clock {
        incr index
        set clock [lindex $words $index 1]
      }
      default {
        lappend kept $word
      }
    }
    incr index
  }
  if {![info exists clock]} {
    error "handoff: no clock in $command $words"
  }
  if {[info exists referenced]} {
    dict set ::port_clocks $clock 1
    set clock ${clock}_ports
  }
  set options [lmap word $kept { expr {[string match -* $word] ? $word : [continue]} }]
  set values [lmap word $kept { expr {[string match -* $word] ? [continue] : $word} }]
  return [list $clock [concat [list -clock [list clock $clock]] $options $values]]
}

# Sort the commands into sections, merging those that differ only in their ports
set sections {}
set clock_commands {}
set dropped {}
foreach entry $commands {
  lassign $entry command words
  switch -- $command {
    current_design - set_propagated_clock - set_timing_derate - set_driving_cell {
      dict incr dropped $command
      continue
    }
    create_clock - set_clock_uncertainty {
      lappend clock_commands [list $command $words]
      continue
    }
    set_input_delay - set_output_delay {
      lassign [port_delay $command $words] clock words
      set section "$command $clock"
    }
    set_case_analysis {
      set section case
    }
    set_load {
      set section load
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_clock_groups {
      set section exception
    }
    default {
      error "handoff: no place in the hand-off constraints for $command"
    }
  }
  set head [lrange $words 0 end-1]
  set tail [lindex $words end]
  set key [list $command $head]
  if {[lindex [objects $tail] 0 0] eq "port" && [dict exists $sections $section $key]} {
    dict set sections $section $key [concat [dict get $sections $section $key] [objects $tail]]
  } elseif {[lindex [objects $tail] 0 0] eq "port"} {
    dict set sections $section $key [objects $tail]
  } else {
    dict set sections $section [list $command $words] ""
  }
}
dict for {command count} $dropped {
  puts "handoff: left out $count $command, which the chip sets for itself"
}

# Let an exception that names a clock cover its port registers' clock too,
# as it covered the port delays on that clock in the block
proc with_port_clocks {words} {
  lmap word $words {
    set found [objects $word]
    if {[llength $found] == 1 && [lindex $found 0 0] eq "clock"} {
      set names [lrange [lindex $found 0] 1 end]
      foreach name $names {
        if {[dict exists $::port_clocks $name]} {
          lappend names ${name}_ports
        }
      }
      set word [list clock {*}$names]
    }
    set word
  }
}

set emitted {}
proc emit {channel section} {
  if {![dict exists $::sections $section]} {
    return
  }
  lappend ::emitted $section
  dict for {key tail} [dict get $::sections $section] {
    lassign $key command words
    if {$tail ne ""} {
      lappend words $tail
    }
    if {$section eq "exception"} {
      set words [with_port_clocks $words]
    }
    puts $channel "$command [render $words]"
  }
}

# Write the file
set path $out_dir/tsi_$mode.sdc
set channel [open $path w]
puts $channel "# Generated by make handoff (flow/handoff/constraints.tcl) from the final database. Do not edit."
puts $channel "# Lebrija-TSI hand-off constraints, mode $mode"
puts $channel ""
puts $channel "# Pick the corner, one of $corners"
puts $channel "if {!\[info exists tsi_corner\] || \$tsi_corner ni {$corners}} {"
puts $channel "  error \"set tsi_corner to one of $corners before reading this file\""
puts $channel "}"
puts $channel ""
puts $channel "# Mean arrival of each clock at the block's registers, in ns after a sharp"
puts $channel "# edge at its pin. Each port budget counts from this arrival, which a"
puts $channel "# virtual clock of the port registers carries as its source latency."
puts $channel "set tsi_clock_arrival \[dict get {"
foreach corner $corners {
  puts $channel [format "  %-8s {%s}" $corner [join [dict get $arrivals $corner]]]
}
puts $channel "} \$tsi_corner\]"

foreach entry $clock_commands {
  lassign $entry command words
  if {$command ne "create_clock"} {
    continue
  }
  set clock [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
  set uncertainties [lmap other $clock_commands {
    expr {[lindex $other 0] eq "set_clock_uncertainty" && [lindex $other 1 end] eq $clock ? [lindex $other 1] : [continue]}
  }]
  puts $channel ""
  puts $channel "# $clock"
  puts $channel "create_clock [render $words]"
  foreach other $uncertainties {
    puts $channel "set_clock_uncertainty [render $other]"
  }

  if {[dict exists $port_clocks $clock]} {
    if {![dict exists $arrivals slow $clock]} {
      error "handoff: no arrival of $clock in $work_dir"
    }
    set name_index [expr {[lsearch -exact $words -name] + 1}]
    set virtual [lreplace [lrange $words 0 end-1] $name_index $name_index ${clock}_ports]
    puts $channel ""
    puts $channel "# Port registers of $clock"
    puts $channel "create_clock [render $virtual]"
    puts $channel "set_clock_latency -source \[dict get \$tsi_clock_arrival $clock\] \[get_clocks {${clock}_ports}\]"
    foreach other $uncertainties {
      puts $channel "set_clock_uncertainty [render [lreplace $other end end ${clock}_ports]]"
    }
  }

  foreach command {set_input_delay set_output_delay} {
    foreach name [list $clock ${clock}_ports] {
      emit $channel "$command $name"
    }
  }
}

foreach {section title} {case "Case analysis" load "Output loads of the port budgets" exception "Exceptions"} {
  if {[dict exists $sections $section]} {
    puts $channel ""
    puts $channel "# $title"
    emit $channel $section
  }
}
close $channel
foreach section [dict keys $sections] {
  if {$section ni $emitted} {
    error "handoff: the $section constraints found no clock in $path"
  }
}
puts "handoff: wrote $path"
