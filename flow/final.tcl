# Fill and final views

source flow/open.tcl
open_design build/flow/5_3_eco.odb
set reports build/flow/reports

# Fill the rows with plain fill, which has no metal but the rails. Decap
# cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Count the router's markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "flow: $markers routing violations, $antennas antenna violations"

# Write the database with its DEF and netlist
save_design 6_final
write_def build/flow/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} build/flow/6_final.v
report_design_area
