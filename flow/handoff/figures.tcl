# Port timing figures

# Port groups by interface. Clocks and the test controls, which case
# analysis holds in both modes, have no budget of their own. The resets are
# bounded by set_max_delay -ignore_clock_latency, which a model whose arcs
# count from the clock pin cannot carry, so they are left out as well.
set port_groups {
  ing       input  {ing_*}
  ring_in   input  {ring_in_*}
  scan_in   input  {scan_in*}
  egr       output {egr_*}
  ring_out  output {ring_out_*}
  scan_out  output {scan_out*}
}

# Name a clock as its port registers' clock is named
proc base_clock {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [regsub {_ports$} [get_name $clock] ""]
}

# Worst paths between the group's ports and the registers, within one clock.
# Paths between clocks are bounded by set_max_delay -ignore_clock_latency
# and are left out for the reason above. The figure is the smallest (min)
# or largest (max) value of the property over the paths.
proc worst {ports side direction property pick} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 10]
  set values {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 && [string first / $end] < 0} {
      continue
    }
    set launch [base_clock [get_property $path startpoint_clock]]
    if {$launch eq "" || $launch ne [base_clock [get_property $path endpoint_clock]]} {
      continue
    }
    if {$property eq "arrival"} {
      lappend values [get_property [lindex [get_property $path points] end] arrival]
    } else {
      lappend values [get_property $path $property]
    }
  }
  if {![llength $values]} {
    return none
  }
  return [format %.4f [tcl::mathfunc::$pick {*}$values]]
}

proc port_figures {} {
  set figures {}
  foreach {group direction pattern} $::port_groups {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "handoff: no ports match $pattern"
    }
    dict set figures $group setup [worst $ports max $direction slack min]
    dict set figures $group hold [worst $ports min $direction slack min]
    if {$direction eq "output"} {
      dict set figures $group late [worst $ports max $direction arrival max]
      dict set figures $group early [worst $ports min $direction arrival min]
    }
  }
  return $figures
}

proc write_figures {path figures} {
  set channel [open $path w]
  dict for {group values} $figures {
    puts $channel [list $group $values]
  }
  close $channel
  puts "handoff: wrote $path"
}
