# Clock arrivals by tree level on a database

source flow/checks/timing_session.tcl
source flow/report.tcl
set database [setting CHECK_DB build/flow/6_final.odb]
set output [setting CHECK_LEVELS build/flow/reports/clock_levels_final.txt]

# Time the slow corner with sign-off's capacitance scaling
set parasitics [open_timing $database slow constraints/func.sdc]
set ::level_scene \\S+
report_clock_levels $output "$database, $parasitics"
