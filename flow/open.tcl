# Stage setup

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Repeat the platform's wire RC for each corner, with the capacitance scaled
# as sign-off's extraction scales it (1.12 at the slow corner, 0.88 at the
# fast one), so that every repair sees the wires that sign-off times
proc scale_wire_capacitance {} {
  global platform_dir
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach {corner factor} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $factor}]
      }
      $command {*}$arguments -corner $corner
    }
  }
}

# Read the design with its slow and fast views
proc open_design {database} {
  global platform_dir sram_dir srams
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
  read_db $database
  read_sdc constraints/flow.sdc
  source $platform_dir/setRC.tcl
  scale_wire_capacitance
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2-Metal5 0.3
  }
}

# Write the stage database
proc save_design {stage} {
  write_db build/flow/$stage.odb
  puts "flow: wrote build/flow/$stage.odb"
}
