# Timing session at one corner and mode

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set parasitics_dir [setting CHECK_PARASITICS build/scripts/parasitics]
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Scale the extracted capacitance per corner as sign-off does
set corner_capacitance {slow 1.12 fast 0.88}

# Read a SPEF file with its capacitance unit scaled for a corner. The scaled
# copy is a temporary file, deleted once read, because the SPEF's own folder
# can be a finished run's build that must not be written.
proc read_scaled_spef {spef corner args} {
  set factor [dict get $::corner_capacitance $corner]
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
    error "no *C_UNIT 1 PF line in $spef"
  }
  set channel [file tempfile copy [file rootname [file tail $spef]]_$corner.spef]
  puts -nonewline $channel $scaled
  close $channel
  try {
    read_spef {*}$args $copy
  } finally {
    file delete $copy
  }
}

# True where the database holds detailed routing
proc routed {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Read one corner's views, the database and one mode's constraints with the
# tree propagated, then annotate parasitics. The -clock_path slew limits that
# the constraints set are collected in ::clock_slew_limits on the way. One
# extraction serves every corner and mode, since the kit has one rule set,
# and its capacitance is scaled for the corner.
proc open_timing {database corner sdc} {
  global platform_dir sram_dir parasitics_dir corner_views
  lassign [dict get $corner_views $corner] cells macros
  read_liberty $platform_dir/lib/$cells.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$macros.lib
  }
  read_db $database

  # Record clock-path slew limits as the constraints set them
  set ::clock_slew_limits {}
  if {[info commands ::checks_set_max_transition] eq ""} {
    rename ::set_max_transition ::checks_set_max_transition
    proc ::set_max_transition {args} {
      if {"-clock_path" in $args} {
        lappend ::clock_slew_limits $args
      }
      uplevel 1 [list ::checks_set_max_transition {*}$args]
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Apply 5 % on-chip variation whatever the constraints say
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  source $platform_dir/setRC.tcl
  set block [ord::get_db_block]
  if {[routed $block]} {
    set spef $parasitics_dir/[file rootname [file tail $database]].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
      file mkdir $parasitics_dir
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    }
    read_scaled_spef $spef $corner
    return "extracted (capacitance x[dict get $::corner_capacitance $corner], as sign-off scales it)"
  }
  # Estimate clock wires as the clock stage does, from release 1.0's
  # extracted tree with the corner's capacitance scaling
  set_wire_rc -clock -resistance 0.8e-3 -capacitance [expr {1.6e-4 * [dict get $::corner_capacitance $corner]}]
  estimate_parasitics -placement
  return "estimated (clock wires 0.8e-3 kohm/um and 1.6e-4 pF/um x[dict get $::corner_capacitance $corner])"
}
