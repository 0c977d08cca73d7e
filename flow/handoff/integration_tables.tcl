# Integration tables

source flow/checks/timing_session.tcl
package require json
set database [setting DOC_DB build/flow/6_final.odb]
set scan_report [setting DOC_SCAN build/flow/reports/scan_chains.txt]
set signoff_report [setting DOC_SIGNOFF build/signoff/tsi/report.json]
set work_dir [setting DOC_WORK build/docs]
set doc_dir [setting DOC_DIR doc]
set session [setting DOC_SESSION ""]
set run [setting DOC_RUN ""]
set suffix [setting DOC_SUFFIX ""]
set target [setting DOC_TARGET integration-tables]

# Take the flow's own extraction beside the database, so that open_timing
# does not extract again
set parasitics_dir [file dirname $database]

proc say {message} {
  puts "integration_tables: $message"
  flush stdout
}

# Find the early (min) or late (max) arrival of a clock's rising edge at a pin, in ns
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Measure one clock's register latencies, and those of the registers behind its ports
proc clock_row {clock inputs outputs} {
  set registers {}
  set blocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set early [arrival $pin $clock min]
    set late [arrival $pin $clock max]
    if {$early eq "" || $late eq ""} {
      incr blocked
      continue
    }
    dict set registers [$inst getName] [list $early $late]
  }

  # Leave out registers that the clock reaches only through a mux input
  # that the mode holds off
  if {$blocked} {
    say "note $blocked register clock pins get no $clock edge in this mode"
  }
  if {![dict size $registers]} {
    error "$clock clocks no register"
  }

  # Collect the registers that the ports' paths start or end on
  set port_registers {}
  set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]]
  foreach cell $cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $registers $name]} {
      dict set port_registers $name [dict get $registers $name]
    }
  }
  if {![dict size $port_registers]} {
    error "no $clock register is on a path from $inputs or to $outputs"
  }

  set earliest [tcl::mathfunc::min {*}[lmap {name times} $registers { lindex $times 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap {name times} $registers { lindex $times 1 }]]
  set port_earliest [tcl::mathfunc::min {*}[lmap {name times} $port_registers { lindex $times 0 }]]
  set port_latest [tcl::mathfunc::max {*}[lmap {name times} $port_registers { lindex $times 1 }]]
  set reference [mean_clock_arrival $clock]
  return [list $clock [dict size $registers] $earliest $reference $latest \
    [dict size $port_registers] $port_earliest $port_latest]
}

# Time one mode at one corner and keep its clock rows
proc measure_session {} {
  global database session work_dir
  lassign [split $session /] mode corner
  say "$database in mode $mode at the $corner corner"
  if {![file exists $database]} {
    error "$database is missing"
  }

  # Check the flow's extraction first. Without it open_timing would extract
  # again and write the SPEF beside the database.
  set spef [file rootname $database]_$corner.spef
  foreach name [list [file rootname $database].spef $spef] {
    if {![file exists $name] || [file mtime $name] < [file mtime $database]} {
      error "$name is missing or older than $database"
    }
  }
  say "parasitics [open_timing $database $corner constraints/$mode.sdc]"

  # Read the corner's scaled parasitics, as sign-off times that corner
  read_spef $spef
  sta::worst_slack_cmd max

  set ports {
    func {
      clk_core {{ing_data[*] ing_valid ing_sync} {egr_data[*] egr_valid egr_sync}}
      clk_ring {{ring_in_data[*] ring_in_marker} {ring_out_data[*] ring_out_marker}}
    }
    shift {
      clk_scan {{scan_in[*]} {scan_out[*]}}
    }
  }
  set rows {}
  dict for {clock groups} [dict get $ports $mode] {
    set row [clock_row $clock {*}$groups]
    say [format "%s: %d registers, %.3f ns earliest, %.3f ns mean, %.3f ns latest; %d port registers, %.3f to %.3f ns" \
      {*}$row]
    lappend rows [concat $row $mode $corner]
  }
  file mkdir $work_dir
  set channel [open $work_dir/clocks_${mode}_$corner.txt w]
  puts $channel $rows
  close $channel
  say "wrote $work_dir/clocks_${mode}_$corner.txt"
}

# Write a list-table, one row per list
proc write_table {channel caption widths header rows} {
  puts $channel ".. list-table:: $caption"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: $widths"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set prefix "   * - "
    foreach cell $row {
      puts $channel "$prefix$cell"
      set prefix "     - "
    }
  }
  puts $channel ""
}

