# ECO 1 fill and final views

source flow/open.tcl
open_design build/eco1/flow/6_3_route.odb
set out build/eco1/flow
set reports $out/reports

# Fill the rows again with plain fill, as the release's final stage does
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Count the router's markers and the antenna violations
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set channel [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "eco1: $markers routing violations, $antennas antenna violations"

# Write the database with its DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v
report_design_area
