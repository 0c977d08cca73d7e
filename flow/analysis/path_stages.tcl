# Setup path stages on a routed database

source flow/checks/timing_session.tcl
source flow/report.tcl
set database [setting ANALYSIS_DB build/flow/6_final.odb]
set spef [setting ANALYSIS_SPEF [file rootname $database].spef]
set endpoint [setting ANALYSIS_ENDPOINT {u_table_port.bridge_rdata[1]$_DFFE_PP_/D}]
set startpoint [setting ANALYSIS_STARTPOINT ""]
set table [setting ANALYSIS_OUT build/analysis/path_stages.txt]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# Read the slow corner and mode func with the extracted parasitics
lassign [dict get $corner_views slow] cells macros
read_liberty $platform_dir/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$macros.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
read_scaled_spef $spef slow
puts "path_stages: $database with $spef"

# Report the worst path to the endpoint in full, from one startpoint if given
set through {}
if {$startpoint ne ""} {
  set through [list -from [get_pins $startpoint]]
}
file mkdir [file dirname $table]
report_checks {*}$through -to [get_pins $endpoint] -path_delay max -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $table

# List each stage's cell, place and net: the driver's distance to the next
# pin on the path and the span of its net
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set path_end [lindex [find_timing_paths {*}$through -to [get_pins $endpoint] -path_delay max] 0]
if {$path_end eq ""} {
  error "no setup path to $endpoint"
}
set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
set lines [list "" "driver master x y distance_to_next_pin net_span loads (um)"]
for {set index 0} {$index < [llength $pins]} {incr index} {
  set pin [lindex $pins $index]
  if {[string first / $pin] < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set distance -
  if {$index + 1 < [llength $pins] && [string first / [lindex $pins [expr {$index + 1}]]] >= 0} {
    lassign [[sta::sta_to_db_pin [get_pins [lindex $pins [expr {$index + 1}]]]] getAvgXY] found next_x next_y
    set distance [format %.0f [expr {(abs($next_x - $x) + abs($next_y - $y)) / $dbu}]]
  }
  set net [$iterm getNet]
  set box [$net getTermBBox]
  set span [format %.0f [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]]
  lappend lines [format "%s %s %.1f %.1f %s %s %d" $pin [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    $distance $span [expr {[llength [$net getITerms]] - 1}]]
}
set channel [open $table a]
puts $channel [join $lines \n]
close $channel
puts "path_stages: [expr {[llength $lines] - 2}] stages written to $table"
