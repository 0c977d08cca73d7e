# Starting utilization and outline

# Report on its own when run alone, or through the caller's expect when
# check_floorplan.tcl sources it
set alone [expr {[info procs expect] eq ""}]
if {$alone} {
  set failures 0
  proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
      puts "utilization: ok   $message"
    } else {
      incr ::failures
      puts "utilization: FAIL $message"
    }
  }
  set start [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/2_1_floorplan.odb"}]
  puts "utilization: $start"
  if {![file exists $start]} {
    puts "utilization: FAIL $start is missing"
    exit 1
  }
}

# Add up the cell and SRAM areas at the floorplan
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set core [$start_block getCoreArea]
set outline [$start_block getDieArea]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}

# Compare the outline with the one fixed at RTL freeze
set start_dbu [$start_block getDbUnitsPerMicron]
proc microns {rect dbu} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { format %.2f [expr {double($value) / $dbu}] }
}
expect {[microns $outline $start_dbu] eq {0.00 0.00 2255.04 1504.44}} \
  "die is the fixed 2,255.04 x 1,504.44 um ([microns $outline $start_dbu])"
expect {[microns $core $start_dbu] eq {4.80 3.78 2250.24 1500.66}} \
  "core is the fixed 2,245.44 x 1,496.88 um ([microns $core $start_dbu])"

# The fixed core is the exact 52 % rectangle of the frozen netlist, rounded
# up to whole rows and sites, which lowers the utilization by at most 0.28
# points. A start outside that window means the netlist has changed since.
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
expect {$utilization >= 51.7 && $utilization <= 52.0} \
  [format "starting utilization %.2f %% is 52 %% or at most 0.3 points below" $utilization]

# The same rounding and the pin margin around the core move either ratio by
# about 0.001, so 0.005 (7 um of width) is allowed.
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set outline_aspect [expr {double([$outline dx]) / [$outline dy]}]
expect {abs($core_aspect - 1.5) <= 0.005} [format "core aspect %.4f is 1.5" $core_aspect]
expect {abs($outline_aspect - 1.5) <= 0.005} [format "outline aspect %.4f is 1.5" $outline_aspect]

if {$alone} {
  if {$failures} {
    puts "utilization: FAIL"
    exit 1
  }
  puts "utilization: PASS"
}
