# Floorplan

source flow/open.tcl
open_design build/flow/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tie load its own tie cell, then remove the synthesis buffers
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# Add up the cell and macro areas
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "flow: %d cells of %.0f um2, macros %.0f um2" $cell_count $cell_area $macro_area]

# Lay out the fixed outline. It was set at RTL freeze from the frozen netlist
# at 52 % and 1.5:1 (derived in doc/plan.rst, Floorplan), so it no longer
# follows the cell area. The core sits ten sites and one row inside the die.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_x 4.80
set core_y 3.78
set core_width 2245.44
set core_height 1496.88
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site CoreSite -die_area {0 0 2255.04 1504.44} \
  -core_area [list $core_x $core_y $core_right $core_top]
puts [format "flow: core %.2f x %.2f um, utilization %.2f %%" $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# Put the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Snap a coordinate to the site or row grid of the core
proc snap {value pitch origin {direction round}} {
  set steps [tcl::mathfunc::$direction [expr {($value - $origin) / $pitch}]]
  return [expr {round(($origin + $pitch * $steps) * 1000) / 1000.0}]
}

# Find the SRAM inside a wrapper
proc find_sram {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "flow: no SRAM found in $wrapper"
}

# Place an SRAM by the lower left corner of its outline
proc place_sram {wrapper x y orientation} {
  set inst [find_sram $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "flow: %-16s %-3s at %9.3f %9.3f" $wrapper $orientation $x $y]
}

# Spacing around the SRAMs
set halo 10.0
set pair_gap 2.0
set deck_gap 200.0
set mouth_depth 20.0

set single [[find_sram u_input_page] getMaster]
set single_width [expr {double([$single getWidth]) / $dbu}]
set single_height [expr {double([$single getHeight]) / $dbu}]
set dual [[find_sram u_bank_0] getMaster]
set dual_width [expr {double([$dual getWidth]) / $dbu}]
set dual_height [expr {double([$dual getHeight]) / $dbu}]

# Stack the west deck: five single-port SRAMs around channels D0, D1 and D2
set west_channel [expr {($core_height - 5 * $single_height - 2 * $pair_gap) / 3}]
set west_x $core_x
set input_page_y [snap [expr {$core_y + $west_channel}] $row_height $core_y]
set slot_mask_y [snap [expr {$input_page_y + $single_height + $pair_gap}] $row_height $core_y ceil]
set slot_pointer_y [snap [expr {$slot_mask_y + $single_height + $west_channel}] $row_height $core_y]
set fragment_0_y [snap [expr {$slot_pointer_y + $single_height + $pair_gap}] $row_height $core_y ceil]
set fragment_1_y [snap [expr {$core_top - $single_height}] $row_height $core_y floor]
place_sram u_input_page $west_x $input_page_y R0
place_sram u_slot_mask $west_x $slot_mask_y MX
place_sram u_slot_pointer $west_x $slot_pointer_y R0
place_sram u_fragment_0 $west_x $fragment_0_y MX
place_sram u_fragment_1 $west_x $fragment_1_y R0

# Stack the east deck: four dual-port SRAMs around channels E0 and E1, with
# the north strip level with u_fragment_1
set east_x [snap [expr {$west_x + $single_width + 2 * $halo + $deck_gap}] $site_width $core_x ceil]
set bank_3_y [snap [expr {$fragment_1_y - $dual_height}] $row_height $core_y floor]
set east_channel [expr {($bank_3_y - $core_y - 3 * $dual_height - $pair_gap) / 2}]
set bank_1_y [snap [expr {$core_y + $dual_height + $east_channel}] $row_height $core_y]
set bank_2_y [snap [expr {$bank_1_y + $dual_height + $pair_gap}] $row_height $core_y ceil]
place_sram u_bank_0 $east_x $core_y MX
place_sram u_bank_1 $east_x $bank_1_y R0
place_sram u_bank_2 $east_x $bank_2_y MX
place_sram u_bank_3 $east_x $bank_3_y R0
puts [format "flow: channels D0 %.1f, D1 %.1f, D2 %.1f, E0 %.1f, E1 %.1f, north strip %.1f, between decks %.1f um" \
  [expr {$input_page_y - $core_y}] [expr {$slot_pointer_y - $slot_mask_y - $single_height}] \
  [expr {$fragment_1_y - $fragment_0_y - $single_height}] [expr {$bank_1_y - $core_y - $dual_height}] \
  [expr {$bank_3_y - $bank_2_y - $dual_height}] [expr {$core_top - $bank_3_y - $dual_height}] \
  [expr {$east_x - $west_x - $single_width}]]

# Keep cells out of a halo around each SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo

# Cap the density at the channel mouths, where the channels' wiring leaves them
proc add_soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set west_mouth [expr {$west_x + $single_width + $halo}]
set east_mouth [expr {$east_x + $dual_width + $halo}]
add_soft_blockage [expr {$west_mouth - $mouth_depth - $halo}] $core_y $west_mouth [expr {$input_page_y - $halo}]
add_soft_blockage [expr {$west_mouth - $mouth_depth - $halo}] [expr {$slot_mask_y + $single_height + $halo}] \
  $west_mouth [expr {$slot_pointer_y - $halo}]
add_soft_blockage [expr {$west_mouth - $mouth_depth - $halo}] [expr {$fragment_0_y + $single_height + $halo}] \
  $west_mouth [expr {$fragment_1_y - $halo}]
foreach {bottom top} [list [expr {$core_y + $dual_height}] $bank_1_y [expr {$bank_2_y + $dual_height}] $bank_3_y] {
  add_soft_blockage [expr {$east_x - $halo}] [expr {$bottom + $halo}] [expr {$east_x + $mouth_depth}] [expr {$top - $halo}]
  add_soft_blockage [expr {$east_mouth - $mouth_depth - $halo}] [expr {$bottom + $halo}] $east_mouth [expr {$top - $halo}]
}

# Place clk_core at the southwest corner, next to the clock unit, and
# clk_scan beside it, since both enter the root mux there
place_pin -pin_name clk_core -layer Metal2 -location [list [expr {$core_x + 2.4}] 0] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name clk_scan -layer Metal2 -location [list [expr {$core_x + 9.6}] 0] -pin_size {0.2 1.0} -force_to_die_boundary

# Put the other pins on their edges
set south [list [expr {$core_x + 20}] [expr {$west_x + $single_width}]]
set_io_pin_constraint -region left:[expr {$core_y + 10}]-[expr {$input_page_y - $halo}] \
  -pin_names [get_ports {ing_data[*] ing_valid ing_sync}]
set_io_pin_constraint -region right:[expr {$bank_1_y}]-[expr {$bank_2_y + $dual_height}] \
  -pin_names [get_ports {egr_data[*] egr_valid egr_sync}]
set_io_pin_constraint -region top:[expr {$east_x}]-[expr {$core_right - 10}] \
  -pin_names [get_ports {ring_in_data[*] ring_in_marker ring_out_data[*] ring_out_marker clk_ring rst_ring_n}]
set_io_pin_constraint -region bottom:[join $south -] \
  -pin_names [get_ports {rst_core_n test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal2

save_design 2_1_floorplan
