# ECO 2 paths, clock leaf and worst endpoints at one corner

source flow/checks/timing_session.tcl
source flow/eco2_plan.tcl
set database [setting TIMING_DB build/eco2/flow/6_final.odb]
set corner [setting TIMING_CORNER slow]
set nets_file [setting TIMING_NETS build/eco2/flow/reports/eco_nets.txt]
set endpoints_file [setting TIMING_ENDPOINTS build/eco2/timing/endpoints.txt]
set out [setting TIMING_OUT build/eco2/timing/[file rootname [file tail $database]]_$corner.txt]
file mkdir [file dirname $out] [file dirname $endpoints_file]
foreach path [list $database $nets_file] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
puts "timing: [open_timing $database $corner constraints/func.sdc]"
set block [ord::get_db_block]
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $out w]
proc line {text} {
  puts $::channel $text
  puts "timing: $text"
}
line "# $database, corner $corner, [expr {$kind eq "max" ? "setup" : "hold"}]"

proc worst {args} {
  set path [lindex [find_timing_paths -path_delay $::kind {*}$args] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.3f [get_property $path slack]]
}

# Worst path through each net that the ECO changed, where it exists here
line "## Changed nets"
set channel_nets [open $nets_file]
set names [split [string trim [read $channel_nets]] \n]
close $channel_nets
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    line [format "%-44s absent" $name]
    continue
  }
  line [format "%-44s %8s" $name [worst -through [get_pins [iterm_name [$net getFirstOutput]]]]]
}

# Clock arrival at the leaf's sinks
set leaf [dict get [eco2_plan $block] leaf]
line "## Clock leaf $leaf"
foreach iterm [net_loads [$block findNet $leaf]] {
  set pin [get_pins [iterm_name $iterm]]
  line [format "%-60s %8.3f" [iterm_name $iterm] [get_property $pin arrival_max_rise]]
}

# Worst endpoints: the start database writes its own, and others are timed at them
if {![file exists $endpoints_file]} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set sorted [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  set file [open $endpoints_file w]
  foreach path [lrange $sorted 0 9] {
    puts $file [get_full_name [get_property $path endpoint]]
  }
  close $file
}
line "## Ten worst endpoints of the start database"
set file [open $endpoints_file]
foreach name [split [string trim [read $file]] \n] {
  set split [string last / $name]
  set pin [sta::find_pin [string range $name 0 [expr {$split - 1}]]/[string range $name [expr {$split + 1}] end]]
  line [format "%-60s %8s" $name [worst -to $pin]]
}
close $file
close $channel
puts "timing: wrote $out"
