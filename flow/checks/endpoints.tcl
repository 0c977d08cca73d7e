# Constrained endpoints

# Report on its own when run alone on a netlist, or through the caller's
# expect when check_floorplan.tcl sources it
set alone [expr {[info procs expect] eq ""}]
if {$alone} {
  set failures 0
  proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
      puts "endpoints: ok   $message"
    } else {
      incr ::failures
      puts "endpoints: FAIL $message"
    }
  }
  foreach name {CHECK_NETLIST CHECK_TOP CHECK_SDC} {
    if {![info exists ::env($name)]} {
      puts "endpoints: FAIL $name is not set"
      exit 1
    }
  }
  foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
      puts "endpoints: FAIL $file is missing"
      exit 1
    }
  }
  puts "endpoints: $::env(CHECK_TOP) from $::env(CHECK_NETLIST) with $::env(CHECK_SDC)"

  # Read the netlist with the kit's views
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_SDC)
}

# List the endpoints that no clock constrains. The warning reads "There is 1
# unconstrained endpoint" for one, so its wording is not matched. check_setup
# returns 1 only when it finds none, and -verbose lists each endpoint.
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints} clean]
set report [sta::redirect_string_end]
set endpoints [lmap line [split $report \n] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }]
expect {!$status && $clean eq "1" && ![llength $endpoints]} \
  "no unconstrained endpoint ([llength $endpoints]: [lrange $endpoints 0 4][expr {$status ? ", $clean" : ""}])"

if {$alone} {
  if {$failures} {
    puts "endpoints: FAIL"
    exit 1
  }
  puts "endpoints: PASS"
}