proc um {value dbu} {
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Write the outline and the pins
proc write_pins {stamp} {
  global database table_dir run
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set channel [open $table_dir/pins.rst w]
  puts $channel $stamp
  puts $channel ""

  write_table $channel "Outline (run $run)" "30 35 35" {Area "Lower left (um)" "Upper right (um)"} [list \
    [list Die "[um [$die xMin] $dbu], [um [$die yMin] $dbu]" "[um [$die xMax] $dbu], [um [$die yMax] $dbu]"] \
    [list Core "[um [$core xMin] $dbu], [um [$core yMin] $dbu]" "[um [$core xMax] $dbu], [um [$core yMax] $dbu]"]]

  # Sort the signal pins by edge, then along it
  set order {west 0 south 1 east 2 north 3}
  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      error "[$bterm getName] has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies [$bterm getName] $boxes
      continue
    }
    if {[llength $boxes] != 1} {
      error "[$bterm getName] has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along [$box yMin]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along [$box yMin]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along [$box xMin]
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along [$box xMin]
    } else {
      error "[$bterm getName] is not on an edge of the die"
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}] $dbu]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}] $dbu]
    set size "[um [$box getDX] $dbu] x [um [$box getDY] $dbu]"
    lappend signals [list [dict get $order $edge] $along \
      [list "``[$bterm getName]``" $direction [[$box getTechLayer] getName] $edge $x $y $size]]
  }
  set rows [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $signals]] { lindex $entry 2 }]
  write_table $channel "Signal pins, centre of each pin shape (run $run)" "24 8 10 9 13 13 23" \
    {Pin Direction Layer Edge "x (um)" "y (um)" "Size (um)"} $rows

  # Describe each supply net's straps by their first centre and pitch
  set rows {}
  foreach net [lsort [dict keys $supplies]] {
    set boxes [dict get $supplies $net]
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set widths [lsort -unique [lmap box $boxes { $box getDX }]]
    if {[llength $layers] != 1 || [llength $widths] != 1} {
      error "$net pins are not straps of one layer and width: $layers, $widths"
    }
    set bottom [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]
    set centres [lsort -real [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0} }]]
    set pitches [lsort -unique [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      expr {round($right - $left)}
    }]]
    if {[llength $pitches] > 1} {
      error "$net straps are not evenly spaced: pitches $pitches"
    }
    set pitch none
    if {[llength $pitches]} {
      set pitch [um [lindex $pitches 0] $dbu]
    }
    lappend rows [list "``$net``" $layers [um $widths $dbu] [um [lindex $centres 0] $dbu] \
      [um [lindex $centres end] $dbu] $pitch [llength $centres] "[um $bottom $dbu] to [um $top $dbu]"]
  }
  write_table $channel "Supply pins, north-south straps (run $run)" "10 13 10 12 12 10 8 25" \
    {Net Layer "Width (um)" "First x (um)" "Last x (um)" "Pitch (um)" Straps "Every strap covers y (um)"} $rows
  close $channel
  say "wrote $table_dir/pins.rst: [llength $signals] signal pins, [dict size $supplies] supply nets"
}

# Write the scan chains, checking every cell against the database
proc write_scan {stamp} {
  global scan_report table_dir run
  if {![file exists $scan_report]} {
    error "$scan_report is missing"
  }
  set block [ord::get_db_block]
  set chains {}
  set channel [open $scan_report]
  foreach line [split [read $channel] \n] {
    # Skip the list of region changes at the top of the report
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
      error "unparsed line in $scan_report: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$scan_report names $name, which the database does not hold"
    }
    dict lappend chains $chain $inst
  }
  close $channel

  # Count the flops and name each latch with the number of flops ahead of it
  set rows {}
  dict for {chain members} $chains {
    set flops 0
    set latches {}
    foreach inst $members {
      set master [$inst getMaster]
      if {[$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
        lappend latches "``[$inst getName]`` after flop $flops"
      } else {
        incr flops
      }
    }
    lappend rows [list $chain "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" $flops [join $latches ", "]]
  }
  set channel [open $table_dir/scan_chains.rst w]
  puts $channel $stamp
  puts $channel ""
  write_table $channel "Scan chains (run $run)" "10 18 18 12 42" {Chain Input Output Flops "Lockup latches"} $rows
  close $channel
  say "wrote $table_dir/scan_chains.rst: [dict size $chains] chains"
}

# Write the static drop and power that sign-off measured on this database
proc write_supply {stamp} {
  global signoff_report database table_dir run
  if {![file exists $signoff_report]} {
    error "$signoff_report is missing"
  }
  set channel [open $signoff_report]
  set report [json::json2dict [read $channel]]
  close $channel
  set hash [lindex [exec sha256sum $database] 0]
  if {$hash ni [dict values [dict get $report inputs]]} {
    error "$signoff_report was not run on $database (sha256 $hash)"
  }

  set rows {}
  foreach item [dict get $report checks ir items] {
    set text [dict get $item text]
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net] ||
        ![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$} $text -> \
            percent limit millivolts where x y]} {
      error "unparsed IR item in $signoff_report: [dict get $item name] $text"
    }
    lappend rows [list "``$net``" [format %.3f $percent] [format %.2f $millivolts] $limit \
      "``$where`` ([format %.0f $x], [format %.0f $y])" [dict get $item status]]
  }
  if {[llength $rows] != 2} {
    error "$signoff_report gives [llength $rows] rails, not VDD and VSS"
  }
  set feeds {}
  foreach note [dict get $report checks ir notes] {
    foreach {match net count} [regexp -all -inline {(\S+) at the (\d+) points of power.sources} $note] {
      lappend feeds "$count for ``$net``"
    }
  }
  if {[llength $feeds] != 2} {
    error "$signoff_report does not say where each rail was fed"
  }

  set total ""
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      set total [dict get $item text]
    }
  }
  if {![regexp {^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$} $total -> power workload mode corner]} {
    error "unparsed power total in $signoff_report: $total"
  }

  if {![regexp {_(\d+)p(\d+)V_} $corner -> volts hundredths]} {
    error "no supply voltage in the corner name $corner"
  }
  set current [expr {$power / "$volts.$hundredths"}]

  set channel [open $table_dir/supply_drop.rst w]
  puts $channel $stamp
  puts $channel ""
  write_table $channel "Static drop at the strap crossings (run $run, corner $corner)" "10 12 12 12 40 14" \
    {Rail "Drop (%)" "Drop (mV)" "Limit (%)" "Worst instance (um)" Sign-off} [lsort -index 0 $rows]
  puts $channel "Sign-off computed the drop on $power mW, the power of the testbench's workload (``$workload``)"
  puts $channel "in mode $mode at the corner ``$corner``, with each rail held ideal at its feed points"
  puts $channel "([join $feeds { and }]). That is [format %.1f $current] mA a rail at $volts.$hundredths V."
  close $channel
  say "wrote $table_dir/supply_drop.rst: [join [lmap row $rows { lindex $row 1 }] { and }] %, $power mW"
}

# Write the clock latencies from the timing sessions
proc write_clocks {stamp} {
  global work_dir database table_dir run
  set rows {}
  foreach session {func_slow func_fast shift_slow shift_fast} {
    set path $work_dir/clocks_$session.txt
    if {![file exists $path] || [file mtime $path] < [file mtime $database]} {
      error "$path is missing or older than $database: run the session $session first"
    }
    set channel [open $path]
    foreach row [read $channel] {
      lassign $row clock registers earliest reference latest port_count port_earliest port_latest mode corner
      lappend rows [list "``$clock``" $mode $corner $registers [format %.3f $earliest] [format %.3f $reference] \
        [format %.3f $latest] $port_count "[format %.3f $port_earliest] to [format %.3f $port_latest]"]
    }
    close $channel
  }
  set order {``clk_core`` 0 ``clk_ring`` 1 ``clk_scan`` 2}
  set rows [lsort -command [list apply {{order left right} {
    expr {[dict get $order [lindex $left 0]] - [dict get $order [lindex $right 0]]}
  }} $order] $rows]
  set channel [open $table_dir/clock_latency.rst w]
  puts $channel $stamp
  puts $channel ""
  write_table $channel "Clock latency from the port to the register clock pins, in ns, with 5 % OCV (run $run)" \
    "12 8 8 10 10 12 10 10 20" \
    {Clock Mode Corner Registers Earliest "Mean (reference)" Latest "Port registers" "Port registers, earliest to latest"} \
    $rows
  close $channel
  say "wrote $table_dir/clock_latency.rst: [llength $rows] rows"
}

# Write every table aside, and copy them into doc/ only once all are written
proc write_all {} {
  global database run work_dir doc_dir table_dir suffix target
  if {$run eq ""} {
    error "DOC_RUN must name the run and commit that built $database"
  }
  if {![file exists $database]} {
    error "$database is missing"
  }
  set table_dir $work_dir/tables
  file mkdir $table_dir
  set stamp ".. Generated by flow/handoff/integration_tables.tcl (make $target) from $database of run $run. Do not edit."
  write_pins $stamp
  write_scan $stamp
  write_supply $stamp
  write_clocks $stamp
  foreach name {pins scan_chains supply_drop clock_latency} {
    file copy -force $table_dir/$name.rst $doc_dir/$name$suffix.rst
    say "copied $doc_dir/$name$suffix.rst"
  }
}

set step [expr {$session eq "" ? "write_all" : "measure_session"}]
if {[catch $step message]} {
  say "FAIL $message"
  exit 1
}
say "done"
